ECO revision of the scouting stream unit: the pT-zero rule.
While bit 0 of a slice's PT_ZERO_RULE register is set, a valid slot whose pT
field (bits 15:0) is zero also counts as empty. The register resets to 0.
RTL of the slice, reference model and testbench (run +test=pt_zero, which
ends with the switches inside records that +test=pt_zero_switch runs alone),
applied with patch -p1 to a copy of rtl/, tb/, model/ and designs/ by make
eco-rtl.

diff -ruN a/designs/scout_slice.json b/designs/scout_slice.json
--- a/designs/scout_slice.json
+++ b/designs/scout_slice.json
@@ -70,7 +70,8 @@
       "+test=reset_traffic +seed=8",
       "+test=reset_sweep +seed=9",
       "+test=random_traffic +seed=10",
-      "+test=random_traffic +seed=11"
+      "+test=random_traffic +seed=11",
+      "+test=pt_zero +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/designs/scout_unit.json b/designs/scout_unit.json
--- a/designs/scout_unit.json
+++ b/designs/scout_unit.json
@@ -80,7 +80,8 @@
       "+test=reset_traffic +seed=8",
       "+test=reset_sweep +seed=9",
       "+test=random_traffic +seed=10",
-      "+test=random_traffic +seed=11"
+      "+test=random_traffic +seed=11",
+      "+test=pt_zero +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/scout_model_pkg.sv b/model/scout_model_pkg.sv
--- a/model/scout_model_pkg.sv
+++ b/model/scout_model_pkg.sv
@@ -53,6 +53,10 @@
   localparam int CREDIT_LAG = 4;
   localparam int HISTORY = 8192;
 
+  // Ring latency of a PT_ZERO_RULE write, exact in cycles
+  localparam int RULE_FIRST = 3;
+  localparam int RULE_HOP = 2;
+
   // Kinds of register events
   localparam int HOST_SET = 0;
   localparam int EVENT_SET = 1;
@@ -310,6 +314,8 @@
     int outcome = 0;
     int count = 0;
     bit [2:0] flags = 0;
+    int left_out = 0;
+    bit [1:0] rules_seen = 0;
 
     function new(int crossing, int bx, int unsigned orbit, longint cycle, bit measured);
       this.crossing = crossing;
@@ -321,13 +327,20 @@
       partial = '0;
     endfunction
 
-    function void add_beat(longint cycle, bit [255:0] data);
+    // A beat kept under the given pT-zero rule; returns its valid slots with a zero pT
+    function int add_beat(longint cycle, bit [255:0] data, bit pt_zero_rule);
+      int zero_pt;
+      zero_pt = 0;
       if (kept == RECORD_BEATS) begin
         overlong = 1;
-        return;
+        return 0;
       end
       for (int j = 0; j < 4; j++) begin
