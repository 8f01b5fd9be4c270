#!/usr/bin/env python3
"""Hold a placed DEF of the tile or the top, and its flow's settings, to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

import pin_list

# Tile targets
# The specification's tile utilization, and how far a placed tile may be off it.
# The die is snapped to 0.432 x 2.16 um steps (up to 1 point) and the repair
# allowance is a forecast of what placement repair adds (1 to 2 points).
TARGET_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.03
TILE_ROUTING_LAYER = "M6"
TILE_POWER_PIN_LAYER = "M6"

# The specification's four chains per tile. A top chain takes up to five tile
# chains, so a spread of 2% of the tile mean (14 flops) adds at most about 2%
# to a top chain and leaves most of the top's 10% to its own stitching. The
# flow deals equal counts, so only a broken or lost flop moves a chain by more.
TILE_SCAN_CHAINS = 4
TILE_CHAIN_BALANCE = 0.02

# Top targets
# The specification asks for an outline of about 1.3 to 1. That is taken as any
# ratio that rounds to 1.3, because the die follows from the measured tile
# outline and the spine height and is never solved for the ratio itself.
TOP_ASPECT = 1.3
TOP_ASPECT_TOLERANCE = 0.05
TILE_COLUMNS = 8
PLAIN_CHANNEL_LIMIT = 12.0
TOP_ROUTING_LAYER = "M7"
TOP_POWER_LAYER = "M9"
# The specification's balance of the top's chains: the longest chain of a clock
# within about 10% of the mean of that clock's chains.
TOP_CHAIN_BALANCE = 0.10
LOCAL_COLUMN_BITS = 32

# Port edges of the top, first match wins
TOP_PIN_EDGES = (
    ("loc_*", "south"),
    ("west_*", "west"),
    ("east_*", "east"),
    ("ahb_*", "north"),
    ("clk", "north"),
    ("hclk", "north"),
    ("rst_n", "north"),
    ("hresetn", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
)

# Tile and bank orientation, indexed by 2 * upper row + east column of a pair
MACRO_ORIENTATIONS = ("R0", "MY", "MX", "R180")

# Only the reset synchronizers may use flops without scan at the top.
TOP_PLAIN_FLOPS = r".*reset_sync\..*"

PIN_EDGE_TOLERANCE = 0.5
PLACEMENT_TOLERANCE = 0.01
FAULTS_SHOWN = 10

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
SIDE_FLIPS = {
    "N": {},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south"},
}
SCAN_IN = re.compile(r"scan_in(\[\d+\])?")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?")


class ReadError(Exception):
    pass


class Settings(dict):
    def __missing__(self, key):
        raise ReadError(f"the setup has no {key}")


class Check:
    def __init__(self, name):
        self.name = name
        self.figure = ""
        self.faults = []
        self.details = []

    def fail(self, message):
        self.faults.append(message)


# Readers

def read_settings(path):
    """Plain `set NAME VALUE` lines of a setup.tcl; braces give a list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    settings = Settings()
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lefs(paths):
    """Macro sizes and pin shapes from LEF files or folders of them."""
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lef")))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise ReadError(f"cannot read {path}: no such file or folder")
    macros = {}
    for path in files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin and len(words) > 1:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "RECT" and pin:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d*)?", word)]
                pin["rects"].append(tuple(numbers[-4:]))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    if not macros:
        raise ReadError(f"no MACRO in {' '.join(paths)}")
    return macros


def sections(text, path):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ReadError(f"{path} has no {name} section")
        found[name] = match.group(1)
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not units or not die:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    units = float(units.group(1))
    corners = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    design["die"] = [min(xs), min(ys), max(xs), max(ys)]
    design["die_corners"] = 4 if len(corners) == 2 else len(corners)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    parts = sections(text, path)
    cells = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        cells[unescape(match.group(1))] = (match.group(2), location, place.group(4) if place else None)
    design["cells"] = cells

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        pins[unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\w+)", body)),
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    design["pins"] = pins

    # Connections come before the first attribute, and routing after it.
    nets = {}
    net_of = {}
    routed = set()
    for entry in parts["NETS"].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2)
        first = re.search(r"\s\+\s", body)
        connections, attributes = (body[:first.start()], body[first.start():]) if first else (body, "")
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for connection in nets[name]:
            net_of[connection] = name
        routed.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", attributes))
    design["nets"] = nets
    design["net_of"] = net_of
    design["net_layers"] = routed

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
    return design


# Geometry

def layer_number(name):
    return int(name.lstrip("M"))


def on_edge(location, die, edge):
    x, y = location
    x_min, y_min, x_max, y_max = die
    distance = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}[edge]
    return abs(distance) <= PIN_EDGE_TOLERANCE


