#!/usr/bin/env python3
"""Table of the tile's port arcs: its Liberty in the top against flat timing."""

import csv
import os
import sys


def read_rows(path):
    with open(path) as stream:
        return {row["arc"]: row for row in csv.DictReader(stream, delimiter="\t")}


def main():
    folder = sys.argv[1]
    print("arc\tcorner\tliberty_arc_ps\tliberty_slack_ps\tflat_slack_ps\tflat_minus_liberty_ps\tregister_in_tile")
    for corner in ("SS", "FF"):
        liberty = read_rows(os.path.join(folder, f"liberty.{corner}.tsv"))
        flat = read_rows(os.path.join(folder, f"flat.{corner}.tsv"))
        if set(liberty) != set(flat) or not liberty:
            sys.exit(f"{corner}: the two views list different arcs")
        for arc, row in liberty.items():
            flat_slack = float(flat[arc]["slack_ps"])
            difference = flat_slack - float(row["slack_ps"])
            # An input arc ends at a register inside the tile, an output arc starts at one.
            inner = flat[arc]["endpoint"] if arc.endswith(("setup", "hold")) else flat[arc]["startpoint"]
            print(f"{arc}\t{corner}\t{row['arc_ps']}\t{row['slack_ps']}\t{flat_slack:.1f}\t{difference:+.1f}\t{inner}")


if __name__ == "__main__":
    main()
