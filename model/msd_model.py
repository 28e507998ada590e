"""Bit-exact reference model of the Banian-MSD arithmetic.

It computes the sorted QR of a tone (seeded reciprocal square root with one Newton step), packs the
results into the two 312-bit SRAM words and the internal buses, and detects a received vector with the
candidate branches and max-log LLRs. Every value in the exact path is a Python int; the RTL must match
these functions bit for bit. A floating-point twin of the QR and of the detection is kept at the end for
measuring the cost of the formats.
"""

import math

import numpy as np


# Rounding and saturation

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return low if x < low else high if x > high else x


def usat(x, w):
    high = (1 << w) - 1
    return 0 if x < 0 else high if x > high else x


def to_unsigned(x, w):
    return x & ((1 << w) - 1)


def to_signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


# Reciprocal square root

SEED = (
    4064, 4003, 3945, 3889, 3835, 3784, 3734, 3687, 3641, 3597, 3554, 3513, 3473, 3435, 3398, 3362,
    3327, 3293, 3261, 3229, 3198, 3168, 3139, 3110, 3083, 3056, 3029, 3004, 2979, 2955, 2931, 2908,
    2874, 2831, 2789, 2750, 2712, 2675, 2641, 2607, 2574, 2543, 2513, 2484, 2456, 2429, 2403, 2377,
    2353, 2329, 2306, 2283, 2261, 2240, 2219, 2199, 2180, 2161, 2142, 2124, 2106, 2089, 2072, 2056,
)


def seed_table():
    # The interval middle is a rational num/den, and floor(4096 / sqrt(mid) + 1/2) is the largest g
    # with (2g - 1)^2 * mid <= 4 * 4096^2, which integer arithmetic decides exactly.
    table = []
    for index in range(64):
        if index < 32:
            num, den = 64 + 2 * index + 1, 64
        else:
            num, den = 64 + 2 * (index - 32) + 1, 32
        g = 1
        while (2 * (g + 1) - 1) ** 2 * num <= 4 * 4096 ** 2 * den:
            g += 1
        table.append(min(g, 4095))
    return tuple(table)


def rsqrt_detail(n, seed=SEED):
    z = 0
    while z < 13 and n * 4 ** (z + 1) < 1 << 28:
        z += 1
    normalized = n * 4 ** z
    if normalized >> 27:
        index = 32 + ((normalized >> 22) & 31)
    else:
        index = (normalized >> 21) & 31
    g = seed[index]
    m16 = rnd(normalized, 12)
    a16 = rnd(g * g, 8)
    b = rnd(m16 * a16, 16)
    c = 3 * (1 << 14) - b
    yq = usat(rnd(g * c, 13), 15)
    return dict(z=z, normalized=normalized, index=index, g=g, m16=m16, a16=a16, b=b, c=c, yq=yq)


def rsqrt(n):
    detail = rsqrt_detail(n)
    return detail["yq"], detail["z"]


# Sorted QR

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def qr_tone(h):
    """Sorted QR of one tone; h[i][j] = (I, Q) of row i, column j, S(12, 9) raw."""
    v = [[[int(h[i][j][0]) * 4, int(h[i][j][1]) * 4] for i in range(4)] for j in range(4)]
    remaining = [0, 1, 2, 3]
    q = np.zeros((4, 4, 2), dtype=np.int64)
    rdiag = np.zeros(4, dtype=np.int64)
    rinv = np.zeros(4, dtype=np.int64)
    order = np.zeros(4, dtype=np.int64)
    r_row = [dict() for _ in range(4)]
    norms = np.zeros((4, 4), dtype=np.int64)

    for k in range(4):
        for j in remaining:
            norms[k][j] = rnd(sum(v[j][i][0] ** 2 + v[j][i][1] ** 2 for i in range(4)), 4)
        p = min(remaining, key=lambda j: (int(norms[k][j]), j))
        order[k] = p
        remaining.remove(p)

        # normalize
        n = int(norms[k][p])
        if n == 0:
            rinv[k] = 4095
        else:
            detail = rsqrt_detail(n)
            yq, z = detail["yq"], detail["z"]
            for i in range(4):
                for part in range(2):
                    q[k][i][part] = sat(rnd(v[p][i][part] * yq, 19 - z), 11)
            rdiag[k] = sat(rnd(detail["m16"] * yq, 16 + z), 12)
            rinv[k] = usat(rnd(yq, 10 - z), 12) if z <= 10 else usat(yq << (z - 10), 12)

        # project
        column = [(int(q[k][i][0]), int(q[k][i][1])) for i in range(4)]
        for j in sorted(remaining):
            re = sum(qi * v[j][i][0] + qq * v[j][i][1] for i, (qi, qq) in enumerate(column))
            im = sum(qi * v[j][i][1] - qq * v[j][i][0] for i, (qi, qq) in enumerate(column))
            rr = sat(rnd(re, 10), 17)
            ri = sat(rnd(im, 10), 17)
            r_row[k][j] = (sat(rnd(rr, 3), 12), sat(rnd(ri, 3), 12))
            for i, (qi, qq) in enumerate(column):
                v[j][i][0] = sat(v[j][i][0] - rnd(rr * qi - ri * qq, 10), 15)
                v[j][i][1] = sat(v[j][i][1] - rnd(rr * qq + ri * qi, 10), 15)

    roff = np.zeros((6, 2), dtype=np.int64)
    for p, (k, m) in enumerate(PAIRS):
        roff[p] = r_row[k][int(order[m])]
    return dict(q=q, rdiag=rdiag, roff=roff, rinv=rinv, order=order, norms=norms)


