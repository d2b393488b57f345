--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=reset_full",
       "+test=reset_busy",
       "+test=stall_long",
-      "+test=registers"
+      "+test=registers",
+      "+test=after_last"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/charoite_qrd_tb.sv
+++ b/tb/charoite_qrd_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
   localparam logic [11:0] ADDR_TONES_OUT = 12'h010;
   localparam logic [11:0] ADDR_DROPPED = 12'h014;
-  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h02, 8'(LANES)};
 
   // reset sequence in edges of the own clock, from the first edge that sees the pin
   localparam int CORE_OPEN_EDGES = 3;
@@ -166,11 +166,19 @@
   bit unpack_synced;
   bit unpack_beat1;
   beat_t unpack_beat0;
+  bit previous_ended;
   quad_t building;
   int building_count;
   quad_t quad_queue [$];
   int egress_word;
 
+  // quads seen at egress as F (egress_first), L (egress_last) and lane_valid
+  string egress_shapes;
+  bit shape_first;
+  longint tones_in_mark;
+  longint dropped_mark;
+  longint framing_mark;
+
   longint tones_in_count;
   longint tones_out_count;
   longint dropped_count;
@@ -343,6 +351,32 @@
     queue_burst(tones, 1'b1, 1'b0);
   endtask
 
+  // ingress_last on beat 0 is ignored by the unpacker
+  task automatic queue_tone(bit start, bit last, bit beat0_last = 1'b0);
+    beat_t beat;
+    beat.vector = 16'(take_vector());
+    beat.index = 1'b0;
+    beat.first = 1'b1;
+    beat.start = start;
+    beat.last = beat0_last;
+    ingress_queue.push_back(beat);
+    beat.index = 1'b1;
+    beat.first = 1'b0;
+    beat.start = 1'b0;
+    beat.last = last;
+    ingress_queue.push_back(beat);
+  endtask
+
+  task automatic queue_beat(bit index, bit first, bit start, bit last);
+    beat_t beat;
+    beat.vector = 16'(take_vector());
+    beat.index = index;
+    beat.first = first;
+    beat.start = start;
+    beat.last = last;
+    ingress_queue.push_back(beat);
+  endtask
+
   task automatic present_beat(beat_t beat);
     ingress_valid <= 1'b1;
     if (beat.index) begin
@@ -387,17 +421,16 @@
     building_count = 0;
   endfunction
 
+  // a tone kept after one whose beat 1 carried ingress_last opens a burst
   function automatic void add_tone(beat_t beat0, beat_t beat1);
-    if (beat0.start && building_count != 0) begin
-      close_quad();
-    end
     if (building_count == 0) begin
-      building.burst_start = beat0.start;
+      building.burst_start = beat0.start || previous_ended;
     end
     building.valid[building_count] = 1'b1;
     building.vector[building_count] = beat0.vector;
     building_count++;
     tones_in_count++;
+    previous_ended = beat1.last;
     if (beat1.last) begin
       building.burst_end = 1'b1;
       close_quad();
@@ -407,6 +440,17 @@
     end
   endfunction
 
+  // A beat 0 with ingress_start closes a bank that holds tones as it is kept.
+  // The bank stays closed when that tone is then cut, so the tone that
+  // replaces it goes to lane 0 with its own start flag.
+  function automatic void open_tone(beat_t beat);
+    if (beat.start && building_count != 0) begin
+      close_quad();
+    end
+    unpack_beat0 = beat;
+    unpack_beat1 = 1'b1;
+  endfunction
+
   function automatic void model_ingress(beat_t beat);
     if (trace) begin
       $display("trace cycle %0d: beat %0d of vector %0d accepted, first %b start %b last %b, %0d tones in", cycle, beat.index, beat.vector, beat.first, beat.start, beat.last, tones_in_count);
@@ -423,8 +467,7 @@
     end
     if (!unpack_beat1) begin
       if (beat.first) begin
-        unpack_beat0 = beat;
-        unpack_beat1 = 1'b1;
+        open_tone(beat);
       end
       else begin
         dropped_count++;
@@ -434,7 +477,7 @@
     else if (beat.first) begin
       dropped_count++;
       framing_count++;
-      unpack_beat0 = beat;
+      open_tone(beat);
     end
     else begin
       unpack_beat1 = 1'b0;
@@ -449,11 +492,16 @@
     egress_word = 0;
     unpack_synced = 1'b0;
     unpack_beat1 = 1'b0;
+    previous_ended = 1'b0;
     tones_in_count = 0;
     tones_out_count = 0;
     dropped_count = 0;
     framing_count = 0;
     quads_since_reset = 0;
+    egress_shapes = "";
+    tones_in_mark = 0;
+    dropped_mark = 0;
+    framing_mark = 0;
   endfunction
 
   // egress ready
@@ -492,6 +540,10 @@
     quad = quad_queue[0];
     if (egress_word == 0) begin
       quads_begun++;
+      shape_first = egress_first;
+    end
+    if (egress_word == 15) begin
+      egress_shapes = {egress_shapes, egress_shapes.len() > 0 ? " " : "", shape_first ? "F" : "-", egress_last ? "L" : "-", $sformatf("%b", egress_lane_valid)};
     end
     if (egress_lane_valid !== quad.valid) begin
       fail($sformatf("quad beat %0d: egress_lane_valid %b, expected %b", egress_word, egress_lane_valid, quad.valid));
@@ -970,6 +1022,37 @@
     reg_expect(ADDR_DROPPED, 32'(dropped_count), "DROPPED_BEATS at the end");
   endtask
 
+  // quads at egress since the last call, as F (egress_first on beat 0),
+  // L (egress_last on beat 15) and egress_lane_valid
+  task automatic expect_quads(string expected, string what, bit drain = 1'b1);
+    if (drain) begin
+      wait_drained(20000);
+    end
+    if (egress_shapes != expected) begin
+      fail($sformatf("%s: quads \"%s\" at egress, expected \"%s\"", what, egress_shapes, expected));
+    end
+    egress_shapes = "";
+  endtask
+
+  // bench counts since the last call against the case, then the registers
+  // against the bench counts; a framing error is cleared once it is checked
+  task automatic expect_counts(string what, int tones, int dropped, bit framing);
+    if (tones_in_count - tones_in_mark != tones || dropped_count - dropped_mark != dropped || (framing_count != framing_mark) != framing) begin
+      fail($sformatf("%s: bench counted %0d tones in, %0d beats dropped and %0d framing errors, expected %0d, %0d and %0d", what,
+                     tones_in_count - tones_in_mark, dropped_count - dropped_mark, framing_count - framing_mark, tones, dropped, framing));
+    end
+    reg_expect(ADDR_STATUS, {30'b0, framing, 1'b0}, {what, ", STATUS"});
+    reg_expect(ADDR_TONES_IN, 32'(tones_in_count), {what, ", TONES_IN"});
+    reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), {what, ", TONES_OUT"});
+    reg_expect(ADDR_DROPPED, 32'(dropped_count), {what, ", DROPPED_BEATS"});
+    if (framing) begin
+      reg_write(ADDR_STATUS, 32'h2);
+    end
+    tones_in_mark = tones_in_count;
+    dropped_mark = dropped_count;
+    framing_mark = framing_count;
+  endtask
+
   // also names the first gaps longer than a quad, to place a shortfall
   function automatic real rate_between(int first_quad, int last_quad);
     int shown;
@@ -1508,6 +1591,220 @@
     final_checks(1'b0);
   endtask
 
+  // tones after a burst that ended with ingress_last open a burst of their own
+  task automatic test_bursts_after_last();
+
+    // back to back, with short last quads
+    queue_burst(6);
+    queue_burst(5, 1'b1, 1'b0);
+    queue_burst(3, 1'b1, 1'b0);
+    expect_quads("F-1111 -L0011 F-1111 -L0001 FL0111", "back to back without ingress_start");
+    expect_counts("back to back without ingress_start", 14, 0, 1'b0);
+
+    // after an idle gap
+    queue_burst(3);
+    wait_drained(20000);
+    wait_clk(300);
+    queue_burst(4, 1'b1, 1'b0);
+    expect_quads("FL0111 FL1111", "after an idle gap");
+    expect_counts("after an idle gap", 7, 0, 1'b0);
+
+    // egress stalls and ingress gaps
+    ready_mode = 2;
+    ready_percent = 30;
+    ingress_gap_percent = 50;
+    queue_burst(5);
+    queue_burst(6, 1'b1, 1'b0);
+    queue_burst(2, 1'b1, 1'b0);
+    expect_quads("F-1111 -L0001 F-1111 -L0011 FL0011", "with egress stalls");
+    ready_mode = 0;
+    ingress_gap_percent = 0;
+    expect_counts("with egress stalls", 13, 0, 1'b0);
+
+    // one-tone bursts
+    queue_burst(1);
+    for (int b = 0; b < 3; b++) begin
+      queue_burst(1, 1'b1, 1'b0);
+    end
+    expect_quads("FL0001 FL0001 FL0001 FL0001", "one-tone bursts");
+    expect_counts("one-tone bursts", 4, 0, 1'b0);
+
+    // ingress_last on beat 0 neither ends a burst nor opens the next
+    queue_tone(1'b1, 1'b0, 1'b1);
+    queue_tone(1'b0, 1'b0, 1'b1);
+    queue_tone(1'b0, 1'b1);
+    queue_tone(1'b0, 1'b0, 1'b1);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0111 FL0011", "ingress_last on beat 0");
+    expect_counts("ingress_last on beat 0", 5, 0, 1'b0);
+
+    // ingress_start on the first tone after the end, then on a later tone
+    queue_burst(2);
+    queue_burst(3);
+    queue_burst(2, 1'b0, 1'b0);
+    queue_burst(3);
+    expect_quads("FL0011 FL0111 F-0011 FL0111", "ingress_start after ingress_last");
+    expect_counts("ingress_start after ingress_last", 10, 0, 1'b0);
+    final_checks(1'b0);
+  endtask
+
+  // framing errors on the first tone after ingress_last, and a start tone cut
+  task automatic test_framing_after_last();
+
+    // beat 0 cut by another beat 0, whose tone opens the burst
+    queue_burst(2);
+    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
+    queue_tone(1'b0, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0011 FL0011", "beat 0 cut after ingress_last");
+    expect_counts("beat 0 cut after ingress_last", 4, 1, 1'b1);
+
+    // the same with ingress_last on the beat 0 that cuts
+    queue_burst(2);
+    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
+    queue_tone(1'b0, 1'b0, 1'b1);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0011 FL0011", "beat 0 with ingress_last cut after ingress_last");
+    expect_counts("beat 0 with ingress_last cut after ingress_last", 4, 1, 1'b1);
+
+    // a beat without ingress_first where beat 0 is expected
+    queue_burst(2);
+    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0011 FL0001", "stray beat 1 after ingress_last");
+    expect_counts("stray beat 1 after ingress_last", 3, 1, 1'b1);
+
+    // A start tone cut in an unterminated burst leaves its bank closed, so
+    // the tone that replaces it goes to lane 0 without egress_first.
+    queue_burst(5, 1'b0);
+    queue_beat(1'b0, 1'b1, 1'b1, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("F-1111 --0001 -L0001", "start tone cut in an unterminated burst");
+    expect_counts("start tone cut in an unterminated burst", 6, 1, 1'b1);
+
+    // the same right after ingress_last, where the tone that replaces it opens the burst
+    queue_burst(2);
+    queue_beat(1'b0, 1'b1, 1'b1, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    expect_quads("FL0011 FL0001", "start tone cut after ingress_last");
+    expect_counts("start tone cut after ingress_last", 3, 1, 1'b1);
+    final_checks(1'b0);
+  endtask
+
+  // ingress_enable low after ingress_last, and raised again
+  task automatic test_enable_after_last();
+    longint accepted_before;
+    beat_t beat;
+
+    // across the gap between two bursts
+    queue_burst(3);
+    wait_ingress_empty();
+    reg_write(ADDR_CONTROL, 32'h0);
+    wait_clk(20);
+    accepted_before = ingress_accepted;
+    queue_burst(5, 1'b1, 1'b0);
+    wait_clk(600);
+    if (ingress_accepted != accepted_before) begin
+      fail($sformatf("%0d beats accepted with ingress_enable low", ingress_accepted - accepted_before));
+    end
+    expect_quads("FL0111", "ingress_enable low after ingress_last", 1'b0);
+    reg_write(ADDR_CONTROL, 32'h1);
+    expect_quads("F-1111 -L0001", "ingress_enable raised after ingress_last");
+    expect_counts("ingress_enable low between bursts", 8, 0, 1'b0);
+
+    // The write of 0 falls between the beats of the tone with ingress_last.
+    // That tone completes, and its bank closes without a next tone.
+    queue_tone(1'b1, 1'b0);
+    beat.vector = 16'(take_vector());
+    beat.index = 1'b0;
+    beat.first = 1'b1;
+    beat.start = 1'b0;
+    beat.last = 1'b0;
+    ingress_queue.push_back(beat);
+    wait_ingress_empty();
+    reg_write(ADDR_CONTROL, 32'h0);
+    wait_clk(20);
+    accepted_before = ingress_accepted;
+    beat.index = 1'b1;
+    beat.first = 1'b0;
+    beat.last = 1'b1;
+    ingress_queue.push_back(beat);
+    queue_burst(3, 1'b1, 1'b0);
+    wait_clk(600);
+    if (ingress_accepted != accepted_before + 1) begin
+      fail($sformatf("%0d beats accepted after ingress_enable was cleared inside a tone, expected 1", ingress_accepted - accepted_before));
+    end
+    expect_quads("FL0011", "ingress_enable cleared inside the tone with ingress_last", 1'b0);
+    reg_write(ADDR_CONTROL, 32'h1);
+    expect_quads("FL0111", "ingress_enable raised after the tone with ingress_last");
+    expect_counts("ingress_enable cleared inside the tone with ingress_last", 5, 0, 1'b0);
+    final_checks(1'b0);
+  endtask
+
+  // A core reset after ingress_last leaves the unpacker unaligned, so the
+  // bursts up to the next ingress_start are dropped.
+  task automatic test_reset_after_last();
+    beat_t beat;
+
+    // minimum reset between two bursts
+    queue_burst(3);
+    expect_quads("FL0111", "burst before a core reset");
+    expect_counts("burst before a core reset", 3, 0, 1'b0);
+    settle_off_edge();
+    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
+    queue_burst(4, 1'b1, 1'b0);
+    wait_ingress_empty();
+    wait_clk(400);
+    expect_quads("", "burst without ingress_start after a core reset", 1'b0);
+    expect_counts("burst without ingress_start after a core reset", 0, 8, 1'b0);
+    queue_burst(3);
+    queue_burst(2, 1'b1, 1'b0);
+    expect_quads("FL0111 FL0011", "bursts after a core reset between bursts");
+    expect_counts("bursts after a core reset between bursts", 5, 0, 1'b0);
+
+    // minimum reset between the beats of the tone with ingress_last
+    queue_tone(1'b1, 1'b0);
+    queue_tone(1'b0, 1'b0);
+    beat.vector = 16'(take_vector());
+    beat.index = 1'b0;
+    beat.first = 1'b1;
+    beat.start = 1'b0;
+    beat.last = 1'b0;
+    ingress_queue.push_back(beat);
+    wait_ingress_empty();
+    wait_clk(10);
+    settle_off_edge();
+    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
+    beat.index = 1'b1;
+    beat.first = 1'b0;
+    beat.last = 1'b1;
+    ingress_queue.push_back(beat);
+    queue_burst(4, 1'b1, 1'b0);
+    wait_ingress_empty();
+    wait_clk(400);
+    expect_quads("", "burst without ingress_start after a core reset inside a tone", 1'b0);
+    expect_counts("burst without ingress_start after a core reset inside a tone", 0, 9, 1'b0);
+    queue_burst(3);
+    queue_burst(2, 1'b1, 1'b0);
+    expect_quads("FL0111 FL0011", "bursts after a core reset inside a tone");
+    expect_counts("bursts after a core reset inside a tone", 5, 0, 1'b0);
+
+    // ingress_start without ingress_first does not align the unpacker
+    settle_off_edge();
+    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
+    queue_beat(1'b1, 1'b0, 1'b1, 1'b0);
+    queue_tone(1'b0, 1'b1);
+    wait_ingress_empty();
+    wait_clk(400);
+    expect_quads("", "ingress_start without ingress_first after a core reset", 1'b0);
+    expect_counts("ingress_start without ingress_first after a core reset", 0, 3, 1'b0);
+    queue_burst(3);
+    queue_burst(1, 1'b1, 1'b0);
+    expect_quads("FL0111 FL0001", "bursts after ingress_start without ingress_first");
+    expect_counts("bursts after ingress_start without ingress_first", 4, 0, 1'b0);
+    final_checks(1'b0);
+  endtask
+
   // watchdog
   initial begin
     #(64'd400_000_000);
@@ -1613,6 +1910,12 @@
       "reset_busy": test_reset_busy();
       "stall_long": test_stall_long();
       "registers": test_registers();
+      "after_last": begin
+        test_bursts_after_last();
+        test_framing_after_last();
+        test_enable_after_last();
+        test_reset_after_last();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -273,7 +273,7 @@
       send_burst();
       reg_read(ADDR_ID, value);
     join
-    if (value !== 32'h5152_0100 + qrd_pkg::LANES) fail($sformatf("ID read 0x%08h", value));
+    if (value !== 32'h5152_0200 + qrd_pkg::LANES) fail($sformatf("ID read 0x%08h", value));
 
     repeat (DRAIN_CYCLES) @(posedge clk);
     reg_read(ADDR_TONES_IN, value);
--- a/tests/unit/tb_register_port.sv
+++ b/tests/unit/tb_register_port.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
   localparam logic [11:0] ADDR_TONES_OUT = 12'h010;
   localparam logic [11:0] ADDR_DROPPED = 12'h014;
-  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h02, 8'(LANES)};
 
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
