"""Bit-exact reference model of the Onaga-SSBI beat-interference canceller.

One pass rebuilds each sideband's spectrum from the channel taps and the
current decisions, takes it to the time domain with the 16 x 16 split of the
256-point inverse transform, mixes and squares the two sidebands' samples,
returns to the frequency domain and subtracts the equalized beat estimate
from the received values before slicing again. Values are exact integers
with the specification's rounding and saturation points, and every value
the RTL keeps in 12 bits is range-checked. A complex value is a tuple
(re, im), and tile arrays are indexed [k1][n2].
"""

import math

BINS = 256
SUBCARRIERS = 112
FIRST_BIN = 16
PASSES = 3
MAX_SHIFT = 13
LEVELS = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}


class RangeError(AssertionError):
    """A value that the RTL keeps in 12 bits left that range."""


# scalar arithmetic

def rnd(v, s):
    if s < 1:
        raise ValueError("rnd needs a shift of at least 1")
    return (v + (1 << (s - 1))) >> s


def sat12(v):
    return max(-2048, min(2047, v))


def check12(v, what):
    if not -2048 <= v <= 2047:
        raise RangeError(f"{what} = {v} is outside 12 bits")
    return v


def check_complex(z, what):
    check12(z[0], what + ".re")
    check12(z[1], what + ".im")
    return z


def br4(x):
    return int(f"{x & 15:04b}"[::-1], 2)


# packing

def pack_complex(z):
    re, im = check_complex(z, "packed value")
    return (re & 0xFFF) | ((im & 0xFFF) << 12)


def _signed12(v):
    v &= 0xFFF
    return v - 4096 if v & 0x800 else v


def unpack_complex(word):
    return (_signed12(word), _signed12(word >> 12))


# twiddle ROMs, forward W_N^m = exp(-2 pi j m / N)

def _rom(n):
    table = []
    for m in range(n):
        angle = 2.0 * math.pi * m / n
        table.append((math.floor(1024.0 * math.cos(angle) + 0.5),
                      math.floor(-1024.0 * math.sin(angle) + 0.5)))
    return table


W16 = _rom(16)
W256 = _rom(256)


def twiddle16(m, inverse):
    re, im = W16[m % 16]
    return (re, -im) if inverse else (re, im)


def twiddle256(m, inverse):
    re, im = W256[m % 256]
    return (re, -im) if inverse else (re, im)


# complex building blocks

def butterfly(a, b):
    total = (rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1))
    difference = (rnd(a[0] - b[0], 1), rnd(a[1] - b[1], 1))
    return (check_complex(total, "butterfly sum"),
            check_complex(difference, "butterfly difference"))


def rotate(z, inverse):
    # +j for inverse frames, -j for forward frames
    re, im = z
    result = (-im, re) if inverse else (im, -re)
    return check_complex(result, "trivial rotation")


def multiply(x, w):
    return (rnd(x[0] * w[0] - x[1] * w[1], 10),
            rnd(x[0] * w[1] + x[1] * w[0], 10))


def twiddle_multiply(x, w):
    return check_complex(multiply(x, w), "twiddle product")


# 16-point radix-2^2 transform

def dit16(x, inverse):
    """16-point transform scaled by 1/16, steps 1 to 7 of DIT16.

    DIF16 of the inverse network has the same flow graph (n = s + 4t,
    k = v + 4u name the same indices as n = 4m + r, k = kb + 4ka), so this
    one function serves the serial stage and both networks.
    """
    if len(x) != 16:
        raise ValueError("dit16 takes 16 samples")
    for n, value in enumerate(x):
        check_complex(value, f"dit16 input {n}")

    # stages 1 and 2
    p = [[None] * 4 for _ in range(4)]
    for r in range(4):
        u = [[None, None], [None, None]]
        for m0 in range(2):
            u[m0][0], u[m0][1] = butterfly(x[4 * m0 + r], x[4 * m0 + r + 8])
        u[1][1] = rotate(u[1][1], inverse)
        for k0 in range(2):
            p[r][k0], p[r][k0 + 2] = butterfly(u[0][k0], u[1][k0])

    # twiddle rank
    q = [[twiddle_multiply(p[r][kb], twiddle16(r * kb, inverse))
          for kb in range(4)] for r in range(4)]

    # stages 3 and 4
    out = [None] * 16
    for kb in range(4):
        v = [[None, None], [None, None]]
        for r0 in range(2):
            v[r0][0], v[r0][1] = butterfly(q[r0][kb], q[r0 + 2][kb])
        v[1][1] = rotate(v[1][1], inverse)
        for k0 in range(2):
            out[kb + 4 * k0], out[kb + 4 * k0 + 8] = butterfly(v[0][k0], v[1][k0])
    return out