def macro_box(location, orientation, size):
    x, y = location
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def signal_pin_sides(macro):
    """Edges of the macro, unplaced, that its signal pins touch."""
    width, height = macro["size"]
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x_low, y_low, x_high, y_high in pin["rects"]:
            if x_low <= PLACEMENT_TOLERANCE:
                sides.add("west")
            if x_high >= width - PLACEMENT_TOLERANCE:
                sides.add("east")
            if y_low <= PLACEMENT_TOLERANCE:
                sides.add("south")
            if y_high >= height - PLACEMENT_TOLERANCE:
                sides.add("north")
    return sides


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Scan chains
# A segment of a chain is a flop's name, or (macro, index) for one of the
# chains inside a hardened macro, index None where the macro has one chain.

def macro_chain(pin, base):
    """Index of a macro's scan pin (None for a plain one), or False for another pin."""
    match = re.fullmatch(rf"{base}(?:\[(\d+)\])?", pin)
    if not match:
        return False
    return int(match.group(1)) if match.group(1) is not None else None


def macro_pin(base, index):
    return base if index is None else f"{base}[{index}]"


def segment_instance(segment):
    return segment[0] if isinstance(segment, tuple) else segment


def segment_label(segment):
    if isinstance(segment, tuple):
        return segment[0] if segment[1] is None else f"{segment[0]} chain {segment[1]}"
    return segment


def scan_chains(design, pass_through):
    """Chains from every scan_in port, through scan flops and the macros in pass_through."""
    cells = design["cells"]
    nets = design["nets"]
    net_of = design["net_of"]
    flops = {name for name, (master, _, _) in cells.items() if master.startswith("SDFH")}
    faults = []

    # Repair may put buffers, delay cells or inverters between a scan output and
    # the next scan input.
    def scan_loads(net, seen_nets):
        loads = []
        ends = []
        for inst, pin in nets.get(net, []):
            master = cells.get(inst, ("",))[0]
            if inst == "PIN":
                if SCAN_OUT.fullmatch(pin):
                    ends.append(pin)
            elif pin == "SI" and inst in flops:
                loads.append(inst)
            elif master in pass_through and macro_chain(pin, pass_through[master][0]) is not False:
                loads.append((inst, macro_chain(pin, pass_through[master][0])))
            elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                after = net_of.get((inst, "Y"))
                if after and after not in seen_nets:
                    seen_nets.add(after)
                    more, more_ends = scan_loads(after, seen_nets)
                    loads += more
                    ends += more_ends
        return loads, ends

    starts = sorted(((pin, net) for net, connections in nets.items()
                     for inst, pin in connections if inst == "PIN" and SCAN_IN.fullmatch(pin)),
                    key=lambda item: port_order(item[0]))
    if not starts:
        faults.append("no scan_in port drives a net")
    chains = []
    chain_of = {}
    for port, net in starts:
        chain = {"start": port, "end": None, "segments": []}
        chains.append(chain)
        while True:
            loads, ends = scan_loads(net, {net})
            if len(loads) > 1:
                faults.append(f"scan net {net} feeds {len(loads)} scan inputs")
                break
            if not loads:
                chain["end"] = ends[0] if ends else None
                break
            segment = loads[0]
            if segment in chain_of:
                where = "loops" if chain_of[segment] == port else f"joins the chain from {chain_of[segment]}"
                faults.append(f"the chain from {port} {where} at {segment_label(segment)}")
                break
            chain_of[segment] = port
            chain["segments"].append(segment)
            inst = segment_instance(segment)
            master = cells[inst][0]
            output = macro_pin(pass_through[master][1], segment[1]) if master in pass_through else "QN"
            net = net_of.get((inst, output))
            if net is None:
                faults.append(f"scan segment {segment_label(segment)} drives nothing")
                break
    return chains, flops, faults


def clock_port(design, net, memo, depth=0):
    """The clock input port behind a clock net, through clock gates and buffers."""
    if net in memo:
        return memo[net]
    port = None
    connections = design["nets"].get(net, [])
    ports = [pin for inst, pin in connections if inst == "PIN"]
    if ports:
        port = ports[0]
    elif depth < 64:
        for inst, pin in connections:
            master = design["cells"].get(inst, ("",))[0]
            upstream = None
            if pin == "GCLK":
                upstream = design["net_of"].get((inst, "CLK"))
            elif pin == "Y" and master.startswith(("BUF", "INV")):
                upstream = design["net_of"].get((inst, "A"))
            if upstream:
                port = clock_port(design, upstream, memo, depth + 1)
                break
    memo[net] = port
    return port


