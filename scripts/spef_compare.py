#!/usr/bin/env python3
"""Compare two SPEF files of one layout: net count, capacitance and resistance totals, and chosen nets."""

import argparse
import re
import statistics
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def read_spef(path):
    """{net: [total cap fF, ground cap fF, coupling cap fF, couplings, resistors, resistance ohm]} and the header."""
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                sys.exit(f"{path}: resistance unit {line.split()[2]} is not read here")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                if scale is None:
                    sys.exit(f"{path}: no *C_UNIT before the first net")
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * scale, 0.0, 0.0, 0, 0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*END"):
                section = None if line.startswith("*END") else "conn"
            elif net and section in ("cap", "res") and line.strip() and line[0].isdigit():
                fields = line.split()
                if section == "cap" and len(fields) == 4:
                    nets[net][2] += float(fields[3]) * scale
                    nets[net][3] += 1
                elif section == "cap":
                    nets[net][1] += float(fields[2]) * scale
                elif section == "res":
                    nets[net][4] += 1
                    nets[net][5] += float(fields[3])
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="SPEF written by the flow")
    parser.add_argument("second", help="SPEF written by sign-off")
    parser.add_argument("--net", action="append", default=[], help="a net to list, repeatable")
    parser.add_argument("--largest", type=int, default=2, help="also list this many of the largest nets")
    args = parser.parse_args()

    first = read_spef(args.first)
    second = read_spef(args.second)
    shared = sorted(set(first) & set(second))
    # Each coupling stands in the sections of both its nets, and each net's
    # total counts it, so the totals below count every coupling twice.
    print(f"nets: {len(first)} and {len(second)}, {len(shared)} in both")
    for label, nets in (("flow", first), ("sign-off", second)):
        values = list(nets.values())
        print(f"{label}: total {sum(v[0] for v in values) / 1e3:.3f} pF, ground {sum(v[1] for v in values) / 1e3:.3f} pF, "
              f"coupling {sum(v[2] for v in values) / 2e3:.3f} pF in {sum(v[3] for v in values) // 2} pairs, "
              f"{sum(v[4] for v in values)} resistors, {sum(v[5] for v in values) / 1e3:.1f} kohm")

    ratios = [first[n][0] / second[n][0] for n in shared if second[n][0] > 0]
    apart = sum(1 for ratio in ratios if abs(ratio - 1) > 0.01)
    print(f"net total capacitance, flow over sign-off: median {statistics.median(ratios):.4f}, "
          f"least {min(ratios):.4f}, most {max(ratios):.4f}, {apart} nets more than 1% apart")

    chosen = list(args.net) + sorted(shared, key=lambda n: -second[n][0])[:args.largest]
    print("net\tflow_fF\tsignoff_fF\tflow_ohm\tsignoff_ohm")
    for name in chosen:
        if name not in first or name not in second:
            sys.exit(f"net {name} is not in both files")
        print(f"{name}\t{first[name][0]:.3f}\t{second[name][0]:.3f}\t{first[name][5]:.1f}\t{second[name][5]:.1f}")


if __name__ == "__main__":
    main()
