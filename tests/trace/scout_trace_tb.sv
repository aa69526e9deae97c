// Port trace of scout_unit under the sustained or the credit shortage workload
`timescale 1ps / 100fs

module scout_trace_tb;
  localparam int SLICES = 4;
  localparam real CORE_HALF_PS = 471.5;
  localparam real RING_HALF_PS = 5000.0;
  localparam real RESET_PS = 40000.0;
  localparam int CREDITS = 16;
  localparam int RETURN_CYCLES = 4;
  localparam int DRAIN_CYCLES = 3000;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int RECEIVERS = SLICES + 1;
  localparam int INDEX_PORT = SLICES;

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

  // Cycle and beat counts
  int trace_file;
  int core_cycle;
  int link_beats [SLICES];
  int idx_beats;

  // Credit receivers
  // Each beat's credit goes back return_latency cycles after the beat, at most
  // one per return_spacing cycles and none while the port is held. The
  // workload changes these settings with nonblocking writes on a falling
  // edge, so the returns of that edge never depend on process order.
  localparam int OWED_DEPTH = 256;

  int arrival [RECEIVERS][OWED_DEPTH];
  int owed_head [RECEIVERS];
  int owed_tail [RECEIVERS];
  int return_latency [RECEIVERS];
  int return_spacing [RECEIVERS];
  bit return_held [RECEIVERS];
  int last_return [RECEIVERS];

  always @(negedge core_clk) begin
    bit give;
    for (int port = 0; port < RECEIVERS; port++) begin
      give = !return_held[port]
          && owed_head[port] != owed_tail[port]
          && core_cycle >= arrival[port][owed_head[port] % OWED_DEPTH] + return_latency[port] - 1
          && core_cycle >= last_return[port] + return_spacing[port];
      if (give) begin
        owed_head[port]++;
        last_return[port] = core_cycle;
      end
      if (port == INDEX_PORT)
        idx_credit <= give;
      else
        link_credit[port] <= give;
    end
  end

  // Index receiver
  // It follows the stream just far enough to prove that every gap beat
  // resumes in the orbit of the last marker, at the bx after the last entry
  // plus the skipped count. A gap that resumes in a later orbit is where
  // the index reader changed on purpose after the original RTL, so the
  // shortage workload must never make one.
  localparam logic [7:0] MARKER_TYPE = {3'd1, 5'd31};
  localparam logic [7:0] GAP_TYPE = {3'd2, 5'd31};

  bit index_marker_second;
  int index_next_bx;
  int index_markers;
  int index_entries;
  int index_gaps;
  int index_skipped;
  int index_later_orbit;
  int index_first_later;

  task automatic receive_index();
    int resume;
    int skipped;
    if (index_marker_second) begin
      index_marker_second = 1'b0;
      index_next_bx = 0;
      index_markers++;
    end else if (idx_data[7:0] == MARKER_TYPE) begin
      index_marker_second = 1'b1;
    end else if (idx_data[7:0] == GAP_TYPE) begin
      resume = int'(idx_data[19:8]);
      skipped = int'(idx_data[31:20]);
      index_gaps++;
      index_skipped += skipped;
      if (skipped == 4095 || resume != index_next_bx + skipped) begin
        if (index_later_orbit == 0) index_first_later = core_cycle;
        index_later_orbit++;
      end
      index_next_bx = resume;
    end else begin
      index_entries++;
      index_next_bx++;
    end
  endtask

  // Trace of every port before each core edge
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
      if (link_valid[k]) begin
        link_beats[k]++;
        arrival[k][owed_tail[k] % OWED_DEPTH] = core_cycle;
        owed_tail[k]++;
      end
    if (idx_valid) begin
      idx_beats++;
      arrival[INDEX_PORT][owed_tail[INDEX_PORT] % OWED_DEPTH] = core_cycle;
      owed_tail[INDEX_PORT]++;
      receive_index();
    end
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
  // Every slice gets a 24-beat record every crossing. In the sustained
  // workload the object counts repeat 45, 45, 45, 41 (a mean of 44), shifted
  // by one crossing from slice to slice, at random slots. Every seventh object
  // has a zero pT, which the base rule ignores.
  string workload;
  bit shortage;
  int crossings;
  int crossing_now;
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

  // The shortage workload averages about 20 objects, with eight full
  // crossings every 400 and with slices 0 and 2 empty over each orbit
  // boundary, so that a run word is open when the orbit ends.
  function automatic int shortage_occupancy(int crossing_number, int k);
    int bx;
    logic [31:0] mixed;
    bx = crossing_number % ORBIT_CROSSINGS;
    if (k % 2 == 0 && (bx >= ORBIT_CROSSINGS - 6 || bx < 4)) return 0;
    if (crossing_number % 400 >= 100 && crossing_number % 400 < 108) return 96;
    mixed = next_random(32'(crossing_number) * 32'h9e37_79b9 + 32'(k) + 32'd1);
    if (mixed[2:0] == 3'd0) return 0;
    return int'(mixed[15:8]) % 41;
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

  // Credit shortage
  // The slice links get 16, 6, 24 and 12 credits, returned 4, 8, 24 and 6
  // cycles after each beat, so links 1 and 2 idle with words waiting even
  // when nothing is held. The index link gets 3 credits. A window holds one
  // port's credits from crossing first to crossing last - 1 (spacing 0) or
  // returns them one per spacing cycles, and held credits then come back one
  // per cycle.
  //
  // The index link is held from crossing 300 into orbit 1. Its three credits
  // take the reader to bx 302, so the writer overwrites bx 302 onwards in
  // orbit 1 and steps the reader on. The reader catches up long before the
  // writer starts orbit 2, so it is never lapped.
  localparam int WINDOWS = 13;
  localparam int SHORTAGE_CROSSINGS = 2 * ORBIT_CROSSINGS + 300;
  localparam int SAMPLE_LEAD = 10;

  int shortage_credits [RECEIVERS] = '{16, 6, 24, 12, 3};
  int shortage_latency [RECEIVERS] = '{4, 8, 24, 6, 4};

  typedef struct {
    int port;
    int first;
    int last;
    int spacing;
  } window_t;

  // In order of their last crossing, the order in which the fill samples below take them
  window_t windows [WINDOWS] = '{
    '{INDEX_PORT, 40, 48, 0},
    '{0, 200, 230, 0},
    '{1, 1200, 1215, 0},
    '{3, 2000, 2060, 0},
    '{0, ORBIT_CROSSINGS - 8, ORBIT_CROSSINGS + 12, 0},
    '{2, ORBIT_CROSSINGS - 4, ORBIT_CROSSINGS + 20, 0},
    '{INDEX_PORT, 300, ORBIT_CROSSINGS + 330, 0},
    '{INDEX_PORT, ORBIT_CROSSINGS + 330, ORBIT_CROSSINGS + 400, 40},
    '{0, 5000, 5100, 8},
    '{3, 6000, 6010, 2},
    '{1, 2 * ORBIT_CROSSINGS - 5, 2 * ORBIT_CROSSINGS + 5, 3},
    '{2, 2 * ORBIT_CROSSINGS - 10, 2 * ORBIT_CROSSINGS + 6, 0},
    '{INDEX_PORT, 2 * ORBIT_CROSSINGS - 12, 2 * ORBIT_CROSSINGS + 30, 60}
  };

  task automatic schedule_returns(input int number);
    bit held [RECEIVERS];
    int spacing [RECEIVERS];
    for (int port = 0; port < RECEIVERS; port++) begin
      held[port] = 1'b0;
      spacing[port] = 1;
    end
    for (int w = 0; w < WINDOWS; w++)
      if (number >= windows[w].first && number < windows[w].last) begin
        held[windows[w].port] = windows[w].spacing == 0;
        spacing[windows[w].port] = windows[w].spacing == 0 ? 1 : windows[w].spacing;
      end
    for (int port = 0; port < RECEIVERS; port++) begin
      return_held[port] <= held[port];
      return_spacing[port] <= spacing[port];
    end
  endtask

  task automatic crossing(input int number, input int spacing);
    for (int k = 0; k < SLICES; k++) make_record(k, shortage ? shortage_occupancy(number, k) : occupancy(number + k));
    for (int cycle = 0; cycle < spacing; cycle++) begin
      @(negedge core_clk);
      if (cycle == 0 && shortage) schedule_returns(number);
      trig_bx_start <= cycle == 0;
      trig_orbit_start <= cycle == 0 && number % ORBIT_CROSSINGS == 0;
      for (int k = 0; k < SLICES; k++) begin
        trig_valid[k] <= cycle < 24;
        trig_last[k] <= cycle == 23;
        if (cycle < 24)
          for (int slot = 0; slot < 4; slot++) trig_data[k][64*slot +: 64] <= record_slots[k][4*cycle+slot];
      end
    end
  endtask

  string trace_path;
  logic [31:0] read_value;

  // Buffer fill while a slice link is held
  // A fill above zero near the end of a hold shows that the link idled with
  // words waiting.
  int fill_samples;
  int empty_samples;

  initial begin
    logic [31:0] fill;
    int sample;
    wait (shortage);
    for (int w = 0; w < WINDOWS; w++) begin
      if (windows[w].port == INDEX_PORT || windows[w].spacing != 0) continue;
      sample = windows[w].last - SAMPLE_LEAD;
      wait (crossing_now >= sample);
      ring_access(1'b0, {3'(windows[w].port + 1), 5'h03}, 32'd0, fill);
      $display("slice %0d buffer fill %0d words at crossing %0d, credits held since crossing %0d",
               windows[w].port, fill, crossing_now, windows[w].first);
      if (crossing_now >= windows[w].last)
        $fatal(1, "TRACE FAIL: the fill of slice %0d was read after its hold", windows[w].port);
      fill_samples++;
      if (fill == 0) empty_samples++;
    end
  end

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "TRACE FAIL: no +trace= file");
    if (!$value$plusargs("workload=%s", workload)) workload = "sustained";
    if (workload != "sustained" && workload != "shortage") $fatal(1, "TRACE FAIL: no workload %s", workload);
    if (!$value$plusargs("crossings=%d", crossings)) crossings = workload == "shortage" ? SHORTAGE_CROSSINGS : 3000;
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
      link_beats[k] = 0;
      objects_made[k] = 0;
      random_state[k] = 32'h6d2b_79f5 + 32'h9e37_79b9 * k;
    end
    for (int port = 0; port < RECEIVERS; port++) begin
      return_latency[port] = workload == "shortage" ? shortage_latency[port] : RETURN_CYCLES;
      return_spacing[port] = 1;
      return_held[port] = 1'b0;
      last_return[port] = -1;
      owed_head[port] = 0;
      owed_tail[port] = 0;
    end
    link_credit = '0;
    idx_credit = 1'b0;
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
    for (int k = 0; k < SLICES; k++)
      ring_access(1'b1, {3'(k + 1), 5'h02}, workload == "shortage" ? shortage_credits[k] : CREDITS, read_value);
    ring_access(1'b1, 8'h02, workload == "shortage" ? shortage_credits[INDEX_PORT] : CREDITS, read_value);
    shortage = workload == "shortage";

    // Starts 26, 26, 26, 27, 27 cycles apart: five crossings in 132 cycles
    for (int number = 0; number < crossings; number++) begin
      crossing_now = number;
      crossing(number, (number % 5 < 3) ? 26 : 27);
    end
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
    $display("index markers %0d, entries %0d, gap beats %0d, entries skipped %0d, gaps into a later orbit %0d",
             index_markers, index_entries, index_gaps, index_skipped, index_later_orbit);
    $display("crossings %0d, core cycles %0d", crossings, core_cycle);

    // Shortage reached
    if (shortage) begin
      if (index_later_orbit != 0)
        $fatal(1, "TRACE FAIL: the gap beat of cycle %0d resumes in a later orbit than the last marker", index_first_later);
      if (index_gaps == 0) $fatal(1, "TRACE FAIL: the index writer never overtook the reader");
      if (index_markers < crossings / ORBIT_CROSSINGS + 1) $fatal(1, "TRACE FAIL: only %0d orbit markers", index_markers);
      if (fill_samples == 0 || empty_samples != 0)
        $fatal(1, "TRACE FAIL: %0d of %0d held links had no words waiting", empty_samples, fill_samples);
    end
    $fclose(trace_file);
    $display("TRACE DONE");
    $finish;
  end
endmodule
