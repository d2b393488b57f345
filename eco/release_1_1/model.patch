diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,21 +25,36 @@
 The unit vectors are taken from these records.
 
 ``egress`` takes the ingress beats that follow a core reset. The unpacker drops
-beats until one carries ``ingress_start`` and counts them. A beat that breaks
-the framing sets the framing error and is dropped, and a beat with
-``ingress_first`` where beat 1 was expected opens the next tone after the
-partial tone is dropped. Tones are grouped in quads from the first tone of
-every burst. The last quad of a burst is padded with zero words and its empty
-lanes have ``egress_lane_valid`` low. A short quad without its burst end stays
-in the channel buffer and produces no beats. The channel-buffer banks close at
-multiples of four tones or at a burst end, so the beats do not depend on when a
-bank closes.
+beats until one carries both ``ingress_start`` and ``ingress_first``, and counts
+them. A beat that breaks the framing sets the framing error and is dropped, and
+a beat with ``ingress_first`` where beat 1 was expected opens the next tone
+after the partial tone is dropped.
+
+A tone starts a burst when its beat 0 carries ``ingress_start``, or, from
+release 1.1 on, when the tone kept before it had ``ingress_last`` on beat 1.
+Dropped beats, a partial tone cut by a framing error and ``ingress_last`` on
+beat 0 leave this unchanged, and a core reset clears it. Tones are grouped in
+quads from the first tone of every burst, and that quad carries
+``egress_first``. The last quad of a burst is padded with zero words and its
+empty lanes have ``egress_lane_valid`` low.
+
+A beat 0 with ``ingress_start`` closes a bank that holds tones as soon as it is
+kept. If a framing error then cuts its tone, the bank stays closed and the
+short quad left behind is padded without ``egress_last``. The tone that
+replaces the cut one goes to lane 0 of the next bank, and its quad carries
+``egress_first`` only by the rule above. A short quad without its burst end or
+such a close stays in the channel buffer and produces no beats. Otherwise the
+banks close at multiples of four tones or at a burst end, so the beats do not
+depend on when a bank closes.
 
 ``tests/model/check_stream.py`` runs bursts of 1 to 9 tones, a run of
 back-to-back bursts and a burst of 260 tones through ``egress`` and checks
 every lane of every beat against ``tone``, the padding, the burst flags and the
 counters. It also checks the drops before the first ``ingress_start`` and after a
-lost beat 0 or beat 1.
+lost beat 0 or beat 1. Further sequences cover bursts without ``ingress_start``
+after ``ingress_last`` (back to back, one tone long, with ``ingress_last`` on
+beat 0), framing errors after ``ingress_last``, a start tone cut by a beat 0,
+and the alignment after a core reset.
 
 ``gen_vectors.py`` writes the tone vectors and the unit vectors into
 ``tests/cases/`` (the layout is given there). ``tone_set.py`` defines the 512
diff -ruN a/model/qrd_model.py b/model/qrd_model.py
--- a/model/qrd_model.py
+++ b/model/qrd_model.py
@@ -361,19 +361,29 @@
 
 
 class Unpacker:
-    """Ingress unpacker after a core reset: tones with their burst flags, and the counters."""
+    """Ingress unpacker after a core reset: tones with their burst flags, and the counters.
+
+    bank_closes holds the tone counts at which a beat 0 with ingress_start was
+    kept, which closes a bank that holds tones even if that tone is then cut.
+    """
 
     def __init__(self):
         self.synchronized = False
         self.pending = None
-        self.burst_open = False
+        self.previous_ended = False
         self.tones = []
+        self.bank_closes = set()
         self.dropped_beats = 0
         self.framing_error = False
 
+    def open_tone(self, beat):
+        if beat.start:
+            self.bank_closes.add(len(self.tones))
+        self.pending = beat
+
     def push(self, beat):
         if not self.synchronized:
-            if not beat.start:
+            if not (beat.start and beat.first):
                 self.dropped_beats += 1
                 return
             self.synchronized = True
@@ -382,53 +392,59 @@
                 self.framing_error = True
                 self.dropped_beats += 1
                 return
-            self.pending = beat
+            self.open_tone(beat)
             return
         if beat.first:
             # the partial tone is dropped and the new beat opens the next tone
             self.framing_error = True
             self.dropped_beats += 1
-            self.pending = beat
+            self.open_tone(beat)
             return
         head = self.pending
         self.pending = None
         rows = [head.data & MASK128, head.data >> 128, beat.data & MASK128, beat.data >> 128]
+        # a tone kept after one whose beat 1 carried ingress_last opens a burst
         self.tones.append({
             "rows": rows,
             "exponent": head.exponent,
-            "start": head.start,
+            "start": head.start or self.previous_ended,
             "end": beat.last,
         })