-        if (data[64*j + 63]) begin
+        if (data[64*j + 63] && data[64*j +: 16] == 16'd0) begin
+          zero_pt++;
+          if (pt_zero_rule) left_out++;
+        end
+        if (data[64*j + 63] && !(pt_zero_rule && data[64*j +: 16] == 16'd0)) begin
           mask[4*kept + j] = 1;
           objects++;
           partial[64*partial_count +: 64] = data[64*j +: 64];
@@ -340,8 +353,10 @@
         end
       end
       kept++;
+      rules_seen[pt_zero_rule] = 1;
       beat_cycle.push_back(cycle);
       beat_objects.push_back(objects);
+      return zero_pt;
     endfunction
 
     function void finish(longint cycle, bit by_start);
@@ -400,6 +415,14 @@
     history_c truncated;
     history_c stray;
     history_c malformed;
+    history_c pt_zero_register;
+    bit pt_zero_rule = 0;
+    longint rule_from[$];
+    bit rule_value[$];
+    longint zero_pt_objects = 0;
+    longint zero_pt_left_out = 0;
+    int emptied_by_rule = 0;
+    int split_records = 0;
     int packets_checked = 0;
     int records_checked = 0;
     int runs_checked = 0;
@@ -417,6 +440,7 @@
       truncated = new(0);
       stray = new(0);
       malformed = new(0);
+      pt_zero_register = new(0);
     endfunction
 
     function void reset(longint cycle);
@@ -438,6 +462,10 @@
       truncated.reset_at(cycle, 0);
       stray.reset_at(cycle, 0);
       malformed.reset_at(cycle, 0);
+      pt_zero_register.reset_at(cycle, 0);
+      pt_zero_rule = 0;
+      rule_from.delete();
+      rule_value.delete();
     endfunction
 
     function string tag();
@@ -455,9 +483,21 @@
       return sent_history[t % HISTORY];
     endfunction
 
+    // The beat of cycle first and every later beat are classified under the new value. The node
+    // itself holds the new value from the next cycle on, which is when a read can see it.
+    function void schedule_rule(longint first, bit value);
+      rule_from.push_back(first);
+      rule_value.push_back(value);
+      pt_zero_register.add(first + 1, HOST_SET, {31'd0, value});
+    endfunction
+
     // Trigger inputs of one cycle
     function void take_inputs(longint cycle, bit accepted, int crossing, int bx, int unsigned orbit,
                               bit valid, bit last, bit [255:0] data);
+      while (rule_from.size() > 0 && rule_from[0] <= cycle) begin
+        void'(rule_from.pop_front());
+        pt_zero_rule = rule_value.pop_front();
+      end
       if (accepted) begin
         if (open_record != null) finish_record(cycle, 1);
         open_record = new(crossing, bx, orbit, cycle, measuring);
@@ -467,7 +507,10 @@
         if (open_record == null) begin
           stray.add(cycle, EVENT_COUNT, 0);
         end else begin
-          open_record.add_beat(cycle, data);
+          int zero_pt;
+          zero_pt = open_record.add_beat(cycle, data, pt_zero_rule);
+          if (pt_zero_rule) zero_pt_left_out += zero_pt;
+          else zero_pt_objects += zero_pt;
           if (last) finish_record(cycle, 0);
         end
       end
@@ -475,6 +518,7 @@
 
     function void finish_record(longint cycle, bit by_start);
       open_record.finish(cycle, by_start);
+      if (open_record.rules_seen == 2'b11) split_records++;
       if (open_record.overlong || open_record.unterminated) malformed.add(cycle, EVENT_COUNT, 0);
       open_record = null;
     endfunction
@@ -549,6 +593,7 @@
       r.outcome = outcome;
       if (outcome == STORED && r.empty()) begin
         r.flags = 3'b100;
+        if (r.left_out > 0) emptied_by_rule++;
         if (run_open && r.bx != 0) begin
           run_length++;
           r.count = 0;
@@ -969,7 +1014,7 @@
     function bit writable(int node, int number);
       if (!mapped(node, number) || number == REG_ID) return 0;
       if (node == 0) return number != REG_CROSSING && number != REG_ORBIT;
-      return number != REG_BUFFER_FILL && number != REG_PT_ZERO_RULE;
+      return number != REG_BUFFER_FILL;
     endfunction
 
     function credit_c credit_of(int node, int number);
@@ -999,11 +1044,23 @@
         REG_TRUNCATED: return slices[node - 1].truncated;
         REG_STRAY_BEATS: return slices[node - 1].stray;
         REG_MALFORMED: return slices[node - 1].malformed;
+        REG_PT_ZERO_RULE: return slices[node - 1].pt_zero_register;
         default: return null;
       endcase
     endfunction
 
-    // Effect of a write answered without an error in cycle t
+    // Write to PT_ZERO_RULE taken on a ring_clk edge, where t is the cycle of the beat at the pins on
+    // the first core_clk edge after that edge. Slice 0 classifies the beat of cycle t + RULE_FIRST under
+    // the new value, and each slice further along the ring takes the frame RULE_HOP cycles later.
+    function void rule_write(bit [7:0] address, bit [31:0] data, longint t);
+      int node;
+      node = address[7:5];
+      if (node < 1 || node > 4 || address[4:0] != REG_PT_ZERO_RULE) return;
+      slices[node - 1].schedule_rule(t + RULE_FIRST + RULE_HOP * (node - 1), data[0]);
+    endfunction
+
+    // Effect of a write answered without an error in cycle t. PT_ZERO_RULE has taken effect already,
+    // from the cycle that rule_write gave it.
     function void host_write(bit [7:0] address, bit [31:0] data, longint t);
       int node;
       int number;
@@ -1011,6 +1068,7 @@
       node = address[7:5];
       number = address[4:0];
       if (!writable(node, number) || credit_of(node, number) != null) return;
+      if (node > 0 && number == REG_PT_ZERO_RULE) return;
       h = history_of(node, number);
       if (h != null) h.add(t, HOST_SET, data);
     endfunction
@@ -1047,8 +1105,6 @@
       reads_checked++;
       if (number == REG_ID) begin
         values.push_back(node == 0 ? UNIT_ID : SLICE_ID);
-      end else if (node > 0 && number == REG_PT_ZERO_RULE) begin
-        values.push_back(0);
       end else if (node > 0 && number == REG_BUFFER_FILL) begin
         longint low;
         longint high;
diff -ruN a/rtl/scout_classify.sv b/rtl/scout_classify.sv
--- a/rtl/scout_classify.sv
+++ b/rtl/scout_classify.sv
@@ -1,8 +1,9 @@
 // Slot classification S1 and the record's mask and object count. Each slot of
-// an accepted beat is marked occupied in slot_occupied, and the next stage adds
-// the four marks to the record's mask at the beat's position and their sum to
-// its object count. When the record ends, its totals with the S1 beat included
-// go out with rec_end.
+// an accepted beat is marked occupied in slot_occupied when its valid flag is
+// set and, while the pT-zero rule is on, its pT field is not zero. The next
+// stage adds the four marks to the record's mask at the beat's position and
+// their sum to its object count. When the record ends, its totals with the S1
+// beat included go out with rec_end.
 module scout_classify (
   input  logic         core_clk,
   input  logic         rst_n,
@@ -13,6 +14,7 @@
   input  logic [4:0]   s1_index,
   input  logic         record_done,
   input  logic [1:0]   end_flags,
+  input  logic         pt_zero_rule,
   output logic [3:0]   slot_occupied,
   output logic [255:0] s1_data,
   output logic         rec_end,
@@ -38,7 +40,8 @@
       slot_occupied <= 4'b0000;
     else
       for (int slot = 0; slot < 4; slot++)
-        slot_occupied[slot] <= beat_accept && s0_data[64 * slot + 63];
+        slot_occupied[slot] <= beat_accept && s0_data[64 * slot + 63]
+                               && !(pt_zero_rule && s0_data[64 * slot +: 16] == 16'd0);
   end
 
   always_ff @(posedge core_clk)
diff -ruN a/rtl/scout_slice.sv b/rtl/scout_slice.sv
--- a/rtl/scout_slice.sv
+++ b/rtl/scout_slice.sv
@@ -57,6 +57,7 @@
   logic [9:0]   buffer_fill;
   logic         truncated_event;
   logic         lost_event;
+  logic         pt_zero_rule;
 
   // Reset distribution
   always_ff @(posedge core_clk) begin
@@ -76,6 +77,7 @@
     .in_start        (in_start),
     .in_bx           (in_bx),
     .in_orbit        (in_orbit),
+    .pt_zero_rule    (pt_zero_rule),
     .rec_start       (rec_start),
     .rec_bx          (rec_bx),
     .rec_orbit       (rec_orbit),
@@ -149,7 +151,8 @@
     .stray_beat      (stray_beat),
     .record_malformed(record_malformed),
     .credit_load     (credit_load),
-    .credit_value    (credit_value)
+    .credit_value    (credit_value),
+    .pt_zero_rule    (pt_zero_rule)
   );
 
 endmodule
diff -ruN a/rtl/scout_slice_front.sv b/rtl/scout_slice_front.sv
--- a/rtl/scout_slice_front.sv
+++ b/rtl/scout_slice_front.sv
@@ -9,6 +9,7 @@
   input  logic         in_start,
   input  logic [11:0]  in_bx,
   input  logic [31:0]  in_orbit,
+  input  logic         pt_zero_rule,
   output logic         rec_start,
   output logic [11:0]  rec_bx,
   output logic [31:0]  rec_orbit,
@@ -85,6 +86,7 @@
     .s1_index        (s1_index),
     .record_done     (record_done),
     .end_flags       (end_flags),
+    .pt_zero_rule    (pt_zero_rule),
     .slot_occupied   (slot_occupied),
     .s1_data         (s1_data),
     .rec_end         (rec_end),
diff -ruN a/rtl/scout_slice_node.sv b/rtl/scout_slice_node.sv
--- a/rtl/scout_slice_node.sv
+++ b/rtl/scout_slice_node.sv
@@ -3,7 +3,8 @@
 // frame, a write is registered with the frame as a strobe and applied in the
 // next cycle, and an unmapped register sets the frame's error. Every frame
 // leaves two cycles later with its node field less one, so the four slices are
-// identical and slice k serves node k+1.
+// identical and slice k serves node k+1. PT_ZERO_RULE is the exception: its
+// one bit is written and read back straight from the frame's input side.
 module scout_slice_node (
   input  logic        core_clk,
   input  logic        rst_n,
@@ -30,7 +31,8 @@
   input  logic        stray_beat,
   input  logic        record_malformed,
   output logic        credit_load,
-  output logic [7:0]  credit_value
+  output logic [7:0]  credit_value,
+  output logic        pt_zero_rule
 );
 
   localparam logic [31:0] SLICE_ID = 32'h5343_5301;
@@ -55,6 +57,8 @@
   logic        read;
   logic        write;
   logic        mapped;
+  logic        write_rule;
+  logic        read_rule;
   logic [31:0] frame_data;
   logic        write_scratch;
   logic        write_credits;
@@ -92,6 +96,8 @@
   assign read = hit && !ring_in_write;
   assign write = hit && ring_in_write;
   assign mapped = ring_in_reg <= REG_PT_ZERO_RULE;
+  assign write_rule = write && ring_in_reg == REG_PT_ZERO_RULE;
+  assign read_rule = read && ring_in_reg == REG_PT_ZERO_RULE;
 
   // Ring hop
   always_ff @(posedge core_clk) begin
@@ -108,7 +114,7 @@
     hop_write <= ring_in_write;
     hop_node <= ring_in_node == 3'd0 ? 3'd0 : ring_in_node - 3'd1;
     hop_reg <= ring_in_reg;
-    frame_data <= ring_in_data;
+    frame_data <= ring_in_data | {31'd0, read_rule && pt_zero_rule};
     hop_done <= ring_in_done || hit;
     hop_error <= ring_in_error || (hit && !mapped);
     read_id <= read && ring_in_reg == REG_ID;
@@ -129,8 +135,7 @@
 
   // Read merge
   // The back end's status is copied into this node every cycle, so that the
-  // output side of the hop sees local registers alone. PT_ZERO_RULE is mapped
-  // and reads as zero in this revision, so it has no select.
+  // output side of the hop sees local registers alone.
   always_ff @(posedge core_clk) begin
     status_credit_count <= credit_count;
     status_credit_enabled <= credit_enabled;
@@ -214,6 +219,17 @@
     .count     (malformed_count)
   );
 
+  // pT-zero rule
+  // The enable is a single flop written from the incoming frame, with no
+  // strobe register, and its read value goes into the frame data on the input
+  // side, so the rule adds no other register to the node.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n)
+      pt_zero_rule <= 1'b0;
+    else if (write_rule)
+      pt_zero_rule <= ring_in_data[0];
+  end
+
   // Link credits
   assign credit_load = write_credits;
   assign credit_value = frame_data[7:0];
diff -ruN a/tb/scout_unit_tb.sv b/tb/scout_unit_tb.sv
--- a/tb/scout_unit_tb.sv
+++ b/tb/scout_unit_tb.sv
@@ -118,6 +118,11 @@
   scout_model model;
   int error_limit = 10;
   bit noisy_idle = 0;
+  int zero_pt_percent = 10;
+  int single_bit_percent = 0;
+  bit [3:0] rule_state = '0;
+  longint switch_first[4] = '{default: 0};
+  int switch_cases = 0;
   bit finished = 0;
   realtime time_limit = 1.0e6;
 
@@ -239,6 +244,14 @@
   int ring_commands = 0;
   logic ready_seen = 0;
 
+  // Writes of PT_ZERO_RULE
+  bit rule_pending = 0;
+  realtime rule_take_time = 0.0;
+  bit [7:0] rule_address = '0;
+  bit [31:0] rule_data = '0;
+  longint rule_take_cycle = 0;
+  event rule_taken;
+
   // Sweep outcomes
   int sweep_points = 0;
   int sweep_errors = 0;
@@ -755,9 +768,26 @@
       ring_commands++;
       c = model.credit_of(ring_cmd_addr[7:5], ring_cmd_addr[4:0]);
       if (ring_cmd_write && c != null) c.load_begin();
+      if (ring_cmd_write && ring_cmd_addr[4:0] == REG_PT_ZERO_RULE) begin
+        rule_pending = 1;
+        rule_take_time = t + 0.05;
+        rule_address = ring_cmd_addr;
+        rule_data = ring_cmd_wdata;
+      end
     end
   endfunction
 
+  // First core edge after the ring edge that took a PT_ZERO_RULE write
+  // A core edge at the same instant as the ring edge still samples the request low, so it does not count.
+  always @(posedge core_clk) begin
+    if (rule_pending && $realtime > rule_take_time + 0.0005) begin
+      rule_pending = 0;
+      rule_take_cycle = cycle;
+      if (!core_held && core_fall_time < rule_take_time) model.rule_write(rule_address, rule_data, cycle);
+      -> rule_taken;
+    end
+  end
+
   // One command: presented until taken, then answered or dropped
   task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit answered);
     host_write = write;
@@ -867,7 +897,8 @@
     bit [63:0] o;
     o = rng.wide();
     o[63] = 1;
-    if (rng.chance(10)) o[15:0] = '0;
+    if (rng.chance(zero_pt_percent)) o[15:0] = '0;
+    else if (single_bit_percent > 0 && rng.chance(single_bit_percent)) o[15:0] = 16'(1 << rng.range(0, 15));
     return o;
   endfunction
 
@@ -1085,6 +1116,8 @@
       "reset_traffic": test_reset_traffic();
       "reset_sweep": test_reset_sweep();
       "random_traffic": test_random();
+      "pt_zero": test_pt_zero();
+      "pt_zero_switch": test_pt_zero_switch();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -1769,7 +1802,7 @@
     end
     for (int r = REG_START_ERRORS; r <= REG_IDX_GAPS; r++) ring_write(address_of(0, r), rng.next());
     for (int n = 1; n <= 4; n++)
-      for (int r = REG_LOST; r <= REG_MALFORMED; r++) ring_write(address_of(n, r), rng.next());
+      for (int r = REG_LOST; r <= REG_PT_ZERO_RULE; r++) ring_write(address_of(n, r), rng.next());
     for (int n = 0; n <= 4; n++) ring_write(address_of(n, REG_SCRATCH), rng.next());
     read_all_registers();
 
@@ -1780,7 +1813,6 @@
     for (int n = 1; n <= 4; n++) begin
       ring_write(address_of(n, REG_ID), rng.next());
       ring_write(address_of(n, REG_BUFFER_FILL), rng.next());
-      ring_write(address_of(n, REG_PT_ZERO_RULE), rng.next());
     end
     read_all_registers();
 
@@ -2159,4 +2191,285 @@
     expect_at_least("packets", packets_checked(), 30);
   endtask
 
+  // pT-zero rule
+
+  // Enables set between traffic phases
+  task automatic set_pt_zero_rule(bit [3:0] enables);
+    wait_frames();
+    wait_cycles(10);
+    for (int k = 0; k < 4; k++) ring_write(address_of(k + 1, REG_PT_ZERO_RULE), (rng.next() & ~32'd1) | 32'(enables[k]));
+    for (int k = 0; k < 4; k++) ring_read(address_of(k + 1, REG_PT_ZERO_RULE));
+  endtask
+
+  // Records whose every object has a zero pT: compact ones, then unterminated and overlong ones
+  task automatic push_zero_pt_records();
+    frame_t block[$];
+    int percent;
+    percent = zero_pt_percent;
+    zero_pt_percent = 100;
+    for (int c = 0; c < 4; c++) push_objects(rng.range(1, 8), rng.range(1, 8), 0, rng.range(1, 40), next_spacing());
+    block_of(block, 27);
+    put_start(block, 0, -1);
+    put_record(block, 0, 0, 3, 2, 0);
+    put_record(block, 0, 1, 2, 4, 1);
+    put_record(block, 0, 2, 1, 1, 1);
+    push_block(block);
+    block_of(block, 26);
+    put_start(block, 0, -1);
+    put_record(block, 0, 3, 25, 1, 1);
+    push_block(block);
+    zero_pt_percent = percent;
+  endtask
+
+  task automatic pt_zero_traffic(int crossings);
+    push_zero_pt_records();
+    for (int c = 0; c < crossings; c++) push_random(60, 15, next_spacing());
+    push_zero_pt_records();
+    push_flush();
+    drain(4000);
+  endtask
+
+  function automatic void report_pt_zero(string phase);
+    longint kept;
+    longint left_out;
+    int emptied;
+    kept = 0;
+    left_out = 0;
+    emptied = 0;
+    foreach (model.slices[s]) begin
+      kept += model.slices[s].zero_pt_objects;
+      left_out += model.slices[s].zero_pt_left_out;
+      emptied += model.slices[s].emptied_by_rule;
+    end
+    $display("%s: %0d zero-pT slots kept as objects, %0d left out, %0d crossings empty by the rule, %0d packets checked",
+             phase, kept, left_out, emptied, packets_checked());
+  endfunction
+
+  // The rule off after reset, on in two slices and then in all four, off again, and cleared by a core reset
+  // but not by a ring reset, with many valid slots of zero pT in every phase. The sign-off bench takes
+  // twelve runs at most, so this run also carries the switches inside records.
+  task automatic test_pt_zero();
+    time_limit = 400000.0;
+    zero_pt_percent = 40;
+    single_bit_percent = 20;
+    start_unit(1);
+    for (int k = 0; k < 4; k++) ring_read(address_of(k + 1, REG_PT_ZERO_RULE));
+
+    pt_zero_traffic(20);
+    report_pt_zero("rule off");
+    set_pt_zero_rule(4'b0101);
+    pt_zero_traffic(20);
+    report_pt_zero("rule on in slices 0 and 2");
+    set_pt_zero_rule(4'b1111);
+    pt_zero_traffic(20);
+    report_pt_zero("rule on");
+    set_pt_zero_rule(4'b0000);
+    pt_zero_traffic(10);
+    report_pt_zero("rule off again");
+
+    // a ring reset leaves the rule as it is
+    set_pt_zero_rule(4'b0110);
+    ring_reset_assert();
+    #(40.0 + 0.29);
+    ring_reset_release();
+    @(negedge ring_clk);
+    for (int k = 0; k < 4; k++) ring_read(address_of(k + 1, REG_PT_ZERO_RULE));
+    pt_zero_traffic(10);
+
+    // a core reset in mid-traffic turns it off
+    set_pt_zero_rule(4'b1111);
+    fork
+      traffic(30, 60);
+    join_none
+    wait_cycles(rng.range(100, 300));
+    core_reset_assert();
+    #(40.0 + 0.13);
+    @(negedge ring_clk);
+    core_release_aligned();
+    @(negedge ring_clk);
+    for (int k = 0; k < 4; k++) ring_read(address_of(k + 1, REG_PT_ZERO_RULE));
+    load_credits();
+    pt_zero_traffic(10);
+    report_pt_zero("after the core reset");
+    read_all_registers();
+
+    foreach (model.slices[s]) begin
+      expect_at_least($sformatf("slice %0d zero-pT slots kept as objects", s), model.slices[s].zero_pt_objects, 40);
+      expect_at_least($sformatf("slice %0d zero-pT slots left out", s), model.slices[s].zero_pt_left_out, 40);
+      expect_at_least($sformatf("slice %0d crossings empty by the rule", s), model.slices[s].emptied_by_rule, 3);
+    end
+    expect_at_least("packets", packets_checked(), 300);
+    expect_at_least("index entries", model.entries_checked, 100);
+
+    // switches inside records
+    zero_pt_percent = 40;
+    single_bit_percent = 0;
+    pt_zero_switches();
+  endtask
+
+  // pT-zero rule switched inside records
+
+  // Beat of a switched record with at least one valid slot of zero pT, and no object when sparse
+  function automatic bit [255:0] switch_beat(bit sparse);
+    bit [255:0] beat;
+    for (int j = 0; j < 4; j++) begin
+      bit [63:0] o;
+      int kind;
+      o = rng.wide();
+      kind = rng.range(sparse ? 1 : 0, 2);
+      o[63] = kind != 2;
+      if (kind == 1) o[15:0] = '0;
+      else if (o[15:0] == '0) o[0] = 1;
+      beat[64*j +: 64] = o;
+    end
+    beat[64 * rng.range(0, 3) +: 64] = {1'b1, 47'(rng.wide()), 16'd0};
+    return beat;
+  endfunction
+
+  function automatic void put_switch_beat(ref frame_t block[$], input int at, input int s, input bit last,
+                                          input bit sparse);
+    block[at].valid[s] = 1;
+    block[at].data[s] = switch_beat(sparse);
+    block[at].last[s] = last;
+  endfunction
+
+  // Short records in the slices whose rule stays as it is
+  function automatic void put_others(ref frame_t block[$], input int at, input bit [3:0] targets);
+    for (int s = 0; s < 4; s++)
+      if (!targets[s]) put_record(block, at, s, rng.range(1, 3), rng.range(0, 4), 1);
+  endfunction
+
+  // Beats from position - 1 to the end of slice k's record, pushed on the first core edge after the
+  // write was taken, so that beat position lands on the first cycle of the new rule
+  task automatic push_switch_tail(int k, int beats, int position, bit open, bit [3:0] targets, bit sparse);
+    frame_t block[$];
+    longint first;
+    int from;
+    int at;
+    if (frames.size() != 0) fail($sformatf("cycle %0d: %0d frames still queued at the rule write", cycle, frames.size()));
+    first = rule_take_cycle + RULE_FIRST + RULE_HOP * k;
+    from = (position > 0) ? position - 1 : 0;
+    at = int'(first - rule_take_cycle) - 1 - (position - from);
+    block_of(block, at + beats - from);
+    if (open) begin
+      put_start(block, at, -1);
+      put_others(block, at, targets);
+    end
+    for (int b = from; b < beats; b++) put_switch_beat(block, at + b - from, k, b == beats - 1, sparse);
+    push_block(block);
+    switch_first[k] = first;
+  endtask
+
+  // One record in each slice of targets, switched to value at the given beat position by a write to
+  // each target slice in turn. Position 0 switches at the first beat and position beats just after
+  // the last one.
+  task automatic switch_case(bit [3:0] targets, int beats, int position, bit value);
+    frame_t block[$];
+    bit open;
+    bit sparse;
+
+    // rule at the old value, stream idle
+    wait_frames();
+    for (int k = 0; k < 4; k++)
+      if (targets[k] && rule_state[k] == value) begin
+        ring_write(address_of(k + 1, REG_PT_ZERO_RULE), 32'(!value));
+        rule_state[k] = !value;
+      end
+    wait_cycles(30);
+    sparse = beats == 1 && rng.chance(50);
+
+    // start and the beats ahead of the switch
+    open = 1;
+    if (position >= 2) begin
+      block_of(block, (position > 4) ? position : 4);
+      put_start(block, 0, -1);
+      put_others(block, 0, targets);
+      for (int k = 0; k < 4; k++)
+        if (targets[k])
+          for (int b = 0; b < position - 1; b++) put_switch_beat(block, b, k, 0, sparse);
+      push_block(block);
+      open = 0;
+    end
+
+    // write and the rest of the record, slice by slice
+    for (int k = 0; k < 4; k++) begin
+      if (!targets[k]) continue;
+      wait_frames();
+      fork
+        ring_write(address_of(k + 1, REG_PT_ZERO_RULE), (rng.next() & ~32'd1) | 32'(value));
+        begin
+          @(rule_taken);
+          push_switch_tail(k, beats, position, open, targets, sparse);
+        end
+      join
+      open = 0;
+      rule_state[k] = value;
+    end
+    wait_frames();
+    wait_cycles(4);
+    for (int k = 0; k < 4; k++)
+      if (targets[k]) check_switch(k, beats, position, value);
+    switch_cases++;
+  endtask
+
+  // The switch must fall between the beats on either side of position, as planned
+  function automatic void check_switch(int k, int beats, int position, bit value);
+    record_c r;
+    r = model.slices[k].records[model.slices[k].records.size() - 1];
+    if (r.kept != beats
+        || (position > 0 && r.beat_cycle[position - 1] != switch_first[k] - 1)
+        || (position < beats && r.beat_cycle[position] != switch_first[k]))
+      fail($sformatf("slice %0d: record of %0d beats switched at beat %0d is not placed around cycle %0d (beats in cycles %p)",
+                     k, r.kept, position, switch_first[k], r.beat_cycle));
+    if (verbose)
+      $display("slice %0d: rule %0d from cycle %0d, at beat %0d of %0d", k, value, switch_first[k], position, beats);
+  endfunction
+
+  // Every beat position of short and full records, one-beat records on either side of the switch, in one
+  // slice and in several, each switched on and then off
+  task automatic pt_zero_switches();
+    int lengths[6] = '{1, 2, 3, 5, 12, 24};
+    bit [3:0] groups[4] = '{4'b1111, 4'b0101, 4'b1010, 4'b0110};
+    int lone;
+    wait_frames();
+    wait_cycles(20);
+    foreach (model.slices[k]) rule_state[k] = model.slices[k].pt_zero_rule;
+
+    lone = 0;
+    foreach (lengths[i])
+      for (int position = 0; position <= lengths[i]; position++)
+        for (int value = 1; value >= 0; value--) begin
+          switch_case(4'(1 << lone), lengths[i], position, value[0]);
+          lone = (lone + 1) % 4;
+        end
+    report_pt_zero("switched in one slice");
+
+    foreach (groups[g])
+      foreach (lengths[i]) begin
+        int position;
+        position = rng.range(0, lengths[i]);
+        switch_case(groups[g], lengths[i], position, 1);
+        switch_case(groups[g], lengths[i], lengths[i] - position, 0);
+      end
+    report_pt_zero("switched in several slices");
+
+    for (int c = 0; c < 10; c++) push_random(60, 15, next_spacing());
+    push_flush();
+    drain(4000);
+    for (int k = 0; k < 4; k++) ring_read(address_of(k + 1, REG_PT_ZERO_RULE));
+    read_all_registers();
+
+    expect_at_least("switch cases", switch_cases, 150);
+    foreach (model.slices[s])
+      expect_at_least($sformatf("slice %0d records with beats under both values", s), model.slices[s].split_records, 20);
+  endtask
+
+  task automatic test_pt_zero_switch();
+    time_limit = 400000.0;
+    zero_pt_percent = 40;
+    start_unit(1);
+    pt_zero_switches();
+    expect_at_least("packets", packets_checked(), 300);
+  endtask
+
 endmodule
