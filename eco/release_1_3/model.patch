diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,10 +25,11 @@
 The unit vectors are taken from these records.
 
 ``egress`` takes the ingress beats that follow a core reset. The unpacker drops
-beats until one carries both ``ingress_start`` and ``ingress_first``, and counts
-them. A beat that breaks the framing sets the framing error and is dropped, and
-a beat with ``ingress_first`` where beat 1 was expected opens the next tone
-after the partial tone is dropped.
+beats until one carries both ``ingress_start`` and ``ingress_first``. These
+beats are counted in ``dropped_beats`` up to release 1.2, and from release 1.3
+on they set ``align_drop`` instead. A beat that breaks the framing sets the
+framing error and is dropped, and a beat with ``ingress_first`` where beat 1 was
+expected opens the next tone after the partial tone is dropped.
 
 A tone starts a burst when its beat 0 carries ``ingress_start``, or, from
 release 1.1 on, when the tone kept before it had ``ingress_last`` on beat 1.
diff -ruN a/model/qrd_model.py b/model/qrd_model.py
--- a/model/qrd_model.py
+++ b/model/qrd_model.py
@@ -365,6 +365,8 @@
 
     bank_closes holds the tone counts at which a beat 0 with ingress_start was
     kept, which closes a bank that holds tones even if that tone is then cut.
