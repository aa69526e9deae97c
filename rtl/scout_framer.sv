// Record framing of the slice stream. A start opens a record, and its beats are
// numbered until a beat with last or the next start ends it. Each S0 beat is
// accepted, dropped as overlong or dropped as a stray in its own cycle.
// record_done is raised in the cycle in which the record's last beat sits in S1,
// which for a record cut off by a start or a dropped last beat is the cycle of
// that S0 beat.
module scout_framer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s0_valid,
  input  logic        s0_last,
  input  logic        s0_start,
  input  logic [11:0] s0_bx,
  input  logic [31:0] s0_orbit,
  output logic        beat_accept,
  output logic        record_done,
  output logic [1:0]  end_flags,
  output logic [4:0]  s1_index,
  output logic        stray_beat,
  output logic        rec_start,
  output logic [11:0] rec_bx,
  output logic [31:0] rec_orbit,
  output logic        rec_orbit_start
);

  localparam logic [4:0] MaxBeats = 5'd24;

  logic       record_open;
  logic [4:0] beat_count;
  logic       overlong;
  logic       continuing;
  logic       record_full;
  logic       dropped;
  logic       unterminated;
  logic       last_accepted;
  logic       end_before;
  logic       s1_end_after;
  logic       header_clk;

  // Fate of the S0 beat
  assign continuing = record_open && !s0_start;
  assign record_full = beat_count == MaxBeats;
  assign beat_accept = s0_valid && (s0_start || (continuing && !record_full));
  assign dropped = s0_valid && continuing && record_full;
  assign last_accepted = beat_accept && s0_last;

  // End of the record
  // A record can't end on the S1 beat and before the S0 beat in one cycle,
  // because after its last beat no record is open until the next start.
  assign unterminated = s0_start && record_open;
  assign end_before = unterminated || (dropped && s0_last);
  assign record_done = s1_end_after || end_before;
  assign end_flags = {unterminated, record_open && (overlong || dropped)};

  // Record state
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      record_open <= 1'b0;
    else if (last_accepted || (dropped && s0_last))
      record_open <= 1'b0;
    else if (s0_start)
      record_open <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (s0_start) begin
      beat_count <= {4'd0, s0_valid};
      overlong <= 1'b0;
    end else begin
      if (beat_accept)
        beat_count <= beat_count + 5'd1;
      if (dropped)
        overlong <= 1'b1;
    end
  end

  // S1 framing register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rec_start <= 1'b0;
      s1_end_after <= 1'b0;
      stray_beat <= 1'b0;
    end else begin
      rec_start <= s0_start;
      s1_end_after <= last_accepted;
      stray_beat <= s0_valid && !s0_start && !record_open;
    end
  end

  always_ff @(posedge core_clk)
    s1_index <= s0_start ? 5'd0 : beat_count;

  // Crossing header
  scout_clock_gate u_header_gate (
    .clk        (core_clk),
    .enable     (s0_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    rec_bx <= s0_bx;
    rec_orbit <= s0_orbit;
    rec_orbit_start <= s0_bx == 12'd0;
  end

endmodule
