// CRC-32 step over one 256-bit buffer word, bits 7:0 of the word first
module scout_crc32 (
  input  logic [31:0]  state,
  input  logic [255:0] data,
  output logic [31:0]  next_state
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // We run the bit-serial reflected CRC on each unit input at elaboration, so
  // every state bit becomes one balanced XOR tree instead of a 256-deep chain.
  function automatic logic [32*288-1:0] build_matrix();
    logic [32*288-1:0] matrix;
    logic [31:0]       shift;
    for (int column = 0; column < 288; column++) begin
      shift = (column >= 256) ? (32'd1 << (column - 256)) : 32'd0;
      for (int i = 0; i < 256; i++)
        shift = (shift[0] ^ (i == column)) ? ((shift >> 1) ^ POLYNOMIAL) : (shift >> 1);
      for (int row = 0; row < 32; row++)
        matrix[288*row + column] = shift[row];
    end
    return matrix;
  endfunction

  localparam logic [32*288-1:0] MATRIX = build_matrix();

  logic [287:0] inputs;

  assign inputs = {state, data};

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign next_state[row] = ^(inputs & MATRIX[288*row +: 288]);
  end

endmodule
