diff --git a/rtl/charoite_qrd.sv b/rtl/charoite_qrd.sv
index ac6c131..ce74eb4 100644
--- a/rtl/charoite_qrd.sv
+++ b/rtl/charoite_qrd.sv
@@ -73,6 +73,7 @@ module charoite_qrd
   logic        ingress_enable;
   logic        tone_accepted;
   logic        beat_dropped;
+  logic        unpacker_aligned;
   logic        framing_error;
   logic        lane_mismatch;
   logic [2:0]  tones_delivered;
@@ -108,6 +109,7 @@ module charoite_qrd
     .rdata           (register_rdata),
     .tone_accepted   (tone_accepted),
     .beat_dropped    (beat_dropped),
+    .unpacker_aligned (unpacker_aligned),
     .framing_error   (framing_error),
     .lane_mismatch   (lane_mismatch),
     .tones_delivered (tones_delivered),
@@ -145,6 +147,7 @@ module charoite_qrd
     .beat_ready       (beat_ready),
     .tone_accepted    (tone_accepted),
     .beat_dropped     (beat_dropped),
+    .aligned          (unpacker_aligned),
     .framing_error    (framing_error)
   );
 
diff --git a/rtl/qrd_ingress_unpacker.sv b/rtl/qrd_ingress_unpacker.sv
index 0d533b7..7c28d98 100644
--- a/rtl/qrd_ingress_unpacker.sv
+++ b/rtl/qrd_ingress_unpacker.sv
@@ -20,6 +20,7 @@ module qrd_ingress_unpacker (
   input  logic         beat_ready,
   output logic         tone_accepted,
   output logic         beat_dropped,
+  output logic         aligned,
   output logic         framing_error
 );
 
@@ -28,7 +29,6 @@ module qrd_ingress_unpacker (
   // framing at the port, so the buffer holds only beats that are kept
   logic ready;
   logic push;
-  logic aligned;
   logic expect_second;
   logic keep;
   logic drop;
diff --git a/rtl/qrd_register_block.sv b/rtl/qrd_register_block.sv
index 047c32a..1d469ea 100644
--- a/rtl/qrd_register_block.sv
+++ b/rtl/qrd_register_block.sv
@@ -12,6 +12,7 @@ module qrd_register_block
   output logic [31:0] rdata,
   input  logic        tone_accepted,
   input  logic        beat_dropped,
+  input  logic        unpacker_aligned,
   input  logic        framing_error,
   input  logic        lane_mismatch,
   input  logic [2:0]  tones_delivered,
@@ -25,12 +26,12 @@ module qrd_register_block
   localparam logic [9:0] TONES_OUT_WORD = 10'h004;
   localparam logic [9:0] DROPPED_BEATS_WORD = 10'h005;
 
-  localparam logic [7:0] VERSION = 8'h03;
+  localparam logic [7:0] VERSION = 8'h04;
 
   logic        request_seen;
   logic        access;
   logic [9:0]  word;
-  logic [1:0]  status;
+  logic [2:0]  status;
   logic [31:0] tones_in;
   logic [31:0] tones_out;
   logic [31:0] dropped_beats;
@@ -73,7 +74,7 @@ module qrd_register_block
     case (word)
       ID_WORD:            read_value = id_value;
       CONTROL_WORD:       read_value = {31'b0, ingress_enable};
-      STATUS_WORD:        read_value = {30'b0, status};
+      STATUS_WORD:        read_value = {29'b0, status};
       TONES_IN_WORD:      read_value = tones_in;
       TONES_OUT_WORD:     read_value = tones_out;
       DROPPED_BEATS_WORD: read_value = dropped_beats;
@@ -98,16 +99,25 @@ module qrd_register_block
     end
   end
 
+  // beat_dropped follows the drop by one edge, and a dropped beat never
+  // changes the unpacker's alignment, so unpacker_aligned still tells the
+  // two kinds of drop apart
+  logic align_drop;
+  logic framing_drop;
+
+  assign align_drop = beat_dropped && !unpacker_aligned;
+  assign framing_drop = beat_dropped && unpacker_aligned;
+
   // sticky flags, a new event wins over a clear
-  logic [1:0] status_clear;
-  logic [1:0] status_set;
+  logic [2:0] status_clear;
+  logic [2:0] status_set;
 
-  assign status_clear = (access && held_write && word == STATUS_WORD) ? held_data[1:0] : 2'b00;
-  assign status_set = {framing_error, lane_mismatch};
+  assign status_clear = (access && held_write && word == STATUS_WORD) ? held_data[2:0] : 3'b000;
+  assign status_set = {align_drop, framing_error, lane_mismatch};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status <= 2'b00;
+      status <= 3'b000;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
@@ -122,7 +132,7 @@ module qrd_register_block
     end else begin
       tones_in <= tones_in + 32'(tone_accepted);
       tones_out <= tones_out + 32'(tones_delivered);
-      dropped_beats <= dropped_beats + 32'(beat_dropped);
+      dropped_beats <= dropped_beats + 32'(framing_drop);
     end
   end
 