dif16 = dit16


# decisions

def decision_levels(dec):
    return (LEVELS[dec & 3], LEVELS[(dec >> 2) & 3])


def _slice_level(v):
    if v < -512:
        return 0b00
    if v < 0:
        return 0b01
    if v < 512:
        return 0b11
    return 0b10


def slice_decision(z):
    check_complex(z, "slicer input")
    return _slice_level(z[0]) | (_slice_level(z[1]) << 2)


def rebuild(h, dec):
    check_complex(h, "channel tap")
    d_re, d_im = decision_levels(dec)
    x = (rnd(h[0] * d_re - h[1] * d_im, 3),
         rnd(h[0] * d_im + h[1] * d_re, 3))
    return check_complex(x, "rebuilt bin")


# mixer, squarer, equalizer

def mix(e_self, e_other, leak):
    check_complex(e_self, "mixer own sample")
    check_complex(e_other, "mixer other sample")
    check12(leak, "leakage")
    return (sat12(e_self[0] + rnd(leak * e_other[0], 10)),
            sat12(e_self[1] + rnd(leak * e_other[1], 10)))


def square(m, shift):
    check_complex(m, "squarer input")
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError(f"beat shift {shift} is outside 0..{MAX_SHIFT}")
    power = m[0] * m[0] + m[1] * m[1]
    if shift:
        power = rnd(power, shift)
    return min(2047, power)


def equalize(y, g, s):
    check_complex(y, "received value")
    check_complex(g, "equalizer tap")
    check_complex(s, "beat estimate")
    product = multiply(s, g)
    return (sat12(y[0] - product[0]), sat12(y[1] - product[1]))


# layout

def bins_from_subcarriers(values):
    if len(values) != SUBCARRIERS:
        raise ValueError("expected 112 subcarriers")
    spectrum = [(0, 0)] * BINS
    spectrum[FIRST_BIN:FIRST_BIN + SUBCARRIERS] = list(values)
    return spectrum


def subcarriers_from_bins(spectrum):
    return list(spectrum[FIRST_BIN:FIRST_BIN + SUBCARRIERS])


def tile_time_lane(tile):
    return br4(tile)


# inverse half

def inverse_serial(spectrum):
    """A[k1][n2]: tile k1 transforms its bins k1 + 16*k2 over k2."""
    return [dit16([spectrum[k1 + 16 * k2] for k2 in range(16)], True)
            for k1 in range(16)]


def inverse_twiddle(a):
    """B[k1][n2] = A[k1][n2] * conj(W256^(n2*k1))."""
    return [[twiddle_multiply(a[k1][n2], twiddle256(n2 * k1, True))
             for n2 in range(16)] for k1 in range(16)]


def inverse_network(b):
    """e[16*n1 + n2]: per column n2, transform over k1, output n1."""
    e = [None] * BINS
    for n2 in range(16):
        column = dif16([b[k1][n2] for k1 in range(16)], True)
        for n1 in range(16):
            e[16 * n1 + n2] = column[n1]
    return e


def inverse_half(spectrum):
    return inverse_network(inverse_twiddle(inverse_serial(spectrum)))


# forward half

def forward_network(q):
    """C[k1][n2]: per column n2, transform q[16*n1 + n2] over n1."""
    c = [[None] * 16 for _ in range(16)]
    for n2 in range(16):
        column = dit16([(q[16 * n1 + n2], 0) for n1 in range(16)], False)
        for k1 in range(16):
            c[k1][n2] = column[k1]
    return c


def forward_twiddle(c):
    """F[k1][n2] = C[k1][n2] * W256^(n2*k1)."""
    return [[twiddle_multiply(c[k1][n2], twiddle256(n2 * k1, False))
             for n2 in range(16)] for k1 in range(16)]


def forward_serial(f):
    """S[k1 + 16*k2]: tile k1 transforms F[k1][n2] over n2."""
    spectrum = [None] * BINS
    for k1 in range(16):
        row = dit16(f[k1], False)
        for k2 in range(16):
            spectrum[k1 + 16 * k2] = row[k2]
    return spectrum


