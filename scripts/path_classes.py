#!/usr/bin/env python3
"""Worst paths of a sign-off run, by class, as reStructuredText tables."""

import argparse
import csv
import pathlib
import re
import sys

MEMORY = re.compile(r"u_macro$")
UNITS = ("u_solver", "u_infill", "u_sharpen", "u_stats", "u_tile_mem", "u_pan_delay", "u_seq",
         "u_reset")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_port(pin):
    return "/" not in pin


def unit_of(pin):
    name = instance(pin)
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit[2:]
    return "top"


def classify(start, end):
    if start == "scan_en":
        return "scan enable"
    if is_port(start) or is_port(end):
        return "port"
    if MEMORY.search(instance(end)):
        return "memory write"
    if MEMORY.search(instance(start)):
        return "memory read"
    unit = unit_of(end)
    return {"solver": "solver", "infill": "infill"}.get(unit, unit)


def endpoint_slacks(tsv, side, checks):
    """Every endpoint's slack from the run's table: (slack, end, start)."""
    rows = []
    with open(tsv, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == side and row[2] in checks:
                if len(row) < 7:
                    sys.exit(f"{tsv}: short slack row {row}")
                rows.append((float(row[4]), row[5], row[6]))
    if not rows:
        sys.exit(f"{tsv}: no {side} slack rows")
    return sorted(rows)


def parse_paths(report):
    """Paths of a full report: start, end, slack, depth and largest delay."""
    text = pathlib.Path(report).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        # Ports keep their bare names; registers and memories get a pin, as
        # in the run's table of endpoints
        if "(input port" not in block.split("Endpoint:")[0]:
            start += "/launch"
        if not re.search(r"Endpoint: \S+\s+\(output port", block):
            end += "/capture"
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if slack is None:
            sys.exit(f"{report}: a path to {end} has no slack line")
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()
        # The data path starts at the launching pin: the input's external
        # delay, or the clock pin of the launching register or memory
        first = None
        for index, line in enumerate(lines):
            if "input external delay" in line or re.search(r"/(CLK|A_CLK) \(", line):
                first = index
        if first is None:
            sys.exit(f"{report}: no launch point on the path to {end}")
        cells = []
        for line in lines[first + 1:]:
            match = re.match(r"\s*(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]\s+(\S+) \((\S+)\)", line)
            if match:
                cells.append((float(match.group(1)), match.group(2), match.group(3)))
        if not cells:
            sys.exit(f"{report}: no cells on the path to {end}")
        # The first line is the launching register's arc or the input pin,
        # the last one the wire into the endpoint; depth counts the cells
        # between them
        if is_port(end):
            between = cells[1:]
        else:
            between = cells[1:-1] if instance(cells[-1][1]) == instance(end) else cells[1:]
        largest = max(cells[:1] + between, key=lambda cell: cell[0])
        depth = len(between)
        paths.append({"group": group, "start": start, "end": end, "slack": float(slack.group(1)),
                      "depth": depth, "largest": largest})
    if not paths:
        sys.exit(f"{report}: no paths")
    return paths


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short(pin):
    pin = pin.replace("/launch", "").replace("/capture", "")
    return pin.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_DFF_PP0_", "") \
        .replace("$_DFF_PN0_", "")


def worst_paths(run, mode, corner, kind, clock):
    report = run / "timing" / mode / corner / f"{kind}.rpt"
    paths = [path for path in parse_paths(report) if path["group"] == clock]
    if not paths:
        sys.exit(f"{report}: no paths in group {clock}")
    rows = []
    for path in sorted(paths, key=lambda path: path["slack"])[:5]:
        delay, pin, cell = path["largest"]
        rows.append((f"{path['slack']:+.3f}", classify(path["start"], path["end"]), short(path["start"]),
                     short(path["end"]), path["depth"], f"{delay:.3f} {cell}"))
    return table(("slack (ns)", "class", "start", "end", "depth", "largest delay (ns)"), rows)


def class_worst(run, mode, corner, side, checks):
    tsv = run / "timing" / mode / corner / "sta.tsv"
    worst = {}
    for slack, end, start in endpoint_slacks(tsv, side, checks):
        name = classify(start, end)
        worst.setdefault(name, (slack, start, end))
    rows = [(name, f"{slack:+.3f}", short(start), short(end))
            for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0])]
    return table(("class", "worst (ns)", "start", "end"), rows)


def scan_enable(run, corners):
    rows = []
    for mode in ("func", "shift"):
        for corner in corners:
            tsv = run / "timing" / mode / corner / "sta.tsv"
            for side, checks in (("max", ("setup",)), ("min", ("hold",))):
                paths = [row for row in endpoint_slacks(tsv, side, checks) if row[2] == "scan_en"]
                if paths:
                    slack, end, start = paths[0]
                    rows.append((mode, corner, checks[0], f"{slack:+.3f}", len(paths), short(end)))
                else:
                    rows.append((mode, corner, checks[0], "--", 0, "not timed"))
    return table(("mode", "corner", "check", "worst (ns)", "ends it binds", "end"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    args = parser.parse_args()

    clocks = {"func": "clk_pix", "shift": "clk_scan"}
    for mode, clock in clocks.items():
        print(f"Setup, {mode}, slow\n")
        print(worst_paths(args.run, mode, args.slow, "setup", clock) + "\n")
        print(f"Hold, {mode}, fast\n")
        print(worst_paths(args.run, mode, args.fast, "hold", clock) + "\n")
    print("scan_en at each mode and corner\n")
    print(scan_enable(args.run, (args.slow, args.fast)) + "\n")
    for mode in clocks:
        print(f"Worst setup of each class, {mode}, slow\n")
        print(class_worst(args.run, mode, args.slow, "max", ("setup", "output setup")) + "\n")
        print(f"Worst hold of each class, {mode}, fast\n")
        print(class_worst(args.run, mode, args.fast, "min", ("hold", "output hold")) + "\n")


if __name__ == "__main__":
    main()
