import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import msd_model as model
from msd_model import (
    BITS_PER_SYMBOL, CONSTELLATION_NAMES, INVK, MEAN_ENERGY, PAIRS, SEED,
    beat_to_column, column_to_beat, constellation_points, detect, float_detect, float_qr, gray_code,
    levels, llr_tdata, pack_matrix, pack_qr_out, pack_tone, qr_tone, rnd, rsqrt, rsqrt_detail, sat,
    seed_table, symbol_bits, tdata_llr, unpack_matrix, unpack_qr_out, unpack_tone, usat,
)

FIELD_NAMES = ("q", "rdiag", "roff", "rinv", "order")

# Noiseless tones must detect exactly on channels whose smallest R[k][k] is at least 1.0 (256 raw).
# Below that, the rounding of r and v in the projection leaves the Q columns skewed by a few 2^-9 over
# R[k][k], and that error times |u| (up to about 250 for 4096-QAM) can move a slice by a level.
EXACT_MIN_RDIAG = 256

# Format comparison against the float model (4096-QAM)
FORMAT_SNR_DB = 50.0
FORMAT_MIN_RDIAG = 128
FORMAT_MIN_AGREEMENT = 0.975
FORMAT_Q_TOLERANCE = 24 / 1024
FORMAT_R_TOLERANCE = 4 / 256


def quantize(values):
    """Complex values to S(12, 9) raw (..., 2); returns None when a sample would clip."""
    raw = np.stack([np.round(values.real * 512), np.round(values.imag * 512)], axis=-1)
    if np.abs(raw).max() > 2047 or raw.min() < -2048:
        return None
    return raw.astype(np.int64)


def complex_of(raw, fraction):
    return (raw[..., 0] + 1j * raw[..., 1]) / (1 << fraction)


def stored_r(fields):
    r = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        r[k][k] = fields["rdiag"][k] / 256
    for p, (k, m) in enumerate(PAIRS):
        r[k][m] = complex(fields["roff"][p][0], fields["roff"][p][1]) / 256
    return r


def random_channel(rng, deviation):
    values = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) * deviation / math.sqrt(2)
    return quantize(values)


def random_fields(rng):
    return dict(
        q=rng.integers(-1024, 1024, size=(4, 4, 2)),
        rdiag=rng.integers(-2048, 2048, size=4),
        roff=rng.integers(-2048, 2048, size=(6, 2)),
        rinv=rng.integers(0, 4096, size=4),
        order=rng.integers(0, 4, size=4),
    )


def same_fields(a, b):
    return all(np.array_equal(np.asarray(a[name]), np.asarray(b[name])) for name in FIELD_NAMES)


def bits_of(value):
    return {position for position in range(value.bit_length()) if value >> position & 1}


def bit_range(high, low):
    return set(range(low, high + 1))


# Arithmetic primitives

