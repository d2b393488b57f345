diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,12 +81,12 @@
       "+test=bursts_short",
       "+test=reset_core",
       "+test=reset_reg",
-      "+test=reset_both",
       "+test=reset_full",
       "+test=reset_busy",
       "+test=stall_long",
       "+test=registers",
-      "+test=after_last"
+      "+test=after_last",
+      "+test=align_drop"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/charoite_qrd_tb.sv b/tb/charoite_qrd_tb.sv
--- a/tb/charoite_qrd_tb.sv
+++ b/tb/charoite_qrd_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
   localparam logic [11:0] ADDR_TONES_OUT = 12'h010;
   localparam logic [11:0] ADDR_DROPPED = 12'h014;
-  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h03, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h04, 8'(LANES)};
 
   // reset sequence in edges of the own clock, from the first edge that sees the pin
   localparam int CORE_OPEN_EDGES = 3;
@@ -41,6 +41,11 @@
   // throughput windows start once the partitions' pipelines have filled
   localparam int FILL_QUADS = 4;
 
+  // drops swept across the edge at which a STATUS access is performed, in clk
+  // edges from the first one after the request is taken
+  localparam int MEET_FIRST = -1;
+  localparam int MEET_LAST = 8;
+
   localparam int REG_TIMEOUT = 400;
   localparam int REG_DRIVE_PS = 200;
 
@@ -178,11 +183,14 @@
   longint tones_in_mark;
   longint dropped_mark;
   longint framing_mark;
+  longint align_drop_mark;
 
   longint tones_in_count;
   longint tones_out_count;
   longint dropped_count;
   longint framing_count;
+  longint align_drop_count;
+  longint last_drop_cycle;
   longint quad_done_cycle [$];
   longint quad_done_tones [$];
 
@@ -223,6 +231,7 @@
 
   time reg_request_time;
   time reg_ack_time;
+  time clk_rise_time;
 
   // idle latency
   bit latency_open;
@@ -305,6 +314,7 @@
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    clk_rise_time <= $time;
   end
 
   // ingress stream
@@ -460,7 +470,8 @@
     end
     if (!unpack_synced) begin
       if (!(beat.start && beat.first)) begin
-        dropped_count++;
+        align_drop_count++;
+        last_drop_cycle = cycle;
         return;
       end
       unpack_synced = 1'b1;
@@ -472,11 +483,13 @@
       else begin
         dropped_count++;
         framing_count++;
+        last_drop_cycle = cycle;
       end
     end
     else if (beat.first) begin
       dropped_count++;
       framing_count++;
+      last_drop_cycle = cycle;
       open_tone(beat);
     end
     else begin
@@ -497,11 +510,13 @@
     tones_out_count = 0;
     dropped_count = 0;
     framing_count = 0;
+    align_drop_count = 0;
     quads_since_reset = 0;
     egress_shapes = "";
     tones_in_mark = 0;
     dropped_mark = 0;
     framing_mark = 0;
+    align_drop_mark = 0;
   endfunction
 
   // egress ready
@@ -940,7 +955,10 @@
       stray = gap;
     end
     else begin
