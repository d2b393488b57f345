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
    if counters["dropped_beats"] != 0 or counters["framing_error"] or counters["align_drop"]:
        failures.append("%s: unexpected drops %s" % (lengths, counters))


def check_framing(generator, failures):
    tones = [random_tone(generator) for _ in range(6)]
    beats = model.burst_beats(tones)

    # beats before the first ingress_start set align_drop, are not counted and
    # set no framing error
    stray = model.burst_beats([random_tone(generator)])
    for beat in stray:
        beat.start = False
    out, counters = model.egress(stray + beats)
    if counters["dropped_beats"] != 0 or counters["framing_error"] or not counters["align_drop"] \
            or counters["tones_in"] != 6:
        failures.append("drops before start: %s" % counters)
    reference, _ = model.egress(beats)
    if [b.key() for b in out] != [b.key() for b in reference]:
        failures.append("drops before start changed the output")

    # beat 1 of tone 2 lost: tone 2 is dropped, tone 3 opens on its own first beat
    faulty = beats[:5] + beats[6:]
    out, counters = model.egress(faulty)
    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["align_drop"] \
            or counters["tones_in"] != 5:
        failures.append("lost beat 1: %s" % counters)
    expected = model.tone(*tones[3])
    if lane_words(out, 0, 2) != expected:
        failures.append("lost beat 1: tone 3 not in lane 2")

    # beat 0 of tone 1 lost: its beat 1 and nothing else is dropped
    faulty = beats[:2] + beats[3:]
    out, counters = model.egress(faulty)
    if counters["dropped_beats"] != 1 or not counters["framing_error"] or counters["align_drop"] \
            or counters["tones_in"] != 5:
        failures.append("lost beat 0: %s" % counters)

    # a short quad without its burst end produces nothing
    open_burst = model.burst_beats(tones[:5])
    open_burst[-1].last = False
    out, counters = model.egress(open_burst)
    if len(out) != 16 or out[15].last:
        failures.append("open burst: %d beats" % len(out))


# sequences with their quads written as the bench writes them: F for
# egress_first, L for egress_last, then egress_lane_valid from lane 3 to lane 0

def tone_beats(tone, start=False, last=False, beat0_last=False):
    rows, exponent = tone
    return [model.Beat(rows[0] | (rows[1] << 128), exponent, True, start, beat0_last),
            model.Beat(rows[2] | (rows[3] << 128), exponent, False, False, last)]


def lone_beat(generator, first, start=False, last=False):
    rows, exponent = random_tone(generator)
    index = 0 if first else 2
    return model.Beat(rows[index] | (rows[index + 1] << 128), exponent, first, start, last)


def burst(generator, length, start=True, last=True):
    tones = [random_tone(generator) for _ in range(length)]
    beats = []
    for number, tone in enumerate(tones):
        beats.extend(tone_beats(tone, start and number == 0, last and number == length - 1))
    return tones, beats


