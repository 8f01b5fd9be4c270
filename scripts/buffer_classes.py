"""Buffers and delay cells that the layout added to a level after synthesis, by class and by step."""

import argparse
import collections
import gzip
import math
import re
import sys

import odb

BUFFER_MASTER = re.compile(r"^(BUFx|HB\d)")
INVERTER_MASTER = re.compile(r"^INVx")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
CLOCK_PINS = {"CLK", "clk", "hclk", "rclk", "wclk"}
CLOCK_PORTS = {"clk", "hclk"}
SCAN_PINS = {"SI", "SE"}
SPARE_NAME = re.compile(r"^spare_")

# Adding step by name prefix, as the router names what each step inserts
STEPS = [
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("placement and setup repair", re.compile(r"^(rebuffer|split)\d")),
    ("slew, load and length repair", re.compile(r"^(load_slew|max_length|wire)\d")),
    ("hold repair", re.compile(r"^(hold|port_hold|scan_hold)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clk_)")),
]

CLASSES = [
    "hold, input ports",
    "hold, elsewhere",
    "west bus",
    "east bus",
    "local port wires",
    "scale, tag, stall and control fan-out",
    "rest",
    "clock tree",
]
REPEATER_CLASSES = CLASSES[2:7]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in that order")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--liberty", action="append", required=True, help="buffer libraries of the slow corner")
    parser.add_argument("--rc", required=True, help="Tcl file of set_layer_rc values")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of an earlier stage, in flow order, to date each buffer")
    parser.add_argument("--rest-groups", type=int, default=6)
    parser.add_argument("--command", default="", help="command line named in the table's heading")
    parser.add_argument("--list", help="also write every buffer with its class, step and stage to this file")
    parser.add_argument("--pending", help="open items list whose buffers:LEVEL:CLASS rows excuse a class over its limit")
    parser.add_argument("--level", default="psr_top", help="level name of the pending rows")
    parser.add_argument("--limits", default="", metavar="CLASS=COUNT;...",
                        help="fail if a class, or 'repeaters' (the non-port buffers of the wire classes), "
                             "has more buffers than COUNT")
    parser.add_argument("-o", "--out", required=True)
    return parser.parse_args()


