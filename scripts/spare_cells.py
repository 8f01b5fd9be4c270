#!/usr/bin/env python3
"""Check the spare cells of a placed or final top against its flow's settings, and list them."""

import argparse
import re
import sys

from check_floorplan import ReadError, clock_port, read_def, read_lefs, read_settings

FAULTS_SHOWN = 10
# Output pins of the kit's cells in the mix and of its ties
OUTPUT_PINS = {"Y", "QN", "L", "H"}


def spare_cells(design, settings):
    """Spares by cluster and kind, as {cluster: {kind: name}}."""
    kinds = dict(zip(settings["spare_mix"][::2], settings["spare_mix"][1::2]))
    kinds.update(zip(settings["spare_ties"][::2], settings["spare_ties"][1::2]))
    pattern = re.compile(rf"{re.escape(settings['spare_prefix'])}(\w+)_({'|'.join(kinds)})")
    clusters = {}
    for name in design["cells"]:
        match = pattern.fullmatch(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return kinds, clusters


def check_cluster(design, macros, pins_of, settings, kinds, cluster, members, used):
    """Each kind once, every input on the cluster's own tie, outputs open and the flop on clk.

    A pin that a metal change uses (in used, as (cell, pin)) must have left its
    tie, and the outputs of a used cell may drive loads.
    """
    faults = []
    cells = design["cells"]
    tied_high = set(settings["spare_tied_high"])
    for kind, master in kinds.items():
        name = members.get(kind)
        if name is None:
            faults.append(f"cluster {cluster} has no {kind}")
        elif cells[name][0] != master:
            faults.append(f"{name} is {cells[name][0]}, not {master}")
        elif cells[name][1] is None:
            faults.append(f"{name} is not placed")
    ties = {kind: pins_of.get(members[kind], {}).get(pin)
            for kind, pin in (("tielo", "L"), ("tiehi", "H")) if kind in members}

    for kind, name in sorted(members.items()):
        master = macros.get(cells[name][0])
        if master is None:
            faults.append(f"{name}: no LEF of {cells[name][0]}")
            continue
        connected = pins_of.get(name, {})
        for pin, shape in master["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if pin in OUTPUT_PINS:
                loads = [item for item in design["nets"].get(net, []) if item != (name, pin)]
                if kind not in ties and loads and not any(cell == name for cell, _ in used):
                    faults.append(f"{name} drives {loads[0][0]} {loads[0][1]}")
            elif (name, pin) in used:
                if net is None or net in ties.values():
                    faults.append(f"{name} {pin} is used by the change but is on {net or 'no net'}")
            elif kind == "flop" and pin == "CLK":
                if net is None or clock_port(design, net, {}) != "clk":
                    faults.append(f"the clock of {name} does not reach clk")
            else:
                tie = "tiehi" if kind in tied_high else "tielo"
                if net is None or net != ties.get(tie):
                    faults.append(f"{name} {pin} is on {net or 'no net'}, not on the {tie} of its cluster")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top")
    parser.add_argument("--setup", required=True, help="the top's setup.tcl")
    parser.add_argument("--lef", required=True, action="append", help="LEF file or folder of LEFs, repeatable")
    parser.add_argument("--placed", help="placed DEF whose spares must all stand in --def")
    parser.add_argument("--used", help="edit list of a metal change: lines of CELL/PIN and the net that it joins")
    parser.add_argument("-o", "--output", help="list of the spares to write")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            for line in stream:
                words = line.split("#", 1)[0].split()
                if words:
                    cell, _, pin = words[0].rpartition("/")
                    used.add((cell, pin))

    try:
        settings = read_settings(args.setup)
        design = read_def(args.def_file)
        macros = read_lefs(args.lef)
        kinds, clusters = spare_cells(design, settings)
        expected = None
        if args.placed:
            expected = set().union(*[set(members.values()) for members in spare_cells(read_def(args.placed),
                                                                                         settings)[1].values()])
    except ReadError as error:
        print(f"spare cells: {error}")
        return 1

    pins_of = {}
    for (inst, pin), net in design["net_of"].items():
        pins_of.setdefault(inst, {})[pin] = net
    faults = []
    if not clusters:
        faults.append(f"{args.def_file} has no spare cell")
    for cluster, members in sorted(clusters.items()):
        faults += check_cluster(design, macros, pins_of, settings, kinds, cluster, members, used)
    found = {name for members in clusters.values() for name in members.values()}
    used_cells = {cell for cell, _ in used}
    unknown = sorted(cell for cell in used_cells if cell.startswith(settings["spare_prefix"]) and cell not in found)
    if unknown:
        faults.append(f"{len(unknown)} cells of the change are not spares, such as {unknown[0]}")
    if expected is not None:
        lost = sorted(expected - found)
        if lost:
            faults.append(f"{len(lost)} spares of {args.placed} are gone, such as {lost[0]}")
        if not expected:
            faults.append(f"{args.placed} has no spare cell")

    logic = sum(1 for members in clusters.values() for kind in members if kind not in ("tielo", "tiehi"))
    print(f"spare cells: {len(clusters)} clusters, {logic} cells and {len(found) - logic} ties in {args.def_file}"
          + (f", {len(used_cells & found)} used by the change" if args.used else ""))
    for fault in faults[:FAULTS_SHOWN]:
        print(f"    FAIL: {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"    FAIL: {len(faults) - FAULTS_SHOWN} more like these")
    if faults:
        print("spare check: failed")
        return 1

    if args.output:
        state = "; state, used by a metal change or free" if args.used else ""
        rows = ["# spare cells of psr_top: name, cell, lower left corner x and y in um, orientation"
                f"{state}; written by scripts/spare_cells.py",
                "name\tcell\tx_um\ty_um\torientation" + ("\tstate" if args.used else "")]
        for name in sorted(found):
            master, (x, y), orientation = design["cells"][name]
            row = f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orientation}"
            if args.used:
                row += "\tused" if name in used_cells else "\tfree"
            rows.append(row)
        with open(args.output, "w") as stream:
            stream.write("\n".join(rows) + "\n")
    print("spare check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