# Field lists of one tone

def q_fields(fields):
    q = fields["q"]
    return [int(q[f // 8][(f // 2) % 4][f % 2]) for f in range(32)]


def r_fields(fields):
    values = [int(fields["rdiag"][k]) for k in range(4)]
    for p in range(6):
        values += [int(fields["roff"][p][0]), int(fields["roff"][p][1])]
    values += [int(fields["rinv"][k]) for k in range(4)]
    return values


def fields_from_lists(qf, rf, order):
    q = np.zeros((4, 4, 2), dtype=np.int64)
    for f in range(32):
        q[f // 8][(f // 2) % 4][f % 2] = qf[f]
    roff = np.array([[rf[4 + 2 * p], rf[5 + 2 * p]] for p in range(6)], dtype=np.int64)
    return dict(q=q, rdiag=np.array(rf[0:4], dtype=np.int64), roff=roff,
                rinv=np.array(rf[16:20], dtype=np.int64), order=np.array(order, dtype=np.int64))


# SRAM words

def _field_positions():
    # (kind, index, macro, low bit in the macro's 78-bit slice, width)
    positions = []
    for m in range(4):
        for h in range(7):
            positions.append(("q", 7 * m + h, m, 11 * h, 11))
    for h in range(4):
        positions.append(("q", 28 + h, 4, 11 * h, 11))
    positions.append(("r", 0, 4, 44, 12))
    positions.append(("r", 1, 4, 56, 12))
    for k in range(4):
        positions.append(("order", k, 4, 68 + 2 * k, 2))
    for m in range(5, 8):
        for h in range(6):
            positions.append(("r", 2 + 6 * (m - 5) + h, m, 12 * h, 12))
    return tuple(positions)


FIELD_POSITIONS = _field_positions()


def pack_slices(fields):
    qf = q_fields(fields)
    rf = r_fields(fields)
    slices = [0] * 8
    for kind, index, macro, low, width in FIELD_POSITIONS:
        if kind == "q":
            value = qf[index]
        elif kind == "r":
            value = rf[index]
        else:
            value = int(fields["order"][index])
        slices[macro] |= to_unsigned(value, width) << low
    return slices


def pack_tone(fields):
    """Two 312-bit words (addresses 2t and 2t+1) of one tone."""
    word0 = 0
    word1 = 0
    for macro, bits in enumerate(pack_slices(fields)):
        word0 |= (bits & ((1 << 39) - 1)) << (39 * macro)
        word1 |= (bits >> 39) << (39 * macro)
    return word0, word1


def unpack_tone(word0, word1):
    slices = [((word0 >> (39 * m)) & ((1 << 39) - 1)) | (((word1 >> (39 * m)) & ((1 << 39) - 1)) << 39)
              for m in range(8)]
    qf = [0] * 32
    rf = [0] * 20
    order = [0] * 4
    for kind, index, macro, low, width in FIELD_POSITIONS:
        raw = (slices[macro] >> low) & ((1 << width) - 1)
        if kind == "q":
            qf[index] = to_signed(raw, 11)
        elif kind == "r":
            rf[index] = raw if index >= 16 else to_signed(raw, 12)
        else:
            order[index] = raw
    return fields_from_lists(qf, rf, order)


# Internal buses

def column_to_beat(column):
    """96-bit beat from four (I, Q) samples, S(12, 9) raw."""
    beat = 0
    for i in range(4):
        beat |= to_unsigned(int(column[i][0]), 12) << (24 * i)
        beat |= to_unsigned(int(column[i][1]), 12) << (24 * i + 12)
    return beat


def beat_to_column(beat):
    column = np.zeros((4, 2), dtype=np.int64)
    for i in range(4):
        column[i][0] = to_signed(beat >> (24 * i), 12)
        column[i][1] = to_signed(beat >> (24 * i + 12), 12)
    return column


def pack_matrix(h):
    """384-bit H bus, column j in [96j+95:96j]; h[i][j] is row i, column j."""
    bus = 0
    for j in range(4):
        bus |= column_to_beat([h[i][j] for i in range(4)]) << (96 * j)
    return bus


def unpack_matrix(bus):
    h = np.zeros((4, 4, 2), dtype=np.int64)
    for j in range(4):
        h[:, j, :] = beat_to_column((bus >> (96 * j)) & ((1 << 96) - 1))
    return h


def pack_qr_out(fields):
    q = fields["q"]
    out_q = 0
    for k in range(4):
        for i in range(4):
            e = 4 * k + i
            out_q |= to_unsigned(int(q[k][i][0]), 11) << (22 * e)
            out_q |= to_unsigned(int(q[k][i][1]), 11) << (22 * e + 11)
    out_rdiag = 0
    out_rinv = 0
    out_order = 0
    for k in range(4):
        out_rdiag |= to_unsigned(int(fields["rdiag"][k]), 12) << (12 * k)
        out_rinv |= to_unsigned(int(fields["rinv"][k]), 12) << (12 * k)
        out_order |= to_unsigned(int(fields["order"][k]), 2) << (2 * k)
    out_roff = 0
    for p in range(6):
        out_roff |= to_unsigned(int(fields["roff"][p][0]), 12) << (24 * p)
        out_roff |= to_unsigned(int(fields["roff"][p][1]), 12) << (24 * p + 12)
    return dict(out_q=out_q, out_rdiag=out_rdiag, out_roff=out_roff, out_rinv=out_rinv,
                out_order=out_order)


def unpack_qr_out(buses):
    q = np.zeros((4, 4, 2), dtype=np.int64)
    for k in range(4):
        for i in range(4):
            e = 4 * k + i
            q[k][i][0] = to_signed(buses["out_q"] >> (22 * e), 11)
            q[k][i][1] = to_signed(buses["out_q"] >> (22 * e + 11), 11)
    rdiag = np.array([to_signed(buses["out_rdiag"] >> (12 * k), 12) for k in range(4)], dtype=np.int64)
    rinv = np.array([(buses["out_rinv"] >> (12 * k)) & 4095 for k in range(4)], dtype=np.int64)
    order = np.array([(buses["out_order"] >> (2 * k)) & 3 for k in range(4)], dtype=np.int64)
    roff = np.array([[to_signed(buses["out_roff"] >> (24 * p), 12),
                      to_signed(buses["out_roff"] >> (24 * p + 12), 12)] for p in range(6)],
                    dtype=np.int64)
    return dict(q=q, rdiag=rdiag, roff=roff, rinv=rinv, order=order)


# Constellations

BPSK, QPSK, QAM16, QAM64, QAM256, QAM1024, QAM4096 = range(7)
CONSTELLATION_NAMES = ("BPSK", "QPSK", "16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM")
BITS_PER_SYMBOL = (1, 2, 4, 6, 8, 10, 12)
MEAN_ENERGY = (1, 2, 10, 42, 170, 682, 2730)
INVK = (1024, 1448, 3238, 6636, 13351, 26742, 53503)

BRANCH_OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1), (-1, 0), (0, -1), (-1, 1), (1, -1))


def levels(const):
    """Level counts (L_I, L_Q); the levels of a dimension are the odd integers up to L-1 (0 for L = 1)."""
    if const == BPSK:
        return 2, 1
    count = 1 << (BITS_PER_SYMBOL[const] // 2)
    return count, count


def level_values(count):
    return list(range(-(count - 1), count, 2))


def gray_code(a, count):
    j = (a + count - 1) // 2
    return j ^ (j >> 1)


def symbol_bits(const, a_i, a_q):
    """The nb bits of point (a_i, a_q) in LLR order, most significant I bit first."""
    if const == BPSK:
        return [(a_i + 1) // 2]
    count_i, count_q = levels(const)
    half = BITS_PER_SYMBOL[const] // 2
    code_i = gray_code(a_i, count_i)
    code_q = gray_code(a_q, count_q)
    return ([(code_i >> (half - 1 - t)) & 1 for t in range(half)]
            + [(code_q >> (half - 1 - t)) & 1 for t in range(half)])


def constellation_points(const):
    count_i, count_q = levels(const)
    return [(a_i, a_q) for a_i in level_values(count_i) for a_q in level_values(count_q)]


def slice_level(s, count):
    """Nearest level of a value with 16 fraction bits."""
    a = 2 * (s >> 17) + 1
    return max(-(count - 1), min(count - 1, a))


def slice_direction(s, a, count):
    if a == count - 1:
        return -1
    if a == -(count - 1):
        return 1
    return 1 if s >= a << 16 else -1


# Detection

def detect(fields, x, const, scale, num_branches=4):
    """LLRs of one received vector x[i] = (I, Q), S(12, 9) raw, or its 96-bit beat.

    Returns llr[stream][t] and the intermediates. Only valid branches reach the LLRs, so the values an
    invalid branch carries (its point lies outside the constellation) are not part of the arithmetic.
    """
    if isinstance(x, int):
        x = beat_to_column(x)
    q = fields["q"]
    rdiag = [int(value) for value in fields["rdiag"]]
    rinv = [int(value) for value in fields["rinv"]]
    order = [int(value) for value in fields["order"]]
    roff = {(k, m): (int(fields["roff"][p][0]), int(fields["roff"][p][1])) for p, (k, m) in enumerate(PAIRS)}
    count_i, count_q = levels(const)
    nb = BITS_PER_SYMBOL[const]

    # rotation and 1/K
    y = np.zeros((4, 2), dtype=np.int64)
    u = np.zeros((4, 2), dtype=np.int64)
    for k in range(4):
        re = sum(int(q[k][i][0]) * int(x[i][0]) + int(q[k][i][1]) * int(x[i][1]) for i in range(4))
        im = sum(int(q[k][i][0]) * int(x[i][1]) - int(q[k][i][1]) * int(x[i][0]) for i in range(4))
        y[k] = (sat(rnd(re, 10), 14), sat(rnd(im, 10), 14))
        u[k] = (sat(rnd(int(y[k][0]) * INVK[const], 11), 20), sat(rnd(int(y[k][1]) * INVK[const], 11), 20))

    # candidate list of layer 3
    s3 = (int(u[3][0]) * rinv[3], int(u[3][1]) * rinv[3])
    a3 = (slice_level(s3[0], count_i), slice_level(s3[1], count_q))
    direction = (slice_direction(s3[0], a3[0], count_i), slice_direction(s3[1], a3[1], count_q))

    # branches
    branches = []
    for b in range(num_branches):
        offset = BRANCH_OFFSETS[b]
        c3 = (a3[0] + 2 * offset[0] * direction[0], a3[1] + 2 * offset[1] * direction[1])
        valid = abs(c3[0]) <= count_i - 1 and abs(c3[1]) <= count_q - 1
        c = np.zeros((4, 2), dtype=np.int64)
        z = np.zeros((4, 2), dtype=np.int64)
        s = np.zeros((4, 2), dtype=np.int64)
        c[3] = c3
        z[3] = u[3]
        s[3] = s3
        for k in (2, 1, 0):
            re = int(u[k][0])
            im = int(u[k][1])
            for m in range(k + 1, 4):
                rr, ri = roff[(k, m)]
                re -= rr * int(c[m][0]) - ri * int(c[m][1])
                im -= rr * int(c[m][1]) + ri * int(c[m][0])
            z[k] = (re, im)
            s[k] = (re * rinv[k], im * rinv[k])
            c[k] = (slice_level(re * rinv[k], count_i), slice_level(im * rinv[k], count_q))

        # distance
        e = np.zeros((4, 2), dtype=np.int64)
        e_round = np.zeros((4, 2), dtype=np.int64)
        energy = 0
        for k in range(4):
            for part in range(2):
                e[k][part] = int(z[k][part]) - rdiag[k] * int(c[k][part])
                e_round[k][part] = sat(rnd(int(e[k][part]), 4), 12)
                energy += int(e_round[k][part]) ** 2
        distance = usat(rnd(energy, 4), 16)
        branches.append(dict(offset=offset, valid=valid, c=c, z=z, s=s, e=e, e_round=e_round,
                             distance=distance))

    # per-bit minima and LLRs in stream order
    llr = np.zeros((4, 12), dtype=np.int64)
    d0 = np.full((4, 12), -1, dtype=np.int64)
    d1 = np.full((4, 12), -1, dtype=np.int64)
    for k in range(4):
        stream = order[k]
        for branch in branches:
            if not branch["valid"]:
                continue
            bits = symbol_bits(const, int(branch["c"][k][0]), int(branch["c"][k][1]))
            for t, bit in enumerate(bits):
                best = d1 if bit else d0
                if best[stream][t] < 0 or branch["distance"] < best[stream][t]:
                    best[stream][t] = branch["distance"]
        for t in range(nb):
            if d1[stream][t] < 0:
                llr[stream][t] = 31
            elif d0[stream][t] < 0:
                llr[stream][t] = -31
            else:
                value = rnd((int(d1[stream][t]) - int(d0[stream][t])) * scale, 12)
                llr[stream][t] = max(-31, min(31, value))

    intermediates = dict(y=y, u=u, s3=s3, a3=a3, direction=direction, branches=branches, d0=d0, d1=d1)
    return llr, intermediates


def llr_tdata(llr):
    """288-bit llr_tdata word; LLR t of stream s at [72s+6t+5:72s+6t]."""
    word = 0
    for stream in range(4):
        for t in range(12):
            word |= to_unsigned(int(llr[stream][t]), 6) << (72 * stream + 6 * t)
    return word


def tdata_llr(word):
    return np.array([[to_signed(word >> (72 * stream + 6 * t), 6) for t in range(12)] for stream in range(4)],
                    dtype=np.int64)


# Floating-point twin

def float_qr(h):
    """Sorted modified Gram-Schmidt of a complex 4x4 matrix; R is in sorted order."""
    v = np.array(h, dtype=complex)
    remaining = [0, 1, 2, 3]
    q = np.zeros((4, 4), dtype=complex)
    r = np.zeros((4, 4), dtype=complex)
    order = []
    columns = {}
    for k in range(4):
        norms = {j: float(np.sum(np.abs(v[:, j]) ** 2)) for j in remaining}
        p = min(remaining, key=lambda j: (norms[j], j))
        order.append(p)
        remaining.remove(p)
        length = math.sqrt(norms[p])
        r[k][k] = length
        if length > 0:
            q[:, k] = v[:, p] / length
        for j in sorted(remaining):
            columns[(k, j)] = np.vdot(q[:, k], v[:, j])
            v[:, j] -= columns[(k, j)] * q[:, k]
    for k in range(4):
        for m in range(k + 1, 4):
            r[k][m] = columns[(k, order[m])]
    return q, r, order


def float_slice(s, count):
    a = 2 * math.floor(s / 2) + 1
    return max(-(count - 1), min(count - 1, a))


def float_direction(s, a, count):
    if a == count - 1:
        return -1
    if a == -(count - 1):
        return 1
    return 1 if s >= a else -1


def float_detect(q, r, order, x, const, scale, num_branches=4):
    """Same scheme as detect() on complex floats; scale is the LLR scale as a real number."""
    count_i, count_q = levels(const)
    nb = BITS_PER_SYMBOL[const]
    u = (q.conj().T @ np.asarray(x, dtype=complex)) * math.sqrt(MEAN_ENERGY[const])
    reciprocal = [1 / r[k][k].real if r[k][k].real > 0 else 1e30 for k in range(4)]
    s3 = u[3] * reciprocal[3]
    a3 = (float_slice(s3.real, count_i), float_slice(s3.imag, count_q))
    direction = (float_direction(s3.real, a3[0], count_i), float_direction(s3.imag, a3[1], count_q))
    branches = []
    for b in range(num_branches):
        offset = BRANCH_OFFSETS[b]
        c = [0j] * 4
        c[3] = complex(a3[0] + 2 * offset[0] * direction[0], a3[1] + 2 * offset[1] * direction[1])
        valid = abs(c[3].real) <= count_i - 1 and abs(c[3].imag) <= count_q - 1
        distance = abs(u[3] - r[3][3] * c[3]) ** 2
        for k in (2, 1, 0):
            zk = u[k] - sum(r[k][m] * c[m] for m in range(k + 1, 4))
            sk = zk * reciprocal[k]
            c[k] = complex(float_slice(sk.real, count_i), float_slice(sk.imag, count_q))
            distance += abs(zk - r[k][k] * c[k]) ** 2
        branches.append(dict(valid=valid, c=c, distance=distance))
    llr = np.zeros((4, 12))
    for k in range(4):
        stream = order[k]
        for t in range(nb):
            best = [math.inf, math.inf]
            for branch in branches:
                if branch["valid"]:
                    bit = symbol_bits(const, int(branch["c"][k].real), int(branch["c"][k].imag))[t]
                    best[bit] = min(best[bit], branch["distance"])
            llr[stream][t] = max(-31.0, min(31.0, (best[1] - best[0]) * scale))
    return llr, dict(u=u, branches=branches)
