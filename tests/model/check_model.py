#!/usr/bin/env python3
"""Floating-point check of the reference model and its measured error budget.

For every tone of the tone set, for extra random tones and for normalized tones
drawn over the budget's range of condition numbers, each branch of both groups
is decoded from the result words and compared with a double-precision complex
Householder QR of H P that takes the phase of every reflection from the decoded
reflector.
"""

import argparse
import multiprocessing
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import qrd_model as model  # noqa: E402
import tone_set  # noqa: E402

R_LSB = 2.0 ** -13
U_LSB = 2.0 ** -14

# limits of the budget, in LSB of the output format unless noted
LIMIT_R_MAX = 96.0
LIMIT_R_RMS = 1.5
LIMIT_U_MAX = 384.0
LIMIT_SCALE = 16.0
LIMIT_PHASE = 24.0
LIMIT_RECON = 16.0
LIMIT_UNITARY = 2.0e-3
LIMIT_NORM = 1.0e-3

# reconstruction (LSB of Q3.13) and unitarity limits of the tones outside the budget
OUTSIDE_LIMITS = {
    "reduced scale": (16.0, 2.0e-3),
    "tiny": (1.5, 1.5e-3),
    "singular": (16.0, 2.0e-3),
}

# the first two have a leading entry far below its column norm in one step, and the
# third is singular with residual columns whose w of 16 is where the root errs most
FIXED_TONES = [
    ([[2768, 4327, 2766, -830], [10620, 21372, 178, 1691],
      [-15335, -11788, 5749, -5081], [27535, 25935, 2357, -4250]],
     [[2108, -1580, 3100, -2675], [19642, 9662, -2934, -861],
      [-1034, 1601, -2680, 3492], [2481, -16891, -3650, 2287]], 19),
    ([[-16235, -17410, 1535, -6260], [-2886, -5151, -2067, -4418],
      [4819, 7470, 6002, -12823], [-779, -6147, -1351, 5890]],
     [[-556, -4575, 2781, 11596], [1915, -2469, 71, 6776],
      [-22650, -11074, 467, -11226], [12449, 17981, 1728, 935]], 60),
    ([[-12696, 2426, -8631, -323], [27896, 3531, 14194, 1804],
      [-25666, -9938, -9457, -2485], [23495, 3065, 11905, 1530]],
     [[-32767, -9074, -14019, -2727], [15798, 7808, 4910, 1738],
      [27895, 1975, 15031, 1611], [12727, 6451, 3869, 1420]], 52),
]