def forward_half(q):
    return forward_serial(forward_twiddle(forward_network(q)))


# one pass and one pair

def _check_inputs(name, values):
    if len(values) != SUBCARRIERS:
        raise ValueError(f"{name} needs 112 subcarriers")
    for s, value in enumerate(values):
        check_complex(value, f"{name}[{s}]")


def initial_pass(y_l, y_r):
    return {
        "dec_l": [slice_decision(y) for y in y_l],
        "dec_r": [slice_decision(y) for y in y_r],
        "z_l": list(y_l),
        "z_r": list(y_r),
    }


def run_pass(y_l, y_r, h_l, h_r, g_l, g_r, dec_l, dec_r, leak, shift):
    """One cancellation pass with all intermediates of both sidebands.

    Keys ending in _l or _r: x (rebuilt 256 bins), a, b (tile arrays of
    the inverse half), e (256 samples), m, q (mixer and squarer, 256),
    c, f (tile arrays of the forward half), s (256 bins), z and dec
    (112 subcarriers).
    """
    check12(leak, "leakage")
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError(f"beat shift {shift} is outside 0..{MAX_SHIFT}")
    detail = {}

    # rebuild and inverse half
    for side, h, dec in (("l", h_l, dec_l), ("r", h_r, dec_r)):
        x = bins_from_subcarriers([rebuild(h[s], dec[s]) for s in range(SUBCARRIERS)])
        a = inverse_serial(x)
        b = inverse_twiddle(a)
        detail["x_" + side] = x
        detail["a_" + side] = a
        detail["b_" + side] = b
        detail["e_" + side] = inverse_network(b)

    # mixer and squarer
    e_l, e_r = detail["e_l"], detail["e_r"]
    detail["m_l"] = [mix(e_l[n], e_r[n], leak) for n in range(BINS)]
    detail["m_r"] = [mix(e_r[n], e_l[n], leak) for n in range(BINS)]
    for side in ("l", "r"):
        detail["q_" + side] = [square(m, shift) for m in detail["m_" + side]]

    # forward half, equalize and slice
    for side, y, g in (("l", y_l, g_l), ("r", y_r, g_r)):
        c = forward_network(detail["q_" + side])
        f = forward_twiddle(c)
        s = forward_serial(f)
        z = [equalize(y[i], g[i], s[FIRST_BIN + i]) for i in range(SUBCARRIERS)]
        detail["c_" + side] = c
        detail["f_" + side] = f
        detail["s_" + side] = s
        detail["z_" + side] = z
        detail["dec_" + side] = [slice_decision(value) for value in z]
    return detail


def run_pair(y_l, y_r, h_l, h_r, g_l, g_r, leak, shift, detail=False):
    """Pass 0 (slice of Y) and the three cancellation passes of one pair.

    Returns four dicts with dec_l, dec_r (112 decisions) and z_l, z_r
    (112 values). With detail=True the cancellation passes keep every
    intermediate of run_pass.
    """
    for name, values in (("y_l", y_l), ("y_r", y_r), ("h_l", h_l),
                         ("h_r", h_r), ("g_l", g_l), ("g_r", g_r)):
        _check_inputs(name, values)
    passes = [initial_pass(y_l, y_r)]
    for _ in range(PASSES):
        previous = passes[-1]
        result = run_pass(y_l, y_r, h_l, h_r, g_l, g_r,
                          previous["dec_l"], previous["dec_r"], leak, shift)
        if not detail:
            result = {key: result[key] for key in ("dec_l", "dec_r", "z_l", "z_r")}
        passes.append(result)
    return passes


# top-level beats

def pack_input_beat(y_l, y_r, beat):
    word = 0
    for i in range(8):
        s = 8 * beat + i
        word |= pack_complex(y_l[s]) << (24 * i)
        word |= pack_complex(y_r[s]) << (192 + 24 * i)
    return word


def pack_output_beat(result, beat):
    word = 0
    for i in range(8):
        s = 8 * beat + i
        word |= pack_complex(result["z_l"][s]) << (24 * i)
        word |= pack_complex(result["z_r"][s]) << (192 + 24 * i)
        word |= result["dec_l"][s] << (384 + 4 * i)
        word |= result["dec_r"][s] << (416 + 4 * i)
    return word
