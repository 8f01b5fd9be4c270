#!/usr/bin/env python3
"""Rows and expected east rows for the top-level smoke test."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import psr_fp  # noqa: E402

COLUMNS = 32
ROWS = 32
NEG_ZERO = psr_fp.NEG_ZERO

# Slot 0 runs one slice and slot 1 runs two.
SLICES = {0: 1, 1: 2}

SPECIAL_WORDS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                 0x00000001, 0x807FFFFF, 0x00800000, 0x3F800000, 0xBF800000]


def random_word(rng):
    if rng.random() < 0.05:
        return rng.choice(SPECIAL_WORDS)
    sign = rng.getrandbits(1) << 31
    exponent = rng.randrange(100, 156) << 23
    return sign | exponent | rng.getrandbits(23)


def random_row(rng):
    return [random_word(rng) for _ in range(COLUMNS)]


def row_hex(words):
    # Column 0 is the least significant word of the bus.
    return "".join(f"{word:08x}" for word in reversed(words))


def local_order():
    # Slice 0 of slot 1 first, then slot 0 interleaved with slice 1 of slot 1.
    order = [(1, 0, row) for row in range(ROWS)]
    for row in range(ROWS):
        order.append((0, 0, row))
        order.append((1, 1, row))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    running_sum = {}
    local_lines = []
    west_lines = []
    east_lines = []

    for slot, kslice, row in local_order():
        scale = random_word(rng)
        local = random_row(rng)
        tag = (kslice << 7) | (slot << 5) | row
        local_lines.append(f"{tag:04x}{scale:08x}{row_hex(local)}")

        last = kslice == SLICES[slot] - 1
        acc = running_sum.get((slot, row), [NEG_ZERO] * COLUMNS) if kslice else [NEG_ZERO] * COLUMNS
        nbr = [NEG_ZERO] * COLUMNS
        if last:
            nbr = random_row(rng)
            west_lines.append(f"{(slot << 5) | row:02x}{row_hex(nbr)}")

        result = [psr_fp.merge(acc[column], nbr[column], scale, local[column]) for column in range(COLUMNS)]
        if last:
            east_lines.append(f"{(slot << 5) | row:02x}{row_hex(result)}")
        else:
            running_sum[(slot, row)] = result

    (arguments.out / "local.hex").write_text("\n".join(local_lines) + "\n")
    (arguments.out / "west.hex").write_text("\n".join(west_lines) + "\n")
    (arguments.out / "east.hex").write_text("\n".join(east_lines) + "\n")
    (arguments.out / "counts.hex").write_text(
        f"{len(local_lines):08x}\n{len(west_lines):08x}\n{len(east_lines):08x}\n"
        f"{SLICES[0]:08x}\n{SLICES[1]:08x}\n")
    print(f"smoke_rows: {len(local_lines)} local, {len(west_lines)} west, {len(east_lines)} east rows")


if __name__ == "__main__":
    main()
