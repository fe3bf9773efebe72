#!/usr/bin/env python3
"""Worst setup slack of each path class at a stage of the layout."""

import argparse
import csv
import sys

UNITS = {"u_solver": "solver", "u_infill": "infill", "u_sharpen": "sharpener", "u_stats": "statistics",
         "u_tile_mem": "tile memory control", "u_pan_delay": "pan delay control", "u_seq": "sequencer",
         "u_reset": "reset"}
# Flows that cross between the two regions of the compact floorplan
LONG_FLOWS = {("u_stats", "u_tile_mem"), ("u_pan_delay", "u_sharpen"), ("u_tile_mem", "u_sharpen"),
              ("u_infill", "u_pan_delay"), ("u_infill", "u_stats"), ("u_solver", "u_tile_mem"),
              ("u_tile_mem", "u_solver")}
MEMORY_CONTROL = ("A_MEN", "A_WEN", "A_REN", "A_ADDR")
MEMORY_DATA = ("A_DIN", "A_BM")


def unit(pin):
    head = pin.split(".")[0].split("/")[0]
    return head if head in UNITS else "top"


def classify(start, end):
    end_pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    if "/" not in start or "/" not in end:
        return "ports"
    if "u_macro/" in end:
        if end_pin.startswith(MEMORY_CONTROL):
            return "memory enables and addresses"
        if end_pin.startswith(MEMORY_DATA):
            return "memory writes"
        return "memory other"
    if "u_macro/" in start:
        return "memory read"
    if end_pin == "GATE" or ".u_gate" in end and end_pin != "CLK":
        return "clock-gate enables"
    if (unit(start), unit(end)) in LONG_FLOWS:
        return f"long flow {UNITS[unit(start)]} to {UNITS[unit(end)]}"
    return UNITS.get(unit(end), "top")


def read_slacks(path, signoff):
    """Setup slack, start and end of each endpoint."""
    rows = []
    with open(path, newline="") as handle:
        if signoff:
            for row in csv.reader(handle, delimiter="\t"):
                if row and row[0] == "slack" and row[1] == "max" and row[2] == "setup":
                    if len(row) < 7:
                        sys.exit(f"{path}: short slack row {row}")
                    rows.append((float(row[4]), row[6], row[5]))
        else:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    rows.append((float(row["slack"]), row["start"], row["end"]))
                except (TypeError, ValueError, KeyError):
                    sys.exit(f"{path}: unreadable row {row}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks", help="endpoint slacks of a stage (start and end of each)")
    parser.add_argument("--signoff", action="store_true",
                        help="the file is a sign-off run's table of a mode and corner (sta.tsv)")
    args = parser.parse_args()

    worst = {}
    count = {}
    for slack, start, end in read_slacks(args.slacks, args.signoff):
        name = classify(start, end)
        count[name] = count.get(name, 0) + (slack < 0)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    if not worst:
        sys.exit(f"{args.slacks}: no endpoints")
    rows = sorted(worst.items(), key=lambda item: item[1][0])
    width = max(len(name) for name, _ in rows)
    print(f"{'class':<{width}}  worst (ns)  ends missing  start -> end")
    for name, (slack, start, end) in rows:
        print(f"{name:<{width}}  {slack:+10.3f}  {count[name]:12d}  {start} -> {end}")


if __name__ == "__main__":
    main()