def check_scan(check, design, settings, pass_through=None, plain_allowed=None, segment_length=None):
    pass_through = pass_through or {}
    cells = design["cells"]
    plain = sorted(name for name, (master, _, _) in cells.items()
                   if master.startswith("DFF") and not (plain_allowed and re.fullmatch(plain_allowed, name)))
    if plain:
        check.fail(f"{len(plain)} flops without scan, such as {plain[0]}")

    chains, flops, faults = scan_chains(design, pass_through)
    for fault in faults:
        check.fail(fault)
    macros = {name for name, (master, _, _) in cells.items() if master in pass_through}
    on_chain = {segment for chain in chains for segment in chain["segments"]}

    # Spare flops stay off the chains, so that an ECO which takes one into use
    # changes no chain that the test patterns were written for.
    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix)}
    for name in sorted(spares & on_chain)[:FAULTS_SHOWN]:
        check.fail(f"spare flop {name} is on a chain")
    flops -= spares
    missing = sorted(flops - on_chain)
    if missing:
        check.fail(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}")
    macro_segments = set()
    for name in macros:
        count = pass_through[cells[name][0]][3]
        macro_segments |= {(name, index) for index in range(count)} if count else {(name, None)}
    for segment in sorted(macro_segments - on_chain, key=lambda item: (item[0], item[1] or 0)):
        check.fail(f"{segment_label(segment)} is on no chain")

    # Ends and clock domains of each chain
    ends_apart = settings.get("scan_ends_apart", [])
    memo = {}
    lengths = []
    for chain in chains:
        start, segments = chain["start"], chain["segments"]
        if chain["end"] is None:
            check.fail(f"the chain from {start} does not end at a scan_out port")
        if segments and any(fnmatch.fnmatchcase(segment_label(segments[-1]), pattern) for pattern in ends_apart):
            check.fail(f"the chain from {start} ends on {segments[-1]}, a synchronizer's first stage")
        domains = set()
        for segment in segments:
            inst = segment_instance(segment)
            master = cells[inst][0]
            clock_pin = pass_through[master][2] if master in pass_through else "CLK"
            net = design["net_of"].get((inst, clock_pin))
            domain = clock_port(design, net, memo) if net else None
            if domain is None:
                check.fail(f"the clock of {segment_label(segment)} reaches no clock port")
            domains.add(domain)
        domains.discard(None)
        if len(domains) > 1:
            check.fail(f"the chain from {start} mixes the clocks {' and '.join(sorted(domains))}")
        own = sum(1 for segment in segments if segment in flops)
        inner = [segment for segment in segments if isinstance(segment, tuple)]
        length = None
        if segment_length is not None and all(index in segment_length for _, index in inner):
            length = own + sum(segment_length[index] for _, index in inner)
        clocks = "/".join(sorted(domains)) or "no clock"
        if len(domains) == 1:
            lengths.append((clocks, length))
        if pass_through:
            through = f", {len(inner)} tile chains" if inner else ""
            total = f", {length} flops" if length is not None else ""
            check.details.append(f"{start} to {chain['end'] or 'nowhere'} ({clocks}): "
                                 f"{own} top flops{through}{total}")

    flop_count = f"{len(flops & on_chain)} of {len(flops)}"
    if not pass_through:
        check_tile_chains(check, chains)
        plural = "s" if len(chains) != 1 else ""
        check.figure = f"{len(chains)} chain{plural}, {flop_count} flops"
        own_lengths = [len(chain["segments"]) for chain in chains]
        if own_lengths:
            check.figure += f", {min(own_lengths)} to {max(own_lengths)} flops each"
        return
    check.figure = (f"{len(chains)} chains hold {flop_count} top flops and "
                    f"{len(macro_segments & on_chain)} of {len(macro_segments)} tile chains")
    if spares:
        check.figure += f", {len(spares - on_chain)} of {len(spares)} spare flops off them"
    if segment_length is None:
        check.fail("the tile's chain lengths are unknown, since no placed tile DEF with whole chains was read")
        return

    # Balance among the chains of each clock
    by_clock = {}
    for domain, length in lengths:
        if length is None:
            check.fail(f"a chain of {domain} passes a tile chain that the tile DEF does not have")
            return
        by_clock.setdefault(domain, []).append(length)
    for domain, counts in sorted(by_clock.items()):
        mean = sum(counts) / len(counts)
        over = max(counts) / mean - 1
        check.figure += f", {domain} {len(counts)} x {min(counts)} to {max(counts)} flops ({100 * over:+.1f}%)"
        if over > TOP_CHAIN_BALANCE:
            check.fail(f"the longest {domain} chain of {max(counts)} flops is {100 * over:.1f}% over "
                       f"the mean of {mean:.0f}, above {100 * TOP_CHAIN_BALANCE:g}%")


