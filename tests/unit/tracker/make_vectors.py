#!/usr/bin/env python3
"""Tracker and reciprocal test vectors from the reference model"""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import modbury_model as model  # noqa: E402


def write_reciprocal(out):
    with open(os.path.join(out, "reciprocal.hex"), "w") as f:
        for m in range(1 << 15, 1 << 16):
            f.write(f"{model.reciprocal(m):04x}\n")


# Block schedule: source kind, amplitude scale, beta, floor shift, cycles since
# the previous boundary (0: a full block at the snapshot rate) and grant mode
# (0: four spare cycles a slot, 1: every cycle)
SCHEDULE = [
    ("two", 1.0, 0xE000, 16, 0, 0),
    ("two", 1.0, 0xE000, 16, 0, 0),
    ("two", 1.0, 0xE000, 16, 0, 1),
    ("two", 1.0 / 16, 0xE000, 16, 0, 0),
    ("two", 1.0 / 16, 0xE000, 12, 0, 0),
    ("two", 1.0, 0xE000, 16, 0, 0),
    ("two", 1.0, 0xF000, 16, 0, 0),
    ("two", 1.0, 0xF000, 16, 1200, 0),
    ("two", 1.0, 0xF000, 16, 0, 0),
    ("one", 1.0, 0x0000, 4, 0, 0),
    ("zero", 0.0, 0xE000, 16, 0, 0),
    ("two", 1.0, 0xFFFF, 16, 0, 1),
    ("two", 1.0, 0x0000, 31, 0, 0),
    ("two", 1.0, 0xE000, 16, 0, 0),
]


def block_cycles(lanes):
    # 64 slots of ENTRIES / L + 4 cycles, one in L a cycle longer when L does not divide ENTRIES
    return model.SNAPSHOTS_PER_BLOCK * (model.ENTRIES // lanes + 4) + \
        model.SNAPSHOTS_PER_BLOCK * (model.ENTRIES % lanes) // lanes


def steering(angle):
    return [cmath.exp(1j * math.pi * element * math.sin(angle)) for element in range(model.ELEMENTS)]


def quantize(value):
    return max(-2048, min(2047, int(round(value))))


def make_block(rng, kind, scale):
    a = steering(0.35)
    b = steering(-0.8)
    block = []
    for _ in range(model.SNAPSHOTS_PER_BLOCK):
        s1 = cmath.exp(1j * rng.uniform(0, 2 * math.pi)) * 900 * scale
        s2 = cmath.exp(1j * rng.uniform(0, 2 * math.pi)) * 500 * scale
        snapshot = []
        for element in range(model.ELEMENTS):
            if kind == "zero":
                value = 0
            elif kind == "one":
                value = s1 * a[element]
            else:
                noise = complex(rng.gauss(0, 40), rng.gauss(0, 40)) * scale
                value = s1 * a[element] + s2 * b[element] + noise
            snapshot.append((quantize(value.real), quantize(value.imag)))
        block.append(snapshot)
    return block


def word(z, bits):
    mask = (1 << bits) - 1
    return (z[0] & mask) | ((z[1] & mask) << bits)


def image(W, C):
    # Memory words: W rows, then C(i, k) at 16 + 2i + k
    words = []
    for row in W:
        words.append(word(row[0], 16) | (word(row[1], 16) << 32))
    for row in C:
        for k in range(2):
            words.append(word(row[k], 32))
    return words


def write_tracker(out, seed, lanes):
    rng = random.Random(seed)
    state = model.TrackerState.initial()
    blocks = []
    entries = []
    results = []
    pending = None
    for index, (kind, scale, beta, floor, period, mode) in enumerate(SCHEDULE):
        snapshots = make_block(rng, kind, scale)
        R = model.covariance(snapshots)
        D = model.dmax(R)
        for i in range(model.ELEMENTS):
            for j in range(i, model.ELEMENTS):
                entries.append(word(R[(i, j)], 32))

        # The update started at the previous boundary is late when this block is short
        late = pending is not None and period != 0
        publish = pending is not None and not late
        if publish:
            state = pending.published_state()
        cycles = period if period != 0 else block_cycles(lanes)
        blocks.append((cycles << 96) | (mode << 92) | (beta << 76) | (floor << 71) | (D << 41)
                      | (int(late) << 40) | (int(publish) << 39))
        pending = model.tracker_update(state, R, D, beta, floor)
        results.append(pending)
        print(f"  block {index:2d}: {kind:4s} D = {D:9d} beta = {beta:#06x} F = {floor:2d}"
              f" late = {int(late)} publish = {int(publish)}"
              f" E = {pending.E} sg = {pending.sg} det = {pending.det} det_low = {int(pending.det_low)}")

    with open(os.path.join(out, f"blocks{lanes}.hex"), "w") as f:
        for line in blocks:
            f.write(f"{line:032x}\n")
    with open(os.path.join(out, f"entries{lanes}.hex"), "w") as f:
        for line in entries:
            f.write(f"{line:016x}\n")
    with open(os.path.join(out, f"expect{lanes}.hex"), "w") as f:
        for result in results:
            for value in image(result.W, result.C):
                f.write(f"{value:016x}\n")
    with open(os.path.join(out, f"status{lanes}.hex"), "w") as f:
        for r in results:
            status = ((int(r.det_low) << 72) | ((r.Eg & 0xFF) << 64) | ((r.h11 & 0xFFFF) << 48)
                      | ((r.h22 & 0xFFFF) << 32) | ((r.h12[0] & 0xFFFF) << 16) | (r.h12[1] & 0xFFFF))
            f.write(f"{status:019x}\n")
    lows = sum(r.det_low for r in results)
    print(f"  {len(results)} updates, {lows} with det low")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_reciprocal(args.out)
    write_tracker(args.out, args.seed, args.lanes)
    print(f"vectors written to {args.out}")


if __name__ == "__main__":
    main()
