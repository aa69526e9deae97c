// Return leg of the register ring, from slice 3 back to the master
module scout_ring_return (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        frame_in_valid,
  input  logic        frame_in_write,
  input  logic [2:0]  frame_in_node,
  input  logic [4:0]  frame_in_reg,
  input  logic [31:0] frame_in_data,
  input  logic        frame_in_done,
  input  logic        frame_in_error,
  output logic        frame_out_valid,
  output logic        frame_out_write,
  output logic [2:0]  frame_out_node,
  output logic [4:0]  frame_out_reg,
  output logic [31:0] frame_out_data,
  output logic        frame_out_done,
  output logic        frame_out_error
);

  logic        middle_valid;
  logic        middle_write;
  logic [2:0]  middle_node;
  logic [4:0]  middle_reg;
  logic [31:0] middle_data;
  logic        middle_done;
  logic        middle_error;

  // The leg runs down channel 2-3 and along the south strip, about 540 um, so
  // we register it twice on the way.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      frame_out_valid <= 1'b0;
    end else begin
      middle_valid <= frame_in_valid;
      frame_out_valid <= middle_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    middle_write <= frame_in_write;
    middle_node <= frame_in_node;
    middle_reg <= frame_in_reg;
    middle_data <= frame_in_data;
    middle_done <= frame_in_done;
    middle_error <= frame_in_error;
    frame_out_write <= middle_write;
    frame_out_node <= middle_node;
    frame_out_reg <= middle_reg;
    frame_out_data <= middle_data;
    frame_out_done <= middle_done;
    frame_out_error <= middle_error;
  end

endmodule
