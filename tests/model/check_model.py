#!/usr/bin/env python3
"""Floating-point check of the reference model and its measured error budget.

For every tone of the tone set and for extra random tones, each branch of both
groups is decoded from the result words and compared with a double-precision
complex Householder QR of H P that uses the same phase convention.
"""

import argparse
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
LIMIT_U_MAX = 192.0
LIMIT_RECON = 16.0
LIMIT_UNITARY = 2.0e-3
LIMIT_NORM = 1.0e-3
LIMIT_SIGMA = 1.0e-3

# reconstruction (LSB of Q3.13) and unitarity limits of the tones outside the budget
OUTSIDE_LIMITS = {
    "reduced scale": (16.0, 2.0e-3),
    "tiny": (1.5, 1.5e-3),
    "singular": (16.0, 1.0e-3),
}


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


def float_matrix(matrix16):
    return np.array([[complex(*entry) for entry in row] for row in matrix16]) / 32768.0


def float_reflection(work, rows, column, trailing):
    """Householder step with the model's phase convention, in place."""
    x = work[list(rows), column]
    nrm = np.linalg.norm(x)
    lead = x[0]
    phase = lead / abs(lead) if abs(lead) > 0 else 1.0
    z = x.copy()
    z[0] = lead + phase * nrm
    w = nrm * (nrm + abs(lead))
    u = z / np.sqrt(w) if w > 0 else np.zeros_like(z)
    for j in trailing:
        y = work[list(rows), j]
        work[list(rows), j] = y - u * np.vdot(u, y)
    return -phase * nrm, u, (1.0 / np.sqrt(w) if w > 0 else 0.0)


def float_group(h, order):
    c0, c1, c2, c3 = order
    work = h.copy()
    alpha1, u1, s1 = float_reflection(work, (0, 1, 2, 3), c0, (c1, c2, c3))
    r0 = [alpha1, work[0, c1], work[0, c2], work[0, c3]]
    alpha2, u2, s2 = float_reflection(work, (1, 2, 3), c1, (c2, c3))
    r1 = [alpha2, work[1, c2], work[1, c3]]
    branch = work.copy()
    alpha3a, u3a, s3a = float_reflection(work, (2, 3), c2, (c3,))
    r2a = [alpha3a, work[2, c3], work[3, c3]]
    alpha3b, u3b, s3b = float_reflection(branch, (2, 3), c3, (c2,))
    r2b = [alpha3b, branch[2, c2], branch[3, c2]]
    u = list(u1) + list(u2) + list(u3a) + list(u3b)
    return np.array(r0 + r1 + r2a + r2b), np.array(u), np.array([s1, s2, s3a, s3b])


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
        self.r_errors = []
        self.u_errors = []
        self.recon = 0.0
        self.unitary = 0.0
        self.norm = 0.0
        self.sigma = 0.0
        self.tones = 0

    def row(self):
        r = np.array(self.r_errors) if self.r_errors else np.zeros(1)
        u = np.array(self.u_errors) if self.u_errors else np.zeros(1)
        return (self.name, self.tones, r.max(), np.sqrt(np.mean(r ** 2)), u.max(),
                self.recon, self.unitary, self.norm, self.sigma)


def check_tone(matrix16, exponent, budget, compare_r):
    words = model.tone(model.pack_rows(matrix16), exponent)
    h = float_matrix(matrix16)
    all_slots = slots(words)
    failures = []
    for index, order in enumerate((model.GROUP_A, model.GROUP_B)):
        r_slots = all_slots[16 * index:16 * index + 16]
        u_slots = all_slots[32 + 16 * index:32 + 16 * index + 16]
        if r_slots[15] != exponent:
            failures.append("info slot")
        r = np.array([complex_slot(s, R_LSB) for s in r_slots[:13]])
        u = np.array([complex_slot(s, U_LSB) for s in u_slots[:11]])
        sigma = np.array([scale_value(s) for s in u_slots[11:15]])
        reference_r, reference_u, reference_sigma = float_group(h, order)

        if compare_r:
            budget.r_errors.extend(np.abs(r - reference_r) / R_LSB)
            budget.u_errors.extend(np.abs(u - reference_u) / U_LSB)
            nonzero = reference_sigma > 0
            if np.any(nonzero):
                relative = np.abs(sigma[nonzero] / reference_sigma[nonzero] - 1.0)
                budget.sigma = max(budget.sigma, relative.max())

        for start, stop in ((0, 4), (4, 7), (7, 9), (9, 11)):
            norm = np.sum(np.abs(u[start:stop]) ** 2)
            if norm > 0:
                budget.norm = max(budget.norm, abs(norm - 2.0))

        for branch in ("a", "b"):
            q, upper, columns = branch_matrices(r, u, order, branch)
            recon = np.abs(q @ upper - h[:, columns]).max() / R_LSB
            unitary = np.abs(q.conj().T @ q - np.eye(4)).max()
            budget.recon = max(budget.recon, recon)
            budget.unitary = max(budget.unitary, unitary)
    budget.tones += 1
    return failures


