// Packer S3. The merge register holds up to eight objects in 64-bit lanes, and
// each beat's compacted objects go in behind the ones held, so the rotator
// select is the fill level. Whenever lanes 0 to 3 are full they leave as a word
// and the lanes above move down in the next cycle. At the end of a record we
// round the fill up to a multiple of four, so that its last word leaves padded
// with zero lanes and the next record starts again on lane 0.
module scout_pack (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [255:0] s2_objects,
  input  logic [4:0]   s2_count,
  input  logic         record_end,
  output logic         word_valid,
  output logic [255:0] word_data
);

  logic [3:0][63:0] objects;
  logic [7:0][63:0] merge;
  logic [7:0][63:0] merge_next;

  logic [7:0][8:0] fill;
  logic [7:0][8:0] fill_next;

  assign objects = s2_objects;
  assign word_data = merge[3:0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [4:0]  held;
    logic [8:0]  total;
    logic        keep_low;
    logic        keep_high;
    logic [3:0]  take;
    logic [63:0] upper;

    // Objects held once the outgoing word has moved out
    assign held = {fill[lane][8], fill[lane][7] | fill[lane][3], fill[lane][6] | fill[lane][2], fill[lane][5] | fill[lane][1], fill[lane][4] | fill[lane][0]};

    // Next fill level
    always_comb begin
      total = 9'd0;
      for (int kept = 0; kept < 5; kept++)
        for (int added = 0; added < 5; added++)
          total[kept + added] = total[kept + added] | (held[kept] && s2_count[added]);
    end

    assign fill_next[lane] = record_end ? {|total[8:5], 3'b000, |total[4:1], 3'b000, total[0]} : total;

    // Each lane has its own copy of the one-hot fill level (0 to 8 objects
    // held), so that its selects drive that lane's 64 flops and nothing else.
    // keep stops synthesis from merging the copies, which all compute the same
    // next state. A sequential pass (abc -dff with scorr, or retiming) merges
    // them in spite of it, so the packer must not be retimed.
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n)
        fill[lane] <= 9'b000000001;
      else
        fill[lane] <= fill_next[lane];
    end

    // Lane select
    always_comb begin
      keep_low = 1'b0;
      keep_high = 1'b0;
      for (int level = lane + 1; level < 4; level++)
        keep_low = keep_low | fill[lane][level];
      for (int level = lane + 5; level < 9; level++)
        keep_high = keep_high | fill[lane][level];
    end

    for (genvar index = 0; index < 4; index++) begin : g_take
      if (lane >= index && lane - index <= 4) begin : g_object
        assign take[index] = held[lane - index];
      end else begin : g_none
        assign take[index] = 1'b0;
      end
    end

    if (lane < 4) begin : g_upper
      assign upper = merge[lane + 4];
    end else begin : g_none
      assign upper = 64'd0;
    end

    // Lane merge
    assign merge_next[lane] = ({64{keep_low}} & merge[lane]) | ({64{keep_high}} & upper) | ({64{take[0]}} & objects[0]) | ({64{take[1]}} & objects[1]) | ({64{take[2]}} & objects[2]) | ({64{take[3]}} & objects[3]);
  end

  always_ff @(posedge core_clk)
    merge <= merge_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= fill_next[0][8:4] != 5'b00000;
  end

endmodule
