#!/usr/bin/env python3
"""Cross-check of psr_fp against NumPy float32 with the flush rules applied."""

import argparse
import random
import sys

try:
    import numpy
except ImportError:
    print("check_fp: FAIL, NumPy is not installed", file=sys.stderr)
    sys.exit(2)

import psr_fp

QNAN = 0x7FC00000


def flush(bits):
    bits = numpy.asarray(bits, dtype=numpy.uint32)
    subnormal = ((bits & 0x7F800000) == 0) & ((bits & 0x7FFFFF) != 0)
    return numpy.where(subnormal, bits & 0x80000000, bits).astype(numpy.uint32)


def canonical(bits):
    nan = ((bits & 0x7F800000) == 0x7F800000) & ((bits & 0x7FFFFF) != 0)
    return numpy.where(nan, numpy.uint32(QNAN), bits).astype(numpy.uint32)


def reference(operation, a, b):
    x = flush(a).view(numpy.float32)
    y = flush(b).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        result = operation(x, y).view(numpy.uint32)
    return canonical(flush(result))


def special_words():
    words = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
             0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x00000001, 0x807FFFFF,
             0x00400000, 0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
             0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000, 0x3F800001,
             0x3FFFFFFF, 0x33800000, 0x34000000, 0x4B800000, 0x20000800,
             0x1FFFF000]
    return words


def biased_word(rng):
    choice = rng.randrange(8)
    sign = rng.getrandbits(1) << 31
    if choice == 0:
        return rng.choice(special_words()) ^ (sign if rng.random() < 0.5 else 0)
    if choice == 1:
        exponent = rng.choice([0, 1, 2, 254, 255, 126, 127, 128])
    elif choice == 2:
        exponent = rng.randrange(40, 90)
    else:
        exponent = rng.randrange(256)
    fraction_kind = rng.randrange(4)
    if fraction_kind == 0:
        fraction = rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x7FF000, 0x800])
    elif fraction_kind == 1:
        fraction = (1 << rng.randrange(23)) ^ (rng.getrandbits(23) & rng.getrandbits(23))
    else:
        fraction = rng.getrandbits(23)
    return sign | (exponent << 23) | (fraction & 0x7FFFFF)


def operand_pairs(rng, count):
    pairs = [(a, b) for a in special_words() for b in special_words()]
    while len(pairs) < count:
        a = biased_word(rng)
        kind = rng.randrange(6)
        if kind == 0:
            # cancellation: b close to -a
            b = (a ^ 0x80000000) + rng.randrange(-4, 5)
        elif kind == 1:
            # product near the smallest normal
            exponent_a = (a >> 23) & 0xFF
            exponent_b = max(1, min(254, 128 - exponent_a + rng.randrange(-2, 3)))
            b = rng.getrandbits(1) << 31 | exponent_b << 23 | rng.getrandbits(23)
        elif kind == 2:
            # addends one ulp apart in exponent, for ties
            b = (a & 0xFF800000) - (rng.randrange(24, 27) << 23) | rng.choice([0, 0x7FFFFF, 0x400000])
        else:
            b = biased_word(rng)
        pairs.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF))
    return pairs


def run(count, seed, module):
    rng = random.Random(seed)
    pairs = operand_pairs(rng, count)
    a = numpy.array([p[0] for p in pairs], dtype=numpy.uint32)
    b = numpy.array([p[1] for p in pairs], dtype=numpy.uint32)
    failures = 0
    for name, function, operation in (("fp_mul", module.fp_mul, numpy.multiply),
                                      ("fp_add", module.fp_add, numpy.add)):
        expected = reference(operation, a, b)
        for index, (x, y) in enumerate(pairs):
            got = function(x, y)
            if got != int(expected[index]):
                failures += 1
                if failures <= 10:
                    print(f"{name}({x:08x}, {y:08x}) = {got:08x}, expected {int(expected[index]):08x}")
    print(f"check_fp: {len(pairs)} pairs through fp_mul and fp_add, {failures} mismatches")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    failures = run(args.count, args.seed, psr_fp)
    if failures:
        print("check_fp: FAIL")
        return 1
    print("check_fp: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
