diff -ruN a/rtl/qrd_exponent_store.sv b/rtl/qrd_exponent_store.sv
--- a/rtl/qrd_exponent_store.sv
+++ b/rtl/qrd_exponent_store.sv
@@ -24,6 +24,18 @@
 
   assign slot = fill_position[1:0];
 
+  // a tone kept after one that ended its burst with ingress_last opens a new
+  // burst, so a cut partial tone or a dropped beat leaves the flag as it was
+  logic previous_ended;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      previous_ended <= 1'b0;
+    end else if (beat_valid && beat_ready && beat_second) begin
+      previous_ended <= beat_last;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int p = 0; p < 4; p++) begin
@@ -33,7 +45,7 @@
       row_index <= '0;
     end else begin
       if (beat_valid && beat_ready && !beat_second) begin
-        staging[slot] <= {1'b0, beat_start, beat_exponent};
+        staging[slot] <= {1'b0, beat_start || previous_ended, beat_exponent};
       end
       if (beat_valid && beat_ready && beat_second) begin
         staging[slot][7] <= beat_last;
diff -ruN a/rtl/qrd_register_block.sv b/rtl/qrd_register_block.sv
--- a/rtl/qrd_register_block.sv
+++ b/rtl/qrd_register_block.sv
@@ -25,7 +25,7 @@
   localparam logic [9:0] TONES_OUT_WORD = 10'h004;
   localparam logic [9:0] DROPPED_BEATS_WORD = 10'h005;
 
-  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h02, 8'(LANES)};
 
   logic        request_seen;
   logic        access;
