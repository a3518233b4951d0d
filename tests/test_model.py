"""Unit tests of the reference model against floating-point transforms and directed cases."""

import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import bic_model as bm  # noqa: E402
from model import stimulus as st  # noqa: E402


# Error bound of the fixed-point transforms against exact DFTs, as a complex
# magnitude in LSB. Each rounding (rnd of a radix-2 stage or of a twiddle
# product) adds at most 0.5 LSB per component, so at most sqrt(2)/2. A ROM
# component is within 0.5/1024 of the exact cosine or sine, so a stored
# twiddle is off by at most sqrt(2)/2/1024 and its magnitude is at most 1
# plus that. Errors already present pass the radix-2 stages without growth
# (each output is half a sum or difference) and are scaled by the twiddle
# magnitude. A twiddle product of a value of magnitude P adds the rounding
# and P times the ROM error.
ROUNDING = math.sqrt(2) / 2
ROM_ERROR = math.sqrt(2) / 2 / 1024
TWIDDLE_GAIN = 1 + ROM_ERROR


def twiddle_step(error, peak):
    return error * TWIDDLE_GAIN + ROUNDING + peak * ROM_ERROR


def bound16(peak, incoming=0.0):
    """Bound of one 16-point transform with input magnitude <= peak."""
    error = incoming + 2 * ROUNDING
    error = twiddle_step(error, peak + 2 * ROUNDING)
    return error + 2 * ROUNDING


def bound256(peak):
    """Bound of the 16 x 16 split: 16-point, twiddle, 16-point."""
    first = bound16(peak)
    middle_peak = peak + first
    middle = twiddle_step(first, middle_peak)
    return bound16(middle_peak * TWIDDLE_GAIN + ROUNDING, middle)


def as_array(values):
    return np.array([complex(re, im) for re, im in values])


def peak_of(values):
    return max(abs(v) for v in as_array(values))


def inverse_mismatch(spectrum):
    exact = np.fft.ifft(as_array(spectrum))
    error = np.abs(as_array(bm.inverse_half(spectrum)) - exact).max()
    return error, bound256(peak_of(spectrum))


def forward_mismatch(q):
    exact = np.fft.fft(np.array(q, dtype=float)) / 256
    error = np.abs(as_array(bm.forward_half(q)) - exact).max()
    return error, bound256(max(q))


def random_spectrum(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(256)]


def rebuilt_spectrum(seed):
    pair = st.make_pair(seed)
    return bm.bins_from_subcarriers([bm.rebuild(h, d) for h, d in zip(pair["h_l"], pair["true_l"])])


# twiddle ROMs

def test_twiddle_roms():
    for m in range(256):
        angle = 2 * math.pi * m / 256
        assert bm.twiddle256(m, False) == (math.floor(1024 * math.cos(angle) + 0.5),
                                           math.floor(-1024 * math.sin(angle) + 0.5))
        re, im = bm.twiddle256(m, False)
        assert bm.twiddle256(m, True) == (re, -im)
        assert abs(complex(re, im) / 1024 - np.exp(-1j * angle)) <= ROM_ERROR
    for m in range(16):
        assert bm.twiddle16(m, False) == bm.twiddle256(16 * m, False)
        assert bm.twiddle16(m, True) == bm.twiddle256(16 * m, True)
    assert bm.twiddle256(0, False) == (1024, 0)
    assert bm.twiddle256(64, False) == (0, -1024)


# 16-point transform

@pytest.mark.parametrize("inverse", [False, True])
def test_dit16_against_dft(inverse):
    rng = random.Random(16)
    worst = 0.0
    for _ in range(200):
        x = [(rng.randint(-1400, 1400), rng.randint(-1400, 1400)) for _ in range(16)]
        exact = np.fft.ifft(as_array(x)) if inverse else np.fft.fft(as_array(x)) / 16
        error = np.abs(as_array(bm.dit16(x, inverse)) - exact).max()
        assert error <= bound16(peak_of(x)), f"error {error:.3f} over bound"
        worst = max(worst, error)
    assert worst > 0.5


def test_dit16_impulse_and_constant():
    impulse = [(1024, 0)] + [(0, 0)] * 15
    assert bm.dit16(impulse, False) == [(64, 0)] * 16
    constant = [(160, -320)] * 16
    assert bm.dit16(constant, True) == [(160, -320)] + [(0, 0)] * 15


def test_dif16_is_dit16():
    assert bm.dif16 is bm.dit16


