#!/usr/bin/env python3
"""Nets of a routed netlist that carry given functions of its registers and ports."""

import argparse
import gzip
import itertools
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_liberty(paths):
    """Output functions of the combinational cells, by cell name without its Vt suffix."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = CELL_SUFFIX.sub("", match.group(1))
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 400]
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", window)
                direction = re.search(r"direction\s*:\s*(\w+)", window)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[cell] = pins
    return functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Instances of the top module: name, master and pin connections."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"eco_nets: module {top} not found in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        width = match.group(1)
        for name in match.group(2).split(","):
            name = unescape(name.strip())
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = unescape(pin.group(2).strip())
            if net:
                connections[pin.group(1)] = net
        instances.append((unescape(name), master, connections))
    return inputs, instances


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z]\w*)\b", r"pins['\1']", expression).strip()


class Design:
    def __init__(self, netlist, top, liberty):
        self.functions = read_liberty(liberty)
        self.inputs, instances = read_netlist(netlist, top)
        self.driver = {}
        self.gates = {}
        self.sources = {}
        self.register_of = {}
        macro_pins = []
        for name, master, connections in instances:
            cell = CELL_SUFFIX.sub("", master)
            if cell in self.functions:
                outputs = self.functions[cell]
                for pin, function in outputs.items():
                    net = connections.get(pin)
                    if net:
                        inputs = {key: value for key, value in connections.items() if key not in outputs}
                        self.gates[net] = (name, master, pin, compile(to_python(function), name, "eval"), inputs)
                        self.driver[net] = (name, master, pin)
                continue
            # Registers, macros and anything without a function drive free values
            register = re.sub(r"\$_[A-Z0-9_]+$", "", name)
            for pin, net in connections.items():
                if pin in ("Q", "QN"):
                    self.sources[net] = (register, pin == "QN")
                    self.register_of.setdefault(register, {})[pin] = net
                    self.driver[net] = (name, master, pin)
                elif pin in ("D",):
                    self.register_of.setdefault(register, {})["D"] = net
                elif pin in ("CLK", "CLK_N", "SE", "SI", "RESETN", "SETN", "ENA", "GCLK"):
                    continue
                else:
                    macro_pins.append((name, master, pin, net))
        # A macro pin whose net nothing else drives is taken as its output
        for name, master, pin, net in macro_pins:
            if net not in self.driver and net not in self.inputs:
                self.sources.setdefault(net, (f"{name}/{pin}", False))
                self.driver.setdefault(net, (name, master, pin))
        for port in self.inputs:
            self.sources.setdefault(port, (port, False))
            self.driver.setdefault(port, ("port", "", port))
        self.support_cache = {}

    def variable(self, net):
        """The free variable behind a source net, and whether the net is its complement."""
        return self.sources[net]

    def support(self, net):
        cached = self.support_cache.get(net)
        if cached is not None:
            return cached
        stack = [net]
        seen = set()
        variables = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.gates:
                stack.extend(self.gates[current][4].values())
            elif current in self.sources:
                variables.add(self.sources[current][0])
            else:
                variables.add(f"undriven:{current}")
        self.support_cache[net] = frozenset(variables)
        return self.support_cache[net]

    def evaluate(self, net, assignment, mask, memo):
        if net in memo:
            return memo[net]
        if net in self.gates:
            name, master, pin, code, inputs = self.gates[net]
            pins = {key: self.evaluate(value, assignment, mask, memo) for key, value in inputs.items()}
            value = eval(code, {}, {"pins": pins}) & mask
        elif net in self.sources:
            variable, inverted = self.sources[net]
            value = assignment[variable] ^ (mask if inverted else 0)
        else:
            raise KeyError(f"net {net} has no driver")
        memo[net] = value
        return value


def exhaustive(variables):
    """Bit vectors over every assignment of the variables."""
    count = 1 << len(variables)
    mask = (1 << count) - 1
    vectors = {}
    for index, variable in enumerate(variables):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, count, 2 * period):
            pattern |= block << start
        vectors[variable] = pattern & mask
    return vectors, mask


class Registers:
    """Register values for the query expressions, by RTL name."""

    def __init__(self, design, vectors, mask):
        self.design = design
        self.vectors = vectors
        self.mask = mask

    def __call__(self, name):
        if name not in self.vectors:
            sys.exit(f"eco_nets: {name} is not a register or port of the query's support")
        return self.vectors[name]


def parse_queries(path):
    """Queries, with each 'define NAME = EXPRESSION' line put in by text where NAME is used later."""
    queries = []
    defines = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            for name, text in defines.items():
                line = re.sub(r"\b%s\b" % name, text, line)
            if line.startswith("define "):
                name, text = line[len("define "):].split("=", 1)
                defines[name.strip()] = text.strip()
                continue
            name, rest = line.split(":", 1)
            support, expression = rest.split("=", 1)
            queries.append((name.strip(), support.split(), expression.strip()))
    return queries


def expand(design, support):
    """Support names with a [*] stand for every bit of a register."""
    names = []
    for item in support:
        if item.endswith("[*]"):
            prefix = item[:-3] + "["
            bits = sorted((name for name in design.register_of if name.startswith(prefix)),
                          key=lambda name: int(name[len(prefix):-1]))
            if not bits:
                sys.exit(f"eco_nets: no register matches {item}")
            names.extend(bits)
        else:
            if item not in design.register_of and item not in design.inputs:
                sys.exit(f"eco_nets: {item} is neither a register nor an input port")
            names.append(item)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--queries", required=True, help="one line a net: NAME: SUPPORT... = EXPRESSION")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the drivers' places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, args.top, args.liberty)
    places = {}
    if args.def_file:
        with open(args.def_file) as handle:
            for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     handle.read(), re.M):
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)

    found = []
    failed = False
    for name, support, expression in parse_queries(args.queries):
        if support == ["D"]:
            register = expression
            net = design.register_of.get(register, {}).get("D")
            if not net:
                print(f"{name}: register {register} has no D pin in the netlist")
                failed = True
                continue
            found.append((name, net, False, design.driver.get(net, ("?", "?", "?"))))
            continue
        variables = expand(design, support)
        if len(variables) > 20:
            sys.exit(f"eco_nets: {name} has {len(variables)} support variables, at most 20")
        vectors, mask = exhaustive(variables)
        value = Registers(design, vectors, mask)
        namespace = {
            "Q": value,
            "bits": lambda prefix: [vectors[item] for item in expand(design, [prefix + "[*]"])],
            "any": _any,
            "all": lambda bits: _all(bits, mask),
        }
        target = eval(expression, namespace) & mask
        if target in (0, mask):
            print(f"{name}: the expression is constant over its support")
            failed = True
            continue
        wanted = frozenset(variables)
        matches = []
        for net in dict.fromkeys(itertools.chain(design.gates, design.sources)):
            if design.support(net) != wanted:
                continue
            result = design.evaluate(net, vectors, mask, {})
            if result == target:
                matches.append((net, False))
            elif result == target ^ mask:
                matches.append((net, True))
        if not matches:
            print(f"{name}: no net carries it or its complement")
            failed = True
        for net, inverted in matches:
            found.append((name, net, inverted, design.driver.get(net, ("?", "?", "?"))))

    with open(args.out, "w") as handle:
        handle.write("query\tnet\tpolarity\tdriver\tmaster\tpin\tx_um\ty_um\n")
        for name, net, inverted, (instance, master, pin) in found:
            x, y = places.get(instance, (float("nan"), float("nan")))
            handle.write(f"{name}\t{net}\t{'inverted' if inverted else 'true'}\t{instance}\t{master}\t{pin}\t{x:.2f}\t{y:.2f}\n")
    with open(args.out) as handle:
        print(handle.read(), end="")
    return 1 if failed else 0


def _any(bits):
    result = 0
    for bit in bits:
        result |= bit
    return result


def _all(bits, mask):
    result = mask
    for bit in bits:
        result &= bit
    return result


if __name__ == "__main__":
    sys.exit(main())
