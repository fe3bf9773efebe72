#!/usr/bin/env python3
"""Unit test of the infill and the tile statistics against the reference model."""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "infill"
sys.path.insert(0, str(ROOT / "model"))

import dmsc_model  # noqa: E402
import scenes  # noqa: E402

K = dmsc_model.K
BEATS = 1024
FLUSH_LINES = 12
PAN_DELAY = 9
STROBE_BOUND = 10
WRITE_BOUND = 12
RESET_CLOCKS = 6

DESIGN = ["dmsc_infill_site.sv", "dmsc_infill.sv", "dmsc_stats.sv"]
BENCH = [HERE / "models" / "dmsc_sram_512x64.sv", HERE / "models" / "dmsc_clock_gate.sv",
         HERE / "tb_infill.sv"]

# Each case is a run of frames back to back at one line period.
CASES = {
    "period1024": (1024, [(16, "texture"), (24, "edges"), (16, "extremes")]),
    "period1027": (1027, [(24, "mixed"), (16, "noise"), (24, "flat")]),
    "stripes1024": (1024, [(16, "stripes"), (24, "rectangles")]),
}


def image(kind, height, seed):
    rng = np.random.default_rng([seed, height, len(kind)])
    if kind == "noise":
        return rng.integers(0, 4096, (height, scenes.WIDTH))
    if kind == "extremes":
        return rng.choice([0, 1, 4094, 4095], (height, scenes.WIDTH))
    if kind == "stripes":
        # Thin lines in all four directions with jumps at the stripe edges.
        y, x = np.mgrid[0:height, 0:scenes.WIDTH]
        picture = np.where((x // 3) % 2 == 0, 3900, 200)
        picture = np.where((x + y) % 7 == 0, 4095, picture)
        picture = np.where((x - y) % 5 == 0, 0, picture)
        picture = np.where(y % 6 == 3, 2048, picture)
        picture[:, :2] = 4095
        picture[:, -2:] = 0
        return np.minimum(picture + rng.integers(0, 3, picture.shape), 4095)
    return scenes.corrected(scenes.scene(kind, height, seed))


def build(rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    sources = [rtl / name for name in DESIGN] + BENCH
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_infill", "--Mdir", str(work / "obj"),
               "-o", "tb_infill"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("testbench build failed")
    return work / "obj" / "tb_infill"


def drive(period, frames, seed):
    """Clock records as the sequencer presents them, and each frame's first line start."""
    rng = np.random.default_rng(seed)
    records = []

    def idle(count, lines):
        for _ in range(count):
            records.append((1, 0, int(rng.integers(0, 1 << 14)), 0,
                            int(rng.integers(0, 1 << 24)), lines))

    for _ in range(RESET_CLOCKS):
        records.append((0, 0, 0, 0, 0, 16))
    idle(40, 16)
    starts = []
    for height, picture in frames:
        first = len(records)
        starts.append(first)
        for n in range(height + FLUSH_LINES):
            for j in range(period):
                if j >= BEATS or n >= height:
                    junk = int(rng.integers(0, 1 << 24))
                    records.append((1, int(j == 0), n if j == 0 else int(rng.integers(0, 1 << 14)),
                                    0, junk, height))
                else:
                    data = int(picture[n, 2 * j]) | int(picture[n, 2 * j + 1]) << 12
                    records.append((1, int(j == 0), n if j == 0 else int(rng.integers(0, 1 << 14)),
                                    1, data, height))
        # Minimum blanking after the last window, as the interface allows.
        idle(BEATS + K - period, height)
    idle(64, 16)
    return records, starts


def write_drive(path, records):
    with open(path, "w") as out:
        for reset, start, index, valid, data, lines in records:
            out.write("%x %x %04x %x %06x %04x\n" % (reset, start, index, valid, data, lines))


def expected(frames, starts, period):
    pan = {}
    strobes = {}
    writes = {}
    for (height, picture), first in zip(frames, starts):
        dense = dmsc_model.dense_pan(picture)
        for y in range(height):
            line_start = first + (y + 2) * period
            for j in range(BEATS):
                word = int(dense[y, 2 * j]) | int(dense[y, 2 * j + 1]) << 12
                pan[line_start + PAN_DELAY + j] = (int(j == 0), y, word)
        for T in range(height // 4):
            line_start = first + (4 * T + 3) * period
            for tx in range(512):
                red, green, blue, mean = dmsc_model.stats_tile(picture, T, tx)
                word = dmsc_model.stats_word(red, green, blue, mean)
                strobes[(T, tx, line_start + 2 * tx)] = True
                writes[(T % 3, tx, line_start + 2 * tx)] = word
    return pan, strobes, writes


def compare(log_path, pan, strobes, writes, corrupt):
    misses = []
    seen_pan = {}
    seen_strobes = {}
    seen_writes = {}
    last_write = None
    last_strobe = None
    ended = False
    for line in open(log_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "END":
            ended = True
        elif fields[0] == "P":
            seen_pan[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4], 16))
        elif fields[0] == "T":
            cycle = int(fields[1])
            if last_strobe is not None and cycle - last_strobe < 2:
                misses.append("strobes on consecutive clocks at %d" % cycle)
            last_strobe = cycle
            seen_strobes.setdefault((int(fields[2]), int(fields[3])), []).append(cycle)
        elif fields[0] == "S":
            cycle = int(fields[1])
            if last_write is not None and cycle - last_write < 2:
                misses.append("writes on consecutive clocks at %d" % cycle)
            last_write = cycle
            seen_writes[(int(fields[2]), int(fields[3]), cycle)] = int(fields[4], 16)
        else:
            misses.append("unparsed log line: %s" % line.strip())
    if not ended:
        misses.append("log has no END record")

    if corrupt:
        cycle = sorted(pan)[len(pan) // 2]
        first, row, word = pan[cycle]
        pan[cycle] = (first, row, word ^ 0x001000)
        key = sorted(writes)[len(writes) // 3]
        writes[key] ^= 1 << 40

    # Dense pan: every beat at its clock, nothing else
    for cycle, value in pan.items():
        got = seen_pan.get(cycle)
        if got != value:
            misses.append("pan at clock %d: expected first %d row %d %06x, got %s"
                          % ((cycle,) + value + (got,)))
    for cycle in set(seen_pan) - set(pan):
        misses.append("pan beat at clock %d where none is due" % cycle)

    # Statistics strobes within their bound
    strobe_count = 0
    for row, column, base in strobes:
        found = [cycle for cycle in seen_strobes.get((row, column), [])
                 if base <= cycle <= base + STROBE_BOUND]
        strobe_count += len(found)
        if len(found) != 1:
            misses.append("strobe of tile row %d column %d due by %d: %d found"
                          % (row, column, base + STROBE_BOUND, len(found)))
    if strobe_count != sum(len(cycles) for cycles in seen_strobes.values()):
        misses.append("strobes outside the statistics lines")

    # Statistics writes: macro, address, word and clock
    by_tile = {}
    for (macro, address, cycle), word in seen_writes.items():
        by_tile.setdefault((macro, address), []).append((cycle, word))
    matched = set()
    for (macro, address, base), word in writes.items():
        candidates = [(cycle, value) for cycle, value in by_tile.get((macro, address), [])
                      if base <= cycle <= base + WRITE_BOUND]
        if len(candidates) != 1:
            misses.append("statistics write macro %d address %d due by %d: %d found"
                          % (macro, address, base + WRITE_BOUND, len(candidates)))
            continue
        cycle, value = candidates[0]
        matched.add((macro, address, cycle))
        if value != word:
            misses.append("statistics macro %d address %d at %d: expected %016x, got %016x"
                          % (macro, address, cycle, word, value))
    for key in set(seen_writes) - matched:
        misses.append("statistics write macro %d address %d at clock %d not due" % key)
    return misses, len(seen_pan), len(seen_writes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected pan beat and one statistics word")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="folder of the design files (a modified copy, say)")
    parser.add_argument("--work", type=Path, default=BUILD,
                        help="folder for the build and the vectors")
    arguments = parser.parse_args()

    binary = build(arguments.rtl, arguments.work)
    failed = False
    for name in arguments.cases:
        period, kinds = CASES[name]
        frames = [(height, image(kind, height, arguments.seed + index))
                  for index, (height, kind) in enumerate(kinds)]
        records, starts = drive(period, frames, arguments.seed)
        folder = arguments.work / name
        folder.mkdir(parents=True, exist_ok=True)
        write_drive(folder / "drive.txt", records)
        run = subprocess.run([str(binary), "+drive=%s" % (folder / "drive.txt"),
                              "+log=%s" % (folder / "log.txt"),
                              "+verilator+rand+reset+2",
                              "+verilator+seed+%d" % (arguments.seed + 17)],
                             capture_output=True, text=True)
        if run.returncode != 0:
            print("%s: simulation failed\n%s%s" % (name, run.stdout[-2000:], run.stderr[-2000:]))
            failed = True
            continue
        pan, strobes, writes = expected(frames, starts, period)
        misses, pan_count, write_count = compare(folder / "log.txt", pan, strobes, writes,
                                                 arguments.corrupt)
        kinds_text = ", ".join("%d lines %s" % frame for frame in kinds)
        if misses:
            failed = True
            print("%s: FAIL, %d mismatches (%s)" % (name, len(misses), kinds_text))
            for miss in misses[:20]:
                print("  " + miss)
        else:
            print("%s: pass, %d pan beats and %d statistics words (%s)"
                  % (name, pan_count, write_count, kinds_text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
