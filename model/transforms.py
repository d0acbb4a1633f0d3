"""Bit-exact 1D and 2D transforms of the lane: AV1 inverse, reference-encoder forward, rows first.
Samples are Python ints; blocks are lists of rows (block[row][column])."""

# Kinds, as rdo_pkg::kind_t
DCT = 0
ADST = 1
FLIPADST = 2
IDTX = 3
KIND_NAMES = ("DCT", "ADST", "FLIPADST", "IDTX")

# Size codes: (width, height)
SIZES = {
    0: (4, 4), 1: (8, 8), 2: (16, 16), 3: (32, 32),
    4: (4, 8), 5: (8, 4), 6: (8, 16), 7: (16, 8),
    8: (16, 32), 9: (32, 16), 10: (4, 16), 11: (16, 4),
    12: (8, 32), 13: (32, 8),
}

# AV1 transform types: (column kind, row kind)
TYPE_KINDS = (
    (DCT, DCT), (ADST, DCT), (DCT, ADST), (ADST, ADST),
    (FLIPADST, DCT), (DCT, FLIPADST), (FLIPADST, FLIPADST), (ADST, FLIPADST),
    (FLIPADST, ADST), (IDTX, IDTX), (DCT, IDTX), (IDTX, DCT),
    (ADST, IDTX), (IDTX, ADST), (FLIPADST, IDTX), (IDTX, FLIPADST),
)
TYPE_NAMES = (
    "DCT_DCT", "ADST_DCT", "DCT_ADST", "ADST_ADST",
    "FLIPADST_DCT", "DCT_FLIPADST", "FLIPADST_FLIPADST", "ADST_FLIPADST",
    "FLIPADST_ADST", "IDTX", "V_DCT", "H_DCT",
    "V_ADST", "H_ADST", "V_FLIPADST", "H_FLIPADST",
)

# 12-bit cosine table, COS128[k] = round(4096 * cos(k * pi / 128))
COS128 = (
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036,
    4017, 3996, 3973, 3948, 3920, 3889, 3857, 3822,
    3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461,
    3406, 3349, 3290, 3229, 3166, 3102, 3035, 2967,
    2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359,
    2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660,
    1567, 1474, 1380, 1285, 1189, 1092, 995, 897,
    799, 700, 601, 501, 401, 301, 201, 101,
    0,
)

# 4-point ADST constants, SINPI[k] = round(4096 * 2 * sqrt(2) / 3 * sin(k * pi / 9))
SINPI = (0, 1321, 2482, 3344, 3803)

SQRT2 = 5793
HALF_SQRT2 = 2896

# Inverse row shift, by (width, height)
INVERSE_ROW_SHIFT = {
    (4, 4): 0, (8, 8): 1, (16, 16): 2, (32, 32): 2,
    (4, 8): 0, (8, 4): 0, (8, 16): 1, (16, 8): 1,
    (16, 32): 1, (32, 16): 1, (4, 16): 1, (16, 4): 1,
    (8, 32): 2, (32, 8): 2,
}
INVERSE_COLUMN_SHIFT = 4

# Forward shifts (input left shift, row right shift, column right shift), by (width, height)
FORWARD_SHIFT = {
    (4, 4): (2, 0, 0), (8, 8): (2, 1, 0), (16, 16): (2, 2, 0), (32, 32): (2, 4, 0),
    (4, 8): (2, 1, 0), (8, 4): (2, 1, 0), (8, 16): (2, 2, 0), (16, 8): (2, 2, 0),
    (16, 32): (2, 4, 0), (32, 16): (2, 4, 0), (4, 16): (2, 1, 0), (16, 4): (2, 1, 0),
    (8, 32): (2, 2, 0), (32, 8): (2, 2, 0),
}

# Widths held between stages
INVERSE_RANGE = 16          # rowClampRange and colClampRange at BitDepth 8
ROW_RESULT_BITS = 16        # forward row-result store and inverse transpose
FORWARD_OUTPUT_BITS = 18    # quantizer input


