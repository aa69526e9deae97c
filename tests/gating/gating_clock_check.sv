// Pulses of one macro clock pin against the enable of its port
`timescale 1ps / 100fs

module gating_clock_check #(
  parameter real QUARTER_PS = 235.75
) (
  input logic clk,
  input logic armed,
  input logic scan_en,
  input logic enable,
  input logic pin,
  input logic closing
);

  int   pulses = 0;
  int   open_cycles = 0;
  int   closed_cycles = 0;
  logic sampled_scan_en;
  logic sampled_enable;
  logic expected;
  logic high_level;

  always @(posedge pin)
    pulses++;

  // Sample the enable before this edge's register updates land, which is the value the gate's latch took in the
  // low phase before the edge.
  always @(posedge clk) begin
    sampled_scan_en = scan_en;
    sampled_enable = enable;
    expected = sampled_enable || sampled_scan_en;
    #(QUARTER_PS);
    high_level = pin;
  end

  // Verdict in the low phase
  always @(negedge clk) begin
    #(QUARTER_PS);
    if (expected === 1'bx) begin
      if (armed)
        gating_tb.fail($sformatf("%m: the enable is unknown after reset"));
    end else if (high_level !== expected || pulses != int'(expected) || pin !== 1'b0) begin
      gating_tb.fail($sformatf("%m: %0d pulse wanted (scan_en %b, enable %b at the edge), %0d seen, %b when high",
        int'(expected), sampled_scan_en, sampled_enable, pulses, high_level));
    end else if (expected) begin
      open_cycles++;
    end else begin
      closed_cycles++;
    end
    pulses = 0;
  end

  // Both verdicts seen
  always @(posedge closing)
    if (open_cycles == 0 || closed_cycles == 0)
      gating_tb.fail($sformatf("%m: only %0d cycles with a pulse and %0d without were checked", open_cycles,
        closed_cycles));

endmodule
