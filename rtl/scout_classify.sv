// Slot classification S1 and the record's mask and object count. Each slot of
// an accepted beat is marked occupied in slot_occupied, and the next stage adds
// the four marks to the record's mask at the beat's position and their sum to
// its object count. When the record ends, its totals with the S1 beat included
// go out with rec_end.
module scout_classify (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] s0_data,
  input  logic         beat_accept,
  input  logic         s1_open,
  input  logic [4:0]   s1_index,
  input  logic         record_done,
  input  logic [1:0]   end_flags,
  output logic [3:0]   slot_occupied,
  output logic [255:0] s1_data,
  output logic         rec_end,
  output logic [6:0]   rec_objects,
  output logic [95:0]  rec_mask,
  output logic [1:0]   rec_flags,
  output logic         record_malformed
);

  logic [2:0]  beat_objects;
  logic [95:0] mask;
  logic [95:0] mask_next;
  logic [6:0]  objects;
  logic [6:0]  objects_next;
  logic        accumulate_clk;
  logic        record_clk;

  // Slot classification
  // The rule for an occupied slot lives in this register's cone alone, so a
  // change to the rule touches nothing downstream.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      slot_occupied <= 4'b0000;
    else
      for (int slot = 0; slot < 4; slot++)
        slot_occupied[slot] <= beat_accept && s0_data[64 * slot + 63];
  end

  always_ff @(posedge core_clk)
    s1_data <= s0_data;

  // Mask and object count
  assign beat_objects = 3'(slot_occupied[0]) + 3'(slot_occupied[1]) + 3'(slot_occupied[2]) + 3'(slot_occupied[3]);
  assign objects_next = (s1_open ? 7'd0 : objects) + 7'(beat_objects);

  always_comb begin
    for (int beat = 0; beat < 24; beat++) begin
      mask_next[4 * beat +: 4] = s1_open ? 4'b0000 : mask[4 * beat +: 4];
      if (s1_index == 5'(beat))
        mask_next[4 * beat +: 4] = mask_next[4 * beat +: 4] | slot_occupied;
    end
  end

  scout_clock_gate u_accumulate_gate (
    .clk        (core_clk),
    .enable     (s1_open || slot_occupied != 4'b0000 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    mask <= mask_next;
    objects <= objects_next;
  end

  // Record end
  scout_clock_gate u_record_gate (
    .clk        (core_clk),
    .enable     (record_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_mask <= mask_next;
    rec_objects <= objects_next;
    rec_flags <= end_flags;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rec_end <= 1'b0;
      record_malformed <= 1'b0;
    end else begin
      rec_end <= record_done;
      record_malformed <= record_done && end_flags != 2'b00;
    end
  end

endmodule
