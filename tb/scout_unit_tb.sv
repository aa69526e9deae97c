`timescale 1ns/1ps
// Self-checking testbench of scout_unit
module scout_unit_tb;
  import scout_model_pkg::*;
  import scout_tb_pkg::*;

  // Clocks and resets
  real core_period = 0.943;
  real ring_period = 10.0;
  real ring_offset = 3.1;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // Trigger streams
  logic [3:0] trig_valid = '0;
  logic [3:0] trig_last = '0;
  logic [3:0][255:0] trig_data = '0;
  logic trig_bx_start = 0;
  logic trig_orbit_start = 0;

  // Links
  logic [3:0] link_valid;
  logic [3:0] link_last;
  logic [3:0][127:0] link_data;
  logic [3:0] link_credit = '0;
  logic idx_valid;
  logic idx_last;
  logic [31:0] idx_data;
  logic idx_credit = 0;

  // Ring host port
  logic ring_cmd_valid = 0;
  logic ring_cmd_ready;
  logic ring_cmd_write = 0;
  logic [7:0] ring_cmd_addr = '0;
  logic [31:0] ring_cmd_wdata = '0;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [31:0] ring_rsp_rdata;

  // Scan
  logic scan_en = 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  scout_unit dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .trig0_valid(trig_valid[0]),
    .trig0_last(trig_last[0]),
    .trig0_data(trig_data[0]),
    .trig1_valid(trig_valid[1]),
    .trig1_last(trig_last[1]),
    .trig1_data(trig_data[1]),
    .trig2_valid(trig_valid[2]),
    .trig2_last(trig_last[2]),
    .trig2_data(trig_data[2]),
    .trig3_valid(trig_valid[3]),
    .trig3_last(trig_last[3]),
    .trig3_data(trig_data[3]),
    .trig_bx_start(trig_bx_start),
    .trig_orbit_start(trig_orbit_start),
    .link0_valid(link_valid[0]),
    .link0_last(link_last[0]),
    .link0_data(link_data[0]),
    .link0_credit(link_credit[0]),
    .link1_valid(link_valid[1]),
    .link1_last(link_last[1]),
    .link1_data(link_data[1]),
    .link1_credit(link_credit[1]),
    .link2_valid(link_valid[2]),
    .link2_last(link_last[2]),
    .link2_data(link_data[2]),
    .link2_credit(link_credit[2]),
    .link3_valid(link_valid[3]),
    .link3_last(link_last[3]),
    .link3_data(link_data[3]),
    .link3_credit(link_credit[3]),
    .idx_valid(idx_valid),
    .idx_last(idx_last),
    .idx_data(idx_data),
    .idx_credit(idx_credit),
    .ring_cmd_valid(ring_cmd_valid),
    .ring_cmd_ready(ring_cmd_ready),
    .ring_cmd_write(ring_cmd_write),
    .ring_cmd_addr(ring_cmd_addr),
    .ring_cmd_wdata(ring_cmd_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_error(ring_rsp_error),
    .ring_rsp_rdata(ring_rsp_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench limits.
  // A packet that has waited READY_LAG cycles must go out while the link holds IDLE_CREDITS credits or
  // more, a margin for the credit return's own registers. A stored index entry waits at most INDEX_WAIT
  // cycles while the index link holds a credit.
  localparam int READY_LAG = 60;
  localparam int IDLE_CREDITS = 3;
  localparam int INDEX_WAIT = 6;
  localparam int TAKE_LIMIT = 100;
  localparam int ANSWER_LIMIT = 60;
  localparam int FRAME_AHEAD = 400;
  localparam int INDEX = 4;
  localparam bit [2:0] MARKER_TYPE = 3'd1;
  localparam bit [2:0] GAP_TYPE = 3'd2;

  string test = "sustained_workload";
  int seed = 1;
  random_c rng;
  random_c noise;
  scout_model model;
  int error_limit = 10;
  bit noisy_idle = 0;
  bit finished = 0;
  realtime time_limit = 1.0e6;

  // Core-side state
  longint cycle = 0;
  bit core_held = 0;
  longint core_fall = 0;
  longint core_rise = -100;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0e9;
  bit reference_valid[5] = '{default: 0};
  bit [3:0][127:0] link_reference = '0;
  bit [31:0] idx_reference = '0;
  frame_t frames[$];
  frame_t hold_frame = '0;
  longint frames_from = 0;
  longint drives = 0;
  int plan_bx = ORBIT_CROSSINGS - 1;
  int spacing_step = 0;
  int spacing_turn = 0;
  int traffic_epoch = 0;

  // Frames as queued, for the check at the pins
  // A frame is due at the pins from the first drive after it was queued, so
  // a block queued at a falling edge is due at that edge only if it was queued
  // ahead of the drive.
  typedef struct {
    frame_t frame;
    longint drives;
    longint cycle;
    int place;
    int length;
  } queued_frame_t;

  queued_frame_t queued[$];
  longint frames_queued = 0;
  longint frames_at_pins = 0;
  longint frames_dropped = 0;

  // Receivers: link k at index k, the index link at INDEX
  receiver_c receiver[5];
  longint last_beat_cycle[5] = '{default: 0};
  int index_stall = 0;

  // Index receiver, which places entries from the index stream alone
  typedef enum {
    RECEIVE_ANY,
    RECEIVE_RESUME,
    RECEIVE_ORBIT
  } receive_state_t;

  receive_state_t receive_state = RECEIVE_ANY;
  bit receive_aligned = 0;
  bit receive_opened = 0;
  bit receive_after_gap = 0;
  int unsigned receive_orbit = 0;
  int receive_bx = 0;
  int gap_resume_bx = 0;
  int gap_skipped = 0;
  bit gap_saturated = 0;
  bit entry_seen = 0;
  int unsigned entry_orbit = 0;
  int entry_bx = 0;
  int received_entries = 0;
  int received_gaps = 0;
  int resumed_entries = 0;
  int later_resumes = 0;
  int saturated_resumes = 0;
  int zero_resumes = 0;
  bit opening_gaps = 0;
  bit [7:0] planned_byte[longint];

  // Stored bit errors in the index macros
  // Case i flips code position i alone up to position 38, with position 0
  // standing for c6, and the later cases flip the pairs below. The syndrome of
  // each pair is the position of a data bit, which a decoder that ignored c6
  // would then flip.
  localparam int SINGLE_ERRORS = 39;
  localparam int DOUBLE_ERRORS = 5;
  localparam int ERROR_CASES = SINGLE_ERRORS + DOUBLE_ERRORS;
  localparam int PAIR_FIRST[DOUBLE_ERRORS] = '{10, 26, 1, 0, 33};
  localparam int PAIR_SECOND[DOUBLE_ERRORS] = '{19, 1, 2, 7, 38};

  typedef struct {
    bit [38:0] word;
    bit [38:0] flips;
    bit double_error;
  } stored_error_t;

  stored_error_t stored_errors[int];
  int errors_injected = 0;
  int errors_corrected = 0;
  int errors_sent_as_read = 0;

  // Ring host state
  bit host_present = 0;
  bit host_write = 0;
  bit [7:0] host_address = '0;
  bit [31:0] host_data = '0;
  bit host_taken = 0;
  bit host_answered = 0;
  bit host_dropped = 0;
  bit host_error = 0;
  bit [31:0] host_rdata = '0;
  longint host_take_cycle = 0;
  longint host_answer_cycle = 0;
  realtime host_take_time = 0.0;
  realtime host_answer_time = 0.0;
  bit command_open = 0;
  bit command_write = 0;
  bit [7:0] command_address = '0;
  bit [31:0] command_data = '0;
  bit response_reference_valid = 0;
  bit response_error_reference = 0;
  bit [31:0] response_rdata_reference = '0;
  realtime ring_fall_time = 0.0;
  realtime ring_rise_time = -1.0e9;
  realtime ring_checks_from = 0.0;
  int ring_commands = 0;
  logic ready_seen = 0;

  // Sweep outcomes
  int sweep_points = 0;
  int sweep_errors = 0;
  int sweep_values = 0;
  int sweep_dropped = 0;

  // Figures
  int measured_crossings = 0;
  realtime measure_from = 0.0;
  realtime measure_to = 0.0;

  // Background reads of the random run
  bit reading = 0;
  bit reader_running = 0;
  bit side_read_done = 0;

  // Start

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    rng = new(seed);
    noise = new(seed + 7919);
    model = new();
    ring_offset = 1.13 + 0.01 * real'(rng.range(0, 700));
    ring_checks_from = ring_offset + 3.0 * ring_period;
    for (int k = 0; k < 5; k++) begin
      int delay;
      delay = rng.range(2, 4);
      receiver[k] = new(16, delay);
    end
    if (crc_of_text("123456789") != 32'hCBF4_3926) fail("model CRC-32 does not give the check value");
    $display("test %s seed %0d core period %0.3f ns ring offset %0.2f ns", test, seed, core_period, ring_offset);
    fork
      core_clock();
      ring_clock();
      ring_loop();
      watchdog();
    join_none
    run_test();
    finish_bench("");
  end

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic ring_clock();
    #(ring_offset);
    forever begin
      ring_clk = 1;
      #(ring_period / 2.0);
      ring_clk = 0;
      #(ring_period / 2.0);
    end
  endtask

  task automatic watchdog();
    #(1000.0);
    while ($realtime < time_limit) #(1000.0);
    fail($sformatf("watchdog: the %s run passed %0.0f ns", test, time_limit));
    finish_bench("watchdog");
  endtask

  function automatic void finish_bench(string reason);
    int packets;
    int truncated;
    int lost;
    int runs;
    int near;
    if (finished) return;
    finished = 1;
    packets = 0;
    truncated = 0;
    lost = 0;
    runs = 0;
    near = 0;
    foreach (model.slices[s]) begin
      near += model.slices[s].settled_by_index;
      packets += model.slices[s].packets_checked;
      truncated += model.slices[s].truncated_checked;
      lost += model.slices[s].lost_seen;
      runs += model.slices[s].runs_checked;
    end
    $display("checked: %0d packets, %0d index entries, %0d markers, %0d gap beats, %0d register reads, %0d error answers, %0d ring commands",
             packets, model.entries_checked, model.markers_checked, model.gaps_checked, model.reads_checked,
             model.errors_checked, ring_commands);
    $display("of the packets: %0d run words and %0d truncated headers; %0d crossings lost; %0d crossings near a space limit settled by their index entry",
             runs, truncated, lost, near);
    $display("index receiver: %0d entries placed, %0d of them after a gap beat; %0d gap beats, %0d resumes in a later orbit at a bx other than 0, %0d of them after a skipped count of %0d, %0d at bx 0",
             received_entries, resumed_entries, received_gaps, later_resumes, saturated_resumes, GAP_LIMIT, zero_resumes);
    $display("trigger pins: %0d frames queued, %0d of them reached the pins as queued, %0d dropped by core resets, %0d still queued",
             frames_queued, frames_at_pins, frames_dropped, queued.size());
    if (reason != "") $display("stopped: %s", reason);
    if (errors == 0 && reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endfunction

  // Core cycle

  always @(negedge core_clk) core_step();

  function automatic void core_step();
    if (finished) return;
    cycle++;
    if (!core_rst_n && !core_held) begin
      core_held = 1;
      core_fall = cycle - 1;
      model.reset(core_fall);
      frames.delete();
      frames_dropped += queued.size();
      queued.delete();
      traffic_epoch++;
      for (int k = 0; k < 5; k++) receiver[k].empty();
      receive_reset();
      planned_byte.delete();
    end else if (core_rst_n && core_held) begin
      core_held = 0;
      core_rise = cycle - 1;
      plan_bx = ORBIT_CROSSINGS - 1;
      if (frames_from < core_rise + 6) frames_from = core_rise + 6;
    end
    sample_outputs();
    model.advance(cycle);
    check_idle_links();
    drive_inputs();
    drives++;
    if (errors >= error_limit) finish_bench("failure limit reached");
  endfunction

  function automatic void sample_outputs();
    bit unknown;
    bit resetting;
    unknown = core_held && cycle <= core_fall + 6;
    resetting = (core_held && cycle > core_fall + 6) || (!core_held && cycle <= core_rise + 6);
    if (unknown) begin
      foreach (reference_valid[k]) reference_valid[k] = 0;
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (resetting) begin
        if (link_valid[k] || link_last[k])
          fail($sformatf("link%0d cycle %0d: valid %0d last %0d while the core is in reset", k, cycle, link_valid[k], link_last[k]));
        reference_valid[k] = 0;
      end else if (link_valid[k]) begin
        model.link_beat(k, cycle, link_last[k], link_data[k]);
        receiver[k].beat(cycle);
        link_reference[k] = link_data[k];
        reference_valid[k] = 1;
        last_beat_cycle[k] = cycle;
      end else begin
        if (link_last[k]) fail($sformatf("link%0d cycle %0d: last high while valid is low", k, cycle));
        if (reference_valid[k] && link_data[k] != link_reference[k])
          fail($sformatf("link%0d cycle %0d: data changed while valid is low", k, cycle));
        link_reference[k] = link_data[k];
        reference_valid[k] = 1;
      end
    end
    if (resetting) begin
      if (idx_valid || idx_last)
        fail($sformatf("index link cycle %0d: valid %0d last %0d while the core is in reset", cycle, idx_valid, idx_last));
      reference_valid[INDEX] = 0;
    end else if (idx_valid) begin
      int crossing;
      bit [31:0] entry;
      model.apply_stores(cycle - 1);
      crossing = model.position;
      entry = stored_error_entry(crossing, idx_data);
      model.idx_beat(cycle, idx_last, entry);
      receive_index_beat(idx_last, entry, crossing);
      receiver[INDEX].beat(cycle);
      idx_reference = idx_data;
      reference_valid[INDEX] = 1;
      last_beat_cycle[INDEX] = cycle;
    end else begin
      if (idx_last) fail($sformatf("index link cycle %0d: last high while valid is low", cycle));
      if (reference_valid[INDEX] && idx_data != idx_reference)
        fail($sformatf("index link cycle %0d: data changed while valid is low", cycle));
      idx_reference = idx_data;
      reference_valid[INDEX] = 1;
    end
  endfunction

  // The model's next index beat is the entry of crossing model.position.
  function automatic bit entry_due();
    if (model.marker_second || model.gap_pending || model.resume_marker) return 0;
    if (model.bx_at(model.position) == 0 && !model.marker_sent) return 0;
    return model.position < model.stored;
  endfunction

  // An entry with a stored bit error is checked here. A single error is
  // corrected and a double error is sent as read, and the model and the
  // receiver then get the entry as it was written.
  function automatic bit [31:0] stored_error_entry(int crossing, bit [31:0] data);
    stored_error_t e;
    bit [31:0] want;
    string outcome;
    if (!stored_errors.exists(crossing) || !entry_due()) return data;
    e = stored_errors[crossing];
    stored_errors.delete(crossing);
    want = e.double_error ? e.word[31:0] ^ e.flips[31:0] : e.word[31:0];
    if (e.double_error) outcome = "a double error, sent as read";
    else outcome = "a single error, corrected";
    if (data != want)
      fail($sformatf("index link cycle %0d: entry of bx %0d stored as %h with bits %h flipped is %h, expected %h (%s)",
                     cycle, model.bx_of[crossing], e.word, e.flips, data, want, outcome));
    else if (e.double_error) errors_sent_as_read++;
    else errors_corrected++;
    return e.double_error ? e.word[31:0] : data;
  endfunction

  // A link must not idle with a packet long committed and credits in hand.
  function automatic void check_idle_links();
    if (core_held || cycle <= core_rise + 6) return;
    for (int k = 0; k < 4; k++) begin
      slice_c s;
      s = model.slices[k];
      if (last_beat_cycle[k] == cycle || !s.credit.loaded || s.credit.loading || s.credit.count < IDLE_CREDITS) continue;
      if (s.expected.size() > 0 && s.expected[0].ready_cycle + READY_LAG <= cycle)
        fail($sformatf("link%0d cycle %0d: idle with %0d credits while the %s has been ready since cycle %0d",
                       k, cycle, s.credit.count, s.expected[0].label, s.expected[0].ready_cycle));
    end
    if (last_beat_cycle[INDEX] == cycle || !model.index_credit.loaded || model.index_credit.loading
        || model.index_credit.count == 0 || model.index_waiting_since(cycle) > cycle)
      index_stall = 0;
    else
      index_stall++;
    if (index_stall > INDEX_WAIT)
      fail($sformatf("index link cycle %0d: idle for %0d cycles with %0d credits while entries wait since cycle %0d",
                     cycle, index_stall, model.index_credit.count, model.index_waiting_since(cycle)));
  endfunction

  // Index receiver
  // It follows the index link as the DAQ would, from the beats alone: entries
  // advance the bx, markers set the orbit, and a gap beat sets the resume bx for
  // the marker or entry that follows it. A missing marker places the entries in
  // the wrong orbit. The crossing that the model expects tells
  // whether each entry was placed right, and the slice 0 byte planned for that
  // orbit and bx is checked without the model. After a core reset the stream
  // opens with the marker of orbit 0. Gap beats may come ahead of it only where
  // a run sets opening_gaps, because the writer laps the reader there before
  // the marker can leave.
  function automatic void receive_reset();
    receive_state = RECEIVE_ANY;
    receive_aligned = 0;
    receive_opened = 0;
    receive_after_gap = 0;
    gap_saturated = 0;
    entry_seen = 0;
  endfunction

  function automatic void receive_index_beat(bit last, bit [31:0] data, int crossing);
    string beat;
    longint place;
    beat = describe_index_beat(data, last);

    // orbit number, the marker's second beat
    if (receive_state == RECEIVE_ORBIT) begin
      receive_state = RECEIVE_ANY;
      if (!last) begin
        fail($sformatf("index receiver cycle %0d: %s where the second beat of an orbit marker is due", cycle, beat));
        receive_aligned = 0;
        return;
      end
      if (receive_after_gap) begin
        receive_after_gap = 0;
        if (entry_seen && !(data > entry_orbit || (data == entry_orbit && gap_resume_bx > entry_bx)))
          fail($sformatf("index receiver cycle %0d: resume at orbit %0d bx %0d is not after the last entry, orbit %0d bx %0d",
                         cycle, data, gap_resume_bx, entry_orbit, entry_bx));
        if (entry_seen && data > entry_orbit && gap_resume_bx != 0) begin
          later_resumes++;
          if (gap_saturated) saturated_resumes++;
          $display("index receiver cycle %0d: resume at orbit %0d bx %0d after the entry of orbit %0d bx %0d, %0d skipped",
                   cycle, data, gap_resume_bx, entry_orbit, entry_bx, gap_skipped);
        end
        if (receive_opened && data > receive_orbit && gap_resume_bx == 0) begin
          zero_resumes++;
          $display("index receiver cycle %0d: resume at bx 0 of orbit %0d after the marker of orbit %0d, %0d skipped",
                   cycle, data, receive_orbit, gap_skipped);
        end
        receive_bx = gap_resume_bx;
      end else begin
        if (receive_opened && receive_aligned && data != receive_orbit + 1)
          fail($sformatf("index receiver cycle %0d: orbit marker of orbit %0d follows orbit %0d without a gap beat",
                         cycle, data, receive_orbit));
        if (!receive_opened && data != 0)
          fail($sformatf("index receiver cycle %0d: the stream opens with the marker of orbit %0d", cycle, data));
        receive_bx = 0;
      end
      receive_orbit = data;
      receive_aligned = 1;
      receive_opened = 1;
      return;
    end

    // entry
    // An entry straight after a gap beat resumes in the orbit of the last marker.
    if (data[4:0] != CONTROL_CODE) begin
      if (receive_state == RECEIVE_RESUME) begin
        receive_state = RECEIVE_ANY;
        receive_after_gap = 0;
        if (entry_seen && entry_orbit == receive_orbit && gap_resume_bx <= entry_bx)
          fail($sformatf("index receiver cycle %0d: resume at bx %0d of orbit %0d is not after the last entry, bx %0d",
                         cycle, gap_resume_bx, receive_orbit, entry_bx));
        receive_bx = gap_resume_bx;
      end
      if (!receive_opened) fail($sformatf("index receiver cycle %0d: %s before the first orbit marker", cycle, beat));
      if (!receive_aligned) return;
      if (last) fail($sformatf("index receiver cycle %0d: %s carries idx_last", cycle, beat));
      received_entries++;
      if (received_gaps > 0) resumed_entries++;
      if (crossing < model.crossings()
          && (receive_orbit != model.orbit_of[crossing] || receive_bx != model.bx_of[crossing]))
        fail($sformatf("index receiver cycle %0d: entry placed at orbit %0d bx %0d, but it is crossing %0d of orbit %0d bx %0d",
                       cycle, receive_orbit, receive_bx, crossing, model.orbit_of[crossing], model.bx_of[crossing]));
      place = longint'(receive_orbit) * ORBIT_CROSSINGS + receive_bx;
      if (planned_byte.exists(place) && data[7:0] != planned_byte[place])
        fail($sformatf("index receiver cycle %0d: entry placed at orbit %0d bx %0d has slice 0 byte %h, planned %h",
                       cycle, receive_orbit, receive_bx, data[7:0], planned_byte[place]));
      entry_seen = 1;
      gap_saturated = 0;
      entry_orbit = receive_orbit;
      entry_bx = receive_bx;
      receive_bx++;
      return;
    end

    // control beats
    if (last) fail($sformatf("index receiver cycle %0d: %s carries idx_last", cycle, beat));
    if (data[7:5] == MARKER_TYPE) begin
      if (data[31:8] != 0) fail($sformatf("index receiver cycle %0d: %s has bits 31:8 set", cycle, beat));
      receive_state = RECEIVE_ORBIT;
    end else if (data[7:5] == GAP_TYPE) begin
      if (data[19:8] >= ORBIT_CROSSINGS)
        fail($sformatf("index receiver cycle %0d: %s resumes outside the orbit", cycle, beat));
      if (!receive_opened && !opening_gaps)
        fail($sformatf("index receiver cycle %0d: %s ahead of the orbit marker that opens the stream", cycle, beat));
      gap_resume_bx = data[19:8];
      gap_skipped = data[31:20];
      if (gap_skipped == GAP_LIMIT) gap_saturated = 1;
      received_gaps++;
      receive_after_gap = 1;
      receive_state = RECEIVE_RESUME;
    end else begin
      fail($sformatf("index receiver cycle %0d: %s has no known type", cycle, beat));
    end
  endfunction

  // Take the queued frame and pop it in statements of their own. Verilator
  // turns an if-else chain of wide assignments into one select that evaluates
  // every arm, so a pop_front() in that chain ran every cycle, before the size
  // test, and the last frame of the queue was dropped for an idle one.
  function automatic void drive_inputs();
    frame_t f;
    bit take;
    take = !core_held && cycle >= frames_from && frames.size() > 0;
    if (take) begin
      f = frames[0];
      frames.delete(0);
    end else if (core_held) begin
      f = noise_frame();
    end else begin
      f = idle_frame();
    end
    trig_bx_start = f.start;
    trig_orbit_start = f.orbit_start;
    trig_valid = f.valid;
    trig_last = f.last;
    trig_data = f.data;
    if (!core_held) model.take_inputs(cycle, f.start, f.orbit_start, f.valid, f.last, f.data);
    for (int k = 0; k < 5; k++) begin
      bit c;
      c = core_held ? noise.chance(30) : receiver[k].credit(cycle);
      if (k < 4) link_credit[k] = c;
      else idx_credit = c;
      if (c && !core_held) begin
        if (k < 4) model.slices[k].credit.give(cycle);
        else model.index_credit.give(cycle);
      end
    end
  endfunction

  function automatic frame_t idle_frame();
    frame_t f;
    f = hold_frame;
    f.start = 0;
    f.valid = '0;
    f.orbit_start = 0;
    f.last = '0;
    if (noisy_idle) begin
      f.orbit_start = noise.chance(5);
      f.last = 4'(noise.next());
      for (int s = 0; s < 4; s++) f.data[s] = {noise.wide(), noise.wide(), noise.wide(), noise.wide()};
    end
    return f;
  endfunction

  function automatic frame_t noise_frame();
    frame_t f;
    f.start = noise.chance(20);
    f.orbit_start = noise.chance(10);
    f.valid = 4'(noise.next());
    f.last = 4'(noise.next());
    for (int s = 0; s < 4; s++) f.data[s] = {noise.wide(), noise.wide(), noise.wide(), noise.wide()};
    return f;
  endfunction

  // Ring host port

  task automatic ring_loop();
    forever begin
      @(negedge ring_clk);
      ring_drive();
      #(ring_period / 2.0 - 0.05);
      ring_sample();
    end
  endtask

  function automatic void ring_drive();
    if (host_present) begin
      ring_cmd_valid = 1;
      ring_cmd_write = host_write;
      ring_cmd_addr = host_address;
      ring_cmd_wdata = host_data;
    end else begin
      ring_cmd_valid = 0;
      ring_cmd_write = noise.chance(50);
      ring_cmd_addr = 8'(noise.next());
      ring_cmd_wdata = noise.next();
    end
  endfunction

  // Ring outputs just before each ring_clk edge, and the command that the edge takes
  function automatic void ring_sample();
    realtime t;
    bit ring_resetting;
    bit core_resetting;
    bit outputs_free;
    credit_c c;
    if (finished) return;
    t = $realtime;
    if (verbose && ring_cmd_ready !== ready_seen)
      $display("ring %0.1f ns: ready %0d (core reset %0d, ring reset %0d)", t, ring_cmd_ready, !core_rst_n, !ring_rst_n);
    ready_seen = ring_cmd_ready;
    if (t < ring_checks_from) return;
    ring_resetting = !ring_rst_n && t >= ring_fall_time + 3.0 * ring_period;
    core_resetting = !core_rst_n && t >= core_fall_time + 7.0 * core_period + 3.0 * ring_period;
    outputs_free = !ring_rst_n || t < ring_rise_time + 4.0 * ring_period;
    if (ring_resetting && (ring_cmd_ready || ring_rsp_valid))
      fail($sformatf("ring at %0.1f ns: ready %0d response %0d while the ring domain is in reset", t, ring_cmd_ready, ring_rsp_valid));
    if (core_resetting && ring_cmd_ready)
      fail($sformatf("ring at %0.1f ns: ready while the core is in reset", t));
    if (command_open && ring_cmd_ready)
      fail($sformatf("ring at %0.1f ns: ready while a command is under way", t));
    if (command_open && !ring_rst_n && t >= ring_fall_time + 3.0 * ring_period) begin
      command_open = 0;
      host_dropped = 1;
      c = model.credit_of(command_address[7:5], command_address[4:0]);
      if (command_write && c != null) c.load_end(cycle, command_data, 0);
    end
    if (ring_rsp_valid) begin
      if (!command_open) begin
        fail($sformatf("ring at %0.1f ns: response without a command", t));
      end else begin
        command_open = 0;
        host_answered = 1;
        host_error = ring_rsp_error;
        host_rdata = ring_rsp_rdata;
        host_answer_cycle = cycle;
        host_answer_time = t;
        if (verbose)
          $display("ring %0.1f ns: %s 0x%02h data 0x%0h answered error %0d data 0x%0h (cycles %0d to %0d)", t,
                   command_write ? "write" : "read", command_address, command_data, ring_rsp_error, ring_rsp_rdata,
                   host_take_cycle, cycle);
        if (core_fall_time > host_take_time && t >= core_fall_time + 7.0 * core_period + 4.0 * ring_period && !ring_rsp_error)
          fail($sformatf("ring at %0.1f ns: command answered without an error after the core reset of %0.1f ns was seen",
                         t, core_fall_time));
        if (command_write && !ring_rsp_error && ring_rsp_rdata != 0)
          fail($sformatf("ring at %0.1f ns: write answered with data 0x%0h", t, ring_rsp_rdata));
        if (command_write) begin
          c = model.credit_of(command_address[7:5], command_address[4:0]);
          if (c != null) c.load_end(cycle, command_data, !ring_rsp_error && core_fall_time < host_take_time);
          else if (!ring_rsp_error && core_fall_time < host_take_time) model.host_write(command_address, command_data, cycle);
        end
      end
      response_error_reference = ring_rsp_error;
      response_rdata_reference = ring_rsp_rdata;
      response_reference_valid = 1;
    end else if (!outputs_free) begin
      if (response_reference_valid && (ring_rsp_error != response_error_reference || ring_rsp_rdata != response_rdata_reference))
        fail($sformatf("ring at %0.1f ns: response outputs changed outside a response", t));
      response_error_reference = ring_rsp_error;
      response_rdata_reference = ring_rsp_rdata;
      response_reference_valid = 1;
    end else begin
      response_reference_valid = 0;
    end
    if (ring_cmd_valid && ring_cmd_ready && !command_open && ring_rst_n) begin
      command_open = 1;
      command_write = ring_cmd_write;
      command_address = ring_cmd_addr;
      command_data = ring_cmd_wdata;
      host_present = 0;
      host_taken = 1;
      host_take_cycle = cycle;
      host_take_time = t;
      ring_commands++;
      c = model.credit_of(ring_cmd_addr[7:5], ring_cmd_addr[4:0]);
      if (ring_cmd_write && c != null) c.load_begin();
    end
  endfunction

  // One command: presented until taken, then answered or dropped
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit answered);
    host_write = write;
    host_address = address;
    host_data = data;
    host_taken = 0;
    host_answered = 0;
    host_dropped = 0;
    host_present = 1;
    for (int i = 0; i < TAKE_LIMIT && !host_taken; i++) @(posedge ring_clk);
    if (!host_taken) begin
      host_present = 0;
      fail($sformatf("ring at %0.1f ns: command to 0x%02h not taken within %0d ring cycles", $realtime, address, TAKE_LIMIT));
      answered = 0;
      return;
    end
    for (int i = 0; i < ANSWER_LIMIT && !host_answered && !host_dropped; i++) @(posedge ring_clk);
    if (!host_answered && !host_dropped)
      fail($sformatf("ring at %0.1f ns: command to 0x%02h not answered within %0d ring cycles", $realtime, address, ANSWER_LIMIT));
    answered = host_answered;
  endtask

  task automatic ring_read(input bit [7:0] address);
    bit answered;
    ring_access(0, address, noise.next(), answered);
    if (answered) model.check_read(address, host_take_cycle, host_answer_cycle, host_error, host_rdata);
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
    bit answered;
    ring_access(1, address, data, answered);
    if (!answered) return;
    if (model.mapped(address[7:5], address[4:0]) && host_error)
      fail($sformatf("write of %s answered with an error", model.register_name(address[7:5], address[4:0])));
    if (!model.mapped(address[7:5], address[4:0])) begin
      if (!host_error) fail($sformatf("write of %s answered without an error", model.register_name(address[7:5], address[4:0])));
      else model.errors_checked++;
    end
  endtask

  function automatic bit [7:0] address_of(int node, int register);
    return {3'(node), 5'(register)};
  endfunction

  task automatic read_all_registers();
    for (int r = 0; r < TOP_REGISTERS; r++) ring_read(address_of(0, r));
    for (int n = 1; n <= 4; n++)
      for (int r = 0; r < SLICE_REGISTERS; r++) ring_read(address_of(n, r));
  endtask

  task automatic load_credits();
    for (int k = 0; k < 4; k++) ring_write(address_of(k + 1, REG_LINK_CREDITS), receiver[k].depth);
    ring_write(address_of(0, REG_IDX_CREDITS), receiver[INDEX].depth);
  endtask

  // Resets

  task automatic core_reset_assert();
    core_rst_n = 0;
    core_fall_time = $realtime;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  // Release just after a falling edge, so that the first trigger cycle taken is exactly the 6th after it.
  // The bench sees the release on the next falling edge, and only then takes blocks again.
  task automatic core_release_aligned();
    @(negedge core_clk);
    #0.01;
    core_reset_release();
    frames_from = cycle + 6;
    wait (!core_held);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring_fall_time = $realtime;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_rise_time = $realtime;
  endtask

  task automatic start_unit(bit load);
    #(100.0);
    ring_reset_release();
    #(0.37 * real'(rng.range(1, 20)));
    core_release_aligned();
    if (load) load_credits();
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_frames();
    while (frames.size() > 0) @(negedge core_clk);
  endtask

  // Stimulus

  function automatic bit [63:0] object_slot();
    bit [63:0] o;
    o = rng.wide();
    o[63] = 1;
    if (rng.chance(10)) o[15:0] = '0;
    return o;
  endfunction

  function automatic bit [63:0] empty_slot();
    bit [63:0] o;
    o = rng.wide();
    o[63] = 0;
    return o;
  endfunction

  // n objects at random slots of the given number of beats
  function automatic void make_beats(int objects, int beats, ref bit [255:0] data[$]);
    int slots;
    int need;
    bit [255:0] beat;
    data.delete();
    slots = 4 * beats;
    need = objects;
    for (int b = 0; b < beats; b++) begin
      for (int j = 0; j < 4; j++) begin
        int i;
        i = 4 * b + j;
        if (need > 0 && rng.range(0, slots - i - 1) < need) begin
          beat[64*j +: 64] = object_slot();
          need--;
        end else begin
          beat[64*j +: 64] = empty_slot();
        end
      end
      data.push_back(beat);
    end
  endfunction

  function automatic int next_spacing();
    int pattern[5] = '{26, 27, 26, 27, 26};
    if (spacing_step == 0) spacing_turn = rng.range(0, 4);
    next_spacing = pattern[(spacing_step + spacing_turn) % 5];
    spacing_step = (spacing_step + 1) % 5;
  endfunction

  function automatic bit advance_plan(int orbit_start);
    bit at_orbit;
    at_orbit = (orbit_start < 0) ? (plan_bx == ORBIT_CROSSINGS - 1) : orbit_start[0];
    plan_bx = (at_orbit || plan_bx == ORBIT_CROSSINGS - 1) ? 0 : plan_bx + 1;
    return at_orbit;
  endfunction

  // Frames of a block hold the last data of each stream while valid is low.
  // Blocks planned before a core reset are dropped, along with the frames already queued.
  task automatic push_block(ref frame_t block[$]);
    int epoch;
    epoch = traffic_epoch;
    while (frames.size() > FRAME_AHEAD) @(negedge core_clk);
    if (epoch != traffic_epoch || core_held) return;
    foreach (block[i]) begin
      for (int s = 0; s < 4; s++) begin
        if (block[i].valid[s]) hold_frame.data[s] = block[i].data[s];
        else if (!noisy_idle) block[i].data[s] = hold_frame.data[s];
      end
      frames.push_back(block[i]);
      queue_for_check(block[i], i, block.size());
    end
  endtask

  function automatic void queue_for_check(frame_t f, int place, int length);
    queued_frame_t q;
    q.frame = f;
    q.drives = drives;
    q.cycle = cycle;
    q.place = place;
    q.length = length;
    queued.push_back(q);
    frames_queued++;
  endfunction

  // Trigger pins at the sampling edge against the frames as queued
  always @(posedge core_clk) check_pins();

  function automatic void check_pins();
    frame_t pins;
    queued_frame_t q;
    bit due;
    if (finished || core_held) return;
    pins.start = trig_bx_start;
    pins.orbit_start = trig_orbit_start;
    pins.valid = trig_valid;
    pins.last = trig_last;
    pins.data = trig_data;
    due = cycle >= frames_from && queued.size() > 0 && queued[0].drives < drives;
    if (due) begin
      q = queued.pop_front();
      if (pins == q.frame) frames_at_pins++;
      else
        fail($sformatf("trigger pins cycle %0d: frame %0d of %0d of the block queued in cycle %0d (start %0d valid %b last %b) arrived as %s",
                       cycle, q.place + 1, q.length, q.cycle, q.frame.start, q.frame.valid, q.frame.last,
                       (pins.start || pins.valid != 0) ? $sformatf("start %0d valid %b last %b", pins.start, pins.valid, pins.last)
                                                       : "an idle frame"));
    end else if (pins.start || pins.valid != 0 || (!noisy_idle && (pins.orbit_start || pins.last != 0))) begin
      fail($sformatf("trigger pins cycle %0d: start %0d valid %b last %b with no queued frame due (%0d queued)",
                     cycle, pins.start, pins.valid, pins.last, queued.size()));
    end
  endfunction

  task automatic push_crossing(crossing_plan p);
    frame_t block[$];
    bit [255:0] beats[$];
    for (int i = 0; i < p.spacing; i++) block.push_back(idle_frame());
    if (p.start) begin
      block[0].start = 1;
      block[0].orbit_start = advance_plan(p.orbit_start);
    end
    for (int s = 0; s < 4; s++) begin
      int at;
      int idle;
      if (!p.send[s]) continue;
      make_beats(p.objects[s], p.beats[s], beats);
      at = p.lead[s];
      idle = p.idle[s];
      foreach (beats[b]) begin
        while (idle > 0 && rng.chance(30)) begin
          at++;
          idle--;
        end
        while (block.size() <= at) block.push_back(idle_frame());
        block[at].valid[s] = 1;
        block[at].data[s] = beats[b];
        block[at].last[s] = (b == beats.size() - 1) && p.last[s];
        at++;
      end
    end
    push_block(block);
  endtask

  // A crossing of compact records with the given object counts
  task automatic push_objects(int n0, int n1, int n2, int n3, int spacing);
    crossing_plan p;
    p = new(spacing);
    p.compact(0, n0);
    p.compact(1, n1);
    p.compact(2, n2);
    p.compact(3, n3);
    push_crossing(p);
  endtask

  task automatic push_random(int most, int empty_percent, int spacing);
    crossing_plan p;
    p = new(spacing);
    for (int s = 0; s < 4; s++) p.compact(s, rng.chance(empty_percent) ? 0 : rng.range(1, most));
    push_crossing(p);
  endtask

  // A record in every stream closes the open run words, and one more start stores its index entry.
  task automatic push_flush();
    push_objects(rng.range(1, 8), rng.range(1, 8), rng.range(1, 8), rng.range(1, 8), 27);
    push_objects(0, 0, 0, 0, 27);
  endtask

  task automatic drain(int limit);
    int waited;
    wait_frames();
    waited = 0;
    while (waited < limit && !model.quiet(cycle)) begin
      @(negedge core_clk);
      waited++;
    end
    if (!model.quiet(cycle)) report_pending();
  endtask

  function automatic void report_pending();
    foreach (model.slices[s]) begin
      slice_c x;
      x = model.slices[s];
      if (x.quiet()) continue;
      fail($sformatf("slice %0d at cycle %0d: %0d packets expected and not received (first: %s), %0d received and not expected, %0d of %0d crossings judged",
                     s, cycle, x.expected.size(), (x.expected.size() > 0) ? x.expected[0].label : "none",
                     x.received.size(), x.next, x.records.size()));
    end
    if (!model.index_caught_up(cycle))
      fail($sformatf("index link at cycle %0d: %0d of %0d stored entries sent", cycle, model.position, model.stored));
  endfunction

  function automatic void measure(bit on, bit strict);
    foreach (model.slices[s]) begin
      model.slices[s].measuring = on;
      model.slices[s].require_stored = strict;
    end
  endfunction

  function automatic int packets_checked();
    int n;
    n = 0;
    foreach (model.slices[s]) n += model.slices[s].packets_checked;
    return n;
  endfunction

  function automatic void expect_at_least(string what, longint seen, longint least);
    if (seen < least) fail($sformatf("%s: %0d checked, expected at least %0d", test, seen, least));
    else $display("%s: %0d", what, seen);
  endfunction

  // Tests

  task automatic run_test();
    case (test)
      "sustained_workload": test_sustained();
      "bursts": test_bursts();
      "link_credits": test_link_credits();
      "index_credits": test_index_credits();
      "index_saturation": test_index_saturation();
      "index_resume": test_index_resume();
      "index_one_credit": test_index_one_credit();
      "index_reset": test_index_reset();
      "malformed": test_malformed();
      "registers": test_registers();
      "reset_traffic": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      "random_traffic": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // Every stream at a mean of 44 objects, first in the 45, 45, 45, 41 pattern and then at random
  task automatic test_sustained();
    int pattern[4] = '{45, 45, 45, 41};
    int pairs[4];
    longint objects;
    real figure;
    time_limit = 200000.0;
    start_unit(1);
    measure(1, 1);
    measure_from = $realtime;
    for (int c = 0; c < 240; c++) begin
      crossing_plan p;
      p = new();
      p.spacing = next_spacing();
      for (int s = 0; s < 4; s++) p.compact(s, pattern[(c + s) % 4]);
      push_crossing(p);
      measured_crossings++;
    end
    for (int c = 0; c < 240; c++) begin
      crossing_plan p;
      p = new();
      p.spacing = next_spacing();
      for (int s = 0; s < 4; s++) begin
        if (c % 2 == 0) pairs[s] = rng.range(0, 44);
        p.compact(s, (c % 2 == 0) ? 44 + pairs[s] : 44 - pairs[s]);
      end
      push_crossing(p);
      measured_crossings++;
    end
    wait_frames();
    measure_to = $realtime;
    measure(0, 1);
    push_flush();
    drain(4000);
    read_all_registers();
    objects = 0;
    foreach (model.slices[s]) objects += model.slices[s].objects_delivered;
    figure = real'(objects) / real'(4 * measured_crossings);
    expect_at_least("packets", packets_checked(), 4 * measured_crossings / 2);
    expect_at_least("index entries", model.entries_checked, measured_crossings);
    $display("FIGURE sustained_slots_per_crossing %0.3f", figure);
    $display("FIGURE sustained_from_ns %0.1f", measure_from);
    $display("FIGURE sustained_to_ns %0.1f", measure_to);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Bursts of full crossings, 24-beat records at 26 cycles, one-beat records back to back
  task automatic test_bursts();
    int crossings;
    time_limit = 200000.0;
    start_unit(1);
    measure(0, 1);
    crossings = 0;
    for (int burst = 0; burst < 3; burst++) begin
      for (int c = 0; c < 10; c++) begin
        push_objects(96, 96, 96, 96, (burst == 0) ? 26 : next_spacing());
        crossings++;
      end
      for (int c = 0; c < 14; c++) begin
        push_random(8, 50, next_spacing());
        crossings++;
      end
    end
    for (int c = 0; c < 20; c++) begin
      crossing_plan p;
      p = new();
      p.spacing = next_spacing();
      if (c == 10) p.orbit_start = 1;
      for (int s = 0; s < 4; s++) p.compact(s, (c >= 6 || s == 0) ? 0 : 2);
      push_crossing(p);
      crossings++;
    end
    for (int c = 0; c < 40; c++) begin
      crossing_plan p;
      p = new(26);
      for (int s = 0; s < 4; s++) begin
        p.objects[s] = rng.range(0, 40);
        p.beats[s] = RECORD_BEATS;
      end
      push_crossing(p);
      crossings++;
    end
    for (int c = 0; c < 60; c++) begin
      crossing_plan p;
      p = new(26);
      for (int s = 0; s < 4; s++) begin
        p.objects[s] = rng.chance(20) ? 0 : rng.range(1, 4);
        p.beats[s] = 1;
      end
      push_crossing(p);
      crossings++;
    end
    for (int c = 0; c < 40; c++) begin
      crossing_plan p;
      p = new();
      p.spacing = next_spacing();
      for (int s = 0; s < 4; s++) begin
        p.beats[s] = rng.range(1, RECORD_BEATS);
        p.objects[s] = rng.range(0, (4 * p.beats[s] < 48) ? 4 * p.beats[s] : 48);
        p.lead[s] = rng.range(0, 1);
        p.idle[s] = p.spacing - p.beats[s] - p.lead[s];
      end
      push_crossing(p);
      crossings++;
    end
    push_flush();
    drain(4000);
    read_all_registers();
    expect_at_least("packets", packets_checked(), 4 * crossings / 2);
    expect_at_least("index entries", model.entries_checked, crossings);
  endtask

  // Credits held back until crossings are truncated and then lost, then returned
  task automatic test_link_credits();
    time_limit = 200000.0;
    start_unit(1);
    for (int c = 0; c < 20; c++) push_random(40, 20, next_spacing());
    wait_frames();
    ring_write(address_of(2, REG_LOST), 32'hFFFF_FFF8);
    ring_write(address_of(3, REG_TRUNCATED), 32'hFFFF_FFF0);
    for (int k = 0; k < 3; k++) receiver[k].hold = 1;
    for (int c = 0; c < 75; c++) begin
      push_random(56, 20, next_spacing());
      if (c == 30 || c == 74) begin
        wait_frames();
        wait_cycles(40);
        for (int n = 1; n <= 4; n++) begin
          ring_read(address_of(n, REG_BUFFER_FILL));
          ring_read(address_of(n, REG_LOST));
          ring_read(address_of(n, REG_TRUNCATED));
          ring_read(address_of(n, REG_LINK_CREDITS));
        end
      end
    end
    for (int k = 0; k < 3; k++) receiver[k].hold = 0;
    for (int c = 0; c < 60; c++) push_random(56, 20, next_spacing());
    push_flush();
    drain(6000);
    wait_cycles(40);
    read_all_registers();
    for (int k = 0; k < 3; k++) begin
      expect_at_least($sformatf("slice %0d truncated headers", k), model.slices[k].truncated_checked, 10);
      expect_at_least($sformatf("slice %0d lost crossings", k), model.slices[k].lost_seen, 10);
    end
    if (model.slices[3].truncated_checked != 0 || model.slices[3].lost_seen != 0)
      fail("slice 3, whose credits flowed, truncated or lost crossings");
    expect_at_least("index entries", model.entries_checked, 150);
  endtask

  // The index reader held from the entry of crossing sent until the start of crossing resume plus 20
  // cycles, which falls between two index writes. Orbit 1 is second_orbit crossings long. Without trickle,
  // every credit comes back at once at the resume.
  task automatic index_hold(int sent, int resume, int empty_percent, int markers, int second_orbit = ORBIT_CROSSINGS,
                            bit trickle = 1, int errors_from = -1);
    int total;
    int orbit_number;
    int bx;
    time_limit = 500000.0;
    receiver[INDEX].budget = 2 + sent - receiver[INDEX].depth;
    start_unit(1);
    total = resume + 500;
    fork
      begin
        while (model.crossings() <= resume) @(negedge core_clk);
        while (cycle < model.open_of[resume] + 20) @(negedge core_clk);

        // a credit about once a crossing keeps the reader an orbit behind, overtaken now and then
        for (int c = 0; c < 12 * 26 && trickle; c++) begin
          receiver[INDEX].budget = receiver[INDEX].returned + 1;
          wait_cycles(rng.range(20, 33));
        end
        receiver[INDEX].budget = -1;
      end
    join_none
    if (errors_from >= 0) begin
      fork
        inject_stored_errors(errors_from);
      join_none
    end
    orbit_number = 0;
    bx = 0;
    for (int c = 0; c < total; c++) begin
      crossing_plan p;
      int objects;
      p = new();
      p.spacing = next_spacing();
      p.orbit_start = (bx == 0);
      for (int s = 0; s < 4; s++) begin
        bit empty;
        empty = rng.chance(empty_percent);
        if (s == 2 && ((orbit_number == 0 && bx >= 3500) || (orbit_number == 1 && bx < 50))) empty = 1;
        if (s == 3 && ((orbit_number == 0 && bx >= 3530) || orbit_number == 1)) empty = 1;
        p.compact(s, empty ? 0 : rng.range(1, 8));
      end
      // slice 0's count differs between neighbouring entries and between orbits at one bx
      objects = 4 * ((bx + 3 * orbit_number) % 6) + 1;
      p.compact(0, objects);
      planned_byte[longint'(orbit_number) * ORBIT_CROSSINGS + bx] = {3'b000, 5'((objects + 3) / 4 + 1)};

      // slice 1 counts of 5 to 7 where bits are flipped, so that byte 1 has ones in its count too
      if (errors_from >= 0 && c >= errors_from && c < errors_from + ERROR_CASES) p.compact(1, 13 + bx % 12);
      push_crossing(p);

      bx++;
      if (bx == ((orbit_number == 1) ? second_orbit : ORBIT_CROSSINGS)) begin
        bx = 0;
        orbit_number++;
      end
    end
    push_flush();
    drain(12000);
    read_all_registers();
    expect_at_least("index entries", model.entries_checked, total - 4400);
    expect_at_least("gap beats", model.gaps_checked, trickle ? 3 : 1);
    expect_at_least("orbit markers", model.markers_checked, markers);
    expect_at_least("packets", packets_checked(), total / 2);
    if (errors_from >= 0) begin
      expect_at_least("stored bit errors", errors_injected, ERROR_CASES);
      expect_at_least("single stored bit errors corrected", errors_corrected, SINGLE_ERRORS);
      expect_at_least("double stored bit errors sent as read", errors_sent_as_read, DOUBLE_ERRORS);
      foreach (stored_errors[crossing])
        fail($sformatf("index link: the entry of crossing %0d with a stored bit error was not sent", crossing));
    end
  endtask

  // Bit errors in stored entries from crossing first on, one case each, flipped
  // in the index macro once the entry is stored and while the reader is held far
  // behind it
  task automatic inject_stored_errors(int first);
    for (int i = 0; i < ERROR_CASES; i++) begin
      int crossing;
      int bx;
      int taken;
      bit [38:0] flips;
      stored_error_t e;
      crossing = first + i;
      while (model.crossings() <= crossing + 1) @(negedge core_clk);
      while (cycle < model.open_of[crossing + 1] + STORE_DELAY + 6) @(negedge core_clk);
      model.apply_stores(cycle);
      if (model.stored <= crossing || model.position + 8 > crossing) begin
        fail($sformatf("cycle %0d: the entry of crossing %0d is not stored or is about to be read (next to send %0d)",
                       cycle, crossing, model.position));
        continue;
      end

      bx = model.bx_of[crossing];
      flips = '0;
      if (i < SINGLE_ERRORS) begin
        flips[index_word_bit(i)] = 1;
      end else begin
        flips[index_word_bit(PAIR_FIRST[i - SINGLE_ERRORS])] = 1;
        flips[index_word_bit(PAIR_SECOND[i - SINGLE_ERRORS])] = 1;
      end
      taken = fakeram7_2048x39_errors::taken;
      fakeram7_2048x39_errors::flip($sformatf("u_index_ram%0d", bx / 2048), bx % 2048, flips);
      @(negedge core_clk);
      if (fakeram7_2048x39_errors::taken != taken + 1) begin
        fail($sformatf("cycle %0d: %0d index macros took the bit flip at bx %0d", cycle,
                       fakeram7_2048x39_errors::taken - taken, bx));
        continue;
      end

      e.word = fakeram7_2048x39_errors::word;
      e.flips = flips;
      e.double_error = i >= SINGLE_ERRORS;
      if (e.word[38:32] != index_check_bits(e.word[31:0]))
        fail($sformatf("cycle %0d: the stored word of bx %0d is %h, whose check bits should be %h", cycle, bx, e.word,
                       index_check_bits(e.word[31:0])));
      stored_errors[crossing] = e;
      errors_injected++;
    end
  endtask

  // Held for 1.2 orbits and overtaken from bx 2850 of orbit 0 on. With credits coming back about once a
  // crossing, the reader resumes early in orbit 1 (bx 42 with seed 4) behind the marker of orbit 1.
  // Entries from bx 3000 of orbit 1 get stored bit errors. The sign-off bench takes twelve runs at most,
  // so this run also carries the single-credit and reset cases.
  task automatic test_index_credits();
    index_hold(2850, 2 * ORBIT_CROSSINGS, 60, 2, ORBIT_CROSSINGS, 1, ORBIT_CROSSINGS + 3000);
    index_one_credit();
    index_resets();
  endtask

  // Held for 2.2 orbits, overtaken 4100 times, so that the skipped count saturates, and resumed at about
  // bx 636 of orbit 1
  task automatic test_index_saturation();
    index_hold(100, 100 + ORBIT_CROSSINGS + 4100, 80, 2);
    expect_resumes(1);
  endtask

  // Held from bx 3000 of orbit 0 past an orbit 1 of 2000 crossings. The writer's start of orbit 2 laps the
  // reader, which resumes at about bx 400 of orbit 1 with all its credits back. Entries from bx 1000 of orbit 1
  // get stored bit errors.
  task automatic test_index_resume();
    index_hold(3000, ORBIT_CROSSINGS + 2000 + 400, 60, 3, 2000, 0, ORBIT_CROSSINGS + 1000);
    expect_resumes(0);
  endtask

  // The resume that the index tests are built for, as the index receiver saw it
  function automatic void expect_resumes(bit saturated);
    expect_at_least("resumes in a later orbit at a bx other than 0", later_resumes, 1);
    if (saturated) expect_at_least("of them with the skipped count saturated", saturated_resumes, 1);
    expect_at_least("entries placed after a gap beat", resumed_entries, 1000);
  endfunction

  // Index link cases in short orbits

  localparam int SHORT_ORBIT = 40;
  localparam int SLOW_SPACING = 90;

  // Crossings numbered from the last core reset, in orbits of SHORT_ORBIT crossings. Slice 0's count is
  // planned for each orbit and bx as in index_hold. Crossing slow is followed by a start SLOW_SPACING
  // cycles later.
  task automatic short_orbit_traffic(int crossings, int slow = -1);
    int epoch;
    epoch = traffic_epoch;
    for (int c = 0; c < crossings && epoch == traffic_epoch && !core_held; c++) begin
      crossing_plan p;
      int orbit_number;
      int bx;
      int objects;
      orbit_number = c / SHORT_ORBIT;
      bx = c % SHORT_ORBIT;
      p = new();
      p.spacing = next_spacing();
      if (c == slow) p.spacing = SLOW_SPACING;
      p.orbit_start = (bx == 0);
      for (int s = 1; s < 4; s++) p.compact(s, rng.chance(50) ? 0 : rng.range(1, 8));
      objects = 4 * ((bx + 3 * orbit_number) % 6) + 1;
      p.compact(0, objects);
      planned_byte[longint'(orbit_number) * ORBIT_CROSSINGS + bx] = {3'b000, 5'((objects + 3) / 4 + 1)};
      push_crossing(p);
    end
  endtask

  // A core reset of the minimum length, then the index link loaded with the given credits
  task automatic index_restart(int credits);
    core_reset_assert();
    #(40.0 + 0.13);
    @(negedge ring_clk);
    core_release_aligned();
    ring_read(address_of(0, REG_IDX_CREDITS));
    ring_read(address_of(0, REG_IDX_GAPS));
    receiver[INDEX].depth = credits;
    receiver[INDEX].hold = 0;
    receiver[INDEX].budget = -1;
    load_credits();
    ring_read(address_of(0, REG_IDX_CREDITS));
  endtask

  task automatic wait_crossings(int n);
    while (model.crossings() < n) @(negedge core_clk);
  endtask

  // IDX_CREDITS loaded with one credit, which the receiver returns after each beat. The marker of
  // orbit 0 waits for a second credit that never comes, and every lap of the writer sends a gap beat on
  // the one credit, so the stream carries gap beats alone. One credit more lets the marker go, and the
  // link then runs on two credits across orbit boundaries. Held from bx 20 of orbit 6 until the writer
  // has stored the last entry of orbit 7, the reader resumes at bx 0 of orbit 7 behind the gap beat.
  task automatic index_one_credit();
    int markers;
    int entries;
    int gaps;
    int resumes;
    time_limit = $realtime + 200000.0;
    opening_gaps = 1;
    index_restart(1);
    markers = model.markers_checked;
    entries = model.entries_checked;
    gaps = model.gaps_checked;
    resumes = zero_resumes;
    fork
      short_orbit_traffic(10 * SHORT_ORBIT, 8 * SHORT_ORBIT);
    join_none

    // one credit for three orbits
    wait_crossings(3 * SHORT_ORBIT + 5);
    ring_read(address_of(0, REG_IDX_CREDITS));
    ring_read(address_of(0, REG_IDX_GAPS));
    if (model.markers_checked != markers || model.entries_checked != entries)
      fail($sformatf("index link on one credit: %0d markers and %0d entries sent", model.markers_checked - markers,
                     model.entries_checked - entries));
    expect_at_least("gap beats on one credit", model.gaps_checked - gaps, SHORT_ORBIT);

    // a second credit
    receiver[INDEX].extra = 1;
    wait_crossings(6 * SHORT_ORBIT + 20);
    expect_at_least("orbit markers on two credits", model.markers_checked - markers, 3);

    // held across the end of orbit 7
    receiver[INDEX].hold = 1;
    wait_crossings(8 * SHORT_ORBIT + 1);
    while (cycle < model.open_of[8 * SHORT_ORBIT] + STORE_DELAY + 3) @(negedge core_clk);
    receiver[INDEX].hold = 0;

    wait_frames();
    push_flush();
    drain(8000);
    opening_gaps = 0;
    ring_read(address_of(0, REG_IDX_CREDITS));
    ring_read(address_of(0, REG_IDX_GAPS));
    expect_at_least("resumes at bx 0 with their marker", zero_resumes - resumes, 1);
    expect_at_least("index entries on two credits", model.entries_checked - entries, 6 * SHORT_ORBIT);
  endtask

  // Core resets while the index link is stalled: with a gap beat pending and no credit, with the
  // marker of the resume orbit pending behind a gap beat that has left, and with the marker of orbit 0
  // waiting on a single credit. The receiver follows the stream after each reset from its own beats.
  task automatic index_resets();
    int markers;
    int entries;
    int waited;
    time_limit = $realtime + 200000.0;

    // gap beat pending
    index_restart(4);
    fork
      short_orbit_traffic(4 * SHORT_ORBIT);
    join_none
    wait_crossings(SHORT_ORBIT / 2);
    receiver[INDEX].hold = 1;
    waited = 0;
    while (waited < 4000 && !(model.gap_pending && model.index_credit.count == 0)) begin
      @(negedge core_clk);
      model.apply_stores(cycle);
      waited++;
    end
    wait_cycles(rng.range(10, 60));
    model.apply_stores(cycle);
    if (!(model.gap_pending && model.index_credit.count == 0))
      fail($sformatf("cycle %0d: no gap beat pending on a held index link", cycle));
    $display("cycle %0d: core reset with a gap beat pending (resume bx %0d, %0d skipped)", cycle,
             model.bx_at(model.position), model.skipped);

    // marker pending behind the gap beat, with one credit of two in hand
    index_restart(4);
    fork
      short_orbit_traffic(4 * SHORT_ORBIT);
    join_none
    wait_crossings(SHORT_ORBIT / 2);
    receiver[INDEX].hold = 1;
    waited = 0;
    while (waited < 4000 && !(model.resume_marker && !model.gap_pending && model.index_credit.count == 1)) begin
      if (model.gap_pending && model.index_credit.count == 0) receiver[INDEX].extra = 2;
      @(negedge core_clk);
      model.apply_stores(cycle);
      waited++;
    end
    wait_cycles(2);
    model.apply_stores(cycle);
    if (!(model.resume_marker && !model.gap_pending && model.index_credit.count == 1))
      fail($sformatf("cycle %0d: no marker pending behind a gap beat with one credit in hand", cycle));
    $display("cycle %0d: core reset with the marker of orbit %0d pending after a gap beat, %0d credit in hand", cycle,
             model.orbit_at(model.position), model.index_credit.count);

    // marker of orbit 0 on a single credit
    index_restart(1);
    fork
      short_orbit_traffic(2 * SHORT_ORBIT);
    join_none
    wait_crossings(SHORT_ORBIT / 2);
    model.apply_stores(cycle);
    if (model.position != 0 || model.marker_sent || model.index_credit.count != 1)
      fail($sformatf("cycle %0d: the marker of orbit 0 is not waiting on one credit", cycle));
    $display("cycle %0d: core reset with the marker of orbit 0 waiting on one credit", cycle);

    // the stream after the last reset, with a lap of the reader on the way
    markers = model.markers_checked;
    entries = model.entries_checked;
    index_restart(4);
    fork
      short_orbit_traffic(4 * SHORT_ORBIT);
    join_none
    wait_crossings(SHORT_ORBIT + 5);
    receiver[INDEX].hold = 1;
    wait_crossings(2 * SHORT_ORBIT + 10);
    receiver[INDEX].hold = 0;
    wait_frames();
    push_flush();
    drain(8000);
    read_all_registers();
    expect_at_least("orbit markers after the last reset", model.markers_checked - markers, 3);
    expect_at_least("index entries after the last reset", model.entries_checked - entries, 2 * SHORT_ORBIT);
  endtask

  task automatic test_index_one_credit();
    start_unit(1);
    index_one_credit();
  endtask

  task automatic test_index_reset();
    start_unit(1);
    index_resets();
  endtask

  // Blocks of frames for records that break the rules
  function automatic void block_of(ref frame_t block[$], input int length);
    block.delete();
    for (int i = 0; i < length; i++) block.push_back(idle_frame());
  endfunction

  function automatic void put_beat(ref frame_t block[$], input int at, input int s, input int objects, input bit last);
    bit [255:0] beats[$];
    make_beats(objects, 1, beats);
    block[at].valid[s] = 1;
    block[at].data[s] = beats[0];
    block[at].last[s] = last;
  endfunction

  function automatic void put_record(ref frame_t block[$], input int at, input int s, input int beats, input int per_beat,
                                     input bit last);
    for (int b = 0; b < beats; b++) put_beat(block, at + b, s, per_beat, last && b == beats - 1);
  endfunction

  function automatic void put_start(ref frame_t block[$], input int at, input int orbit_start);
    block[at].start = 1;
    block[at].orbit_start = advance_plan(orbit_start);
  endfunction

  task automatic check_counters();
    wait_frames();
    wait_cycles(60);
    for (int r = REG_CROSSING; r <= REG_ORBIT_ERRORS; r++) ring_read(address_of(0, r));
    for (int n = 1; n <= 4; n++) begin
      ring_read(address_of(n, REG_STRAY_BEATS));
      ring_read(address_of(n, REG_MALFORMED));
    end
  endtask

  // Overlong, unterminated and stray beats, early starts and orbit starts at the wrong bx
  task automatic test_malformed();
    frame_t block[$];
    time_limit = 200000.0;
    noisy_idle = 1;
    start_unit(1);

    // stray beats before the first start
    block_of(block, 4);
    put_beat(block, 0, 1, 3, 0);
    put_beat(block, 2, 1, 2, 1);
    put_beat(block, 3, 2, 4, 0);
    push_block(block);
    for (int c = 0; c < 6; c++) push_random(30, 20, next_spacing());

    // overlong record that ends with last, and overlong record that the next start ends
    wait_frames();
    ring_write(address_of(1, REG_MALFORMED), 32'hFFFF_FFFF);
    ring_write(address_of(0, REG_ORBIT_ERRORS), 32'hFFFF_FFFE);
    block_of(block, 34);
    put_start(block, 0, -1);
    put_record(block, 0, 0, 30, 2, 1);
    put_record(block, 0, 1, 3, 4, 1);
    put_record(block, 0, 2, 33, 1, 0);
    put_record(block, 0, 3, 25, 3, 1);
    push_block(block);

    // unterminated record, no beat at all, first beat late with idle cycles
    block_of(block, 27);
    put_start(block, 0, -1);
    put_record(block, 0, 0, 3, 3, 0);
    put_beat(block, 3, 2, 2, 0);
    put_beat(block, 7, 2, 4, 0);
    put_beat(block, 12, 2, 1, 1);
    put_record(block, 5, 3, 2, 4, 1);
    push_block(block);

    // stray beats after last, and a start that meets the closing beat of an open record
    block_of(block, 26);
    put_start(block, 0, -1);
    put_record(block, 0, 0, 2, 4, 1);
    put_beat(block, 4, 0, 3, 0);
    put_beat(block, 6, 0, 1, 1);
    put_record(block, 0, 1, 6, 2, 0);
    put_record(block, 0, 2, 1, 0, 1);
    put_record(block, 0, 3, 3, 0, 1);
    push_block(block);
    block_of(block, 26);
    put_start(block, 0, -1);
    put_beat(block, 0, 1, 2, 1);
    put_record(block, 0, 0, 1, 1, 1);
    push_block(block);
    for (int c = 0; c < 4; c++) push_random(20, 30, next_spacing());
    check_counters();

    // last words packed as the next record starts
    // Each record ends at the next start or with a last beat just before it, so
    // its header waits at the write port behind the next record's first word.
    // Four of each kind in a row meet every entry of the writer's queue.
    for (int c = 0; c < 9; c++) begin
      block_of(block, 26 + c % 2);
      put_start(block, 0, -1);
      for (int s = 0; s < 4; s++) begin
        put_beat(block, 0, s, 4, c == 8);
        if (c < 4) put_beat(block, rng.range(1, 24), s, rng.range(1, 3), 0);
        else if (c < 8) put_beat(block, block.size() - 1, s, rng.range(1, 3), 1);
      end
      push_block(block);
    end

    // early starts: 20 and 25 cycles after an accepted start are dropped, 26 is taken
    block_of(block, 20);
    put_start(block, 0, -1);
    put_record(block, 0, 0, 2, 2, 0);
    put_record(block, 0, 1, 1, 3, 1);
    put_record(block, 0, 2, 1, 1, 1);
    put_record(block, 0, 3, 1, 4, 1);
    push_block(block);
    block_of(block, 5);
    block[0].start = 1;
    block[0].orbit_start = 1;
    put_beat(block, 0, 0, 2, 1);
    put_beat(block, 0, 1, 1, 1);
    push_block(block);
    block_of(block, 1);
    block[0].start = 1;
    put_beat(block, 0, 3, 2, 0);
    push_block(block);
    block_of(block, 27);
    put_start(block, 0, 0);
    put_beat(block, 0, 0, 1, 1);
    put_beat(block, 0, 2, 4, 1);
    put_beat(block, 0, 1, 1, 1);
    push_block(block);
    for (int c = 0; c < 4; c++) push_random(20, 30, next_spacing());
    check_counters();

    // orbit start at the wrong bx, then orbit starts that come without an accepted start
    for (int c = 0; c < 3; c++) push_random(20, 30, next_spacing());
    block_of(block, 27);
    put_start(block, 0, 1);
    put_record(block, 0, 0, 1, 2, 1);
    put_record(block, 0, 1, 1, 0, 1);
    push_block(block);
    block_of(block, 21);
    put_start(block, 0, 0);
    push_block(block);
    block_of(block, 27);
    block[0].start = 1;
    block[0].orbit_start = 1;
    put_start(block, 6, 0);
    push_block(block);
    block_of(block, 27);
    block[0].orbit_start = 1;
    push_block(block);
    for (int c = 0; c < 10; c++) push_random(30, 40, next_spacing());
    check_counters();

    // several empty beats make an empty crossing
    for (int c = 0; c < 3; c++) begin
      block_of(block, 27);
      put_start(block, 0, -1);
      for (int s = 0; s < 4; s++) put_record(block, 0, s, 1 + c, 0, 1);
      push_block(block);
    end
    push_flush();
    drain(4000);
    check_counters();
    read_all_registers();
    expect_at_least("packets", packets_checked(), 60);
    expect_at_least("index entries", model.entries_checked, 30);
  endtask

  // Every register read and written, and errors for every address outside the map
  task automatic test_registers();
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    frame_t block[$];
    time_limit = 300000.0;
    start_unit(0);

    // reset values and the whole address space
    for (int n = 0; n < 8; n++)
      for (int r = 0; r < 32; r++) ring_read(address_of(n, r));

    // patterns through every writable register
    foreach (patterns[i]) begin
      for (int n = 0; n <= 4; n++) ring_write(address_of(n, REG_SCRATCH), patterns[i] ^ (32'h0101_0101 * n));
      for (int n = 0; n <= 4; n++) ring_read(address_of(n, REG_SCRATCH));
    end
    for (int r = REG_START_ERRORS; r <= REG_IDX_GAPS; r++) ring_write(address_of(0, r), rng.next());
    for (int n = 1; n <= 4; n++)
      for (int r = REG_LOST; r <= REG_MALFORMED; r++) ring_write(address_of(n, r), rng.next());
    for (int n = 0; n <= 4; n++) ring_write(address_of(n, REG_SCRATCH), rng.next());
    read_all_registers();

    // read-only registers ignore writes
    ring_write(address_of(0, REG_ID), rng.next());
    ring_write(address_of(0, REG_CROSSING), rng.next());
    ring_write(address_of(0, REG_ORBIT), rng.next());
    for (int n = 1; n <= 4; n++) begin
      ring_write(address_of(n, REG_ID), rng.next());
      ring_write(address_of(n, REG_BUFFER_FILL), rng.next());
      ring_write(address_of(n, REG_PT_ZERO_RULE), rng.next());
    end
    read_all_registers();

    // writes outside the map change nothing
    for (int n = 0; n < 8; n++)
      for (int r = 0; r < 32; r++)
        if (!model.mapped(n, r)) ring_write(address_of(n, r), rng.next());
    read_all_registers();

    // counters saturate
    for (int n = 1; n <= 4; n++) ring_write(address_of(n, REG_STRAY_BEATS), 32'hFFFF_FFFD + n / 4);
    ring_write(address_of(0, REG_START_ERRORS), 32'hFFFF_FFFE);
    block_of(block, 30);
    for (int s = 0; s < 4; s++) begin
      put_beat(block, 2 * s, s, 1, 0);
      put_beat(block, 2 * s + 1, s, 1, 1);
      put_beat(block, 2 * s + 10, s, 1, 0);
    end
    push_block(block);
    for (int c = 0; c < 3; c++) push_objects(4, 0, 2, 9, 26);
    block_of(block, 10);
    block[0].start = 1;
    block[5].start = 1;
    push_block(block);
    block_of(block, 30);
    block[4].start = 1;
    push_block(block);
    push_objects(1, 1, 1, 1, 27);
    wait_frames();
    wait_cycles(60);
    read_all_registers();

    // credits: returns before a load are ignored, a load sets bit 8, and the count saturates
    for (int k = 0; k < 5; k++) receiver[k].extra = 3;
    wait_cycles(20);
    for (int n = 1; n <= 4; n++) ring_read(address_of(n, REG_LINK_CREDITS));
    ring_read(address_of(0, REG_IDX_CREDITS));
    for (int k = 0; k < 4; k++) ring_write(address_of(k + 1, REG_LINK_CREDITS), 32'h0000_0F00 | (250 + k));
    ring_write(address_of(0, REG_IDX_CREDITS), 32'hFFFF_FF00 | 251);
    for (int k = 0; k < 5; k++) receiver[k].extra = 8 + k;
    wait_cycles(40);
    for (int n = 1; n <= 4; n++) ring_read(address_of(n, REG_LINK_CREDITS));
    ring_read(address_of(0, REG_IDX_CREDITS));

    // per-slice depths, so that a crossed credit or count shows at once
    receiver[0].depth = 2;
    receiver[1].depth = 5;
    receiver[2].depth = 9;
    receiver[3].depth = 30;
    receiver[INDEX].depth = 3;
    for (int k = 0; k < 5; k++) receiver[k].extra = 0;
    wait_cycles(20);
    drain(4000);
    load_credits();
    for (int c = 0; c < 30; c++) push_random(48, 20, next_spacing());
    push_flush();
    drain(6000);
    read_all_registers();
    for (int n = 0; n <= 4; n++) ring_write(address_of(n, REG_SCRATCH), 32'h1234_5678 + n);
    read_all_registers();
    expect_at_least("register reads", model.reads_checked, 300);
    expect_at_least("error answers", model.errors_checked, 400);
    expect_at_least("packets", packets_checked(), 60);
  endtask

  // Mixed traffic with rule breaks, credits held and returned at random, and reads under way
  task automatic test_random();
    time_limit = 300000.0;
    noisy_idle = 1;
    start_unit(1);
    reading = 1;
    reader_running = 1;
    fork
      begin
        while (reading) begin
          int node;
          int number;
          node = rng.range(0, 4);
          number = (node == 0) ? rng.range(REG_CROSSING, REG_IDX_GAPS) : rng.range(REG_LINK_CREDITS, REG_MALFORMED);
          ring_read(address_of(node, number));
          wait_cycles(rng.range(0, 200));
        end
        reader_running = 0;
      end
    join_none
    for (int c = 0; c < 400; c++) begin
      crossing_plan p;
      int kind;
      p = new();
      p.spacing = rng.chance(70) ? next_spacing() : rng.range(26, 40);
      for (int s = 0; s < 4; s++) begin
        kind = rng.range(0, 99);
        p.beats[s] = rng.range(1, RECORD_BEATS);
        p.objects[s] = rng.chance(25) ? 0 : rng.range(0, 4 * p.beats[s]);
        if (rng.chance(50)) p.compact(s, p.objects[s]);
        p.lead[s] = rng.chance(20) ? rng.range(0, 2) : 0;
        if (p.beats[s] + p.lead[s] > p.spacing) p.lead[s] = 0;
        p.idle[s] = rng.range(0, p.spacing - p.beats[s] - p.lead[s]);
        if (kind < 3) p.last[s] = 0;
        else if (kind < 5) p.send[s] = 0;
        else if (kind < 7) begin
          p.beats[s] = rng.range(25, 30);
          p.idle[s] = 0;
          p.lead[s] = 0;
          p.spacing = 31;
        end
      end
      push_crossing(p);
      if (rng.chance(4)) begin
        frame_t block[$];
        block_of(block, 1);
        block[0].start = 1;
        block[0].orbit_start = rng.chance(50);
        put_beat(block, 0, rng.range(0, 3), rng.range(0, 4), rng.chance(50));
        push_block(block);
      end
      if (c % 25 == 0)
        for (int k = 0; k < 4; k++) receiver[k].hold = (c < 350) && rng.chance(35);
    end
    for (int k = 0; k < 4; k++) receiver[k].hold = 0;
    reading = 0;
    push_flush();
    wait (!reader_running);
    drain(8000);
    wait_cycles(60);
    read_all_registers();
    expect_at_least("packets", packets_checked(), 800);
    expect_at_least("index entries", model.entries_checked, 400);
  endtask

  task automatic traffic(int crossings, int most);
    int epoch;
    epoch = traffic_epoch;
    for (int c = 0; c < crossings && epoch == traffic_epoch && !core_held; c++) push_random(most, 25, next_spacing());
  endtask

  // Every writable register to a random value, so that a reset shows in each
  task automatic scramble_registers();
    ring_write(address_of(0, REG_SCRATCH), rng.next());
    for (int r = REG_START_ERRORS; r <= REG_IDX_GAPS; r++) ring_write(address_of(0, r), rng.next());
    for (int n = 1; n <= 4; n++) begin
      ring_write(address_of(n, REG_SCRATCH), rng.next());
      for (int r = REG_LOST; r <= REG_MALFORMED; r++) ring_write(address_of(n, r), rng.next());
    end
  endtask

  // Each reset alone in mid-traffic, and both, with an access in the first cycle after each
  task automatic test_reset_traffic();
    bit answered;
    bit [31:0] slice_scratch;
    time_limit = 300000.0;
    noisy_idle = 1;
    start_unit(1);
    slice_scratch = rng.next() | 1;
    ring_write(address_of(3, REG_SCRATCH), slice_scratch);
    ring_write(address_of(0, REG_SCRATCH), ~slice_scratch);
    for (int round = 0; round < 2; round++) begin

      // core reset alone
      fork
        traffic(70, 60);
      join_none
      scramble_registers();
      wait_cycles(rng.range(0, 100));
      core_reset_assert();
      #(40.0 + 20.0 * real'(rng.range(0, 6)) + 0.13);
      @(negedge ring_clk);
      core_release_aligned();
      fork
        traffic(20, 40);
      join_none
      @(negedge ring_clk);
      ring_read(address_of(3, REG_SCRATCH));
      ring_read(address_of(0, REG_SCRATCH));
      read_all_registers();
      load_credits();
      wait_frames();
      ring_write(address_of(3, REG_SCRATCH), slice_scratch);
      traffic(10, 40);
      drain(4000);

      // ring reset alone, with a read under way
      fork
        traffic(30, 60);
      join_none
      wait_cycles(300);
      fork
        ring_access(0, address_of(4, REG_SCRATCH), 0, answered);
      join_none
      wait_cycles(rng.range(2, 40));
      ring_reset_assert();
      #(40.0 + 10.0 * real'(rng.range(0, 8)) + 0.29);
      ring_reset_release();
      wait (!host_present && (host_answered || host_dropped || !host_taken));
      @(negedge ring_clk);
      ring_read(address_of(3, REG_SCRATCH));
      read_all_registers();
      traffic(10, 40);
      drain(4000);

      // both together
      fork
        traffic(70, 60);
      join_none
      scramble_registers();
      wait_cycles(rng.range(0, 200));
      ring_reset_assert();
      core_reset_assert();
      #(40.0 + 0.51);
      ring_reset_release();
      core_release_aligned();
      fork
        traffic(20, 40);
      join_none
      @(negedge ring_clk);
      ring_read(address_of(3, REG_SCRATCH));
      read_all_registers();
      load_credits();
      ring_write(address_of(3, REG_SCRATCH), slice_scratch);
      ring_write(address_of(0, REG_SCRATCH), ~slice_scratch);
      traffic(20, 50);
      drain(4000);

      // both, the ring domain released 150 ns ahead of the core with a command waiting
      fork
        traffic(70, 60);
      join_none
      scramble_registers();
      wait_cycles(rng.range(0, 200));
      ring_reset_assert();
      core_reset_assert();
      #(40.0 + 0.77);
      ring_reset_release();
      side_read_done = 0;
      fork
        begin
          @(negedge ring_clk);
          ring_read(address_of(2, REG_SCRATCH));
          side_read_done = 1;
        end
      join_none
      #(150.0);
      core_release_aligned();
      fork
        traffic(20, 40);
      join_none
      wait (side_read_done);
      if (host_take_time < core_rise_time)
        fail($sformatf("ring at %0.1f ns: command taken while the core was still in reset", host_take_time));
      read_all_registers();
      load_credits();

      // both, the core released 150 ns ahead of the ring domain
      wait_frames();
      ring_reset_assert();
      core_reset_assert();
      #(40.0 + 0.41);
      core_release_aligned();
      fork
        traffic(20, 40);
      join_none
      #(150.0);
      ring_reset_release();
      @(negedge ring_clk);
      ring_read(address_of(2, REG_SCRATCH));
      read_all_registers();
      load_credits();
      ring_write(address_of(3, REG_SCRATCH), slice_scratch);
      ring_write(address_of(0, REG_SCRATCH), ~slice_scratch);
      traffic(20, 50);
      drain(4000);
    end
    read_all_registers();
    expect_at_least("packets", packets_checked(), 100);
    expect_at_least("index entries", model.entries_checked, 40);
  endtask

  // One sweep point: a command on slice 3's SCRATCH, and a reset of the given kind at an offset
  // from the edge that takes it. Kinds: 1 core, 2 ring, 3 both.
  task automatic sweep_point(int kind, bit write, real offset, ref bit [31:0] known);
    bit [31:0] value;
    bit answered;
    bit [31:0] got;
    value = rng.next() | 32'h0000_0100;
    ring_write(address_of(4, REG_SCRATCH), known);
    host_write = write;
    host_address = address_of(4, REG_SCRATCH);
    host_data = value;
    host_taken = 0;
    host_answered = 0;
    host_dropped = 0;
    host_present = 1;
    while (!host_taken) @(posedge ring_clk);
    #(offset);
    if (kind & 2) ring_reset_assert();
    if (kind & 1) core_reset_assert();
    #(40.0);
    if (kind & 2) ring_reset_release();
    if (kind & 1) core_reset_release();
    for (int i = 0; i < ANSWER_LIMIT && !host_answered && !host_dropped; i++) @(posedge ring_clk);
    sweep_points++;
    if (!host_answered && !host_dropped) fail($sformatf("sweep at %0.1f ns: command neither answered nor ended", offset));
    if (host_dropped && kind == 1) fail($sformatf("sweep at %0.1f ns: a core reset alone ended a command without a response", offset));
    if (host_dropped) sweep_dropped++;
    if (host_answered && host_error) sweep_errors++;
    if (host_answered && !host_error) begin
      sweep_values++;
      if (!write && host_rdata != known)
        fail($sformatf("sweep kind %0d at %0.1f ns: read answered 0x%0h, expected 0x%0h or an error", kind, offset, host_rdata, known));
    end

    // the ring works again, with the command presented in the first ring cycle after the resets
    @(negedge ring_clk);
    ring_access(0, address_of(4, REG_SCRATCH), 0, answered);
    got = host_rdata;
    if (!answered || host_error) begin
      fail($sformatf("sweep kind %0d at %0.1f ns: the read after the resets failed", kind, offset));
    end else if (kind & 1) begin
      if (got != 0 && !(write && got == value))
        fail($sformatf("sweep kind %0d at %0.1f ns: SCRATCH is 0x%0h after a core reset, expected 0%s",
                       kind, offset, got, write ? $sformatf(" or 0x%0h", value) : ""));
    end else begin
      if (got != known && !(write && got == value))
        fail($sformatf("sweep kind %0d at %0.1f ns: SCRATCH is 0x%0h after a ring reset, expected 0x%0h%s",
                       kind, offset, got, known, write ? $sformatf(" or 0x%0h", value) : ""));
    end
    model.host_write(address_of(4, REG_SCRATCH), got, cycle);
    ring_read(address_of(0, REG_ID));
    known = rng.next() | 32'h0000_0001;
  endtask

  // Resets of minimum length, alone and together, at every point of a read and of a write
  task automatic test_reset_sweep();
    bit [31:0] known;
    real length[2];
    real step;
    time_limit = 500000.0;
    start_unit(1);

    // random start state
    for (int c = 0; c < 40; c++) begin
      push_random(60, 20, next_spacing());
      if (c % 8 == 0) ring_write(address_of(rng.range(0, 4), REG_SCRATCH), rng.next());
    end
    wait_frames();

    // transfer lengths, from the taking edge to the response
    for (int w = 0; w < 2; w++) begin
      realtime begin_time;
      bit answered;
      ring_access(w[0], address_of(4, REG_SCRATCH), 32'h600D_F00D, answered);
      length[w] = host_answer_time - host_take_time;
      $display("ring %s of slice 3 takes %0.1f ns", w ? "write" : "read", length[w]);
    end
    drain(4000);

    step = 1.05 * core_period;
    known = rng.next() | 1;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int w = 0; w < 2; w++) begin
        for (real offset = 0.0; offset < length[w] + 4.0 * ring_period; offset += step)
          sweep_point(kind, w[0], offset, known);
      end
      if (kind != 2) begin
        wait_cycles(20);
        load_credits();
        traffic(12, 60);
        drain(4000);
      end
    end
    $display("sweep: %0d points, %0d values, %0d error answers, %0d ended without a response",
             sweep_points, sweep_values, sweep_errors, sweep_dropped);
    if (sweep_errors == 0 || sweep_values == 0 || sweep_dropped == 0)
      fail("the sweep did not meet every outcome (value, error and no response)");
    read_all_registers();
    expect_at_least("packets", packets_checked(), 30);
  endtask

endmodule
