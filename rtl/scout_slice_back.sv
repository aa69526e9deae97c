// Back end of a slice: allocation, writer, buffer and link reader
module scout_slice_back #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH)
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_start,
  input  logic [11:0]  rec_bx,
  input  logic [31:0]  rec_orbit,
  input  logic         rec_orbit_start,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic         rec_end,
  input  logic [6:0]   rec_objects,
  input  logic [95:0]  rec_mask,
  input  logic [1:0]   rec_flags,

  output logic         link_valid,
  output logic         link_last,
  output logic [127:0] link_data,
  input  logic         link_credit,

  output logic         wc_valid,
  output logic [4:0]   wc_count,
  output logic [2:0]   wc_flags,
  output logic         wc_parity,

  input  logic         credit_load,
  input  logic [7:0]   credit_value,
  output logic [7:0]   credit_count,
  output logic         credit_enabled,
  output logic [9:0]   buffer_fill,
  output logic         truncated_event,
  output logic         lost_event
);

  logic                    start_full;
  logic [ADDRESS_BITS-1:0] start_address;
  logic [4:0]              end_words;
  logic                    entry_valid;
  logic                    entry_write;
  logic                    entry_run;
  logic [ADDRESS_BITS-1:0] entry_address;
  logic [ADDRESS_BITS:0]   entry_commit;
  logic [11:0]             entry_bx;
  logic [31:0]             entry_orbit;
  logic [12:0]             entry_count;
  logic [2:0]              entry_flags;
  logic [95:0]             entry_mask;
  logic                    write_valid;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [255:0]            write_data;
  logic [ADDRESS_BITS:0]   commit_pointer;
  logic                    read_valid;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_capture;
  logic [255:0]            read_word;
  logic                    word_left;

  scout_allocator #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_allocator (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rec_start       (rec_start),
    .rec_bx          (rec_bx),
    .rec_orbit       (rec_orbit),
    .rec_orbit_start (rec_orbit_start),
    .rec_end         (rec_end),
    .rec_objects     (rec_objects),
    .rec_mask        (rec_mask),
    .rec_flags       (rec_flags),
    .word_left       (word_left),
    .start_full      (start_full),
    .start_address   (start_address),
    .end_words       (end_words),
    .entry_valid     (entry_valid),
    .entry_write     (entry_write),
    .entry_run       (entry_run),
    .entry_address   (entry_address),
    .entry_commit    (entry_commit),
    .entry_bx        (entry_bx),
    .entry_orbit     (entry_orbit),
    .entry_count     (entry_count),
    .entry_flags     (entry_flags),
    .entry_mask      (entry_mask),
    .wc_valid        (wc_valid),
    .wc_count        (wc_count),
    .wc_flags        (wc_flags),
    .wc_parity       (wc_parity),
    .truncated_event (truncated_event),
    .lost_event      (lost_event),
    .buffer_fill     (buffer_fill)
  );

  scout_writer #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_writer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rec_start      (rec_start),
    .start_full     (start_full),
    .start_address  (start_address),
    .rec_end        (rec_end),
    .end_words      (end_words),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .entry_valid    (entry_valid),
    .entry_write    (entry_write),
    .entry_run      (entry_run),
    .entry_address  (entry_address),
    .entry_commit   (entry_commit),
    .entry_bx       (entry_bx),
    .entry_orbit    (entry_orbit),
    .entry_count    (entry_count),
    .entry_flags    (entry_flags),
    .entry_mask     (entry_mask),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .commit_pointer (commit_pointer)
  );

  scout_buffer #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .read_word     (read_word)
  );

  scout_link_reader #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_link_reader (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .commit_pointer (commit_pointer),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_capture   (read_capture),
    .read_word      (read_word),
    .link_valid     (link_valid),
    .link_last      (link_last),
    .link_data      (link_data),
    .link_credit    (link_credit),
    .credit_load    (credit_load),
    .credit_value   (credit_value),
    .credit_count   (credit_count),
    .credit_enabled (credit_enabled),
    .word_left      (word_left)
  );

endmodule
