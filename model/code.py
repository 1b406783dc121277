import random
from functools import lru_cache

import numpy as np

GROUPS = 4
ROWS = 16
COLUMNS = 128
Z = 128
INFO_COLUMNS = 112
PARITY_COLUMNS = COLUMNS - INFO_COLUMNS
N = COLUMNS * Z
MASK = (1 << Z) - 1

# Each block column has one circulant per group, so the four rows of any group
# add up to the all-ones row. The mask therefore has rank 13 at best and the
# parity part rank 2045 at best. Three parity bits are free and set to zero.
PARITY_RANK = ROWS * Z - (GROUPS - 1)
MASK_RANK = ROWS - (GROUPS - 1)

# The base matrix is drawn from this seed, and the draw is repeated from the
# same generator until every property holds, so the table never changes.
SEED = 0x4E5242


def rotl(value, shift):
    shift %= Z
    return ((value << shift) | (value >> (Z - shift))) & MASK


def rotr(value, shift):
    return rotl(value, Z - shift % Z)


def gf2_rank(rows):
    rows = list(rows)
    rank = 0
    for bit in range(max((row.bit_length() for row in rows), default=0)):
        pivot = next((k for k in range(rank, len(rows)) if rows[k] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for k in range(len(rows)):
            if k != rank and rows[k] >> bit & 1:
                rows[k] ^= rows[rank]
        rank += 1
    return rank


def parity_mask(row_offset):
    mask = []
    for R in range(ROWS):
        g, offset = divmod(R, 4)
        mask.append(sum(1 << k for k in range(PARITY_COLUMNS)
                        if row_offset[g][INFO_COLUMNS + k] == offset))
    return mask


def draw_row_offsets(rng):
    row_offset = []
    for g in range(GROUPS):
        row = []
        for j in range(COLUMNS):
            banned = set()
            if j > 0:
                banned.add(row[j - 1])
            if j == COLUMNS - 1:
                banned.add(row[0])
            row.append(rng.choice([v for v in range(4) if v not in banned]))
        row_offset.append(row)
    return row_offset


def check_base_matrix(row_offset, shift):
    for g in range(GROUPS):
        for j in range(COLUMNS):
            if row_offset[g][j] == row_offset[g][(j + 1) % COLUMNS]:
                return False
            if not 0 <= shift[g][j] < Z:
                return False
        if set(row_offset[g]) != {0, 1, 2, 3}:
            return False
    return gf2_rank(parity_mask(row_offset)) == MASK_RANK


@lru_cache(maxsize=None)
def base_matrix():
    rng = random.Random(SEED)
    while True:
        row_offset = draw_row_offsets(rng)
        shift = [[rng.randrange(Z) for _ in range(COLUMNS)] for _ in range(GROUPS)]
        if not check_base_matrix(row_offset, shift):
            continue
        matrix = tuple(map(tuple, row_offset)), tuple(map(tuple, shift))
        if gf2_eliminate(parity_matrix_packed(matrix), ROWS * Z) == PARITY_RANK:
            return matrix


def column_rows(j, matrix=None):
    row_offset, shift = matrix or base_matrix()
    return [(4 * g + row_offset[g][j], shift[g][j]) for g in range(GROUPS)]


# BIT VECTORS

def bits_to_slices(bits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(COLUMNS, Z)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def slices_to_bits(slices):
    raw = b"".join(value.to_bytes(Z // 8, "little") for value in slices)
    return np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")


def syndrome(slices):
    rows = [0] * ROWS
    for j, value in enumerate(slices):
        if value:
            for R, s in column_rows(j):
                rows[R] ^= rotr(value, s)
    return rows


# PARITY PART

def parity_matrix_packed(matrix=None):
    """Rows 128R+i of H restricted to columns 112..127, packed into uint64."""
    words = PARITY_COLUMNS * Z // 64
    packed = np.zeros((ROWS * Z, words), dtype=np.uint64)
    for k in range(PARITY_COLUMNS):
        for R, s in column_rows(INFO_COLUMNS + k, matrix):
            for i in range(Z):
                col = k * Z + (i + s) % Z
                packed[R * Z + i, col // 64] |= np.uint64(1) << np.uint64(col % 64)
    return packed


def gf2_eliminate(matrix, columns):
    """Reduce packed rows in place; return the rank over the first columns."""
    rank = 0
    for col in range(columns):
        word, bit = divmod(col, 64)
        hits = np.nonzero((matrix[rank:, word] >> np.uint64(bit)) & np.uint64(1))[0]
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            matrix[[rank, pivot]] = matrix[[pivot, rank]]
        hits = np.nonzero((matrix[:, word] >> np.uint64(bit)) & np.uint64(1))[0]
        hits = hits[hits != rank]
        matrix[hits] ^= matrix[rank]
        rank += 1
    return rank


def unpack_rows(matrix, columns):
    raw = matrix.view(np.uint8).reshape(matrix.shape[0], -1)
    return np.unpackbits(raw, axis=1, bitorder="little")[:, :columns]


@lru_cache(maxsize=None)
def parity_solver():
    size = ROWS * Z
    identity = np.zeros((size, size // 64), dtype=np.uint64)
    index = np.arange(size)
    identity[index, index // 64] = np.uint64(1) << (index % 64).astype(np.uint64)
    augmented = np.concatenate([parity_matrix_packed(), identity], axis=1)
    rank = gf2_eliminate(augmented, size)
    if rank != PARITY_RANK:
        raise ValueError(f"parity part has rank {rank}, not {PARITY_RANK}")

    reduced = unpack_rows(augmented[:, :size // 64], size)
    transform = unpack_rows(augmented[:, size // 64:], size)
    pivots = reduced[:rank].argmax(axis=1)
    solver = np.zeros((size, size), dtype=np.float32)
    solver[pivots] = transform[:rank]
    return solver, transform[rank:].astype(np.float32)


# ENCODER

def encode(info_slices):
    if len(info_slices) != INFO_COLUMNS:
        raise ValueError("expected 112 information slices")
    target = syndrome(list(info_slices) + [0] * PARITY_COLUMNS)
    target_bits = slices_to_bits(target + [0] * (COLUMNS - ROWS))[:ROWS * Z].astype(np.float32)
    solver, null_rows = parity_solver()
    if np.any((null_rows @ target_bits).astype(np.int64) & 1):
        raise ValueError("information part outside the parity part's range")
    parity = (solver @ target_bits).astype(np.int64) & 1
    parity_slices = bits_to_slices(np.concatenate(
        [parity, np.zeros(N - PARITY_COLUMNS * Z, dtype=np.uint8)]))[:PARITY_COLUMNS]
    return list(info_slices) + parity_slices


def random_codeword(rng):
    return encode([rng.getrandbits(Z) for _ in range(INFO_COLUMNS)])
