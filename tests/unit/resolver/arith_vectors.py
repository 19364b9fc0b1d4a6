#!/usr/bin/env python3
"""Write random vectors for the resolver arithmetic units."""

import random
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root / "model"))

from modbury_model import project  # noqa: E402

DIVISIONS = 3000
PRODUCTS = 2000
PROJECTIONS = 300


def divide(numerator, denominator, exponent):
    if numerator <= 0 or denominator <= 0:
        return 0
    return min((1 << 32) - 1, (numerator << exponent) // denominator)


def random_bits(rng, low, high):
    width = rng.randint(low, high)
    return rng.getrandbits(width) if width else 0


def main(out):
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)

    # Divider: numerator 51-bit signed, denominator 66-bit, exponent 9-bit
    lines = []
    divisor = 0
    for k in range(DIVISIONS):
        numerator = random_bits(rng, 0, 50)
        if rng.random() < 0.05:
            numerator = -numerator
        denominator = random_bits(rng, 0, 66)
        if k % 3 == 0:
            exponent = rng.randint(0, 511)
        else:
            exponent = rng.randint(16, 110)
        if k % 7 == 0 and numerator > 0:
            # aim near the saturation limit
            target = rng.getrandbits(33)
            denominator = max(1, (numerator << exponent) // max(1, target)) if exponent < 120 else denominator
            denominator &= (1 << 66) - 1
        load = 1 if k % 4 != 1 else 0
        if load:
            divisor = denominator
        else:
            denominator = divisor
        quotient = divide(numerator, denominator, exponent)
        word = ((load << 160) | ((numerator & ((1 << 51) - 1)) << 96)
                | (denominator << 16) | (exponent << 0))
        lines.append(f"{word:044x} {quotient:08x}")
    (out / "divider.hex").write_text("\n".join(l.split()[0] for l in lines) + "\n")
    (out / "divider_expect.hex").write_text("\n".join(l.split()[1] for l in lines) + "\n")

    # Multiplier: chains of four operations on 18-bit operands
    shifts = [0, 1, 17, 18, 34]
    operations = []
    expect = []
    accumulator = 0
    for k in range(PRODUCTS):
        a = rng.randint(-(1 << 17), (1 << 17) - 1)
        b = rng.randint(-(1 << 17), (1 << 17) - 1)
        if k % 11 == 0:
            a, b = -(1 << 17), -(1 << 17)
        operation = 0 if k % 4 == 0 else rng.choice([1, 2])
        shift_code = rng.randrange(5)
        term = (a * b) << shifts[shift_code]
        if operation == 0:
            accumulator = term
        elif operation == 1:
            accumulator += term
        else:
            accumulator -= term
        word = (operation << 40) | (shift_code << 36) | ((a & 0x3FFFF) << 18) | (b & 0x3FFFF)
        operations.append(f"{word:011x}")
        expect.append(f"{accumulator & ((1 << 66) - 1):017x}")
    (out / "multiplier.hex").write_text("\n".join(operations) + "\n")
    (out / "multiplier_expect.hex").write_text("\n".join(expect) + "\n")

    # Complex multiply-accumulate: one bin per case
    cases = []
    results = []
    for k in range(PROJECTIONS):
        a = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(16)]
        big = k % 5 == 0
        W = []
        for _ in range(16):
            if big:
                row = tuple((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(2))
            else:
                row = tuple((rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(2))
            W.append(row)
        if big:
            a = [(rng.choice([-128, 127]), rng.choice([-128, 127])) for _ in range(16)]
        q1, q2, _ = project(a, W)
        for i in range(16):
            (w1, w2) = W[i]
            word = ((a[i][1] & 0xFF) << 72) | ((a[i][0] & 0xFF) << 64) | ((w2[1] & 0xFFFF) << 48) \
                | ((w2[0] & 0xFFFF) << 32) | ((w1[1] & 0xFFFF) << 16) | (w1[0] & 0xFFFF)
            cases.append(f"{word:020x}")
        value = 0
        for z, shift in ((q1, 0), (q2, 32)):
            value |= ((z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)) << shift
        results.append(f"{value:016x}")
    (out / "mac.hex").write_text("\n".join(cases) + "\n")
    (out / "mac_expect.hex").write_text("\n".join(results) + "\n")
    print(f"wrote {DIVISIONS} divisions, {PRODUCTS} products, {PROJECTIONS} projections to {out}")


if __name__ == "__main__":
    main(Path(sys.argv[1]))
