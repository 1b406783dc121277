from dataclasses import dataclass

from model.code import COLUMNS, MASK, ROWS, Z, column_rows, rotr

MAX_ITERATIONS = 24
CLEAN, CORRECTED, FAILED = 0, 1, 2


@dataclass
class Result:
    status: int
    iterations: int
    weight_before: int
    weight_after: int
    word: list


def weight(rows):
    return sum(bin(row).count("1") for row in rows)


def flip_vector(u, threshold):
    a, b, c, d = u
    if threshold <= 1:
        return a | b | c | d
    if threshold == 2:
        return (a & (b | c | d)) | (b & (c | d)) | (c & d)
    if threshold == 3:
        return (a & b & (c | d)) | (c & d & (a | b))
    if threshold == 4:
        return a & b & c & d
    return 0


def decode(received, threshold=3):
    columns = [column_rows(j) for j in range(COLUMNS)]
    word = list(received)

    # LOAD
    S = [0] * ROWS
    for j, value in enumerate(word):
        for R, s in columns[j]:
            S[R] ^= rotr(value, s)
    weight_before = weight(S)
    if weight_before == 0:
        return Result(CLEAN, 0, 0, 0, word)

    # ITERATIONS
    for iteration in range(1, MAX_ITERATIONS + 1):
        for j in range(COLUMNS):
            u = [((S[R] << s) | (S[R] >> (Z - s))) & MASK for R, s in columns[j]]
            flip = flip_vector(u, threshold)
            if not flip:
                continue
            word[j] ^= flip
            for R, s in columns[j]:
                S[R] ^= rotr(flip, s)
            if not any(S):
                return Result(CORRECTED, iteration, weight_before, 0, word)

    return Result(FAILED, MAX_ITERATIONS, weight_before, weight(S), word)