def round2(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed_bits(value):
    """Width of the smallest two's complement field that holds value."""
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def allowed(n, kind):
    return n in (4, 8, 16, 32) and (n < 32 or kind in (DCT, IDTX))


class Probe:
    """Collects the range of every named intermediate value."""

    def __init__(self):
        self.ranges = {}

    def note(self, key, value):
        known = self.ranges.get(key)
        if known is None:
            self.ranges[key] = [value, value]
        elif value < known[0]:
            known[0] = value
        elif value > known[1]:
            known[1] = value

    def notes(self, key, values):
        for value in values:
            self.note(key, value)

    def bits(self, key):
        low, high = self.ranges[key]
        return max(signed_bits(low), signed_bits(high))


# ---------------------------------------------------------------------------
# Inverse 1D transforms (AV1 specification, section 7.13.2)

def cos128(angle):
    angle &= 255
    if angle <= 64:
        return COS128[angle]
    if angle <= 128:
        return -COS128[128 - angle]
    if angle <= 192:
        return -COS128[angle - 128]
    return COS128[256 - angle]


def sin128(angle):
    return cos128(angle - 64)


def brev(bits, value):
    result = 0
    for index in range(bits):
        if (value >> index) & 1:
            result |= 1 << (bits - 1 - index)
    return result


class _Butterflies:
    """The array T with the specification's B and H steps."""

    def __init__(self, values, r, probe, key):
        self.t = list(values)
        self.r = r
        self.probe = probe
        self.key = key

    def rotate(self, a, b, angle, flip):
        t = self.t
        x = t[a] * cos128(angle) - t[b] * sin128(angle)
        y = t[a] * sin128(angle) + t[b] * cos128(angle)
        t[a] = round2(x, 12)
        t[b] = round2(y, 12)
        if self.probe is not None:
            self.probe.notes(self.key + ".product", (x, y))
            self.probe.notes(self.key + ".rotation", (t[a], t[b]))
        if flip:
            t[a], t[b] = t[b], t[a]

    def hadamard(self, a, b, flip):
        if flip:
            a, b = b, a
        t = self.t
        x = t[a]
        y = t[b]
        if self.probe is not None:
            self.probe.notes(self.key + ".sum", (x + y, x - y))
        t[a] = clamp_signed(x + y, self.r)
        t[b] = clamp_signed(x - y, self.r)


def _inverse_dct(values, r, probe, key):
    n = len(values).bit_length() - 1
    f = _Butterflies([values[brev(n, i)] for i in range(len(values))], r, probe, key)
    B = f.rotate
    H = f.hadamard

    if n >= 5:
        for i in range(8):
            B(16 + i, 31 - i, 6 + (brev(3, 7 - i) << 3), 0)
    if n >= 4:
        for i in range(4):
            B(8 + i, 15 - i, 12 + (brev(2, 3 - i) << 4), 0)
    if n >= 5:
        for i in range(8):
            H(16 + 2 * i, 17 + 2 * i, i & 1)
    if n >= 3:
        for i in range(2):
            B(4 + i, 7 - i, 56 - 32 * i, 0)
    if n >= 4:
        for i in range(4):
            H(8 + 2 * i, 9 + 2 * i, i & 1)
    if n >= 5:
        for i in range(2):
            for j in range(2):
                B(30 - 4 * i - j, 17 + 4 * i + j, 24 + (j << 6) + ((1 - i) << 5), 1)
    for i in range(2):
        B(2 * i, 2 * i + 1, 32 + 16 * i, 1 - i)
    if n >= 3:
        for i in range(2):
            H(4 + 2 * i, 5 + 2 * i, i)
    if n >= 4:
        for i in range(2):
            B(14 - i, 9 + i, 48 + 64 * i, 1)
    if n >= 5:
        for i in range(4):
            for j in range(2):
                H(16 + 4 * i + j, 19 + 4 * i - j, i & 1)
    for i in range(2):
        H(i, 3 - i, 0)
    if n >= 3:
        B(6, 5, 32, 1)
    if n >= 4:
        for i in range(2):
            for j in range(2):
                H(8 + 4 * i + j, 11 + 4 * i - j, i)
    if n >= 5:
        for i in range(4):
            B(29 - i, 18 + i, 48 + (i >> 1) * 64, 1)
    if n >= 3:
        for i in range(4):
            H(i, 7 - i, 0)
    if n >= 4:
        for i in range(2):
            B(13 - i, 10 + i, 32, 1)
    if n >= 5:
        for i in range(2):
            for j in range(4):
                H(16 + i * 8 + j, 23 + i * 8 - j, i)
    if n >= 4:
        for i in range(8):
            H(i, 15 - i, 0)
    if n >= 5:
        for i in range(4):
            B(27 - i, 20 + i, 32, 1)
    if n >= 5:
        for i in range(16):
            H(i, 31 - i, 0)
    return f.t


def _inverse_adst4(values, probe, key):
    t0, t1, t2, t3 = values
    s0 = SINPI[1] * t0
    s1 = SINPI[2] * t0
    s2 = SINPI[3] * t1
    s3 = SINPI[4] * t2
    s4 = SINPI[1] * t2
    s5 = SINPI[2] * t3
    s6 = SINPI[4] * t3
    a7 = t0 - t2
    b7 = a7 + t3
    s0 = s0 + s3
    s1 = s1 - s4
    s3 = s2
    s2 = SINPI[3] * b7
    s0 = s0 + s5
    s1 = s1 - s6
    x = (s0 + s3, s1 + s3, s2, s0 + s1 - s3)
    if probe is not None:
        probe.notes(key + ".sum", (a7, b7))
        probe.notes(key + ".product", (s0, s1, s2, s3) + x)
    return [round2(v, 12) for v in x]


def _adst_output_permutation(t, n):
    result = []
    for i in range(1 << n):
        a = (i >> 3) & 1
        b = ((i >> 2) & 1) ^ ((i >> 3) & 1)
        c = ((i >> 1) & 1) ^ ((i >> 2) & 1)
        d = (i & 1) ^ ((i >> 1) & 1)
        index = ((d << 3) | (c << 2) | (b << 1) | a) >> (4 - n)
        result.append(-t[index] if i & 1 else t[index])
    return result


def _inverse_adst(values, r, probe, key):
    size = len(values)
    if size == 4:
        return _inverse_adst4(values, probe, key)
    n = size.bit_length() - 1
    permuted = [values[i - 1] if i & 1 else values[size - i - 1] for i in range(size)]
    f = _Butterflies(permuted, r, probe, key)
    B = f.rotate
    H = f.hadamard
    if size == 8:
        for i in range(4):
            B(2 * i, 2 * i + 1, 60 - 16 * i, 1)
        for i in range(4):
            H(i, 4 + i, 0)
        for i in range(2):
            B(4 + 3 * i, 5 + i, 48 - 32 * i, 1)
        for i in range(2):
            for j in range(2):
                H(4 * j + i, 2 + 4 * j + i, 0)
        for i in range(2):
            B(2 + 4 * i, 3 + 4 * i, 32, 1)
    else:
        for i in range(8):
            B(2 * i, 2 * i + 1, 62 - 8 * i, 1)
        for i in range(8):
            H(i, 8 + i, 0)
        for i in range(2):
            B(8 + 2 * i, 9 + 2 * i, 56 - 32 * i, 1)
            B(13 + 2 * i, 12 + 2 * i, 8 + 32 * i, 1)
        for i in range(4):
            for j in range(2):
                H(8 * j + i, 4 + 8 * j + i, 0)
        for i in range(2):
            for j in range(2):
                B(4 + 8 * j + 3 * i, 5 + 8 * j + i, 48 - 32 * i, 1)
        for i in range(2):
            for j in range(4):
                H(4 * j + i, 2 + 4 * j + i, 0)
        for i in range(4):
            B(2 + 4 * i, 3 + 4 * i, 32, 1)
    return _adst_output_permutation(f.t, n)


def _inverse_identity(values):
    size = len(values)
    if size == 4:
        return [round2(v * SQRT2, 12) for v in values]
    if size == 8:
        return [v * 2 for v in values]
    if size == 16:
        return [round2(v * 2 * SQRT2, 12) for v in values]
    return [v * 4 for v in values]


def inverse_1d(kind, n, values, r=INVERSE_RANGE, probe=None, key="inverse"):
    """AV1 inverse 1D transform of n values. FLIPADST is the ADST with its output reversed."""
    if not allowed(n, kind) or len(values) != n:
        raise ValueError("no inverse %s of %d points" % (KIND_NAMES[kind], n))
    if kind == DCT:
        return _inverse_dct(values, r, probe, key)
    if kind == IDTX:
        return _inverse_identity(values)
    result = _inverse_adst(values, r, probe, key)
    if kind == FLIPADST:
        result.reverse()
    return result


# ---------------------------------------------------------------------------
# Forward 1D transforms (AV1 reference encoder, cos_bit 12)

def _half(w0, in0, w1, in1, probe, key):
    """w0 * in0 + w1 * in1 rounded by 12 bits; a negative index means the negated cosine."""
    total = (-COS128[-w0] if w0 < 0 else COS128[w0]) * in0
    total += (-COS128[-w1] if w1 < 0 else COS128[w1]) * in1
    if probe is not None:
        probe.note(key + ".product", total)
    return round2(total, 12)


def _note_sums(probe, key, values):
    if probe is not None:
        probe.notes(key + ".sum", values)
    return values


def _fdct_odd(d, probe, key):
    """Odd half of the forward DCT of 2 * len(d) points, in internal order."""
    h = lambda w0, a, w1, b: _half(w0, a, w1, b, probe, key)
    m = len(d)
    if m == 2:
        return [h(48, d[0], 16, d[1]), h(48, d[1], -16, d[0])]
    if m == 4:
        e = [d[0], h(-32, d[1], 32, d[2]), h(32, d[2], 32, d[1]), d[3]]
        e = _note_sums(probe, key, [e[0] + e[1], e[0] - e[1], e[3] - e[2], e[3] + e[2]])
        return [h(56, e[0], 8, e[3]), h(24, e[1], 40, e[2]),
                h(24, e[2], -40, e[1]), h(56, e[3], -8, e[0])]
    if m == 8:
        e = list(d)
        e[2] = h(-32, d[2], 32, d[5])
        e[3] = h(-32, d[3], 32, d[4])
        e[4] = h(32, d[4], 32, d[3])
        e[5] = h(32, d[5], 32, d[2])
        e = _note_sums(probe, key, [e[0] + e[3], e[1] + e[2], e[1] - e[2], e[0] - e[3],
                                    e[7] - e[4], e[6] - e[5], e[6] + e[5], e[7] + e[4]])
        f = list(e)
        f[1] = h(-16, e[1], 48, e[6])
        f[2] = h(-48, e[2], -16, e[5])
        f[5] = h(48, e[5], -16, e[2])
        f[6] = h(16, e[6], 48, e[1])
        f = _note_sums(probe, key, [f[0] + f[1], f[0] - f[1], f[3] - f[2], f[3] + f[2],
                                    f[4] + f[5], f[4] - f[5], f[7] - f[6], f[7] + f[6]])
        angles = (60, 28, 44, 12)
        out = [0] * 8
        for k in range(4):
            out[k] = h(angles[k], f[k], 64 - angles[k], f[7 - k])
            out[7 - k] = h(angles[k], f[7 - k], -(64 - angles[k]), f[k])
        return out
    # 16 odd points of the 32-point DCT
    e = list(d)
    for k in range(4):
        e[4 + k] = h(-32, d[4 + k], 32, d[11 - k])
        e[11 - k] = h(32, d[11 - k], 32, d[4 + k])
    f = [0] * 16
    for k in range(4):
        f[k] = e[k] + e[7 - k]
        f[7 - k] = e[k] - e[7 - k]
        f[8 + k] = e[15 - k] - e[8 + k]
        f[15 - k] = e[15 - k] + e[8 + k]
    _note_sums(probe, key, f)
    g = list(f)
    g[2] = h(-16, f[2], 48, f[13])
    g[3] = h(-16, f[3], 48, f[12])
    g[4] = h(-48, f[4], -16, f[11])
    g[5] = h(-48, f[5], -16, f[10])
    g[10] = h(48, f[10], -16, f[5])
    g[11] = h(48, f[11], -16, f[4])
    g[12] = h(16, f[12], 48, f[3])
    g[13] = h(16, f[13], 48, f[2])
    g = _note_sums(probe, key, [
        g[0] + g[3], g[1] + g[2], g[1] - g[2], g[0] - g[3],
        g[7] - g[4], g[6] - g[5], g[6] + g[5], g[7] + g[4],
        g[8] + g[11], g[9] + g[10], g[9] - g[10], g[8] - g[11],
        g[15] - g[12], g[14] - g[13], g[14] + g[13], g[15] + g[12]])
    p = list(g)
    p[1] = h(-8, g[1], 56, g[14])
    p[2] = h(-56, g[2], -8, g[13])
    p[5] = h(-40, g[5], 24, g[10])
    p[6] = h(-24, g[6], -40, g[9])
    p[9] = h(24, g[9], -40, g[6])
    p[10] = h(40, g[10], 24, g[5])
    p[13] = h(56, g[13], -8, g[2])
    p[14] = h(8, g[14], 56, g[1])
    q = []
    for base in (0, 8):
        a = p[base:base + 8]
        q += [a[0] + a[1], a[0] - a[1], a[3] - a[2], a[3] + a[2],
              a[4] + a[5], a[4] - a[5], a[7] - a[6], a[7] + a[6]]
    _note_sums(probe, key, q)
    angles = (62, 30, 46, 14, 54, 22, 38, 6)
    out = [0] * 16
    for k in range(8):
        out[k] = h(angles[k], q[k], 64 - angles[k], q[15 - k])
        out[15 - k] = h(angles[k], q[15 - k], -(64 - angles[k]), q[k])
    return out


def _fdct_core(v, probe, key):
    """Forward DCT in internal order: result[brev(k)] is frequency k."""
    n = len(v)
    if n == 2:
        return [_half(32, v[0], 32, v[1], probe, key), _half(-32, v[1], 32, v[0], probe, key)]
    half = n // 2
    even = _note_sums(probe, key, [v[i] + v[n - 1 - i] for i in range(half)])
    odd = _note_sums(probe, key, [v[half - 1 - k] - v[half + k] for k in range(half)])
    return _fdct_core(even, probe, key) + _fdct_odd(odd, probe, key)


def _forward_dct(values, probe, key):
    n = len(values)
    bits = n.bit_length() - 1
    internal = _fdct_core(list(values), probe, key)
    return [internal[brev(bits, k)] for k in range(n)]


def _forward_adst4(values, probe, key):
    x0, x1, x2, x3 = values
    s0 = SINPI[1] * x0
    s1 = SINPI[4] * x0
    s2 = SINPI[2] * x1
    s3 = SINPI[1] * x1
    s4 = SINPI[3] * x2
    s5 = SINPI[4] * x3
    s6 = SINPI[2] * x3
    s7 = x0 + x1 - x3
    a0 = s0 + s2 + s5
    a1 = SINPI[3] * s7
    a2 = s1 - s3 + s6
    a3 = s4
    out = (a0 + a3, a1, a2 - a3, a2 - a0 + a3)
    if probe is not None:
        probe.note(key + ".sum", s7)
        probe.notes(key + ".product", (a0, a2, s1 - s3, s0 + s2, a2 - a0) + out)
    return [round2(v, 12) for v in out]


def _forward_adst8(x, probe, key):
    h = lambda w0, a, w1, b: _half(w0, a, w1, b, probe, key)
    b = [x[0], -x[7], -x[3], x[4], -x[1], x[6], x[2], -x[5]]
    c = [b[0], b[1], h(32, b[2], 32, b[3]), h(32, b[2], -32, b[3]),
         b[4], b[5], h(32, b[6], 32, b[7]), h(32, b[6], -32, b[7])]
    d = _note_sums(probe, key, [c[0] + c[2], c[1] + c[3], c[0] - c[2], c[1] - c[3],
                                c[4] + c[6], c[5] + c[7], c[4] - c[6], c[5] - c[7]])
    e = [d[0], d[1], d[2], d[3], h(16, d[4], 48, d[5]), h(48, d[4], -16, d[5]),
         h(-48, d[6], 16, d[7]), h(16, d[6], 48, d[7])]
    f = _note_sums(probe, key, [e[0] + e[4], e[1] + e[5], e[2] + e[6], e[3] + e[7],
                                e[0] - e[4], e[1] - e[5], e[2] - e[6], e[3] - e[7]])
    g = [0] * 8
    for m in range(4):
        angle = 4 + 16 * m
        g[2 * m] = h(angle, f[2 * m], 64 - angle, f[2 * m + 1])
        g[2 * m + 1] = h(64 - angle, f[2 * m], -angle, f[2 * m + 1])
    return [g[1], g[6], g[3], g[4], g[5], g[2], g[7], g[0]]


def _forward_adst16(x, probe, key):
    h = lambda w0, a, w1, b: _half(w0, a, w1, b, probe, key)
    b = [x[0], -x[15], -x[7], x[8], -x[3], x[12], x[4], -x[11],
         -x[1], x[14], x[6], -x[9], x[2], -x[13], -x[5], x[10]]
    for p in (2, 6, 10, 14):
        b[p], b[p + 1] = h(32, b[p], 32, b[p + 1]), h(32, b[p], -32, b[p + 1])
    c = []
    for g in (0, 4, 8, 12):
        c += [b[g] + b[g + 2], b[g + 1] + b[g + 3], b[g] - b[g + 2], b[g + 1] - b[g + 3]]
    _note_sums(probe, key, c)
    for g in (0, 8):
        c4, c5, c6, c7 = c[g + 4], c[g + 5], c[g + 6], c[g + 7]
        c[g + 4] = h(16, c4, 48, c5)
        c[g + 5] = h(48, c4, -16, c5)
        c[g + 6] = h(-48, c6, 16, c7)
        c[g + 7] = h(16, c6, 48, c7)
    d = [0] * 16
    for g in (0, 8):
        for k in range(4):
            d[g + k] = c[g + k] + c[g + 4 + k]
            d[g + 4 + k] = c[g + k] - c[g + 4 + k]
    _note_sums(probe, key, d)
    e = list(d)
    e[8] = h(8, d[8], 56, d[9])
    e[9] = h(56, d[8], -8, d[9])
    e[10] = h(40, d[10], 24, d[11])
    e[11] = h(24, d[10], -40, d[11])
    e[12] = h(-56, d[12], 8, d[13])
    e[13] = h(8, d[12], 56, d[13])
    e[14] = h(-24, d[14], 40, d[15])
    e[15] = h(40, d[14], 24, d[15])
    f = [0] * 16
    for k in range(8):
        f[k] = e[k] + e[8 + k]
        f[8 + k] = e[k] - e[8 + k]
    _note_sums(probe, key, f)
    g = [0] * 16
    for m in range(8):
        angle = 2 + 8 * m
        g[2 * m] = h(angle, f[2 * m], 64 - angle, f[2 * m + 1])
        g[2 * m + 1] = h(64 - angle, f[2 * m], -angle, f[2 * m + 1])
    order = (1, 14, 3, 12, 5, 10, 7, 8, 9, 6, 11, 4, 13, 2, 15, 0)
    return [g[k] for k in order]


def _forward_identity(values):
    size = len(values)
    if size == 4:
        return [round2(v * SQRT2, 12) for v in values]
    if size == 8:
        return [v * 2 for v in values]
    if size == 16:
        return [round2(v * 2 * SQRT2, 12) for v in values]
    return [v * 4 for v in values]


def forward_1d(kind, n, values, probe=None, key="forward"):
    """Reference-encoder forward 1D transform of n values. FLIPADST is the ADST of the reversed input."""
    if not allowed(n, kind) or len(values) != n:
        raise ValueError("no forward %s of %d points" % (KIND_NAMES[kind], n))
    if kind == DCT:
        return _forward_dct(values, probe, key)
    if kind == IDTX:
        return _forward_identity(values)
    if kind == FLIPADST:
        values = values[::-1]
    if n == 4:
        return _forward_adst4(values, probe, key)
    if n == 8:
        return _forward_adst8(values, probe, key)
    return _forward_adst16(values, probe, key)


# ---------------------------------------------------------------------------
# Passes: one line as the engines process it

def _rectangular(n_log2, other_log2):
    return abs(n_log2 - other_log2) == 1


def _scale(values, factor):
    return [round2(v * factor, 12) for v in values]


def _line_key(probe, pass_name, kind, n):
    if probe is None:
        return ""
    return "%s.%s%d" % (pass_name, KIND_NAMES[kind].lower(), n)


def forward_row_pass(kind, n_log2, other_log2, values, probe=None):
    """One forward row: input << 2, transform, Round2 by the row shift, 2:1 scaling by sqrt(2), clamp to 16 bits."""
    n = 1 << n_log2
    key = _line_key(probe, "forward_row", kind, n)
    input_shift, row_shift, _ = FORWARD_SHIFT[(n, 1 << other_log2)]
    line = [v << input_shift for v in values]
    line = forward_1d(kind, n, line, probe, key)
    if probe is not None:
        probe.notes(key + ".transform", line)
    line = [round2(v, row_shift) for v in line]
    if _rectangular(n_log2, other_log2):
        line = _scale(line, SQRT2)
    if probe is not None:
        probe.notes(key + ".output", line)
    return [clamp_signed(v, ROW_RESULT_BITS) for v in line]


def forward_column_pass(kind, n_log2, other_log2, values, probe=None):
    """One forward column: transform, Round2 by the column shift, clamp to 18 bits."""
    n = 1 << n_log2
    key = _line_key(probe, "forward_column", kind, n)
    _, _, column_shift = FORWARD_SHIFT[(1 << other_log2, n)]
    line = forward_1d(kind, n, list(values), probe, key)
    line = [round2(v, column_shift) for v in line]
    if probe is not None:
        probe.notes(key + ".output", line)
    return [clamp_signed(v, FORWARD_OUTPUT_BITS) for v in line]


def inverse_row_pass(kind, n_log2, other_log2, values, probe=None):
    """One inverse row: 2:1 scaling by 1/sqrt(2), clamp to 16 bits, transform, Round2 by rowShift, clamp to 16 bits."""
    n = 1 << n_log2
    key = _line_key(probe, "inverse_row", kind, n)
    line = list(values)
    if _rectangular(n_log2, other_log2):
        line = _scale(line, HALF_SQRT2)
    line = [clamp_signed(v, INVERSE_RANGE) for v in line]
    line = inverse_1d(kind, n, line, INVERSE_RANGE, probe, key)
    if probe is not None:
        probe.notes(key + ".transform", line)
    row_shift = INVERSE_ROW_SHIFT[(n, 1 << other_log2)]
    line = [round2(v, row_shift) for v in line]
    if probe is not None:
        probe.notes(key + ".output", line)
    return [clamp_signed(v, INVERSE_RANGE) for v in line]


def inverse_column_pass(kind, n_log2, other_log2, values, probe=None):
    """One inverse column: transform, Round2 by colShift (4)."""
    n = 1 << n_log2
    key = _line_key(probe, "inverse_column", kind, n)
    line = inverse_1d(kind, n, list(values), INVERSE_RANGE, probe, key)
    if probe is not None:
        probe.notes(key + ".transform", line)
    line = [round2(v, INVERSE_COLUMN_SHIFT) for v in line]
    if probe is not None:
        probe.notes(key + ".output", line)
    return line


# ---------------------------------------------------------------------------
# 2D transforms

def _log2(n):
    return n.bit_length() - 1


def forward_rows(size_code, row_kind, residual, probe=None):
    """Row pass of a whole block: the row-result store content for one row kind."""
    width, height = SIZES[size_code]
    return [forward_row_pass(row_kind, _log2(width), _log2(height), row, probe) for row in residual]


def forward_columns(size_code, column_kind, row_results, probe=None):
    width, height = SIZES[size_code]
    columns = [forward_column_pass(column_kind, _log2(height), _log2(width),
                                   [row_results[r][c] for r in range(height)], probe)
               for c in range(width)]
    return [[columns[c][r] for c in range(width)] for r in range(height)]


def forward_2d(size_code, tx_type, residual, probe=None):
    """Coefficients coefficient[i][j] (i vertical, j horizontal frequency) of residual[row][column]."""
    column_kind, row_kind = TYPE_KINDS[tx_type]
    rows = forward_rows(size_code, row_kind, residual, probe)
    return forward_columns(size_code, column_kind, rows, probe)


def inverse_2d(size_code, tx_type, coefficients, probe=None):
    """Reconstructed residual[row][column] of dequantized coefficient[i][j]."""
    width, height = SIZES[size_code]
    column_kind, row_kind = TYPE_KINDS[tx_type]
    rows = [inverse_row_pass(row_kind, _log2(width), _log2(height), line, probe)
            for line in coefficients]
    columns = [inverse_column_pass(column_kind, _log2(height), _log2(width),
                                   [rows[r][c] for r in range(height)], probe)
               for c in range(width)]
    return [[columns[c][r] for c in range(width)] for r in range(height)]
