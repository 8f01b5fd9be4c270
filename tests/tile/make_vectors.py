#!/usr/bin/env python3
"""Rows and expected results for the tile smoke test, from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import psr_fp  # noqa: E402

NEG_ZERO = psr_fp.NEG_ZERO
ONE = 0x3F800000
RANDOM_ROWS = 150

FIRST = 1
NBR = 2
LAST = 4


def random_normal(rng, low=100, high=154):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def directed_rows():
    # (flags, scale, local pair, west pair, acc pair), lane 0 first in each pair
    subnormal = 0x00000123
    return [
        # signed zeros with every operand absent
        (FIRST, ONE, (0x80000000, 0x00000000), (0, 0), (0, 0)),
        # product tie on the subnormal grid rounds up to the smallest normal
        (FIRST, 0x20000800, (0x1FFFF000, 0x9FFFF000), (0, 0), (0, 0)),
        # NaN input and inf * 0
        (FIRST | NBR, 0x7F800000, (0x7FA00001, 0x00000000), (ONE, ONE), (0, 0)),
        # subnormal locals count as zeros of their own sign
        (NBR | LAST, ONE, (subnormal, 0x80000000 | subnormal), (NEG_ZERO, 0x80000000), (0x80000000, 0x00000000)),
        # cancellation to +0 in the nbr add, then a running sum
        (NBR | LAST, 0x40000000, (0x3F800000, 0xBF800000), (0xC0000000, 0x40000000), (0x3F000000, 0xBF000000)),
        # overflow to infinity, then inf - inf in the running sum
        (0, 0x7F000000, (0x7F000000, 0x40000000), (0, 0), (0xFF800000, 0x3F800000)),
        # product flushed below the normal range
        (FIRST | NBR | LAST, 0x00800000, (0x3F000000, 0x3E800000), (0x00800000, 0x80800000), (0, 0)),
    ]


def random_rows(rng):
    rows = []
    for _ in range(RANDOM_ROWS):
        flags = rng.choice([0, FIRST, LAST, NBR | LAST, NBR | LAST, FIRST | NBR | LAST])
        scale = random_normal(rng, 110, 144)
        local = (random_normal(rng), random_normal(rng))
        west = (random_normal(rng), random_normal(rng))
        acc = (random_normal(rng), random_normal(rng))
        rows.append((flags, scale, local, west, acc))
    return rows


def expected(flags, scale, local, west, acc):
    lanes = []
    for lane in range(2):
        acc_operand = NEG_ZERO if flags & FIRST else acc[lane]
        nbr_operand = west[lane] if flags & NBR else NEG_ZERO
        lanes.append(psr_fp.merge(acc_operand, nbr_operand, scale, local[lane]))
    return lanes


def pair(values):
    return f"{values[1]:08x}{values[0]:08x}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_vectors.py SEED OUTPUT")
    rng = random.Random(int(sys.argv[1]))
    rows = directed_rows() + random_rows(rng)
    lines = [f"{len(rows)}"]
    for flags, scale, local, west, acc in rows:
        result = expected(flags, scale, local, west, acc)
        lines.append(f"{flags:02x} {scale:08x} {pair(local)} {pair(west)} {pair(acc)} {pair(result)}")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
