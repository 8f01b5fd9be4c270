#!/usr/bin/env python3
"""Table of the stall's worst setup slack at SS and hold slack at FF into each tile, from the flat timing."""

import argparse
import csv
import sys


class ReadError(Exception):
    pass


def read_rows(path):
    """Heading lines and the rows by tile, from one flat timing session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    heading = [line[2:] for line in lines if line.startswith("# ")]
    body = [line for line in lines if line and not line.startswith("#")]
    rows = {}
    for row in csv.DictReader(body, delimiter="\t"):
        try:
            row["slack"] = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            raise ReadError(f"{path}: a row without a slack: {row}")
        rows[row["tile"]] = row
    if not rows:
        raise ReadError(f"{path} holds no tile")
    return heading, rows


def tile_order(name):
    digits = "".join(character if character.isdigit() else " " for character in name).split()
    return [int(number) for number in digits], name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="stall rows of the func session at SS")
    parser.add_argument("--hold", required=True, help="stall rows of the func session at FF")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack that passes, in ps")
    args = parser.parse_args()

    try:
        setup_heading, setup = read_rows(args.setup)
        hold_heading, hold = read_rows(args.hold)
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("stall report: failed")
        return 1

    faults = []
    for heading, corner in ((setup_heading, "SS"), (hold_heading, "FF")):
        if not heading or not heading[0].endswith(f"mode func, corner {corner}"):
            faults.append(f"the rows at {corner} come from another session: {heading[:1]}")
    if setup_heading[1:] != hold_heading[1:]:
        faults.append(f"the sessions read other layouts: {setup_heading[1:]} and {hold_heading[1:]}")
    if setup.keys() != hold.keys():
        faults.append(f"the sessions time other tiles: {sorted(setup.keys() ^ hold.keys(), key=tile_order)}")

    # Table, one row a tile instance
    lines = ["Stall from the top into each tile instance, flat timing in mode func"] + setup_heading[1:] + [""]
    lines.append(f"{'tile':<18} {'stall register':<24} {'setup SS':>9} {'hold FF':>9}  "
                 f"{'setup endpoint':<28} hold endpoint")
    for tile in sorted(setup.keys() & hold.keys(), key=tile_order):
        late, early = setup[tile], hold[tile]
        inside = [row["endpoint"].removeprefix(tile + "/") for row in (late, early)]
        lines.append(f"{tile:<18} {late['registers']:<24} {late['slack']:>9.1f} {early['slack']:>9.1f}  "
                     f"{inside[0]:<28} {inside[1]}")
        if late["registers"] != early["registers"]:
            faults.append(f"{tile}: the sessions found other stall registers")
        for side, row in (("setup", late), ("hold", early)):
            if row["slack"] < args.margin:
                faults.append(f"{tile}: {side} slack {row['slack']:.1f} ps, {row['startpoint']} to {row['endpoint']}")

    worst_setup = min(row["slack"] for row in setup.values())
    worst_hold = min(row["slack"] for row in hold.values())
    lines += ["", "Slacks are in ps, and the endpoints are inside the tile.",
              f"worst setup at SS {worst_setup:.1f} ps, worst hold at FF {worst_hold:.1f} ps, "
              f"least that passes {args.margin:.1f} ps"]
    lines += [f"FAIL: {fault}" for fault in faults]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"stall report: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
