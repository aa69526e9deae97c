// Slice input stage S0, one register for each in_* pin
module scout_slice_input (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic         in_start,
  input  logic [11:0]  in_bx,
  input  logic [31:0]  in_orbit,
  output logic         s0_valid,
  output logic         s0_last,
  output logic [255:0] s0_data,
  output logic         s0_start,
  output logic [11:0]  s0_bx,
  output logic [31:0]  s0_orbit
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_start <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      s0_start <= in_start;
    end
  end

  always_ff @(posedge core_clk) begin
    s0_last <= in_last;
    s0_data <= in_data;
    s0_bx <= in_bx;
    s0_orbit <= in_orbit;
  end

endmodule