+        self.previous_ended = beat.last
 
 
-def quads(tones):
-    """Splits accepted tones into quads: a burst's last quad may be short."""
+def quads(tones, bank_closes=()):
+    """Splits kept tones into quads: a burst's last quad may be short, and so
+    may a quad whose bank a beat 0 with ingress_start closed."""
     result = []
     current = []
-    for entry in tones:
-        if entry["start"] and current:
+    for number, entry in enumerate(tones):
+        if (entry["start"] or number in bank_closes) and current:
             result.append(current)
             current = []
         current.append(entry)
         if len(current) == 4 or entry["end"]:
             result.append(current)
             current = []
-    # a short quad without its burst end stays in the channel buffer
+    if len(tones) in bank_closes and current:
+        result.append(current)
+    # a short quad without its burst end or a close stays in the channel buffer
     return result
 
 
 def egress(beats):
     """Egress beats for a beat stream that follows a core reset.
 
-    Bank boundaries fall at multiples of four tones or at a burst end, so the
-    quads, and with them the egress beats, do not depend on timing.
+    Bank boundaries fall at multiples of four tones, at a burst end or where a
+    beat 0 with ingress_start is kept, so the quads, and with them the egress
+    beats, do not depend on timing.
     """
     unpacker = Unpacker()
     for beat in beats:
         unpacker.push(beat)
     out = []
     tones_out = 0
-    for quad in quads(unpacker.tones):
+    for quad in quads(unpacker.tones, unpacker.bank_closes):
         results = [tone(entry["rows"], entry["exponent"]) for entry in quad]
         lane_valid = (1 << len(quad)) - 1
         first = quad[0]["start"]
diff -ruN a/tests/model/check_stream.py b/tests/model/check_stream.py
--- a/tests/model/check_stream.py
+++ b/tests/model/check_stream.py
@@ -101,6 +101,139 @@
         failures.append("open burst: %d beats" % len(out))
 
 
