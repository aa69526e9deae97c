// Gated and original buffer macro wrapper side by side, on a clock of their own
`timescale 1ps / 100fs

module gating_ram_pair (
  input logic        macro_clk,
  input logic        scan_en,
  input logic        armed,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        compare_memories,
  input logic        closing
);

  logic [63:0] gated_data;
  logic [63:0] original_data;

  scout_buffer_ram gated (
    .clk          (macro_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (gated_data)
  );

  original_scout_buffer_ram original (
    .clk          (macro_clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (original_data)
  );

  always @(negedge macro_clk)
    if (gated_data !== original_data)
      gating_tb.fail($sformatf("%m: read_data %h, the original's %h", gated_data, original_data));

  gating_clock_check write_check (
    .clk    (macro_clk),
    .armed  (armed),
    .scan_en(scan_en),
    .enable (original.u_macro.wen_in),
    .pin    (gated.u_macro.wclk),
    .closing(closing)
  );

  gating_clock_check read_check (
    .clk    (macro_clk),
    .armed  (armed),
    .scan_en(scan_en),
    .enable (original.u_macro.ren_in),
    .pin    (gated.u_macro.rclk),
    .closing(closing)
  );

  always @(posedge compare_memories)
    for (int address = 0; address < 128; address++)
      if (gated.u_macro.memory[address] !== original.u_macro.memory[address])
        gating_tb.fail($sformatf("%m: word %0d holds %h, the original's %h", address, gated.u_macro.memory[address],
          original.u_macro.memory[address]));

endmodule
