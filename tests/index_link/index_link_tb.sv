// Index link of scout_unit when the entry write meets a waiting read, a lap or a slow receiver
`timescale 1ns / 1ps

module index_link_tb;
  localparam int SLICES = 4;
  localparam real CORE_HALF_NS = 0.4715;
  localparam real RING_HALF_NS = 5.0;
  localparam int SPACING = 26;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int MAX_CROSSINGS = 8192;
  localparam int MAX_ORBITS = 512;
  localparam int MAX_EVENTS = 16384;
  localparam int LINK_CREDITS = 32;
  localparam int LINK_RETURN = 4;
  localparam int GAP_LIMIT = 4095;

  // Ports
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
  // Ring edges sit 0.3 ns off the core's, so the two never share an instant.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_HALF_NS / 2 + 0.3);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Run state
  logic [127:0] test;
  int seed;
  int credit_delay;
  int failures;
  int cycle;
  int first_start;
  int end_cycle;
  bit verbose;
  logic [31:0] random_state;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 30) $display("INDEX LINK FAIL: %s", message);
  endtask

  // Crossing plan
  // Crossing c starts in cycle first_start + 26c. Slice k's record of crossing c
  // has 4w-3 objects in w beats, so its word count is w+1, and w follows bits
  // 3k+2:3k of c. Every entry of 4096 crossings in a row is therefore its own.
  int orbits;
  int crossings;
  int orbit_length [MAX_ORBITS];
  int orbit_first [MAX_ORBITS];
  int orbit_of [MAX_CROSSINGS];
  int bx_of [MAX_CROSSINGS];

  function automatic void add_orbit(int length);
    orbit_length[orbits] = length;
    orbit_first[orbits] = crossings;
    for (int bx = 0; bx < length; bx++) begin
      orbit_of[crossings] = orbits;
      bx_of[crossings] = bx;
      crossings++;
    end
    orbits++;
  endfunction

  function automatic int crossing_at(int orbit, int bx);
    if (orbit < 0 || orbit >= orbits || bx < 0 || bx >= orbit_length[orbit]) return -1;
    return orbit_first[orbit] + bx;
  endfunction

  function automatic int start_of(int crossing);
    return first_start + SPACING * crossing;
  endfunction

  function automatic int record_words(int crossing, int k);
    return 1 + ((crossing >> (3 * k)) & 7);
  endfunction

  function automatic logic [31:0] planned_entry(int crossing);
    logic [31:0] entry;
    for (int k = 0; k < SLICES; k++) entry[8*k +: 8] = {3'b000, 5'(record_words(crossing, k) + 1)};
    return entry;
  endfunction

  // Trigger pins of one cycle
  task automatic drive_trigger();
    int offset;
    int crossing;
    int beat;
    int words;
    trig_bx_start = 1'b0;
    trig_orbit_start = 1'b0;
    trig_valid = '0;
    trig_last = '0;
    if (cycle < first_start) return;
    offset = cycle - first_start;
    crossing = offset / SPACING;
    beat = offset % SPACING;
    if (crossing >= crossings) return;
    trig_bx_start = beat == 0;
    trig_orbit_start = beat == 0 && bx_of[crossing] == 0;
    for (int k = 0; k < SLICES; k++) begin
      words = record_words(crossing, k);
      trig_valid[k] = beat < words;
      trig_last[k] = beat == words - 1;
      for (int slot = 0; slot < 4; slot++)
        trig_data[k][64*slot +: 64] = {4 * beat + slot < 4 * words - 3, 15'(crossing), 16'(4 * k + slot), 16'(beat),
                                       16'(crossing + 1) | 16'd1};
    end
  endtask

  // Index receiver
  // It places every entry from the beats alone: a marker gives the orbit, a gap
  // beat the bx of the next entry or marker. Placed entries must match the plan
  // and come in crossing order, and the skipped counts of the gap beats between
  // two entries must add up to the crossings between them.
  bit expect_orbit;
  bit opened;
  bit after_gap;
  int receive_orbit;
  int next_bx;
  int gap_bx;
  int last_placed;
  int skip_sum;
  bit skip_saturated;
  int entries;
  int placed_cycle [MAX_CROSSINGS];
  int gaps;
  int gap_cycle [MAX_EVENTS];
  int gap_resume [MAX_EVENTS];
  int gap_skipped [MAX_EVENTS];
  int markers;
  int marker_cycle [MAX_EVENTS];
  int marker_orbit [MAX_EVENTS];
  int gap_marker_gap;
  bit [1:0] previous_kind [2];

  localparam bit [1:0] KIND_ENTRY = 2'd1;
  localparam bit [1:0] KIND_MARKER = 2'd2;
  localparam bit [1:0] KIND_GAP = 2'd3;

  task automatic receive_beat(input logic last, input logic [31:0] data);
    int crossing;
    if (verbose) $display("cycle %0d: index beat %h last %0d, %0d credits held", cycle, data, last, owed);

    // orbit number, the marker's second beat
    if (expect_orbit) begin
      expect_orbit = 1'b0;
      if (!last) fail($sformatf("cycle %0d: beat %h where the second beat of a marker is due", cycle, data));
      if (!after_gap && opened && data != receive_orbit + 1)
        fail($sformatf("cycle %0d: marker of orbit %0d follows orbit %0d without a gap beat", cycle, data, receive_orbit));
      if (!after_gap && !opened && data != 0)
        fail($sformatf("cycle %0d: the stream opens with the marker of orbit %0d", cycle, data));
      next_bx = after_gap ? gap_bx : 0;
      after_gap = 1'b0;
      receive_orbit = data;
      opened = 1'b1;
      marker_cycle[markers % MAX_EVENTS] = cycle;
      marker_orbit[markers % MAX_EVENTS] = data;
      markers++;
      previous_kind[1] = previous_kind[0];
      previous_kind[0] = KIND_MARKER;
      return;
    end
    if (last) fail($sformatf("cycle %0d: idx_last on beat %h", cycle, data));

    // entry
    if (data[4:0] != 5'd31) begin
      if (!opened) begin
        fail($sformatf("cycle %0d: entry %h before the first orbit marker", cycle, data));
        return;
      end
      if (after_gap) next_bx = gap_bx;
      after_gap = 1'b0;
      crossing = crossing_at(receive_orbit, next_bx);
      if (crossing < 0) begin
        fail($sformatf("cycle %0d: entry %h placed at orbit %0d bx %0d, where no crossing was", cycle, data,
                       receive_orbit, next_bx));
      end else if (data != planned_entry(crossing)) begin
        fail($sformatf("cycle %0d: entry %h placed at orbit %0d bx %0d, whose entry is %h", cycle, data, receive_orbit,
                       next_bx, planned_entry(crossing)));
      end else if (crossing <= last_placed) begin
        fail($sformatf("cycle %0d: entry of orbit %0d bx %0d comes after that of orbit %0d bx %0d", cycle,
                       receive_orbit, next_bx, orbit_of[last_placed], bx_of[last_placed]));
      end else begin
        if (!skip_saturated && skip_sum != crossing - last_placed - 1)
          fail($sformatf("cycle %0d: entry of orbit %0d bx %0d follows crossing %0d, but the gap beats skipped %0d",
                         cycle, receive_orbit, next_bx, last_placed, skip_sum));
        placed_cycle[crossing] = cycle;
        last_placed = crossing;
        entries++;
      end
      skip_sum = 0;
      skip_saturated = 1'b0;
      next_bx++;
      previous_kind[1] = previous_kind[0];
      previous_kind[0] = KIND_ENTRY;
      return;
    end

    // control beats
    if (data[7:5] == 3'd1) begin
      if (data[31:8] != 0) fail($sformatf("cycle %0d: marker beat %h has bits 31:8 set", cycle, data));
      expect_orbit = 1'b1;
    end else if (data[7:5] == 3'd2) begin
      gap_bx = data[19:8];
      after_gap = 1'b1;
      skip_sum += data[31:20];
      if (data[31:20] == GAP_LIMIT) skip_saturated = 1'b1;
      gap_cycle[gaps % MAX_EVENTS] = cycle;
      gap_resume[gaps % MAX_EVENTS] = data[19:8];
      gap_skipped[gaps % MAX_EVENTS] = data[31:20];
      gaps++;
      if (previous_kind[0] == KIND_MARKER && previous_kind[1] == KIND_GAP) gap_marker_gap++;
      previous_kind[1] = previous_kind[0];
      previous_kind[0] = KIND_GAP;
    end else begin
      fail($sformatf("cycle %0d: control beat %h of no known type", cycle, data));
    end
  endtask

  // Index credits
  // In normal flow each beat's credit comes back credit_delay cycles after it.
  // Window w holds back every credit from the entry of crossing hold_from[w]
  // on, returns held credits one at a time in the cycles given, and from
  // release_at[w] returns what is still held, one a cycle, and flows again.
  int windows;
  int window;
  int hold_from [16];
  int release_at [16];
  bit holding;
  bit releasing;
  int owed;
  int pulses;
  int pulse_next;
  int pulse_at [64];
  int due [MAX_EVENTS];
  int due_head;
  int due_tail;
  int hold_cycle [16];

  task automatic index_credit_of_beat(input bit is_entry, input int crossing);
    if (window < windows && !holding && is_entry && crossing >= hold_from[window]) begin
      holding = 1'b1;
      hold_cycle[window] = cycle;
    end
    if (holding) begin
      owed++;
    end else begin
      due[due_tail % MAX_EVENTS] = cycle + credit_delay;
      due_tail++;
    end
  endtask

  task automatic drive_index_credit();
    idx_credit = 1'b0;
    if (window < windows && cycle == release_at[window]) begin
      holding = 1'b0;
      releasing = 1'b1;
      window++;
    end
    if (pulse_next < pulses && cycle == pulse_at[pulse_next]) begin
      pulse_next++;
      if (owed == 0) begin
        fail($sformatf("cycle %0d: a credit is planned but none is held", cycle));
      end else begin
        owed--;
        idx_credit = 1'b1;
      end
    end else if (due_head != due_tail && due[due_head % MAX_EVENTS] <= cycle) begin
      due_head++;
      idx_credit = 1'b1;
    end else if (releasing && owed > 0) begin
      owed--;
      idx_credit = 1'b1;
    end
    if (releasing && owed == 0) releasing = 1'b0;
  endtask

  function automatic int entry_crossing(input logic [31:0] data);
    if (!opened || expect_orbit || data[4:0] == 5'd31) return -1;
    return crossing_at(receive_orbit, after_gap ? gap_bx : next_bx);
  endfunction

  // Slice links return each credit LINK_RETURN cycles after its beat
  logic [LINK_RETURN-1:0] link_returns [SLICES];

  // Core cycle: outputs of the cycle, then its inputs
  always @(negedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        link_credit[k] = link_returns[k][LINK_RETURN-1];
        link_returns[k] = {link_returns[k][LINK_RETURN-2:0], link_valid[k] === 1'b1};
      end
      if (idx_valid === 1'b1) begin
        int crossing;
        crossing = entry_crossing(idx_data);
        index_credit_of_beat(crossing >= 0, crossing);
        receive_beat(idx_last, idx_data);
      end else if (idx_valid !== 1'b0 || idx_last !== 1'b0) begin
        fail($sformatf("cycle %0d: idx_valid %b idx_last %b", cycle, idx_valid, idx_last));
      end
      drive_trigger();
      drive_index_credit();
    end
  end

  // Host port
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    int waited;
    @(negedge ring_clk);
    ring_cmd_valid = 1'b1;
    ring_cmd_write = 1'b1;
    ring_cmd_addr = address;
    ring_cmd_wdata = value;
    waited = 0;
    while (ring_cmd_ready !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 200) begin
      fail($sformatf("the ring never took the write to 0x%02h", address));
      return;
    end
    @(negedge ring_clk);
    ring_cmd_valid = 1'b0;
    waited = 0;
    while (ring_rsp_valid !== 1'b1 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 200 || ring_rsp_error !== 1'b0)
      fail($sformatf("the write to 0x%02h got no clean response", address));
  endtask

  // Tests

  // Credit race: with IDX_CREDITS at 2, the reader waits on the entry of orbit
  // N bx b with no credit until s, the start of orbit N+1 bx b+1 whose store
  // takes that entry's address at s+10. One credit comes in cycle s+k. The
  // entry must leave by s+k+6 when k is 7 or less, and a gap beat with resume
  // bx b+1 and one skipped must replace it from k = 8 on. In the marker cases
  // (b = 0) two credits let the marker of orbit N go first, and the entry's
  // credit comes in s or s+1.
  localparam int RACES = 12;
  int race_k [RACES];
  int race_orbit [RACES];
  int race_bx [RACES];

  task automatic plan_race();
    for (int i = 0; i < RACES; i++) begin
      race_k[i] = (i < 10) ? i + 1 : i - 10;
      race_orbit[i] = 3 * i + 3;
      race_bx[i] = (i < 10) ? random_range(2, 9) : 0;
    end
    for (int o = 0; o < 3 * RACES + 4; o++) add_orbit(random_range(12, 31));
    windows = RACES;
    for (int i = 0; i < RACES; i++) begin
      int orbit;
      int bx;
      int s;
      orbit = race_orbit[i];
      bx = race_bx[i];
      s = start_of(crossing_at(orbit + 1, bx + 1));
      if (bx == 0) begin
        hold_from[i] = crossing_at(orbit - 1, orbit_length[orbit - 1] - 2);
        pulse_at[pulses++] = s - 8;
        pulse_at[pulses++] = s - 7;
      end else begin
        hold_from[i] = crossing_at(orbit, bx - 2);
      end
      pulse_at[pulses++] = s + race_k[i];
      release_at[i] = s + 20;
    end
    end_cycle = start_of(crossings) + 200;
  endtask

  task automatic check_race();
    for (int i = 0; i < RACES; i++) begin
      int orbit;
      int bx;
      int k;
      int s;
      int waiting;
      int next;
      int gap;
      string name;
      bit passed;
      orbit = race_orbit[i];
      bx = race_bx[i];
      k = race_k[i];
      s = start_of(crossing_at(orbit + 1, bx + 1));
      waiting = crossing_at(orbit, bx);
      next = waiting + 1;
      if (bx == 0) name = $sformatf("credit race behind the marker, k=%0d (orbit %0d bx 0, credit in s+%0d)", k, orbit, k);
      else name = $sformatf("credit race, k=%0d (orbit %0d bx %0d, credit in s+%0d)", k, orbit, bx, k);
      gap = -1;
      for (int g = 0; g < gaps; g++)
        if (gap_cycle[g] > hold_cycle[i] && (placed_cycle[next] < 0 || gap_cycle[g] < placed_cycle[next])) gap = g;
      passed = 1'b1;
      if (placed_cycle[next] < 0) begin
        fail($sformatf("%s: the entry of orbit %0d bx %0d never left", name, orbit, bx + 1));
        passed = 1'b0;
      end
      if (k <= 7) begin
        if (placed_cycle[waiting] < 0) begin
          if (gap >= 0)
            fail($sformatf("%s: the entry never left, a gap beat with resume bx %0d and %0d skipped left in s+%0d instead",
                           name, gap_resume[gap], gap_skipped[gap], gap_cycle[gap] - s));
          else
            fail($sformatf("%s: the entry never left", name));
          passed = 1'b0;
        end else if (placed_cycle[waiting] > s + k + 6) begin
          fail($sformatf("%s: the entry left in s+%0d, after s+%0d", name, placed_cycle[waiting] - s, k + 6));
          passed = 1'b0;
        end else if (gap >= 0) begin
          fail($sformatf("%s: a gap beat with resume bx %0d left in s+%0d", name, gap_resume[gap], gap_cycle[gap] - s));
          passed = 1'b0;
        end
        if (passed) $display("%s: PASS, the entry left in s+%0d", name, placed_cycle[waiting] - s);
      end else begin
        if (placed_cycle[waiting] >= 0) begin
          fail($sformatf("%s: the entry left in s+%0d, although its address was written in s+10", name,
                         placed_cycle[waiting] - s));
          passed = 1'b0;
        end else if (gap < 0) begin
          fail($sformatf("%s: no gap beat before the next entry", name));
          passed = 1'b0;
        end else if (gap_resume[gap] != bx + 1 || gap_skipped[gap] != 1) begin
          fail($sformatf("%s: gap beat with resume bx %0d and %0d skipped, expected bx %0d and 1", name, gap_resume[gap],
                         gap_skipped[gap], bx + 1));
          passed = 1'b0;
        end
        if (passed) $display("%s: PASS, gap beat in s+%0d", name, gap_cycle[gap] - s);
      end
      if (!passed) $display("%s: FAIL", name);
    end
  endtask

  // Lap: with 8 credits held, the reader waits on bx 8 of orbit N, which ended
  // at bx 11. Orbit N+1 has the single crossing bx 0, and s is the start of
  // orbit N+2 bx 1, whose store writes over orbit N+1's entry and laps the
  // reader. Eight credits come back one a cycle from s+1, or from s+6 in the
  // second lap, where only bx 8 and 9 can be read before the write cycle s+9.
  // The entries read by then must leave, and the gap beat then skips the rest
  // of orbit N and orbit N+1's entry, ahead of the marker of orbit N+2.
  localparam int LAPS = 2;
  int lap_orbit [LAPS];
  int lap_first [LAPS];
  int lap_sent [LAPS];

  task automatic plan_lap();
    lap_orbit[0] = 3;
    lap_first[0] = 1;
    lap_sent[0] = 4;
    lap_orbit[1] = 8;
    lap_first[1] = 6;
    lap_sent[1] = 2;
    for (int o = 0; o < 3; o++) add_orbit(14);
    for (int lap = 0; lap < LAPS; lap++) begin
      add_orbit(12);
      add_orbit(1);
      add_orbit(16);
      add_orbit(14);
      add_orbit(14);
    end
    windows = LAPS;
    for (int lap = 0; lap < LAPS; lap++) begin
      int s;
      s = start_of(crossing_at(lap_orbit[lap] + 2, 1));
      hold_from[lap] = crossing_at(lap_orbit[lap], 0);
      for (int i = 0; i < 8; i++) pulse_at[pulses++] = s + lap_first[lap] + i;
      release_at[lap] = s + 30;
    end
    end_cycle = start_of(crossings) + 200;
  endtask

  task automatic check_lap();
    for (int lap = 0; lap < LAPS; lap++) begin
      int orbit;
      int s;
      int gap;
      int marker;
      int resume;
      string name;
      bit passed;
      orbit = lap_orbit[lap];
      s = start_of(crossing_at(orbit + 2, 1));
      resume = crossing_at(orbit + 2, 0);
      name = $sformatf("lap (orbit %0d ended at bx 11, credits from s+%0d)", orbit, lap_first[lap]);
      passed = 1'b1;
      for (int bx = 8; bx < 12; bx++) begin
        bit sent;
        sent = placed_cycle[crossing_at(orbit, bx)] >= 0;
        if (bx < 8 + lap_sent[lap] && !sent) begin
          fail($sformatf("%s: the entry of bx %0d, read before the write, was not sent", name, bx));
          passed = 1'b0;
        end
        if (bx >= 8 + lap_sent[lap] && sent) begin
          fail($sformatf("%s: the entry of bx %0d was sent, though its credit came after the write cycle", name, bx));
          passed = 1'b0;
        end
      end
      if (placed_cycle[crossing_at(orbit + 1, 0)] >= 0) begin
        fail($sformatf("%s: the overwritten entry of orbit %0d was sent", name, orbit + 1));
        passed = 1'b0;
      end
      gap = -1;
      for (int g = 0; g < gaps; g++)
        if (gap < 0 && gap_cycle[g] > hold_cycle[lap] && gap_cycle[g] < s + 40) gap = g;
      if (gap < 0) begin
        fail($sformatf("%s: no gap beat", name));
        passed = 1'b0;
      end else if (gap_resume[gap] != 0 || gap_skipped[gap] != 5 - lap_sent[lap]) begin
        fail($sformatf("%s: gap beat with resume bx %0d and %0d skipped, expected bx 0 and %0d", name, gap_resume[gap],
                       gap_skipped[gap], 5 - lap_sent[lap]));
        passed = 1'b0;
      end
      marker = -1;
      for (int m = 0; m < markers; m++)
        if (marker < 0 && gap >= 0 && marker_cycle[m] > gap_cycle[gap]) marker = m;
      if (marker < 0 || marker_orbit[marker] != orbit + 2) begin
        fail($sformatf("%s: no marker of orbit %0d after the gap beat", name, orbit + 2));
        passed = 1'b0;
      end
      if (placed_cycle[resume] < 0) begin
        fail($sformatf("%s: the entry of orbit %0d bx 0 was not sent", name, orbit + 2));
        passed = 1'b0;
      end
      if (passed)
        $display("%s: PASS, %0d entries of orbit %0d sent, gap beat in s+%0d skipping %0d, then the marker of orbit %0d",
                 name, lap_sent[lap], orbit, gap_cycle[gap] - s, gap_skipped[gap], orbit + 2);
      else
        $display("%s: FAIL", name);
    end
  endtask

  // Slow receiver: with IDX_CREDITS at 2, no credit comes back from the entry
  // of orbit 2 bx 1 on (orbit 0 bx 100 in full orbits) until the writer has
  // lapped the reader, three short orbits or two full ones later. From then on
  // every credit comes back credit_delay cycles after its beat, and the reader
  // must send at least one entry every two crossings over the last 300. The
  // short orbits after the hold all have one length, because orbits of
  // different lengths break up a run of overtakes by themselves.
  localparam int TAIL = 300;
  int slow_release_crossing;

  task automatic plan_slow(input bit full);
    int release_crossing;
    if (full) begin
      add_orbit(ORBIT_CROSSINGS);
      add_orbit(ORBIT_CROSSINGS);
      add_orbit(TAIL + 400);
      hold_from[0] = crossing_at(0, 100);
      release_crossing = crossing_at(2, 200);
    end else begin
      int length;
      for (int o = 0; o < 5; o++) add_orbit(random_range(4, 23));
      length = random_range(4, 23);
      while (crossings < TAIL + 800) add_orbit(length);
      hold_from[0] = crossing_at(2, 1);
      release_crossing = crossing_at(5, 1);
    end
    crossings = release_crossing + TAIL + 200;
    slow_release_crossing = release_crossing;
    windows = 1;
    release_at[0] = start_of(release_crossing) + random_range(0, SPACING - 1);
    end_cycle = start_of(crossings) + 200;
  endtask

  task automatic check_slow();
    int from;
    int sent;
    int gaps_after;
    int markers_after;
    string name;
    name = $sformatf("slow receiver (credits back %0d cycles after each beat, %0d orbits held)", credit_delay,
                     orbit_of[slow_release_crossing] - orbit_of[hold_from[0]]);
    from = start_of(crossings - TAIL);
    sent = 0;
    for (int c = 0; c < crossings; c++)
      if (placed_cycle[c] >= from) sent++;
    gaps_after = 0;
    for (int g = 0; g < gaps; g++)
      if (gap_cycle[g] >= release_at[0]) gaps_after++;
    markers_after = 0;
    for (int m = 0; m < markers; m++)
      if (marker_cycle[m] >= release_at[0]) markers_after++;
    if (gaps_after == 0) fail($sformatf("%s: the writer never lapped the reader", name));
    if (2 * sent < TAIL) fail($sformatf("%s: %0d entries over the last %0d crossings", name, sent, TAIL));
    if (2 * sent >= TAIL && gap_marker_gap == 0)
      fail($sformatf("%s: the writer never overtook the reader between a gap beat and its marker", name));
    if (gaps_after > 0 && 2 * sent >= TAIL && gap_marker_gap > 0)
      $display("%s: PASS, after the release %0d gap beats and %0d markers, %0d entries over the last %0d crossings", name,
               gaps_after, markers_after, sent, TAIL);
    else $display("%s: FAIL", name);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "race";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("delay=%d", credit_delay)) credit_delay = 3;
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    failures = 0;
    cycle = 0;
    first_start = 1 << 30;
    end_cycle = 1 << 30;
    orbits = 0;
    crossings = 0;
    windows = 0;
    window = 0;
    holding = 1'b0;
    releasing = 1'b0;
    owed = 0;
    pulses = 0;
    pulse_next = 0;
    due_head = 0;
    due_tail = 0;
    expect_orbit = 1'b0;
    opened = 1'b0;
    after_gap = 1'b0;
    receive_orbit = 0;
    next_bx = 0;
    gap_bx = 0;
    last_placed = -1;
    skip_sum = 0;
    skip_saturated = 1'b0;
    entries = 0;
    gaps = 0;
    markers = 0;
    gap_marker_gap = 0;
    previous_kind[0] = 2'd0;
    previous_kind[1] = 2'd0;
    for (int c = 0; c < MAX_CROSSINGS; c++) placed_cycle[c] = -1;
    for (int w = 0; w < 16; w++) hold_cycle[w] = 1 << 30;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trig_valid = '0;
    trig_last = '0;
    trig_bx_start = 1'b0;
    trig_orbit_start = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      trig_data[k] = '0;
      link_returns[k] = '0;
    end
    link_credit = '0;
    idx_credit = 1'b0;
    ring_cmd_valid = 1'b0;
    ring_cmd_write = 1'b0;
    ring_cmd_addr = '0;
    ring_cmd_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Resets, then the credits of the four slice links and of the index link
    #(100.0);
    ring_rst_n = 1'b1;
    #(20.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    for (int k = 0; k < SLICES; k++) ring_write({3'(k + 1), 5'h02}, LINK_CREDITS);
    ring_write(8'h02, (test == "lap") ? 8 : 2);
    repeat (20) @(negedge core_clk);

    first_start = cycle + 50;
    case (test)
      "race": plan_race();
      "lap": plan_lap();
      "slow": plan_slow(1'b0);
      "slow_full": plan_slow(1'b1);
      default: begin
        fail($sformatf("unknown test %0s", test));
        end_cycle = cycle;
      end
    endcase
    $display("test %0s seed %0d: %0d crossings in %0d orbits, index credits back %0d cycles after each beat", test, seed,
             crossings, orbits, credit_delay);

    while (cycle < end_cycle) @(negedge core_clk);
    case (test)
      "race": check_race();
      "lap": check_lap();
      "slow", "slow_full": check_slow();
    endcase
    $display("index stream: %0d entries placed, %0d gap beats (%0d of them straight after a marker that followed a gap beat), %0d markers over %0d cycles",
             entries, gaps, gap_marker_gap, markers, cycle);
    if (failures == 0) $display("INDEX LINK PASS");
    else $display("INDEX LINK FAIL: %0d failures", failures);
    $finish;
  end
endmodule
