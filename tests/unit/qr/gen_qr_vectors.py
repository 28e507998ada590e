#!/usr/bin/env python3
"""Write the stimulus and expected results of the QR engine unit testbench.

Each line of the output is one tone as a 1024-bit hex word: from the least significant end, the
384-bit H matrix, tone (10), tag (4), then the expected out_q (352), out_rdiag (48), out_roff (144),
out_rinv (48) and out_order (8), all as qr_tone() and pack_qr_out() of the model give them.
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from msd_model import pack_matrix, pack_qr_out, qr_tone  # noqa: E402

WORD_BITS = 1024
RANDOM_TONES = 2400


def quantize(values):
    h = np.zeros((4, 4, 2), dtype=np.int64)
    h[..., 0] = np.clip(np.round(values.real * 512), -2048, 2047)
    h[..., 1] = np.clip(np.round(values.imag * 512), -2048, 2047)
    return h


def gaussian(rng, deviation):
    values = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) * deviation / math.sqrt(2)
    return quantize(values)


def edge_cases(rng):
    cases = []

    # all zero, and one zero column in each position
    cases.append(np.zeros((4, 4, 2), dtype=np.int64))
    for column in range(4):
        h = gaussian(rng, 1.0)
        h[:, column, :] = 0
        cases.append(h)

    # equal norms: identical columns, permuted columns, and the tie from the model's own test
    base = gaussian(rng, 0.8)
    cases.append(np.stack([base[:, 0, :]] * 4, axis=1))
    cases.append(base[:, [2, 0, 3, 1], :].copy())
    h = np.zeros((4, 4, 2), dtype=np.int64)
    h[:, 0, :] = [[900, 0], [0, 900], [0, 0], [0, 0]]
    h[:, 1, :] = [[300, 400], [0, 0], [0, 0], [0, 0]]
    h[:, 2, :] = [[0, 0], [0, 0], [800, 0], [0, 800]]
    h[:, 3, :] = [[0, 0], [0, 0], [0, 500], [0, 0]]
    cases.append(h)
    cases.append(h[:, [0, 3, 2, 1], :].copy())

    # very small norms: single LSBs, and columns of one LSB beside large ones
    for value in (1, -1, 2, 3):
        h = np.zeros((4, 4, 2), dtype=np.int64)
        for column in range(4):
            h[column, column, column % 2] = value
        cases.append(h)
    h = gaussian(rng, 2.0)
    h[:, 1, :] = 0
    h[2, 1, 1] = 1
    cases.append(h)

    # very large norms and saturating values
    cases.append(np.full((4, 4, 2), -2048, dtype=np.int64))
    cases.append(np.full((4, 4, 2), 2047, dtype=np.int64))
    h = np.full((4, 4, 2), 2047, dtype=np.int64)
    h[:, 1, :] = -2048
    cases.append(h)
    for _ in range(8):
        cases.append(rng.choice([-2048, 2047], size=(4, 4, 2)).astype(np.int64))

    # one nonzero sample per column, so q reaches +1 or -1
    for sign in (1, -1):
        h = np.zeros((4, 4, 2), dtype=np.int64)
        for column in range(4):
            h[(column + 1) % 4, column, 0] = sign * (700 + 300 * column)
        cases.append(h)

    # dependent and nearly dependent columns, whose residue rounds to a zero norm
    for _ in range(6):
        h = gaussian(rng, 1.2)
        h[:, 1, :] = h[:, 0, :]
        h[:, 3, :] = -h[:, 2, :]
        cases.append(h)
    for _ in range(6):
        h = gaussian(rng, 1.5)
        scale = rng.uniform(-1.5, 1.5)
        h[:, 2, :] = np.clip(np.round(h[:, 0, :] * scale) + rng.integers(-2, 3, size=(4, 2)), -2048, 2047)
        cases.append(h)

    # columns of very different size
    for _ in range(8):
        values = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / math.sqrt(2)
        values *= np.exp(rng.uniform(math.log(0.002), math.log(3.0), size=4))[None, :]
        cases.append(quantize(values))
    return cases


def random_tones(rng, count):
    tones = []
    for _ in range(count):
        choice = rng.integers(0, 10)
        if choice < 6:
            tones.append(gaussian(rng, math.exp(rng.uniform(math.log(0.01), math.log(3.0)))))
        elif choice < 8:
            tones.append(rng.integers(-2048, 2048, size=(4, 4, 2)).astype(np.int64))
        else:
            values = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / math.sqrt(2)
            values *= np.exp(rng.uniform(math.log(0.005), math.log(4.0), size=4))[None, :]
            tones.append(quantize(values))
    return tones


def edge_counts(fields, counts):
    norms = fields["norms"]
    order = [int(column) for column in fields["order"]]
    hits = dict(
        zero_norm=any(int(fields["rinv"][k]) == 4095 and int(fields["rdiag"][k]) == 0 for k in range(4)),
        rinv_clamped=any(int(fields["rinv"][k]) == 4095 and int(fields["rdiag"][k]) != 0 for k in range(4)),
        rdiag_clamped=int(fields["rdiag"].max()) == 2047,
        roff_clamped=int(np.abs(fields["roff"]).max()) >= 2047,
        q_clamped=int(fields["q"].max()) == 1023 or int(fields["q"].min()) == -1024,
        tie=any(sum(int(norms[k][j]) == int(norms[k][order[k]]) for j in order[k:]) > 1 for k in range(3)),
    )
    for name, hit in hits.items():
        counts[name] = counts.get(name, 0) + int(hit)


def tone_word(index, h, counts):
    fields = qr_tone(h)
    edge_counts(fields, counts)
    buses = pack_qr_out(fields)
    word = 0
    offset = 0
    for value, width in ((pack_matrix(h), 384), (index % 1024, 10), ((index * 7) % 16, 4),
                         (buses["out_q"], 352), (buses["out_rdiag"], 48), (buses["out_roff"], 144),
                         (buses["out_rinv"], 48), (buses["out_order"], 8)):
        word |= (value & ((1 << width) - 1)) << offset
        offset += width
    assert offset <= WORD_BITS
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--tones", type=int, default=RANDOM_TONES)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    tones = edge_cases(rng) + random_tones(rng, args.tones)
    counts = {}
    with open(args.output, "w") as handle:
        for index, h in enumerate(tones):
            handle.write(f"{tone_word(index, h, counts):0{WORD_BITS // 4}x}\n")
    print(f"{len(tones)} tones written to {args.output}")
    print("tones reaching each edge: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
