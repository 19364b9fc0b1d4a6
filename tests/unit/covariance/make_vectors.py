#!/usr/bin/env python3
"""Covariance test vectors"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import modbury_model as model  # noqa: E402

PARTIAL = 23


def random_snapshot(rng, full_scale_element=None):
    snapshot = []
    for element in range(model.ELEMENTS):
        if element == full_scale_element:
            snapshot.append((-2048, -2048))
        elif rng.random() < 0.05:
            snapshot.append((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))))
        else:
            snapshot.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
    return snapshot


def pack(snapshot):
    word = 0
    for element, (i, q) in enumerate(snapshot):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * element)
    return f"{word:096x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Make blocks A and B, an abandoned partial block and block C, with one
    # element of block B at full scale so that D reaches 2^29
    block_a = [random_snapshot(rng) for _ in range(model.SNAPSHOTS_PER_BLOCK)]
    block_b = [random_snapshot(rng, full_scale_element=9) for _ in range(model.SNAPSHOTS_PER_BLOCK)]
    partial = [random_snapshot(rng) for _ in range(PARTIAL)]
    block_c = [random_snapshot(rng) for _ in range(model.SNAPSHOTS_PER_BLOCK)]
    stream = block_a + block_b + partial + block_c

    with open(os.path.join(args.out, "snapshots.hex"), "w") as f:
        for snapshot in stream:
            f.write(pack(snapshot) + "\n")

    # Write R of each whole block in row-major order, {im, re}, and its D
    entries = []
    peaks = []
    for block in (block_a, block_b, block_c):
        R = model.covariance(block)
        peaks.append(model.dmax(R))
        for i in range(model.ELEMENTS):
            for j in range(i, model.ELEMENTS):
                re, im = R[(i, j)]
                entries.append(f"{im & 0xFFFFFFFF:08x}{re & 0xFFFFFFFF:08x}")

    with open(os.path.join(args.out, "entries.hex"), "w") as f:
        f.write("\n".join(entries) + "\n")
    with open(os.path.join(args.out, "dmax.hex"), "w") as f:
        f.write("\n".join(f"{d:08x}" for d in peaks) + "\n")

    print(f"vectors: {len(stream)} snapshots, dmax {' '.join(str(d) for d in peaks)}")


if __name__ == "__main__":
    main()
