// Slice front end, from the in_* pins to records and packed words
module scout_slice_front (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic         in_start,
  input  logic [11:0]  in_bx,
  input  logic [31:0]  in_orbit,
  output logic         rec_start,
  output logic [11:0]  rec_bx,
  output logic [31:0]  rec_orbit,
  output logic         rec_orbit_start,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         rec_end,
  output logic [6:0]   rec_objects,
  output logic [95:0]  rec_mask,
  output logic [1:0]   rec_flags,
  output logic         stray_beat,
  output logic         record_malformed
);

  logic         s0_valid;
  logic         s0_last;
  logic [255:0] s0_data;
  logic         s0_start;
  logic [11:0]  s0_bx;
  logic [31:0]  s0_orbit;
  logic         beat_accept;
  logic         record_done;
  logic [1:0]   end_flags;
  logic [4:0]   s1_index;
  logic [3:0]   slot_occupied;
  logic [255:0] s1_data;
  logic [255:0] s2_objects;
  logic [4:0]   s2_count;

  scout_slice_input u_input (
    .core_clk(core_clk),
    .rst_n   (rst_n),
    .in_valid(in_valid),
    .in_last (in_last),
    .in_data (in_data),
    .in_start(in_start),
    .in_bx   (in_bx),
    .in_orbit(in_orbit),
    .s0_valid(s0_valid),
    .s0_last (s0_last),
    .s0_data (s0_data),
    .s0_start(s0_start),
    .s0_bx   (s0_bx),
    .s0_orbit(s0_orbit)
  );

  scout_framer u_framer (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_last        (s0_last),
    .s0_start       (s0_start),
    .s0_bx          (s0_bx),
    .s0_orbit       (s0_orbit),
    .beat_accept    (beat_accept),
    .record_done    (record_done),
    .end_flags      (end_flags),
    .s1_index       (s1_index),
    .stray_beat     (stray_beat),
    .rec_start      (rec_start),
    .rec_bx         (rec_bx),
    .rec_orbit      (rec_orbit),
    .rec_orbit_start(rec_orbit_start)
  );

  scout_classify u_classify (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s0_data         (s0_data),
    .beat_accept     (beat_accept),
    .s1_open         (rec_start),
    .s1_index        (s1_index),
    .record_done     (record_done),
    .end_flags       (end_flags),
    .slot_occupied   (slot_occupied),
    .s1_data         (s1_data),
    .rec_end         (rec_end),
    .rec_objects     (rec_objects),
    .rec_mask        (rec_mask),
    .rec_flags       (rec_flags),
    .record_malformed(record_malformed)
  );

  scout_compact u_compact (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .slot_occupied(slot_occupied),
    .s1_data      (s1_data),
    .s2_objects   (s2_objects),
    .s2_count     (s2_count)
  );

  scout_pack u_pack (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .s2_objects(s2_objects),
    .s2_count  (s2_count),
    .record_end(rec_end),
    .word_valid(word_valid),
    .word_data (word_data)
  );

endmodule
