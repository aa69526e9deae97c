// Four-state run of scout_unit: no control output may be unknown after reset
`timescale 1ps / 100fs

module scout_fourstate_tb;
  localparam int SLICES = 4;
  localparam real CORE_HALF_PS = 471.5;
  localparam real RING_HALF_PS = 5000.0;
  localparam real RESET_PS = 40000.0;
  localparam int CREDITS = 16;
  localparam int RETURN_CYCLES = 4;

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
  // multiple of 5 ns, so the two clocks never share an instant.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PS) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_HALF_PS / 2 + 0.3);
    forever #(RING_HALF_PS) ring_clk = ~ring_clk;
  end

  // Unknown-value checks
  // The resets are held for the interface's minimum length, which is long
  // enough for both reset synchronisers and the other domain's view of each
  // reset, so every control output must be known from the release on.
  int core_cycle;
  int first_judged_cycle;
  int unknowns;
  bit judging;

  task automatic report_unknown(string name, logic value, string clock_name);
    if (unknowns < 20)
      $display("FOURSTATE: %s is %b at a %s edge, core cycle %0d, %0.3f ns", name, value, clock_name, core_cycle,
               $realtime / 1000.0);
    unknowns++;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (judging) begin
      if (first_judged_cycle == 0) first_judged_cycle = core_cycle;
      for (int k = 0; k < SLICES; k++) begin
        if ($isunknown(link_valid[k])) report_unknown($sformatf("link%0d_valid", k), link_valid[k], "core_clk");
        if ($isunknown(link_last[k])) report_unknown($sformatf("link%0d_last", k), link_last[k], "core_clk");
      end
      if ($isunknown(idx_valid)) report_unknown("idx_valid", idx_valid, "core_clk");
      if ($isunknown(idx_last)) report_unknown("idx_last", idx_last, "core_clk");
    end
  end

  always @(posedge ring_clk) begin
    if (judging) begin
      if ($isunknown(ring_cmd_ready)) report_unknown("ring_cmd_ready", ring_cmd_ready, "ring_clk");
      if ($isunknown(ring_rsp_valid)) report_unknown("ring_rsp_valid", ring_rsp_valid, "ring_clk");
      if ($isunknown(ring_rsp_error)) report_unknown("ring_rsp_error", ring_rsp_error, "ring_clk");
    end
  end

  // Credit receivers
  // Each beat comes back as a credit RETURN_CYCLES later.
  logic [RETURN_CYCLES-1:0] link_returns [SLICES];
  logic [RETURN_CYCLES-1:0] idx_returns;
  int link_beats [SLICES];
  int idx_beats;

  always @(posedge core_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      link_returns[k] <= {link_returns[k][RETURN_CYCLES-2:0], link_valid[k] === 1'b1};
      if (link_valid[k] === 1'b1) link_beats[k]++;
    end
    idx_returns <= {idx_returns[RETURN_CYCLES-2:0], idx_valid === 1'b1};
    if (idx_valid === 1'b1) idx_beats++;
  end

  always @(negedge core_clk) begin
    for (int k = 0; k < SLICES; k++) link_credit[k] <= link_returns[k][RETURN_CYCLES-1];
    idx_credit <= idx_returns[RETURN_CYCLES-1];
  end

  // Host port
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value, output logic [31:0] data);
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
      if (waited > 200) $fatal(1, "FOURSTATE FAIL: the ring never took the command to 0x%02h", address);
    end while (ring_cmd_ready !== 1'b1);
    @(negedge ring_clk);
    ring_cmd_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200) $fatal(1, "FOURSTATE FAIL: no response to the command to 0x%02h", address);
    end while (ring_rsp_valid !== 1'b1);
    if (ring_rsp_error !== 1'b0) $fatal(1, "FOURSTATE FAIL: the command to 0x%02h was answered with error %b", address, ring_rsp_error);
    data = ring_rsp_rdata;
  endtask

  // Trigger stream
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // One crossing of beats on every slice; a slot is occupied with the
  // given chance in sixteenths.
  task automatic crossing(input int beats, input int spacing, input int occupancy, input bit orbit_start);
    for (int cycle = 0; cycle < spacing; cycle++) begin
      @(negedge core_clk);
      trig_bx_start <= cycle == 0;
      trig_orbit_start <= cycle == 0 && orbit_start;
      for (int k = 0; k < SLICES; k++) begin
        trig_valid[k] <= cycle < beats;
        trig_last[k] <= cycle == beats - 1;
        for (int slot = 0; slot < 4; slot++) begin
          random_state = next_random(random_state);
          trig_data[k][64*slot +: 32] <= random_state;
          trig_data[k][64*slot+32 +: 31] <= random_state[30:0] ^ 31'h1234_5678;
          trig_data[k][64*slot+63] <= cycle < beats && random_state[31:28] < occupancy;
        end
      end
    end
  endtask

  logic [31:0] read_value;

  initial begin
    core_cycle = 0;
    first_judged_cycle = 0;
    unknowns = 0;
    judging = 1'b0;
    random_state = 32'h1f2e_3d4c;

    // Every input is driven from time zero. The gate enables are inside the
    // units and can't be reached from here, so we keep every input that
    // could open one (trigger beats, starts, credits, host commands) idle
    // through the reset.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trig_valid = '0;
    trig_last = '0;
    for (int k = 0; k < SLICES; k++) begin
      trig_data[k] = '0;
      link_returns[k] = '0;
      link_beats[k] = 0;
    end
    trig_bx_start = 1'b0;
    trig_orbit_start = 1'b0;
    link_credit = '0;
    idx_credit = 1'b0;
    idx_returns = '0;
    idx_beats = 0;
    ring_cmd_valid = 1'b0;
    ring_cmd_write = 1'b0;
    ring_cmd_addr = '0;
    ring_cmd_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets at their minimum length, released together
    #(RESET_PS);
    judging = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle
    repeat (300) @(posedge core_clk);

    // Credits, then a few crossings
    for (int k = 0; k < SLICES; k++) ring_access(1'b1, {3'(k + 1), 5'h02}, CREDITS, read_value);
    ring_access(1'b1, 8'h02, CREDITS, read_value);
    crossing(24, 26, 7, 1'b1);
    crossing(1, 26, 0, 1'b0);
    crossing(1, 27, 0, 1'b0);
    crossing(12, 26, 12, 1'b0);
    crossing(24, 27, 16, 1'b0);
    crossing(3, 26, 4, 1'b0);
    crossing(24, 26, 8, 1'b0);
    crossing(1, 26, 0, 1'b0);
    repeat (600) @(posedge core_clk);
    ring_access(1'b0, 8'h03, 32'd0, read_value);
    repeat (100) @(posedge core_clk);

    for (int k = 0; k < SLICES; k++) $display("link%0d beats %0d", k, link_beats[k]);
    $display("index beats %0d", idx_beats);
    $display("judged from core cycle %0d (%0.1f ns), %0d cycles in all", first_judged_cycle, RESET_PS / 1000.0, core_cycle);
    if (unknowns != 0) $display("FOURSTATE FAIL: %0d unknown control outputs", unknowns);
    else if (link_beats[0] == 0 || link_beats[1] == 0 || link_beats[2] == 0 || link_beats[3] == 0 || idx_beats == 0)
      $display("FOURSTATE FAIL: a link sent nothing, so the run did not exercise it");
    else $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #(200_000_000.0);
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end
endmodule
