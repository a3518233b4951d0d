#!/usr/bin/env python3
"""Write the tile bench's per-cycle vectors from the reference model.

One tile (lane k1) gets the inverse rows of several passes of four pairs,
back to back in the sequencer's slots and with some slots empty, plus two
directed frames that saturate the mixer, and the bench plays both networks: xi_in and xf_in carry the model's network
outputs at the cycles the package latencies give. Initial-slicing rows
fill cycles in which no forward data row is at the equalizer. Every input
that the tile must ignore carries random values.

Each line of stimulus.hex is one cycle of the tile's inputs, each line of
expected.hex the outputs to check in that cycle with a mask.
"""

import argparse
import os
import random
import re
import sys

ROOT = os.path.join(os.path.dirname(__file__), "..", "..", "..")
sys.path.insert(0, ROOT)

from model import bic_model as bm  # noqa: E402
from model import stimulus  # noqa: E402

PERIOD = 128
FIRST_FRAME = 24
RESET_CYCLES = 8
DRAIN = 140

# input fields, first field in the top bits; the bench slices them in this order
INPUTS = [
    ("rst_n", 1), ("seq_inv_valid", 1), ("seq_inv_first", 1), ("seq_init_valid", 1),
    ("cfg_leak", 12), ("cfg_shift", 4), ("rb_dec_l", 4), ("rb_dec_r", 4),
    ("rb_tap_l", 24), ("rb_tap_r", 24), ("xi_in_l", 24), ("xi_in_r", 24),
    ("xf_in_l", 24), ("xf_in_r", 24), ("eq_rx_l", 24), ("eq_rx_r", 24),
    ("eq_tap_l", 24), ("eq_tap_r", 24),
]

OUTPUTS = [
    ("check_xi", 1), ("check_xf", 1), ("check_res", 1), ("check_init", 1),
    ("xi_out_l", 24), ("xi_out_r", 24), ("xf_out_l", 12), ("xf_out_r", 12),
    ("res_dec_l", 4), ("res_dec_r", 4), ("res_z_l", 24), ("res_z_r", 24),
]


def package_constants():
    text = open(os.path.join(ROOT, "rtl", "bic_pkg.sv")).read()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def make_pairs():
    strong = dict(stimulus.STRONG_BEAT)
    return [
        stimulus.make_pair(11),
        stimulus.make_pair(12, leak=-700, shift=8, **strong),
        stimulus.full_scale_pair(13, shift=5),
        stimulus.make_pair(14, leak=2047, shift=13, **strong),
    ]


# Directed mixer frames: the networks return these time samples (e_l, e_r) to
# the tile's lane, with a leakage and shift that drive both clamps. Model pairs
# never reach the mixer's own saturation.
TOP = 2047
BOTTOM = -2048
DIRECTED_SAMPLES = [
    ((TOP, TOP), (TOP, TOP)), ((BOTTOM, BOTTOM), (BOTTOM, BOTTOM)),
    ((TOP, BOTTOM), (BOTTOM, TOP)), ((BOTTOM, TOP), (TOP, BOTTOM)),
    ((TOP, 0), (1024, 0)), ((0, BOTTOM), (0, -1024)), ((1023, -1024), (513, 512)),
    ((0, 0), (0, 0)), ((1, -1), (-1, 1)), ((45, 0), (0, 0)), ((46, 0), (0, 0)),
    ((-45, -1), (0, 0)), ((TOP, TOP), (0, 0)), ((0, 0), (BOTTOM, BOTTOM)),
    ((700, -700), (-700, 700)), ((-1, -1), (TOP, BOTTOM)),
]
DIRECTED_CONFIG = [(2047, 0), (-2048, 3)]


def schedule():
    """(start cycle, pair, pass, directed) of each inverse frame; some slots stay empty."""
    frames = []
    for period, slots_and_passes in enumerate([
            [(0, 1, None), (1, 1, None), (2, 1, None), (3, 1, None)],
            [(0, 2, None), (1, 2, None), (2, 2, None), (3, 2, None)],
            [(0, 3, None), None, (2, 3, None), None],
            [(0, 1, 0), (1, 3, None), (2, 1, 1), (3, 3, None)],
            [None, None, None, None],
    ]):
        for slot, entry in enumerate(slots_and_passes):
            if entry is not None:
                frames.append((FIRST_FRAME + PERIOD * period + 16 * slot,) + entry)
    return frames


