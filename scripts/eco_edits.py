#!/usr/bin/env python3
"""Edit list of a metal-only ECO: each spare pin with the net that it joins, resolved from the net queries."""

import argparse
import re
import sys


def read_places(def_file, names):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True, help="the net queries' results")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = {}
    with open(args.nets) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            key = (row["query"], row["polarity"])
            found.setdefault(key, []).append((row["net"], float(row["x_um"]), float(row["y_um"])))

    edits = []
    with open(args.edits) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                pin, net = line.split()
                instance, pin_name = pin.rsplit("/", 1)
                edits.append((instance, pin_name, net))
    places = read_places(args.def_file, {instance for instance, _, _ in edits})

    failed = False
    rows = []
    for instance, pin_name, net in edits:
        if instance not in places:
            print(f"eco_edits: {instance} is not placed in {args.def_file}")
            failed = True
            continue
        kind, _, rest = net.partition(":")
        if kind == "new":
            rows.append((instance, pin_name, rest, "new"))
        elif kind == "query":
            query, _, polarity = rest.partition(":")
            candidates = found.get((query, polarity))
            if not candidates:
                print(f"eco_edits: no {polarity} net for query {query}")
                failed = True
                continue
            x, y = places[instance]
            net_name = min(candidates, key=lambda item: abs(item[1] - x) + abs(item[2] - y))[0]
            rows.append((instance, pin_name, net_name, "existing"))
        else:
            print(f"eco_edits: {net} is neither query: nor new:")
            failed = True

    with open(args.out, "w") as handle:
        handle.write("instance\tpin\tnet\tkind\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
