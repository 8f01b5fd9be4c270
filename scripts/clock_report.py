#!/usr/bin/env python3
"""Clock report: insertion delay and skew at every flop of every instance, at SS and FF."""

import argparse
import csv
import statistics
import sys

from report_rst import SourceError, heading, literal, table

CORNERS = ("SS", "FF")


class ReadError(Exception):
    pass


def read_pins(path, corner):
    """Heading lines and the rows of one clock session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    banner = [line[2:] for line in lines if line.startswith("# ")]
    if not banner or not banner[0].endswith(f"mode func, corner {corner}"):
        raise ReadError(f"{path} comes from another session: {banner[:1]}")
    body = [line for line in lines if line and not line.startswith("#")]
    rows = []
    for row in csv.DictReader(body, delimiter="\t"):
        if None in row or None in row.values() or row["kind"] not in ("flop", "bank"):
            raise ReadError(f"{path}: a row that does not parse: {row}")
        if row["early_ps"] or row["late_ps"]:
            try:
                # The arrival is taken midway between early and late, as sign-off
                # takes it, so that the derates of on-chip variation cancel.
                row["arrival"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except ValueError:
                raise ReadError(f"{path}: an arrival that does not parse: {row}")
        else:
            row["arrival"] = None
        rows.append(row)
    if not rows:
        raise ReadError(f"{path} holds no clock pin")
    return banner, rows


def instance_order(name, top):
    digits = "".join(character if character.isdigit() else " " for character in name).split()
    return name != top, [int(number) for number in digits], name


def spread(times):
    return min(times), statistics.fmean(times), max(times), max(times) - min(times)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="clock pins of the session at SS")
    parser.add_argument("--ff", required=True, help="clock pins of the session at FF")
    parser.add_argument("--out", required=True, help="report to write (.rst)")
    parser.add_argument("--command", required=True, help="make command that runs the report")
    parser.add_argument("--top", default="psr_top", help="name of the top's own instance")
    parser.add_argument("--insertion-limit", type=float, default=595.0, help="insertion cap in ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="skew limit in ps")
    args = parser.parse_args()

    try:
        sessions = {corner: read_pins(path, corner) for corner, path in zip(CORNERS, (args.ss, args.ff))}
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("clock report: failed")
        return 1

    faults = []
    banners = {corner: sessions[corner][0] for corner in CORNERS}
    if banners["SS"][1:] != banners["FF"][1:]:
        faults.append(f"the sessions read other layouts: {banners['SS'][1:]} and {banners['FF'][1:]}")

    # Arrivals by corner, clock and instance, and the pins that no single clock reaches
    flops = {}
    banks = {}
    for corner in CORNERS:
        unclocked = []
        for row in sessions[corner][1]:
            if row["arrival"] is None or row["clock"].startswith("none"):
                unclocked.append(row["pin"])
            elif row["kind"] == "flop":
                flops.setdefault((corner, row["clock"]), {}).setdefault(row["instance"], []).append(row["arrival"])
            else:
                banks.setdefault((corner, row["instance"]), {})[row["pin"].rsplit("/", 1)[1]] = row["arrival"]
        if unclocked:
            faults.append(f"{len(unclocked)} clock pins at {corner} have no arrival of exactly one "
                          f"rising clock, first {unclocked[0]}")

    clocks = sorted({clock for _, clock in flops}, key=lambda clock: (clock != "clk", clock))
    if "clk" not in clocks:
        faults.append("no flop is clocked by clk")
    for clock in clocks:
        for corner in CORNERS:
            if (corner, clock) not in flops:
                faults.append(f"no flop of {clock} at {corner}")
        counts = [{name: len(times) for name, times in flops.get((corner, clock), {}).items()} for corner in CORNERS]
        if counts[0] != counts[1]:
            faults.append(f"the corners see other flops of {clock}")

    try:
        lines = heading("Clock insertion and skew", "scripts/clock_report.py", args.command)
    except SourceError as error:
        print(f"FAIL source: {error}")
        print("clock report: failed")
        return 1
    lines += [
        "Flat timing of ``psr_top`` with every tile instance in mode func, at SS and",
        "FF. The insertion delay of a flop is the arrival of the rising clock edge",
        "at its clock pin, measured from the clock port and taken midway between",
        "the early and the late arrival. Skew is the spread of that arrival.",
        "",
    ]
    lines += [f"* {line}" for line in banners["SS"][1:]] + [""]

    # Flops of each clock by instance
    checks = []
    flop_means = {}
    for clock in clocks:
        title = f"{clock} at the flops"
        lines += [title, "-" * len(title), ""]
        instances = sorted({name for corner in CORNERS for name in flops.get((corner, clock), {})},
                           key=lambda name: instance_order(name, args.top))
        rows = []
        for name in instances + ["every instance"]:
            spreads = []
            for corner in CORNERS:
                by_instance = flops.get((corner, clock), {})
                if name in instances:
                    spreads.append(by_instance.get(name, []))
                else:
                    spreads.append([time for times in by_instance.values() for time in times])
            count = next((len(times) for times in spreads if times), 0)
            cells = [literal(name) if name in instances else name, f"{count:,}"]
            for corner, times in zip(CORNERS, spreads):
                if not times:
                    cells += [".."] * 4
                    continue
                low, mean, high, skew = spread(times)
                cells += [f"{value:.1f}" for value in (low, mean, high, skew)]
                if name not in instances:
                    flop_means[(corner, clock)] = mean
                    checks.append((clock, corner, high, skew))
            rows.append(cells)
        lines += table(["instance", "flops", "SS min", "SS mean", "SS max", "SS skew",
                        "FF min", "FF mean", "FF max", "FF skew"], rows)
        lines += ["Times are in ps.", ""]

    # Limits
    lines += ["Limits", "------", ""]
    rows = []
    for clock, corner, high, skew in checks:
        for figure, value, limit in (("insertion", high, args.insertion_limit), ("skew", skew, args.skew_limit)):
            verdict = "pass" if value <= limit else "FAIL"
            if value > limit:
                faults.append(f"{clock} {figure} at {corner} {value:.1f} ps, over {limit:.1f} ps")
            rows.append([clock, corner, figure, f"{value:.1f}", f"{limit:.1f}", verdict])
    lines += table(["clock", "corner", "figure", "ps", "limit ps", "verdict"], rows)
    lines += [
        "Insertion is the latest flop's arrival and skew the spread over every flop",
        "of the clock in every instance. The SRAM banks below are left out, because",
        "their clock is offset on purpose.",
        "",
    ]

    # Bank clock pins
    lines += ["SRAM bank clock pins", "--------------------", ""]
    bank_names = sorted({name for _, name in banks}, key=lambda name: instance_order(name, args.top))
    pin_names = sorted({pin for pins in banks.values() for pin in pins})
    if not bank_names:
        faults.append("no bank clock pin is timed")
    rows = []
    for name in bank_names:
        cells = [literal(name)]
        for corner in CORNERS:
            pins = banks.get((corner, name), {})
            if sorted(pins) != pin_names:
                faults.append(f"{name} at {corner} has clock pins {sorted(pins)}, not {pin_names}")
            cells += [f"{pins[pin]:.1f}" if pin in pins else ".." for pin in pin_names]
            if pins and (corner, "clk") in flop_means:
                offset = statistics.fmean(pins.values()) - flop_means[(corner, "clk")]
                cells.append(f"{offset:+.1f}")
            else:
                cells.append("..")
        rows.append(cells)
    lines += table(["bank"] + [f"{corner} {label}" for corner in CORNERS
                               for label in pin_names + ["offset"]], rows)
    lines += [
        "Times are in ps. The offset is the mean of the bank's clock pins less the",
        "mean arrival of ``clk`` at every flop, at the same corner.",
        "",
    ]

    verdict = "FAILED" if faults else "passed"
    lines.append(f"Verdict: {verdict}.")
    lines.append("")
    lines += [f"* FAIL: {fault}" for fault in faults]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    print(f"clock report: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
