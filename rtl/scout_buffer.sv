// Slice buffer of four 64-bit lanes by BUFFER_DEPTH/128 banks of register-file macros
module scout_buffer #(
  parameter  int BUFFER_DEPTH = 256,
  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH)
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [255:0]            write_data,

  input  logic                    read_valid,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    read_capture,
  output logic [255:0]            read_word
);

  localparam int BANKS = BUFFER_DEPTH / 128;
  localparam int BANK_BITS = (BANKS > 1) ? ADDRESS_BITS - 7 : 1;

  logic [BANK_BITS-1:0] write_bank;
  logic [BANK_BITS-1:0] read_bank;

  if (BANKS > 1) begin : g_banked
    assign write_bank = write_address[ADDRESS_BITS-1:7];
    assign read_bank = read_address[ADDRESS_BITS-1:7];
  end else begin : g_single
    assign write_bank = '0;
    assign read_bank = '0;
  end

  // write staging
  logic             write_clk;
  logic [BANKS-1:0] staged_write_enable;
  logic [6:0]       staged_write_address;
  logic [255:0]     staged_write_data;

  scout_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    staged_write_address <= write_address[6:0];
    staged_write_data <= write_data;
  end

  always_ff @(posedge core_clk)
    if (!rst_n)
      staged_write_enable <= '0;
    else
      staged_write_enable <= BANKS'(write_valid) << write_bank;

  // read staging
  logic [BANKS-1:0]     staged_read_enable;
  logic [6:0]           staged_read_address;
  logic [BANK_BITS-1:0] staged_read_bank;
  logic [BANK_BITS-1:0] output_bank;

  always_ff @(posedge core_clk)
    if (!rst_n)
      staged_read_enable <= '0;
    else
      staged_read_enable <= BANKS'(read_valid) << read_bank;

  always_ff @(posedge core_clk) begin
    staged_read_address <= read_address[6:0];
    staged_read_bank <= read_bank;
  end

  always_ff @(posedge core_clk)
    if (|staged_read_enable)
      output_bank <= staged_read_bank;

  // macros
  logic [255:0] bank_word [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      scout_buffer_ram u_ram (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (staged_write_enable[bank]),
        .write_address (staged_write_address),
        .write_data    (staged_write_data[64*lane +: 64]),
        .read_enable   (staged_read_enable[bank]),
        .read_address  (staged_read_address),
        .read_data     (bank_word[bank][64*lane +: 64])
      );
    end
  end

  // read register
  logic read_clk;

  scout_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_word <= bank_word[output_bank];

endmodule