def scale_bits(matrix16):
    peak = max(max(abs(c) for c in entry) for row in matrix16 for entry in row)
    return peak.bit_length()


def check_zero_columns(matrix16, exponent):
    """A zero column must give the identity reflector and a zero scale, bit for bit."""
    trace = []
    model.tone(model.pack_rows(matrix16), exponent, trace)
    for step in trace:
        if step.s == 0 and (step.w != 0 or any(step.u[r] != (0, 0) for r in step.rows)):
            return ["zero column without identity reflector"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=2000, help="extra random tones of each kind")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    cases = list(tone_set.tone_set())
    for _ in range(args.random):
        cases.append(("random full scale", tone_set.random_matrix(generator, 32767),
                      generator.randrange(64)))
        bits = generator.randint(5, 14)
        cases.append(("random %d bits" % bits, tone_set.random_matrix(generator, (1 << bits) - 1),
                      generator.randrange(64)))

    # the budget holds for normalized tones (peak entry at least half of full scale)
    # with a condition number below 100, the others have looser limits on Q alone
    held = Budget("normalized, cond < 100")
    good = Budget("normalized, cond < 10")
    others = {}
    classes = {}
    failures = []
    for name, matrix, exponent in cases:
        failures.extend(check_zero_columns(matrix, exponent))
        bits = scale_bits(matrix)
        condition = np.linalg.cond(float_matrix(matrix)) if bits else np.inf
        if bits >= 15 and condition < 10:
            check_tone(matrix, exponent, good, True)
        if bits >= 15 and condition < 100:
            budget = held
        else:
            if not bits:
                key = "zero matrix"
            elif condition >= 1e4:
                key = "singular"
            elif bits < 15:
                key = "peak of %02d bits" % bits
            else:
                key = "normalized, cond < 1e4"
            if not bits or condition >= 1e4:
                classes[key] = "singular"
            elif bits < 5:
                classes[key] = "tiny"
            else:
                classes[key] = "reduced scale"
            budget = others.setdefault(key, Budget(key))
        failures.extend(check_tone(matrix, exponent, budget, True))

    header = ("tones", "n", "R max", "R rms", "u max", "recon max", "unitary", "norm", "sigma")
    print("%-24s %6s %8s %8s %8s %10s %10s %10s %10s" % header)
    rows = [held, good] + [others[key] for key in sorted(others)]
    for budget in rows:
        print("%-24s %6d %8.2f %8.3f %8.2f %10.2f %10.2e %10.2e %10.2e" % budget.row())

    _, _, r_max, r_rms, u_max, recon, unitary, norm, sigma = held.row()
    if r_max > LIMIT_R_MAX or r_rms > LIMIT_R_RMS or u_max > LIMIT_U_MAX:
        failures.append("R or u error over the budget")
    if recon > LIMIT_RECON or unitary > LIMIT_UNITARY or norm > LIMIT_NORM or sigma > LIMIT_SIGMA:
        failures.append("reconstruction, unitarity, norm or scale over the budget")

    print()
    print("%-24s %6s %10s %10s %10s %10s" % ("outside the budget", "n", "recon max", "limit",
                                              "unitary", "limit"))
    for name, (recon_limit, unitary_limit) in OUTSIDE_LIMITS.items():
        members = [others[key] for key in sorted(others) if classes[key] == name]
        if not members:
            failures.append("no %s tones" % name)
            continue
        tones = sum(budget.tones for budget in members)
        recon = max(budget.recon for budget in members)
        unitary = max(budget.unitary for budget in members)
        print("%-24s %6d %10.2f %10.2f %10.2e %10.2e" % (name, tones, recon, recon_limit,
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