+# sequences with their quads written as the bench writes them: F for
+# egress_first, L for egress_last, then egress_lane_valid from lane 3 to lane 0
+
+def tone_beats(tone, start=False, last=False, beat0_last=False):
+    rows, exponent = tone
+    return [model.Beat(rows[0] | (rows[1] << 128), exponent, True, start, beat0_last),
+            model.Beat(rows[2] | (rows[3] << 128), exponent, False, False, last)]
+
+
+def lone_beat(generator, first, start=False, last=False):
+    rows, exponent = random_tone(generator)
+    index = 0 if first else 2
+    return model.Beat(rows[index] | (rows[index + 1] << 128), exponent, first, start, last)
+
+
+def burst(generator, length, start=True, last=True):
+    tones = [random_tone(generator) for _ in range(length)]
+    beats = []
+    for number, tone in enumerate(tones):
+        beats.extend(tone_beats(tone, start and number == 0, last and number == length - 1))
+    return tones, beats
+
+
+def check_sequence(name, beats, expected, counts, failures):
+    """expected lists (shape, tones) a quad; counts is (tones_in, dropped_beats, framing_error)."""
+    out, counters = model.egress(beats)
+    shapes = []
+    for quad in range(len(out) // 16):
+        head = out[16 * quad]
+        shapes.append(("F" if head.first else "-") + ("L" if out[16 * quad + 15].last else "-")
+                      + format(head.lane_valid, "04b"))
+    wanted = [shape for shape, _ in expected]
+    if len(out) % 16 or shapes != wanted:
+        failures.append("%s: quads %s, expected %s" % (name, " ".join(shapes), " ".join(wanted)))
+        return
+    for quad, (_, tones) in enumerate(expected):
+        beats_of_quad = out[16 * quad:16 * quad + 16]
+        if any(beat.lane_valid != beats_of_quad[0].lane_valid for beat in beats_of_quad):
+            failures.append("%s: lane_valid changes inside quad %d" % (name, quad))
+        if any(beat.first for beat in beats_of_quad[1:]) or any(beat.last for beat in beats_of_quad[:15]):
+            failures.append("%s: flag inside quad %d" % (name, quad))
+        for lane in range(4):
+            expected_words = model.tone(*tones[lane]) if lane < len(tones) else [0] * 16
+            if lane_words(out, quad, lane) != expected_words:
+                failures.append("%s: lane %d of quad %d" % (name, lane, quad))
+    tones_in, dropped, framing = counts
+    tones_out = sum(len(tones) for _, tones in expected)
+    if (counters["tones_in"], counters["tones_out"], counters["dropped_beats"], counters["framing_error"]) \
+            != (tones_in, tones_out, dropped, framing):
+        failures.append("%s: counters %s, expected %d tones in, %d out, %d dropped, framing error %s"
+                        % (name, counters, tones_in, tones_out, dropped, framing))
+
+
+def check_after_last(generator, failures):
+    """Tones kept after a beat 1 with ingress_last open a burst, with or without ingress_start."""
+    first, first_beats = burst(generator, 6)
+    second, second_beats = burst(generator, 5, start=False)
+    third, third_beats = burst(generator, 3, start=False)
+    check_sequence("back to back without ingress_start", first_beats + second_beats + third_beats,
+                   [("F-1111", first[:4]), ("-L0011", first[4:]), ("F-1111", second[:4]),
+                    ("-L0001", second[4:]), ("FL0111", third)], (14, 0, False), failures)
+
+    bursts = [burst(generator, 1, start=(number == 0)) for number in range(4)]
+    check_sequence("one-tone bursts", sum((beats for _, beats in bursts), []),
+                   [("FL0001", tones) for tones, _ in bursts], (4, 0, False), failures)
+
+    tones = [random_tone(generator) for _ in range(5)]
+    beats = (tone_beats(tones[0], start=True, beat0_last=True) + tone_beats(tones[1], beat0_last=True)
+             + tone_beats(tones[2], last=True) + tone_beats(tones[3], beat0_last=True)
+             + tone_beats(tones[4], last=True))
+    check_sequence("ingress_last on beat 0", beats, [("FL0111", tones[:3]), ("FL0011", tones[3:])],
+                   (5, 0, False), failures)
+
+    first, first_beats = burst(generator, 2)
+    second, second_beats = burst(generator, 3)
+    third, third_beats = burst(generator, 2, start=False, last=False)
+    fourth, fourth_beats = burst(generator, 3)
+    check_sequence("ingress_start after ingress_last", first_beats + second_beats + third_beats + fourth_beats,
+                   [("FL0011", first), ("FL0111", second), ("F-0011", third), ("FL0111", fourth)],
+                   (10, 0, False), failures)
+
+
+def check_framing_after_last(generator, failures):
+    """Framing errors on the first tone after ingress_last, and a start tone cut by a beat 0."""
+    for beat0_last in (False, True):
+        first, first_beats = burst(generator, 2)
+        tones = [random_tone(generator) for _ in range(2)]
+        beats = (first_beats + [lone_beat(generator, True)] + tone_beats(tones[0], beat0_last=beat0_last)
+                 + tone_beats(tones[1], last=True))
+        check_sequence("beat 0 cut after ingress_last, ingress_last on the cut %s" % beat0_last, beats,
+                       [("FL0011", first), ("FL0011", tones)], (4, 1, True), failures)
+
+    first, first_beats = burst(generator, 2)
+    tone = random_tone(generator)
+    beats = first_beats + [lone_beat(generator, False)] + tone_beats(tone, last=True)
+    check_sequence("stray beat 1 after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
+                   (3, 1, True), failures)
+
+    # the bank stays closed, and the tone that replaces the start tone has no egress_first
+    first, first_beats = burst(generator, 5, last=False)
+    tone = random_tone(generator)
+    beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
+    check_sequence("start tone cut in an unterminated burst", beats,
+                   [("F-1111", first[:4]), ("--0001", first[4:]), ("-L0001", [tone])], (6, 1, True), failures)
+
+    first, first_beats = burst(generator, 2)
+    tone = random_tone(generator)
+    beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
+    check_sequence("start tone cut after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
+                   (3, 1, True), failures)
+
+    first, first_beats = burst(generator, 5, last=False)
+    beats = first_beats + [lone_beat(generator, True, start=True)]
+    check_sequence("start beat 0 alone after an unterminated burst", beats,
+                   [("F-1111", first[:4]), ("--0001", first[4:])], (5, 0, False), failures)
+
+
+def check_alignment(generator, failures):
+    """After a core reset only a beat with ingress_start and ingress_first aligns the unpacker."""
+    tone = random_tone(generator)
+    beats = [lone_beat(generator, False, start=True)] + tone_beats(tone, last=True)
+    check_sequence("ingress_start without ingress_first", beats, [], (0, 3, False), failures)
+
+    for cut in (False, True):
+        lead = [lone_beat(generator, False, last=True)] if cut else []
+        _, unopened_beats = burst(generator, 4, start=False)
+        second, second_beats = burst(generator, 3)
+        third, third_beats = burst(generator, 2, start=False)
+        check_sequence("burst without ingress_start after a core reset, %d stray beats" % len(lead),
+                       lead + unopened_beats + second_beats + third_beats,
+                       [("FL0111", second), ("FL0011", third)], (5, 8 + len(lead), False), failures)
+
+
 def main():
     generator = random.Random(3)
     failures = []
@@ -109,6 +242,9 @@
     check_bursts([3, 1, 5, 8, 2], generator, failures)
     check_bursts([260], generator, failures)
     check_framing(generator, failures)
+    check_after_last(generator, failures)
+    check_framing_after_last(generator, failures)
+    check_alignment(generator, failures)
     for failure in failures:
         print("FAIL", failure)
     if failures:
