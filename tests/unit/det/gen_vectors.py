#!/usr/bin/env python3
"""Writes hex vectors for the detector's unit testbench from the reference model.

One line a tone in each of three files: the stimulus (gap before the issue in frames, context, settings
and beat), the expected output word, and the model's intermediates for the stage checks.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import msd_model as model  # noqa: E402

MAX_BRANCHES = 8


def quantize(values):
    raw = np.floor(np.asarray(values) * 512 + 0.5)
    return np.clip(raw, -2048, 2047).astype(np.int64)


def channel(rng, kind):
    if kind == "dominant":
        h = rng.normal(0.0, 0.12, (4, 4, 2))
        phase = rng.uniform(0.0, 2 * np.pi, 4)
        for i in range(4):
            h[i, i, 0] += 0.9 * np.cos(phase[i])
            h[i, i, 1] += 0.9 * np.sin(phase[i])
        return quantize(h)
    h = rng.normal(0.0, rng.choice([0.1, 0.35, 0.8]), (4, 4, 2))
    column = rng.integers(0, 4)
    if kind == "zero_column":
        h[:, column, :] = 0.0
    elif kind == "small_column":
        h[:, column, :] = rng.integers(-1, 2, (4, 2)) / 512
    elif kind == "zero_matrix":
        h[:, :, :] = 0.0
    elif kind == "large":
        h[:, column, :] = np.sign(h[:, column, :]) * 3.9
        h[rng.integers(0, 4), rng.integers(0, 4), 0] = -4.0
    elif kind == "twin":
        h[:, column, :] = h[:, (column + 1) % 4, :]
    return quantize(h)


def raw_context(rng):
    """Context fields drawn over their whole formats, not from a QR."""
    return dict(q=rng.integers(-1024, 1024, (4, 4, 2)), rdiag=rng.integers(0, 2048, 4),
                roff=rng.integers(-2048, 2048, (6, 2)), rinv=rng.integers(0, 4096, 4),
                order=rng.permutation(4))


def received(rng, h_raw, const, snr_db):
    count_i, count_q = model.levels(const)
    symbols = np.stack([rng.choice(model.level_values(count_i), 4), rng.choice(model.level_values(count_q), 4)],
                       axis=1)
    h = (h_raw[:, :, 0] + 1j * h_raw[:, :, 1]) / 512
    x = h @ ((symbols[:, 0] + 1j * symbols[:, 1]) / np.sqrt(model.MEAN_ENERGY[const]))
    if snr_db is not None:
        power = max(float(np.mean(np.abs(h) ** 2)) * 4, 1e-3)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        x = x + rng.normal(0.0, sigma, 4) + 1j * rng.normal(0.0, sigma, 4)
    return [tuple(int(v) for v in row) for row in quantize(np.stack([x.real, x.imag], axis=1))]


def aligned_context(rng, x):
    """Raw context whose Q follows the signs of x, so that the rotation saturates."""
    fields = raw_context(rng)
    for k in range(4):
        if rng.integers(0, 2):
            for i in range(4):
                fields["q"][k][i] = [1023 if x[i][0] >= 0 else -1024, 1023 if x[i][1] >= 0 else -1024]
    return fields


def scale_value(rng):
    pick = rng.integers(0, 10)
    if pick == 0:
        return int(rng.choice([0, 1, 0xFFFF, 0x8000, 0x0FFF, 0x1000]))
    if pick == 1:
        return int(rng.integers(0x1000, 0x10000))
    if pick < 5:
        return int(rng.integers(0x100, 0x1000))
    return int(rng.integers(0x4, 0x100))


def pack(fields):
    word = 0
    position = 0
    for value, width in fields:
        word |= (int(value) & ((1 << width) - 1)) << position
        position += width
    return word


def tone(rng, num_branches):
    const = int(rng.integers(0, 7))
    pick = rng.integers(0, 20)
    if pick < 2:
        x = [tuple(int(v) for v in row) for row in rng.integers(-2048, 2048, (4, 2))]
        fields = aligned_context(rng, x) if pick == 0 else raw_context(rng)
    else:
        kinds = ["gaussian"] * 10 + ["dominant"] * 3 + ["zero_column", "small_column", "zero_matrix", "large", "twin"]
        h = channel(rng, kinds[int(rng.integers(0, len(kinds)))])
        fields = model.qr_tone(h)
        if pick < 4:
            x = [tuple(int(v) for v in row) for row in rng.integers(-2048, 2048, (4, 2))]
        else:
            x = received(rng, h, const, rng.choice([None, None, 10.0, 20.0, 30.0, 45.0]))
    scale = scale_value(rng)
    user = int(rng.integers(0, 32))
    last = int(rng.integers(0, 2))
    gap = int(rng.choice([1] * 12 + [2, 3, 5]))

    buses = model.pack_qr_out(fields)
    beat = model.column_to_beat(x)
    llr, detail = model.detect(fields, x, const, scale, num_branches)

    stimulus = pack([(beat, 96), (user, 5), (last, 1), (const, 3), (scale, 16), (buses["out_q"], 352),
                     (buses["out_rdiag"], 48), (buses["out_roff"], 144), (buses["out_rinv"], 48),
                     (buses["out_order"], 8), (gap, 4)])
    expected = pack([(model.llr_tdata(llr), 288), (user, 5), (last, 1)])

    debug = []
    for k in range(4):
        debug += [(detail["y"][k][0], 14), (detail["y"][k][1], 14)]
    for k in range(4):
        debug += [(detail["u"][k][0], 20), (detail["u"][k][1], 20)]
    for b in range(MAX_BRANCHES):
        if b < num_branches:
            branch = detail["branches"][b]
            debug += [(int(branch["valid"]), 1), (branch["distance"], 16)]
            for k in range(4):
                debug += [(branch["c"][k][0], 7), (branch["c"][k][1], 7)]
        else:
            debug += [(0, 73)]
    return stimulus, expected, pack(debug)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tones", type=int, default=3000)
    parser.add_argument("--branches", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    lines = {"stimulus": [], "expected": [], "debug": []}
    for _ in range(args.tones):
        stimulus, expected, debug = tone(rng, args.branches)
        lines["stimulus"].append("%184x" % stimulus)
        lines["expected"].append("%074x" % expected)
        lines["debug"].append("%214x" % debug)
    for name, text in lines.items():
        (args.out / (name + ".hex")).write_text("\n".join(line.replace(" ", "0") for line in text) + "\n")
    (args.out / "tones.txt").write_text("%d\n" % args.tones)


if __name__ == "__main__":
    main()