def check_tile_chains(check, chains):
    """Chain i of a tile runs from scan_in[i] to scan_out[i], and the chains are balanced."""
    if len(chains) != TILE_SCAN_CHAINS:
        check.fail(f"{len(chains)} chains, the specification has {TILE_SCAN_CHAINS} per tile")
    for chain in chains:
        start, end = chain["start"], chain["end"]
        if end is not None and port_order(end)[1] != port_order(start)[1]:
            check.fail(f"the chain from {start} ends at {end}")
    lengths = [len(chain["segments"]) for chain in chains]
    if not lengths:
        return
    mean = sum(lengths) / len(lengths)
    spread = max(lengths) - min(lengths)
    if spread > TILE_CHAIN_BALANCE * mean:
        check.fail(f"chains of {min(lengths)} to {max(lengths)} flops differ by {spread}, "
                   f"above {100 * TILE_CHAIN_BALANCE:g}% of the mean of {mean:.0f}")


def tile_chain_lengths(path):
    """Flops on each chain of a placed tile by its index, or None where a chain is broken."""
    design = read_def(path)
    chains, _, faults = scan_chains(design, {})
    if faults or not chains or any(chain["end"] is None for chain in chains):
        return None
    lengths = {}
    for chain in chains:
        index = port_order(chain["start"])[1]
        lengths[None if index < 0 else index] = len(chain["segments"])
    return lengths


# Checks shared by both levels

def check_layers(check, design, settings, routing_limit, power_limit):
    for key in ("signal_layers", "clock_layers"):
        top = str(settings.get(key, "")).split("-")[-1]
        if not re.fullmatch(r"M\d+", top) or layer_number(top) > layer_number(routing_limit):
            check.fail(f"setup: {key} is {settings.get(key)!r}, above {routing_limit} or not set")
    for name, pin in sorted(design["pins"].items()):
        limit = power_limit if pin["use"] in ("POWER", "GROUND") else routing_limit
        for layer in pin["layers"]:
            if layer_number(layer) > layer_number(limit):
                check.fail(f"pin {name} is on {layer}, above {limit}")
    for layer in sorted(design["net_layers"], key=layer_number):
        if layer_number(layer) > layer_number(routing_limit):
            check.fail(f"signal wires on {layer}, above {routing_limit}")
    for layer in sorted(design["special_layers"], key=layer_number):
        if layer_number(layer) > layer_number(power_limit):
            check.fail(f"the power grid uses {layer}, above {power_limit}")
    grid = " ".join(sorted(design["special_layers"], key=layer_number)) or "none"
    check.figure = (f"signals {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, "
                    f"grid {grid}")


def check_taps(check, design, settings):
    distance = float(settings["tap_distance"])
    taps_by_row = {}
    for name, (master, location, _) in design["cells"].items():
        if master == settings["tap_cell"] and location:
            taps_by_row.setdefault(round(location[1], 3), []).append(location[0])
    check.figure = (f"{sum(len(x) for x in taps_by_row.values())} in {len(taps_by_row)} "
                    f"of {len(design['rows'])} rows")
    if not design["rows"]:
        check.fail("the DEF has no rows")
    for x, y, x_end in design["rows"]:
        taps = sorted(taps_by_row.get(round(y, 3), []))
        if not taps:
            check.fail(f"row at y {y:.2f} has no tap")
            continue
        gaps = [b - a for a, b in zip([x] + taps, taps + [x_end])]
        if max(gaps) > 2 * distance:
            check.fail(f"row at y {y:.2f} has {max(gaps):.1f} um without a tap")


# Tile checks

def check_utilization(check, design, macros, settings):
    if abs(float(settings["target_utilization"]) - TARGET_UTILIZATION) > 1e-9:
        check.fail(f"setup: target_utilization is {settings['target_utilization']}, "
                   f"the specification's is {TARGET_UTILIZATION}")
    missing = sorted({master for master, _, _ in design["cells"].values()
                      if not (master in macros and macros[master]["size"])})
    if missing:
        check.fail(f"cells without a LEF size: {', '.join(missing[:5])}")
        return
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master, _, _ in design["cells"].values())
    core = sum((x_end - x) * 0.27 for x, _, x_end in design["rows"])
    utilization = area / core
    check.figure = f"{100 * utilization:.1f}% ({area:.1f} of {core:.1f} um2)"
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        check.fail(f"utilization {100 * utilization:.1f}% is more than "
                   f"{100 * UTILIZATION_TOLERANCE:.0f} points off {100 * TARGET_UTILIZATION:.0f}%")


def check_tile_pins(check, design, settings):
    die = design["die"]
    bank_bottom = die[3] - float(settings["bank_height"])
    bank_pattern = settings["bank_pins"].replace("*", ".*")
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    north = east = 0
    for name, pin in sorted(signals.items()):
        if pin["location"] is None:
            check.fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        if re.fullmatch(bank_pattern + r"(\[\d+\])?", name):
            if not on_edge(pin["location"], die, "east") or not bank_bottom <= y <= die[3]:
                check.fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the east edge beside the bank")
            elif pin["layers"] != {settings["bank_layer"]}:
                check.fail(f"pin {name} is on {sorted(pin['layers'])}, not {settings['bank_layer']}")
            else:
                east += 1
        else:
            if not on_edge(pin["location"], die, "north"):
                check.fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the north edge")
            elif pin["layers"] != {settings["spine_layer"]}:
                check.fail(f"pin {name} is on {sorted(pin['layers'])}, not {settings['spine_layer']}")
            else:
                north += 1
    check.figure = f"{north} on the north edge, {east} on the east edge"
    if east == 0:
        check.fail("no SRAM read data pin on the east edge")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] != {TILE_POWER_PIN_LAYER}:
            check.fail(f"supply pin {name} is on {sorted(pin['layers'])}, not {TILE_POWER_PIN_LAYER}")