def test_range_check_fires():
    with pytest.raises(bm.RangeError):
        bm.dit16([(2048, 0)] + [(0, 0)] * 15, False)
    with pytest.raises(bm.RangeError):
        bm.rotate((-2048, 0), False)
    with pytest.raises(bm.RangeError):
        bm.butterfly((2047, 0), (-2048, 0))


# 16 x 16 split

def test_inverse_split_against_dft():
    rng = random.Random(256)
    spectra = [random_spectrum(rng, 1024) for _ in range(3)]
    spectra += [rebuilt_spectrum(seed) for seed in range(3)]
    for spectrum in spectra:
        error, bound = inverse_mismatch(spectrum)
        assert error <= bound, f"error {error:.3f} over bound {bound:.3f}"


def test_forward_split_against_dft():
    rng = random.Random(257)
    for _ in range(4):
        q = [rng.randint(0, 2047) for _ in range(256)]
        error, bound = forward_mismatch(q)
        assert error <= bound, f"error {error:.3f} over bound {bound:.3f}"


def test_split_check_catches_bad_twiddle(monkeypatch):
    rng = random.Random(258)
    spectrum = random_spectrum(rng, 1024)
    q = [rng.randint(0, 2047) for _ in range(256)]
    error, bound = inverse_mismatch(spectrum)
    assert error <= bound

    # W256^60 serves six (n2, k1) products, and its conjugate is far off
    patched = list(bm.W256)
    re, im = patched[60]
    patched[60] = (re, -im)
    monkeypatch.setattr(bm, "W256", patched)
    error, bound = inverse_mismatch(spectrum)
    assert error > bound, "inverse split check missed a wrong twiddle"
    error, bound = forward_mismatch(q)
    assert error > bound, "forward split check missed a wrong twiddle"


def test_tile_arrays_compose_halves():
    spectrum = rebuilt_spectrum(4)
    a = bm.inverse_serial(spectrum)
    assert a[3] == bm.dit16([spectrum[3 + 16 * k2] for k2 in range(16)], True)
    b = bm.inverse_twiddle(a)
    assert b[5][7] == bm.twiddle_multiply(a[5][7], bm.twiddle256(35, True))
    e = bm.inverse_network(b)
    assert e == bm.inverse_half(spectrum)
    assert [e[16 * n1 + 2] for n1 in range(16)] == bm.dit16([b[k1][2] for k1 in range(16)], True)

    q = [(n * 37) % 2048 for n in range(256)]
    c = bm.forward_network(q)
    f = bm.forward_twiddle(c)
    assert f[9][3] == bm.twiddle_multiply(c[9][3], bm.twiddle256(27, False))
    s = bm.forward_serial(f)
    assert [s[9 + 16 * k2] for k2 in range(16)] == bm.dit16(f[9], False)
    assert s == bm.forward_half(q)
    assert [bm.tile_time_lane(j) for j in (0, 1, 2, 8, 15)] == [0, 8, 4, 1, 15]


# mixer and squarer

def test_mixer_clamp_at_full_scale():
    assert bm.mix((2047, -2048), (2047, -2048), 2047) == (2047, -2048)
    assert bm.mix((2047, -2048), (-2048, 2047), -2048) == (2047, -2048)
    assert bm.mix((1000, -1000), (600, -600), 2047) == (2047, -2048)
    assert bm.mix((100, -7), (1024, 512), 410) == (100 + 410, -7 + 205)
    # rnd(410 * 3, 10) = rnd(1230, 10) = 1, rnd(410 * -3, 10) = rnd(-1230, 10) = -1
    assert bm.mix((0, 0), (3, -3), 410) == (1, -1)


def test_squarer_clamp_at_full_scale():
    assert bm.square((-2048, -2048), 13) == 1024
    assert bm.square((-2048, -2048), 12) == 2047
    assert bm.square((2047, 2047), 11) == 2047
    assert bm.square((45, 0), 0) == 2025
    assert bm.square((45, 5), 0) == 2047
    assert bm.square((32, 0), 1) == 512
    assert bm.square((1, 1), 2) == 1
    assert bm.square((1, 0), 2) == 0
    with pytest.raises(ValueError):
        bm.square((0, 0), 14)


