"""Operand and result records for the arithmetic unit testbenches.

A record is one hex line, the concatenation of its fields with the first field
in the most significant bits, as a SystemVerilog concatenation reads it.
"""

import random

import qrd_model as model
import tone_set

SEED = 7
TRACE_TONES = 192


def record(fields):
    value = 0
    width = 0
    for field, size in fields:
        value = (value << size) | model.to_unsigned(field, size)
        width += size
    return "%0*x" % ((width + 3) // 4, value)


def lanes(values, size):
    """Packs four values, lane 3 first, as a [3:0][size-1:0] packed array."""
    return [(v, size) for v in reversed(values)]


def traces():
    steps = []
    for _, matrix, exponent in tone_set.tone_set()[:TRACE_TONES]:
        trace = []
        model.tone(model.pack_rows(matrix), exponent, trace)
        steps.extend(trace)
    return steps


def random_s(generator):
    bits = generator.randint(1, 40)
    return generator.randrange(1 << (bits - 1), 1 << bits)


def random_x(generator, width=model.X_WIDTH):
    kind = generator.randrange(4)
    high = (1 << (width - 1)) - 1
    if kind == 0:
        return generator.choice([high, -high - 1, 0, 1, -1])
    if kind == 1:
        bits = generator.randint(1, width - 1)
        return generator.randint(-(1 << bits), (1 << bits) - 1)
    return generator.randint(-high - 1, high)


# root

def root_record(s):
    result = model.root(s)
    zero, y, e, q = result
    _, ys, _ = model.reflector_scale(result)
    return record([(s, 40), (zero, 1), (y, 17), (e, 6), (q, 20), (ys, 17)])


def root_records(steps, generator):
    values = set()
    for step in steps:
        values.update((step.s, step.a, step.w))
    for bit in range(40):
        values.update(((1 << bit), (1 << bit) - 1, (1 << bit) + 1))
    values.update((0, model.S_MAX))
    for index in range(32, 128):
        for k in range(0, 40, 2):
            m = index << 33
            values.add(m >> k)
            values.add(((m + (1 << 33) - 1) >> k))
    while len(values) < 12000:
        values.add(random_s(generator))
    values = sorted(values)
    generator.shuffle(values)
    return [root_record(s) for s in values]


# sumsq

def sumsq_record(column, mask, lead):
    rows = [r for r in range(4) if (mask >> r) & 1]
    s, a = model.sumsq(column, rows, lead)
    return record(lanes([c[0] for c in column], 20) + lanes([c[1] for c in column], 20)
                  + [(mask, 4), (lead, 2), (s, 40), (a, 40)])


def sumsq_records(steps, generator):
    records = []
    for step in steps:
        mask = sum(1 << r for r in step.rows)
        records.append(sumsq_record(step.entries, mask, step.lead))
    extremes = [-(1 << 19), (1 << 19) - 1, 0, 1, -1]
    for _ in range(2000):
        if generator.randrange(3) == 0:
            column = [(generator.choice(extremes), generator.choice(extremes)) for _ in range(4)]
        else:
            column = [(random_x(generator), random_x(generator)) for _ in range(4)]
        records.append(sumsq_record(column, generator.randrange(16), generator.randrange(4)))
    return records


# phase

def phase_record(lead_entry, s, a):
    root_s = model.root(s)
    root_a = model.root(a)
    phase, alpha, pg, w = model.phase_unit(lead_entry, s, a, root_s, root_a)
    return record([(lead_entry[0], 20), (lead_entry[1], 20), (s, 40), (a, 40), (root_s[3], 20),
                   (root_a[0], 1), (root_a[1], 17), (root_a[2], 6), (root_a[3], 20),
                   (phase[0], 18), (phase[1], 18), (alpha[0], 20), (alpha[1], 20),
                   (pg[0], 22), (pg[1], 22), (w, 40)])


def phase_records(steps, generator):
    records = []
    for step in steps:
        records.append(phase_record(step.lead_entry, step.s, step.a))
    for _ in range(2000):
        lead = (random_x(generator), random_x(generator))
        a = model.magnitude(lead)
        extra = random_s(generator) if generator.randrange(2) else 0
        s = min(a + extra, model.S_MAX)
        if generator.randrange(8) == 0:
            s = max(a, generator.choice([model.S_MAX, random_s(generator)]))
        records.append(phase_record(lead, s, a))
    return records


# vector

def vector_record(z, scales):
    u = [model.vector_entry(entry, scale) for entry, scale in zip(z, scales)]
    return record(lanes([e[0] for e in z], 22) + lanes([e[1] for e in z], 22)
                  + lanes([r[0] for r in scales], 1)
                  + lanes([r[1] for r in scales], 17)
                  + lanes([r[2] for r in scales], 6)
                  + lanes([e[0] for e in u], 18) + lanes([e[1] for e in u], 18))


def step_z(step):
    return [step.pg if r == step.lead else step.entries[r] for r in range(4)]


def vector_records(steps, generator):
    records = []
    for index, step in enumerate(steps):
        z = step_z(step)
        records.append(vector_record(z, [step.scale] * 4))
        if len(step.rows) == 2 and index > 0 and len(steps[index - 1].rows) == 2:
            other = steps[index - 1]
            zb = step_z(step)
            za = step_z(other)
            records.append(vector_record([zb[2], zb[3], za[2], za[3]],
                                         [step.scale] * 2 + [other.scale] * 2))
    for _ in range(2000):
        z = [(random_x(generator, 22), random_x(generator, 22)) for _ in range(4)]
        scales = [model.reflector_scale(model.root(random_s(generator) if generator.randrange(6) else 0))
                  for _ in range(4)]
        records.append(vector_record(z, scales))
    return records


# lane

def lane_record(update, u, b, y):
    if update:
        result = model.lane_update(u, b, y)
    else:
        result = model.lane_dot(u, b)
    return record([(update, 1), (u[0], 18), (u[1], 18), (b[0], 21), (b[1], 21),
                   (y[0], 20), (y[1], 20), (result[0], 23), (result[1], 23)])


def random_u(generator):
    limit = (1 << 17) - 1
    if generator.randrange(4) == 0:
        return generator.choice([limit, -limit, 0, 1, -1])
    return generator.randint(-limit, limit)


def lane_records(steps, generator):
    records = []
    for step in steps[::3]:
        for (r, j), (u, y, _) in sorted(step.products.items()):
            records.append(lane_record(0, u, y, (random_x(generator), random_x(generator))))
            records.append(lane_record(1, u, step.dots[j], y))
    for _ in range(3000):
        u = (random_u(generator), random_u(generator))
        b = (random_x(generator, 21), random_x(generator, 21))
        y = (random_x(generator), random_x(generator))
        update = generator.randrange(2)
        if not update:
            b = (random_x(generator), random_x(generator))
        records.append(lane_record(update, u, b, y))
    return records


# dot tree

def tree_record(values, mask):
    chosen = [values[r] for r in range(4) if (mask >> r) & 1]
    d_all = model.dot_sum(chosen)
    d_low = model.dot_sum(values[0:2])
    d_high = model.dot_sum(values[2:4])
    return record(lanes([v[0] for v in values], 23) + lanes([v[1] for v in values], 23)
                  + [(mask, 4), (d_all[0], 21), (d_all[1], 21), (d_low[0], 21), (d_low[1], 21),
                     (d_high[0], 21), (d_high[1], 21)])


def tree_records(steps, generator):
    records = []
    for step in steps:
        for j in step.trailing:
            values = [step.products.get((r, j), (None, None, None))[2] for r in range(4)]
            values = [v if v is not None else (random_x(generator, 23), random_x(generator, 23))
                      for v in values]
            records.append(tree_record(values, sum(1 << r for r in step.rows)))
    for _ in range(2000):
        values = [(random_x(generator, 23), random_x(generator, 23)) for _ in range(4)]
        records.append(tree_record(values, generator.randrange(16)))
    return records


def all_units():
    generator = random.Random(SEED)
    steps = traces()
    return {
        "root": root_records(steps, generator),
        "sumsq": sumsq_records(steps, generator),
        "phase": phase_records(steps, generator),
        "vector": vector_records(steps, generator),
        "lane": lane_records(steps, generator),
        "dot_tree": tree_records(steps, generator),
    }
