#!/usr/bin/env python3
"""Stall report: worst setup slack at SS and hold slack at FF from the top's stall registers into each tile."""

import argparse
import csv
import sys

from report_rst import SourceError, heading, literal, table


class ReadError(Exception):
    pass


def read_rows(path):
    """Heading lines and the rows by tile, from one flat timing session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    banner = [line[2:] for line in lines if line.startswith("# ")]
    body = [line for line in lines if line and not line.startswith("#")]
    rows = {}
    for row in csv.DictReader(body, delimiter="\t"):
        try:
            row["slack"] = float(row["slack_ps"])
            row["endpoints"] = int(row["endpoints"])
        except (KeyError, TypeError, ValueError):
            raise ReadError(f"{path}: a row without a slack or endpoint count: {row}")
        if not row.get("registers") or not row.get("endpoint") or not row.get("startpoint"):
            raise ReadError(f"{path}: a row without its registers or path: {row}")
        rows[row["tile"]] = row
    if not rows:
        raise ReadError(f"{path} holds no tile")
    return banner, rows


def tile_order(name):
    digits = "".join(character if character.isdigit() else " " for character in name).split()
    return [int(number) for number in digits], name


def register_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="stall rows of the func session at SS")
    parser.add_argument("--hold", required=True, help="stall rows of the func session at FF")
    parser.add_argument("--out", required=True, help="report to write (.rst)")
    parser.add_argument("--command", required=True, help="make command that runs the report")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack that passes, in ps")
    parser.add_argument("--setup-target", type=float, default=None, help="least setup slack that passes, in ps")
    parser.add_argument("--hold-target", type=float, default=None, help="least hold slack that passes, in ps")
    args = parser.parse_args()

    least = {"setup": args.margin if args.setup_target is None else max(args.margin, args.setup_target),
             "hold": args.margin if args.hold_target is None else max(args.margin, args.hold_target)}
    faults = []
    try:
        setup_banner, setup = read_rows(args.setup)
        hold_banner, hold = read_rows(args.hold)
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("stall report: failed")
        return 1

    for banner, corner in ((setup_banner, "SS"), (hold_banner, "FF")):
        if not banner or not banner[0].endswith(f"mode func, corner {corner}"):
            faults.append(f"the rows at {corner} come from another session: {banner[:1]}")
    if setup_banner[1:] != hold_banner[1:]:
        faults.append(f"the sessions read other layouts: {setup_banner[1:]} and {hold_banner[1:]}")
    if setup.keys() != hold.keys():
        faults.append(f"the sessions time other tiles: {sorted(setup.keys() ^ hold.keys(), key=tile_order)}")

    # One row per tile instance
    rows = []
    tiles = sorted(setup.keys() & hold.keys(), key=tile_order)
    if not tiles:
        print("FAIL read: no tile is timed at both corners")
        print("stall report: failed")
        return 1
    for tile in tiles:
        late, early = setup[tile], hold[tile]
        if late["registers"] != early["registers"]:
            faults.append(f"{tile}: the sessions found other stall registers")
        for side, row in (("setup", late), ("hold", early)):
            if register_of(row["startpoint"]) not in row["registers"].split(","):
                faults.append(f"{tile}: the {side} path starts at {row['startpoint']}, not at a stall register")
            if row["slack"] < least[side]:
                faults.append(f"{tile}: {side} slack {row['slack']:.1f} ps, {row['startpoint']} to {row['endpoint']}")
        rows.append([literal(tile), literal(register_of(late["startpoint"])),
                     f"{late['slack']:+.1f}", literal(late["endpoint"].removeprefix(tile + "/")),
                     f"{early['slack']:+.1f}", literal(early["endpoint"].removeprefix(tile + "/")),
                     f"{late['endpoints']}"])

    # Worst over every tile, the first in tile order where slacks tie
    worst_rows = []
    for check, corner, by_tile in (("setup", "SS", setup), ("hold", "FF", hold)):
        tile = min(tiles, key=lambda name: by_tile[name]["slack"])
        row = by_tile[tile]
        worst_rows.append([check, corner, f"{row['slack']:+.1f}", literal(tile),
                           literal(register_of(row["startpoint"])),
                           literal(row["endpoint"].removeprefix(tile + "/"))])

    try:
        lines = heading("Stall into every tile", "scripts/stall_report.py", args.command)
    except SourceError as error:
        print(f"FAIL source: {error}")
        print("stall report: failed")
        return 1
    lines += [
        "Flat timing of ``psr_top`` with every tile instance in mode func, setup",
        "at SS and hold at FF. Each row gives the worst path from a stall",
        "register of the top through the tile's ``stall`` pin to a register or clock",
        "gate inside the tile. The endpoints are named inside the tile, and the last",
        "column counts the endpoints that the stall reaches there.",
        "",
    ]
    lines += [f"* {line}" for line in setup_banner[1:]] + [""]
    lines += table(["tile", "stall register", "setup SS ps", "setup endpoint",
                    "hold FF ps", "hold endpoint", "endpoints"], rows)
    lines += ["Worst over every tile:", ""]
    lines += table(["check", "corner", "slack ps", "tile", "stall register", "endpoint"], worst_rows)
    verdict = "FAILED" if faults else "passed"
    lines.append(f"Least slack that passes: {least['setup']:.1f} ps setup, {least['hold']:.1f} ps hold. "
                 f"Verdict: {verdict}.")
    lines.append("")
    lines += [f"* FAIL: {fault}" for fault in faults]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    print(f"stall report: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
