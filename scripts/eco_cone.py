#!/usr/bin/env python3
"""Fan-in cones of changed registers in a resynthesized netlist, as a Tcl edit list for the router."""

import argparse
import re
import sys


class ConeError(Exception):
    pass


# Pin directions from LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# Flat structural netlist: ports and instances with named connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def net_name(words):
    """A connection's tokens as one bit's name: name or name[index]."""
    text = "".join(words)
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path, top):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0
    inputs, outputs, instances = set(), set(), {}
    module = None

    def bits(direction, rest):
        found = []
        width = None
        index = 0
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            index = 5
        for word in rest[index:]:
            if word == ",":
                continue
            name = word[1:] if word.startswith("\\") else word
            if width:
                high, low = width
                step = 1 if high >= low else -1
                found.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
            else:
                found.append(name)
        return found

    while position < len(words):
        if words[position] == "endmodule":
            statement = ["endmodule"]
            position += 1
        else:
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = statement[1]
            continue
        if head == "endmodule":
            if module == top:
                break
            module = None
            continue
        if module != top:
            continue
        if head in ("input", "output"):
            (inputs if head == "input" else outputs).update(bits(head, statement[1:]))
            continue
        if head in ("wire", "inout"):
            if head == "inout":
                raise ConeError(f"inout port in {path}")
            continue
        if head == "assign":
            raise ConeError(f"{path}: assign statements are not handled ({' '.join(statement)})")
        master = head
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                scan = start
                while True:
                    if statement[scan] == "(":
                        depth += 1
                    elif statement[scan] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    scan += 1
                if scan > start:
                    pins[pin] = net_name(statement[start:scan])
                index = scan + 1
            else:
                index += 1
        instances[name] = (master, pins)
    if not instances:
        raise ConeError(f"{path}: no instances in module {top}")
    return inputs, outputs, instances


def read_registers(path):
    """Source register to (instance, pin, polarity) from a register record."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            registers[fields[0]] = (fields[2], fields[3], fields[4])
    return registers


def is_sequential(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized flat netlist")
    parser.add_argument("--registers", required=True, help="its register record")
    parser.add_argument("--old-registers", required=True, help="register record of the layout's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="source names of the changed registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, outputs, instances = read_netlist(args.netlist, args.top)
    new_registers = read_registers(args.registers)
    old_registers = read_registers(args.old_registers)
    new_by_instance = {instance: source for source, (instance, _, _) in new_registers.items()}

    def output_pins(master):
        if master not in directions:
            raise ConeError(f"no LEF for cell {master}")
        return {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                if net in drivers:
                    raise ConeError(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    # Changed registers and their data pins
    changed = []
    for source in args.changed:
        if source not in new_registers:
            raise ConeError(f"register {source} is not in {args.registers}")
        instance, pin, polarity = new_registers[source]
        master, pins = instances[instance]
        old = old_registers.get(source)
        if old and (old[1], old[2]) != (pin, polarity):
            raise ConeError(f"register {source} changed its output pin or polarity ({old[1:]} to {pin, polarity})")
        changed.append((source, instance, master, pins, old[0] if old else None))
    changed_instances = {instance for _, instance, _, _, _ in changed}

    # Walk back from each data pin to registers, ports and macros
    cone = {}
    leaves = {}

    def reference(net):
        if net in inputs:
            raise ConeError(f"the cone reaches input port {net}; ports are not handled as leaves")
        if net not in drivers:
            raise ConeError(f"net {net} has no driver")
        driver, pin = drivers[net]
        master = instances[driver][0]
        if driver in changed_instances:
            return ("register", driver, pin)
        if is_sequential(master) or master not in directions or not master.endswith(("_L", "_R", "_SL")):
            source = new_by_instance.get(driver)
            if is_sequential(master):
                if source is None or source not in old_registers:
                    raise ConeError(f"register {driver} of the cone has no counterpart in the layout")
                old_instance, old_pin, _ = old_registers[source]
                if old_pin != pin:
                    raise ConeError(f"register {source} drives the cone from {pin}, the layout's from {old_pin}")
                leaves[net] = ("register", old_instance, pin)
            else:
                leaves[net] = ("macro", driver, pin)
            return leaves[net]
        walk(driver)
        return ("gate", driver, pin)

    def walk(name):
        if name in cone:
            return
        master, pins = instances[name]
        cone[name] = None
        connections = {}
        for pin, net in pins.items():
            if pin in output_pins(master):
                connections[pin] = ("net", net)
            else:
                connections[pin] = reference(net)
        cone[name] = (master, connections)

    registers = []
    for source, instance, master, pins, old_instance in changed:
        data = {}
        for pin, net in pins.items():
            if pin in ("CLK", "QN", "Q"):
                continue
            data[pin] = reference(net)
        clock = pins.get("CLK")
        peers = sorted(old_registers[new_by_instance[other]][0]
                       for other, (other_master, other_pins) in instances.items()
                       if other not in changed_instances and is_sequential(other_master)
                       and other_pins.get("CLK") == clock and new_by_instance.get(other) in old_registers)
        if old_instance is None and not peers:
            raise ConeError(f"new register {source} has no register on its clock net {clock} to take a clock leaf from")
        output = next(pin for pin in ("QN", "Q") if pin in pins)
        registers.append((source, instance, master, old_instance, data, output, pins[output], peers))

    # Tcl edit list
    def tcl_reference(ref):
        kind, name, pin = ref
        return "{" + " ".join([kind, "{" + name + "}", pin]) + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist}; do not edit\n")
        out.write("set eco_registers {\n")
        for source, instance, master, old_instance, data, output, output_net, peers in registers:
            pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(data.items()))
            out.write(f"    {{{{{source}}} {{{instance}}} {master} {{{old_instance or ''}}} {{{pins}}} {output} "
                      f"{{{' '.join('{' + peer + '}' for peer in peers)}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, (master, connections) in sorted(cone.items()):
            pins = " ".join(f"{pin} {tcl_reference(ref) if ref[0] != 'net' else '{output {} ' + pin + '}'}"
                            for pin, ref in sorted(connections.items()))
            out.write(f"    {{{{{name}}} {master} {{{pins}}}}}\n")
        out.write("}\n")
    kinds = {}
    for ref in leaves.values():
        kinds[ref[0]] = kinds.get(ref[0], 0) + 1
    print(f"eco cone: {len(registers)} registers, {len(cone)} gates, "
          f"{len(leaves)} leaves ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for source, instance, master, old_instance, *_ in registers:
        print(f"  {source}: {master}, {'existing ' + old_instance if old_instance else 'new'}")


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        print(f"eco_cone: {error}", file=sys.stderr)
        sys.exit(1)
