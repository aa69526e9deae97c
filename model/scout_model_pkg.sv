// Reference model of the scouting stream unit, as seen at its ports and registers
package scout_model_pkg;

  // Sizes and codes
  localparam int BUFFER_DEPTH = 256;
  localparam int RECORD_BEATS = 24;
  localparam int RECORD_WORDS = 25;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int START_SPACING = 26;
  localparam int STORE_DELAY = 10;
  localparam int STORE_OVERLAP = 3;
  localparam int CREDIT_LIMIT = 255;
  localparam int GAP_LIMIT = 4095;
  localparam bit [7:0] HEADER_TYPE = 8'hC1;
  localparam bit [7:0] RUN_TYPE = 8'hC2;
  localparam bit [4:0] CONTROL_CODE = 5'd31;
  localparam bit [31:0] UNIT_ID = 32'h5343_5501;
  localparam bit [31:0] SLICE_ID = 32'h5343_5301;

  // Registers of the top, node 0
  localparam int REG_ID = 0;
  localparam int REG_SCRATCH = 1;
  localparam int REG_IDX_CREDITS = 2;
  localparam int REG_CROSSING = 3;
  localparam int REG_ORBIT = 4;
  localparam int REG_START_ERRORS = 5;
  localparam int REG_ORBIT_ERRORS = 6;
  localparam int REG_IDX_GAPS = 7;
  localparam int TOP_REGISTERS = 8;

  // Registers of slice k, node k+1
  localparam int REG_LINK_CREDITS = 2;
  localparam int REG_BUFFER_FILL = 3;
  localparam int REG_LOST = 4;
  localparam int REG_TRUNCATED = 5;
  localparam int REG_STRAY_BEATS = 6;
  localparam int REG_MALFORMED = 7;
  localparam int REG_PT_ZERO_RULE = 8;
  localparam int SLICE_REGISTERS = 9;

  // Outcomes of a crossing, as bits of a set
  localparam int STORED = 1;
  localparam int TRUNCATED = 2;
  localparam int LOST = 4;

  // Pipeline tolerances in core cycles at the pins.
  // The space check of a start surely counts the words that left FREE_COUNTED cycles before the start,
  // and surely not those that leave FREE_UNSEEN cycles after it. A record's words are allocated within
  // WRITE_LAG cycles of their beat. A register follows its event within REGISTER_LAG cycles.
  localparam int FREE_COUNTED = 3;
  localparam int FREE_UNSEEN = 8;
  localparam int WRITE_LAG = 10;
  localparam int REGISTER_LAG = 40;
  localparam int CREDIT_LAG = 4;
  localparam int HISTORY = 8192;

  // Kinds of register events
  localparam int HOST_SET = 0;
  localparam int EVENT_SET = 1;
  localparam int EVENT_COUNT = 2;

  int errors;
  bit verbose;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endfunction

  // CRC-32 of Ethernet and zlib, reflected, one byte at a time
  bit [31:0] crc_table[256];
  bit crc_ready;

  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] c;
      c = 32'(i);
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
      crc_table[i] = c;
    end
    crc_ready = 1;
  endfunction

  function automatic bit [31:0] crc_add_word(bit [31:0] crc, bit [255:0] word);
    if (!crc_ready) crc_setup();
    for (int i = 0; i < 32; i++) crc = (crc >> 8) ^ crc_table[crc[7:0] ^ word[8*i +: 8]];
    return crc;
  endfunction

  function automatic bit [31:0] crc_of_text(string text);
    bit [31:0] crc;
    if (!crc_ready) crc_setup();
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = (crc >> 8) ^ crc_table[crc[7:0] ^ text[i]];
    return ~crc;
  endfunction

  // Packet words
  function automatic bit [255:0] header_word(int bx, int unsigned orbit, int objects, bit [95:0] mask,
                                             bit [2:0] flags, int data_words);
    bit [255:0] h;
    h = '0;
    h[255:248] = HEADER_TYPE;
    h[199:192] = {5'd0, flags};
    h[191:184] = 8'(data_words);
    h[183:176] = 8'(objects);
    h[175:144] = orbit;
    h[143:128] = 16'(bx);
    h[95:0] = mask;
    return h;
  endfunction

  function automatic bit [255:0] run_word(int bx, int unsigned orbit, int length);
    bit [255:0] r;
    r = '0;
    r[255:248] = RUN_TYPE;
    r[191:176] = 16'(length);
    r[175:144] = orbit;
    r[143:128] = 16'(bx);
    r[127:96] = ~crc_add_word(32'hFFFF_FFFF, r);
    return r;
  endfunction

  function automatic string describe_word(bit [255:0] w);
    if (w[255:248] == HEADER_TYPE)
      return $sformatf("header bx %0d orbit %0d flags %b words %0d objects %0d crc %h mask %h",
                       w[143:128], w[175:144], w[194:192], w[191:184], w[183:176], w[127:96], w[95:0]);
    if (w[255:248] == RUN_TYPE)
      return $sformatf("run word bx %0d orbit %0d length %0d crc %h", w[143:128], w[175:144], w[191:176], w[127:96]);
    return $sformatf("word %h", w);
  endfunction

  function automatic string describe_index_beat(bit [31:0] d, bit last);
    if (d[4:0] != CONTROL_CODE)
      return $sformatf("entry %h (counts %0d %0d %0d %0d flags %b %b %b %b) last %0d", d,
                       d[4:0], d[12:8], d[20:16], d[28:24], d[7:5], d[15:13], d[23:21], d[31:29], last);
    if (d[7:5] == 3'd1) return $sformatf("orbit marker %h last %0d", d, last);
    if (d[7:5] == 3'd2) return $sformatf("gap resume bx %0d skipped %0d last %0d", d[19:8], d[31:20], last);
    return $sformatf("control beat %h last %0d", d, last);
  endfunction

  // Values of one register over time
  class history_c;
    longint when[$];
    int kind[$];
    bit [31:0] operand[$];

    function new(bit [31:0] reset_value);
      add(-1000000, HOST_SET, reset_value);
    endfunction

    function void add(longint t, int k, bit [31:0] v);
      int i;
      i = when.size();
      while (i > 0 && when[i-1] > t) i--;
      when.insert(i, t);
      kind.insert(i, k);
      operand.insert(i, v);
    endfunction

    // A reset overrides the events that the model had placed after it
    function void reset_at(longint t, bit [31:0] v);
      while (when.size() > 1 && when[when.size() - 1] >= t) begin
        void'(when.pop_back());
        void'(kind.pop_back());
        void'(operand.pop_back());
      end
      add(t, HOST_SET, v);
    endfunction

    function bit [31:0] apply(bit [31:0] v, int i);
      if (kind[i] != EVENT_COUNT) return operand[i];
      if (v == 32'hFFFF_FFFF) return v;
      return v + 1;
    endfunction

    // Values that a read taken at t0 and answered at t1 may give
    function void window(longint t0, longint t1, int lag, ref bit [31:0] values[$]);
      bit [31:0] v;
      longint last_host;
      v = 0;
      last_host = -1000000000;
      values.delete();
      for (int i = 0; i < when.size(); i++) begin
        if (kind[i] == HOST_SET && when[i] <= t0) begin
          v = operand[i];
          last_host = when[i];
        end else if (kind[i] != HOST_SET && when[i] <= t0 - lag && when[i] >= last_host) begin
          v = apply(v, i);
        end
      end
      values.push_back(v);
      for (int i = 0; i < when.size(); i++) begin
        if (when[i] > t1) break;
        if (kind[i] == HOST_SET || when[i] <= t0 - lag || when[i] < last_host) continue;
        v = apply(v, i);
        values.push_back(v);
      end
    endfunction

    function bit [31:0] now();
      bit [31:0] values[$];
      window(64'sh7FFF_FFFF_FFFF_0000, 64'sh7FFF_FFFF_FFFF_0000, 0, values);
      return values[0];
    endfunction
  endclass

  // Credit count of one link as the ports show it
  class credit_c;
    string name = "";
    bit loaded = 0;
    int count = 0;
    bit held_pair = 0;
    bit loading = 0;
    int loading_beats = 0;
    int loading_returns = 0;
    history_c value;

    function new(string name);
      this.name = name;
      value = new(0);
    endfunction

    function bit [31:0] word();
      return {23'd0, loaded, 8'(count)};
    endfunction

    function void reset(longint t);
      loaded = 0;
      count = 0;
      held_pair = 0;
      loading = 0;
      value.reset_at(t, 0);
    endfunction

    function void beat(longint t);
      if (loading) begin
        loading_beats++;
        return;
      end
      if (!loaded || count == 0) begin
        fail($sformatf("%s: beat in cycle %0d without a credit (loaded %0d)", name, t, loaded));
        return;
      end
      count--;
      value.add(t, EVENT_SET, word());
    endfunction

    // A credit returned in cycle t counts from cycle t+1.
    function void give(longint t);
      if (loading) begin
        if (loading_beats > loading_returns) loading_returns++;
        return;
      end
      if (!loaded) return;
      if (count < CREDIT_LIMIT) count++;
      if (count > 1) held_pair = 1;
      value.add(t + 1, EVENT_SET, word());
    endfunction

    // The load lands in an unknown cycle of the write. The count was zero or the link idle before it,
    // so every beat of the window follows the load, and so does every return of those beats.
    function void load_begin();
      loading = 1;
      loading_beats = 0;
      loading_returns = 0;
    endfunction

    function void load_end(longint t, bit [31:0] data, bit done);
      loading = 0;
      if (!done) return;
      loaded = 1;
      count = int'(data[7:0]) - loading_beats + loading_returns;
      if (count > CREDIT_LIMIT) count = CREDIT_LIMIT;
      if (count < 0) begin
        fail($sformatf("%s: %0d beats left while %0d credits were being loaded", name, loading_beats, data[7:0]));
        count = 0;
      end
      held_pair = count > 1;
      value.add(t, HOST_SET, word());
    endfunction
  endclass

  // Expected or received packet
  class packet_c;
    bit [255:0] words[$];
    int crossing = 0;
    int objects = 0;
    bit record = 0;
    bit measured = 0;
    longint ready_cycle = 0;
    string label = "";
  endclass

  // The record of one slice for one crossing
  class record_c;
    int crossing = 0;
    int bx = 0;
    int unsigned orbit = 0;
    longint open_cycle = 0;
    longint close_cycle = 0;
    bit closed = 0;
    bit overlong = 0;
    bit unterminated = 0;
    bit measured = 0;
    int kept = 0;
    int objects = 0;
    bit [95:0] mask = 0;
    bit [255:0] words[$];
    bit [255:0] partial = 0;
    int partial_count = 0;
    longint beat_cycle[$];
    int beat_objects[$];
    int allowed = 0;
    int outcome = 0;
    int count = 0;
    bit [2:0] flags = 0;

    function new(int crossing, int bx, int unsigned orbit, longint cycle, bit measured);
      this.crossing = crossing;
      this.bx = bx;
      this.orbit = orbit;
      this.open_cycle = cycle;
      this.measured = measured;
      mask = '0;
      partial = '0;
    endfunction

    function void add_beat(longint cycle, bit [255:0] data);
      if (kept == RECORD_BEATS) begin
        overlong = 1;
        return;
      end
      for (int j = 0; j < 4; j++) begin
        if (data[64*j + 63]) begin
          mask[4*kept + j] = 1;
          objects++;
          partial[64*partial_count +: 64] = data[64*j +: 64];
          partial_count++;
          if (partial_count == 4) begin
            words.push_back(partial);
            partial = '0;
            partial_count = 0;
          end
        end
      end
      kept++;
      beat_cycle.push_back(cycle);
      beat_objects.push_back(objects);
    endfunction

    function void finish(longint cycle, bit by_start);
      if (partial_count > 0) words.push_back(partial);
      partial = '0;
      partial_count = 0;
      closed = 1;
      close_cycle = cycle;
      unterminated = by_start;
    endfunction

    function bit empty();
      return objects == 0 && !overlong && !unterminated;
    endfunction

    // Data words surely allocated by cycle t
    function int settled_words(longint t);
      int settled;
      settled = 0;
      for (int i = 0; i < beat_cycle.size(); i++)
        if (beat_cycle[i] <= t) settled = beat_objects[i] / 4;
      return settled;
    endfunction

    function string name();
      return $sformatf("crossing %0d (bx %0d orbit %0d)", crossing, bx, orbit);
    endfunction
  endclass

  // One slice: its records, its link stream and its registers
  class slice_c;
    int id = 0;
    record_c records[$];
    record_c open_record;
    int next = 0;
    bit run_open = 0;
    int run_bx = 0;
    int unsigned run_orbit = 0;
    int run_length = 0;
    int run_crossing = 0;
    longint words_added = 0;
    packet_c expected[$];
    packet_c received[$];
    bit [127:0] low_half = 0;
    bit have_low = 0;
    bit [255:0] assembling[$];
    longint words_sent = 0;
    longint sent_history[HISTORY];
    longint epoch = 0;
    longint now = 0;
    bit measuring = 0;
    bit require_stored = 0;
    credit_c credit;
    history_c scratch;
    history_c lost;
    history_c truncated;
    history_c stray;
    history_c malformed;
    int packets_checked = 0;
    int records_checked = 0;
    int runs_checked = 0;
    int truncated_checked = 0;
    int lost_seen = 0;
    int settled_by_index = 0;
    longint objects_delivered = 0;
    bit backlog_reported = 0;

    function new(int id);
      this.id = id;
      credit = new($sformatf("link%0d", id));
      scratch = new(0);
      lost = new(0);
      truncated = new(0);
      stray = new(0);
      malformed = new(0);
    endfunction

    function void reset(longint cycle);
      records.delete();
      open_record = null;
      next = 0;
      run_open = 0;
      words_added = 0;
      expected.delete();
      received.delete();
      have_low = 0;
      assembling.delete();
      words_sent = 0;
      epoch = cycle;
      now = cycle;
      credit.reset(cycle);
      scratch.reset_at(cycle, 0);
      lost.reset_at(cycle, 0);
      truncated.reset_at(cycle, 0);
      stray.reset_at(cycle, 0);
      malformed.reset_at(cycle, 0);
    endfunction

    function string tag();
      return $sformatf("slice %0d cycle %0d", id, now);
    endfunction

    // Words whose second beat had left by cycle t
    function longint freed(longint t);
      if (t <= epoch) return 0;
      if (t >= now) return words_sent;
      if (now - t >= HISTORY) begin
        fail($sformatf("%s: model history too short for cycle %0d", tag(), t));
        return words_sent;
      end
      return sent_history[t % HISTORY];
    endfunction

    // Trigger inputs of one cycle
    function void take_inputs(longint cycle, bit accepted, int crossing, int bx, int unsigned orbit,
                              bit valid, bit last, bit [255:0] data);
      if (accepted) begin
        if (open_record != null) finish_record(cycle, 1);
        open_record = new(crossing, bx, orbit, cycle, measuring);
        records.push_back(open_record);
      end
      if (valid) begin
        if (open_record == null) begin
          stray.add(cycle, EVENT_COUNT, 0);
        end else begin
          open_record.add_beat(cycle, data);
          if (last) finish_record(cycle, 0);
        end
      end
    endfunction

    function void finish_record(longint cycle, bit by_start);
      open_record.finish(cycle, by_start);
      if (open_record.overlong || open_record.unterminated) malformed.add(cycle, EVENT_COUNT, 0);
      open_record = null;
    endfunction

    function void advance(longint cycle);
      now = cycle;
      sent_history[cycle % HISTORY] = words_sent;
      process();
    endfunction

    // Resolve crossings in order while their outcome is certain
    function void process();
      while (next < records.size()) begin
        record_c r;
        r = records[next];
        if (!r.closed || now < r.open_cycle + FREE_UNSEEN) break;
        if (r.allowed == 0) r.allowed = allowed_outcomes(r);
        if (r.allowed == STORED || r.allowed == TRUNCATED || r.allowed == LOST) settle(r, r.allowed);
        else break;
      end
    endfunction

    function int allowed_outcomes(record_c r);
      longint high;
      longint low;
      longint free_low;
      longint free_high;
      int allowed;
      record_c previous;
      high = words_added;
      low = words_added;
      previous = (next > 0) ? records[next-1] : null;
      if (previous != null && previous.close_cycle > r.open_cycle - WRITE_LAG) begin
        if (previous.outcome == STORED && previous.count == 0) high += 1;
        if (previous.outcome == STORED && !previous.empty())
          low -= previous.count - previous.settled_words(r.open_cycle - WRITE_LAG);
        else
          low -= previous.count;
      end
      high -= freed(r.open_cycle - FREE_COUNTED);
      low -= freed(r.open_cycle + FREE_UNSEEN);
      free_low = BUFFER_DEPTH - high;
      free_high = BUFFER_DEPTH - low;
      allowed = 0;
      if (free_high >= RECORD_WORDS) allowed |= STORED;
      if (free_high >= 1 && free_low <= RECORD_WORDS - 1) allowed |= TRUNCATED;
      if (free_low <= 0) allowed |= LOST;
      if (require_stored && !(allowed & STORED))
        fail($sformatf("%s: %s finds %0d to %0d free words where no truncation is allowed",
                       tag(), r.name(), free_low, free_high));
      return allowed;
    endfunction

    function void close_run(longint ready);
      packet_c p;
      if (!run_open) return;
      p = new;
      p.ready_cycle = ready;
      p.words.push_back(run_word(run_bx, run_orbit, run_length));
      p.crossing = run_crossing;
      p.label = $sformatf("run word of %0d crossings from bx %0d orbit %0d", run_length, run_bx, run_orbit);
      expected.push_back(p);
      run_open = 0;
    endfunction

    function void settle(record_c r, int outcome);
      packet_c p;
      bit [255:0] h;
      bit [31:0] crc;
      if (require_stored && outcome != STORED)
        fail($sformatf("%s: %s was not stored in full where no truncation is allowed", tag(), r.name()));
      r.outcome = outcome;
      if (outcome == STORED && r.empty()) begin
        r.flags = 3'b100;
        if (run_open && r.bx != 0) begin
          run_length++;
          r.count = 0;
        end else begin
          close_run(r.close_cycle);
          run_open = 1;
          run_bx = r.bx;
          run_orbit = r.orbit;
          run_length = 1;
          run_crossing = r.crossing;
          r.count = 1;
        end
      end else if (outcome == STORED) begin
        close_run(r.close_cycle);
        r.flags = 3'b000;
        r.count = r.words.size() + 1;
        h = header_word(r.bx, r.orbit, r.objects, r.mask, {r.unterminated, r.overlong, 1'b0}, r.words.size());
        crc = 32'hFFFF_FFFF;
        foreach (r.words[i]) crc = crc_add_word(crc, r.words[i]);
        h[127:96] = ~crc_add_word(crc, h);
        p = new;
        p.words.push_back(h);
        foreach (r.words[i]) p.words.push_back(r.words[i]);
        p.crossing = r.crossing;
        p.objects = r.objects;
        p.record = 1;
        p.measured = r.measured;
        p.ready_cycle = r.close_cycle;
        p.label = $sformatf("record of %s", r.name());
        expected.push_back(p);
      end else if (outcome == TRUNCATED) begin
        close_run(r.close_cycle);
        r.flags = 3'b001;
        r.count = 1;
        h = header_word(r.bx, r.orbit, r.objects, r.mask, {r.unterminated, r.overlong, 1'b1}, 0);
        h[127:96] = ~crc_add_word(32'hFFFF_FFFF, h);
        p = new;
        p.words.push_back(h);
        p.crossing = r.crossing;
        p.ready_cycle = r.close_cycle;
        p.label = $sformatf("truncated header of %s", r.name());
        expected.push_back(p);
        truncated.add(r.open_cycle, EVENT_COUNT, 0);
      end else begin
        close_run(r.close_cycle);
        r.flags = 3'b010;
        r.count = 0;
        lost.add(r.open_cycle, EVENT_COUNT, 0);
        lost_seen++;
      end
      words_added += r.count;
      next++;
      match();
    endfunction

    // Index entry byte of crossing i, which also settles an outcome left open
    function void check_entry_byte(int i, bit [7:0] seen);
      record_c r;
      process();
      if (i >= records.size()) begin
        fail($sformatf("%s: index entry of crossing %0d that has no record", tag(), i));
        return;
      end
      r = records[i];
      if (r.outcome != 0) begin
        if (seen != {r.flags, 5'(r.count)})
          fail($sformatf("%s: index byte of %s is count %0d flags %b, expected count %0d flags %b",
                         tag(), r.name(), seen[4:0], seen[7:5], r.count, r.flags));
        return;
      end
      if (next != i || r.allowed == 0) begin
        fail($sformatf("%s: index byte of %s arrived before its record could be judged", tag(), r.name()));
        return;
      end
      for (int outcome = 1; outcome <= 4; outcome *= 2) begin
        bit [7:0] want;
        if (!(r.allowed & outcome)) continue;
        if (outcome == STORED && r.empty()) want = {3'b100, 5'((run_open && r.bx != 0) ? 0 : 1)};
        else if (outcome == STORED) want = {3'b000, 5'(r.words.size() + 1)};
        else if (outcome == TRUNCATED) want = {3'b001, 5'd1};
        else want = {3'b010, 5'd0};
        if (seen == want) begin
          settled_by_index++;
          settle(r, outcome);
          process();
          return;
        end
      end
      fail($sformatf("%s: index byte of %s is count %0d flags %b, none of the outcomes %b that its free space allows",
                     tag(), r.name(), seen[4:0], seen[7:5], r.allowed));
    endfunction

    // Link beats
    function void link_beat(longint cycle, bit last, bit [127:0] data);
      now = cycle;
      credit.beat(cycle);
      if (!have_low) begin
        low_half = data;
        have_low = 1;
        if (last) fail($sformatf("%s: last on the first beat of a word", tag()));
        return;
      end
      have_low = 0;
      words_sent++;
      assembling.push_back({data, low_half});
      if (last) begin
        packet_c g;
        g = new;
        g.words = assembling;
        received.push_back(g);
        assembling.delete();
        match();
      end else if (assembling.size() > RECORD_WORDS) begin
        fail($sformatf("%s: packet longer than %0d words", tag(), RECORD_WORDS));
        assembling.delete();
      end
    endfunction

    function void match();
      while (expected.size() > 0 && received.size() > 0) begin
        packet_c e;
        packet_c g;
        e = expected.pop_front();
        g = received.pop_front();
        compare(e, g);
      end
      if (received.size() > 400 && !backlog_reported) begin
        fail($sformatf("%s: %0d packets received that the model does not expect yet", tag(), received.size()));
        backlog_reported = 1;
      end
    endfunction

    function void compare(packet_c e, packet_c g);
      int n;
      n = (e.words.size() < g.words.size()) ? e.words.size() : g.words.size();
      for (int i = 0; i < n; i++) begin
        if (e.words[i] != g.words[i]) begin
          fail($sformatf("%s: %s differs in word %0d\n    expected %s\n    seen     %s",
                         tag(), e.label, i, describe_word(e.words[i]), describe_word(g.words[i])));
          if (i > 0) $display("    expected %h\n    seen     %h", e.words[i], g.words[i]);
          return;
        end
      end
      if (e.words.size() != g.words.size()) begin
        fail($sformatf("%s: %s has %0d words, expected %0d (first word %s)",
                       tag(), e.label, g.words.size(), e.words.size(), describe_word(g.words[0])));
        return;
      end
      packets_checked++;
      if (verbose) $display("%s: %s matches", tag(), e.label);
      if (e.record) records_checked++;
      else if (e.words[0][255:248] == RUN_TYPE) runs_checked++;
      else truncated_checked++;
      if (e.record && e.measured) objects_delivered += e.objects;
    endfunction

    // Words in use during [t0, t1], as the bounds that BUFFER_FILL may show
    function void fill_range(longint t0, longint t1, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (records[i]) begin
        record_c r;
        longint most;
        r = records[i];
        if (r.open_cycle > t1) break;
        if (r.outcome != 0) most = r.count;
        else if (!r.closed) most = RECORD_WORDS;
        else if (r.allowed & STORED) most = r.empty() ? 1 : r.words.size() + 1;
        else most = 1;
        if (r.outcome == STORED && r.count == 0 && r.close_cycle > t0 - WRITE_LAG) most = 1;
        high += most;
        if (r.outcome != 0 && r.closed && r.close_cycle <= t0 - WRITE_LAG) low += r.count;
      end
      high -= freed(t0 - FREE_COUNTED);
      low -= freed(t1) + FREE_UNSEEN / 2;
      if (low < 0) low = 0;
    endfunction

    function bit quiet();
      return next == records.size() && expected.size() == 0 && received.size() == 0 && !have_low
             && assembling.size() == 0;
    endfunction
  endclass

  // The unit: crossing timing, slices, index and the top's registers
  class scout_model;
    slice_c slices[4];
    int bx_of[$];
    int unsigned orbit_of[$];
    longint open_of[$];
    bit have_start = 0;
    longint last_start = 0;
    int bx = 0;
    int unsigned orbit = 0;
    int owner[ORBIT_CROSSINGS];
    int stored = 0;
    int position = 0;
    bit marker_sent = 0;
    bit marker_second = 0;
    bit gap_pending = 0;
    bit resume_marker = 0;
    bit store_open = 0;
    longint store_time = 0;
    int store_crossing = 0;
    int store_previous = -1;
    longint marker_orbit = -1;
    int skipped = 0;
    credit_c index_credit;
    history_c scratch;
    history_c crossing_register;
    history_c orbit_register;
    history_c start_errors;
    history_c orbit_errors;
    history_c gaps;
    longint epoch = 0;
    longint now = 0;
    int entries_checked = 0;
    int markers_checked = 0;
    int gaps_checked = 0;
    int reads_checked = 0;
    int errors_checked = 0;
    longint accepted_starts = 0;

    function new();
      for (int s = 0; s < 4; s++) slices[s] = new(s);
      index_credit = new("index link");
      scratch = new(0);
      crossing_register = new(ORBIT_CROSSINGS - 1);
      orbit_register = new(32'hFFFF_FFFF);
      start_errors = new(0);
      orbit_errors = new(0);
      gaps = new(0);
      reset(0);
    endfunction

    function void reset(longint cycle);
      epoch = cycle;
      now = cycle;
      bx_of.delete();
      orbit_of.delete();
      open_of.delete();
      have_start = 0;
      bx = ORBIT_CROSSINGS - 1;
      orbit = 32'hFFFF_FFFF;
      foreach (owner[a]) owner[a] = -1;
      stored = 0;
      position = 0;
      marker_sent = 0;
      marker_second = 0;
      gap_pending = 0;
      resume_marker = 0;
      store_open = 0;
      marker_orbit = -1;
      skipped = 0;
      index_credit.reset(cycle);
      scratch.reset_at(cycle, 0);
      crossing_register.reset_at(cycle, ORBIT_CROSSINGS - 1);
      orbit_register.reset_at(cycle, 32'hFFFF_FFFF);
      start_errors.reset_at(cycle, 0);
      orbit_errors.reset_at(cycle, 0);
      gaps.reset_at(cycle, 0);
      foreach (slices[s]) slices[s].reset(cycle);
    endfunction

    function int crossings();
      return bx_of.size();
    endfunction

    // Trigger inputs of one cycle, as the unit samples them
    function void take_inputs(longint cycle, bit start, bit orbit_start, bit [3:0] valid, bit [3:0] last,
                              bit [3:0][255:0] data);
      bit accepted;
      now = cycle;
      accepted = 0;
      if (start) begin
        if (have_start && cycle - last_start < START_SPACING) begin
          start_errors.add(cycle, EVENT_COUNT, 0);
        end else begin
          accepted = 1;
          have_start = 1;
          last_start = cycle;
          accepted_starts++;
          if (orbit_start) begin
            if (bx != ORBIT_CROSSINGS - 1) orbit_errors.add(cycle, EVENT_COUNT, 0);
            bx = 0;
            orbit++;
          end else if (bx == ORBIT_CROSSINGS - 1) begin
            bx = 0;
            orbit++;
          end else begin
            bx++;
          end
          crossing_register.add(cycle, EVENT_SET, bx);
          orbit_register.add(cycle, EVENT_SET, orbit);
          bx_of.push_back(bx);
          orbit_of.push_back(orbit);
          open_of.push_back(cycle);
          if (verbose) $display("cycle %0d: start of crossing %0d, bx %0d orbit %0d", cycle, open_of.size() - 1, bx, orbit);
        end
      end
      foreach (slices[s])
        slices[s].take_inputs(cycle, accepted, bx_of.size() - 1, bx, orbit, valid[s], last[s], data[s]);
    endfunction

    function void advance(longint cycle);
      now = cycle;
      foreach (slices[s]) slices[s].advance(cycle);
    endfunction

    function void link_beat(int s, longint cycle, bit last, bit [127:0] data);
      slices[s].link_beat(cycle, last, data);
    endfunction

    // Index writes up to cycle t, with the reader moved on where the writer overtakes it
    // An entry read before the write cycle of the store at T still leaves, as late as T + STORE_OVERLAP, and the
    // reader had moved past it when the store was judged. We cannot tell from the beats before it whether such a
    // read was made, so we judge the store once those cycles have passed, or at an earlier control beat, which
    // leaves only with no entry in flight. Beats up to cycle t are taken to be seen.
    function void apply_stores(longint t);
      if (store_open && t >= store_time + STORE_OVERLAP) judge_store();
      while (stored + 1 < open_of.size() && open_of[stored + 1] + STORE_DELAY <= t) begin
        int address;
        if (store_open) judge_store();
        address = bx_of[stored];
        store_open = 1;
        store_time = open_of[stored + 1] + STORE_DELAY;
        store_crossing = stored;
        store_previous = owner[address];
        owner[address] = stored;
        stored++;
        if (t >= store_time + STORE_OVERLAP) judge_store();
      end
    endfunction

    function void judge_store();
      store_open = 0;
      if (store_previous < 0 || position > store_previous) return;
      if (verbose)
        $display("cycle %0d: index write of crossing %0d (bx %0d) overtakes the reader at crossing %0d", store_time,
                 store_crossing, bx_of[store_crossing], position);
      skipped += store_previous + 1 - position;
      position = store_previous + 1;
      gap_pending = 1;
      marker_sent = 0;
    endfunction

    function int bx_at(int i);
      if (i < bx_of.size()) return bx_of[i];
      return (i == 0) ? 0 : -1;
    endfunction

    function int unsigned orbit_at(int i);
      if (i < orbit_of.size()) return orbit_of[i];
      return 0;
    endfunction

    function void idx_beat(longint cycle, bit last, bit [31:0] data);
      bit [31:0] want;
      bit want_last;
      now = cycle;
      apply_stores(cycle - 1);
      if (store_open && !marker_second && data[4:0] == CONTROL_CODE) judge_store();
      index_credit.beat(cycle);
      if (verbose) $display("index link cycle %0d: %s (next crossing %0d, %0d stored, %0d credits)", cycle,
                            describe_index_beat(data, last), position, stored, index_credit.count);

      // The marker owed after a gap beat goes ahead of any later gap beat, once the link has held two credits.
      if (marker_second) begin
        want = orbit_at(position);
        want_last = 1;
        marker_second = 0;
        marker_sent = 1;
        resume_marker = 0;
        marker_orbit = orbit_at(position);
        markers_checked++;
      end else if (resume_marker && index_credit.held_pair) begin
        want = {24'd0, 3'd1, CONTROL_CODE};
        want_last = 0;
        marker_second = 1;
      end else if (gap_pending) begin
        want = {12'((skipped > GAP_LIMIT) ? GAP_LIMIT : skipped), 12'(bx_at(position)), 3'd2, CONTROL_CODE};
        want_last = 0;
        gap_pending = 0;
        resume_marker = orbit_at(position) != marker_orbit;
        skipped = 0;
        gaps.add(cycle, EVENT_COUNT, 0);
        gaps_checked++;
      end else if (resume_marker || (bx_at(position) == 0 && !marker_sent)) begin
        want = {24'd0, 3'd1, CONTROL_CODE};
        want_last = 0;
        marker_second = 1;
      end else if (position < stored) begin
        if (last) fail($sformatf("index link cycle %0d: last on the entry of crossing %0d", cycle, position));
        if (data[4:0] == CONTROL_CODE) begin
          fail($sformatf("index link cycle %0d: %s where the entry of crossing %0d (bx %0d orbit %0d) is due",
                         cycle, describe_index_beat(data, last), position, bx_of[position], orbit_of[position]));
        end else begin
          foreach (slices[s]) slices[s].check_entry_byte(position, data[8*s +: 8]);
          entries_checked++;
        end
        position++;
        marker_sent = 0;
        return;
      end else begin
        fail($sformatf("index link cycle %0d: %s while no entry is stored (next crossing %0d, %0d stored)",
                       cycle, describe_index_beat(data, last), position, stored));
        return;
      end
      if (data != want || last != want_last)
        fail($sformatf("index link cycle %0d: %s, expected %s (next crossing %0d)", cycle,
                       describe_index_beat(data, last), describe_index_beat(want, want_last), position));
    endfunction

    // Cycle since which the reader has had a stored entry to send, or a far future one
    function longint index_waiting_since(longint t);
      longint never;
      never = 64'sh3FFF_FFFF_FFFF_FFFF;
      apply_stores(t);
      if (position >= stored) return never;
      // An orbit marker leaves only with two credits in hand, since its beats go back to back.
      if ((resume_marker || (gap_pending == 0 && bx_at(position) == 0 && !marker_sent)) && index_credit.count < 2)
        return never;
      return open_of[position + 1] + STORE_DELAY;
    endfunction

    function bit index_caught_up(longint t);
      apply_stores(t);
      return position == stored && !gap_pending && !resume_marker && !marker_second;
    endfunction

    // Registers
    function bit mapped(int node, int number);
      if (node == 0) return number < TOP_REGISTERS;
      if (node <= 4) return number < SLICE_REGISTERS;
      return 0;
    endfunction

    function bit writable(int node, int number);
      if (!mapped(node, number) || number == REG_ID) return 0;
      if (node == 0) return number != REG_CROSSING && number != REG_ORBIT;
      return number != REG_BUFFER_FILL && number != REG_PT_ZERO_RULE;
    endfunction

    function credit_c credit_of(int node, int number);
      if (node == 0 && number == REG_IDX_CREDITS) return index_credit;
      if (node >= 1 && node <= 4 && number == REG_LINK_CREDITS) return slices[node - 1].credit;
      return null;
    endfunction

    function history_c history_of(int node, int number);
      if (node == 0) begin
        case (number)
          REG_SCRATCH: return scratch;
          REG_IDX_CREDITS: return index_credit.value;
          REG_CROSSING: return crossing_register;
          REG_ORBIT: return orbit_register;
          REG_START_ERRORS: return start_errors;
          REG_ORBIT_ERRORS: return orbit_errors;
          REG_IDX_GAPS: return gaps;
          default: return null;
        endcase
      end
      if (node > 4) return null;
      case (number)
        REG_SCRATCH: return slices[node - 1].scratch;
        REG_LINK_CREDITS: return slices[node - 1].credit.value;
        REG_LOST: return slices[node - 1].lost;
        REG_TRUNCATED: return slices[node - 1].truncated;
        REG_STRAY_BEATS: return slices[node - 1].stray;
        REG_MALFORMED: return slices[node - 1].malformed;
        default: return null;
      endcase
    endfunction

    // Effect of a write answered without an error in cycle t
    function void host_write(bit [7:0] address, bit [31:0] data, longint t);
      int node;
      int number;
      history_c h;
      node = address[7:5];
      number = address[4:0];
      if (!writable(node, number) || credit_of(node, number) != null) return;
      h = history_of(node, number);
      if (h != null) h.add(t, HOST_SET, data);
    endfunction

    function string register_name(int node, int number);
      string top_names[8] = '{"ID", "SCRATCH", "IDX_CREDITS", "CROSSING", "ORBIT", "START_ERRORS", "ORBIT_ERRORS",
                              "IDX_GAPS"};
      string slice_names[9] = '{"ID", "SCRATCH", "LINK_CREDITS", "BUFFER_FILL", "LOST", "TRUNCATED",
                                "STRAY_BEATS", "MALFORMED", "PT_ZERO_RULE"};
      if (!mapped(node, number)) return $sformatf("unmapped node %0d register 0x%02h", node, number);
      if (node == 0) return $sformatf("top %s", top_names[number]);
      return $sformatf("slice %0d %s", node - 1, slice_names[number]);
    endfunction

    // A read taken in core cycle t0 and answered in t1
    function void check_read(bit [7:0] address, longint t0, longint t1, bit error, bit [31:0] data);
      int node;
      int number;
      bit [31:0] values[$];
      history_c h;
      bit found;
      string text;
      node = address[7:5];
      number = address[4:0];
      if (!mapped(node, number)) begin
        if (!error) fail($sformatf("read of %s answered without an error", register_name(node, number)));
        else errors_checked++;
        return;
      end
      if (error) begin
        fail($sformatf("read of %s in cycles %0d to %0d answered with an error", register_name(node, number), t0, t1));
        return;
      end
      reads_checked++;
      if (number == REG_ID) begin
        values.push_back(node == 0 ? UNIT_ID : SLICE_ID);
      end else if (node > 0 && number == REG_PT_ZERO_RULE) begin
        values.push_back(0);
      end else if (node > 0 && number == REG_BUFFER_FILL) begin
        longint low;
        longint high;
        slices[node - 1].fill_range(t0, t1, low, high);
        if (data > high || data < low)
          fail($sformatf("read of %s in cycles %0d to %0d gives %0d, expected %0d to %0d",
                         register_name(node, number), t0, t1, data, low, high));
        return;
      end else begin
        h = history_of(node, number);
        h.window(t0, t1, (credit_of(node, number) != null) ? CREDIT_LAG : REGISTER_LAG, values);
      end
      found = 0;
      foreach (values[i]) if (values[i] == data) found = 1;
      if (!found) begin
        text = "";
        foreach (values[i]) text = {text, $sformatf(" 0x%0h", values[i])};
        fail($sformatf("read of %s in cycles %0d to %0d gives 0x%0h, expected one of%s",
                       register_name(node, number), t0, t1, data, text));
      end
    endfunction

    function bit quiet(longint t);
      foreach (slices[s]) if (!slices[s].quiet()) return 0;
      return index_caught_up(t);
    endfunction
  endclass

endpackage
