"""Bit-exact reference model of the Charoite-QRD arithmetic and result stream.

Every value is a plain Python integer holding the fixed-point code. The names of
the intermediate values follow the arithmetic section of the specification.
"""

import math

X_WIDTH = 20
U_WIDTH = 18
D_WIDTH = 21
L_WIDTH = 23
S_WIDTH = 40
Y_WIDTH = 17
E_WIDTH = 6
Q_WIDTH = 20
P_WIDTH = 18
PG_WIDTH = 22

S_MAX = (1 << S_WIDTH) - 1
Y_MAX = (1 << Y_WIDTH) - 1

# round(sqrt(2) 2^16), turns 1/sqrt(w) into 1/sqrt(w / 2)
SQRT2_Q16 = 92682

GROUP_A = (0, 1, 2, 3)
GROUP_B = (2, 3, 0, 1)

WORDS_PER_TONE = 16
MASK32 = (1 << 32) - 1
MASK128 = (1 << 128) - 1


# integer helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat18sym(value):
    limit = (1 << 17) - 1
    return max(-limit, min(limit, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def shift_right(value, amount):
    """Arithmetic shift; a negative amount shifts left."""
    if amount >= 0:
        return value >> amount
    return value << -amount


# root unit

def seed(index):
    return int(math.floor(2 ** 15 / math.sqrt((index + 0.5) / 128) + 0.5))


SEED = {index: seed(index) for index in range(32, 128)}


def leading_zeros(value, width):
    count = 0
    for bit in range(width - 1, -1, -1):
        if (value >> bit) & 1:
            break
        count += 1
    return count


def root(s):
    """Returns (zero, y, e, q): 1/sqrt(s) = y 2^(e-15), sqrt(s) = q 2^-17."""
    assert 0 <= s <= S_MAX
    if s == 0:
        return 1, 0, 0, 0
    lz = leading_zeros(s, S_WIDTH)
    k = lz & ~1
    m = (s << k) & S_MAX
    index = m >> 33
    y0 = SEED[index]
    mh = m >> 22
    t1 = (y0 * y0) >> 14
    t2 = (mh * t1) >> 18
    t3 = 3 * (1 << 16) - t2
    y = min((y0 * t3) >> 17, Y_MAX)
    e = k // 2 - 3
    q = (mh * y) >> (13 + k // 2)
    return 0, y, e, q


# norm unit

def magnitude(entry):
    return entry[0] * entry[0] + entry[1] * entry[1]


def sumsq(column, rows, lead):
    s = min(sum(magnitude(column[r]) for r in rows), S_MAX)
    a = magnitude(column[lead])
    return s, a


# reflector unit

def phase_unit(lead_entry, s, a, root_s, root_a):
    """Returns (phase, alpha, pg, w) for the lead entry, the step's sums and their roots.

    w is abs(z)^2, clamped to the range of s.
    """
    assert 0 <= a <= s <= S_MAX
    zs, _, _, qs = root_s
    za, ya, ea, qa = root_a
    nrm = qs
    mag0 = qa
    if za:
        phase = (1 << 16, 0)
    else:
        phase = tuple(shift_right(c * ya, 16 - ea) for c in lead_entry)
    g = nrm + mag0
    alpha = tuple(sat(-((p * nrm) >> 16), X_WIDTH) for p in phase)
    pg = tuple((p * g) >> 16 for p in phase)
    # take w from pg and the sums rather than from the roots, so that abs(u)^2 = 2
    # does not depend on how well nrm and mag0 resolve a small column
    w = min(energy(pg, s, a), S_MAX)
    return phase, alpha, pg, w


def energy(pg, s, a):
    return magnitude(pg) + s - a


def reflector_scale(root_w):
    """Returns (zero, ys, e) with 1/sqrt(w / 2) = ys 2^(e-15), ys below 2^17."""
    zw, yw, ew, _ = root_w
    ys = rnd(yw * SQRT2_Q16, 16)
    assert ys <= Y_MAX
    return zw, ys, ew


def vector_entry(z, scale):
    zw, ys, ew = scale
    if zw:
        return (0, 0)
    return tuple(sat18sym(shift_right(c * ys, 16 - ew)) for c in z)


# update lanes

def lane_dot(u, y):
    real = rnd(u[0] * y[0] + u[1] * y[1], 16)
    imag = rnd(u[0] * y[1] - u[1] * y[0], 16)
    return real, imag


def lane_update(u, d, y):
    real = rnd(u[0] * d[0] - u[1] * d[1], 16)
    imag = rnd(u[0] * d[1] + u[1] * d[0], 16)
    return sat(y[0] - real, X_WIDTH), sat(y[1] - imag, X_WIDTH)


def dot_sum(values):
    real = sat(sum(v[0] for v in values), D_WIDTH)
    imag = sat(sum(v[1] for v in values), D_WIDTH)
    return real, imag


# output encodings

def pack_slot(real, imag):
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def encode_r(entry):
    return pack_slot(*(sat(rnd(c, 4), 16) for c in entry))


def encode_u(entry):
    return pack_slot(*(sat(rnd(c, 2), 16) for c in entry))


def encode_scale(scale):
    zw, ys, ew = scale
    if zw:
        return 0
    mantissa = min(rnd(ys, 1), 0xFFFF)
    return (to_unsigned(ew, 16) << 16) | mantissa


def pack_words(slots):
    words = []
    for base in range(0, len(slots), 4):
        word = 0
        for position, slot in enumerate(slots[base:base + 4]):
            word |= (slot & MASK32) << (32 * position)
        words.append(word)
    return words


# one reflection step

class Step:
    """Operands and results of one reflection, kept for the unit vectors."""

    def __init__(self, rows, lead, column, trailing):
        self.rows = rows
        self.lead = lead
        self.column = column
        self.trailing = trailing


def reflect(matrix, rows, lead, column, trailing, trace=None):
    """Reflects the rows of matrix (list of rows of (re, im)) in place."""
    step = Step(rows, lead, column, trailing)
    entries = [matrix[r][column] for r in range(4)]
    s, a = sumsq(entries, rows, lead)
    root_s = root(s)
    root_a = root(a)
    phase, alpha, pg, w = phase_unit(entries[lead], s, a, root_s, root_a)
    # abs(z)^2 is at most 4 s, and reflections keep s near its input value of at most 8,
    # so the clamp at 64 never acts on a tone
    assert energy(pg, s, a) <= S_MAX
    root_w = root(w)
    scale = reflector_scale(root_w)

    u = {}
    for r in rows:
        z = pg if r == lead else entries[r]
        u[r] = vector_entry(z, scale)

    dots = {}
    products = {}
    for j in trailing:
        terms = []
        for r in rows:
            value = lane_dot(u[r], matrix[r][j])
            terms.append(value)
            products[(r, j)] = (u[r], matrix[r][j], value)
        d = dot_sum(terms)
        dots[j] = d
        for r in rows:
            matrix[r][j] = lane_update(u[r], d, matrix[r][j])

    if trace is not None:
        step.s, step.a, step.w = s, a, w
        step.root_s, step.root_a, step.root_w = root_s, root_a, root_w
        step.scale = scale
        step.lead_entry = entries[lead]
        step.phase, step.alpha, step.pg = phase, alpha, pg
        step.u, step.dots, step.products = u, dots, products
        step.entries = entries
        trace.append(step)
    return alpha, u, scale


def group(matrix, order, trace=None):
    """Runs one permutation group. Returns (R entries in slot order, u list, reflector scales)."""
    c0, c1, c2, c3 = order
    work = [list(row) for row in matrix]

    alpha1, u1, scale1 = reflect(work, (0, 1, 2, 3), 0, c0, (c1, c2, c3), trace)
    r0 = [alpha1, work[0][c1], work[0][c2], work[0][c3]]
    alpha2, u2, scale2 = reflect(work, (1, 2, 3), 1, c1, (c2, c3), trace)
    r1 = [alpha2, work[1][c2], work[1][c3]]

    branch = [list(row) for row in work]
    alpha3a, u3a, scale3a = reflect(work, (2, 3), 2, c2, (c3,), trace)
    r2a = [alpha3a, work[2][c3], work[3][c3]]
    alpha3b, u3b, scale3b = reflect(branch, (2, 3), 2, c3, (c2,), trace)
    r2b = [alpha3b, branch[2][c2], branch[3][c2]]

    r_entries = r0 + r1 + r2a + r2b
    u_entries = [u1[0], u1[1], u1[2], u1[3], u2[1], u2[2], u2[3],
                 u3a[2], u3a[3], u3b[2], u3b[3]]
    scales = [scale1, scale2, scale3a, scale3b]
    return r_entries, u_entries, scales


# tone level

def unpack_rows(rows):
    """Input rows (four 128-bit words) to a 4x4 matrix of X entries."""
    matrix = []
    for word in rows:
        row = []
        for c in range(4):
            slot = (word >> (32 * c)) & MASK32
            real = to_signed(slot, 16) << 2
            imag = to_signed(slot >> 16, 16) << 2
            row.append((real, imag))
        matrix.append(row)
    return matrix


def pack_rows(matrix16):
    """A 4x4 matrix of (I, Q) int16 pairs to four 128-bit input rows."""
    return [pack_words([pack_slot(*entry) for entry in row])[0] for row in matrix16]


def group_words(r_entries, u_entries, scales, exponent):
    r_slots = [encode_r(v) for v in r_entries] + [0, 0, exponent & 0x3F]
    u_slots = [encode_u(v) for v in u_entries] + [encode_scale(scale) for scale in scales] + [0]
    return pack_words(r_slots), pack_words(u_slots)


def tone(rows, exponent, trace=None):
    """Four 128-bit input rows and the 6-bit exponent to the 16 result words."""
    assert len(rows) == 4
    assert 0 <= exponent < 64
    matrix = unpack_rows(rows)
    r_a, u_a = group_words(*group(matrix, GROUP_A, trace), exponent)
    r_b, u_b = group_words(*group(matrix, GROUP_B, trace), exponent)
    return r_a + r_b + u_a + u_b


# stream level

class Beat:
    def __init__(self, data=0, exponent=0, first=False, start=False, last=False):
        self.data = data
        self.exponent = exponent
        self.first = first
        self.start = start
        self.last = last


class EgressBeat:
    def __init__(self, data, lane_valid, first, last):
        self.data = data
        self.lane_valid = lane_valid
        self.first = first
        self.last = last

    def key(self):
        return (self.data, self.lane_valid, self.first, self.last)


# A write of 0 to CONTROL.ingress_enable, held until every accepted tone has
# left, and a write of 1 before the next beat of the list
INGRESS_STOP = "ingress_stop"


def burst_beats(tones):
    """Ingress beats of one burst; tones is a list of (rows, exponent)."""
    beats = []
    for number, (rows, exponent) in enumerate(tones):
        beats.append(Beat(rows[0] | (rows[1] << 128), exponent, True, number == 0, False))
        beats.append(Beat(rows[2] | (rows[3] << 128), exponent, False, False,
                          number == len(tones) - 1))
    return beats


class Unpacker:
    """Ingress unpacker after a core reset: tones with their burst flags, and the counters.

    bank_closes holds the tone counts at which a beat 0 with ingress_start was
    kept, which closes a bank that holds tones even if that tone is then cut,
    and those at which ingress was stopped.
    From release 1.3 on the beats dropped before alignment set align_drop and
    only the framing drops count in dropped_beats.
    """

    def __init__(self):
        self.synchronized = False
        self.pending = None
        self.previous_ended = False
        self.stop_after_tone = False
        self.tones = []
        self.bank_closes = set()
        self.dropped_beats = 0
        self.framing_error = False
        self.align_drop = False

    def open_tone(self, beat):
        if beat.start:
            self.bank_closes.add(len(self.tones))
        self.pending = beat

    def push(self, beat):
        if beat is INGRESS_STOP:
            # an open tone is completed first, and its bank closes after it
            if self.pending is None:
                self.bank_closes.add(len(self.tones))
            else:
                self.stop_after_tone = True
            return
        if not self.synchronized:
            if not (beat.start and beat.first):
                self.align_drop = True
                return
            self.synchronized = True
        if self.pending is None:
            if not beat.first:
                self.framing_error = True
                self.dropped_beats += 1
                return
            self.open_tone(beat)
            return
        if beat.first:
            # the partial tone is dropped and the new beat opens the next tone
            self.framing_error = True
            self.dropped_beats += 1
            self.open_tone(beat)
            return
        head = self.pending
        self.pending = None
        rows = [head.data & MASK128, head.data >> 128, beat.data & MASK128, beat.data >> 128]
        # a tone kept after one whose beat 1 carried ingress_last opens a burst
        self.tones.append({
            "rows": rows,
            "exponent": head.exponent,
            "start": head.start or self.previous_ended,
            "end": beat.last,
        })
        self.previous_ended = beat.last
        if self.stop_after_tone:
            self.bank_closes.add(len(self.tones))
            self.stop_after_tone = False


def quads(tones, bank_closes=()):
    """Splits kept tones into quads: a burst's last quad may be short, and so
    may a quad whose bank a beat 0 with ingress_start or a stop closed."""
    result = []
    current = []
    for number, entry in enumerate(tones):
        if (entry["start"] or number in bank_closes) and current:
            result.append(current)
            current = []
        current.append(entry)
        if len(current) == 4 or entry["end"]:
            result.append(current)
            current = []
    if len(tones) in bank_closes and current:
        result.append(current)
    # a short quad without its burst end, a close or a stop stays in the channel buffer
    return result


def egress(beats):
    """Egress beats for a beat stream that follows a core reset.

    Bank boundaries fall at multiples of four tones, at a burst end, where a
    beat 0 with ingress_start is kept and where INGRESS_STOP stands in the
    list, so the quads, and with them the egress beats, do not depend on
    timing.
    """
    unpacker = Unpacker()
    for beat in beats:
        unpacker.push(beat)
    out = []
    tones_out = 0
    for quad in quads(unpacker.tones, unpacker.bank_closes):
        results = [tone(entry["rows"], entry["exponent"]) for entry in quad]
        lane_valid = (1 << len(quad)) - 1
        first = quad[0]["start"]
        last = any(entry["end"] for entry in quad)
        tones_out += len(quad)
        for w in range(WORDS_PER_TONE):
            data = 0
            for lane, words in enumerate(results):
                data |= words[w] << (128 * lane)
            out.append(EgressBeat(data, lane_valid, first and w == 0,
                                  last and w == WORDS_PER_TONE - 1))
    counters = {
        "tones_in": len(unpacker.tones),
        "tones_out": tones_out,
        "dropped_beats": unpacker.dropped_beats,
        "framing_error": unpacker.framing_error,
        "align_drop": unpacker.align_drop,
    }
    return out, counters
