#!/usr/bin/env python3
"""Spoiled copies of the final top for the spare cell checks: a spare flop spliced into a chain, a
spare flop on the scan enable, and a spare cell removed."""

import argparse
import re
import sys
from pathlib import Path

FLOP = "spare_local_0_flop"
TIE = "spare_local_0_low"
REMOVED = "spare_regs_inv"
SPLICE = "spare_splice"


def chained_flop(def_text):
    """A scan flop of the top, not a spare, whose SI is on a net of its own."""
    for match in re.finditer(r"\( ([\w$.]+) SI \)", def_text):
        if not match.group(1).startswith("spare_"):
            return match.group(1)
    sys.exit("spoil: no chained flop in the DEF")


def spoil_def(text, flop):
    nets = re.search(r"^NETS ", text, re.M).start()
    tie = re.compile(rf"^\s*- {TIE} .*?;", re.M | re.S).search(text, nets)
    chained = text[:tie.start()] + tie.group(0).replace(f" ( {FLOP} SI )", "") + text[tie.end():]
    chained = chained.replace(f"( {flop} SI )", f"( {FLOP} SI )", 1)
    chained = chained.replace("END NETS", f"    - {SPLICE} ( {FLOP} QN ) ( {flop} SI ) ;\nEND NETS", 1)
    removed = re.sub(rf"^\s*- {REMOVED} .*?;\n", "", text, count=1, flags=re.M | re.S)
    removed = removed.replace(f" ( {REMOVED} A )", "")
    return chained, removed


def instance_block(text, name):
    match = re.search(rf"^ SDFH\w+ \\?{re.escape(name)} +\(.*?\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"spoil: no flop {name} in the netlist")
    return match


def spoil_netlist(text, flop):
    target = instance_block(text, flop)
    scan_in = re.search(r"\.SI\(([^)]+)\)", target.group(0)).group(1)
    enable = re.search(r"\.SE\(([^)]+)\)", target.group(0)).group(1)
    spare = instance_block(text, FLOP)

    chained = spare.group(0).replace(f".SI({TIE})", f".SI({scan_in})").replace(".CLK(", f".QN({SPLICE}),\n    .CLK(")
    spliced = target.group(0).replace(f".SI({scan_in})", f".SI({SPLICE})")
    edits = sorted([(spare.span(), chained), (target.span(), spliced)], reverse=True)
    chained_text = text
    for (start, end), block in edits:
        chained_text = chained_text[:start] + block + chained_text[end:]
    chained_text = re.sub(r"^( wire .*;\n)", rf"\1 wire {SPLICE};\n", chained_text, count=1, flags=re.M)

    enabled = text[:spare.start()] + spare.group(0).replace(f".SE({TIE})", f".SE({enable})") + text[spare.end():]
    return chained_text, enabled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    def_text = Path(args.def_file).read_text()
    flop = chained_flop(def_text)
    chained, removed = spoil_def(def_text, flop)
    (args.out / "chained.def").write_text(chained)
    (args.out / "removed.def").write_text(removed)

    chained, enabled = spoil_netlist(Path(args.netlist).read_text(), flop)
    (args.out / "chained.v").write_text(chained)
    (args.out / "enabled.v").write_text(enabled)
    print(f"spoil: {FLOP} spliced ahead of {flop}, put on its scan enable, and {REMOVED} removed")


if __name__ == "__main__":
    main()
