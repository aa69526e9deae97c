// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int CHAINS = 4;
  parameter int EXTRA_BITS = 256;

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Resets are held off and the other functional inputs stay unconnected
  // (zero). A clock gate then opens only through its SE pin or a functional
  // enable that happens to be high, so a gate whose SE misses scan_en shows
  // up as wrong bits.
`ifdef RING_CLOCK
  `SCAN_LEVEL dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] sent [];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;
  int failed;
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Chain lengths and inversion from the netlist trace
  task automatic read_chains();
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int count;
    string path;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN SHIFT FAIL: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: can't open %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index != count || index >= CHAINS || chain_length < 1)
        $fatal(1, "SCAN SHIFT FAIL: bad line %0d in %s", count, path);
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
  endtask

  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > longest) longest = length[i];
      state[i] = 32'h2545_f491 + 32'h9e37_79b9 * (i + 1);
      errors[i] = 0;
      checked[i] = 0;
    end
    cycles = longest + EXTRA_BITS;
    sent = new[cycles];

    // Drive a bit on each chain, look at scan_out before the next edge
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = xorshift(state[i]);
        scan_in[i] = state[i][0];
      end
      sent[t] = scan_in;
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (t + 1 >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (sent[t + 1 - length[i]][i] ^ invert[i])) begin
            if (errors[i] == 0)
              $display("chain %0d: first wrong bit after %0d shifts", i, t + 1);
            errors[i]++;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", i, length[i], checked[i], errors[i]);
      if (errors[i] != 0) failed = 1;
    end
    if (failed != 0) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
