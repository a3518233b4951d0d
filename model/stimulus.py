"""Synthetic symbol pairs for the reference model, the testbench and the unit tests.

The received values are built with the model's own arithmetic: Y is the
nominal constellation point plus the equalized beat term of the true
decisions plus noise, so a pass that reaches the true decisions leaves
exactly the point plus noise in Z (unless Y saturated). Every stimulus is reproducible from its seed.
"""

import math
import random

from model import bic_model as bm

DEFAULT_LEAK = 410
DEFAULT_SHIFT = 0
DEFAULT_GAIN = 1750
DEFAULT_NOISE = 70
DEFAULT_EQ_LEVEL = 1.0

# With G near 1.0 the beat term on the data bins is only about 28 LSB rms
# (140 at most) against a decision margin of 256, so the default moves few
# decisions. STRONG_BEAT raises G to 1.9 to make the cancellation visible.
STRONG_BEAT = {"gain": 2040, "noise": 60, "eq_level": 1.9}


def _round(v):
    return math.floor(v + 0.5)


def nominal(dec):
    level_i, level_q = bm.decision_levels(dec)
    return (256 * level_i, 256 * level_q)


def smooth_channel(rng, gain):
    """Slowly varying magnitude and phase, magnitude at most 1.15 * gain and 2040."""
    ripple = rng.uniform(0.05, 0.15)
    ripple_turns = rng.uniform(0.5, 2.0)
    ripple_phase = rng.uniform(0, 2 * math.pi)
    phase = rng.uniform(0, 2 * math.pi)
    slope = rng.uniform(-0.08, 0.08)
    curve = rng.uniform(-4e-4, 4e-4)
    taps = []
    for s in range(bm.SUBCARRIERS):
        magnitude = gain * (1 + ripple * math.sin(2 * math.pi * ripple_turns * s / bm.SUBCARRIERS
                                                  + ripple_phase))
        magnitude = min(2040, magnitude)
        angle = phase + slope * s + curve * s * s
        taps.append((_round(magnitude * math.cos(angle)), _round(magnitude * math.sin(angle))))
    return taps


def equalizer_taps(rng, level):
    """Close to level with a slow tilt and a small random spread."""
    tilt = rng.uniform(-0.1, 0.1)
    taps = []
    for s in range(bm.SUBCARRIERS):
        scale = level + tilt * (s / bm.SUBCARRIERS - 0.5) + rng.uniform(-0.05, 0.05)
        scale = min(1.99, scale)
        angle = rng.uniform(-0.05, 0.05)
        taps.append((_round(1024 * scale * math.cos(angle)), _round(1024 * scale * math.sin(angle))))
    return taps


def beat_estimate(h_l, h_r, dec_l, dec_r, leak, shift):
    zero = [(0, 0)] * bm.SUBCARRIERS
    unity = [(1024, 0)] * bm.SUBCARRIERS
    detail = bm.run_pass(zero, zero, h_l, h_r, unity, unity, dec_l, dec_r, leak, shift)
    return (bm.subcarriers_from_bins(detail["s_l"]),
            bm.subcarriers_from_bins(detail["s_r"]))


def received(dec, g, s, noise, rng):
    values = []
    for i in range(bm.SUBCARRIERS):
        point = nominal(dec[i])
        beat = bm.multiply(s[i], g[i])
        values.append((bm.sat12(point[0] + beat[0] + _round(rng.gauss(0, noise))),
                       bm.sat12(point[1] + beat[1] + _round(rng.gauss(0, noise)))))
    return values


def make_pair(seed, leak=DEFAULT_LEAK, shift=DEFAULT_SHIFT, gain=DEFAULT_GAIN,
              noise=DEFAULT_NOISE, eq_level=DEFAULT_EQ_LEVEL):
    """Random Gray 16-QAM pair over a smooth channel, as a dict of run_pair arguments.

    The true decisions are under 'true_l' and 'true_r'.
    """
    rng = random.Random(seed)
    pair = {"leak": leak, "shift": shift}
    for side in ("l", "r"):
        pair["true_" + side] = [rng.randrange(16) for _ in range(bm.SUBCARRIERS)]
        pair["h_" + side] = smooth_channel(rng, gain)
        pair["g_" + side] = equalizer_taps(rng, eq_level)
    s_l, s_r = beat_estimate(pair["h_l"], pair["h_r"], pair["true_l"], pair["true_r"], leak, shift)
    pair["y_l"] = received(pair["true_l"], pair["g_l"], s_l, noise, rng)
    pair["y_r"] = received(pair["true_r"], pair["g_r"], s_r, noise, rng)
    return pair


def full_scale_pair(seed, shift=5):
    """Peaks at the largest mixer output a pass can reach, with Y near full scale.

    Every bin carries the corner point +3 - 3j over the largest channel tap,
    and sideband r sees the negated tap, so with a leakage of -2.0 both
    mixer outputs reach 3 * 672 = 2016 at sample 0. That is the largest
    reachable value, so the mixer's sat12 itself is driven only by the
    directed mixer test. The squarer clamps on the peaks for every shift
    below 11, and Y near +-2040 makes the slicer stage saturate wherever
    the beat estimate has the opposite sign.
    """
    rng = random.Random(seed)
    corner = 0b0010
    pair = {"leak": -2048, "shift": shift}
    for side, tap in (("l", (2047, 2047)), ("r", (-2048, -2048))):
        pair["true_" + side] = [corner] * bm.SUBCARRIERS
        pair["h_" + side] = [tap] * bm.SUBCARRIERS
        pair["g_" + side] = [(rng.randint(1800, 2047), rng.randint(-200, 200))
                             for _ in range(bm.SUBCARRIERS)]
        pair["y_" + side] = [(rng.randint(1900, 2047), rng.randint(-2048, -1900))
                             for _ in range(bm.SUBCARRIERS)]
    return pair


def run(pair):
    return bm.run_pair(pair["y_l"], pair["y_r"], pair["h_l"], pair["h_r"],
                       pair["g_l"], pair["g_r"], pair["leak"], pair["shift"])


def errors(pair, passes):
    """Wrong decisions of both sidebands after each pass."""
    return [sum(d != t for d, t in zip(p["dec_l"], pair["true_l"]))
            + sum(d != t for d, t in zip(p["dec_r"], pair["true_r"]))
            for p in passes]


def changes(passes):
    """Decisions of both sidebands that each cancellation pass changed."""
    return [sum(a != b for a, b in zip(before["dec_l"], after["dec_l"]))
            + sum(a != b for a, b in zip(before["dec_r"], after["dec_r"]))
            for before, after in zip(passes, passes[1:])]


def survey(seeds, **options):
    """Summed errors per pass and decisions changed per pass over a seed range."""
    total_errors = [0] * (bm.PASSES + 1)
    total_changes = [0] * bm.PASSES
    for seed in seeds:
        pair = make_pair(seed, **options)
        passes = run(pair)
        total_errors = [a + b for a, b in zip(total_errors, errors(pair, passes))]
        total_changes = [a + b for a, b in zip(total_changes, changes(passes))]
    return total_errors, total_changes


if __name__ == "__main__":
    for name, options in (("default", {}), ("strong beat", STRONG_BEAT)):
        total_errors, total_changes = survey(range(40), **options)
        print(f"{name}, seeds 0-39: errors after passes 0-3 {total_errors}, "
              f"decisions changed by passes 1-3 {total_changes}")