+    From release 1.3 on the beats dropped before alignment set align_drop and
+    only the framing drops count in dropped_beats.
     """
 
     def __init__(self):
@@ -375,6 +377,7 @@
         self.bank_closes = set()
         self.dropped_beats = 0
         self.framing_error = False
+        self.align_drop = False
 
     def open_tone(self, beat):
         if beat.start:
@@ -384,7 +387,7 @@
     def push(self, beat):
         if not self.synchronized:
             if not (beat.start and beat.first):
-                self.dropped_beats += 1
+                self.align_drop = True
                 return
             self.synchronized = True
         if self.pending is None:
@@ -461,5 +464,6 @@
         "tones_out": tones_out,
         "dropped_beats": unpacker.dropped_beats,
         "framing_error": unpacker.framing_error,
+        "align_drop": unpacker.align_drop,
     }
     return out, counters
diff -ruN a/tests/model/check_stream.py b/tests/model/check_stream.py
--- a/tests/model/check_stream.py
+++ b/tests/model/check_stream.py
@@ -59,7 +59,7 @@
     total = sum(lengths)
     if counters["tones_in"] != total or counters["tones_out"] != total:
         failures.append("%s: tone counters %s" % (lengths, counters))
-    if counters["dropped_beats"] != 0 or counters["framing_error"]:
+    if counters["dropped_beats"] != 0 or counters["framing_error"] or counters["align_drop"]:
         failures.append("%s: unexpected drops %s" % (lengths, counters))
 
 
@@ -67,12 +67,14 @@
     tones = [random_tone(generator) for _ in range(6)]
     beats = model.burst_beats(tones)
 
-    # beats before the first ingress_start are dropped without a framing error
+    # beats before the first ingress_start set align_drop, are not counted and
+    # set no framing error
     stray = model.burst_beats([random_tone(generator)])
     for beat in stray:
         beat.start = False
     out, counters = model.egress(stray + beats)
-    if counters["dropped_beats"] != 2 or counters["framing_error"] or counters["tones_in"] != 6:
+    if counters["dropped_beats"] != 0 or counters["framing_error"] or not counters["align_drop"] \
+            or counters["tones_in"] != 6:
         failures.append("drops before start: %s" % counters)
     reference, _ = model.egress(beats)
     if [b.key() for b in out] != [b.key() for b in reference]:
@@ -81,7 +83,8 @@
     # beat 1 of tone 2 lost: tone 2 is dropped, tone 3 opens on its own first beat
     faulty = beats[:5] + beats[6:]
     out, counters = model.egress(faulty)
-    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["tones_in"] != 5:
+    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["align_drop"] \
+            or counters["tones_in"] != 5:
         failures.append("lost beat 1: %s" % counters)
     expected = model.tone(*tones[3])
     if lane_words(out, 0, 2) != expected:
@@ -90,7 +93,8 @@
     # beat 0 of tone 1 lost: its beat 1 and nothing else is dropped
     faulty = beats[:2] + beats[3:]
     out, counters = model.egress(faulty)
-    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["tones_in"] != 5:
+    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["align_drop"] \
+            or counters["tones_in"] != 5:
         failures.append("lost beat 0: %s" % counters)
 
     # a short quad without its burst end produces nothing
@@ -125,7 +129,8 @@
 
 
 def check_sequence(name, beats, expected, counts, failures):
-    """expected lists (shape, tones) a quad; counts is (tones_in, dropped_beats, framing_error)."""
+    """expected lists (shape, tones) a quad; counts is (tones_in, dropped_beats, framing_error,
+    align_drop)."""
     out, counters = model.egress(beats)
     shapes = []
     for quad in range(len(out) // 16):
@@ -146,12 +151,12 @@
             expected_words = model.tone(*tones[lane]) if lane < len(tones) else [0] * 16
             if lane_words(out, quad, lane) != expected_words:
                 failures.append("%s: lane %d of quad %d" % (name, lane, quad))
-    tones_in, dropped, framing = counts
+    tones_in, dropped, framing, align = counts
     tones_out = sum(len(tones) for _, tones in expected)
-    if (counters["tones_in"], counters["tones_out"], counters["dropped_beats"], counters["framing_error"]) \
-            != (tones_in, tones_out, dropped, framing):
-        failures.append("%s: counters %s, expected %d tones in, %d out, %d dropped, framing error %s"
-                        % (name, counters, tones_in, tones_out, dropped, framing))
+    if (counters["tones_in"], counters["tones_out"], counters["dropped_beats"], counters["framing_error"],
+            counters["align_drop"]) != (tones_in, tones_out, dropped, framing, align):
+        failures.append("%s: counters %s, expected %d tones in, %d out, %d dropped, framing error %s, align_drop %s"
+                        % (name, counters, tones_in, tones_out, dropped, framing, align))
 
 
 def check_after_last(generator, failures):
@@ -161,18 +166,18 @@
     third, third_beats = burst(generator, 3, start=False)
     check_sequence("back to back without ingress_start", first_beats + second_beats + third_beats,
                    [("F-1111", first[:4]), ("-L0011", first[4:]), ("F-1111", second[:4]),
-                    ("-L0001", second[4:]), ("FL0111", third)], (14, 0, False), failures)
+                    ("-L0001", second[4:]), ("FL0111", third)], (14, 0, False, False), failures)
 
     bursts = [burst(generator, 1, start=(number == 0)) for number in range(4)]
     check_sequence("one-tone bursts", sum((beats for _, beats in bursts), []),
-                   [("FL0001", tones) for tones, _ in bursts], (4, 0, False), failures)
+                   [("FL0001", tones) for tones, _ in bursts], (4, 0, False, False), failures)
 
     tones = [random_tone(generator) for _ in range(5)]
     beats = (tone_beats(tones[0], start=True, beat0_last=True) + tone_beats(tones[1], beat0_last=True)
              + tone_beats(tones[2], last=True) + tone_beats(tones[3], beat0_last=True)
              + tone_beats(tones[4], last=True))
     check_sequence("ingress_last on beat 0", beats, [("FL0111", tones[:3]), ("FL0011", tones[3:])],
-                   (5, 0, False), failures)
+                   (5, 0, False, False), failures)
 
     first, first_beats = burst(generator, 2)
     second, second_beats = burst(generator, 3)
@@ -180,7 +185,7 @@
     fourth, fourth_beats = burst(generator, 3)
     check_sequence("ingress_start after ingress_last", first_beats + second_beats + third_beats + fourth_beats,
                    [("FL0011", first), ("FL0111", second), ("F-0011", third), ("FL0111", fourth)],
-                   (10, 0, False), failures)
+                   (10, 0, False, False), failures)
 
 
 def check_framing_after_last(generator, failures):
@@ -191,38 +196,38 @@
         beats = (first_beats + [lone_beat(generator, True)] + tone_beats(tones[0], beat0_last=beat0_last)
                  + tone_beats(tones[1], last=True))
         check_sequence("beat 0 cut after ingress_last, ingress_last on the cut %s" % beat0_last, beats,
-                       [("FL0011", first), ("FL0011", tones)], (4, 1, True), failures)
+                       [("FL0011", first), ("FL0011", tones)], (4, 1, True, False), failures)
 
     first, first_beats = burst(generator, 2)
     tone = random_tone(generator)
     beats = first_beats + [lone_beat(generator, False)] + tone_beats(tone, last=True)
     check_sequence("stray beat 1 after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
-                   (3, 1, True), failures)
+                   (3, 1, True, False), failures)
 
     # the bank stays closed, and the tone that replaces the start tone has no egress_first
     first, first_beats = burst(generator, 5, last=False)
     tone = random_tone(generator)
     beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
     check_sequence("start tone cut in an unterminated burst", beats,
-                   [("F-1111", first[:4]), ("--0001", first[4:]), ("-L0001", [tone])], (6, 1, True), failures)
+                   [("F-1111", first[:4]), ("--0001", first[4:]), ("-L0001", [tone])], (6, 1, True, False), failures)
 
     first, first_beats = burst(generator, 2)
     tone = random_tone(generator)
     beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
     check_sequence("start tone cut after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
-                   (3, 1, True), failures)
+                   (3, 1, True, False), failures)
 
     first, first_beats = burst(generator, 5, last=False)
     beats = first_beats + [lone_beat(generator, True, start=True)]
     check_sequence("start beat 0 alone after an unterminated burst", beats,
-                   [("F-1111", first[:4]), ("--0001", first[4:])], (5, 0, False), failures)
+                   [("F-1111", first[:4]), ("--0001", first[4:])], (5, 0, False, False), failures)
 
 
 def check_alignment(generator, failures):
     """After a core reset only a beat with ingress_start and ingress_first aligns the unpacker."""
     tone = random_tone(generator)
     beats = [lone_beat(generator, False, start=True)] + tone_beats(tone, last=True)
-    check_sequence("ingress_start without ingress_first", beats, [], (0, 3, False), failures)
+    check_sequence("ingress_start without ingress_first", beats, [], (0, 0, False, True), failures)
 
     for cut in (False, True):
         lead = [lone_beat(generator, False, last=True)] if cut else []
@@ -231,7 +236,14 @@
         third, third_beats = burst(generator, 2, start=False)
         check_sequence("burst without ingress_start after a core reset, %d stray beats" % len(lead),
                        lead + unopened_beats + second_beats + third_beats,
-                       [("FL0111", second), ("FL0011", third)], (5, 8 + len(lead), False), failures)
+                       [("FL0111", second), ("FL0011", third)], (5, 0, False, True), failures)
+
+    # a drop directly ahead of the aligning beat, then a framing drop once aligned
+    first, first_beats = burst(generator, 2)
+    tone = random_tone(generator)
+    beats = [lone_beat(generator, True)] + first_beats + [lone_beat(generator, False)] + tone_beats(tone, last=True)
+    check_sequence("drop ahead of the aligning beat, then a framing drop", beats,
+                   [("FL0011", first), ("FL0001", [tone])], (3, 1, True, True), failures)
 
 
 def main():