def pin_text(pin):
    layer, x1, y1, x2, y2, status = pin
    return f"{layer} ({x1} {y1}) ({x2} {y2}) {status}"


def check_pin_list(check, def_path, list_path):
    """Every signal pin of the DEF with the layer, rectangle and status of its row in the list."""
    if not list_path:
        raise ReadError("no pin list given (--pin-list)")
    # pin_list stops with SystemExit on a file that it cannot read.
    try:
        placed = pin_list.read_pins(def_path)
        listed = pin_list.read_list(list_path)
    except SystemExit as error:
        raise ReadError(str(error))
    missing, extra, moved = pin_list.compare(placed, listed)
    for name in moved:
        check.fail(f"pin {name} is {pin_text(placed[name])}, listed as {pin_text(listed[name])}")
    for name in missing:
        check.fail(f"pin {name} is listed but not in the DEF")
    for name in extra:
        check.fail(f"pin {name} is in the DEF but not listed")
    same = len(listed) - len(missing) - len(moved)
    check.figure = f"{same} of {len(listed)} signal pins as listed in {list_path}"


def tile_checks(design, macros, settings, def_path, list_path):
    return [
        ("utilization", lambda check: check_utilization(check, design, macros, settings)),
        ("pins", lambda check: check_tile_pins(check, design, settings)),
        ("pin list", lambda check: check_pin_list(check, def_path, list_path)),
        ("layers", lambda check: check_layers(check, design, settings, TILE_ROUTING_LAYER, TILE_ROUTING_LAYER)),
        ("scan", lambda check: check_scan(check, design, settings)),
        ("taps", lambda check: check_taps(check, design, settings)),
    ]


# Top checks

def indexed_macros(design, macros, master, count):
    """Instances of a master by the index in their names (g_tile[i]), with their placed boxes."""
    found = {}
    faults = []
    if master not in macros or not macros[master]["size"]:
        return found, [f"no LEF size for {master}"]
    for name, (cell_master, location, orientation) in sorted(design["cells"].items()):
        if cell_master != master:
            continue
        match = re.search(r"\[(\d+)\]", name)
        if not match or not 0 <= int(match.group(1)) < count:
            faults.append(f"{master} {name} has no index from 0 to {count - 1} in its name")
            continue
        index = int(match.group(1))
        if index in found:
            faults.append(f"{name} and {found[index]['name']} have the same index")
        elif location is None:
            faults.append(f"{name} is not placed")
        else:
            found[index] = {"name": name, "box": macro_box(location, orientation, macros[master]["size"]),
                            "def_orientation": orientation,
                            "orientation": DEF_ORIENTATIONS.get(orientation, orientation)}
    absent = [str(index) for index in range(count) if index not in found]
    if absent:
        faults.append(f"no {master} with index {', '.join(absent)}")
    return found, faults


def expected_orientation(index):
    column = index // 2
    return MACRO_ORIENTATIONS[2 * (index % 2) + column % 2]


def top_layout(design, macros, settings):
    count = 2 * TILE_COLUMNS
    tiles, tile_faults = indexed_macros(design, macros, settings["tile_master"], count)
    banks, bank_faults = indexed_macros(design, macros, settings["bank_master"], count)
    layout = {"tiles": tiles, "banks": banks, "tile_faults": tile_faults, "bank_faults": bank_faults}
    if not tile_faults:
        layout["lower_top"] = max(tiles[2 * column]["box"][3] for column in range(TILE_COLUMNS))
        layout["upper_bottom"] = min(tiles[2 * column + 1]["box"][1] for column in range(TILE_COLUMNS))
    return layout


def check_outline(check, design, aspect=TOP_ASPECT, tolerance=TOP_ASPECT_TOLERANCE):
    x_min, y_min, x_max, y_max = design["die"]
    width, height = x_max - x_min, y_max - y_min
    ratio = width / height
    check.figure = f"{width:.1f} x {height:.1f} um, {ratio:.2f} to 1"
    if design["die_corners"] != 4:
        check.fail(f"the die has {design['die_corners']} corners, not a rectangle")
    if width <= height:
        check.fail("the long side runs north to south")
    if abs(ratio - aspect) > tolerance + 1e-9:
        check.fail(f"aspect ratio {ratio:.2f} is outside {aspect - tolerance:.2f} "
                   f"to {aspect + tolerance:.2f}")


