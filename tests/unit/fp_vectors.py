#!/usr/bin/env python3
"""Test vectors of the binary32 multiplier and adder, from the reference model."""

import argparse
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import psr_fp  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"
GENERATOR = "tests/unit/fp_vectors.py"
RANDOM_COUNT = 2500

HIDDEN = 1 << 23
FRACTION_MASK = HIDDEN - 1

SPECIAL_WORDS = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x807FFFFF, 0x00400000,              # subnormals
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,  # quiet and signalling NaNs
    0x00800000, 0x80800000, 0x00800001,              # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,              # largest normals
    0x3F800000, 0xBF800000, 0x3FC00000, 0x40000000,  # 1, -1, 1.5, 2
    0x3F000000, 0x3FFFFFFF, 0x3F800001,              # 0.5, just under 2, just over 1
]


def word(sign, exponent, significand):
    return (sign << 31) | (exponent << 23) | (significand & FRACTION_MASK)


def random_significand(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return HIDDEN | FRACTION_MASK
    if kind == 1:
        return HIDDEN | rng.choice([0, 1, 0x400000, 0x7FF000, 0x000FFF])
    if kind == 2:
        return HIDDEN | (rng.getrandbits(23) & rng.getrandbits(23))
    if kind == 3:
        return HIDDEN | (rng.getrandbits(23) | rng.getrandbits(23))
    return HIDDEN | rng.getrandbits(23)


def random_exponent(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.randrange(0, 6)
    if kind == 1:
        return rng.randrange(250, 256)
    return rng.randrange(0, 256)


def random_word(rng):
    return word(rng.getrandbits(1), random_exponent(rng), random_significand(rng))


def split_exponent(rng, total):
    """Two exponent fields in 1..254 whose sum is total."""
    low = max(1, total - 254)
    high = min(254, total - 1)
    first = rng.randrange(low, high + 1)
    return first, total - first


def product_pair(rng, a_significand, b_significand, exponent_total):
    a_exponent, b_exponent = split_exponent(rng, exponent_total)
    a = word(rng.getrandbits(1), a_exponent, a_significand)
    b = word(rng.getrandbits(1), b_exponent, b_significand)
    return a, b


def multiplier_groups(rng):
    groups = []
    groups.append(("special operands", [(a, b) for a in SPECIAL_WORDS for b in SPECIAL_WORDS]))

    example = [(0x20000800, 0x1FFFF000), (0x1FFFF000, 0x20000800), (0xA0000800, 0x1FFFF000)]
    groups.append(("tie on the subnormal grid that rounds to the smallest normal", example))

    # Products of P = a * b (48 bits) with exponent fields summing to 127
    # have the exponent field 0 after normalization. They round to the
    # smallest normal from P = 2^47 - 2^23 up, and flush below that.
    pairs = []
    for target in (2**47 - 2**23, 2**47 - 2**24, 2**47):
        for _ in range(40):
            a_significand = rng.randrange(HIDDEN + 1, 2 * HIDDEN)
            centre = (target - 1) // a_significand
            for b_significand in range(centre - 1, centre + 3):
                if HIDDEN <= b_significand < 2 * HIDDEN:
                    pairs.append(product_pair(rng, a_significand, b_significand, 127))
    for total in (125, 126, 128):
        for _ in range(20):
            pairs.append(product_pair(rng, random_significand(rng), random_significand(rng), total))
    groups.append(("products around the smallest normal", pairs))

    # Exponent fields summing to 381 put the product at the top binade; it
    # overflows when it rounds up from P = 2^47 - 2^22.
    pairs = []
    for _ in range(40):
        a_significand = rng.randrange(HIDDEN + 1, 2 * HIDDEN)
        centre = (2**47 - 2**22 - 1) // a_significand
        for b_significand in range(centre - 1, centre + 3):
            if HIDDEN <= b_significand < 2 * HIDDEN:
                pairs.append(product_pair(rng, a_significand, b_significand, 381))
    for total in (380, 382, 383, 400):
        for _ in range(15):
            pairs.append(product_pair(rng, random_significand(rng), random_significand(rng), total))
    groups.append(("products around overflow", pairs))

    # An odd a significand has an inverse modulo a power of two, so b can be
    # solved for bits below the rounding point of exactly half an ulp, or
    # one unit or one power of two off it. A quarter ulp above half sets only
    # the top sticky bit.
    pairs = []
    for total in (127, 128, 129, 140, 200, 254, 300, 379, 380, 381):
        for modulus in (2**23, 2**24, 2**24):
            near = 1 << rng.randrange(1, 21)
            for offset in (-1, 0, 0, 0, 1, near, -near, modulus // 4, modulus // 4, -modulus // 4):
                a_significand = rng.randrange(HIDDEN, 2 * HIDDEN) | 1
                inverse = pow(a_significand, -1, modulus)
                residue = ((modulus // 2 + offset) * inverse) % modulus
                b_significand = residue | HIDDEN if modulus == 2**23 else residue
                if HIDDEN <= b_significand < 2 * HIDDEN:
                    pairs.append(product_pair(rng, a_significand, b_significand, total))
                    pairs.append(product_pair(rng, b_significand, a_significand, total))
    groups.append(("ties to even and half-ulp neighbours", pairs))

    pairs = []
    while len(pairs) < RANDOM_COUNT:
        kind = rng.randrange(4)
        if kind == 0:
            a = random_word(rng)
            b = random_word(rng)
        elif kind == 1:
            total = rng.randrange(120, 135)
            a, b = product_pair(rng, random_significand(rng), random_significand(rng), total)
        elif kind == 2:
            total = rng.randrange(375, 386)
            a, b = product_pair(rng, random_significand(rng), random_significand(rng), total)
        else:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        pairs.append((a, b))
    groups.append(("random operands", pairs))
    return groups


def adder_groups(rng):
    groups = []
    groups.append(("special operands", [(a, b) for a in SPECIAL_WORDS for b in SPECIAL_WORDS]))

    pairs = []
    for _ in range(60):
        a = random_word(rng) & 0x7FFFFFFF
        if (a >> 23) in (0, 255):
            a = word(0, rng.randrange(1, 255), random_significand(rng))
        pairs.append((a, a ^ 0x80000000))
        pairs.append((a ^ 0x80000000, a))
    pairs.append((0x00800000, 0x80800000))
    pairs.append((0x7F7FFFFF, 0xFF7FFFFF))
    groups.append(("exact cancellation", pairs))

    # Operands of opposite sign within one binade of each other, also at the
    # bottom of the range, where the difference can drop below 2^-126.
    pairs = []
    for exponent in (1, 2, 3, 4, 24, 25, 26, 100, 127, 254):
        for _ in range(12):
            a_significand = random_significand(rng)
            b_exponent = exponent - rng.randrange(0, 2) if exponent > 1 else exponent
            b_significand = a_significand + rng.randrange(-3, 4)
            if rng.random() < 0.5:
                b_significand = a_significand ^ (1 << rng.randrange(0, 23))
            b_significand = min(max(b_significand, HIDDEN), 2 * HIDDEN - 1)
            sign = rng.getrandbits(1)
            pairs.append((word(sign, exponent, a_significand), word(sign ^ 1, b_exponent, b_significand)))
    pairs.append((0x00800001, 0x80800000))
    pairs.append((0x01000001, 0x81000000))
    pairs.append((0x3F800000, 0xBF7FFFFF))
    groups.append(("massive cancellation", pairs))

    # The bits of the smaller operand below the larger one's ulp are exactly
    # half of it, or one unit either side.
    pairs = []
    for exponent in (1, 2, 3, 26, 27, 100, 127, 200, 253, 254):
        for shift in range(1, 26):
            b_exponent = exponent - shift
            if b_exponent < 1:
                continue
            width = min(shift, 24)
            mask = (1 << width) - 1
            for offset in (-1, 0, 1):
                low = ((1 << (shift - 1)) + offset) & mask
                b_significand = HIDDEN | (random_significand(rng) & ~mask) | low
                sign = rng.getrandbits(1)
                other = sign ^ rng.getrandbits(1)
                pairs.append((word(sign, exponent, random_significand(rng)), word(other, b_exponent, b_significand)))
    groups.append(("ties to even and half-ulp neighbours", pairs))

    pairs = [
        (0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xFF7FFFFF),
        (0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, 0x72FFFFFF), (0x7F7FFFFF, 0x73000001),
        (0xFF7FFFFF, 0xF3000000), (0x7F7FFFFE, 0x73000000), (0x7F000000, 0x7F000000),
        (0x7F7FFFFF, 0xF3000000), (0x7F7FFFFF, 0x00800000),
    ]
    for _ in range(40):
        pairs.append((word(0, 254, random_significand(rng)), word(0, rng.randrange(220, 255), random_significand(rng))))
    groups.append(("overflow", pairs))

    pairs = []
    while len(pairs) < RANDOM_COUNT:
        kind = rng.randrange(4)
        a = random_word(rng)
        if kind == 0:
            b = random_word(rng)
        elif kind == 1:
            exponent = min(max(((a >> 23) & 0xFF) + rng.randrange(-3, 4), 0), 255)
            b = word(rng.getrandbits(1), exponent, random_significand(rng))
        elif kind == 2:
            exponent = min(max(((a >> 23) & 0xFF) + rng.randrange(-30, 31), 0), 255)
            b = word(rng.getrandbits(1), exponent, random_significand(rng))
        else:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        pairs.append((a, b))
    groups.append(("random operands", pairs))
    return groups


def render(unit, function, groups, seed):
    lines = [f"// Generated by {GENERATOR} (seed {seed}) from the reference model, do not edit",
             f"// psr_fp_{unit}: a b result"]
    seen = set()
    for title, pairs in groups:
        lines.append(f"// {title}")
        for a, b in pairs:
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            if (a, b) in seen:
                continue
            seen.add((a, b))
            lines.append(f"{a:08x} {b:08x} {function(a, b):08x}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with the model instead of writing them")
    args = parser.parse_args()

    units = (("mul", psr_fp.fp_mul, multiplier_groups), ("add", psr_fp.fp_add, adder_groups))
    stale = 0
    for unit, function, make_groups in units:
        text = render(unit, function, make_groups(random.Random(args.seed)), args.seed)
        path = args.out / f"fp_{unit}.txt"
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path} differs from what the model gives")
                stale += 1
        else:
            path.write_text(text)
            count = sum(1 for line in text.splitlines() if not line.startswith("//"))
            print(f"wrote {path}, {count} vectors")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
