"""Power of a level's own cells by buffer class, from the sign-off power run's instance list."""

import argparse
import collections
import csv
import re
import sys

MACROS = re.compile(r"^(psr_tile|fakeregfile_)")
SPARE = re.compile(r"^spare_")
REPEATER_CLASSES = ["west bus", "east bus", "scale, tag, stall and control fan-out", "local port wires", "rest"]
ORDER = ["hold, input ports", "hold, elsewhere", "repeaters", "port buffers", "clock tree", "spare cells",
         "logic and registers"]


def fail(message):
    print(f"power_by_class: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", action="append", required=True, metavar="NAME=INSTANCES_TSV",
                        help="instance list of a sign-off power run (instances.tsv), under a column name")
    parser.add_argument("--buffers", action="append", required=True, metavar="NAME=BUFFERS_TSV",
                        help="buffer list of the same layout (make top-buffer-classes), under the same name")
    args = parser.parse_args()

    buffer_lists = dict(item.split("=", 1) for item in args.buffers)
    columns = []
    repeater_columns = []
    for item in args.power:
        name, path = item.split("=", 1)
        if name not in buffer_lists:
            fail(f"no buffer list for {name}")
        classes = {}
        wire_class = {}
        with open(buffer_lists[name]) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                if row["step"] == "port buffers":
                    classes[row["buffer"]] = "port buffers"
                elif row["class"] in REPEATER_CLASSES:
                    classes[row["buffer"]] = "repeaters"
                    wire_class[row["buffer"]] = row["class"]
                else:
                    classes[row["buffer"]] = row["class"]
        power = collections.Counter()
        cells = collections.Counter()
        repeater_power = collections.Counter()
        repeater_cells = collections.Counter()
        found = set()
        with open(path) as text:
            for row in csv.DictReader(text, delimiter="\t"):
                if MACROS.match(row["cell"]):
                    continue
                total = float(row["total_w"])
                instance = row["instance"].replace("\\", "")
                if instance in classes:
                    kind = classes[instance]
                    found.add(instance)
                elif SPARE.match(instance):
                    kind = "spare cells"
                elif total == 0.0 and re.match(r"^(FILLER|TAPCELL|DECAP)", row["cell"]):
                    continue
                else:
                    kind = "logic and registers"
                power[kind] += total * 1000.0
                cells[kind] += 1
                if instance in wire_class:
                    repeater_power[wire_class[instance]] += total * 1000.0
                    repeater_cells[wire_class[instance]] += 1
        missing = set(classes) - found
        if missing:
            fail(f"{name}: {len(missing)} buffers of the list are not in the power run, such as {sorted(missing)[0]}")
        columns.append((name, power, cells))
        repeater_columns.append((name, repeater_power, repeater_cells))

    print_table(columns, ORDER, "all")
    # The repeaters by the wires that they drive
    print()
    print_table(repeater_columns, REPEATER_CLASSES, "all repeaters")


def print_table(columns, order, total_name):
    header = ["class"] + [f"{name} cells" for name, _, _ in columns] + [f"{name} mW" for name, _, _ in columns]
    if len(columns) == 2:
        header.append("change mW")
    lines = []
    for kind in order + [total_name]:
        if kind == total_name:
            counts = [sum(cells.values()) for _, _, cells in columns]
            values = [sum(power.values()) for _, power, _ in columns]
        else:
            counts = [cells[kind] for _, _, cells in columns]
            values = [power[kind] for _, power, _ in columns]
        line = [kind] + [f"{count:,}" for count in counts] + [f"{value:.2f}" for value in values]
        if len(columns) == 2:
            line.append(f"{values[1] - values[0]:+.2f}")
        lines.append(line)
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