# West link pin names and their east partners, which the wide derivative
# places at exactly the same y and layer
LINK_PARTNER = re.compile(r"west_(data|tag)\[(\d+)\]|west_(valid|credit)")


def east_partner(name):
    match = LINK_PARTNER.fullmatch(name)
    if not match:
        return None
    if match.group(1):
        return f"east_{match.group(1)}[{match.group(2)}]"
    return f"east_{match.group(3)}"


def check_link_alignment(check, def_path, design):
    """Every west link pin and its east partner on the same layer and y, on opposite edges."""
    try:
        pins = pin_list.read_pins(def_path)
    except SystemExit as error:
        raise ReadError(str(error))
    die_x_max = None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(def_path).read(), re.M)
    if units:
        die_x_max = round(design["die"][2] * int(units.group(1)))
    west = sorted(name for name in pins if name.startswith("west_"))
    east = {name for name in pins if name.startswith("east_")}
    pairs = 0
    for name in west:
        partner = east_partner(name)
        if partner is None:
            check.fail(f"pin {name} is no link pin with an east partner")
            continue
        if partner not in pins:
            check.fail(f"pin {name} has no partner {partner}")
            continue
        east.discard(partner)
        w_layer, w_x1, w_y1, w_x2, w_y2, _ = pins[name]
        e_layer, e_x1, e_y1, e_x2, e_y2, _ = pins[partner]
        if w_layer != e_layer:
            check.fail(f"pin {partner} is on {e_layer}, {name} on {w_layer}")
        elif (w_y1, w_y2) != (e_y1, e_y2):
            check.fail(f"pin {partner} spans y {e_y1} to {e_y2}, {name} {w_y1} to {w_y2}")
        elif w_x1 != 0 or e_x2 != die_x_max:
            check.fail(f"pins {name} and {partner} do not stand on the west and east edges")
        else:
            pairs += 1
    for name in sorted(east):
        check.fail(f"pin {name} has no west partner")
    check.figure = f"{pairs} of {len(west)} west link pins with their east partner at the same y and layer"


def check_tiles(check, design, layout):
    tiles = layout["tiles"]
    for fault in layout["tile_faults"]:
        check.fail(fault)
    if layout["tile_faults"]:
        return
    tolerance = PLACEMENT_TOLERANCE
    x_min, y_min, x_max, y_max = design["die"]
    for row, name in ((0, "lower"), (1, "upper")):
        levels = sorted({round(tiles[2 * column + row]["box"][1], 3) for column in range(TILE_COLUMNS)})
        if levels[-1] - levels[0] > tolerance:
            check.fail(f"the {name} row is not level (y {levels[0]:.3f} to {levels[-1]:.3f})")
    spine = layout["upper_bottom"] - layout["lower_top"]
    if spine <= 0:
        check.fail(f"the rows overlap by {-spine:.2f} um, with no spine between them")

    for column in range(TILE_COLUMNS):
        lower, upper = tiles[2 * column], tiles[2 * column + 1]
        if abs(lower["box"][0] - upper["box"][0]) > tolerance:
            check.fail(f"tiles {2 * column} and {2 * column + 1} are not in one column "
                       f"(x {lower['box'][0]:.3f} and {upper['box'][0]:.3f})")
        if column + 1 < TILE_COLUMNS:
            for row in (0, 1):
                west, east = tiles[2 * column + row], tiles[2 * column + 2 + row]
                if east["box"][0] < west["box"][2] - tolerance:
                    check.fail(f"tile {2 * column + 2 + row} is not east of tile {2 * column + row}")

    for index, tile in sorted(tiles.items()):
        expected = expected_orientation(index)
        if tile["orientation"] != expected:
            check.fail(f"tile {index} ({tile['name']}) is {tile['orientation']}, not {expected}")
        box = tile["box"]
        if box[0] < x_min - tolerance or box[1] < y_min - tolerance or box[2] > x_max + tolerance \
                or box[3] > y_max + tolerance:
            check.fail(f"tile {index} reaches outside the die")
    check.figure = f"{len(tiles)} in two rows of {TILE_COLUMNS}, spine {spine:.1f} um high"


