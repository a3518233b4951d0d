#!/usr/bin/env python3
"""Write the network benches' vectors from the reference model.

Each line of the vector file is one column: the expected out_data followed by
in_data, both in hex, as one word for $readmemh. A second file holds the
number of columns.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import bic_model as bm  # noqa: E402

LANES = 16


def inverse_column(samples):
    """Tile p sends bin lane k1 = p and receives time lane n1 = br(p)."""
    column = bm.dit16(samples, True)
    return [column[bm.br4(p)] for p in range(LANES)]


def forward_column(powers):
    """Tile q sends time lane n1 = br(q) and receives bin lane k1 = q."""
    x = [None] * LANES
    for q in range(LANES):
        x[bm.br4(q)] = (powers[q], 0)
    return bm.dit16(x, False)


def pack_lanes(words, width):
    value = 0
    for lane, word in enumerate(words):
        value |= word << (width * lane)
    return value


# stimulus

def inverse_corners():
    top, bottom = 2047, -2048
    # A difference of 2047 and -2048 leaves 12 bits, so the alternating
    # patterns swing between 2047 and -2047.
    swing = -2047
    corners = [
        [(top, top)] * LANES,
        [(bottom, bottom)] * LANES,
        [(top, bottom)] * LANES,
        [(bottom, top)] * LANES,
        [(0, 0)] * LANES,
        [(top, top) if p % 2 == 0 else (swing, swing) for p in range(LANES)],
        [(top, 0) if p < 8 else (swing, 0) for p in range(LANES)],
        [(0, top) if (p // 4) % 2 == 0 else (0, swing) for p in range(LANES)],
        [(top, swing) if (p // 2) % 2 == 0 else (swing, top) for p in range(LANES)],
        [(-1, -1)] * LANES,
        [(1, -1) if p % 2 else (-1, 1) for p in range(LANES)],
    ]
    for p in range(LANES):
        impulse = [(0, 0)] * LANES
        impulse[p] = (top, bottom)
        corners.append(impulse)
        impulse = [(0, 0)] * LANES
        impulse[p] = (bottom, top)
        corners.append(impulse)
    # a full-scale tone on each bin
    for k in range(LANES):
        corners.append([bm.multiply((2047, 0), bm.twiddle16(k * p, True)) for p in range(LANES)])
    return corners


def forward_corners():
    top = 2047
    corners = [
        [top] * LANES,
        [0] * LANES,
        [1] * LANES,
        [top if q % 2 == 0 else 0 for q in range(LANES)],
        [0 if q % 2 == 0 else top for q in range(LANES)],
        [top if q < 8 else 0 for q in range(LANES)],
        [top if (q // 2) % 2 == 0 else 0 for q in range(LANES)],
        [top if (q // 4) % 2 == 0 else 0 for q in range(LANES)],
        [top - q for q in range(LANES)],
    ]
    for q in range(LANES):
        impulse = [0] * LANES
        impulse[q] = top
        corners.append(impulse)
        notch = [top] * LANES
        notch[q] = 0
        corners.append(notch)
    return corners


def inverse_random(rng, limit):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(LANES)]


def forward_random(rng, limit):
    return [rng.randint(0, limit) for _ in range(LANES)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("network", choices=("inv", "fwd"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=3000, help="random columns")
    parser.add_argument("--out", default="build/net")
    parser.add_argument("--perturb-twiddle", type=int, metavar="M",
                        help="add 1 to the real part of W16^M, to see the bench fail")
    args = parser.parse_args()

    if args.perturb_twiddle is not None:
        re, im = bm.W16[args.perturb_twiddle]
        bm.W16[args.perturb_twiddle] = (re + 1, im)

    rng = random.Random(args.seed)
    inverse = args.network == "inv"
    columns = inverse_corners() if inverse else forward_corners()

    # Full-scale random columns, a third at small amplitude so that low bits
    # and the rounding of small values are well covered.
    for index in range(args.count):
        limit = 2047 if index % 3 else 255
        columns.append(inverse_random(rng, limit) if inverse else forward_random(rng, limit))

    lines = []
    outside = 0
    for column in columns:
        try:
            if inverse:
                expected = inverse_column(column)
                stimulus = pack_lanes([bm.pack_complex(z) for z in column], 24)
            else:
                expected = forward_column(column)
                stimulus = pack_lanes(column, 12)
        except bm.RangeError:
            outside += 1
            continue
        response = pack_lanes([bm.pack_complex(z) for z in expected], 24)
        in_digits = 96 if inverse else 48
        lines.append(f"{response:096x}{stimulus:0{in_digits}x}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{args.network}_vectors.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, f"{args.network}_count.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    print(f"{args.network}: {len(lines)} columns written, {outside} left out "
          f"because the model's range check refused them")


if __name__ == "__main__":
    main()
