#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files, cell by cell, with the masks that differ."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to the kit's names, from the technology file's layer map."""
    names = {}
    with open(technology) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def shapes_of(cell, index):
    """The cell's own shapes on one layer, as a multiset of their texts."""
    return Counter(str(shape) for shape in cell.shapes(index).each())


def instances_of(layout, cell):
    """The cell's instances, as a multiset of child name and placement."""
    return Counter(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
                   for instance in cell.each_inst())


def drawn_layers(layout, cell):
    """Layers on which a cell or any cell below it has a shape."""
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file, for layer names")
    parser.add_argument("--allowed", help="layer names that may differ, comma separated; any other fails")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.technology)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts

    infos = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = None
    cells = sorted({cell.name for layout in layouts for cell in layout.each_cell()})

    changed = Counter()
    added = Counter()
    removed = Counter()
    cells_changed = {}
    placement = []
    for name in cells:
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        if cell_before is None or cell_after is None:
            placement.append(f"cell {name} only in {'the second' if cell_before is None else 'the first'} file")
            continue
        instances_before = instances_of(before, cell_before)
        instances_after = instances_of(after, cell_after)
        if instances_before != instances_after:
            gone = instances_before - instances_after
            new = instances_after - instances_before
            placement.append(f"cell {name}: {sum(gone.values())} instances gone, {sum(new.values())} new")
            # An instance that comes or goes changes every layer that its cell draws on
            for difference, counter in ((gone, removed), (new, added)):
                for text, count in difference.items():
                    child_name = text.split()[0]
                    layout = before if difference is gone else after
                    for key in drawn_layers(layout, layout.cell(child_name)):
                        counter[key] += count
                        if name not in cells_changed.setdefault(key, []):
                            cells_changed[key].append(name)
                            changed[key] += 1
        for key in infos:
            index_before = before.find_layer(*key)
            index_after = after.find_layer(*key)
            shapes_before = shapes_of(cell_before, index_before) if index_before is not None else Counter()
            shapes_after = shapes_of(cell_after, index_after) if index_after is not None else Counter()
            if shapes_before != shapes_after:
                gone = sum((shapes_before - shapes_after).values())
                new = sum((shapes_after - shapes_before).values())
                removed[key] += gone
                added[key] += new
                if name not in cells_changed.setdefault(key, []):
                    cells_changed[key].append(name)
                    changed[key] += 1

    rows = ["# layers of two GDS files that differ, cell by cell, counting the shapes and the instances"
            " that draw on each; written by scripts/gds_layers.py",
            "layer\tname\tcells\tremoved\tadded"]
    for key in sorted(changed):
        name = names.get(key, "")
        rows.append(f"{key[0]}/{key[1]}\t{name}\t{changed[key]}\t{removed[key]}\t{added[key]}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
        for line in placement:
            stream.write(f"# {line}\n")
    print("\n".join(rows))
    for line in placement:
        print(f"placement: {line}")
    print(f"gds layers: {len(changed)} of {len(infos)} layers differ, {len(placement)} cells differ in their instances")
    if args.allowed is not None:
        allowed = set(args.allowed.split(","))
        outside = [names.get(key, f"{key[0]}/{key[1]}") for key in sorted(changed)
                   if names.get(key) not in allowed]
        if outside:
            print(f"gds layers: failed, {', '.join(outside)} differ beyond {args.allowed}")
            return 1
        print(f"gds layers: passed, only {args.allowed} may differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
