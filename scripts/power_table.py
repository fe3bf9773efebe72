#!/usr/bin/env python3
"""Where a layout's power goes, from the sign-off power check's own files.

Reads the check's per-instance table (power/instances.tsv) and the activity
it was computed with (activity/activity.tcl), and writes:
  * power by unit and by class (macros, clock tree, register clock pins,
    register data, logic, leakage);
  * the registers clocked without a gate, by group, with their clock-pin power;
  * each macro's power in the check's model next to its counted accesses
    times the kit's Liberty energies, when an access count is given.

A register's clock-pin power is its clock edges times the energy an edge,
fitted by least squares over the table's flops (internal power against the
toggle rates of their clock, data and output pins).
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import numpy as np

UNITS = ["u_infill", "u_stats", "u_pan_delay", "u_tile_mem", "u_solver", "u_sharpen", "u_seq"]
CLASSES = ["macros", "clock tree", "register clock pins", "register data", "logic", "leakage"]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in path.read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        fail(f"{path} is not a per-instance power table")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed table line: {line[:80]}")
        rows.append((fields[0], fields[1], *map(float, fields[2:])))
    return rows


def clock_energy(rows, activity):
    x, y = [], []
    for name, cell, internal, *_ in rows:
        if not cell.startswith("sg13g2_sdf"):
            continue
        pins = [activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "Q")]
        if None in pins:
            continue
        x.append([pin[0] for pin in pins])
        y.append(internal)
    if len(x) < 100:
        fail("too few registers with activity to fit the clock-pin energy")
    coefficients, *_ = np.linalg.lstsq(np.array(x), np.array(y), rcond=None)
    residual = np.sqrt(np.mean((np.array(x) @ coefficients - np.array(y)) ** 2))
    return coefficients[0], residual, float(np.mean(y)), len(x)


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNITS else "top"


def group_of(name):
    base = re.sub(r"\[\d+\]", "", name.split("$")[0])
    parts = base.split(".")
    parts[-1] = re.sub(r"_?\d+$", "", parts[-1])
    return ".".join(parts)


def macro_energies(liberty):
    """Energy of each A_MEN, A_WEN, A_REN state at a rising A_CLK (pJ)."""
    text = liberty.read_text()
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not start:
        fail(f"no A_CLK pin in {liberty}")
    energies = {}
    for match in re.finditer(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.]+)',
                             text[start.end():]):
        state = tuple(int("!" + pin not in match.group(1).replace(" ", "")) for pin in ("A_MEN", "A_WEN", "A_REN"))
        if state in energies:
            break
        energies[state] = float(match.group(2))
    if len(energies) != 8:
        fail(f"{liberty}: found {len(energies)} of the 8 A_CLK states")
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", type=Path, help="the power check's run folder (holds power/ and activity/)")
    parser.add_argument("--accesses", type=Path, help="ACCESSES lines of the workload run")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="typical Liberty of each macro")
    parser.add_argument("--groups", type=int, default=25, help="ungated register groups to list")
    parser.add_argument("--clock-energy", type=float,
                        help="clock-pin energy an edge in fJ, in place of the fit (to compare two layouts)")
    options = parser.parse_args()

    rows = read_instances(options.check / "power" / "instances.tsv")
    activity = read_activity(options.check / "activity" / "activity.tcl")
    clock = activity.get("clk_pix")
    if clock is None:
        fail("no activity on clk_pix")
    edge_rate = clock[0]

    energy, residual, mean, count = clock_energy(rows, activity)
    print(f"register clock-pin energy {energy * 1e15:.1f} fJ an edge, fitted over {count} registers "
          f"(rms {residual * 1e6:.2f} uW of {mean * 1e6:.2f} uW)")
    if options.clock_energy is not None:
        energy = options.clock_energy * 1e-15
        print(f"register clock-pin energy taken as {options.clock_energy:.1f} fJ an edge")

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_of(name)
        table[unit]["leakage"] += leakage
        dynamic = internal + switching
        if cell.startswith("RM_"):
            table[unit]["macros"] += dynamic
        elif name.startswith("clk") or "lgcp" in cell:
            table["clock tree" if name.startswith("clk") else unit]["clock tree"] += dynamic
        elif cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
            pin = activity.get(f"{name}.CLK")
            if pin is None:
                fail(f"no clock activity on register {name}")
            clock_pins = min(pin[0] * energy, internal)
            table[unit]["register clock pins"] += clock_pins
            table[unit]["register data"] += dynamic - clock_pins
            if pin[0] >= 0.99 * edge_rate:
                entry = ungated[group_of(name)]
                entry[0] += 1
                entry[1] += clock_pins
        else:
            table[unit]["logic"] += dynamic

    order = UNITS + ["top", "clock tree"]
    print()
    print("power by unit and class (mW)")
    print(f"{'unit':14s}" + "".join(f"{c:>21s}" for c in CLASSES) + f"{'total':>10s}")
    sums = collections.defaultdict(float)
    for unit in order:
        values = [table[unit][c] * 1e3 for c in CLASSES]
        for c, v in zip(CLASSES, values):
            sums[c] += v
        print(f"{unit:14s}" + "".join(f"{v:21.3f}" for v in values) + f"{sum(values):10.3f}")
    print(f"{'total':14s}" + "".join(f"{sums[c]:21.3f}" for c in CLASSES) + f"{sum(sums.values()):10.3f}")

    print()
    total_count = sum(v[0] for v in ungated.values())
    total_power = sum(v[1] for v in ungated.values())
    print(f"registers clocked on every edge: {total_count}, clock pins {total_power * 1e3:.3f} mW")
    for group, (number, power) in sorted(ungated.items(), key=lambda kv: -kv[1][1])[:options.groups]:
        print(f"  {number:5d} {power * 1e3:7.3f} mW  {group}")

    if options.accesses:
        energies = {}
        for liberty in options.liberty:
            size = re.search(r"RM_IHPSG13_1P_(\d+x\d+)_", liberty.name)
            if not size:
                fail(f"can't tell the macro size of {liberty}")
            energies[size.group(1)] = macro_energies(liberty)
        counts = {}
        for line in options.accesses.read_text().splitlines():
            match = re.match(r"ACCESSES \S*\.(u_\w+)\.(u_\w+)\.u_access_count reads (\d+) writes (\d+) clocks (\d+)", line)
            if match:
                counts[f"{match.group(1)}.{match.group(2)}"] = tuple(int(match.group(k)) for k in (3, 4, 5))
        if not counts:
            fail(f"no ACCESSES lines in {options.accesses}")
        print()
        print("macros: the check's model against counted accesses (mW)")
        print(f"{'macro':26s}{'reads':>8s}{'writes':>8s}{'a clock':>9s}{'check':>9s}{'counted':>9s}")
        check_sum = counted_sum = accesses = 0.0
        seconds = None
        for name, cell, internal, switching, leakage, total in rows:
            if not cell.startswith("RM_"):
                continue
            key = name.rsplit(".", 1)[0]
            if key not in counts:
                fail(f"no access count for {key}")
            reads, writes, clocks = counts[key]
            seconds = clocks / (edge_rate / 2)
            size = re.search(r"_(\d+x\d+)_", cell).group(1)
            if size not in energies:
                fail(f"no Liberty given for {cell}")
            table_e = energies[size]
            wen = activity.get(f"{name}.A_WEN")
            if wen is None:
                fail(f"no activity on {name}.A_WEN")
            idle = clocks - reads - writes
            joules = (reads * table_e[(1, 0, 1)] + writes * table_e[(1, 1, 0)]
                      + idle * (wen[1] * table_e[(0, 1, 0)] + (1 - wen[1]) * table_e[(0, 0, 1)])) * 1e-12
            counted = joules / seconds
            check_sum += internal + switching + leakage
            counted_sum += counted
            accesses += reads + writes
            print(f"{key:26s}{reads:8d}{writes:8d}{(reads + writes) / clocks:9.3f}"
                  f"{(internal + switching + leakage) * 1e3:9.3f}{counted * 1e3:9.3f}")
        print(f"{'all macros':26s}{'':16s}{accesses / (seconds * edge_rate / 2):9.3f}{check_sum * 1e3:9.3f}{counted_sum * 1e3:9.3f}")


if __name__ == "__main__":
    main()
