ECO revision of the scouting stream unit: the pT-zero rule.
While bit 0 of a slice's PT_ZERO_RULE register is set, a valid slot whose pT
field (bits 15:0) is zero also counts as empty. The register resets to 0.
RTL of the slice, reference model and testbench (run +test=pt_zero), applied
with patch -p1 to a copy of rtl/, tb/, model/ and designs/ by make eco-rtl.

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
@@ -79,7 +79,8 @@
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
@@ -310,6 +310,7 @@
     int outcome = 0;
     int count = 0;
     bit [2:0] flags = 0;
+    int left_out = 0;
 
     function new(int crossing, int bx, int unsigned orbit, longint cycle, bit measured);
       this.crossing = crossing;
@@ -321,13 +322,20 @@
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
@@ -342,6 +350,7 @@
       kept++;
       beat_cycle.push_back(cycle);
       beat_objects.push_back(objects);
+      return zero_pt;
     endfunction
 
     function void finish(longint cycle, bit by_start);
@@ -400,6 +409,11 @@
     history_c truncated;
     history_c stray;
     history_c malformed;
+    history_c pt_zero_register;
+    bit pt_zero_rule = 0;
+    longint zero_pt_objects = 0;
+    longint zero_pt_left_out = 0;
+    int emptied_by_rule = 0;
     int packets_checked = 0;
     int records_checked = 0;
     int runs_checked = 0;
@@ -417,6 +431,7 @@
       truncated = new(0);
       stray = new(0);
       malformed = new(0);
+      pt_zero_register = new(0);
     endfunction
 
     function void reset(longint cycle);
@@ -438,6 +453,8 @@
       truncated.reset_at(cycle, 0);
       stray.reset_at(cycle, 0);
       malformed.reset_at(cycle, 0);
+      pt_zero_register.reset_at(cycle, 0);
+      pt_zero_rule = 0;
     endfunction
 
     function string tag();
@@ -467,7 +484,10 @@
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
@@ -549,6 +569,7 @@
       r.outcome = outcome;
       if (outcome == STORED && r.empty()) begin
         r.flags = 3'b100;
+        if (r.left_out > 0) emptied_by_rule++;
         if (run_open && r.bx != 0) begin
           run_length++;
           r.count = 0;
@@ -960,7 +981,7 @@
     function bit writable(int node, int number);
       if (!mapped(node, number) || number == REG_ID) return 0;
       if (node == 0) return number != REG_CROSSING && number != REG_ORBIT;
-      return number != REG_BUFFER_FILL && number != REG_PT_ZERO_RULE;
+      return number != REG_BUFFER_FILL;
     endfunction
 
     function credit_c credit_of(int node, int number);
@@ -990,11 +1011,13 @@
         REG_TRUNCATED: return slices[node - 1].truncated;
         REG_STRAY_BEATS: return slices[node - 1].stray;
         REG_MALFORMED: return slices[node - 1].malformed;
+        REG_PT_ZERO_RULE: return slices[node - 1].pt_zero_register;
         default: return null;
       endcase
     endfunction
 
-    // Effect of a write answered without an error in cycle t
+    // Effect of a write answered without an error in cycle t. The bench changes the pT-zero rule only
+    // while no beat is on its way to the classifier, so the rule can take effect at the answer.
     function void host_write(bit [7:0] address, bit [31:0] data, longint t);
       int node;
       int number;
@@ -1002,6 +1025,10 @@
       node = address[7:5];
       number = address[4:0];
       if (!writable(node, number) || credit_of(node, number) != null) return;
+      if (node > 0 && number == REG_PT_ZERO_RULE) begin
+        data = {31'd0, data[0]};
+        slices[node - 1].pt_zero_rule = data[0];
+      end
       h = history_of(node, number);
       if (h != null) h.add(t, HOST_SET, data);
     endfunction
@@ -1038,8 +1065,6 @@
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
@@ -116,6 +116,8 @@
   scout_model model;
   int error_limit = 10;
   bit noisy_idle = 0;
+  int zero_pt_percent = 10;
+  int single_bit_percent = 0;
   bit finished = 0;
   realtime time_limit = 1.0e6;
 
@@ -625,7 +627,8 @@
     bit [63:0] o;
     o = rng.wide();
     o[63] = 1;
-    if (rng.chance(10)) o[15:0] = '0;
+    if (rng.chance(zero_pt_percent)) o[15:0] = '0;
+    else if (single_bit_percent > 0 && rng.chance(single_bit_percent)) o[15:0] = 16'(1 << rng.range(0, 15));
     return o;
   endfunction
 
@@ -800,6 +803,7 @@
       "reset_traffic": test_reset_traffic();
       "reset_sweep": test_reset_sweep();
       "random_traffic": test_random();
+      "pt_zero": test_pt_zero();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -1183,7 +1187,7 @@
     end
     for (int r = REG_START_ERRORS; r <= REG_IDX_GAPS; r++) ring_write(address_of(0, r), rng.next());
     for (int n = 1; n <= 4; n++)
-      for (int r = REG_LOST; r <= REG_MALFORMED; r++) ring_write(address_of(n, r), rng.next());
+      for (int r = REG_LOST; r <= REG_PT_ZERO_RULE; r++) ring_write(address_of(n, r), rng.next());
     for (int n = 0; n <= 4; n++) ring_write(address_of(n, REG_SCRATCH), rng.next());
     read_all_registers();
 
@@ -1194,7 +1198,6 @@
     for (int n = 1; n <= 4; n++) begin
       ring_write(address_of(n, REG_ID), rng.next());
       ring_write(address_of(n, REG_BUFFER_FILL), rng.next());
-      ring_write(address_of(n, REG_PT_ZERO_RULE), rng.next());
     end
     read_all_registers();
 
@@ -1573,4 +1576,114 @@
     expect_at_least("packets", packets_checked(), 30);
   endtask
 
+  // pT-zero rule
+
+  // The rule changes only while no beat is on its way to the classifier, so the model can apply it at the answer.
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
+  // but not by a ring reset, with many valid slots of zero pT in every phase
+  task automatic test_pt_zero();
+    time_limit = 200000.0;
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
+  endtask
+
 endmodule
