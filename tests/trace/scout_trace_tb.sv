// Port trace of scout_unit under the sustained workload
`timescale 1ps / 100fs

module scout_trace_tb;
  localparam int SLICES = 4;
  localparam real CORE_HALF_PS = 471.5;
  localparam real RING_HALF_PS = 5000.0;
  localparam real RESET_PS = 40000.0;
  localparam int CREDITS = 16;
  localparam int RETURN_CYCLES = 4;
  localparam int DRAIN_CYCLES = 3000;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [SLICES-1:0] trig_valid;
  logic [SLICES-1:0] trig_last;
  logic [255:0] trig_data [SLICES];
  logic trig_bx_start;
  logic trig_orbit_start;
  logic [SLICES-1:0] link_valid;
  logic [SLICES-1:0] link_last;
  logic [127:0] link_data [SLICES];
  logic [SLICES-1:0] link_credit;
  logic idx_valid;
  logic idx_last;
  logic [31:0] idx_data;
  logic idx_credit;
  logic ring_cmd_valid;
  logic ring_cmd_ready;
  logic ring_cmd_write;
  logic [7:0] ring_cmd_addr;
  logic [31:0] ring_cmd_wdata;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [31:0] ring_rsp_rdata;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  scout_unit dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .trig0_valid     (trig_valid[0]),
    .trig0_last      (trig_last[0]),
    .trig0_data      (trig_data[0]),
    .trig1_valid     (trig_valid[1]),
    .trig1_last      (trig_last[1]),
    .trig1_data      (trig_data[1]),
    .trig2_valid     (trig_valid[2]),
    .trig2_last      (trig_last[2]),
    .trig2_data      (trig_data[2]),
    .trig3_valid     (trig_valid[3]),
    .trig3_last      (trig_last[3]),
    .trig3_data      (trig_data[3]),
    .trig_bx_start   (trig_bx_start),
    .trig_orbit_start(trig_orbit_start),
    .link0_valid     (link_valid[0]),
    .link0_last      (link_last[0]),
    .link0_data      (link_data[0]),
    .link0_credit    (link_credit[0]),
    .link1_valid     (link_valid[1]),
    .link1_last      (link_last[1]),
    .link1_data      (link_data[1]),
    .link1_credit    (link_credit[1]),
    .link2_valid     (link_valid[2]),
    .link2_last      (link_last[2]),
    .link2_data      (link_data[2]),
    .link2_credit    (link_credit[2]),
    .link3_valid     (link_valid[3]),
    .link3_last      (link_last[3]),
    .link3_data      (link_data[3]),
    .link3_credit    (link_credit[3]),
    .idx_valid       (idx_valid),
    .idx_last        (idx_last),
    .idx_data        (idx_data),
    .idx_credit      (idx_credit),
    .ring_cmd_valid  (ring_cmd_valid),
    .ring_cmd_ready  (ring_cmd_ready),
    .ring_cmd_write  (ring_cmd_write),
    .ring_cmd_addr   (ring_cmd_addr),
    .ring_cmd_wdata  (ring_cmd_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_error  (ring_rsp_error),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  // Core edges fall on multiples of 471.5 ps and ring edges 0.3 ps off a
  // multiple of 5 ns, so no edge of one clock meets an edge of the other and
  // the trace can't depend on how a simulator orders them.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PS) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_HALF_PS / 2 + 0.3);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Trace of every port before each core edge
  int trace_file;
  int core_cycle;
  int link_beats [SLICES];
  int idx_beats;

  always @(posedge core_clk) begin
    core_cycle++;
    $fwrite(trace_file, "%0d %b %b %b %b %b %b %b %b %b %b %b %h %h %h %h %b %b",
            core_cycle, core_rst_n, ring_rst_n, ring_clk,
            trig_valid[0], trig_last[0], trig_valid[1], trig_last[1],
            trig_valid[2], trig_last[2], trig_valid[3], trig_last[3],
            trig_data[0], trig_data[1], trig_data[2], trig_data[3],
            trig_bx_start, trig_orbit_start);
    for (int k = 0; k < SLICES; k++)
      $fwrite(trace_file, " %b %b %h %b", link_valid[k], link_last[k], link_data[k], link_credit[k]);
    $fwrite(trace_file, " %b %b %h %b %b %b %b %h %h %b %b %h %b %h %h\n",
            idx_valid, idx_last, idx_data, idx_credit,
            ring_cmd_valid, ring_cmd_ready, ring_cmd_write, ring_cmd_addr, ring_cmd_wdata,
            ring_rsp_valid, ring_rsp_error, ring_rsp_rdata,
            scan_en, scan_in, scan_out);
    for (int k = 0; k < SLICES; k++)
      if (link_valid[k]) link_beats[k]++;
    if (idx_valid) idx_beats++;
  end

  // Credit receivers with a short round trip
  logic [RETURN_CYCLES-1:0] link_returns [SLICES];
  logic [RETURN_CYCLES-1:0] idx_returns;

  always @(posedge core_clk) begin
    for (int k = 0; k < SLICES; k++)
      link_returns[k] <= {link_returns[k][RETURN_CYCLES-2:0], link_valid[k]};
    idx_returns <= {idx_returns[RETURN_CYCLES-2:0], idx_valid};
  end

  always @(negedge core_clk) begin
    for (int k = 0; k < SLICES; k++) link_credit[k] <= link_returns[k][RETURN_CYCLES-1];
    idx_credit <= idx_returns[RETURN_CYCLES-1];
  end

  // Host port
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_cmd_valid <= 1'b1;
    ring_cmd_write <= write;
    ring_cmd_addr <= address;
    ring_cmd_wdata <= value;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) $fatal(1, "TRACE FAIL: the ring never took the command to 0x%02h", address);
    end while (!ring_cmd_ready);
    @(negedge ring_clk);
    ring_cmd_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) $fatal(1, "TRACE FAIL: no response to the command to 0x%02h", address);
    end while (!ring_rsp_valid);
    if (ring_rsp_error) $fatal(1, "TRACE FAIL: the command to 0x%02h was answered with an error", address);
    data = ring_rsp_rdata;
  endtask

  // Workload
  // Every slice gets a 24-beat record every crossing. The object counts
  // repeat 45, 45, 45, 41 (a mean of 44), shifted by one crossing from slice
  // to slice, at random slots. Every seventh object has a zero pT, which the
  // base rule ignores.
  logic [31:0] random_state [SLICES];
  int objects_made [SLICES];

  function automatic logic [31:0] next_random(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int occupancy(int crossing_number);
    return (crossing_number % 4 == 3) ? 41 : 45;
  endfunction

  logic [63:0] record_slots [SLICES][96];

  task automatic make_record(input int k, input int objects);
    bit occupied [96];
    int order [96];
    int pick;
    int swap;
    for (int slot = 0; slot < 96; slot++) begin
      occupied[slot] = 1'b0;
      order[slot] = slot;
    end
    for (int n = 0; n < objects; n++) begin
      random_state[k] = next_random(random_state[k]);
      pick = n + int'(random_state[k] % (96 - n));
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
      occupied[order[n]] = 1'b1;
    end
    for (int slot = 0; slot < 96; slot++) begin
      random_state[k] = next_random(random_state[k]);
      record_slots[k][slot][31:0] = random_state[k];
      random_state[k] = next_random(random_state[k]);
      record_slots[k][slot][62:32] = random_state[k][30:0];
      record_slots[k][slot][63] = occupied[slot];
      if (occupied[slot]) begin
        objects_made[k]++;
        if (objects_made[k] % 7 == 0) record_slots[k][slot][15:0] = 16'd0;
      end
    end
  endtask

  task automatic crossing(input int number, input int spacing);
    for (int k = 0; k < SLICES; k++) make_record(k, occupancy(number + k));
    for (int cycle = 0; cycle < spacing; cycle++) begin
      @(negedge core_clk);
      trig_bx_start <= cycle == 0;
      trig_orbit_start <= cycle == 0 && number == 0;
      for (int k = 0; k < SLICES; k++) begin
        trig_valid[k] <= cycle < 24;
        trig_last[k] <= cycle == 23;
        if (cycle < 24)
          for (int slot = 0; slot < 4; slot++) trig_data[k][64*slot +: 64] <= record_slots[k][4*cycle+slot];
      end
    end
  endtask

  int crossings;
  string trace_path;
  logic [31:0] read_value;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "TRACE FAIL: no +trace= file");
    if (!$value$plusargs("crossings=%d", crossings)) crossings = 3000;
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) $fatal(1, "TRACE FAIL: can't write %s", trace_path);
    $fwrite(trace_file, "# cycle core_rst_n ring_rst_n ring_clk");
    $fwrite(trace_file, " trig0_valid trig0_last trig1_valid trig1_last trig2_valid trig2_last trig3_valid trig3_last");
    $fwrite(trace_file, " trig0_data trig1_data trig2_data trig3_data trig_bx_start trig_orbit_start");
    for (int k = 0; k < SLICES; k++)
      $fwrite(trace_file, " link%0d_valid link%0d_last link%0d_data link%0d_credit", k, k, k, k);
    $fwrite(trace_file, " idx_valid idx_last idx_data idx_credit");
    $fwrite(trace_file, " ring_cmd_valid ring_cmd_ready ring_cmd_write ring_cmd_addr ring_cmd_wdata");
    $fwrite(trace_file, " ring_rsp_valid ring_rsp_error ring_rsp_rdata scan_en scan_in scan_out\n");

    core_cycle = 0;
    idx_beats = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trig_valid = '0;
    trig_last = '0;
    trig_bx_start = 1'b0;
    trig_orbit_start = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      trig_data[k] = '0;
      link_returns[k] = '0;
      link_beats[k] = 0;
      objects_made[k] = 0;
      random_state[k] = 32'h6d2b_79f5 + 32'h9e37_79b9 * k;
    end
    link_credit = '0;
    idx_credit = 1'b0;
    idx_returns = '0;
    ring_cmd_valid = 1'b0;
    ring_cmd_write = 1'b0;
    ring_cmd_addr = '0;
    ring_cmd_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset and credits
    #(RESET_PS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < SLICES; k++) ring_access(1'b1, {3'(k + 1), 5'h02}, CREDITS, read_value);
    ring_access(1'b1, 8'h02, CREDITS, read_value);

    // Starts 26, 26, 26, 27, 27 cycles apart: five crossings in 132 cycles
    for (int number = 0; number < crossings; number++)
      crossing(number, (number % 5 < 3) ? 26 : 27);
    @(negedge core_clk);
    trig_valid <= '0;
    trig_last <= '0;
    trig_bx_start <= 1'b0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // Status registers after the run
    for (int k = 0; k < SLICES; k++) begin
      for (int register = 3; register <= 7; register++) begin
        ring_access(1'b0, {3'(k + 1), 5'(register)}, 32'd0, read_value);
        $display("slice %0d register 0x%02h = %0d", k, register, read_value);
      end
    end
    for (int register = 3; register <= 7; register++) begin
      ring_access(1'b0, {3'd0, 5'(register)}, 32'd0, read_value);
      $display("top register 0x%02h = %0d", register, read_value);
    end
    repeat (20) @(posedge core_clk);

    for (int k = 0; k < SLICES; k++) $display("link%0d beats %0d", k, link_beats[k]);
    $display("index beats %0d", idx_beats);
    $display("crossings %0d, core cycles %0d", crossings, core_cycle);
    $fclose(trace_file);
    $display("TRACE DONE");
    $finish;
  end
endmodule
