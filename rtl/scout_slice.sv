// Hardened slice: record building, buffer and link, and the slice's ring node
module scout_slice #(
  parameter int BUFFER_DEPTH = 256
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic         in_start,
  input  logic [11:0]  in_bx,
  input  logic [31:0]  in_orbit,
  output logic         link_valid,
  output logic         link_last,
  output logic [127:0] link_data,
  input  logic         link_credit,
  output logic         wc_valid,
  output logic [4:0]   wc_count,
  output logic [2:0]   wc_flags,
  output logic         wc_parity,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [2:0]   ring_in_node,
  input  logic [4:0]   ring_in_reg,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  input  logic         ring_in_error,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [2:0]   ring_out_node,
  output logic [4:0]   ring_out_reg,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done,
  output logic         ring_out_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         rst_n;
  logic         rec_start;
  logic [11:0]  rec_bx;
  logic [31:0]  rec_orbit;
  logic         rec_orbit_start;
  logic         word_valid;
  logic [255:0] word_data;
  logic         rec_end;
  logic [6:0]   rec_objects;
  logic [95:0]  rec_mask;
  logic [1:0]   rec_flags;
  logic         stray_beat;
  logic         record_malformed;
  logic         credit_load;
  logic [7:0]   credit_value;
  logic [7:0]   credit_count;
  logic         credit_enabled;
  logic [9:0]   buffer_fill;
  logic         truncated_event;
  logic         lost_event;

  // Reset distribution
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  scout_slice_front u_front (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_start        (in_start),
    .in_bx           (in_bx),
    .in_orbit        (in_orbit),
    .rec_start       (rec_start),
    .rec_bx          (rec_bx),
    .rec_orbit       (rec_orbit),
    .rec_orbit_start (rec_orbit_start),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .rec_end         (rec_end),
    .rec_objects     (rec_objects),
    .rec_mask        (rec_mask),
    .rec_flags       (rec_flags),
    .stray_beat      (stray_beat),
    .record_malformed(record_malformed)
  );

  scout_slice_back #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_back (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rec_start      (rec_start),
    .rec_bx         (rec_bx),
    .rec_orbit      (rec_orbit),
    .rec_orbit_start(rec_orbit_start),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .rec_end        (rec_end),
    .rec_objects    (rec_objects),
    .rec_mask       (rec_mask),
    .rec_flags      (rec_flags),
    .link_valid     (link_valid),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_credit    (link_credit),
    .wc_valid       (wc_valid),
    .wc_count       (wc_count),
    .wc_flags       (wc_flags),
    .wc_parity      (wc_parity),
    .credit_load    (credit_load),
    .credit_value   (credit_value),
    .credit_count   (credit_count),
    .credit_enabled (credit_enabled),
    .buffer_fill    (buffer_fill),
    .truncated_event(truncated_event),
    .lost_event     (lost_event)
  );

  scout_slice_node u_node (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_reg     (ring_in_reg),
    .ring_in_data    (ring_in_data),
    .ring_in_done    (ring_in_done),
    .ring_in_error   (ring_in_error),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_reg    (ring_out_reg),
    .ring_out_data   (ring_out_data),
    .ring_out_done   (ring_out_done),
    .ring_out_error  (ring_out_error),
    .credit_count    (credit_count),
    .credit_enabled  (credit_enabled),
    .buffer_fill     (buffer_fill),
    .lost_event      (lost_event),
    .truncated_event (truncated_event),
    .stray_beat      (stray_beat),
    .record_malformed(record_malformed),
    .credit_load     (credit_load),
    .credit_value    (credit_value)
  );

endmodule
