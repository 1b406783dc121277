from functools import lru_cache

from model.code import COLUMNS, GROUPS, Z, base_matrix
from model.decoder import CORRECTED, FAILED, MAX_ITERATIONS, decode

MAX_CHAIN_ITERATIONS = 20
STEP_CHOICES = 3


def to_slices(bits):
    slices = [0] * COLUMNS
    for j, b in bits:
        slices[j] ^= 1 << b
    return slices


def partner_bit(j, b, g, other):
    _, shift = base_matrix()
    return (b - shift[g][j] + shift[g][other]) % Z


def checks(j, b):
    row_offset, shift = base_matrix()
    return [(4 * g + row_offset[g][j], (b - shift[g][j]) % Z) for g in range(GROUPS)]


@lru_cache(maxsize=None)
def links(j):
    """Columns above j that share a block row with j, with the group of that row."""
    row_offset, _ = base_matrix()
    return [(other, g) for other in range(j + 2, COLUMNS) for g in range(GROUPS)
            if row_offset[g][other] == row_offset[g][j]]


@lru_cache(maxsize=None)
def row_columns(R):
    row_offset, shift = base_matrix()
    g = R // 4
    return [(j, shift[g][j]) for j in range(COLUMNS) if row_offset[g][j] == R % 4]


def check_bits(check):
    R, i = check
    return [(j, (i + s) % Z) for j, s in row_columns(R)]


def build_chain(iterations, rng):
    """Middle bit plus two arms of rising columns, each link a check of its own.

    Every other check of a chain bit is kept free of the other error bits, so
    an inner bit sees a count of 2 until its outer neighbour is fixed. No
    other bit may touch three checks of the chain, or it could be flipped by
    mistake when those checks are unsatisfied together.
    """
    middle = (rng.randrange(COLUMNS // 4), rng.randrange(Z))
    bits = [middle]
    used = {}
    touched = {}

    def add(new_checks):
        for check in new_checks:
            used[check] = used.get(check, 0) + 1
            if used[check] == 1:
                for other in check_bits(check):
                    touched[other] = touched.get(other, 0) + 1

    def safe(bit, new_checks):
        extra = {}
        for check in new_checks:
            if check not in used:
                for other in check_bits(check):
                    extra[other] = extra.get(other, 0) + 1
        return all(touched.get(other, 0) + count < 3 or other in bits or other == bit
                   for other, count in extra.items())

    add(checks(*middle))
    groups_at_middle = set()
    for _ in range(2):
        (j, b), inner = middle, None
        for step in range(iterations - 1):
            banned = groups_at_middle if step == 0 else {inner}
            options = []
            for other, g in links(j):
                if g in banned:
                    continue
                partner = partner_bit(j, b, g, other)
                new_checks = checks(other, partner)
                if (used.get(new_checks[g]) == 1
                        and not any(check in used for k, check in enumerate(new_checks) if k != g)
                        and safe((other, partner), new_checks)):
                    options.append((other, g, partner, new_checks))
                if len(options) == STEP_CHOICES:
                    break
            if not options:
                return None
            other, g, partner, new_checks = rng.choice(options)
            if step == 0:
                groups_at_middle.add(g)
            add(new_checks)
            j, b, inner = other, partner, g
            bits.append((j, b))
    return bits


def verified(bits, status, iterations):
    if len(set(bits)) != len(bits):
        return False
    result = decode(to_slices(bits))
    if result.status != status or result.iterations != iterations:
        return False
    if status == FAILED:
        return result.weight_after == result.weight_before
    return not any(result.word)


def chain_pattern(iterations, rng):
    if not 1 <= iterations <= MAX_CHAIN_ITERATIONS:
        raise ValueError(f"no chain for {iterations} iterations")
    while True:
        bits = build_chain(iterations, rng)
        if bits and verified(bits, CORRECTED, iterations):
            return bits


@lru_cache(maxsize=None)
def four_cycles():
    """Column pairs whose bits can share two checks."""
    row_offset, shift = base_matrix()
    found = []
    for j1 in range(COLUMNS):
        for j2 in range(j1 + 2, COLUMNS):
            offsets = {}
            for g in range(GROUPS):
                if row_offset[g][j1] == row_offset[g][j2]:
                    offset = (shift[g][j2] - shift[g][j1]) % Z
                    if offset in offsets:
                        found.append((j1, j2, g))
                    offsets[offset] = g
    return found


def failure_pattern(rng):
    """Two bits sharing two checks: each sees a count of 2 and neither flips."""
    while True:
        j1, j2, g = rng.choice(four_cycles())
        b1 = rng.randrange(Z)
        bits = [(j1, b1), (j2, partner_bit(j1, b1, g, j2))]
        if verified(bits, FAILED, MAX_ITERATIONS):
            return bits


def random_pattern(rng, weight):
    bits = set()
    while len(bits) < weight:
        bits.add((rng.randrange(COLUMNS), rng.randrange(Z)))
    return sorted(bits)


def pattern(iterations, rng):
    if iterations == 0:
        return []
    if iterations == MAX_ITERATIONS:
        return failure_pattern(rng)
    return chain_pattern(iterations, rng)