def check_sequence(name, beats, expected, counts, failures):
    """expected lists (shape, tones) a quad; counts is (tones_in, dropped_beats, framing_error,
    align_drop)."""
    out, counters = model.egress(beats)
    shapes = []
    for quad in range(len(out) // 16):
        head = out[16 * quad]
        shapes.append(("F" if head.first else "-") + ("L" if out[16 * quad + 15].last else "-")
                      + format(head.lane_valid, "04b"))
    wanted = [shape for shape, _ in expected]
    if len(out) % 16 or shapes != wanted:
        failures.append("%s: quads %s, expected %s" % (name, " ".join(shapes), " ".join(wanted)))
        return
    for quad, (_, tones) in enumerate(expected):
        beats_of_quad = out[16 * quad:16 * quad + 16]
        if any(beat.lane_valid != beats_of_quad[0].lane_valid for beat in beats_of_quad):
            failures.append("%s: lane_valid changes inside quad %d" % (name, quad))
        if any(beat.first for beat in beats_of_quad[1:]) or any(beat.last for beat in beats_of_quad[:15]):
            failures.append("%s: flag inside quad %d" % (name, quad))
        for lane in range(4):
            expected_words = model.tone(*tones[lane]) if lane < len(tones) else [0] * 16
            if lane_words(out, quad, lane) != expected_words:
                failures.append("%s: lane %d of quad %d" % (name, lane, quad))
    tones_in, dropped, framing, align = counts
    tones_out = sum(len(tones) for _, tones in expected)
    if (counters["tones_in"], counters["tones_out"], counters["dropped_beats"], counters["framing_error"],
            counters["align_drop"]) != (tones_in, tones_out, dropped, framing, align):
        failures.append("%s: counters %s, expected %d tones in, %d out, %d dropped, framing error %s, align_drop %s"
                        % (name, counters, tones_in, tones_out, dropped, framing, align))


def check_after_last(generator, failures):
    """Tones kept after a beat 1 with ingress_last open a burst, with or without ingress_start."""
    first, first_beats = burst(generator, 6)
    second, second_beats = burst(generator, 5, start=False)
    third, third_beats = burst(generator, 3, start=False)
    check_sequence("back to back without ingress_start", first_beats + second_beats + third_beats,
                   [("F-1111", first[:4]), ("-L0011", first[4:]), ("F-1111", second[:4]),
                    ("-L0001", second[4:]), ("FL0111", third)], (14, 0, False, False), failures)

    bursts = [burst(generator, 1, start=(number == 0)) for number in range(4)]
    check_sequence("one-tone bursts", sum((beats for _, beats in bursts), []),
                   [("FL0001", tones) for tones, _ in bursts], (4, 0, False, False), failures)

    tones = [random_tone(generator) for _ in range(5)]
    beats = (tone_beats(tones[0], start=True, beat0_last=True) + tone_beats(tones[1], beat0_last=True)
             + tone_beats(tones[2], last=True) + tone_beats(tones[3], beat0_last=True)
             + tone_beats(tones[4], last=True))
    check_sequence("ingress_last on beat 0", beats, [("FL0111", tones[:3]), ("FL0011", tones[3:])],
                   (5, 0, False, False), failures)

    first, first_beats = burst(generator, 2)
    second, second_beats = burst(generator, 3)
    third, third_beats = burst(generator, 2, start=False, last=False)
    fourth, fourth_beats = burst(generator, 3)
    check_sequence("ingress_start after ingress_last", first_beats + second_beats + third_beats + fourth_beats,
                   [("FL0011", first), ("FL0111", second), ("F-0011", third), ("FL0111", fourth)],
                   (10, 0, False, False), failures)


def check_framing_after_last(generator, failures):
    """Framing errors on the first tone after ingress_last, and a start tone cut by a beat 0."""
    for beat0_last in (False, True):
        first, first_beats = burst(generator, 2)
        tones = [random_tone(generator) for _ in range(2)]
        beats = (first_beats + [lone_beat(generator, True)] + tone_beats(tones[0], beat0_last=beat0_last)
                 + tone_beats(tones[1], last=True))
        check_sequence("beat 0 cut after ingress_last, ingress_last on the cut %s" % beat0_last, beats,
                       [("FL0011", first), ("FL0011", tones)], (4, 1, True, False), failures)

    first, first_beats = burst(generator, 2)
    tone = random_tone(generator)
    beats = first_beats + [lone_beat(generator, False)] + tone_beats(tone, last=True)
    check_sequence("stray beat 1 after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
                   (3, 1, True, False), failures)

    # the bank stays closed, and the tone that replaces the start tone has no egress_first
    first, first_beats = burst(generator, 5, last=False)
    tone = random_tone(generator)
    beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
    check_sequence("start tone cut in an unterminated burst", beats,
                   [("F-1111", first[:4]), ("--0001", first[4:]), ("-L0001", [tone])], (6, 1, True, False), failures)

    first, first_beats = burst(generator, 2)
    tone = random_tone(generator)
    beats = first_beats + [lone_beat(generator, True, start=True)] + tone_beats(tone, last=True)
    check_sequence("start tone cut after ingress_last", beats, [("FL0011", first), ("FL0001", [tone])],
                   (3, 1, True, False), failures)

    first, first_beats = burst(generator, 5, last=False)
    beats = first_beats + [lone_beat(generator, True, start=True)]
    check_sequence("start beat 0 alone after an unterminated burst", beats,
                   [("F-1111", first[:4]), ("--0001", first[4:])], (5, 0, False, False), failures)


def check_alignment(generator, failures):
    """After a core reset only a beat with ingress_start and ingress_first aligns the unpacker."""
    tone = random_tone(generator)
    beats = [lone_beat(generator, False, start=True)] + tone_beats(tone, last=True)
    check_sequence("ingress_start without ingress_first", beats, [], (0, 0, False, True), failures)

    for cut in (False, True):
        lead = [lone_beat(generator, False, last=True)] if cut else []
        _, unopened_beats = burst(generator, 4, start=False)
        second, second_beats = burst(generator, 3)
        third, third_beats = burst(generator, 2, start=False)
        check_sequence("burst without ingress_start after a core reset, %d stray beats" % len(lead),
                       lead + unopened_beats + second_beats + third_beats,
                       [("FL0111", second), ("FL0011", third)], (5, 0, False, True), failures)

    # a drop directly ahead of the aligning beat, then a framing drop once aligned
    first, first_beats = burst(generator, 2)
    tone = random_tone(generator)
    beats = [lone_beat(generator, True)] + first_beats + [lone_beat(generator, False)] + tone_beats(tone, last=True)
    check_sequence("drop ahead of the aligning beat, then a framing drop", beats,
                   [("FL0011", first), ("FL0001", [tone])], (3, 1, True, True), failures)


def check_stop(generator, failures):
    """A stop closes the bank after the last accepted tone, so a short quad leaves padded."""
    first, first_beats = burst(generator, 64)
    second, second_beats = burst(generator, 6, last=False)
    check_sequence("stop after an unterminated burst", first_beats + second_beats + [model.INGRESS_STOP],
                   [("F-1111", first[:4])] + [("--1111", first[4 * q:4 * q + 4]) for q in range(1, 15)]
                   + [("-L1111", first[60:]), ("F-1111", second[:4]), ("--0011", second[4:])],
                   (70, 0, False, False), failures)

    rest, rest_beats = burst(generator, 3, start=False)
    check_sequence("burst continued after a stop", second_beats + [model.INGRESS_STOP] + rest_beats,
                   [("F-1111", second[:4]), ("--0011", second[4:]), ("-L0111", rest)],
                   (9, 0, False, False), failures)

    tones, beats = burst(generator, 8, last=False)
    rest, rest_beats = burst(generator, 2, start=False)
    check_sequence("stop at a quad boundary", beats + [model.INGRESS_STOP] + rest_beats,
                   [("F-1111", tones[:4]), ("--1111", tones[4:]), ("-L0011", rest)],
                   (10, 0, False, False), failures)

    tones, beats = burst(generator, 6, last=False)
    last = random_tone(generator)
    check_sequence("stop with a tone open", beats[:11] + [model.INGRESS_STOP] + beats[11:] + tone_beats(last, last=True),
                   [("F-1111", tones[:4]), ("--0011", tones[4:]), ("-L0001", [last])],
                   (7, 0, False, False), failures)

    check_sequence("stop with no tone held", [model.INGRESS_STOP] + beats + [model.INGRESS_STOP],
                   [("F-1111", tones[:4]), ("--0011", tones[4:])], (6, 0, False, False), failures)


def main():
    generator = random.Random(3)
    failures = []
    for length in range(1, 10):
        check_bursts([length], generator, failures)
    check_bursts([3, 1, 5, 8, 2], generator, failures)
    check_bursts([260], generator, failures)
    check_framing(generator, failures)
    check_after_last(generator, failures)
    check_framing_after_last(generator, failures)
    check_alignment(generator, failures)
    check_stop(generator, failures)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("PASS stream model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