def directed_pass(detail, pair, n1, config):
    """The pass with the mixer inputs of time lane n1 replaced by the directed samples."""
    leak, shift = config
    changed = dict(detail)
    for side in ("l", "r"):
        changed["e_" + side] = list(detail["e_" + side])
        changed["q_" + side] = list(detail["q_" + side])
    for n2, (e_l, e_r) in enumerate(DIRECTED_SAMPLES):
        n = 16 * n1 + n2
        changed["e_l"][n] = e_l
        changed["e_r"][n] = e_r
        changed["q_l"][n] = bm.square(bm.mix(e_l, e_r, leak), shift)
        changed["q_r"][n] = bm.square(bm.mix(e_r, e_l, leak), shift)
    for side in ("l", "r"):
        c = bm.forward_network(changed["q_" + side])
        s = bm.forward_serial(bm.forward_twiddle(c))
        z = [bm.equalize(pair["y_" + side][i], pair["g_" + side][i], s[bm.FIRST_BIN + i])
             for i in range(bm.SUBCARRIERS)]
        changed["c_" + side] = c
        changed["z_" + side] = z
        changed["dec_" + side] = [bm.slice_decision(value) for value in z]
    return changed


def packed_row(values, index):
    return bm.pack_complex(values[index])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/dp/tile_bench")
    parser.add_argument("--perturb-twiddle", type=int, metavar="M",
                        help="add 1 to the real part of W256^M in the model, to see the bench fail")
    parser.add_argument("--misschedule", action="store_true",
                        help="start an inverse frame beside a forward frame and an initial-slicing row "
                             "on a data row, to see the tile's schedule assertions fail")
    args = parser.parse_args()

    if args.perturb_twiddle is not None:
        re_part, im_part = bm.W256[args.perturb_twiddle]
        bm.W256[args.perturb_twiddle] = (re_part + 1, im_part)

    k1 = args.lane
    n1 = bm.br4(k1)
    lat = package_constants()
    rng = random.Random(args.seed)
    pairs = make_pairs()
    passes = [bm.run_pair(p["y_l"], p["y_r"], p["h_l"], p["h_r"], p["g_l"], p["g_r"],
                          p["leak"], p["shift"], detail=True) for p in pairs]
    frames = schedule()
    cycles = frames[-1][0] + PERIOD + DRAIN
    clamps = 0

    driven = [dict() for _ in range(cycles)]
    expected = [dict() for _ in range(cycles)]

    def drive(cycle, field, value):
        if field in driven[cycle]:
            raise SystemExit(f"cycle {cycle}: {field} driven twice")
        driven[cycle][field] = value

    def expect(cycle, check, fields):
        if check in expected[cycle]:
            raise SystemExit(f"cycle {cycle}: {check} expected twice")
        expected[cycle][check] = 1
        expected[cycle].update(fields)

    for cycle in range(cycles):
        drive(cycle, "rst_n", int(cycle >= RESET_CYCLES))

    data_row_pins = set()
    for start, pair_index, pass_index, directed in frames:
        pair = pairs[pair_index]
        detail = passes[pair_index][pass_index]
        before = passes[pair_index][pass_index - 1]
        leak, shift = pair["leak"], pair["shift"]
        if directed is not None:
            leak, shift = DIRECTED_CONFIG[directed]
            detail = directed_pass(detail, pair, n1, DIRECTED_CONFIG[directed])

        # inverse rows in bit-reversed order, H = 0 outside the data rows
        for t in range(16):
            cycle = start + t
            k2 = bm.br4(t)
            drive(cycle, "seq_inv_valid", 1)
            drive(cycle, "seq_inv_first", int(t == 0))
            subcarrier = k1 + 16 * k2 - bm.FIRST_BIN
            for side in ("l", "r"):
                if 0 <= subcarrier < bm.SUBCARRIERS:
                    drive(cycle, "rb_dec_" + side, before["dec_" + side][subcarrier])
                    drive(cycle, "rb_tap_" + side, packed_row(pair["h_" + side], subcarrier))
                else:
                    drive(cycle, "rb_tap_" + side, 0)

        drive(start + lat["TILE_CFG_LAT"], "cfg_leak", leak & 0xFFF)
        drive(start + lat["TILE_CFG_LAT"], "cfg_shift", shift)

        # inverse network out and back
        for n2 in range(16):
            out_cycle = start + lat["TILE_XI_LAT"] + n2
            expect(out_cycle, "check_xi", {
                "xi_out_l": bm.pack_complex(detail["b_l"][k1][n2]),
                "xi_out_r": bm.pack_complex(detail["b_r"][k1][n2]),
            })
            for side in ("l", "r"):
                drive(out_cycle + lat["NET_LAT"], "xi_in_" + side,
                      bm.pack_complex(detail["e_" + side][16 * n1 + n2]))

        # forward network out and back, columns in bit-reversed order
        for t in range(16):
            n2 = bm.br4(t)
            out_cycle = start + lat["TILE_XF_LAT"] + t
            clamps += (detail["q_l"][16 * n1 + n2] == 2047) + (detail["q_r"][16 * n1 + n2] == 2047)
            expect(out_cycle, "check_xf", {
                "xf_out_l": detail["q_l"][16 * n1 + n2],
                "xf_out_r": detail["q_r"][16 * n1 + n2],
            })
            for side in ("l", "r"):
                drive(out_cycle + lat["NET_LAT"], "xf_in_" + side,
                      bm.pack_complex(detail["c_" + side][k1][n2]))

        # equalizer rows 1 to 7
        for k2 in range(1, 8):
            subcarrier = k1 + 16 * k2 - bm.FIRST_BIN
            pin_cycle = start + lat["TILE_EQ_LAT"] + k2
            data_row_pins.add(pin_cycle)
            for side in ("l", "r"):
                drive(pin_cycle, "eq_rx_" + side, packed_row(pair["y_" + side], subcarrier))
                drive(pin_cycle, "eq_tap_" + side, packed_row(pair["g_" + side], subcarrier))
            expect(pin_cycle + lat["TILE_RES_LAT"], "check_res", {
                "res_dec_l": detail["dec_l"][subcarrier],
                "res_dec_r": detail["dec_r"][subcarrier],
                "res_z_l": bm.pack_complex(detail["z_l"][subcarrier]),
                "res_z_r": bm.pack_complex(detail["z_r"][subcarrier]),
            })

    if args.misschedule:
        start = frames[0][0] + lat["FRAME_DISTANCE"]
        for t in range(16):
            driven[start + t]["seq_inv_valid"] = 1
            driven[start + t]["seq_inv_first"] = int(t == 0)
        driven[frames[0][0] + lat["TILE_EQ_LAT"] + 1]["seq_init_valid"] = 1

    # initial slicing wherever no forward data row is at the equalizer
    initial_rows = 0
    for cycle in range(RESET_CYCLES + 4, cycles - lat["TILE_RES_LAT"] - 1):
        if cycle in data_row_pins or rng.random() > 0.3:
            continue
        y = {side: (rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for side in ("l", "r")}
        drive(cycle, "seq_init_valid", 1)
        for side in ("l", "r"):
            drive(cycle, "eq_rx_" + side, bm.pack_complex(y[side]))
        expect(cycle + lat["TILE_RES_LAT"], "check_init", {
            "res_dec_l": bm.slice_decision(y["l"]),
            "res_dec_r": bm.slice_decision(y["r"]),
            "res_z_l": bm.pack_complex(y["l"]),
            "res_z_r": bm.pack_complex(y["r"]),
        })
        initial_rows += 1

    # everything not driven is noise, but the control inputs stay low
    quiet = {"seq_inv_valid", "seq_inv_first", "seq_init_valid"}
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            word = 0
            for field, width in INPUTS:
                value = driven[cycle].get(field)
                if value is None:
                    value = 0 if field in quiet else rng.getrandbits(width)
                word = (word << width) | (value & ((1 << width) - 1))
            handle.write(f"{word:x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for cycle in range(cycles):
            word = 0
            for field, width in OUTPUTS:
                word = (word << width) | (expected[cycle].get(field, 0) & ((1 << width) - 1))
            handle.write(f"{word:x}\n")
    with open(os.path.join(args.out, "cycles.hex"), "w") as handle:
        handle.write(f"{cycles:08x}\n")
    print(f"lane {k1}: {cycles} cycles, {len(frames)} frames, {initial_rows} initial-slicing rows, "
          f"{clamps} clamped squarer outputs")


if __name__ == "__main__":
    main()