def fail(message):
    print(f"buffer_classes: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def bus_name(name):
    return re.sub(r"\[\d+\]", "", plain(name))


# Synthesized instances
def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                names.add(plain(match.group(2)))
    if not names:
        fail(f"{path}: no instance found")
    return names


def def_components(path):
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(plain(match.group(1)))
    fail(f"{path}: no COMPONENTS section")


# Liberty tables of the buffers
def liberty_cells(paths):
    cells = {}
    limit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
        if match:
            limit = float(match.group(1)) if limit is None else min(limit, float(match.group(1)))
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if not BUFFER_MASTER.match(match.group(1)):
                continue
            body = text[match.end():block_end(text, match.end())]
            cells[match.group(1)] = buffer_tables(match.group(1), body)
    if limit is None:
        fail("no default_max_transition in the Liberty files")
    return cells, limit


def block_end(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            fail("unbalanced braces in a Liberty file")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position - 1


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def buffer_tables(name, body):
    capacitance = None
    tables = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin = body[match.end():block_end(body, match.end())]
        if re.search(r"direction\s*:\s*input", pin):
            capacitance = numbers(re.search(r"\n\s*capacitance\s*:\s*([^;]+);", pin).group(1))[0]
        for kind in ("rise_transition", "fall_transition"):
            for table in re.finditer(kind + r"\s*\([^)]*\)\s*\{", pin):
                content = pin[table.end():block_end(pin, table.end())]
                slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", content).group(1))
                loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", content).group(1))
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", content, re.S).group(1))
                if len(values) != len(slews) * len(loads):
                    fail(f"{name}: a transition table of unexpected size")
                tables.append((slews, loads, values))
    if capacitance is None or not tables:
        fail(f"{name}: no input capacitance or output transition in the Liberty files")
    return capacitance, tables


def table_value(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_share = bracket(slews, slew)
    column, column_share = bracket(loads, load)
    width = len(loads)

    def at(i, j):
        return values[i * width + j]

    low = at(row, column) + (at(row, column + 1) - at(row, column)) * column_share
    high = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * column_share
    return low + (high - low) * row_share


# Wire values per layer, in kilohm and femtofarad per micron
def layer_rc(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        fail(f"{path}: no set_layer_rc -layer line")
    return values


# Longest wire that a buffer of the kind can drive on the layer into one buffer
# of its own kind while the far end stays within the slew limit. The input slew
# is taken at the limit, as in a chain of such stages, and the wire's own
# spread (2.2 times its Elmore delay) adds to the driver's table slew.
def slew_length(cell, rc, limit):
    capacitance, tables = cell
    resistance, wire_capacitance = rc

    def slew(length):
        load = capacitance + wire_capacitance * length
        driver = max(table_value(table, limit, load) for table in tables)
        return driver + 2.2 * resistance * length * (wire_capacitance * length / 2 + capacitance)

    if slew(0.0) >= limit:
        return 0.0
    short, long = 0.0, 1.0
    while slew(long) < limit:
        long *= 2
    for _ in range(40):
        middle = (short + long) / 2
        short, long = (middle, long) if slew(middle) < limit else (short, middle)
    return short


def layer_lengths(wire, dbu):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = collections.Counter()
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if bottom == layer else bottom


class Design:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.buffers = set()
        self.repeaters = set()
        self.sequential = set()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                self.sequential.add(inst.getName())
            elif BUFFER_MASTER.match(master.getName()):
                self.buffers.add(inst.getName())
                self.repeaters.add(inst.getName())
            elif INVERTER_MASTER.match(master.getName()):
                self.repeaters.add(inst.getName())
            elif SEQUENTIAL_MASTER.match(master.getName()):
                self.sequential.add(inst.getName())
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    self.drivers[net.getName()] = ("pin", iterm)
                elif iterm.isInputSignal():
                    self.loads[net.getName()].append(("pin", iterm))
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    self.drivers[net.getName()] = ("port", bterm)
                elif bterm.getIoType() == "OUTPUT":
                    self.loads[net.getName()].append(("port", bterm))

    def buffer_ports(self, inst):
        source = sink = None
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                source = iterm.getNet()
            elif iterm.isOutputSignal():
                sink = iterm.getNet()
        return source, sink

    # Driver of a net seen through buffers: the root net and its driver
    def root(self, net):
        seen = set()
        while True:
            driver = self.drivers.get(net.getName())
            if driver is None or driver[0] == "port":
                return net, driver
            inst = driver[1].getInst()
            if inst.getName() not in self.repeaters or inst.getName() in seen:
                return net, driver
            seen.add(inst.getName())
            source, _ = self.buffer_ports(inst)
            if source is None:
                return net, driver
            net = source

    # Nets, buffers and real loads below a root net
    def tree(self, net):
        nets, buffers, leaves = [], [], []
        queue = [net]
        while queue:
            current = queue.pop()
            nets.append(current)
            for kind, term in self.loads.get(current.getName(), []):
                if kind == "pin" and term.getInst().getName() in self.repeaters:
                    buffers.append(term.getInst())
                    _, sink = self.buffer_ports(term.getInst())
                    if sink is not None:
                        queue.append(sink)
                else:
                    leaves.append((kind, term))
        return nets, buffers, leaves

    # Nets reached from the given ports through logic, up to registers and macros
    def forward_cone(self, ports):
        reached = collections.defaultdict(set)
        queue = []
        for bterm in ports:
            if bterm.getNet() is not None:
                queue.append((bterm.getNet(), bus_name(bterm.getName())))
        while queue:
            net, port = queue.pop()
            if port in reached[net.getName()]:
                continue
            reached[net.getName()].add(port)
            for kind, term in self.loads.get(net.getName(), []):
                if kind != "pin" or term.getInst().getName() in self.sequential:
                    continue
                for iterm in term.getInst().getITerms():
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        queue.append((iterm.getNet(), port))
        return reached

    # Nets that reach the given output ports through logic, back to registers and macros
    def backward_cone(self, ports):
        reached = collections.defaultdict(set)
        queue = []
        for bterm in ports:
            if bterm.getNet() is not None:
                queue.append((bterm.getNet(), bus_name(bterm.getName())))
        while queue:
            net, port = queue.pop()
            if port in reached[net.getName()]:
                continue
            reached[net.getName()].add(port)
            driver = self.drivers.get(net.getName())
            if driver is None or driver[0] == "port" or driver[1].getInst().getName() in self.sequential:
                continue
            for iterm in driver[1].getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    queue.append((iterm.getNet(), port))
        return reached


def family(port):
    return port.split("_")[0]


def leaf_label(kind, term):
    if kind == "port":
        return "port " + bus_name(term.getName())
    inst = term.getInst()
    if inst.getMaster().isBlock():
        return f"{inst.getMaster().getName()} {term.getMTerm().getName().split('[')[0]}"
    return "top " + ("register" if inst.getName() in DESIGN.sequential else "logic")


# The first kind of load that a tree reaches, of ports, macros, registers and logic
def reach(leaves):
    def rank(kind, term):
        if kind == "port":
            return 0
        if term.getInst().getMaster().isBlock():
            return 1
        return 2 if term.getInst().getName() in DESIGN.sequential else 3

    if not leaves:
        return "none"
    nearest = min(rank(kind, term) for kind, term in leaves)
    labels = collections.Counter(leaf_label(kind, term) for kind, term in leaves if rank(kind, term) == nearest)
    return labels.most_common(1)[0][0]


def root_label(driver):
    if driver is None:
        return "undriven"
    kind, term = driver
    if kind == "port":
        return "port " + bus_name(term.getName())
    inst = term.getInst()
    if inst.getMaster().isBlock():
        return f"{inst.getMaster().getName()} {term.getMTerm().getName().split('[')[0]}"
    name = re.sub(r"\$.*$", "", bus_name(inst.getName()))
    return name if inst.getName() in DESIGN.sequential else "logic " + inst.getMaster().getName().split("_")[0]


def step_of(name):
    for step, pattern in STEPS:
        if pattern.match(name):
            return step
    return "other"


def main():
    global DESIGN
    arguments = parse_arguments()

    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), arguments.def_file)
    if chip is None:
        fail(f"{arguments.def_file}: not read")
    block = chip.getBlock()
    DESIGN = design = Design(block)
    synthesized = netlist_instances(arguments.netlist)
    cells, slew_limit = liberty_cells(arguments.liberty)
    rc = layer_rc(arguments.rc)

    stages = []
    for item in arguments.stage:
        name, _, path = item.partition("=")
        stages.append((name, def_components(path)))

    # Spare cells are no part of any net's buffering, and the spare cell
    # check counts them.
    added = [inst for inst in block.getInsts()
             if inst.getName() in design.buffers and plain(inst.getName()) not in synthesized
             and not SPARE_NAME.match(plain(inst.getName()))]
    if not added:
        fail("no buffer was added after synthesis")

    # Cones of the ports
    inputs = [bterm for bterm in block.getBTerms()
              if bterm.getIoType() == "INPUT" and bterm.getName() not in CLOCK_PORTS
              and bterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [bterm for bterm in block.getBTerms() if bterm.getIoType() == "OUTPUT"]
    input_cone = design.forward_cone(inputs)
    output_cone = design.backward_cone(outputs)

    # Registers whose data come from a port family, or go to one
    fed_from = collections.defaultdict(set)
    feeds = collections.defaultdict(set)
    for name in design.sequential:
        inst = block.findInst(name)
        if inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in CLOCK_PINS | SCAN_PINS:
                fed_from[name] |= {family(port) for port in input_cone.get(net.getName(), ())}
            elif iterm.isOutputSignal():
                feeds[name] |= {family(port) for port in output_cone.get(net.getName(), ())}

    def location(root_net, driver, leaves):
        if driver is not None and driver[0] == "pin":
            root_inst = driver[1].getInst()
            if root_inst.getMaster().getName().startswith("ICG"):
                return "clock tree", "clock gate"
        else:
            root_inst = None
        if driver is not None and driver[0] == "port" and driver[1].getName() in CLOCK_PORTS:
            return "clock tree", "clock port"
        if any(kind == "pin" and term.getMTerm().getName() in CLOCK_PINS for kind, term in leaves):
            return "clock tree", "clock pins"

        macros = {term.getInst().getName() for kind, term in leaves
                  if kind == "pin" and term.getInst().getMaster().isBlock()}
        leaf_registers = {term.getInst().getName() for kind, term in leaves
                          if kind == "pin" and term.getInst().getName() in design.sequential
                          and term.getMTerm().getName() not in SCAN_PINS}
        sources = {family(port) for port in input_cone.get(root_net.getName(), ())}
        targets = {family(port) for port in output_cone.get(root_net.getName(), ())}
        if root_inst is not None and root_inst.getName() in design.sequential and not root_inst.getMaster().isBlock():
            sources |= fed_from[root_inst.getName()]
        for register in leaf_registers:
            targets |= feeds[register]

        if root_inst is not None and not root_inst.getMaster().isBlock() and len(macros) > 1:
            return "scale, tag, stall and control fan-out", None
        if "west" in sources or "west" in targets:
            return "west bus", None
        if "east" in sources or "east" in targets:
            return "east bus", None
        if "loc" in sources or "loc" in targets:
            return "local port wires", None
        return "rest", None

    # Class of every added buffer, from the tree that it sits in
    trees = {}
    rows = []
    for inst in added:
        source, sink = design.buffer_ports(inst)
        if source is None:
            fail(f"{inst.getName()}: buffer without an input net")
        root_net, driver = design.root(source)
        key = root_net.getName()
        if key not in trees:
            nets, buffers, leaves = design.tree(root_net)
            place, _ = location(root_net, driver, leaves)
            trees[key] = (place, driver, reach(leaves))
        place, driver, reached = trees[key]
        step = step_of(plain(inst.getName()))
        if step == "clock tree" and place != "clock tree":
            fail(f"{inst.getName()}: named as a clock buffer but not on a clock net")
        if place == "clock tree":
            category = "clock tree"
        elif step == "hold repair":
            category = "hold, input ports" if key in input_cone else "hold, elsewhere"
        else:
            category = place
        stage = "final"
        for name, components in stages:
            if plain(inst.getName()) in components:
                stage = name
                break
        length = sink.getWire().getLength() / design.dbu if sink is not None and sink.getWire() else 0.0
        rows.append(dict(inst=inst, category=category, place=place, step=step, stage=stage, sink=sink,
                         length=length, root=root_label(driver),
                         leaves=reached,
                         master=inst.getMaster().getName(), port=key in input_cone and
                         sorted({family(port) for port in input_cone[key]})))

    others = [row["inst"].getName() for row in rows if row["step"] == "other"]
    if others:
        fail(f"{len(others)} added buffers of no known step, such as {others[0]}")

    # Dominant layer and needed spacing of each class
    layers = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for row in rows:
        masters[row["category"]][row["master"]] += 1
        if row["sink"] is not None and row["sink"].getWire():
            layers[row["category"]].update(layer_lengths(row["sink"].getWire(), design.dbu))

    write_report(arguments, rows, stages, layers, masters, cells, rc, slew_limit, design)
    over = check_limits([limit for limit in arguments.limits.split(";") if limit.strip()], rows,
                        pending_classes(arguments.pending, arguments.level))
    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write("buffer\tcell\tclass\tstep\tstage\twire_um\tdriven_by\tloads\n")
            for row in rows:
                out.write("\t".join([plain(row["inst"].getName()), row["master"], row["category"], row["step"],
                                     row["stage"], f"{row['length']:.1f}", row["root"], row["leaves"]]) + "\n")
    if over:
        for line in over:
            print(f"buffer_classes: over the limit: {line}", file=sys.stderr)
        sys.exit(1)


def slug(name):
    return re.sub(r"\W+", "_", name).strip("_")


# Classes that the open items list names, as buffers:LEVEL:CLASS with the
# class in words joined by underscores (hold_elsewhere). The sign-off command
# takes rows of a name that is no configuration of its as the project's own.
def pending_classes(path, level):
    if not path:
        return set()
    names = set()
    with open(path) as text:
        for line in text:
            key = line.split()[0] if line.strip() and not line.startswith("#") else ""
            parts = key.split(":")
            if len(parts) == 3 and parts[0] == "buffers" and parts[1] == level:
                names.add(parts[2])
    return names


def check_limits(limits, rows, pending):
    counts = collections.Counter(row["category"] for row in rows)
    counts["repeaters"] = sum(1 for row in rows if row["category"] in REPEATER_CLASSES and row["step"] != "port buffers")
    over = []
    listed = set()
    for limit in limits:
        name, _, most = limit.strip().rpartition("=")
        if name not in CLASSES and name != "repeaters":
            fail(f"no class {name!r} to limit")
        if not most.isdigit():
            fail(f"limit of {name!r} is not a count: {most!r}")
        is_over = counts[name] > int(most)
        if slug(name) in pending:
            listed.add(slug(name))
            verdict = "over, open in the pending list" if is_over else "within, but listed as open"
            if not is_over:
                over.append(f"{name}: {counts[name]} buffers, within its limit {most}, but the pending list holds it")
        else:
            verdict = "over" if is_over else "within"
            if is_over:
                over.append(f"{name}: {counts[name]} buffers, limit {most}")
        print(f"{name}: {counts[name]} buffers, limit {most}, {verdict}")
    for name in sorted(pending - listed):
        over.append(f"the pending list names {name!r}, which has no limit")
    return over


def count(value):
    return f"{value:,}"


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def write_report(arguments, rows, stages, layers, masters, cells, rc, slew_limit, design):
    step_names = [step for step, _ in STEPS]
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["category"]].append(row)

    lines = []
    for category in CLASSES:
        members = by_class.get(category, [])
        steps = collections.Counter(row["step"] for row in members)
        wire = sum(row["length"] for row in members)
        spacing = wire / len(members) if members else 0.0
        needed = ""
        if members and layers[category] and category in REPEATER_CLASSES:
            layer = layers[category].most_common(1)[0][0]
            master = masters[category].most_common(1)[0][0]
            if master not in cells:
                fail(f"{master}: not in the Liberty files given")
            if layer not in rc:
                fail(f"{layer}: no set_layer_rc value")
            needed = f"{slew_length(cells[master], rc[layer], slew_limit):.0f} ({layer}, {master.split('_')[0]})"
        lines.append([category, count(len(members))]
                     + [count(steps[step]) for step in step_names[:4]]
                     + [f"{wire:,.0f}", f"{spacing:.1f}" if members else "", needed])
    total = [row for row in rows]
    lines.append(["all", count(len(total))]
                 + [count(sum(1 for row in total if row["step"] == step)) for step in step_names[:4]]
                 + [f"{sum(row['length'] for row in total):,.0f}", "", ""])
    header = ["class", "buffers", "port", "place, setup", "slew, length", "hold",
              "wire driven (um)", "um per buffer", "slew-limited length (um)"]

    stage_names = [name for name, _ in stages] + ["final"]
    stage_lines = []
    for step in step_names:
        counts = collections.Counter(row["stage"] for row in rows if row["step"] == step)
        stage_lines.append([step] + [count(counts[name]) for name in stage_names[:-1]])

    hold_lines = []
    holds = collections.Counter()
    for row in rows:
        if row["step"] != "hold repair":
            continue
        where = "input ports " + "/".join(row["port"]) if row["category"] == "hold, input ports" else "elsewhere"
        holds[(where, row["place"], row["leaves"])] += 1
    for (where, place, leaves), number in holds.most_common(10):
        hold_lines.append([where, place, leaves, count(number)])

    rest = collections.Counter()
    rest_wire = collections.Counter()
    for row in by_class.get("rest", []):
        rest[(row["root"], row["leaves"])] += 1
        rest_wire[(row["root"], row["leaves"])] += row["length"]
    rest_lines = [[root, leaves, count(number), f"{rest_wire[(root, leaves)]:,.0f}"]
                  for (root, leaves), number in rest.most_common(arguments.rest_groups)]

    with open(arguments.out, "w") as out:
        out.write(f".. Generated by scripts/buffer_classes.py ({arguments.command}); do not edit.\n\n")
        out.write(table(header, lines) + "\n\n")
        out.write("Wire driven is the routed length of the nets that a class's buffers drive. The slew-limited\n"
                  "length is that of an unbuffered wire on the class's main layer, driven by its most common buffer\n"
                  f"into one more, whose far end just reaches the slew limit of {slew_limit:.0f} ps at the slow corner.\n\n")
        if stages:
            out.write(table(["step"] + stage_names[:-1], stage_lines) + "\n\n")
        out.write(table(["hold buffers", "on", "reaching", "buffers"], hold_lines) + "\n\n")
        out.write(table(["rest: driven by", "reaching", "buffers", "wire (um)"], rest_lines) + "\n")
    with open(arguments.out) as text:
        print(text.read())


if __name__ == "__main__":
    main()
