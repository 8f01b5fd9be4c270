#!/usr/bin/env python3
"""Pin tables of the tile and the top by side and layer, from the tile's LEF and the top's final DEF."""

import argparse
import re
import sys
from collections import defaultdict

from report_rst import SourceError, checkout_commit, literal, table

SIDES = ("north", "east", "south", "west", "inside")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
# Pin to die edge, in um, within which a shape counts as on that edge
EDGE_TOLERANCE = 0.001


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


def read_lef(path):
    """Outline (width, height) and {pin: (direction, [(layer, x1, y1, x2, y2)])} of the one macro."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction:
            in_obstruction = words[0] != "END"
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", []]
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin][0] = DIRECTIONS.get(words[1].rstrip(";"), words[1])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
            except ValueError:
                raise ReadError(f"{path}:{number}: a RECT that does not parse")
            pins[pin][1].append((layer, x1, y1, x2, y2))
        elif words[0] in ("POLYGON", "VIA"):
            raise ReadError(f"{path}:{number}: pin {pin} has a {words[0]}, which this table does not take")
    if size is None or not pins:
        raise ReadError(f"{path} holds no macro with pins")
    empty = [name for name, (_, shapes) in pins.items() if not shapes]
    if empty:
        raise ReadError(f"{path}: pins without a shape, first {empty[0]}")
    return size, {name: tuple(value) for name, value in pins.items()}


def point(words, index):
    """Point ( x y ) at words[index] and the index after it."""
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError(f"no point at {' '.join(words[index:index + 4])}")
    return (float(words[index + 1]), float(words[index + 2])), index + 4


def place(shape, origin, orientation):
    (x1, y1), (x2, y2) = shape
    x, y = origin
    signs = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(orientation)
    if signs is None:
        raise ValueError(f"orientation {orientation}")
    xs = sorted((x + signs[0] * x1, x + signs[0] * x2))
    ys = sorted((y + signs[1] * y1, y + signs[1] * y2))
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path):
    """Die (x1, y1, x2, y2) and {pin: (direction, [(layer, x1, y1, x2, y2)])} in um."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f"{path} lacks its units, a rectangular die area or the pins section")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError(f"{path}: a pin statement that does not parse: {statement.strip()[:80]}")
        name = words[1]
        direction = ""
        ports = []
        try:
            index = 2
            while index < len(words):
                word = words[index]
                if word == "DIRECTION":
                    direction = DIRECTIONS.get(words[index + 1], words[index + 1])
                    index += 2
                elif word == "PORT" or (word == "LAYER" and not ports):
                    ports.append([[], None])
                    index += 1 if word == "PORT" else 0
                elif word == "LAYER":
                    layer = words[index + 1]
                    index += 2
                    while words[index] != "(":
                        index += 1
                    low, index = point(words, index)
                    high, index = point(words, index)
                    ports[-1][0].append((layer, (low, high)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin, index = point(words, index + 1)
                    ports[-1][1] = (origin, words[index])
                    index += 1
                elif word in ("POLYGON", "VIA"):
                    raise ValueError(f"a {word}, which this table does not take")
                else:
                    index += 1
            shapes = []
            for port_shapes, location in ports:
                if location is None:
                    raise ValueError("a port that is not placed")
                for layer, shape in port_shapes:
                    box = place(shape, location[0], location[1])
                    shapes.append((layer,) + tuple(value / scale for value in box))
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}: pin {name}: {error}")
        if not shapes:
            raise ReadError(f"{path}: pin {name} has no shape")
        pins[name] = (direction, shapes)
    if len(pins) != int(section.group(1)):
        raise ReadError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return die_box, pins


def side_of(shape, box):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = box
    touched = [side for side, touches in (
        ("north", y2 >= top - EDGE_TOLERANCE), ("east", x2 >= right - EDGE_TOLERANCE),
        ("south", y1 <= bottom + EDGE_TOLERANCE), ("west", x1 <= left + EDGE_TOLERANCE)) if touches]
    if len(touched) > 1:
        raise ReadError(f"a pin shape at ({x1}, {y1}) touches the {' and '.join(touched)} edges")
    return touched[0] if touched else "inside"


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def rows_of(box, pins):
    """One row per port, side and layer, in order around the outline."""
    groups = defaultdict(lambda: {"pins": set(), "shapes": 0, "along": []})
    for pin, (direction, shapes) in pins.items():
        for shape in shapes:
            side = side_of(shape, box)
            group = groups[(port_name(pin), direction, side, shape[0])]
            group["pins"].add(pin)
            group["shapes"] += 1
            centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
            group["along"].append(centre[0] if side in ("north", "south") else centre[1])
    rows = []
    for (port, direction, side, layer), group in groups.items():
        low, high = min(group["along"]), max(group["along"])
        axis = "x" if side in ("north", "south") else "y"
        if side == "inside":
            along = f"{group['shapes']} shapes"
        elif low == high:
            along = f"{axis} {low:.3f}"
        else:
            along = f"{axis} {low:.3f} to {high:.3f}"
        rows.append(((SIDES.index(side), low, port),
                     [literal(port), direction, f"{len(group['pins'])}", side, layer, along]))
    return [row for _, row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--command", required=True, help="make command that runs the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        (width, height), tile_pins = read_lef(args.tile_lef)
        die, top_pins = read_def(args.top_def)
        tile_rows = rows_of((0.0, 0.0, width, height), tile_pins)
        top_rows = rows_of(die, top_pins)
        commit = checkout_commit()
    except (ReadError, SourceError) as error:
        print(f"FAIL: {error}")
        print("pin table: failed")
        return 1

    headings = ["port", "dir", "pins", "side", "layer", "along the side (um)"]
    lines = [
        f"These tables are generated by ``scripts/pin_table.py``, run by ``{args.command}``",
        f"at commit {commit}, from the tile's abstract LEF and the top's final DEF.",
        "Positions are pin centres from the lower left corner of the outline.",
        "",
        f"``psr_tile``, {width:.3f} x {height:.3f} um, in its own frame (R0):",
        "",
    ]
    lines += table(headings, tile_rows)
    lines += [f"``psr_top``, {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um:", ""]
    lines += table(headings, top_rows)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"pin table: {len(tile_pins)} tile pins and {len(top_pins)} top pins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