HELD_ROWS = (("normalized, cond < 10", 1, 10), ("normalized, cond 10 to 90", 10, 90),
             ("normalized, cond 90 to 100", 90, 100))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def slots(words):
    return [(words[i // 4] >> (32 * (i % 4))) & model.MASK32 for i in range(16 * len(words) // 4)]


def complex_slot(slot, lsb):
    return complex(signed16(slot), signed16(slot >> 16)) * lsb


def scale_value(slot):
    mantissa = slot & 0xFFFF
    exponent = signed16(slot >> 16)
    if slot == 0:
        return 0.0
    return mantissa * 2.0 ** (exponent - 14)


def inverse(value):
    return 1.0 / value if value else 0.0


def float_matrix(matrix16):
    return np.array([[complex(*entry) for entry in row] for row in matrix16]) / 32768.0


def fixed_matrix(real_rows, imag_rows):
    return [[(real_rows[r][c], imag_rows[r][c]) for c in range(4)] for r in range(4)]


def conditioned_matrix(generator, condition, inner, peak):
    """U diag(1, inner, 1/condition) V^H with random unitary U and V, scaled to the
    given largest I or Q magnitude."""
    def unitary():
        gauss = generator.standard_normal((4, 4)) + 1j * generator.standard_normal((4, 4))
        q, r = np.linalg.qr(gauss)
        return q * (np.diag(r) / np.abs(np.diag(r)))

    h = unitary() @ np.diag([1.0, inner[0], inner[1], 1.0 / condition]) @ unitary().conj().T
    h *= peak / max(np.abs(h.real).max(), np.abs(h.imag).max())
    return [[(int(round(h[r, c].real)), int(round(h[r, c].imag))) for c in range(4)]
            for r in range(4)]


def float_reflection(work, rows, column, trailing, phase=None):
    """Householder step in place, at the given phase or at that of the leading entry.

    Returns the R diagonal, u, 1/sqrt(w / 2) and the phase error of the leading entry.
    """
    x = work[list(rows), column]
    nrm = np.linalg.norm(x)
    lead = x[0]
    own = lead / abs(lead) if abs(lead) > 0 else 1.0
    if phase is None:
        phase = own
    z = x.copy()
    z[0] = lead + phase * nrm
    w = np.vdot(z, z).real / 2.0
    u = z / np.sqrt(w) if w > 0 else np.zeros_like(z)
    for j in trailing:
        y = work[list(rows), j]
        work[list(rows), j] = y - u * np.vdot(u, y)
    return -phase * nrm, u, (1.0 / np.sqrt(w) if w > 0 else 0.0), abs(lead) * abs(phase - own)


def float_group(h, order, phases=(None,) * 4):
    c0, c1, c2, c3 = order
    work = h.copy()
    alpha1, u1, s1, e1 = float_reflection(work, (0, 1, 2, 3), c0, (c1, c2, c3), phases[0])
    r0 = [alpha1, work[0, c1], work[0, c2], work[0, c3]]
    alpha2, u2, s2, e2 = float_reflection(work, (1, 2, 3), c1, (c2, c3), phases[1])
    r1 = [alpha2, work[1, c2], work[1, c3]]
    branch = work.copy()
    alpha3a, u3a, s3a, e3a = float_reflection(work, (2, 3), c2, (c3,), phases[2])
    r2a = [alpha3a, work[2, c3], work[3, c3]]
    alpha3b, u3b, s3b, e3b = float_reflection(branch, (2, 3), c3, (c2,), phases[3])
    r2b = [alpha3b, branch[2, c2], branch[3, c2]]
    u = list(u1) + list(u2) + list(u3a) + list(u3b)
    return (np.array(r0 + r1 + r2a + r2b), np.array(u), np.array([s1, s2, s3a, s3b]),
            np.array([e1, e2, e3a, e3b]))


def reflector(u, rows):
    full = np.zeros(4, dtype=complex)
    full[list(rows)] = u
    return np.eye(4) - np.outer(full, full.conj())


def branch_matrices(r, u, order, branch):
    """Q, R and the column order of branch a or b from the decoded slots."""
    c0, c1, c2, c3 = order
    first = [reflector(u[0:4], (0, 1, 2, 3)), reflector(u[4:7], (1, 2, 3))]
    upper = np.zeros((4, 4), dtype=complex)
    if branch == "a":
        columns = [c0, c1, c2, c3]
        last = reflector(u[7:9], (2, 3))
        upper[0] = [r[0], r[1], r[2], r[3]]
        upper[1, 1:] = [r[4], r[5], r[6]]
        upper[2, 2:] = [r[7], r[8]]
        upper[3, 3] = r[9]
    else:
        columns = [c0, c1, c3, c2]
        last = reflector(u[9:11], (2, 3))
        upper[0] = [r[0], r[1], r[3], r[2]]
        upper[1, 1:] = [r[4], r[6], r[5]]
        upper[2, 2:] = [r[10], r[11]]
        upper[3, 3] = r[12]
    q = first[0] @ first[1] @ last
    return q, upper, columns


class Budget:
    def __init__(self, name):
        self.name = name
        self.r_max = 0.0
        self.r_squares = 0.0
        self.r_count = 0
        self.u_max = 0.0
        self.scale = 0.0
        self.phase = 0.0
        self.recon = 0.0
        self.unitary = 0.0
        self.norm = 0.0
        self.tones = 0

    def add(self, tone):
        self.r_max = max(self.r_max, tone.r_max)
        self.r_squares += tone.r_squares
        self.r_count += tone.r_count
        for field in ("u_max", "scale", "phase", "recon", "unitary", "norm"):
            setattr(self, field, max(getattr(self, field), getattr(tone, field)))
        self.tones += 1

    def r_rms(self):
        return np.sqrt(self.r_squares / self.r_count) if self.r_count else 0.0

    def row(self):
        return (self.name, self.tones, self.r_max, self.r_rms(), self.u_max, self.scale,
                self.phase, self.recon, self.unitary, self.norm)


def scale_bits(matrix16):
    peak = max(max(abs(c) for c in entry) for row in matrix16 for entry in row)
    return peak.bit_length()


def tone_class(matrix16):
    """Budget key, the class of the tones outside the budget, and the condition number."""
    bits = scale_bits(matrix16)
    if not bits:
        return "zero matrix", "singular", np.inf
    condition = np.linalg.cond(float_matrix(matrix16))
    if bits >= 15 and condition < 100:
        return "held", None, condition
    if condition >= 1e4:
        return "singular", "singular", condition
    if bits < 15:
        key = "peak of %02d bits" % bits
    else:
        key = "normalized, cond < 1e4"
    return key, "tiny" if bits < 5 else "reduced scale", condition


def measure_tone(case):
    """Errors of one tone against the floating-point reference, and its failures."""
    name, matrix16, exponent = case
    trace = []
    words = model.tone(model.pack_rows(matrix16), exponent, trace)
    tone = Budget(name)
    tone.key, tone.outside, tone.condition = tone_class(matrix16)
    tone.failures = []

    # a zero column must give the identity reflector and a zero scale, bit for bit
    for step in trace:
        if step.s == 0 and (step.w != 0 or any(step.u[r] != (0, 0) for r in step.rows)):
            tone.failures.append("zero column without identity reflector")

    h = float_matrix(matrix16)
    all_slots = slots(words)
    for index, order in enumerate((model.GROUP_A, model.GROUP_B)):
        r_slots = all_slots[16 * index:16 * index + 16]
        u_slots = all_slots[32 + 16 * index:32 + 16 * index + 16]
        if r_slots[15] != exponent:
            tone.failures.append("info slot")
        r = np.array([complex_slot(s, R_LSB) for s in r_slots[:13]])
        u = np.array([complex_slot(s, U_LSB) for s in u_slots[:11]])
        sigma = np.array([scale_value(s) for s in u_slots[11:15]])

        # phase of each reflection from the leading entry of the decoded reflector
        phases = [u[k] / abs(u[k]) if abs(u[k]) else None for k in (0, 4, 7, 9)]
        reference_r, reference_u, reference_sigma, phase_error = float_group(h, order, phases)

        r_errors = np.abs(r - reference_r) / R_LSB
        tone.r_max = max(tone.r_max, r_errors.max())
        tone.r_squares += np.sum(r_errors ** 2)
        tone.r_count += len(r_errors)
        tone.u_max = max(tone.u_max, (np.abs(u - reference_u) / U_LSB).max())
        scale_errors = [abs(inverse(a) - inverse(b)) / R_LSB for a, b in zip(sigma, reference_sigma)]
        tone.scale = max(tone.scale, max(scale_errors))
        tone.phase = max(tone.phase, phase_error.max() / R_LSB)

        for start, stop in ((0, 4), (4, 7), (7, 9), (9, 11)):
            norm = np.sum(np.abs(u[start:stop]) ** 2)
            if norm > 0:
                tone.norm = max(tone.norm, abs(norm - 2.0))

        for branch in ("a", "b"):
            q, upper, columns = branch_matrices(r, u, order, branch)
            tone.recon = max(tone.recon, np.abs(q @ upper - h[:, columns]).max() / R_LSB)
            tone.unitary = max(tone.unitary, np.abs(q.conj().T @ q - np.eye(4)).max())
    return tone


def class_tones(generator, count):
    """Normalized tones with condition numbers log-uniform from 2 to 100."""
    cases = []
    while len(cases) < count:
        condition = np.exp(generator.uniform(np.log(2.0), np.log(100.0)))
        inner = np.sort(np.exp(generator.uniform(-np.log(condition), 0.0, 2)))[::-1]
        matrix = conditioned_matrix(generator, condition, inner, generator.uniform(16384, 32767))
        exponent = int(generator.integers(64))
        if np.linalg.cond(float_matrix(matrix)) < 100:
            cases.append(("normalized", matrix, exponent))
    return cases


def edge_tones(generator, count):
    """Normalized tones at the edge of the budget: condition numbers from 90 to 100,
    the largest entry within 1024 of half scale, and the inner singular values both
    at the top, both at the bottom or log-uniform."""
    cases = []
    while len(cases) < count:
        condition = generator.uniform(90.0, 100.0)
        kind = len(cases) % 3
        if kind == 0:
            inner = (1.0, 1.0)
        elif kind == 1:
            inner = (1.0 / condition, 1.0 / condition)
        else:
            inner = np.sort(np.exp(generator.uniform(-np.log(condition), 0.0, 2)))[::-1]
        matrix = conditioned_matrix(generator, condition, inner, generator.uniform(16384, 17408))
        exponent = int(generator.integers(64))
        if np.linalg.cond(float_matrix(matrix)) < 100:
            cases.append(("edge", matrix, exponent))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=2000, help="extra random tones of each kind")
    parser.add_argument("--normalized", type=int, default=20000,
                        help="normalized tones with condition numbers from 2 to 100")
    parser.add_argument("--edge", type=int, default=10000,
                        help="normalized tones at the edge of the budget")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    cases = list(tone_set.tone_set())
    for _ in range(args.random):
        cases.append(("random full scale", tone_set.random_matrix(generator, 32767),
                      generator.randrange(64)))
        bits = generator.randint(5, 14)
        cases.append(("random %d bits" % bits, tone_set.random_matrix(generator, (1 << bits) - 1),
                      generator.randrange(64)))
    for number, (real, imag, exponent) in enumerate(FIXED_TONES, 1):
        cases.append(("fixed tone %d" % number, fixed_matrix(real, imag), exponent))
    drawn = np.random.default_rng(args.seed)
    cases.extend(class_tones(drawn, args.normalized))
    cases.extend(edge_tones(drawn, args.edge))

    # the budget holds for normalized tones (largest I or Q magnitude at least half of
    # full scale) with a condition number below 100, the others have limits on Q alone
    held = Budget("normalized, cond < 100")
    held_rows = [Budget(name) for name, _, _ in HELD_ROWS]
    fixed_rows = []
    others = {}
    classes = {}
    failures = []
    with multiprocessing.Pool(args.jobs) as pool:
        for tone in pool.imap(measure_tone, cases, chunksize=64):
            failures.extend(tone.failures)
            if tone.name.startswith("fixed"):
                fixed_rows.append(Budget(tone.name))
                fixed_rows[-1].add(tone)
            if tone.key == "held":
                held.add(tone)
                for budget, (_, low, high) in zip(held_rows, HELD_ROWS):
                    if low <= tone.condition < high:
                        budget.add(tone)
                continue
            classes[tone.key] = tone.outside
            others.setdefault(tone.key, Budget(tone.key)).add(tone)

    header = ("tones", "n", "R max", "R rms", "u max", "scale", "phase", "recon max", "unitary",
              "norm")
    print("%-26s %6s %8s %8s %8s %8s %8s %10s %10s %10s" % header)
    for budget in [held] + held_rows + fixed_rows + [others[key] for key in sorted(others)]:
        print("%-26s %6d %8.2f %8.3f %8.2f %8.2f %8.2f %10.2f %10.2e %10.2e" % budget.row())

    if held.r_max > LIMIT_R_MAX or held.r_rms() > LIMIT_R_RMS or held.u_max > LIMIT_U_MAX:
        failures.append("R or u error over the budget")
    if held.scale > LIMIT_SCALE or held.phase > LIMIT_PHASE:
        failures.append("scale factor or phase error over the budget")
    if held.recon > LIMIT_RECON or held.unitary > LIMIT_UNITARY or held.norm > LIMIT_NORM:
        failures.append("reconstruction, unitarity or norm over the budget")

    print()
    print("%-26s %6s %10s %10s %10s %10s" % ("outside the budget", "n", "recon max", "limit",
                                              "unitary", "limit"))
    for name, (recon_limit, unitary_limit) in OUTSIDE_LIMITS.items():
        members = [others[key] for key in sorted(others) if classes[key] == name]
        if not members:
            failures.append("no %s tones" % name)
            continue
        tones = sum(budget.tones for budget in members)
        recon = max(budget.recon for budget in members)
        unitary = max(budget.unitary for budget in members)
        print("%-26s %6d %10.2f %10.2f %10.2e %10.2e" % (name, tones, recon, recon_limit,
                                                         unitary, unitary_limit))
        if recon > recon_limit or unitary > unitary_limit:
            failures.append("reconstruction or unitarity of %s tones over the limit" % name)

    if failures:
        for failure in sorted(set(failures)):
            print("FAIL", failure)
        return 1
    print("PASS model error budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
