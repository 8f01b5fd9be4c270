#!/usr/bin/env python3
"""Wires of a metal-only ECO's routed nets, spliced from the scratch layout into the edited one."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines):
    """Each entry of the NETS section: name, first line and line after its end."""
    entries = []
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and ENTRY.match(line):
            name = ENTRY.match(line).group(1)
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries.append((name, start, index + 1))
        index += 1
    return entries


def routing(lines, start, end):
    """The routing part of an entry, from '+ ROUTED' to the closing ';', as lines."""
    text = "".join(lines[start:end])
    at = text.find("+ ROUTED")
    if at < 0:
        return None
    body = text[at:].rstrip()
    if not body.endswith(";"):
        raise ValueError("entry does not end with ';'")
    return body[:-1].rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="the layout with the new connections and the old wires")
    parser.add_argument("--scratch", required=True, help="the scratch layout with the changed nets routed")
    parser.add_argument("--edits", required=True, help="the ECO stage's edit report")
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    replaced = []
    with open(args.edits) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("new", "rerouted"):
                replaced.append(words[1])
    branches = {}
    with open(args.branches) as handle:
        handle.readline()
        for line in handle:
            net, branch = line.split()
            branches[net] = branch

    with open(args.scratch) as handle:
        scratch = handle.readlines()
    scratch_routes = {}
    for name, start, end in net_entries(scratch):
        if name in replaced or name in branches.values():
            scratch_routes[name] = routing(scratch, start, end)

    failed = False
    for name in replaced + list(branches.values()):
        if not scratch_routes.get(name):
            print(f"eco_splice: {name} has no routing in the scratch layout")
            failed = True
    if failed:
        return 1

    with open(args.edited) as handle:
        edited = handle.readlines()
    entries = {name: (start, end) for name, start, end in net_entries(edited)}
    for name in replaced + list(branches):
        if name not in entries:
            print(f"eco_splice: {name} is not a net of the edited layout")
            failed = True
    if failed:
        return 1

    changes = {}
    for name in replaced:
        start, end = entries[name]
        text = "".join(edited[start:end])
        at = text.find("+ ROUTED")
        head = text[:at].rstrip() if at >= 0 else text.rstrip()[:-1].rstrip()
        changes[start] = (end, head + "\n      " + scratch_routes[name] + " ;\n")
    for name, branch in branches.items():
        start, end = entries[name]
        text = "".join(edited[start:end]).rstrip()
        if "+ ROUTED" not in text:
            print(f"eco_splice: {name} has no wires to branch from")
            return 1
        branch_route = scratch_routes[branch].replace("+ ROUTED", "NEW", 1)
        changes[start] = (end, text[:-1].rstrip() + "\n      " + branch_route + " ;\n")

    with open(args.out, "w") as handle:
        index = 0
        while index < len(edited):
            if index in changes:
                end, text = changes[index]
                handle.write(text)
                index = end
            else:
                handle.write(edited[index])
                index += 1
    print(f"eco_splice: {len(replaced)} nets routed anew, {len(branches)} nets with a branch, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
