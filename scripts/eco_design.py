#!/usr/bin/env python3
"""design.json of a patched copy of the sources: RTL, bench, cases and model taken from the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    design["inc"] = [prefix + path for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + path for path in bench[key]]
    design["model"] = prefix + design["model"]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
