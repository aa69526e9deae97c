// Reset synchroniser for both edges of an asynchronous reset. The raw reset
// level is shifted through two flops, so assertion and release both reach the
// domain on clock edges and every reset path is timed. The flops have no reset
// of their own, because the kit's scan flops have no asynchronous reset; the
// output is therefore unknown until the raw reset has been low for two cycles.
module scout_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
