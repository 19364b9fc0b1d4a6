#!/usr/bin/env python3
"""Write the steering table, the published state of each sweep and the
expected reports for the resolver testbench."""

import math
import random
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "model"))

from modbury_model import (BINS, DIRECT_BINS, ELEMENTS, REPORT_MARKER,  # noqa: E402
                           WINDOW, path_powers, project, smooth, split, weights)
from scenarios import steering_table  # noqa: E402

MASK32 = (1 << 32) - 1
RECORD_WORDS = 29
FAST_SHIFT = 1
SLOW_SHIFT = 2
LOCK_ON = (1 << 20, 2)


class ResolverReference:
    """The resolver's part of the transaction model, one sweep per call."""

    def __init__(self, table, fast, slow, lock_on, lock_off):
        self.table = table
        self.fast_shift = fast
        self.slow_shift = slow
        self.lock_on = lock_on
        self.lock_off = lock_off
        self.fast = [0] * BINS
        self.slow = [0] * BINS
        self.Sd = self.Sm = 0
        self.peak_d = 0
        self.peak_m = DIRECT_BINS
        self.psd = 0
        self.locked = False
        self.lock_count = 0
        self.acquire_mirrored = False
        self.number = 0

    def sweep(self, W, h11, h22, h12, Eg, det_low, late):
        tracking = self.locked
        mirrored_swept = False
        if tracking:
            start_d = min(max(self.peak_d - 8, 0), DIRECT_BINS - WINDOW)
            start_m = min(max(self.peak_m - 8, DIRECT_BINS), BINS - WINDOW)
            direct = list(range(start_d, start_d + WINDOW))
            mirrored = list(range(start_m, start_m + WINDOW))
        elif self.acquire_mirrored:
            direct, mirrored = [], list(range(DIRECT_BINS, BINS))
            mirrored_swept = True
        else:
            direct, mirrored = list(range(DIRECT_BINS)), []
        if not tracking:
            self.acquire_mirrored = not self.acquire_mirrored

        for b in direct + mirrored:
            P = project(self.table[b], W)[2]
            self.fast[b] = smooth(self.fast[b], P, self.fast_shift if tracking else 0)
            self.slow[b] = smooth(self.slow[b], P, self.slow_shift if tracking else 0)
        if direct:
            self.peak_d = max(direct, key=lambda b: (self.fast[b], -b))
            self.psd = self.slow[self.peak_d]
        if mirrored:
            self.peak_m = max(mirrored, key=lambda b: (self.fast[b], -b))

        q1d, q2d, _ = project(self.table[self.peak_d], W)
        q1m, q2m, _ = project(self.table[self.peak_m], W)
        power_d, power_m = path_powers((q1d, q2d), (q1m, q2m), h11, h22, h12, Eg)
        self.Sd = smooth(self.Sd, power_d, self.slow_shift)
        self.Sm = smooth(self.Sm, power_m, self.slow_shift)
        share = split(self.Sd, self.Sm)
        direct_weights = weights((q1d, q2d), W)

        if not self.locked:
            threshold, count = self.lock_on
            self.lock_count = self.lock_count + 1 if self.psd >= threshold else 0
        else:
            threshold, count = self.lock_off
            self.lock_count = self.lock_count + 1 if self.psd < threshold else 0
        if self.lock_count >= max(1 if self.locked else 2, count):
            self.locked = not self.locked
            self.lock_count = 0
            self.acquire_mirrored = False

        flags = (int(self.locked) | (int(tracking) << 1) | (int(mirrored_swept) << 2)
                 | (int(det_low) << 3) | (int(late) << 4))
        beats = [
            (REPORT_MARKER << 56) | (flags << 48) | (self.peak_d << 40)
            | (self.peak_m << 32) | self.number,
            self.Sd | (self.Sm << 32),
            share | (self.psd << 16) | (Eg << 48),
        ]
        for k in range(8):
            low = direct_weights[2 * k]
            high = direct_weights[2 * k + 1]
            beats.append((low[0] & 0xFFFF) | ((low[1] & 0xFFFF) << 16)
                         | ((high[0] & 0xFFFF) << 32) | ((high[1] & 0xFFFF) << 48))
        self.number = (self.number + 1) & MASK32
        return beats, {"tracking": tracking, "peak_d": self.peak_d, "peak_m": self.peak_m,
                       "psd": self.psd, "power_d": power_d, "power_m": power_m,
                       "locked": self.locked}


def basis_for(table, direct_bin, mirrored_bin, rng, noise=0.02, scale=1.0):
    """An orthonormal basis of two steering vectors in Q1.14, with noise."""
    a = [complex(*table[direct_bin][i]) for i in range(ELEMENTS)]
    b = [complex(*table[mirrored_bin][i]) for i in range(ELEMENTS)]
    na = math.sqrt(sum(abs(z) ** 2 for z in a))
    e1 = [z / na for z in a]
    dot = sum(x.conjugate() * y for x, y in zip(e1, b))
    r = [y - dot * x for x, y in zip(e1, b)]
    nr = math.sqrt(sum(abs(z) ** 2 for z in r)) or 1.0
    e2 = [z / nr for z in r]
    W = []
    for i in range(ELEMENTS):
        row = []
        for z in (e1[i], e2[i]):
            z = z * scale + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            row.append((max(-32768, min(32767, round(z.real * 16384))),
                        max(-32768, min(32767, round(z.imag * 16384)))))
        W.append(tuple(row))
    return W