-      stray = $urandom_range(QUAD_BEATS - 1);
+
+      // at most gap - 2 stray beats fit ahead of the tone, because the wait
+      // below cannot be negative
+      stray = $urandom_range((gap - 2 < QUAD_BEATS - 1) ? gap - 2 : QUAD_BEATS - 1);
       waited = 0;
       while (ingress_ready !== 1'b1) begin
         @(posedge clk);
@@ -959,12 +977,17 @@
     queue_burst(tones);
   endtask
 
+  // the seen gaps are cleared after the check, so that a second sweep in the
+  // same run is judged on its own resets
   task automatic check_latency_gaps(int first_gap, int last_gap, int step);
     for (int gap = first_gap; gap <= last_gap; gap += step) begin
       if (!latency_gap_seen[gap]) begin
         fail($sformatf("no idle latency checked with the first tone %0d cycles after the ingress port opened", gap));
       end
     end
+    foreach (latency_gap_seen[gap]) begin
+      latency_gap_seen[gap] = 1'b0;
+    end
   endtask
 
   // resets
@@ -1013,10 +1036,11 @@
     #(clk_high_ps / 2 + $urandom_range(clk_high_ps / 4));
   endtask
 
-  // final register state
+  // final register state. align_drop is expected where a beat was dropped
+  // before alignment since the last core reset or the last clear.
   task automatic final_checks(bit framing_expected);
     wait_drained(20000);
-    reg_expect(ADDR_STATUS, {30'b0, framing_expected, 1'b0}, "STATUS at the end");
+    reg_expect(ADDR_STATUS, {29'b0, align_drop_count != align_drop_mark, framing_expected, 1'b0}, "STATUS at the end");
     reg_expect(ADDR_TONES_IN, 32'(tones_in_count), "TONES_IN at the end");
     reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), "TONES_OUT at the end");
     reg_expect(ADDR_DROPPED, 32'(dropped_count), "DROPPED_BEATS at the end");
@@ -1035,22 +1059,29 @@
   endtask
 
   // bench counts since the last call against the case, then the registers
-  // against the bench counts; a framing error is cleared once it is checked
-  task automatic expect_counts(string what, int tones, int dropped, bit framing);
-    if (tones_in_count - tones_in_mark != tones || dropped_count - dropped_mark != dropped || (framing_count != framing_mark) != framing) begin
-      fail($sformatf("%s: bench counted %0d tones in, %0d beats dropped and %0d framing errors, expected %0d, %0d and %0d", what,
-                     tones_in_count - tones_in_mark, dropped_count - dropped_mark, framing_count - framing_mark, tones, dropped, framing));
+  // against the bench counts. Dropped beats are framing drops, and
+  // align_dropped counts the drops before alignment. A flag is cleared once it
+  // is checked.
+  task automatic expect_counts(string what, int tones, int dropped, bit framing, int align_dropped = 0);
+    logic [31:0] flags;
+    if (tones_in_count - tones_in_mark != tones || dropped_count - dropped_mark != dropped || (framing_count != framing_mark) != framing
+        || align_drop_count - align_drop_mark != align_dropped) begin
+      fail($sformatf("%s: bench counted %0d tones in, %0d framing drops, %0d framing errors and %0d drops before alignment, expected %0d, %0d, %0d and %0d", what,
+                     tones_in_count - tones_in_mark, dropped_count - dropped_mark, framing_count - framing_mark, align_drop_count - align_drop_mark,
+                     tones, dropped, framing, align_dropped));
     end
-    reg_expect(ADDR_STATUS, {30'b0, framing, 1'b0}, {what, ", STATUS"});
+    flags = {29'b0, align_dropped != 0, framing, 1'b0};
+    reg_expect(ADDR_STATUS, flags, {what, ", STATUS"});
     reg_expect(ADDR_TONES_IN, 32'(tones_in_count), {what, ", TONES_IN"});
     reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), {what, ", TONES_OUT"});
     reg_expect(ADDR_DROPPED, 32'(dropped_count), {what, ", DROPPED_BEATS"});
-    if (framing) begin
-      reg_write(ADDR_STATUS, 32'h2);
+    if (flags != 0) begin
+      reg_write(ADDR_STATUS, flags);
     end
     tones_in_mark = tones_in_count;
     dropped_mark = dropped_count;
     framing_mark = framing_count;
+    align_drop_mark = align_drop_count;
   endtask
 
   // also names the first gaps longer than a quad, to place a shortfall
@@ -1524,14 +1555,16 @@
     reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes to unused addresses");
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes to unused addresses");
 
-    // beats before the first ingress_start are dropped and counted
+    // beats before the first ingress_start set align_drop and are not counted
     queue_stray_beats(3);
     queue_burst(6);
     wait_drained(20000);
-    reg_expect(ADDR_DROPPED, 32'(dropped_count), "DROPPED_BEATS after stray beats");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after stray beats");
     reg_expect(ADDR_TONES_IN, 32'(tones_in_count), "TONES_IN after a burst");
     reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), "TONES_OUT after a burst");
-    reg_expect(ADDR_STATUS, 32'h0, "STATUS after stray beats before a start");
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after stray beats before a start");
+    clear_align_drop();
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop");
 
     // ingress_enable low stops ingress at a tone boundary
     queue_burst(200);
@@ -1756,7 +1789,7 @@
     wait_ingress_empty();
     wait_clk(400);
     expect_quads("", "burst without ingress_start after a core reset", 1'b0);
-    expect_counts("burst without ingress_start after a core reset", 0, 8, 1'b0);
+    expect_counts("burst without ingress_start after a core reset", 0, 0, 1'b0, 8);
     queue_burst(3);
     queue_burst(2, 1'b1, 1'b0);
     expect_quads("FL0111 FL0011", "bursts after a core reset between bursts");
@@ -1783,7 +1816,7 @@
     wait_ingress_empty();
     wait_clk(400);
     expect_quads("", "burst without ingress_start after a core reset inside a tone", 1'b0);
-    expect_counts("burst without ingress_start after a core reset inside a tone", 0, 9, 1'b0);
+    expect_counts("burst without ingress_start after a core reset inside a tone", 0, 0, 1'b0, 9);
     queue_burst(3);
     queue_burst(2, 1'b1, 1'b0);
     expect_quads("FL0111 FL0011", "bursts after a core reset inside a tone");
@@ -1797,7 +1830,7 @@
     wait_ingress_empty();
     wait_clk(400);
     expect_quads("", "ingress_start without ingress_first after a core reset", 1'b0);
-    expect_counts("ingress_start without ingress_first after a core reset", 0, 3, 1'b0);
+    expect_counts("ingress_start without ingress_first after a core reset", 0, 0, 1'b0, 3);
     queue_burst(3);
     queue_burst(1, 1'b1, 1'b0);
     expect_quads("FL0111 FL0001", "bursts after ingress_start without ingress_first");
@@ -1805,6 +1838,299 @@
     final_checks(1'b0);
   endtask
 
+  function automatic string edge_name(int offset);
+    return $sformatf("R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic clear_align_drop();
+    reg_write(ADDR_STATUS, 32'h4);
+    align_drop_mark = align_drop_count;
+  endtask
+
+  // wait for a reg_clk edge from which the next four stay 100 ps or more
+  // from every clk edge, so that a request raised now crosses on a known edge
+  task automatic wait_clear_phase();
+    int period;
+    longint apart;
+    bit clear;
+    period = clk_high_ps + clk_low_ps;
+    for (int waited = 0; waited < 5000; waited++) begin
+      @(posedge reg_clk);
+      clear = 1'b1;
+      for (int k = 0; k < 4; k++) begin
+        apart = (longint'($time - clk_rise_time) + k * 3333) % period;
+        if (apart < 100 || apart > period - 100) begin
+          clear = 1'b0;
+        end
+      end
+      if (clear) begin
+        return;
+      end
+    end
+    fail("reg_clk edges never clear of clk edges");
+  endtask
+
+  // A register access with one beat 1 offered so that it is dropped at clk
+  // edge R + offset, where R is the first clk edge after the reg_clk edge that
+  // follows the request. The core performs the access a fixed number of edges
+  // after R.
+  task automatic access_against_drop(bit write, logic [11:0] address, logic [31:0] data, int offset, output logic [31:0] value);
+    bit ok;
+    int period;
+    int lead;
+    longint planned;
+    time sample;
+    period = clk_high_ps + clk_low_ps;
+    planned = -1;
+    wait_clear_phase();
+    fork
+      reg_access(write, address, data, value, ok);
+      begin
+        @(posedge reg_req);
+        sample = $time - REG_DRIVE_PS + 3333;
+        @(posedge clk);
+        lead = 1;
+        while ($time + lead * period < sample) begin
+          lead++;
+        end
+        if (lead + offset < 2) begin
+          fail($sformatf("drop at %s planned too early", edge_name(offset)));
+        end
+        else begin
+          planned = cycle + lead + offset;
+          wait_clk(lead + offset - 2);
+          #1;
+          queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
+        end
+      end
+    join
+    wait_clk(4);
+    if (last_drop_cycle != planned) begin
+      fail($sformatf("beat planned for a drop at cycle %0d dropped at cycle %0d", planned, last_drop_cycle));
+    end
+  endtask
+
+  // Reads sweep a drop before alignment across the edge p at which STATUS is
+  // read, and see it up to p - 2. A write of 1 to align_drop is performed at
+  // the same edge, so the drop at p - 1 sets the flag on the edge that clears it.
+  task automatic align_drop_meeting(output int performed);
+    logic [31:0] value;
+    bit seen [MEET_FIRST:MEET_LAST];
+    bit kept [MEET_FIRST:MEET_LAST];
+    string seen_pattern;
+    string kept_pattern;
+    int last_seen;
+    bit ok;
+    performed = -1;
+    seen_pattern = "";
+    kept_pattern = "";
+    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
+      clear_align_drop();
+      reg_expect(ADDR_STATUS, 32'h0, "STATUS before a read against a drop");
+      access_against_drop(1'b0, ADDR_STATUS, '0, offset, value);
+      if (value !== 32'h0 && value !== 32'h4) begin
+        fail($sformatf("STATUS read 0x%08h against a drop at %s", value, edge_name(offset)));
+      end
+      seen[offset] = value[2];
+      reg_expect(ADDR_STATUS, 32'h4, "STATUS after a read against a drop");
+
+      clear_align_drop();
+      reg_expect(ADDR_STATUS, 32'h0, "STATUS before a clear against a drop");
+      access_against_drop(1'b1, ADDR_STATUS, 32'h4, offset, value);
+      reg_access(1'b0, ADDR_STATUS, '0, value, ok);
+      if (value !== 32'h0 && value !== 32'h4) begin
+        fail($sformatf("STATUS 0x%08h after a clear against a drop at %s", value, edge_name(offset)));
+      end
+      kept[offset] = value[2];
+      seen_pattern = {seen_pattern, seen[offset] ? "1" : "0"};
+      kept_pattern = {kept_pattern, kept[offset] ? "1" : "0"};
+    end
+    $display("align_drop: drops at %s to %s, seen by a read %s, left set by a clear %s", edge_name(MEET_FIRST), edge_name(MEET_LAST), seen_pattern, kept_pattern);
+
+    last_seen = MEET_FIRST - 1;
+    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
+      if (seen[offset]) begin
+        last_seen = offset;
+      end
+    end
+    for (int offset = MEET_FIRST; offset <= last_seen; offset++) begin
+      if (!seen[offset]) begin
+        fail($sformatf("STATUS read missed a drop at %s but saw the one at %s", edge_name(offset), edge_name(last_seen)));
+      end
+    end
+    if (last_seen < MEET_FIRST || last_seen == MEET_LAST) begin
+      fail($sformatf("STATUS reads against drops from %s to %s saw %s of them", edge_name(MEET_FIRST), edge_name(MEET_LAST), last_seen < MEET_FIRST ? "none" : "all"));
+      return;
+    end
+    performed = last_seen + 2;
+    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
+      if (offset == performed - 1 && !kept[offset]) begin
+        fail($sformatf("a drop at %s set align_drop on the edge %s of a clear, and the clear won", edge_name(offset), edge_name(performed)));
+      end
+      else if (offset < performed - 1 && kept[offset]) begin
+        fail($sformatf("align_drop set by a drop at %s survived a clear at %s", edge_name(offset), edge_name(performed)));
+      end
+      else if (offset > performed - 1 && !kept[offset]) begin
+        fail($sformatf("align_drop set by a drop at %s lost to a clear at %s", edge_name(offset), edge_name(performed)));
+      end
+    end
+    $display("align_drop: STATUS accessed at %s, where a drop at %s sets the flag", edge_name(performed), edge_name(performed - 1));
+  endtask
+
+  // STATUS.align_drop and DROPPED_BEATS against drops before and after alignment
+  task automatic test_align_drop();
+    logic [31:0] value;
+    longint dropped_before;
+    longint align_before;
+    int performed;
+
+    // reset values, with the unpacker not yet aligned
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS reset value");
+
+    // drops before alignment
+    queue_stray_beats(5);
+    wait_ingress_empty();
+    wait_clk(4);
+    if (align_drop_count != 5) begin
+      fail($sformatf("bench dropped %0d stray beats before alignment, expected 5", align_drop_count));
+    end
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops before alignment");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after drops before alignment");
+    reg_expect(ADDR_TONES_IN, 32'h0, "TONES_IN after drops before alignment");
+
+    // writes that leave the flag, then the clear
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 0");
+    reg_write(ADDR_STATUS, 32'h3);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to lane_mismatch and framing_error");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFF8);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to bits 31:3");
+    clear_align_drop();
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop");
+
+    // set and clear in one cycle
+    align_drop_meeting(performed);
+
+    // a drop directly ahead of the aligning beat
+    clear_align_drop();
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS before the aligning burst");
+    align_before = align_drop_count;
+    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
+    queue_burst(3);
+    expect_quads("FL0111", "burst after a drop directly ahead of it");
+    if (align_drop_count != align_before + 1 || dropped_count != 0 || tones_in_count != 3) begin
+      fail($sformatf("bench counted %0d drops before alignment, %0d framing drops and %0d tones for a drop ahead of the aligning beat",
+                     align_drop_count - align_before, dropped_count, tones_in_count));
+    end
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after a drop directly ahead of the aligning beat");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a drop directly ahead of the aligning beat");
+    reg_expect(ADDR_TONES_IN, 32'h3, "TONES_IN after a drop directly ahead of the aligning beat");
+
+    // framing drops once aligned, with align_drop set
+    align_before = align_drop_count;
+    queue_burst(2);
+    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
+    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0011 FL0001", "framing drops once aligned");
+    if (align_drop_count != align_before || dropped_count != 2) begin
+      fail($sformatf("bench counted %0d drops before alignment and %0d framing drops once aligned, expected 0 and 2",
+                     align_drop_count - align_before, dropped_count));
+    end
+    reg_expect(ADDR_STATUS, 32'h6, "STATUS after framing drops with align_drop set");
+    reg_expect(ADDR_DROPPED, 32'h2, "DROPPED_BEATS after two framing drops");
+    reg_write(ADDR_STATUS, 32'h2);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to framing_error");
+    clear_align_drop();
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop once aligned");
+
+    // a framing drop with align_drop clear
+    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
+    queue_burst(1);
+    expect_quads("FL0001", "framing drop with align_drop clear");
+    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a framing drop with align_drop clear");
+    reg_expect(ADDR_DROPPED, 32'h3, "DROPPED_BEATS after three framing drops");
+
+    // DROPPED_BEATS and framing_error take a framing drop on the edge on
+    // which align_drop takes a drop before alignment
+    if (performed >= 0) begin
+      dropped_before = dropped_count;
+      access_against_drop(1'b0, ADDR_DROPPED, '0, performed - 2, value);
+      if (value !== 32'(dropped_before + 1)) begin
+        fail($sformatf("DROPPED_BEATS read %0d at %s against a framing drop at %s, expected %0d", value, edge_name(performed), edge_name(performed - 2), dropped_before + 1));
+      end
+      access_against_drop(1'b0, ADDR_DROPPED, '0, performed - 1, value);
+      if (value !== 32'(dropped_before + 1)) begin
+        fail($sformatf("DROPPED_BEATS read %0d at %s against a framing drop at %s, expected %0d", value, edge_name(performed), edge_name(performed - 1), dropped_before + 1));
+      end
+      reg_expect(ADDR_DROPPED, 32'(dropped_before + 2), "DROPPED_BEATS after two framing drops against reads");
+      reg_write(ADDR_STATUS, 32'h2);
+      access_against_drop(1'b0, ADDR_STATUS, '0, performed - 2, value);
+      if (value !== 32'h2) begin
+        fail($sformatf("STATUS read 0x%08h at %s against a framing drop at %s, expected 0x00000002", value, edge_name(performed), edge_name(performed - 2)));
+      end
+      reg_write(ADDR_STATUS, 32'h2);
+      access_against_drop(1'b0, ADDR_STATUS, '0, performed - 1, value);
+      if (value !== 32'h0) begin
+        fail($sformatf("STATUS read 0x%08h at %s against a framing drop at %s, expected 0x00000000", value, edge_name(performed), edge_name(performed - 1)));
+      end
+    end
+    reg_expect(ADDR_STATUS, 32'h2, "STATUS after framing drops against reads");
+
+    // a core reset clears framing_error and DROPPED_BEATS
+    settle_off_edge();
+    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
+    reg_expect(ADDR_STATUS, 32'h0, "first access after a core reset");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a core reset");
+    queue_stray_beats(3);
+    wait_ingress_empty();
+    wait_clk(4);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops that follow a core reset");
+
+    // a core reset with align_drop set, and drops after it
+    settle_off_edge();
+    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
+    reg_expect(ADDR_STATUS, 32'h0, "first access after a core reset with align_drop set");
+    queue_stray_beats(2);
+    wait_ingress_empty();
+    wait_clk(4);
+    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops that follow a second core reset");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after drops that follow a second core reset");
+
+    // a register reset alone leaves align_drop
+    settle_off_edge();
+    reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
+    reg_expect(ADDR_STATUS, 32'h4, "first access after a register reset with align_drop set");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a register reset");
+
+    // a drop during a register reset sets it
+    clear_align_drop();
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS before a register reset with a drop");
+    align_before = align_drop_count;
+    settle_off_edge();
+    fork
+      reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
+      begin
+        wait_clk(2);
+        #1;
+        queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
+        wait_clk(3);
+        if (align_drop_count != align_before + 1 || reg_rst_n !== 1'b0) begin
+          fail("beat not dropped during the register reset");
+        end
+      end
+    join
+    reg_expect(ADDR_STATUS, 32'h4, "first access after a register reset with a drop during it");
+
+    // aligned again
+    queue_burst(4);
+    expect_quads("FL1111", "burst after the resets");
+    expect_counts("burst after the resets", 4, 0, 1'b0, 1);
+    final_checks(1'b0);
+  endtask
+
   // watchdog
   initial begin
     #(64'd400_000_000);
@@ -1877,6 +2203,7 @@
     quads_begun = 0;
     reg_request_time = 0;
     reg_ack_time = 0;
+    clk_rise_time = 0;
     flush_model();
     load_vectors();
     next_vector = $urandom_range(tone_count - 1);
@@ -1903,9 +2230,11 @@
       "stalls": test_stalls();
       "bursts_long": test_bursts_long();
       "bursts_short": test_bursts_short();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_reset_both();
+      end
       "reset_reg": test_reset_reg();
-      "reset_both": test_reset_both();
       "reset_full": test_reset_full();
       "reset_busy": test_reset_busy();
       "stall_long": test_stall_long();
@@ -1916,6 +2245,7 @@
         test_enable_after_last();
         test_reset_after_last();
       end
+      "align_drop": test_align_drop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
