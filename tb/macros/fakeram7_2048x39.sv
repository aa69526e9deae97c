// Simulation model of the kit's 2048 x 39 single-port SRAM

// Stored bit errors
// A request names its macro by a part of the instance name, such as
// u_index_ram1, because that part is kept through synthesis and flattening
// while the full path is not. The macro that takes it records the word as it
// was and flips the bits at once.
package fakeram7_2048x39_errors;

  string     macro_name = "";
  int        address = 0;
  bit [38:0] flips = '0;
  int        requested = 0;
  int        taken = 0;
  bit [38:0] word = '0;

  function automatic void flip(string name, int word_address, bit [38:0] bits);
    macro_name = name;
    address = word_address;
    flips = bits;
    requested++;
  endfunction

  function automatic void record(bit [38:0] stored);
    word = stored;
    taken++;
  endfunction

  function automatic bit named(string instance_name, string part);
    for (int i = 0; i + part.len() <= instance_name.len(); i++)
      if (instance_name.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [2048];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

  // Bit flips
  import fakeram7_2048x39_errors::*;

  string instance_name;
  int    served = 0;

  initial instance_name = $sformatf("%m");

  always @(requested) begin
    if (requested != served) begin
      served = requested;
      if (named(instance_name, macro_name)) begin
        record(mem[11'(address)]);
        mem[11'(address)] <= word ^ flips;
      end
    end
  end

endmodule