def extreme_basis(rng):
    return [tuple((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(2))
            for _ in range(ELEMENTS)]


def published_states(table, rng, count_tracking):
    """Published W, h, Eg, det_low and late for each sweep of phase one."""
    states = []

    def add(W, h=None, Eg=None, det_low=False, late=False):
        if h is None:
            h11 = rng.randint(4000, 32767)
            h22 = rng.randint(4000, 32767)
            h12 = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
            h = (h11, h22, h12)
        if Eg is None:
            Eg = rng.randint(0, 40)
        states.append({"W": W, "h": h, "Eg": Eg, "det_low": det_low, "late": late})

    # Acquisition of both halves, then tracking as the rays drift
    add(basis_for(table, 40, 170, rng))
    add(basis_for(table, 40, 170, rng), det_low=True)
    for k in range(count_tracking):
        add(basis_for(table, 40 + 2 * k, 170 - k, rng), late=(k == 1))
    # The rays move away, so the lock is lost
    add(basis_for(table, 100, 230, rng))
    add(basis_for(table, 100, 230, rng))
    add(basis_for(table, 100, 230, rng), Eg=255)
    # Saturating projections and a negative path term
    add(extreme_basis(rng), h=(32767, -32768, (-32768, 32767)), Eg=80)
    add(basis_for(table, 7, 250, rng, scale=1.9), h=(-5, 3, (20000, -20000)), Eg=3)
    return states


def run_phase(table, states, lock_off):
    reference = ResolverReference(table, FAST_SHIFT, SLOW_SHIFT, LOCK_ON, lock_off)
    records = []
    summary = []
    late = False
    for state in states:
        late = late or state["late"]
        h11, h22, h12 = state["h"]
        beats, info = reference.sweep(state["W"], h11, h22, h12, state["Eg"],
                                      state["det_low"], late)
        records.append((state, beats))
        summary.append(info)
    return records, summary


def record_words(state, beats):
    words = []
    for row in state["W"]:
        (w1, w2) = row
        words.append((w1[0] & 0xFFFF) | ((w1[1] & 0xFFFF) << 16)
                     | ((w2[0] & 0xFFFF) << 32) | ((w2[1] & 0xFFFF) << 48))
    h11, h22, h12 = state["h"]
    words.append((h11 & 0xFFFF) | ((h22 & 0xFFFF) << 16) | ((h12[0] & 0xFFFF) << 32)
                 | ((h12[1] & 0xFFFF) << 48))
    words.append(state["Eg"] | (int(state["det_low"]) << 8) | (int(state["late"]) << 9))
    words.extend(beats)
    assert len(words) == RECORD_WORDS
    return words


def main(out):
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2024)
    table = steering_table()
    # Full-scale elements exercise the most negative value
    table[3] = [(-128, -128)] * ELEMENTS
    table[131] = [(-128, 127) if i % 2 else (127, -128) for i in range(ELEMENTS)]

    count_tracking = 4
    states = published_states(table, rng, count_tracking)

    # Choose the unlock threshold from a first run: between the last tracking
    # psd and the first one after the rays move
    _, trial = run_phase(table, states, (0, 2))
    before = trial[1 + count_tracking]["psd"]
    lock_off = (before, 2)
    records, summary = run_phase(table, states, lock_off)

    second_states = [states[0], states[1]]
    second, second_summary = run_phase(table, second_states, lock_off)

    words = []
    for state, beats in records + second:
        words.extend(record_words(state, beats))
    steering = []
    for memory in range(4):
        for b in range(BINS):
            word = 0
            for e in range(4):
                re, im = table[b][4 * memory + e]
                word |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * e)
            steering.append(word)
    parameters = [FAST_SHIFT, SLOW_SHIFT, LOCK_ON[0], LOCK_ON[1], lock_off[0], lock_off[1],
                  len(records), len(second)]

    (out / "steering.hex").write_text("".join(f"{w:016x}\n" for w in steering))
    (out / "sweeps.hex").write_text("".join(f"{w:016x}\n" for w in words))
    (out / "parameters.hex").write_text("".join(f"{w:016x}\n" for w in parameters))
    for k, info in enumerate(summary + second_summary):
        print(f"report {k:2d}: tracking {int(info['tracking'])} locked {int(info['locked'])} "
              f"peaks {info['peak_d']:3d} {info['peak_m']:3d} psd {info['psd']:10d} "
              f"powers {info['power_d']:10d} {info['power_m']:10d}")


if __name__ == "__main__":
    main(Path(sys.argv[1]))