def test_rounding_and_saturation():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(1234, 0) == 1234
    assert sat(2048, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert sat(-5, 12) == -5
    assert usat(-1, 12) == 0
    assert usat(4096, 12) == 4095


def test_invk_table():
    assert INVK == tuple(math.floor(1024 * math.sqrt(energy) + 0.5) for energy in MEAN_ENERGY)
    for const in range(7):
        points = constellation_points(const)
        energy = sum(a * a + b * b for a, b in points) / len(points)
        assert energy == MEAN_ENERGY[const]
        assert len(points) == 1 << BITS_PER_SYMBOL[const]


def test_gray_labels():
    for const in range(7):
        labels = {tuple(symbol_bits(const, a, b)) for a, b in constellation_points(const)}
        assert len(labels) == 1 << BITS_PER_SYMBOL[const]
        count_i, _ = levels(const)
        for a in range(-(count_i - 1), count_i - 2, 2):
            assert bin(gray_code(a, count_i) ^ gray_code(a + 2, count_i)).count("1") == 1
    assert symbol_bits(0, -1, 0) == [0]
    assert symbol_bits(0, 1, 0) == [1]
    assert symbol_bits(2, -3, 3) == [0, 0, 1, 0]
    assert symbol_bits(3, 7, -7) == [1, 0, 0, 0, 0, 0]


# Seed table and reciprocal square root

def seed_mismatches(table):
    reference = seed_table()
    return [index for index in range(64) if table[index] != reference[index]]


def test_seed_table_matches_formula():
    assert len(SEED) == 64
    assert seed_mismatches(SEED) == []
    for index in range(64):
        low = 1 + index / 32 if index < 32 else 2 + (index - 32) / 16
        width = 1 / 32 if index < 32 else 1 / 16
        assert SEED[index] == min(math.floor(4096 / math.sqrt(low + width / 2) + 0.5), 4095)


def test_seed_check_catches_corrupt_entry():
    corrupted = list(SEED)
    corrupted[17] += 1
    assert seed_mismatches(corrupted) == [17]

    # a badly wrong seed also shows as lost accuracy, while one LSB is absorbed by the Newton step
    corrupted[17] += 60
    normalized = (1 << 26) + 17 * (1 << 21) + (1 << 20)
    assert rsqrt_detail(normalized)["index"] == 17
    yq = rsqrt_detail(normalized, seed=tuple(corrupted))["yq"]
    assert abs(yq * 2.0 ** -27 * math.sqrt(normalized) - 1) > 2.5e-4


def rsqrt_relative_error(n):
    yq, z = rsqrt(n)
    return yq * 2.0 ** (z - 27) * math.sqrt(n) - 1


def test_rsqrt_accuracy():
    # yq is constant while the seed index and m16 stay the same, and the error rises with n' there, so
    # the ends of every such run of n' bound the error over all n in [1, 2^28).
    worst = 0.0
    worst_at = 0
    for m16 in range(1 << 14, (1 << 16) + 1):
        for normalized in (4096 * m16 - 2048, 4096 * m16 - 1, 4096 * m16, 4096 * m16 + 2047):
            if (1 << 26) <= normalized < (1 << 28):
                error = abs(rsqrt_relative_error(normalized))
                if error > worst:
                    worst, worst_at = error, normalized
    print(f"\nrsqrt: max relative error {worst:.3e} at n' = {worst_at} over all n in [1, 2^28)")
    assert worst < 2.5e-4

    rng = np.random.default_rng(3)
    samples = list(range(1, 4097)) + [int(n) for n in rng.integers(1, 1 << 28, size=4000)]
    assert max(abs(rsqrt_relative_error(n)) for n in samples) <= worst
    assert rsqrt(1) == (16383, 13)
    assert rsqrt((1 << 28) - 1) == (8192, 0)


# Packing

def test_tone_words_round_trip():
    rng = np.random.default_rng(7)
    for _ in range(200):
        fields = random_fields(rng)
        word0, word1 = pack_tone(fields)
        assert word0 >> 312 == 0 and word1 >> 312 == 0
        assert same_fields(unpack_tone(word0, word1), fields)


def test_tone_words_bit_map():
    zero = dict(q=np.zeros((4, 4, 2), dtype=np.int64), rdiag=np.zeros(4, dtype=np.int64),
                roff=np.zeros((6, 2), dtype=np.int64), rinv=np.zeros(4, dtype=np.int64),
                order=np.zeros(4, dtype=np.int64))

    def only(name, index, value):
        fields = {key: array.copy() for key, array in zero.items()}
        fields[name][index] = value
        return pack_tone(fields)

    # (field, index, value, bits set in word 0, bits set in word 1)
    cases = [
        ("q", (0, 1, 1), -1, bit_range(38, 33), bit_range(4, 0)),
        ("q", (3, 3, 1), -1, bit_range(194, 189), bit_range(160, 156)),
        ("q", (0, 0, 0), 1, {0}, set()),
        ("rdiag", 0, -1, set(), bit_range(172, 161)),
        ("rdiag", 1, 1, set(), {173}),
        ("order", 2, 3, set(), bit_range(190, 189)),
        ("rdiag", 2, -1, bit_range(206, 195), set()),
        ("roff", (0, 0), -1, bit_range(230, 219), set()),
        ("roff", (2, 1), -1, bit_range(257, 246), set()),
        ("roff", (1, 1), -1, set(), bit_range(227, 216)),
        ("rinv", 3, 4095, set(), bit_range(305, 294)),
    ]
    for name, index, value, expect0, expect1 in cases:
        word0, word1 = only(name, index, value)
        assert (bits_of(word0), bits_of(word1)) == (expect0, expect1), (name, index)

    # unused slice bits stay zero
    full = dict(q=np.full((4, 4, 2), -1), rdiag=np.full(4, -1), roff=np.full((6, 2), -1),
                rinv=np.full(4, 4095), order=np.full(4, 3))
    word0, word1 = pack_tone(full)
    assert word0 == (1 << 312) - 1
    unused = {39 * m + 38 for m in range(4)} | {156 + 37, 156 + 38}
    unused |= {39 * m + b for m in range(5, 8) for b in range(33, 39)}
    assert set(range(312)) - bits_of(word1) == unused
    assert len(unused) == 24


def test_qr_buses():
    rng = np.random.default_rng(8)
    for _ in range(100):
        fields = random_fields(rng)
        buses = pack_qr_out(fields)
        widths = dict(out_q=352, out_rdiag=48, out_roff=144, out_rinv=48, out_order=8)
        assert all(buses[name] >> width == 0 for name, width in widths.items())
        assert same_fields(unpack_qr_out(buses), fields)

    fields = {key: np.zeros_like(value) for key, value in random_fields(rng).items()}
    fields["q"][1][1][1] = -1
    fields["roff"][3][1] = -1
    fields["rinv"][2] = 4095
    fields["order"][3] = 3
    fields["rdiag"][1] = -1
    buses = pack_qr_out(fields)
    assert bits_of(buses["out_q"]) == bit_range(131, 121)
    assert bits_of(buses["out_roff"]) == bit_range(95, 84)
    assert bits_of(buses["out_rinv"]) == bit_range(35, 24)
    assert bits_of(buses["out_order"]) == bit_range(7, 6)
    assert bits_of(buses["out_rdiag"]) == bit_range(23, 12)


def test_matrix_and_beats():
    rng = np.random.default_rng(9)
    for _ in range(100):
        h = rng.integers(-2048, 2048, size=(4, 4, 2))
        assert np.array_equal(unpack_matrix(pack_matrix(h)), h)
        column = h[:, 0, :]
        assert np.array_equal(beat_to_column(column_to_beat(column)), column)

    h = np.zeros((4, 4, 2), dtype=np.int64)
    h[2][1][1] = -1
    h[0][3][0] = 1
    assert bits_of(pack_matrix(h)) == bit_range(167, 156) | {288}
    assert column_to_beat([(0, 0), (0, 0), (0, 0), (5, -1)]) == (5 << 72) | (0xFFF << 84)


def test_llr_word():
    rng = np.random.default_rng(10)
    llr = rng.integers(-31, 32, size=(4, 12))
    assert np.array_equal(tdata_llr(llr_tdata(llr)), llr)
    single = np.zeros((4, 12), dtype=np.int64)
    single[2][5] = -1
    assert bits_of(llr_tdata(single)) == bit_range(179, 174)


# Detection

def noiseless_tone(rng, fields_of_channel, h, const):
    points = constellation_points(const)
    symbols = [points[index] for index in rng.integers(len(points), size=4)]
    values = complex_of(h, 9) @ np.array([complex(a, b) for a, b in symbols]) / math.sqrt(MEAN_ENERGY[const])
    return symbols, quantize(values)


def test_noiseless_detection_is_exact():
    rng = np.random.default_rng(21)
    channels = 0
    rejected = 0
    tones = 0
    while channels < 24:
        h = random_channel(rng, 1.0)
        if h is None:
            rejected += 1
            continue
        fields = qr_tone(h)
        if int(fields["rdiag"].min()) < EXACT_MIN_RDIAG:
            rejected += 1
            continue
        channels += 1
        q_float, r_float, order_float = float_qr(complex_of(h, 9))
        for const in range(7):
            nb = BITS_PER_SYMBOL[const]
            for num_branches in (2, 4, 8):
                symbols, x = noiseless_tone(rng, fields, h, const)
                if x is None:
                    continue
                expected = [symbol_bits(const, *symbol) for symbol in symbols]
                reference, _ = float_detect(q_float, r_float, order_float, complex_of(x, 9), const, 1.0,
                                            num_branches)
                assert all((reference[s][t] < 0) == bool(expected[s][t]) for s in range(4) for t in range(nb))

                llr, intermediates = detect(fields, x, const, 256, num_branches)
                tones += 1
                for s in range(4):
                    for t in range(nb):
                        assert llr[s][t] != 0 and (llr[s][t] < 0) == bool(expected[s][t]), \
                            (CONSTELLATION_NAMES[const], num_branches, s, t)
                    assert not llr[s][nb:].any()

                valid = sum(branch["valid"] for branch in intermediates["branches"])
                if const == 0:
                    assert valid == 2
                elif const == 1:
                    assert valid == min(num_branches, 4)
                elif num_branches <= 4:
                    assert valid == num_branches
    print(f"\nnoiseless: {tones} tones on {channels} channels exact, {rejected} channels rejected "
          f"(clipped or min R[k][k] < {EXACT_MIN_RDIAG / 256})")


def test_fixed_point_against_float_4096qam():
    rng = np.random.default_rng(31)
    const = 6
    points = constellation_points(const)
    # SNR per receive antenna: four unit-energy streams through entries of variance 0.64
    sigma = math.sqrt(4 * 0.8 ** 2 / 10 ** (FORMAT_SNR_DB / 10))
    agree = 0
    total = 0
    errors_fixed = 0
    errors_float = 0
    q_error = 0.0
    r_error = 0.0
    channels = 0
    order_mismatch = 0
    while channels < 60:
        h = random_channel(rng, 0.8)
        if h is None:
            continue
        fields = qr_tone(h)
        if int(fields["rdiag"].min()) < FORMAT_MIN_RDIAG:
            continue
        q_float, r_float, order_float = float_qr(complex_of(h, 9))
        if list(order_float) != [int(p) for p in fields["order"]]:
            order_mismatch += 1
            continue
        channels += 1
        q_error = max(q_error, np.abs(complex_of(fields["q"], 10).T - q_float).max())
        r_error = max(r_error, np.abs(stored_r(fields) - r_float).max())

        for _ in range(4):
            symbols = [points[index] for index in rng.integers(len(points), size=4)]
            noise = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * sigma / math.sqrt(2)
            values = complex_of(h, 9) @ np.array([complex(a, b) for a, b in symbols]) / math.sqrt(2730)
            x = quantize(values + noise)
            if x is None:
                continue
            llr, _ = detect(fields, column_to_beat(x), const, 256)
            reference, _ = float_detect(q_float, r_float, order_float, complex_of(x, 9), const, 1.0)
            for s in range(4):
                expected = symbol_bits(const, *symbols[s])
                for t in range(12):
                    total += 1
                    agree += (llr[s][t] < 0) == (reference[s][t] < 0)
                    errors_fixed += (llr[s][t] < 0) != bool(expected[t])
                    errors_float += (reference[s][t] < 0) != bool(expected[t])
    share = agree / total
    print(f"\n4096-QAM at {FORMAT_SNR_DB} dB, {channels} channels with min R[k][k] >= "
          f"{FORMAT_MIN_RDIAG / 256} ({order_mismatch} skipped on a different order): "
          f"hard decisions agree on {share:.4f} of {total} bits, bit errors fixed {errors_fixed} "
          f"float {errors_float}; max |Q - Q_float| {q_error * 1024:.1f} LSB, "
          f"max |R - R_float| {r_error * 256:.1f} LSB")
    assert share >= FORMAT_MIN_AGREEMENT
    assert q_error <= FORMAT_Q_TOLERANCE
    assert r_error <= FORMAT_R_TOLERANCE


def test_intermediate_widths():
    rng = np.random.default_rng(41)
    for trial in range(150):
        h = rng.integers(-2048, 2048, size=(4, 4, 2)) if trial % 3 == 0 else random_channel(rng, 1.0)
        if h is None:
            continue
        fields = qr_tone(h)
        assert int(fields["norms"].max()) < 1 << 28
        assert int(fields["q"].min()) >= -1024 and int(fields["q"].max()) <= 1023
        assert int(fields["rdiag"].min()) >= 0
        x = rng.integers(-2048, 2048, size=(4, 2))
        for const in (0, 3, 6):
            _, intermediates = detect(fields, x, const, 65535, 8)
            for branch in intermediates["branches"]:
                assert np.abs(branch["z"]).max() < 1 << 21
                assert np.abs(branch["e"]).max() < 1 << 21
                assert 0 <= branch["distance"] < 1 << 16


# Special cases

def test_zero_column():
    rng = np.random.default_rng(51)
    h = random_channel(rng, 1.0)
    h[:, 2, :] = 0
    fields = qr_tone(h)
    assert int(fields["order"][0]) == 2
    assert not fields["q"][0].any()
    assert int(fields["rdiag"][0]) == 0
    assert int(fields["rinv"][0]) == 4095
    assert not fields["roff"][0:3].any()

    fields = qr_tone(np.zeros((4, 4, 2), dtype=np.int64))
    assert list(fields["order"]) == [0, 1, 2, 3]
    assert not fields["q"].any() and not fields["rdiag"].any() and not fields["roff"].any()
    assert list(fields["rinv"]) == [4095] * 4

    # the detector stays defined on it
    llr, intermediates = detect(fields, rng.integers(-2048, 2048, size=(4, 2)), 3, 256)
    assert not intermediates["y"].any()
    assert np.array_equal(llr, detect(fields, np.zeros((4, 2), dtype=np.int64), 3, 256)[0])


def test_norm_tie_takes_lowest_column():
    h = np.zeros((4, 4, 2), dtype=np.int64)
    h[:, 0, :] = [[900, 0], [0, 900], [0, 0], [0, 0]]
    h[:, 1, :] = [[300, 400], [0, 0], [0, 0], [0, 0]]
    h[:, 2, :] = [[0, 0], [0, 0], [800, 0], [0, 800]]
    h[:, 3, :] = [[0, 0], [0, 0], [0, 500], [0, 0]]
    fields = qr_tone(h)
    assert int(fields["norms"][0][1]) == int(fields["norms"][0][3])
    assert int(fields["order"][0]) == 1
    assert int(fields["order"][1]) == 3

    swapped = h[:, [0, 3, 2, 1], :]
    assert int(qr_tone(swapped)["order"][0]) == 1


def test_branches_outside_small_constellations():
    rng = np.random.default_rng(61)
    fields = None
    while fields is None:
        h = random_channel(rng, 1.0)
        if h is not None and int(qr_tone(h)["rdiag"].min()) >= EXACT_MIN_RDIAG:
            fields = qr_tone(h)
    for _ in range(20):
        x = rng.integers(-600, 600, size=(4, 2))
        for num_branches in (2, 4, 8):
            _, bpsk = detect(fields, x, 0, 256, num_branches)
            assert [branch["valid"] for branch in bpsk["branches"]] == [True, True] + [False] * (num_branches - 2)
            assert all(not branch["c"][:, 1].any() for branch in bpsk["branches"][:2])
            _, qpsk = detect(fields, x, 1, 256, num_branches)
            assert [branch["valid"] for branch in qpsk["branches"]] == [b < 4 for b in range(num_branches)]
            points = {tuple(branch["c"][3]) for branch in qpsk["branches"][:min(num_branches, 4)]}
            assert len(points) == min(num_branches, 4)


def test_llr_clips_without_counter_candidate():
    rng = np.random.default_rng(71)
    checked = 0
    for _ in range(30):
        h = random_channel(rng, 1.0)
        if h is None:
            continue
        fields = qr_tone(h)
        x = rng.integers(-1500, 1500, size=(4, 2))
        for const, num_branches in ((1, 2), (3, 2), (6, 4), (4, 8)):
            llr, intermediates = detect(fields, x, const, 256, num_branches)
            valid = [branch for branch in intermediates["branches"] if branch["valid"]]
            for k in range(4):
                stream = int(fields["order"][k])
                labels = [symbol_bits(const, int(b["c"][k][0]), int(b["c"][k][1])) for b in valid]
                for t in range(BITS_PER_SYMBOL[const]):
                    seen = {label[t] for label in labels}
                    if seen == {0}:
                        assert llr[stream][t] == 31
                        checked += 1
                    elif seen == {1}:
                        assert llr[stream][t] == -31
                        checked += 1
                    else:
                        d0 = min(b["distance"] for b, label in zip(valid, labels) if label[t] == 0)
                        d1 = min(b["distance"] for b, label in zip(valid, labels) if label[t] == 1)
                        assert llr[stream][t] == max(-31, min(31, rnd((d1 - d0) * 256, 12)))

            # QPSK with two branches never offers the other Q bit of the first-detected layer
            if const == 1:
                stream = int(fields["order"][3])
                assert abs(int(llr[stream][1])) == 31
    assert checked > 100

    # a large scale saturates the LLR
    llr, intermediates = detect(fields, x, 2, 65535, 4)
    assert np.abs(llr).max() == 31