def check_banks(check, design, macros, settings, layout):
    tiles, banks = layout["tiles"], layout["banks"]
    for fault in layout["bank_faults"] + layout["tile_faults"]:
        check.fail(fault)
    if check.faults:
        return
    tolerance = PLACEMENT_TOLERANCE
    pin_sides = signal_pin_sides(macros[settings["bank_master"]])
    if len(pin_sides) != 1:
        check.fail(f"{settings['bank_master']} has signal pins on {len(pin_sides)} edges, not one")
        return
    pin_side = pin_sides.pop()

    for index, bank in sorted(banks.items()):
        column, upper = index // 2, index % 2
        pair = column - column % 2
        box, tile_box = bank["box"], tiles[index]["box"]
        west_box, east_box = tiles[2 * pair + upper]["box"], tiles[2 * pair + 2 + upper]["box"]
        if box[0] < west_box[2] - tolerance or box[2] > east_box[0] + tolerance:
            check.fail(f"bank {index} is not in the channel between tile columns {pair} and {pair + 1}")
        if box[1] < tile_box[1] - tolerance or box[3] > tile_box[3] + tolerance:
            check.fail(f"bank {index} is not level with the row of tile {index}")
        expected = expected_orientation(index)
        if bank["orientation"] != expected:
            check.fail(f"bank {index} ({bank['name']}) is {bank['orientation']}, not {expected}")
        flips = SIDE_FLIPS.get(bank["def_orientation"])
        placed_side = flips.get(pin_side, pin_side) if flips is not None else "rotated"
        if tile_box[2] <= box[0] + tolerance:
            toward = "west"
        elif tile_box[0] >= box[2] - tolerance:
            toward = "east"
        else:
            toward = None
        if toward is None:
            check.fail(f"bank {index} overlaps tile {index} in x, so its pins face no tile")
        elif placed_side != toward:
            check.fail(f"bank {index} has its pins on the {placed_side} edge, and tile {index} is to the {toward}")

    # Stacks: the bank of the west column of a pair stands against the spine.
    stacks = 0
    for pair in range(0, TILE_COLUMNS, 2):
        for upper in (0, 1):
            west, east = 2 * pair + upper, 2 * pair + 2 + upper
            near, far = banks[west]["box"], banks[east]["box"]
            stacked = far[1] >= near[3] - tolerance if upper else near[1] >= far[3] - tolerance
            if not stacked:
                check.fail(f"banks {west} and {east} are not stacked with bank {west} nearer the spine")
            else:
                stacks += 1
    check.figure = f"{len(banks)} in {TILE_COLUMNS // 2} channels, {stacks} stacks, pins toward their tiles"


def check_channels(check, layout):
    tiles = layout["tiles"]
    for fault in layout["tile_faults"]:
        check.fail(fault)
    if layout["tile_faults"]:
        return
    plain = []
    for column in range(TILE_COLUMNS - 1):
        width = max(tiles[2 * column + 2 + row]["box"][0] - tiles[2 * column + row]["box"][2] for row in (0, 1))
        kind = "bank" if column % 2 == 0 else "plain"
        check.details.append(f"columns {column} and {column + 1}: {kind}, {width:.2f} um")
        if kind == "plain":
            plain.append(width)
            if width > PLAIN_CHANNEL_LIMIT:
                check.fail(f"the plain channel between columns {column} and {column + 1} is {width:.2f} um wide, "
                           f"above {PLAIN_CHANNEL_LIMIT:g} um")
    widths = ", ".join(f"{width:.2f}" for width in plain)
    check.figure = f"plain channels {widths} um, at most {PLAIN_CHANNEL_LIMIT:g}"


def check_top_pins(check, design, settings):
    die = design["die"]
    layers = {"north": set(settings["north_south_layers"]), "south": set(settings["north_south_layers"]),
              "west": set(settings["edge_layers"]), "east": set(settings["edge_layers"])}
    counts = {edge: 0 for edge in ("south", "west", "east", "north")}
    columns = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        base = port_order(name)[0]
        edge = next((edge for pattern, edge in TOP_PIN_EDGES if fnmatch.fnmatchcase(base, pattern)), None)
        if edge is None:
            check.fail(f"pin {name} has no edge in the specification")
            continue
        if pin["location"] is None:
            check.fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        if not on_edge(pin["location"], die, edge):
            check.fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
            continue
        if not pin["layers"] <= layers[edge]:
            allowed = " or ".join(sorted(layers[edge]))
            check.fail(f"pin {name} is on {' '.join(sorted(pin['layers']))}, not {allowed}")
        counts[edge] += 1
        if base == "loc_data":
            columns.setdefault(port_order(name)[1] // LOCAL_COLUMN_BITS, []).append(x)

    # Local row columns in order along the south edge
    if not columns:
        check.fail("no loc_data pin")
    for column in range(1, max(columns, default=0) + 1):
        if column not in columns or column - 1 not in columns:
            check.fail(f"loc_data column {column} has no pin")
        elif min(columns[column]) <= max(columns[column - 1]):
            check.fail(f"loc_data column {column} is not east of column {column - 1}")
    check.figure = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    check.figure += f", loc_data columns 0 to {max(columns, default=0)} west to east"


def check_keepout(check, design, macros, settings, layout):
    halo = float(settings["macro_halo"])
    fixed = [item["box"] for item in list(layout["tiles"].values()) + list(layout["banks"].values())]
    reach = halo - PLACEMENT_TOLERANCE
    zones = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in fixed]
    masters = {settings["tile_master"], settings["bank_master"]}
    inside = []
    missing = set()
    for name, (master, location, orientation) in design["cells"].items():
        if master in masters or location is None:
            continue
        if master not in macros or not macros[master]["size"]:
            missing.add(master)
            continue
        x_low, y_low, x_high, y_high = macro_box(location, orientation, macros[master]["size"])
        if any(x_low < zone[2] and x_high > zone[0] and y_low < zone[3] and y_high > zone[1] for zone in zones):
            inside.append(name)
    if missing:
        check.fail(f"cells without a LEF size: {', '.join(sorted(missing)[:5])}")
    if inside:
        check.fail(f"{sorted(inside)[0]} is within {halo:g} um of a tile or bank")
    placed = sum(1 for master, location, _ in design["cells"].values() if master not in masters and location)
    check.figure = f"{len(inside)} of {placed} cells inside the {halo:g} um halo of {len(fixed)} macros"


