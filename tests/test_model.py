import random
import re
import sys
import time
import zlib
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import code, errors, frame, gen_rom, gen_vectors, throughput  # noqa: E402
from model.decoder import CLEAN, CORRECTED, FAILED, decode, flip_vector, weight  # noqa: E402

CASES = ROOT / "tests" / "cases"


@pytest.fixture(scope="module")
def codeword():
    return code.random_codeword(random.Random(11))


def flip(word, bits):
    return [c ^ e for c, e in zip(word, errors.to_slices(bits))]


# BASE MATRIX

def test_adjacent_columns_share_no_row():
    row_offset, _ = code.base_matrix()
    for g in range(code.GROUPS):
        for j in range(code.COLUMNS):
            assert row_offset[g][j] != row_offset[g][(j + 1) % code.COLUMNS]


def test_every_block_row_used_once_per_group():
    row_offset, shift = code.base_matrix()
    for g in range(code.GROUPS):
        assert set(row_offset[g]) == {0, 1, 2, 3}
        assert all(0 <= s < code.Z for s in shift[g])
    for j in range(code.COLUMNS):
        rows = [R for R, _ in code.column_rows(j)]
        assert [R // 4 for R in rows] == [0, 1, 2, 3]


def test_parity_mask_rank():
    mask = code.parity_mask(code.base_matrix()[0])
    assert code.gf2_rank(mask) == code.MASK_RANK
    full = (1 << code.PARITY_COLUMNS) - 1
    for g in range(code.GROUPS):
        assert mask[4 * g] ^ mask[4 * g + 1] ^ mask[4 * g + 2] ^ mask[4 * g + 3] == full


def test_parity_part_rank():
    packed = code.parity_matrix_packed()
    assert int(sum(np.bitwise_count(packed).sum(axis=1))) == 4 * code.Z * code.PARITY_COLUMNS
    assert code.gf2_eliminate(packed, code.ROWS * code.Z) == code.PARITY_RANK


def test_rank_check_sees_a_singular_part():
    packed = code.parity_matrix_packed()
    packed[:, :2] = 0
    assert code.gf2_eliminate(packed, code.ROWS * code.Z) < code.PARITY_RANK


# ENCODER

def test_encoder_gives_zero_syndrome():
    rng = random.Random(3)
    code.parity_solver()
    for _ in range(3):
        start = time.perf_counter()
        word = code.random_codeword(rng)
        assert time.perf_counter() - start < 1.0
        assert not any(code.syndrome(word))


def test_syndrome_matches_parity_check_definition():
    rng = random.Random(4)
    word = [rng.getrandbits(code.Z) for _ in range(code.COLUMNS)]
    bits = code.slices_to_bits(word)
    row_offset, shift = code.base_matrix()
    R, i = 6, 17
    g = R // 4
    expected = 0
    for j in range(code.COLUMNS):
        if 4 * g + row_offset[g][j] == R:
            expected ^= int(bits[code.Z * j + (i + shift[g][j]) % code.Z])
    assert code.syndrome(word)[R] >> i & 1 == expected


# DECODER

@pytest.mark.parametrize("iterations", list(range(15)) + [24])
def test_decoder_iterations(codeword, iterations):
    bits = errors.pattern(iterations, random.Random(100 + iterations))
    start = time.perf_counter()
    result = decode(flip(codeword, bits))
    assert time.perf_counter() - start < 0.2
    assert result.iterations == iterations
    assert result.weight_before == weight(code.syndrome(errors.to_slices(bits)))
    if iterations == 0:
        assert result.status == CLEAN and result.weight_before == 0
    elif iterations == 24:
        assert result.status == FAILED and result.weight_after == result.weight_before == 4
    else:
        assert result.status == CORRECTED and result.weight_after == 0
        assert result.weight_before == 4 * iterations
        assert result.word == codeword


def test_threshold_zero_acts_as_one(codeword):
    bits = errors.pattern(5, random.Random(7))
    assert decode(flip(codeword, bits), 0) == decode(flip(codeword, bits), 1)


@pytest.mark.parametrize("threshold", [5, 6, 7])
def test_high_threshold_flips_nothing(codeword, threshold):
    received = flip(codeword, [(3, 9)])
    result = decode(received, threshold)
    assert result.status == FAILED and result.iterations == 24
    assert result.weight_before == result.weight_after == 4
    assert result.word == received


def test_single_error_at_threshold_four(codeword):
    result = decode(flip(codeword, [(127, 127)]), 4)
    assert (result.status, result.iterations, result.word) == (CORRECTED, 1, codeword)


# FRAMES

def bitwise_crc(beats):
    crc = 0xFFFFFFFF
    for beat in beats:
        for n in range(128):
            crc ^= beat >> n & 1
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_known_vectors():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    beats = [0x0123456789ABCDEF_FEDCBA9876543210, 1 << 127, 0]
    assert frame.crc(beats) == bitwise_crc(beats)


def test_frame_layout(codeword):
    received = flip(codeword, errors.pattern(3, random.Random(5)))
    result = decode(received)
    beats = frame.frame(2, 0x1FE, 3, received, result)
    assert len(beats) == 114
    head = beats[0]
    assert head & 0xFF == 0xFE
    assert head >> 8 & 0xFF == 3
    assert head >> 16 & 0xFF == CORRECTED
    assert head >> 24 & 0xFF == 3
    assert head >> 32 & 0xFFFF == result.weight_before == 12
    assert head >> 48 & 0xFFFF == 0
    assert head >> 64 == 2
    assert beats[1:113] == codeword[:112]
    assert beats[113] == bitwise_crc(beats[:113])
    link = frame.link_beats(0x1FE, 3, received, result)
    assert link[0] == head & ((1 << 64) - 1) and link[1:] == beats[1:113]


def test_failed_frame_carries_received_bits(codeword):
    received = flip(codeword, errors.failure_pattern(random.Random(8)))
    beats = frame.frame(0, 1, 1, received, decode(received))
    assert beats[1:113] == received[:112]
    assert beats[0] >> 16 & 0xFF == FAILED


# COUNTERS

def test_counters_follow_status():
    assert frame.counters([]) == (0, 0, 0)
    assert frame.counters([CLEAN, CORRECTED, FAILED, CORRECTED, CORRECTED]) == (5, 1, 3)


def test_counters_saturate():
    limit = frame.COUNT_LIMIT
    assert frame.counters([CORRECTED] * (limit - 1) + [FAILED]) == (limit, 1, limit - 1)
    assert frame.counters([CORRECTED] * limit) == (limit, 0, limit)
    assert frame.counters([CORRECTED] * (limit + 1) + [FAILED]) == (limit, 1, limit)


# GENERATED FILES

def test_rom_matches_table(tmp_path):
    rom, table = tmp_path / "rom.v", tmp_path / "table.rst"
    sys.argv = ["gen_rom.py", "--rom", str(rom), "--table", str(table)]
    gen_rom.main()
    assert rom.read_text() == (ROOT / "rtl" / "nrb_code_rom.v").read_text()
    assert table.read_text() == (ROOT / "doc" / "base_matrix.rst").read_text()


def test_rom_entries():
    text = (ROOT / "rtl" / "nrb_code_rom.v").read_text()
    entries = re.findall(r"7'd(\d+): begin\s+row_sel = \{([^}]*)\};\s+shift = \{([^}]*)\};", text)
    assert len(entries) == code.COLUMNS
    row_offset, shift = code.base_matrix()
    for column, rows, shifts in entries:
        j = int(column)
        rows = [int(v.split("'d")[1]) for v in rows.split(",")][::-1]
        shifts = [int(v.split("'d")[1]) for v in shifts.split(",")][::-1]
        assert rows == [row_offset[g][j] for g in range(code.GROUPS)]
        assert shifts == [shift[g][j] for g in range(code.GROUPS)]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by python3 model/gen_vectors.py")
    return [int(line, 16) for line in lines[1:]]


def test_vectors_regenerate(tmp_path):
    committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*.hex"))
    assert len(committed) == len(gen_vectors.SETS) * gen_vectors.CHANNELS * 4
    for name in gen_vectors.SETS:
        gen_vectors.write_set(name, tmp_path / name)
    for relative in committed:
        assert (tmp_path / relative).read_bytes() == (CASES / relative).read_bytes(), relative


@pytest.mark.parametrize("name", ["basic", "thresholds"])
def test_vectors_decode_to_frames(name):
    for channel in range(gen_vectors.CHANNELS):
        beats = read_hex(CASES / name / f"rx_ch{channel}.hex")
        frames = read_hex(CASES / name / f"frames_ch{channel}.hex")
        index = read_hex(CASES / name / f"index_ch{channel}.hex")
        thresholds = read_hex(CASES / name / f"threshold_ch{channel}.hex")
        assert len(beats) == 512 * len(index) and len(frames) == 114 * len(index)
        assert len(thresholds) == len(index)
        for k, entry in enumerate(index):
            received = [sum(beats[512 * k + 4 * j + n] << (32 * n) for n in range(4))
                        for j in range(code.COLUMNS)]
            expected = frames[114 * k:114 * (k + 1)]
            result = decode(received, thresholds[k])
            assert frame.frame(channel, k, k % 4, received, result) == expected
            assert expected[0] & ((1 << 72) - 1) == entry


def test_threshold_groups_cover_every_value():
    used = set()
    for channel in range(gen_vectors.CHANNELS):
        thresholds = read_hex(CASES / "thresholds" / f"threshold_ch{channel}.hex")
        groups = [t for k, t in enumerate(thresholds) if k == 0 or thresholds[k - 1] != t]
        assert groups == gen_vectors.GROUP_THRESHOLDS[channel]
        used |= set(groups)
    assert used == set(range(8)) - {gen_vectors.THRESHOLD}
    assert gen_vectors.GROUP_THRESHOLDS[2][:2] == [0, 1]


def test_dense_set_is_rich():
    for channel in range(gen_vectors.CHANNELS):
        index = read_hex(CASES / "dense" / f"index_ch{channel}.hex")
        status = [entry >> 16 & 0xFF for entry in index]
        iterations = [entry >> 24 & 0xFF for entry in index]
        before = [entry >> 32 & 0xFFFF for entry in index]
        assert status.count(FAILED) == 4 and status.count(CORRECTED) == 4
        assert all(b >= 1500 for b, s in zip(before, status) if s == FAILED)
        assert all(i >= 8 for i, s in zip(iterations, status) if s == CORRECTED)


# Codeword 3 is corrected on the update of block column 79 in the first
# iteration and codeword 4 in the tenth, so that codeword 3's buffer is freed
# long before codeword 4's when both are decoded at once.
def test_dispatch_set_orders_decodes():
    for channel in range(gen_vectors.CHANNELS):
        beats = read_hex(CASES / "dispatch" / f"rx_ch{channel}.hex")
        frames = read_hex(CASES / "dispatch" / f"frames_ch{channel}.hex")
        index = read_hex(CASES / "dispatch" / f"index_ch{channel}.hex")
        thresholds = read_hex(CASES / "dispatch" / f"threshold_ch{channel}.hex")
        assert [entry >> 24 & 0xFF for entry in index] == [0, 0, 0, 1, 10, 0, 0, 0]
        assert set(thresholds) == {gen_vectors.DISPATCH_THRESHOLD}
        received = [sum(beats[512 * 3 + 4 * j + n] << (32 * n) for n in range(4)) for j in range(code.INFO_COLUMNS)]
        payload = frames[114 * 3 + 1:114 * 3 + 1 + code.INFO_COLUMNS]
        columns = [j for j in range(code.INFO_COLUMNS) if received[j] != payload[j]]
        assert max(columns) == gen_vectors.DISPATCH_COLUMNS - 1


# Each round of the copyorder set: a failure as codeword 2, then codeword 3 at
# 20 iterations and codewords 4 to 6 at one; codeword 1 of the second round at
# six.
def test_copy_order_set_rounds():
    for channel in range(gen_vectors.CHANNELS):
        index = read_hex(CASES / "copyorder" / f"index_ch{channel}.hex")
        status = [entry >> 16 & 0xFF for entry in index]
        iterations = [entry >> 24 & 0xFF for entry in index]
        assert len(index) == 14
        assert [i for i, s in enumerate(status) if s == FAILED] == [2, 9]
        assert iterations[:2] + iterations[3:7] == [0, 0, 20, 1, 1, 1]
        assert iterations[7:9] + iterations[10:14] == [0, 6, 20, 1, 1, 1]


# The copysweep set: codeword 2 fails at threshold 2 and codeword 4 is
# corrected on its 858th column update (seventh iteration); the rest are
# error-free, and every channel receives the same codewords.
def test_copy_sweep_set_rounds():
    received = []
    for channel in range(gen_vectors.CHANNELS):
        index = read_hex(CASES / "copysweep" / f"index_ch{channel}.hex")
        thresholds = read_hex(CASES / "copysweep" / f"threshold_ch{channel}.hex")
        status = [entry >> 16 & 0xFF for entry in index]
        iterations = [entry >> 24 & 0xFF for entry in index]
        assert len(index) == 7
        assert [i for i, s in enumerate(status) if s == FAILED] == [2]
        assert iterations[:2] + iterations[3:] == [0, 0, 0, 7, 0, 0]
        assert set(thresholds) == {gen_vectors.COPY_SWEEP_THRESHOLD}
        received.append(read_hex(CASES / "copysweep" / f"rx_ch{channel}.hex"))
    assert all(beats == received[0] for beats in received)
    word = [sum(received[0][512 * 4 + 4 * j + n] << (32 * n) for n in range(4)) for j in range(code.COLUMNS)]
    syndrome = [0] * code.ROWS
    for j, value in enumerate(word):
        for row, shift in code.column_rows(j):
            syndrome[row] ^= code.rotr(value, shift)
    updates = 0
    while any(syndrome) and updates < 24 * code.COLUMNS:
        j = updates % code.COLUMNS
        updates += 1
        terms = [((syndrome[row] << shift) | (syndrome[row] >> (code.Z - shift))) & code.MASK
                 for row, shift in code.column_rows(j)]
        flip = flip_vector(terms, gen_vectors.COPY_SWEEP_THRESHOLD)
        word[j] ^= flip
        for row, shift in code.column_rows(j):
            syndrome[row] ^= code.rotr(flip, shift)
    assert updates == 858


def index_status(name, channel):
    return [entry >> 16 & 0xFF for entry in read_hex(CASES / name / f"index_ch{channel}.hex")]


# The three frame counters differ on every channel, so a counter read at the
# wrong address or crossing in the wrong field gives the wrong count.
@pytest.mark.parametrize("name", ["basic", "failures"])
def test_sets_tell_frame_counters_apart(name):
    for channel in range(gen_vectors.CHANNELS):
        frames, failed, corrected = frame.counters(index_status(name, channel))
        assert frames > corrected > failed > 0


def test_random_set_is_corrected():
    for channel in range(gen_vectors.CHANNELS):
        statuses = index_status("random", channel)
        assert frame.counters(statuses) == (len(statuses), 0, len(statuses))


# THROUGHPUT

def test_workload_meets_condition():
    for channel in range(gen_vectors.CHANNELS):
        iterations = gen_vectors.plan("workload", channel)
        assert sum(iterations) == 12 * len(iterations)
        assert set(iterations) <= set(range(10, 15))
        assert throughput.meets_condition(iterations)
        assert throughput.simulate(iterations, throughput.PHY_LATENCY).holds()


def test_condition_is_sufficient():
    for order in throughput.cyclic_orders(range(10, 15), 4):
        if throughput.meets_condition(order, cyclic=True):
            assert throughput.simulate(order, throughput.PHY_LATENCY, repeat=12).holds(), order


def test_model_sees_broken_orders():
    assert not throughput.simulate([14, 10] * 6, throughput.PHY_LATENCY).holds()
    assert not throughput.simulate([20, 4] * 6, turns=True).holds()
    assert throughput.simulate([20, 4] * 6).holds()
    assert throughput.simulate([12] * 12, engines=1).mean_interval() > 1500
