// Gated and original index memory banks side by side, wired as in scout_unit
`timescale 1ps / 100fs

module gating_index_pair (
  input logic        macro_clk,
  input logic        scan_en,
  input logic        armed,
  input logic [1:0]  enable,
  input logic        write,
  input logic [10:0] address,
  input logic [38:0] write_data,
  input logic        compare_memories,
  input logic        closing
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [38:0] gated_data;
    logic [38:0] original_data;

    scout_index_ram gated (
      .clk       (macro_clk),
      .scan_en   (scan_en),
      .enable    (enable[bank]),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (gated_data)
    );

    original_scout_index_ram original (
      .clk       (macro_clk),
      .enable    (enable[bank]),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (original_data)
    );

    always @(negedge macro_clk)
      if (gated_data !== original_data)
        gating_tb.fail($sformatf("%m: read_data %h, the original's %h", gated_data, original_data));

    gating_clock_check clock_check (
      .clk    (macro_clk),
      .armed  (armed),
      .scan_en(scan_en),
      .enable (original.u_macro.ce_in),
      .pin    (gated.u_macro.clk),
      .closing(closing)
    );

    always @(posedge compare_memories)
      for (int entry = 0; entry < 2048; entry++)
        if (gated.u_macro.mem[entry] !== original.u_macro.mem[entry])
          gating_tb.fail($sformatf("%m: entry %0d holds %h, the original's %h", entry, gated.u_macro.mem[entry],
            original.u_macro.mem[entry]));
  end

endmodule