def test_full_scale_pair_drives_clamps():
    pair = st.full_scale_pair(1, shift=5)
    passes = bm.run_pair(pair["y_l"], pair["y_r"], pair["h_l"], pair["h_r"],
                         pair["g_l"], pair["g_r"], pair["leak"], pair["shift"], detail=True)
    first = passes[1]
    mixer_peak = max(max(abs(re), abs(im)) for re, im in first["m_l"] + first["m_r"])
    assert mixer_peak == 2016
    assert sum(q == 2047 for q in first["q_l"] + first["q_r"]) >= 10

    saturated = 0
    for i in range(bm.SUBCARRIERS):
        y = pair["y_l"][i]
        product = bm.multiply(bm.subcarriers_from_bins(first["s_l"])[i], pair["g_l"][i])
        for part in range(2):
            raw = y[part] - product[part]
            if not -2048 <= raw <= 2047:
                saturated += 1
                assert first["z_l"][i][part] == bm.sat12(raw)
    assert saturated >= 5


# slicer and rebuild

@pytest.mark.parametrize("value, bits", [
    (-2048, 0b00), (-513, 0b00), (-512, 0b01), (-1, 0b01),
    (0, 0b11), (511, 0b11), (512, 0b10), (2047, 0b10),
])
def test_slicer_boundaries(value, bits):
    assert bm.slice_decision((value, 0)) == bits | (0b11 << 2)
    assert bm.slice_decision((-1, value)) == 0b01 | (bits << 2)


def test_decision_levels_and_rebuild():
    for dec in range(16):
        level_i, level_q = bm.decision_levels(dec)
        assert bm.slice_decision((256 * level_i, 256 * level_q)) == dec
    assert bm.decision_levels(0b1000) == (-3, 3)
    assert bm.rebuild((2047, 2047), 0b0010) == (1535, 0)
    assert bm.rebuild((-2048, -2048), 0b0000) == (0, 1536)
    # d = -1 + j
    assert bm.rebuild((100, 3), 0b1101) == (rnd_ref(-100 - 3), rnd_ref(100 - 3))


def rnd_ref(value):
    return math.floor(value / 8 + 0.5)


def test_equalize():
    assert bm.equalize((100, -100), (1024, 0), (30, 40)) == (70, -140)
    assert bm.equalize((2000, -2000), (2047, 0), (-200, 200)) == (2047, -2048)
    # rnd(512 * 1, 10) = rnd(512, 10) = 1: half rounds up
    assert bm.equalize((0, 0), (512, 0), (1, -1)) == (-1, 0)


# packing

def test_pack_complex():
    assert bm.pack_complex((-1, 0)) == 0xFFF
    assert bm.pack_complex((0, -2048)) == 0x800000
    assert bm.pack_complex((2047, 1)) == 0x0017FF
    rng = random.Random(24)
    for _ in range(100):
        value = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        assert bm.unpack_complex(bm.pack_complex(value)) == value


def test_pack_beats():
    pair = st.make_pair(2)
    word = bm.pack_input_beat(pair["y_l"], pair["y_r"], 3)
    assert bm.unpack_complex(word >> (24 * 5)) == pair["y_l"][29]
    assert bm.unpack_complex(word >> (192 + 24 * 7)) == pair["y_r"][31]
    result = st.run(pair)[3]
    word = bm.pack_output_beat(result, 13)
    assert (word >> (384 + 4 * 2)) & 15 == result["dec_l"][106]
    assert (word >> (416 + 4 * 7)) & 15 == result["dec_r"][111]
    assert bm.unpack_complex(word >> (192 + 24 * 6)) == result["z_r"][110]


# whole pairs

def test_true_decisions_cancel_exactly():
    pair = st.make_pair(7, noise=0)
    detail = bm.run_pass(pair["y_l"], pair["y_r"], pair["h_l"], pair["h_r"], pair["g_l"],
                         pair["g_r"], pair["true_l"], pair["true_r"], pair["leak"], pair["shift"])
    assert detail["z_l"] == [st.nominal(d) for d in pair["true_l"]]
    assert detail["z_r"] == [st.nominal(d) for d in pair["true_r"]]


def test_run_pair_deterministic():
    first = st.run(st.make_pair(3))
    second = st.run(st.make_pair(3))
    assert first == second
    assert len(first) == 4
    assert first[0]["z_l"] == st.make_pair(3)["y_l"]
    for result in first:
        assert len(result["dec_l"]) == len(result["z_r"]) == bm.SUBCARRIERS


def test_passes_reduce_errors_default():
    total_errors, total_changes = st.survey(range(40))
    assert total_errors[-1] < total_errors[0]
    assert total_changes[0] > 0


def test_passes_reduce_errors_strong_beat():
    total_errors, _ = st.survey(range(10), **st.STRONG_BEAT)
    assert total_errors[0] >= 5
    assert total_errors[-1] < total_errors[0] // 2
