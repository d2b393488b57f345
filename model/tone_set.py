"""The fixed set of test tones: directed cases, then random ones."""

import random

FULL = 32767
LOW = -32768
TONE_COUNT = 512
SEED = 20240


def zero_matrix():
    return [[(0, 0) for _ in range(4)] for _ in range(4)]


def random_matrix(generator, limit):
    return [[(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
             for _ in range(4)] for _ in range(4)]


def scaled(entry, factor):
    return tuple(max(LOW, min(FULL, int(round(c * factor)))) for c in entry)


def directed(generator):
    cases = []

    def add(name, matrix, exponent=None):
        if exponent is None:
            exponent = generator.randrange(64)
        cases.append((name, matrix, exponent))

    # padding tone and trivial matrices
    add("zero matrix", zero_matrix(), 0)
    add("zero matrix, exponent set", zero_matrix(), 63)
    identity = zero_matrix()
    for i in range(4):
        identity[i][i] = (FULL, 0)
    add("identity", identity)
    anti = zero_matrix()
    for i in range(4):
        anti[i][3 - i] = (0, LOW)
    add("anti-diagonal", anti)

    # one nonzero entry
    for r in range(4):
        for c in range(4):
            single = zero_matrix()
            single[r][c] = (generator.choice([FULL, LOW, 1, -1]), generator.choice([FULL, LOW, 0, 1]))
            add("single entry %d %d" % (r, c), single)

    # zero leading entries of both groups
    for lead in ((0, 0), (0, 2), (1, 1), (1, 3), (2, 2), (2, 0)):
        matrix = random_matrix(generator, FULL)
        matrix[lead[0]][lead[1]] = (0, 0)
        add("zero entry %d %d" % lead, matrix)
    matrix = random_matrix(generator, FULL)
    for r, c in ((0, 0), (0, 2), (1, 1), (1, 3)):
        matrix[r][c] = (0, 0)
    add("zero leading entries", matrix)

    # zero columns
    for columns in ((0,), (1,), (2,), (3,), (0, 1), (2, 3), (0, 2), (1, 3), (0, 1, 2)):
        matrix = random_matrix(generator, FULL)
        for r in range(4):
            for c in columns:
                matrix[r][c] = (0, 0)
        add("zero columns %s" % (columns,), matrix)
    matrix = random_matrix(generator, FULL)
    matrix[0] = [(0, 0)] * 4
    add("zero row 0", matrix)
    matrix = random_matrix(generator, FULL)
    matrix[3] = [(0, 0)] * 4
    add("zero row 3", matrix)

    # rank deficient
    for target, source, factor in ((1, 0, 1.0), (3, 2, -1.0), (2, 0, 0.5), (3, 1, 1j), (2, 3, -0.25j)):
        matrix = random_matrix(generator, 16383)
        for r in range(4):
            value = complex(*matrix[r][source]) * factor
            matrix[r][target] = scaled((value.real, value.imag), 1.0)
        add("column %d from column %d" % (target, source), matrix)
    for _ in range(3):
        left = [complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) for _ in range(4)]
        right = [complex(generator.uniform(-1, 1), generator.uniform(-1, 1)) for _ in range(4)]
        matrix = [[scaled(((left[r] * right[c]).real, (left[r] * right[c]).imag), 16000.0)
                   for c in range(4)] for r in range(4)]
        add("rank one", matrix)
    matrix = random_matrix(generator, FULL)
    for r in range(4):
        a = complex(*matrix[r][0])
        b = complex(*matrix[r][1])
        mix = 0.5 * a - 0.5 * b
        matrix[r][2] = scaled((mix.real, mix.imag), 1.0)
        matrix[r][3] = scaled(((a + b).real * 0.5, (a + b).imag * 0.5), 1.0)
    add("rank two", matrix)

    # full scale
    add("all most negative", [[(LOW, LOW)] * 4 for _ in range(4)])
    add("all most positive", [[(FULL, FULL)] * 4 for _ in range(4)])
    add("negative real axis", [[(LOW, 0)] * 4 for _ in range(4)])
    for _ in range(6):
        matrix = [[(generator.choice([FULL, LOW]), generator.choice([FULL, LOW])) for _ in range(4)]
                  for _ in range(4)]
        add("full scale signs", matrix)
    matrix = random_matrix(generator, FULL)
    for r in range(4):
        matrix[r][0] = (LOW, LOW)
    add("full scale lead column", matrix)

    # tiny entries
    add("all one", [[(1, 0)] * 4 for _ in range(4)])
    add("all minus one", [[(-1, -1)] * 4 for _ in range(4)])
    for limit in (1, 2, 3, 7):
        for _ in range(3):
            add("tiny %d" % limit, random_matrix(generator, limit))
    matrix = random_matrix(generator, FULL)
    matrix[0][0] = (1, 0)
    matrix[0][2] = (0, -1)
    add("tiny leading entries", matrix)
    matrix = zero_matrix()
    matrix[3][0] = (1, 0)
    matrix[2][1] = (0, 1)
    matrix[1][2] = (-1, 0)
    matrix[0][3] = (0, -1)
    add("tiny permutation", matrix)
    return cases


def tone_set():
    """Returns a list of (description, matrix of (I, Q) int16, exponent)."""
    generator = random.Random(SEED)
    cases = directed(generator)
    full_count = (TONE_COUNT - len(cases)) // 2
    for _ in range(full_count):
        cases.append(("random full scale", random_matrix(generator, FULL), generator.randrange(64)))
    while len(cases) < TONE_COUNT:
        bits = generator.randint(2, 13)
        cases.append(("random %d bits" % bits, random_matrix(generator, (1 << bits) - 1),
                      generator.randrange(64)))
    return cases
