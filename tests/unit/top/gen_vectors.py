#!/usr/bin/env python3
"""Write the top bench's vectors from the reference model.

All pairs share one channel and equalizer, loaded into tap bank 0, and the
bench programs the leakage and beat shift over APB. Files: input beats with
the in_first flag above bit 383, expected output beats with out_first above
bit 447, the tap macro words of bank 0 and a settings line.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import bic_model as bm  # noqa: E402
from model import stimulus  # noqa: E402

BEATS = 14


def lane_vector(taps_by_bin, k2):
    """Sixteen lanes of row k2 as one 384-bit vector, lane k1 at bits 24*k1."""
    value = 0
    for k1 in range(16):
        s = 16 * k2 + k1 - bm.FIRST_BIN
        value |= bm.pack_complex(taps_by_bin[s]) << (24 * k1)
    return value


def macro_words(lanes):
    """West word: lanes 0-3 and 8-11; east word: lanes 4-7 and 12-15."""
    def lane(k1):
        return (lanes >> (24 * k1)) & 0xFFFFFF
    west = [lane(i if i < 4 else i + 4) for i in range(8)]
    east = [lane(i + 4 if i < 4 else i + 8) for i in range(8)]
    pack = lambda words: sum(word << (24 * i) for i, word in enumerate(words))
    return pack(west), pack(east)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=100)
    parser.add_argument("--out", default="build/top")
    parser.add_argument("--leak-offset", type=int, default=0,
                        help="program a leakage this far from the one the expected beats use")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    channel = stimulus.make_pair(args.seed, **stimulus.STRONG_BEAT)
    leak, shift = channel["leak"], channel["shift"]
    inputs, expected = [], []
    for number in range(args.pairs):
        pair = stimulus.make_pair(args.seed + 1 + number, **stimulus.STRONG_BEAT)
        for side in ("l", "r"):
            pair["h_" + side] = channel["h_" + side]
            pair["g_" + side] = channel["g_" + side]
        result = stimulus.run(pair)[-1]
        for beat in range(BEATS):
            first = 1 if beat == 0 else 0
            inputs.append((first << 384) | bm.pack_input_beat(pair["y_l"], pair["y_r"], beat))
            expected.append((first << 448) | bm.pack_output_beat(result, beat))

    # tap macro words of bank 0, in macro order l west, l east, r west, r east
    taps = []
    for side in ("l", "r"):
        for half in range(2):
            for kind, name in ((0, "h_"), (1, "g_")):
                for k2 in range(1, 8):
                    west, east = macro_words(lane_vector(channel[name + side], k2))
                    taps.append((west, east)[half])
                taps.append(0)

    with open(os.path.join(args.out, "input.hex"), "w") as f:
        f.writelines(f"{word:097x}\n" for word in inputs)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        f.writelines(f"{word:113x}\n" for word in expected)
    with open(os.path.join(args.out, "taps.hex"), "w") as f:
        f.writelines(f"{word:064x}\n" for word in taps)
    with open(os.path.join(args.out, "settings.hex"), "w") as f:
        f.write(f"{args.pairs:08x}\n{(leak + args.leak_offset) & 0xFFF:08x}\n{shift:08x}\n")
    print(f"{args.pairs} pairs, leakage {leak}, beat shift {shift}, written to {args.out}")


if __name__ == "__main__":
    main()
