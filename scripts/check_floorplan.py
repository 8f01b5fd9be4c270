#!/usr/bin/env python3
"""Hold a placed tile DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# The specification's tile utilization, and how far a placed tile may be off it.
# The die is snapped to 0.432 x 2.16 um steps (up to 1 point) and the repair
# allowance is a forecast of what placement repair adds (1 to 2 points).
TARGET_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.03
TOP_ROUTING_LAYER = "M6"
POWER_PIN_LAYER = "M6"


def read_settings(path):
    """Plain `set NAME VALUE` lines of a setup.tcl; braces give a list."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_cell_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    parts = sections(text)
    cells = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        cells[unescape(match.group(1))] = (match.group(2), location)
    design["cells"] = cells

    pins = {}
    for entry in parts["PINS"].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        use = re.search(r"\+ USE (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins[unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\w+)", body)),
            "location": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    design["pins"] = pins

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            nets[unescape(match.group(1))] = [
                (unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1))) if special else set()
    return design


def layer_number(name):
    return int(name.lstrip("M"))


def check_utilization(design, sizes, settings, faults):
    if abs(float(settings["target_utilization"]) - TARGET_UTILIZATION) > 1e-9:
        faults.append(f"setup: target_utilization is {settings['target_utilization']}, "
                      f"the specification's is {TARGET_UTILIZATION}")
    missing = sorted({master for master, _ in design["cells"].values() if master not in sizes})
    if missing:
        faults.append(f"cells without a LEF size: {', '.join(missing[:5])}")
        return
    area = sum(sizes[master] for master, _ in design["cells"].values())
    core = sum((x_end - x) * 0.27 for x, _, x_end in design["rows"])
    utilization = area / core
    print(f"utilization {100 * utilization:.1f}% ({area:.1f} of {core:.1f} um2)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is more than "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points off {100 * TARGET_UTILIZATION:.0f}%")


def check_pins(design, settings, faults):
    x_min, y_min, x_max, y_max = design["die"]
    bank_bottom = y_max - float(settings["bank_height"])
    bank_pattern = settings["bank_pins"].replace("*", ".*")
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    north = east = 0
    for name, pin in sorted(signals.items()):
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        if re.fullmatch(bank_pattern + r"(\[\d+\])?", name):
            if abs(x - x_max) > 0.5 or not bank_bottom <= y <= y_max:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the east edge beside the bank")
            elif pin["layers"] != {settings["bank_layer"]}:
                faults.append(f"pin {name} is on {sorted(pin['layers'])}, not {settings['bank_layer']}")
            else:
                east += 1
        else:
            if abs(y - y_max) > 0.5:
                faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the north edge")
            elif pin["layers"] != {settings["spine_layer"]}:
                faults.append(f"pin {name} is on {sorted(pin['layers'])}, not {settings['spine_layer']}")
            else:
                north += 1
    print(f"pins: {north} on the north edge, {east} on the east edge")
    if east == 0:
        faults.append("no SRAM read data pin on the east edge")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] != {POWER_PIN_LAYER}:
            faults.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {POWER_PIN_LAYER}")


def check_layers(design, settings, faults):
    limit = layer_number(TOP_ROUTING_LAYER)
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        if not top.startswith("M") or layer_number(top) > limit:
            faults.append(f"setup: {key} is {settings.get(key)!r}, above {TOP_ROUTING_LAYER} or not set")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_number(layer) > limit:
                faults.append(f"pin {name} is on {layer}, above {TOP_ROUTING_LAYER}")
    for layer in design["special_layers"]:
        if layer_number(layer) > limit:
            faults.append(f"the power grid uses {layer}, above {TOP_ROUTING_LAYER}")


def check_scan(design, faults):
    cells = design["cells"]
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    plain = sorted(name for name, (master, _) in cells.items() if master.startswith("DFF"))
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # Repair may put buffers or inverters between a flop and the next scan input.
    outputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("QN", "Y"):
                outputs[inst] = net

    def scan_loads(net, seen_nets):
        loads = []
        ends = False
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == "scan_out":
                ends = True
            elif pin == "SI" and inst in flops:
                loads.append(inst)
            elif pin == "A" and cells.get(inst, ("",))[0].startswith(("BUF", "INV")):
                after = outputs.get(inst)
                if after and after not in seen_nets:
                    seen_nets.add(after)
                    more, more_ends = scan_loads(after, seen_nets)
                    loads += more
                    ends = ends or more_ends
        return loads, ends

    start = next((net for net, pins in design["nets"].items() if ("PIN", "scan_in") in pins), None)
    if start is None:
        faults.append("scan_in drives no net")
        return
    chain = []
    seen = set()
    net = start
    while True:
        loads, ends_at_port = scan_loads(net, {net})
        if len(loads) > 1:
            faults.append(f"scan net {net} feeds {len(loads)} scan inputs")
            return
        if not loads:
            break
        flop = loads[0]
        if flop in seen:
            faults.append(f"the scan chain loops at {flop}")
            return
        seen.add(flop)
        chain.append(flop)
        net = outputs.get(flop)
        if net is None:
            faults.append(f"scan flop {flop} drives nothing")
            return
    print(f"scan chain: {len(chain)} of {len(flops)} flops, from scan_in"
          f"{' to scan_out' if ends_at_port else ''}")
    if not ends_at_port:
        faults.append("the scan chain does not end at scan_out")
    if len(chain) != len(flops):
        faults.append(f"the scan chain holds {len(chain)} of {len(flops)} flops")


def check_taps(design, settings, faults):
    distance = float(settings["tap_distance"])
    taps_by_row = {}
    for name, (master, location) in design["cells"].items():
        if master == settings["tap_cell"] and location:
            taps_by_row.setdefault(round(location[1], 3), []).append(location[0])
    print(f"taps: {sum(len(x) for x in taps_by_row.values())} in {len(taps_by_row)} of {len(design['rows'])} rows")
    for x, y, x_end in design["rows"]:
        taps = sorted(taps_by_row.get(round(y, 3), []))
        if not taps:
            faults.append(f"row at y {y:.2f} has no tap")
            continue
        gaps = [b - a for a, b in zip([x] + taps, taps + [x_end])]
        if max(gaps) > 2 * distance:
            faults.append(f"row at y {y:.2f} has {max(gaps):.1f} um without a tap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", required=True, help="folder of the cell LEFs")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    design = read_def(args.def_file)
    sizes = read_cell_sizes(args.lef)
    faults = []
    check_utilization(design, sizes, settings, faults)
    check_pins(design, settings, faults)
    check_layers(design, settings, faults)
    check_scan(design, faults)
    check_taps(design, settings, faults)
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check:", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
