// Saturating 32-bit event counter of a ring register. A host write loads the
// written value, and an event in the same cycle adds one to it, so no event is
// lost. Write and count share one incrementer, and the saturation check runs
// beside it rather than ahead of it.
module scout_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] count
);

  logic [31:0] base;
  logic        saturated;

  assign base = write ? write_data : count;
  assign saturated = base == 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (increment && !saturated) begin
      count <= base + 32'd1;
    end else if (write) begin
      count <= write_data;
    end
  end

endmodule
