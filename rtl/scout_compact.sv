// Compactor S2, moving the occupied slots of a beat to the low lanes in slot order
module scout_compact (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   slot_occupied,
  input  logic [255:0] s1_data,
  output logic [255:0] s2_objects,
  output logic [4:0]   s2_count
);

  logic [3:0][63:0] slots;
  logic [4:0][4:0]  below;
  logic [3:0][3:0]  pick;
  logic [3:0][63:0] lanes;

  assign slots = s1_data;

  // Occupied slots below each slot, one-hot
  // We keep the count one-hot so that each lane select is a small AND of the
  // marks, because every select drives 64 bits.
  assign below[0] = 5'b00001;

  for (genvar slot = 0; slot < 4; slot++) begin : g_below
    assign below[slot + 1] = slot_occupied[slot] ? {below[slot][3:0], 1'b0} : below[slot];
  end

  // Lanes above the count stay zero, which pads a record's last word.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_pick
      assign pick[lane][slot] = slot_occupied[slot] && below[slot][lane];
    end

    assign lanes[lane] = ({64{pick[lane][0]}} & slots[0]) | ({64{pick[lane][1]}} & slots[1]) | ({64{pick[lane][2]}} & slots[2]) | ({64{pick[lane][3]}} & slots[3]);
  end

  always_ff @(posedge core_clk)
    s2_objects <= lanes;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      s2_count <= 5'b00001;
    else
      s2_count <= below[4];
  end

endmodule
