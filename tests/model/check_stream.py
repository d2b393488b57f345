#!/usr/bin/env python3
"""Checks the stream level of the model: quads, padding, burst flags, framing and counters."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import qrd_model as model  # noqa: E402
import tone_set  # noqa: E402


def random_tone(generator):
    matrix = tone_set.random_matrix(generator, 32767)
    return model.pack_rows(matrix), generator.randrange(1, 64)


def lane_words(beats, quad, lane):
    return [(beats[16 * quad + w].data >> (128 * lane)) & model.MASK128 for w in range(16)]


def check_bursts(lengths, generator, failures):
    """Back-to-back bursts: every tone lands in lane n mod 4 of its burst's quad n // 4."""
    bursts = [[random_tone(generator) for _ in range(length)] for length in lengths]
    beats = []
    for burst in bursts:
        beats.extend(model.burst_beats(burst))
    out, counters = model.egress(beats)

    quads = sum((length + 3) // 4 for length in lengths)
    if len(out) != 16 * quads:
        failures.append("%s: %d beats, expected %d" % (lengths, len(out), 16 * quads))
        return
    quad = 0
    for burst in bursts:
        count = (len(burst) + 3) // 4
        for index in range(count):
            first = out[16 * quad]
            last = out[16 * quad + 15]
            present = min(4, len(burst) - 4 * index)
            if first.lane_valid != (1 << present) - 1:
                failures.append("%s: lane_valid %x in quad %d" % (lengths, first.lane_valid, quad))
            if first.first != (index == 0) or last.last != (index == count - 1):
                failures.append("%s: burst flags in quad %d" % (lengths, quad))
            if any(beat.first or beat.last for beat in out[16 * quad + 1:16 * quad + 15]):
                failures.append("%s: flag inside quad %d" % (lengths, quad))
            for lane in range(4):
                words = lane_words(out, quad, lane)
                number = 4 * index + lane
                if number < len(burst):
                    expected = model.tone(*burst[number])
                else:
                    expected = [0] * 16
                if words != expected:
                    failures.append("%s: lane %d of quad %d" % (lengths, lane, quad))
            quad += 1
    total = sum(lengths)
    if counters["tones_in"] != total or counters["tones_out"] != total:
        failures.append("%s: tone counters %s" % (lengths, counters))
    if counters["dropped_beats"] != 0 or counters["framing_error"]:
        failures.append("%s: unexpected drops %s" % (lengths, counters))


def check_framing(generator, failures):
    tones = [random_tone(generator) for _ in range(6)]
    beats = model.burst_beats(tones)

    # beats before the first ingress_start are dropped without a framing error
    stray = model.burst_beats([random_tone(generator)])
    for beat in stray:
        beat.start = False
    out, counters = model.egress(stray + beats)
    if counters["dropped_beats"] != 2 or counters["framing_error"] or counters["tones_in"] != 6:
        failures.append("drops before start: %s" % counters)
    reference, _ = model.egress(beats)
    if [b.key() for b in out] != [b.key() for b in reference]:
        failures.append("drops before start changed the output")

    # beat 1 of tone 2 lost: tone 2 is dropped, tone 3 opens on its own first beat
    faulty = beats[:5] + beats[6:]
    out, counters = model.egress(faulty)
    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["tones_in"] != 5:
        failures.append("lost beat 1: %s" % counters)
    expected = model.tone(*tones[3])
    if lane_words(out, 0, 2) != expected:
        failures.append("lost beat 1: tone 3 not in lane 2")

    # beat 0 of tone 1 lost: its beat 1 and nothing else is dropped
    faulty = beats[:2] + beats[3:]
    out, counters = model.egress(faulty)
    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["tones_in"] != 5:
        failures.append("lost beat 0: %s" % counters)

    # a short quad without its burst end produces nothing
    open_burst = model.burst_beats(tones[:5])
    open_burst[-1].last = False
    out, counters = model.egress(open_burst)
    if len(out) != 16 or out[15].last:
        failures.append("open burst: %d beats" % len(out))


def main():
    generator = random.Random(3)
    failures = []
    for length in range(1, 10):
        check_bursts([length], generator, failures)
    check_bursts([3, 1, 5, 8, 2], generator, failures)
    check_bursts([260], generator, failures)
    check_framing(generator, failures)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("PASS stream model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