def check_spine_taps(check, design, settings, layout):
    check_taps(check, design, settings)
    if layout["tile_faults"]:
        check.fail("the spine is unknown without the tiles")
        return
    spine = [row for row in design["rows"]
             if row[1] >= layout["lower_top"] - PLACEMENT_TOLERANCE
             and row[1] + float(settings["row_height"]) <= layout["upper_bottom"] + PLACEMENT_TOLERANCE]
    check.figure += f", {len(spine)} rows in the spine"
    if not spine:
        check.fail("no row in the spine")


def top_checks(design, macros, settings, tile_def, def_path=None, aspect=TOP_ASPECT,
               aspect_tolerance=TOP_ASPECT_TOLERANCE, aligned_links=False):
    layout = top_layout(design, macros, settings)
    pass_through = {settings["tile_master"]: ("scan_in", "scan_out", "clk", TILE_SCAN_CHAINS)}

    def scan(check):
        lengths = None
        if tile_def and os.path.exists(tile_def):
            lengths = tile_chain_lengths(tile_def)
        check_scan(check, design, settings, pass_through, TOP_PLAIN_FLOPS, lengths)

    return [
        ("outline", lambda check: check_outline(check, design, aspect, aspect_tolerance)),
        ("tiles", lambda check: check_tiles(check, design, layout)),
        ("banks", lambda check: check_banks(check, design, macros, settings, layout)),
        ("channels", lambda check: check_channels(check, layout)),
        ("pins", lambda check: check_top_pins(check, design, settings)),
        ("layers", lambda check: check_layers(check, design, settings, TOP_ROUTING_LAYER, TOP_POWER_LAYER)),
        ("keep-out", lambda check: check_keepout(check, design, macros, settings, layout)),
        ("scan", scan),
        ("taps", lambda check: check_spine_taps(check, design, settings, layout)),
    ] + ([("link alignment", lambda check: check_link_alignment(check, def_path, design))] if aligned_links else [])


def run(checks):
    failed = 0
    for name, function in checks:
        check = Check(name)
        # A check that cannot run fails, a missing setting or file included.
        try:
            function(check)
        except ReadError as error:
            check.fail(str(error))
        except Exception as error:
            check.fail(f"could not run: {type(error).__name__}: {error}")
        status = "FAIL" if check.faults else "PASS"
        print(f"{status} {name}: {check.figure}" if check.figure else f"{status} {name}")
        for line in check.details:
            print(f"    {line}")
        for fault in check.faults[:FAULTS_SHOWN]:
            print(f"    FAIL: {fault}")
        if len(check.faults) > FAULTS_SHOWN:
            print(f"    FAIL: {len(check.faults) - FAULTS_SHOWN} more like these")
        failed += bool(check.faults)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", required=True, action="append", help="LEF file or folder of LEFs, repeatable")
    parser.add_argument("--tile-def", help="placed tile DEF, which gives the tile's chain length at the top")
    parser.add_argument("--pin-list", help="the tile's pin list (scripts/pin_list.py), which every signal pin must match")
    parser.add_argument("--aspect", type=float, default=TOP_ASPECT, help="the top's target aspect ratio")
    parser.add_argument("--aspect-tolerance", type=float, default=TOP_ASPECT_TOLERANCE)
    parser.add_argument("--aligned-links", action="store_true",
                        help="hold every east link pin to the y and layer of its west partner (wide derivative)")
    args = parser.parse_args()

    try:
        settings = read_settings(args.setup)
        design = read_def(args.def_file)
        macros = read_lefs(args.lef)
        if args.level == "tile":
            checks = tile_checks(design, macros, settings, args.def_file, args.pin_list)
        else:
            checks = top_checks(design, macros, settings, args.tile_def, args.def_file, args.aspect,
                                args.aspect_tolerance, args.aligned_links)
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("floorplan check: failed")
        return 1
    failed = run(checks)
    print(f"floorplan check: {'failed' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
