// Gated and original slice buffer side by side
`timescale 1ps / 100fs

module gating_buffer_pair #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH),
  localparam int BANKS = BUFFER_DEPTH / 128
) (
  input logic                    core_clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic                    armed,
  input logic                    write_valid,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [255:0]            write_data,
  input logic                    read_valid,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic                    read_capture,
  input logic                    compare_memories,
  input logic                    closing
);

  logic [255:0] gated_word;
  logic [255:0] original_word;

  scout_buffer #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) gated (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_capture (read_capture),
    .read_word    (gated_word)
  );

  original_scout_buffer #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) original (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_capture (read_capture),
    .read_word    (original_word)
  );

  // Read word, four states
  always @(negedge core_clk)
    if (gated_word !== original_word)
      gating_tb.fail($sformatf("%m: read_word %h, the original's %h", gated_word, original_word));

  // Macro clock pins and contents
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      gating_clock_check write_check (
        .clk    (core_clk),
        .armed  (armed),
        .scan_en(scan_en),
        .enable (original.g_bank[bank].g_lane[lane].u_ram.u_macro.wen_in),
        .pin    (gated.g_bank[bank].g_lane[lane].u_ram.u_macro.wclk),
        .closing(closing)
      );

      gating_clock_check read_check (
        .clk    (core_clk),
        .armed  (armed),
        .scan_en(scan_en),
        .enable (original.g_bank[bank].g_lane[lane].u_ram.u_macro.ren_in),
        .pin    (gated.g_bank[bank].g_lane[lane].u_ram.u_macro.rclk),
        .closing(closing)
      );

      always @(posedge compare_memories)
        for (int address = 0; address < 128; address++)
          if (gated.g_bank[bank].g_lane[lane].u_ram.u_macro.memory[address]
              !== original.g_bank[bank].g_lane[lane].u_ram.u_macro.memory[address])
            gating_tb.fail($sformatf("%m: word %0d holds %h, the original's %h", address,
              gated.g_bank[bank].g_lane[lane].u_ram.u_macro.memory[address],
              original.g_bank[bank].g_lane[lane].u_ram.u_macro.memory[address]));
    end
  end

endmodule
