#!/usr/bin/env python3
"""Hold the layouts of both levels to the targets that sign-off does not measure."""

import argparse
import glob
import json
import os
import re
import sys

import check_floorplan as floorplan
from check_floorplan import ReadError

# Limits of the specification, beside the floorplan targets that check_floorplan.py holds
SLVT_LIMIT_PCT = 32.0
IR_DROP_LIMIT_PCT = 3.0

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
# Taps and fillers are no logic cells, whatever their flavor.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_netlist(path):
    """Module name and {master: count} of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise ReadError(f"{path} holds {len(modules)} modules, not one flat module")
    masters = {}
    for master, _ in CELL.findall(text):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return modules[0], masters


def flavor_counts(masters):
    """{flavor: cells} of the logic cells, by the flavor at the end of each master's name."""
    counts = {}
    for master, number in masters.items():
        match = FLAVOR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] = counts.get(match.group(1), 0) + number
    return counts


def check_slvt(check, args):
    tile_name, tile = read_netlist(args.tile_netlist)
    top_name, top = read_netlist(args.top_netlist)
    instances = top.get(tile_name, 0)
    if not instances:
        raise ReadError(f"{args.top_netlist} ({top_name}) holds no instance of {tile_name}")
    tile_flavors, top_flavors = flavor_counts(tile), flavor_counts(top)
    overall = {flavor: instances * tile_flavors.get(flavor, 0) + top_flavors.get(flavor, 0)
               for flavor in tile_flavors.keys() | top_flavors.keys()}
    shares = []
    for name, flavors in ((tile_name, tile_flavors), (f"{top_name} own", top_flavors),
                          (f"overall, {instances} tiles", overall)):
        cells = sum(flavors.values())
        if not cells:
            raise ReadError(f"no cell of the kit in the netlist of {name}")
        share = 100.0 * flavors.get("SL", 0) / cells
        shares.append(f"{name} {share:.1f}% of {cells}")
        if share > args.slvt_limit:
            check.fail(f"{name}: SLVT is {share:.1f}% of {cells} cells, over {args.slvt_limit:g}%")
    check.figure = ", ".join(shares)


def spacer_masters(paths):
    """Masters of LEF class CORE SPACER (fillers and decaps)."""
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    spacers = set()
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and words[1:3] == ["CORE", "SPACER"]:
                spacers.add(macro)
    return spacers


def check_utilization(check, args):
    design = floorplan.read_def(args.tile_def)
    macros = floorplan.read_lefs(args.lef)
    spacers = spacer_masters(args.lef)
    cells = [master for master, _, _ in design["cells"].values() if master not in spacers]
    unknown = sorted({master for master in cells if master not in macros or not macros[master]["size"]})
    if unknown:
        raise ReadError(f"cells without a LEF size: {', '.join(unknown[:5])}")
    levels = sorted({y for _, y, _ in design["rows"]})
    if len(levels) < 2:
        raise ReadError(f"{args.tile_def} has fewer than two rows")
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in cells)
    core = sum((x_end - x) * row_height for x, _, x_end in design["rows"])
    utilization = 100.0 * area / core
    target = 100.0 * floorplan.TARGET_UTILIZATION
    check.figure = f"{utilization:.1f}% ({area:.1f} of {core:.1f} um2, fillers and decaps left out)"
    if abs(utilization - target) > args.utilization_tolerance:
        check.fail(f"utilization {utilization:.1f}% is more than {args.utilization_tolerance:g} points off {target:g}%")


def check_outline(check, args):
    design = floorplan.read_def(args.top_def)
    x_min, y_min, x_max, y_max = design["die"]
    width, height = x_max - x_min, y_max - y_min
    ratio = width / height
    check.figure = f"{width:.1f} x {height:.1f} um, {ratio:.2f} to 1"
    if design["die_corners"] != 4:
        check.fail(f"the die has {design['die_corners']} corners, not a rectangle")
    if width <= height:
        check.fail("the long side runs north to south")
    if abs(ratio - args.aspect) > args.aspect_tolerance + 1e-9:
        check.fail(f"aspect ratio {ratio:.2f} is more than {args.aspect_tolerance:g} off {args.aspect:g}")


def read_drops(path):
    """{rail: drop in percent of the supply} from the ir check of a sign-off report."""
    try:
        report = json.load(open(path))
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReadError(f"{path} is not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise ReadError(f"{path} has no ir check (verdict {report.get('verdict')}, not run: "
                        f"{'ir' in report.get('not_run', [])})")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ReadError(f"{path}: the drop on {rail} was not measured: {item.get('text')}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise ReadError(f"{path}: the ir check names no rail")
    return drops


def check_ir_drop(check, args):
    tile = read_drops(args.tile_report)
    top = read_drops(args.top_report)
    if tile.keys() != top.keys():
        raise ReadError(f"the levels name other rails: tile {sorted(tile)}, top {sorted(top)}")
    figures = []
    for rail in sorted(tile):
        total = tile[rail] + top[rail]
        figures.append(f"{rail} {tile[rail]:.2f} + {top[rail]:.2f} = {total:.2f}%")
        if total > args.ir_limit:
            check.fail(f"{rail}: the tile's {tile[rail]:.2f}% and the top's {top[rail]:.2f}% "
                       f"add to {total:.2f}%, over {args.ir_limit:g}%")
    check.figure = ", ".join(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", default="final", help="words for the heading: which layouts these are")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", required=True, action="append", help="LEF file or folder of LEFs, repeatable")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="percent of cells")
    parser.add_argument("--utilization-tolerance", type=float, default=100.0 * floorplan.UTILIZATION_TOLERANCE,
                        help="points either side of the target")
    parser.add_argument("--aspect", type=float, default=floorplan.TOP_ASPECT, help="the top's target aspect ratio")
    parser.add_argument("--aspect-tolerance", type=float, default=floorplan.TOP_ASPECT_TOLERANCE)
    parser.add_argument("--ir-limit", type=float, default=IR_DROP_LIMIT_PCT, help="percent of the supply, per rail")
    args = parser.parse_args()

    print(f"targets of the {args.layout} layouts")
    failed = floorplan.run([
        ("slvt", lambda check: check_slvt(check, args)),
        ("tile utilization", lambda check: check_utilization(check, args)),
        ("outline", lambda check: check_outline(check, args)),
        ("ir drop", lambda check: check_ir_drop(check, args)),
    ])
    print(f"target check: {'failed' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
