#!/usr/bin/env python3
"""Check the hand-off views of each level and list them with their checksums."""

import argparse
import hashlib
import os
import re
import sys

SUFFIXES = (".gds", ".lef", ".v", ".lvs.v", "_SS.spef", "_FF.spef", "_SS.lib", "_FF.lib",
            ".func.sdc", ".shift.sdc")


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


def verilog_ports(text, module):
    """Port names of a module, with buses expanded to their bits."""
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(module), text, re.S)
    if not match:
        return None
    names = {name.strip().lstrip("\\") for name in match.group(1).split(",")}
    ports = set()
    for direction, width, rest in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                             match.group(2), re.M):
        for name in (part.strip() for part in rest.split(",")):
            if name not in names:
                continue
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def check_lef(text, level, ports, layers):
    problems = []
    if not re.search(r"^MACRO %s\s*$" % re.escape(level), text, re.M):
        problems.append(f"no MACRO {level}")
    pins = dict(re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S))
    signal = {name for name, body in pins.items() if "USE POWER" not in body and "USE GROUND" not in body}
    if ports is not None and signal != ports:
        missing = sorted(ports - signal)
        extra = sorted(signal - ports)
        problems.append(f"pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")
    for use in ("POWER", "GROUND"):
        if not any(f"USE {use}" in body for body in pins.values()):
            problems.append(f"no pin of USE {use}")
    for name, body in pins.items():
        if not re.search(r"^\s*LAYER \S+", body, re.M):
            problems.append(f"pin {name} has no shape on a layer")
            break
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in layers if layer not in blocked]
    if missing:
        problems.append(f"no obstruction on {', '.join(missing)}")
    return problems


def check_liberty(text, level, clocks):
    problems = []
    if not re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(level), text):
        problems.append(f"no cell {level}")
    for clock in clocks:
        match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\bbus\s*\(|\Z)' % re.escape(clock),
                          text, re.S)
        if not match or not re.search(r"\bclock\s*:\s*true\b", match.group(1)):
            problems.append(f"no clock pin {clock}")
    return problems


def routed_layers(setup):
    """Metal layers that a level routes, M1 up to the top of its signal layers."""
    match = re.search(r"^set signal_layers M\d+-M(\d+)\s*$", setup, re.M)
    if not match:
        return None
    return [f"M{index}" for index in range(1, int(match.group(1)) + 1)]


def check_level(root, level, setup_dir):
    problems = []
    folder = os.path.join(root, level)
    paths = {suffix: os.path.join(folder, level + suffix) for suffix in SUFFIXES}
    for path in paths.values():
        if not os.path.isfile(path):
            problems.append(f"{path}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{path}: empty")
    if problems:
        return problems

    netlist = read_text(paths[".v"])
    ports = verilog_ports(netlist, level)
    if not ports:
        problems.append(f"{paths['.v']}: no module {level} with ports")
    if re.search(r"^\s*(FILLER|TAPCELL)\w*\s", netlist, re.M):
        problems.append(f"{paths['.v']}: holds physical cells")
    lvs = read_text(paths[".lvs.v"])
    lvs_ports = verilog_ports(lvs, level)
    if not lvs_ports or not {"VDD", "VSS"} <= lvs_ports:
        problems.append(f"{paths['.lvs.v']}: module {level} has no supply ports")
    for cell in ("FILLER", "TAPCELL"):
        if not re.search(r"^\s*%s\w*\s" % cell, lvs, re.M):
            problems.append(f"{paths['.lvs.v']}: no {cell} cells")

    setup_path = os.path.join(setup_dir, level, "setup.tcl")
    layers = routed_layers(read_text(setup_path)) if os.path.isfile(setup_path) else None
    if layers is None:
        problems.append(f"{setup_path}: no signal_layers setting to check the obstructions against")
        layers = []
    problems += [f"{paths['.lef']}: {problem}" for problem in check_lef(read_text(paths[".lef"]), level, ports, layers)]

    clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", read_text(paths[".func.sdc"]), re.M)
    if not clocks:
        problems.append(f"{paths['.func.sdc']}: no clock on a port")
    for corner in ("SS", "FF"):
        path = paths[f"_{corner}.lib"]
        problems += [f"{path}: {problem}" for problem in check_liberty(read_text(path), level, clocks)]
        path = paths[f"_{corner}.spef"]
        with open(path, encoding="utf-8", errors="replace") as stream:
            head = stream.read(4096)
        if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
            problems.append(f"{path}: no SPEF header of {level}")
        elif "*D_NET" not in read_text(path):
            problems.append(f"{path}: no nets")

    for mode in ("func", "shift"):
        path = paths[f".{mode}.sdc"]
        text = read_text(path)
        if not text.startswith("# Generated by"):
            problems.append(f"{path}: no line naming its source")
        if re.search(r"^\s*source\b|::env", text, re.M):
            problems.append(f"{path}: still reads other files")

    with open(paths[".gds"], "rb") as stream:
        layout = stream.read()
    if not layout.startswith(b"\x00\x06\x00\x02"):
        problems.append(f"{paths['.gds']}: no GDS header record")
    elif level.encode() not in layout:
        problems.append(f"{paths['.gds']}: no structure {level}")
    return problems


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--extra", action="append", default=[], help="another file, relative to the root")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--setup-dir", default="flow", help="folder of each level's setup.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", args.commit):
        sys.exit(f"manifest: '{args.commit}' is not a commit")
    problems = []
    expected = set()
    for level in args.level:
        problems += check_level(args.root, level, args.setup_dir)
        expected.update(os.path.join(level, level + suffix) for suffix in SUFFIXES)
    for name in args.extra:
        path = os.path.join(args.root, name)
        expected.add(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path}: missing or empty")

    # Nothing else may stand in the folder.
    output = os.path.relpath(os.path.abspath(args.output), os.path.abspath(args.root))
    for folder, _, files in os.walk(args.root):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), args.root)
            if relative not in expected and relative != output:
                problems.append(f"{os.path.join(args.root, relative)}: not a hand-off view")

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        if os.path.exists(args.output):
            os.remove(args.output)
        sys.exit(f"handoff: {len(problems)} problems, no manifest written")

    rows = ["file\tbytes\tsha256\tcommit"]
    for name in sorted(expected):
        path = os.path.join(args.root, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{args.commit}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"handoff: {len(expected)} views checked, listed in {args.output}")


if __name__ == "__main__":
    main()
