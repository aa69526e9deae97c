// Macro clock gates against the original ungated wrappers: slice buffer, index banks and one buffer macro
`timescale 1ps / 100fs

module gating_tb;
  localparam real HALF_PS = 471.5;
  localparam real LEAD_PS = 45.0;
  localparam int  RESET_CYCLES = 43;

  logic core_clk;
  logic early_clk;
  logic rst_n;
  logic scan_en;
  logic armed;
  logic compare_memories;
  logic closing;

  logic         write_valid;
  logic [8:0]   write_address;
  logic [255:0] write_data;
  logic         read_valid;
  logic [8:0]   read_address;
  logic         read_capture;

  logic [1:0]   index_enable;
  logic         index_write;
  logic [10:0]  index_address;
  logic [38:0]  index_write_data;

  logic         ram_write_enable;
  logic [6:0]   ram_write_address;
  logic [63:0]  ram_write_data;
  logic         ram_read_enable;
  logic [6:0]   ram_read_address;

  int cycle = 0;
  int failures = 0;
  int seed = 1;
  int state;
  int random_cycles = 20000;
  int write_pointer = 96;
  int read_pointer = 0;

  // Failure report
  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("GATING FAIL: cycle %0d: %s", cycle, message);
    if (failures == 20)
      $display("GATING FAIL: further mismatches are counted only");
  endtask

  // Clocks
  // The early clock leads the core clock as the macros' clock pins lead their registers at the fast corner. Pairs on
  // it take their inputs from registers on the core clock, so every input changes while their clock is high.
  initial begin
    core_clk = 1'b0;
    early_clk = 1'b0;
    forever begin
      #(HALF_PS - LEAD_PS) early_clk = 1'b1;
      #(LEAD_PS) core_clk = 1'b1;
      #(HALF_PS - LEAD_PS) early_clk = 1'b0;
      #(LEAD_PS) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle++;

  // Pairs
  gating_buffer_pair #(
    .BUFFER_DEPTH(128)
  ) buffer128 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .armed           (armed),
    .write_valid     (write_valid),
    .write_address   (write_address[6:0]),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address[6:0]),
    .read_capture    (read_capture),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  gating_buffer_pair #(
    .BUFFER_DEPTH(256)
  ) buffer256 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .armed           (armed),
    .write_valid     (write_valid),
    .write_address   (write_address[7:0]),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address[7:0]),
    .read_capture    (read_capture),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  gating_buffer_pair #(
    .BUFFER_DEPTH(512)
  ) buffer512 (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .armed           (armed),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_capture    (read_capture),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  gating_index_pair index (
    .macro_clk       (core_clk),
    .scan_en         (scan_en),
    .armed           (armed),
    .enable          (index_enable),
    .write           (index_write),
    .address         (index_address),
    .write_data      (index_write_data),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  gating_index_pair early_index (
    .macro_clk       (early_clk),
    .scan_en         (scan_en),
    .armed           (armed),
    .enable          (index_enable),
    .write           (index_write),
    .address         (index_address),
    .write_data      (index_write_data),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  gating_ram_pair early_ram (
    .macro_clk       (early_clk),
    .scan_en         (scan_en),
    .armed           (armed),
    .write_enable    (ram_write_enable),
    .write_address   (ram_write_address),
    .write_data      (ram_write_data),
    .read_enable     (ram_read_enable),
    .read_address    (ram_read_address),
    .compare_memories(compare_memories),
    .closing         (closing)
  );

  // Staging of bank 0 of the 256-word buffer for the early macro
  always @(posedge core_clk) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
      ram_read_enable <= 1'b0;
    end else begin
      ram_write_enable <= write_valid && !write_address[7];
      ram_read_enable <= read_valid && !read_address[7];
    end
    ram_write_address <= write_address[6:0];
    ram_write_data <= write_data[63:0];
    ram_read_address <= read_address[6:0];
  end

  // Cases seen
  int   boundary_writes = 0;
  int   shared_bank_cycles = 0;
  int   resets_in_traffic = 0;
  int   first_accesses = 0;
  int   scan_cycles = 0;
  logic previous_write;
  logic [8:0] previous_address;
  logic previous_reset;
  int   recent_writes = 0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && write_valid && previous_write && previous_address[7:0] == 8'd127
        && write_address[7:0] == 8'd128)
      boundary_writes++;
    if (rst_n === 1'b1 && write_valid && read_valid && write_address[7] == read_address[7])
      shared_bank_cycles++;
    if (armed && rst_n === 1'b0 && previous_reset === 1'b1 && recent_writes > 0)
      resets_in_traffic++;
    if (armed && rst_n === 1'b1 && previous_reset === 1'b0 && (write_valid || read_valid))
      first_accesses++;
    if (scan_en && (write_valid || read_valid))
      scan_cycles++;
    recent_writes = write_valid ? 8 : (recent_writes > 0 ? recent_writes - 1 : 0);
    previous_write = write_valid && rst_n === 1'b1;
    previous_address = write_address;
    previous_reset = rst_n;
  end

  // Stimulus steps
  // Each step waits for a core clock edge and drives the next cycle's inputs as registers would. The calls after
  // tick() in one step override its idle values.
  task automatic tick();
    @(posedge core_clk);
    write_valid <= 1'b0;
    read_valid <= 1'b0;
    read_capture <= 1'b1;
    index_enable <= 2'b00;
    index_write <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      tick();
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  task automatic buffer_write(input int address);
    write_valid <= 1'b1;
    write_address <= 9'(address);
    write_data <= random_word();
  endtask

  task automatic buffer_read(input int address);
    read_valid <= 1'b1;
    read_address <= 9'(address);
  endtask

  // The index writer clears its enables in reset, as the register it stands for does.
  task automatic index_access(input logic [1:0] banks, input logic write, input int address);
    index_enable <= (rst_n === 1'b0) ? 2'b00 : banks;
    index_write <= write;
    index_address <= 11'(address);
    index_write_data <= 39'({$urandom, $urandom});
  endtask

  task automatic audit();
    @(negedge core_clk);
    #(HALF_PS / 4);
    compare_memories = 1'b1;
    #1;
    compare_memories = 1'b0;
  endtask

  // Directed cases
  task automatic before_reset();
    idle(2);
    tick();
    rst_n <= 1'b1;
    buffer_write(3);
    index_access(2'b01, 1'b1, 3);
    tick();
    buffer_write(130);
    buffer_read(3);
    tick();
    buffer_read(130);
    index_access(2'b01, 1'b0, 3);
    idle(3);
    tick();
    rst_n <= 1'b0;
    buffer_write(4);
    buffer_read(4);
    repeat (RESET_CYCLES) begin
      tick();
      buffer_write(5);
      buffer_read(6);
      index_access(2'b11, 1'b1, 5);
    end
  endtask

  task automatic first_access_after_reset();
    tick();
    rst_n <= 1'b1;
    armed <= 1'b1;
    buffer_write(128 + 5);
    buffer_read(0);
    index_access(2'b10, 1'b1, 2047);
    tick();
    buffer_read(128 + 5);
    index_access(2'b10, 1'b1, 7);
    tick();
    index_access(2'b10, 1'b0, 7);
    idle(4);
    audit();
  endtask

  // Next addresses of the running traffic
  task automatic traffic();
    buffer_write(write_pointer);
    buffer_read(read_pointer);
    index_access(2'($urandom_range(1, 3)), 1'($urandom_range(1)), 2040 + write_pointer % 16);
    write_pointer = (write_pointer + 1) % 512;
    read_pointer = (read_pointer + 1) % 512;
  endtask

  task automatic bank_boundary();
    tick();
    buffer_write(127);
    index_access(2'b01, 1'b1, 2047);
    tick();
    buffer_write(128);
    index_access(2'b10, 1'b1, 0);
    tick();
    buffer_write(255);
    index_access(2'b10, 1'b1, 2047);
    tick();
    buffer_write(256);
    index_access(2'b01, 1'b1, 0);
    tick();
    buffer_write(383);
    tick();
    buffer_write(384);
    tick();
    buffer_write(511);
    tick();
    buffer_write(0);
    tick();
    buffer_read(127);
    index_access(2'b01, 1'b0, 2047);
    tick();
    buffer_read(128);
    index_access(2'b10, 1'b0, 0);
    tick();
    buffer_read(255);
    index_access(2'b10, 1'b0, 2047);
    tick();
    buffer_read(256);
    index_access(2'b01, 1'b0, 0);
    tick();
    buffer_read(383);
    tick();
    buffer_read(384);
    tick();
    buffer_read(511);
    tick();
    buffer_read(0);
    idle(4);
    audit();
  endtask

  task automatic shared_bank();
    tick();
    buffer_write(10);
    buffer_read(20);
    index_access(2'b01, 1'b1, 10);
    tick();
    buffer_write(138);
    buffer_read(148);
    index_access(2'b01, 1'b0, 10);
    tick();
    buffer_write(20);
    buffer_read(10);
    index_access(2'b11, 1'b1, 11);
    tick();
    buffer_write(40);
    buffer_read(138);
    index_access(2'b11, 1'b0, 11);
    tick();
    buffer_read(20);
    tick();

    // The reader never meets a write to its own address, but both revisions must still agree on it.
    buffer_write(40);
    buffer_read(40);
    tick();
    buffer_read(40);
    idle(4);
    audit();
  endtask

  task automatic reset_in_traffic(input int cycles);
    repeat (6) begin
      tick();
      traffic();
    end
    repeat (cycles) begin
      tick();
      rst_n <= 1'b0;
      traffic();
    end
    tick();
    rst_n <= 1'b1;
    traffic();
    repeat (6) begin
      tick();
      traffic();
    end
    idle(4);
    audit();
  endtask

  task automatic scan_shift();
    tick();
    scan_en <= 1'b1;
    idle(20);
    repeat (20) begin
      tick();
      traffic();
    end
    repeat (10) begin
      tick();
      scan_en <= !scan_en;
      traffic();
    end
    tick();
    scan_en <= 1'b1;
    rst_n <= 1'b0;
    traffic();
    repeat (5) begin
      tick();
      traffic();
    end
    tick();
    rst_n <= 1'b1;
    traffic();
    tick();
    scan_en <= 1'b0;
    traffic();
    idle(4);
    audit();
  endtask

  // Seeded traffic with resets and scan windows
  function automatic int pick_address(input int pointer);
    case ($urandom_range(3))
      0, 1: return pointer;
      2: return $urandom_range(511);
      default: return 128 * $urandom_range(3) + ($urandom_range(1) ? 127 : 0);
    endcase
  endfunction

  task automatic random_traffic(input int cycles);
    int reset_left = 0;
    int scan_left = 0;
    int address;
    repeat (cycles) begin
      tick();
      if (reset_left == 0 && $urandom_range(999) < 2)
        reset_left = $urandom_range(1, RESET_CYCLES + 5);
      rst_n <= (reset_left == 0);
      if (reset_left > 0)
        reset_left--;
      if (scan_left == 0 && $urandom_range(999) < 3)
        scan_left = $urandom_range(1, 24);
      scan_en <= (scan_left > 0);
      if (scan_left > 0)
        scan_left--;

      if ($urandom_range(99) < 60) begin
        address = pick_address(write_pointer);
        buffer_write(address);
        write_pointer = (address + 1) % 512;
      end
      if ($urandom_range(99) < 50) begin
        address = pick_address(read_pointer);
        buffer_read(address);
        read_pointer = (address + 1) % 512;
      end
      read_capture <= ($urandom_range(99) < 70);
      if ($urandom_range(99) < 40)
        index_access(2'($urandom_range(1, 3)), 1'($urandom_range(1)),
          $urandom_range(1) ? $urandom_range(31) : 2047 - $urandom_range(31));
    end
  endtask

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    $display("seed %0d, %0d random cycles", seed, random_cycles);
    state = seed;
    void'($urandom(state));

    rst_n = 1'bx;
    scan_en = 1'b0;
    armed = 1'b0;
    compare_memories = 1'b0;
    closing = 1'b0;
    write_valid = 1'bx;
    write_address = 'x;
    write_data = 'x;
    read_valid = 1'bx;
    read_address = 'x;
    read_capture = 1'bx;
    index_enable = 2'bxx;
    index_write = 1'bx;
    index_address = 'x;
    index_write_data = 'x;

    before_reset();
    first_access_after_reset();
    bank_boundary();
    shared_bank();
    reset_in_traffic(1);
    reset_in_traffic(3);
    reset_in_traffic(RESET_CYCLES);
    scan_shift();
    random_traffic(random_cycles);

    tick();
    rst_n <= 1'b1;
    scan_en <= 1'b0;
    idle(6);
    audit();
    @(negedge core_clk);
    closing = 1'b1;
    #1;
    closing = 1'b0;
    #1;

    $display("cycles %0d, boundary writes %0d, shared-bank cycles %0d, resets %0d, first accesses %0d, scan cycles %0d",
      cycle, boundary_writes, shared_bank_cycles, resets_in_traffic, first_accesses, scan_cycles);
    if (boundary_writes == 0 || shared_bank_cycles == 0 || resets_in_traffic == 0 || first_accesses == 0
        || scan_cycles == 0)
      fail("a case was never driven");
    if (failures > 0)
      $fatal(1, "GATING FAIL: %0d mismatches", failures);
    $display("GATING PASS");
    $finish;
  end

  // Time-out
  initial begin
    #1;
    #(2.0 * HALF_PS * (random_cycles + 5000));
    $fatal(1, "GATING FAIL: time-out at cycle %0d", cycle);
  end

endmodule
