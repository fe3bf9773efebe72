#!/usr/bin/env python3
"""Unit test of the infill and the tile statistics against the reference model and the line buffer's schedule."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from bisect import bisect_right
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
PRIVATE_MODELS = [HERE / "models" / "dmsc_sram_512x64.sv", HERE / "models" / "dmsc_clock_gate.sv"]
KIT_WRAPPERS = ["ihp/dmsc_sram_512x64.sv", "ihp/dmsc_clock_gate.sv"]
SRAM_MODELS = Path("ihp-sg13g2") / "libs.ref" / "sg13g2_sram" / "verilog"
KIT_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Line buffer: three 512x64 macros side by side, four row slots of 48 bits
LINE_MACROS = 3
MACRO_BITS = 64
SLOT_BITS = 48
WORDS = 512

# The infill takes the line start of drive record L on edge L + 1, reads
# word w on edge L + 2 + 2w and writes it on the next edge, so at a line
# period of 1,024 the last write falls on the edge that takes the next start.
READ_LEAD = 2
WRITE_LEAD = 3

# Site gates: the end of the first and last clock that each passes in a line
# time in which its site runs, counted from the line start as clock 0
SITE_STAGES = {"u_gradient_gate": (5, 1028), "u_choice_gate": (6, 1029), "u_result_gate": (7, 1030)}

# Incoming word gate: word w of row n loads at the edge that ends clock 2w + 2
# of line time n, for the rows of line times 0 to H-1
WORD_LOAD_CLOCK = 2

# Reads and writes of each macro over a 16-line frame: release 2.1 (a third
# of the power workload's) and release 2.2
FRAME16_TOTALS = {
    "nibble": [(8192, 8192), (8192, 8192), (8192, 8192)],
    "whole": [(6144, 4096), (4096, 4096), (6144, 4096)],
}

# Each case is a run of frames back to back at one line period.
CASES = {
    "period1024": (1024, [(16, "texture"), (24, "edges"), (16, "extremes")]),
    "period1027": (1027, [(24, "mixed"), (16, "noise"), (24, "flat")]),
    "stripes1024": (1024, [(16, "stripes"), (24, "rectangles")]),
    "scan1024": (1024, [(16, "edges"), (16, "texture")]),
}

# Case scan1024 holds scan_en high wherever nothing is due: in reset, before
# the first frame and from each frame's last pan beat to the next frame. It
# also raises scan_en for short stretches (frame, line time, clock in the
# line, clocks) that hold off accesses, each ending on a read edge. Line times
# n to n + 4 take something from a stretch in line time n (its reads, the row
# that it writes or the window), so pan rows n - 2 to n + 2 and the tile rows
# that those line times finish are compared in their clocks only.
SCAN_STRETCHES = {
    "scan1024": [(0, 8, 300, 6), (0, 9, 601, 5)],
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


def simulator_command():
    """The simulator's Verilator-style build command from the tool settings."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk",
                             "--eval", "show-sim-verilate: ; @echo $(SIM_VERILATE)", "show-sim-verilate"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise SystemExit("cannot read SIM_VERILATE from tools/tools.mk")
    return result.stdout.strip()


def build(simulator, rtl, work, kit, capture_check, pdk_root):
    """Build the bench; None if the build fails."""
    work.mkdir(parents=True, exist_ok=True)
    options = []
    if kit:
        models = Path(pdk_root) / SRAM_MODELS
        memories = [models / name for name in KIT_MODELS] + [ROOT / "tb" / "kit_cells.sv"]
        memories += [rtl / name for name in KIT_WRAPPERS]
        options = ["-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DKIT_MEMORIES"]
    else:
        memories = PRIVATE_MODELS
    if capture_check:
        options.append("-DCHECK_CAPTURE_CLOCK")
    sources = list(memories) + [rtl / name for name in DESIGN] + [HERE / "tb_infill.sv"]
    for source in sources:
        if not source.exists():
            raise SystemExit("missing source %s" % source)
    folder = work / ("obj" + ("_kit" if kit else "") + ("_capture" if capture_check else ""))
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "--build-jobs", "4", "-Wno-fatal",
        "--x-assign", "unique", "--x-initial", "unique"] + options + [
        "--top-module", "tb_infill", "--Mdir", str(folder), "-o", "tb_infill"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        return None
    return folder / "tb_infill"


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


def scan_levels(name, count, frames, starts, period):
    """scan_en of each drive record, and the pan rows and tile rows, (frame, row), compared in their clocks only."""
    levels = [0] * count
    rows = set()
    tiles = set()
    if name not in SCAN_STRETCHES:
        return levels, rows, tiles
    idle = 0
    for (height, _), first in zip(frames, starts):
        levels[idle:first] = [1] * (first - idle)
        idle = first + (height + 1) * period + PAN_DELAY + BEATS - 1
    levels[idle:] = [1] * (count - idle)
    for frame, n, offset, clocks in SCAN_STRETCHES[name]:
        height = frames[frame][0]
        begin = starts[frame] + n * period + offset
        levels[begin:begin + clocks] = [1] * clocks
        rows.update((frame, y) for y in range(n - 2, n + 3) if 0 <= y < height)
        tiles.update((frame, (m - 3) // 4) for m in range(n, n + 5) if m % 4 == 3 and m < height)
    return levels, rows, tiles


def write_drive(path, records, levels):
    with open(path, "w") as out:
        for (reset, start, index, valid, data, lines), scan in zip(records, levels):
            out.write("%x %x %04x %x %06x %04x %x\n" % (reset, start, index, valid, data, lines, scan))


def expected(frames, starts, period, unchecked_rows, unchecked_tiles):
    """Pan beats and statistics words due, with None for a word compared in its clock only."""
    pan = {}
    strobes = {}
    writes = {}
    for number, ((height, picture), first) in enumerate(zip(frames, starts)):
        dense = dmsc_model.dense_pan(picture)
        for y in range(height):
            line_start = first + (y + 2) * period
            for j in range(BEATS):
                word = int(dense[y, 2 * j]) | int(dense[y, 2 * j + 1]) << 12
                if (number, y) in unchecked_rows:
                    word = None
                pan[line_start + PAN_DELAY + j] = (int(j == 0), y, word)
        for T in range(height // 4):
            line_start = first + (4 * T + 3) * period
            for tx in range(512):
                red, green, blue, mean = dmsc_model.stats_tile(picture, T, tx)
                word = dmsc_model.stats_word(red, green, blue, mean)
                if (number, T) in unchecked_tiles:
                    word = None
                strobes[(T, tx, line_start + 2 * tx)] = True
                writes[(T % 3, tx, line_start + 2 * tx)] = word
    return pan, strobes, writes


def slot_macros(slot, layout):
    """Line macros that hold row slot `slot`."""
    if layout == "nibble":
        return set(range(LINE_MACROS))
    low = SLOT_BITS * slot
    high = low + SLOT_BITS - 1
    return {m for m in range(LINE_MACROS) if low < MACRO_BITS * (m + 1) and high >= MACRO_BITS * m}


def line_macros(n, height, layout):
    """Macros read and macros written in line time n of a frame."""
    reads = set()
    if 2 <= n <= height + 1:
        if layout == "whole" and n % 4 in (1, 2):
            # Output rows 4T - 1 and 4T hold no colour site and need only their own slot.
            reads = slot_macros((n + 2) % 4, layout)
        else:
            reads = set(range(LINE_MACROS))
    writes = slot_macros(n % 4, layout) if n < height else set()
    return reads, writes


def frame_totals(height, layout):
    totals = [[0, 0] for _ in range(LINE_MACROS)]
    for n in range(height + FLUSH_LINES):
        for write, macros in enumerate(line_macros(n, height, layout)):
            for m in macros:
                totals[m][write] += WORDS
    return [tuple(pair) for pair in totals]


def access_schedule(frames, starts, period, layout):
    """Accesses due, {(macro, write, clock): (frame, line time)}, and where each line time's accesses begin."""
    due = {}
    spans = []
    for number, ((height, _), first) in enumerate(zip(frames, starts)):
        for n in range(height + FLUSH_LINES):
            start = first + n * period
            spans.append((start + READ_LEAD, number, n))
            reads, writes = line_macros(n, height, layout)
            for write, macros, lead in ((0, reads, READ_LEAD), (1, writes, WRITE_LEAD)):
                for m in macros:
                    for w in range(WORDS):
                        due[(m, write, start + lead + 2 * w)] = (number, n)
    return due, spans


def kind_name(write):
    return "write" if write else "read"


def check_accesses(seen, due, spans, period):
    """Access misses, grouped by macro, kind and line time, and the counts per line time."""
    begins = [span[0] for span in spans]

    def place(cycle):
        index = bisect_right(begins, cycle) - 1
        if index >= 0 and cycle < begins[index] + period:
            return spans[index][1:]
        return None

    groups = {}
    for key in seen - set(due):
        groups.setdefault(("extra", key[0], key[1], place(key[2])), []).append(key[2])
    for key in set(due) - seen:
        groups.setdefault(("missing", key[0], key[1], due[key]), []).append(key[2])
    misses = []
    for (verdict, macro, write, where), cycles in sorted(groups.items(), key=lambda item: min(item[1])):
        text = "outside the line times" if where is None else "frame %d line time %d" % where
        misses.append("%s access: u_line%d %s, %d clocks in %s (clocks %d to %d)"
                      % (verdict, macro, kind_name(write), len(cycles), text, min(cycles), max(cycles)))

    table = {}
    for key, where in due.items():
        table.setdefault(where, [0] * (4 * LINE_MACROS))[4 * key[0] + 2 * key[1] + 1] += 1
    for key in seen:
        where = place(key[2])
        if where is not None:
            table.setdefault(where, [0] * (4 * LINE_MACROS))[4 * key[0] + 2 * key[1]] += 1
    return misses, table


def check_capture(records):
    groups = {}
    for cycle, macro, rose, scan in records:
        groups.setdefault((macro, rose, scan), []).append(cycle)
    misses = []
    for (macro, rose, scan), cycles in sorted(groups.items()):
        if scan:
            what = "did not rise with scan_en high"
        elif rose:
            what = "rose with no read on the clock before"
        else:
            what = "did not rise after a read"
        misses.append("capture clock of u_line%d %s: %d clocks from clock %d"
                      % (macro, what, len(cycles), min(cycles)))
    return misses


def check_scan_side(gates, changes, held, scan_case):
    """Gates closed with scan_en high, read data changed with no read, and scan_en that met no request."""
    misses = []
    groups = {}
    for cycle, name in gates:
        groups.setdefault(name, []).append(cycle)
    for name, cycles in sorted(groups.items()):
        misses.append("gated clock of %s did not rise with scan_en high: %d clocks from clock %d"
                      % (name, len(cycles), min(cycles)))
    groups = {}
    for cycle, macro in changes:
        groups.setdefault(macro, []).append(cycle)
    for macro, cycles in sorted(groups.items()):
        misses.append("read data of u_line%d changed with no read on the clock before: %d clocks from clock %d"
                      % (macro, len(cycles), min(cycles)))
    if scan_case:
        for m in range(LINE_MACROS):
            if not any(key[0] == m for key in held):
                misses.append("no request of u_line%d met scan_en high, so its scan side was not exercised" % m)
    return misses


def site_schedule(frames, starts, period):
    """Site gate edges due, {(gate, clock): (frame, line time)}, as the log numbers the edge that ends a clock."""
    due = {}
    for number, ((height, _), first) in enumerate(zip(frames, starts)):
        for n in range(3, height + 1):
            sites = ["u_main_site"] if n % 4 in (3, 0) else []
            if n % 4 == 3 and n <= height - 1:
                sites.append("u_lower_site")
            start = first + n * period
            for site in sites:
                for gate, (begin, end) in SITE_STAGES.items():
                    for clock in range(begin, end + 1):
                        due[("%s.%s" % (site, gate), start + clock + 1)] = (number, n)
    return due


def check_sites(pulses, due, spans, period, scan_edges):
    """Site gate edges passed where the schedule shuts them, and shut where it passes them."""
    begins = [span[0] for span in spans]

    def place(cycle):
        index = bisect_right(begins, cycle) - 1
        if index >= 0 and cycle < begins[index] + period:
            return spans[index][1:]
        return None

    # The first two edges come before the reset.
    seen = {(gate, cycle) for gate, cycle, scan in pulses if not scan and cycle > 1}
    due = {key: where for key, where in due.items() if key[1] not in scan_edges}
    groups = {}
    for key in seen - set(due):
        groups.setdefault(("passed a shut edge", key[0], place(key[1])), []).append(key[1])
    for key in set(due) - seen:
        groups.setdefault(("shut a required edge", key[0], due[key]), []).append(key[1])
    misses = []
    for (verdict, gate, where), cycles in sorted(groups.items(), key=lambda item: min(item[1])):
        text = "outside the line times" if where is None else "in frame %d line time %d" % where
        misses.append("site gate %s %s: %d edges %s (clocks %d to %d)"
                      % (gate, verdict, len(cycles), text, min(cycles), max(cycles)))
    return misses


def word_gate_schedule(frames, starts, period):
    """Incoming word gate edges of the rows, {edge: (frame, line time, clock, required)}, and each line
    time's first edge, as the log numbers the edge that ends a clock."""
    edges = {}
    lines = []
    for number, ((height, _), first) in enumerate(zip(frames, starts)):
        for n in range(height + FLUSH_LINES):
            start = first + n * period
            lines.append((start + 1, number, n))
            if n >= height:
                continue
            required = n >= 3 and n % 4 in (0, 3)
            for w in range(WORDS):
                clock = WORD_LOAD_CLOCK + 2 * w
                edges[start + 1 + clock] = (number, n, clock, required)
    return edges, lines


def check_word_gate(pulses, edges, lines, period, scan_edges):
    """Incoming word gate edges passed where the rule shuts them and required edges shut, and the counts."""
    begins = [line[0] for line in lines]

    def place(edge):
        index = bisect_right(begins, edge) - 1
        if index >= 0 and edge < begins[index] + period:
            return lines[index][1], lines[index][2], edge - begins[index]
        return None

    # The first two edges come before the reset.
    passed = {edge for edge, scan in pulses if not scan and edge > 1}
    edges = {edge: where for edge, where in edges.items() if edge not in scan_edges}
    groups = {}
    for edge in passed - set(edges):
        where = place(edge)
        key = ("passed a shut edge", None if where is None else where[:2])
        groups.setdefault(key, []).append((edge, None if where is None else where[2]))
    for edge, (number, n, clock, required) in edges.items():
        if required and edge not in passed:
            groups.setdefault(("shut a required edge", (number, n)), []).append((edge, clock))
    misses = []
    for (verdict, where), found in sorted(groups.items(), key=lambda item: min(item[1])):
        found.sort()
        count = "%d edge%s" % (len(found), "" if len(found) == 1 else "s")
        if where is None:
            text = "%s outside the line times" % count
        else:
            clocks = "clock %d" % found[0][1] if len(found) == 1 else "clocks %d to %d" % (found[0][1], found[-1][1])
            text = "%s in frame %d line time %d, %s" % ((count,) + where + (clocks,))
        edges_text = "edge %d" % found[0][0] if len(found) == 1 else "edges %d to %d" % (found[0][0], found[-1][0])
        misses.append("incoming word gate %s: %s (%s)" % (verdict, text, edges_text))

    counts = dict(passed=len(passed),
                  required=sum(1 for where in edges.values() if where[3]),
                  free=sum(1 for where in edges.values() if not where[3]),
                  passed_required=sum(1 for edge in passed if edge in edges and edges[edge][3]),
                  passed_free=sum(1 for edge in passed if edge in edges and not edges[edge][3]))
    return misses, counts


def check_gate_edges(records):
    """Gated clocks that rose with clk low or were high while it was low."""
    groups = {}
    for cycle, name, what in records:
        groups.setdefault((name, what), []).append(cycle)
    words = {"rose": "rose with clk_pix low", "high": "was high while clk_pix was low"}
    return ["gated clock of %s %s: %d clocks from clock %d" % (name, words[what], len(cycles), min(cycles))
            for (name, what), cycles in sorted(groups.items())]


def check_pins(records):
    groups = {}
    for cycle, macro, *values in records:
        groups.setdefault((macro, tuple(values)), []).append(cycle)
    misses = []
    for (macro, values), cycles in sorted(groups.items()):
        misses.append("u_line%d pins A_MEN %d A_WEN %d A_REN %d with request %d write %d scan_en %d: "
                      "%d clocks from clock %d" % ((macro,) + values + (len(cycles), min(cycles))))
    return misses


def compare(log_path, pan, strobes, writes, corrupt):
    misses = []
    seen_pan = {}
    seen_strobes = {}
    seen_writes = {}
    accesses = set()
    held = set()
    capture = []
    pins = []
    gates = []
    changes = []
    site_pulses = set()
    word_pulses = set()
    gate_edges = []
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
        elif fields[0] == "A":
            accesses.add((int(fields[2]), int(fields[3]), int(fields[1])))
        elif fields[0] == "H":
            held.add((int(fields[2]), int(fields[3]), int(fields[1])))
        elif fields[0] == "C":
            capture.append(tuple(int(field) for field in fields[1:]))
        elif fields[0] == "G":
            gates.append((int(fields[1]), fields[2]))
        elif fields[0] == "R":
            changes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "M":
            pins.append(tuple(int(field) for field in fields[1:]))
        elif fields[0] == "Q":
            site_pulses.add((fields[2], int(fields[1]), int(fields[3])))
        elif fields[0] == "W":
            word_pulses.add((int(fields[1]), int(fields[2])))
        elif fields[0] == "E":
            gate_edges.append((int(fields[1]), fields[2], fields[3]))
        else:
            misses.append("unparsed log line: %s" % line.strip())
    if not ended:
        misses.append("log has no END record")

    if corrupt:
        compared = sorted(cycle for cycle, value in pan.items() if value[2] is not None)
        cycle = compared[len(compared) // 2]
        first, row, word = pan[cycle]
        pan[cycle] = (first, row, word ^ 0x001000)
        compared = sorted(key for key, word in writes.items() if word is not None)
        writes[compared[len(compared) // 3]] ^= 1 << 40

    # Dense pan: every beat at its clock, nothing else
    for cycle, value in pan.items():
        got = seen_pan.get(cycle)
        if value[2] is None:
            if got is None or got[:2] != value[:2]:
                misses.append("pan at clock %d: expected first %d row %d, got %s" % ((cycle,) + value[:2] + (got,)))
        elif got != value:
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
        if word is not None and value != word:
            misses.append("statistics macro %d address %d at %d: expected %016x, got %016x"
                          % (macro, address, cycle, word, value))
    for key in set(seen_writes) - matched:
        misses.append("statistics write macro %d address %d at clock %d not due" % key)
    return misses, len(seen_pan), len(seen_writes), dict(accesses=accesses, held=held, capture=capture, pins=pins,
                                                         gates=gates, changes=changes, site_pulses=site_pulses,
                                                         word_pulses=word_pulses, gate_edges=gate_edges)


def run_case(program, name, arguments, work):
    """Run one case; its messages, the pan and statistics counts, ACCESSES lines and seconds taken."""
    begin = time.time()
    period, kinds = CASES[name]
    frames = [(height, image(kind, height, arguments.seed + index))
              for index, (height, kind) in enumerate(kinds)]
    records, starts = drive(period, frames, arguments.seed)
    levels, unchecked_rows, unchecked_tiles = scan_levels(name, len(records), frames, starts, period)
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    write_drive(folder / "drive.txt", records, levels)
    run = subprocess.run([str(program), "+drive=%s" % (folder / "drive.txt"),
                          "+log=%s" % (folder / "log.txt"),
                          "+verilator+rand+reset+2",
                          "+verilator+seed+%d" % (arguments.seed + 17)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        return (["simulation failed: " + (run.stdout[-2000:] + run.stderr[-2000:]).strip()], 0, 0, [],
                time.time() - begin)

    pan, strobes, writes = expected(frames, starts, period, unchecked_rows, unchecked_tiles)
    misses, pan_count, write_count, logged = compare(folder / "log.txt", pan, strobes, writes, arguments.corrupt)
    accesses = logged["accesses"]
    due, spans = access_schedule(frames, starts, period, arguments.slots)

    # Record r sets scan_en for edge r + 1, where it holds off the access due.
    scan_edges = {record + 1 for record, level in enumerate(levels) if level}
    due = {key: where for key, where in due.items() if key[2] not in scan_edges}
    access_misses, table = check_accesses(accesses, due, spans, period)
    site_due = site_schedule(frames, starts, period)
    site_misses = check_sites(logged["site_pulses"], site_due, spans, period, scan_edges)
    word_edges, lines = word_gate_schedule(frames, starts, period)
    word_misses, word_counts = check_word_gate(logged["word_pulses"], word_edges, lines, period, scan_edges)
    misses = (access_misses + site_misses + word_misses + check_gate_edges(logged["gate_edges"])
              + check_pins(logged["pins"]) + check_capture(logged["capture"])
              + check_scan_side(logged["gates"], logged["changes"], logged["held"], name in SCAN_STRETCHES) + misses)

    # Counts per line time, seen then due
    with open(folder / "accesses.txt", "w") as out:
        out.write("# frame line, then reads and writes of u_line0 to u_line2, seen/due\n")
        for (number, n), counts in sorted(table.items()):
            cells = ["%d/%d" % (counts[i], counts[i + 1]) for i in range(0, len(counts), 2)]
            out.write("%d %d  %s\n" % (number, n, "  ".join(cells)))

    summary = []
    for m in range(LINE_MACROS):
        seen = [sum(1 for key in accesses if key[:2] == (m, write)) for write in (0, 1)]
        scheduled = [sum(1 for key in due if key[:2] == (m, write)) for write in (0, 1)]
        summary.append("ACCESSES u_line%d reads %d writes %d due reads %d writes %d"
                       % (m, seen[0], seen[1], scheduled[0], scheduled[1]))
    summary.append("SITES %d site gate edges passed in functional mode, %d due"
                   % (sum(1 for pulse in logged["site_pulses"] if not pulse[2]), len(site_due)))
    summary.append("WORD %(passed)d incoming word gate edges passed in functional mode, %(passed_required)d of "
                   "%(required)d required and %(passed_free)d of %(free)d free" % word_counts)
    if name in SCAN_STRETCHES:
        summary.append("SCAN %d edges with scan_en high, %d requests held off (%s), %d pan beats compared in their "
                       "clocks only" % (len(scan_edges), len(logged["held"]), ", ".join(
                           "u_line%d %d" % (m, sum(1 for key in logged["held"] if key[0] == m))
                           for m in range(LINE_MACROS)), sum(1 for value in pan.values() if value[2] is None)))
    return misses, pan_count, write_count, summary, time.time() - begin


# Self-test faults on release 2.2's sources: (name, file, text, replacement,
# build with the kit's memories, check the capture clock, expected message,
# case). A run with no message must pass.
SELF_TEST_CASE = "stripes1024"
SCAN_CASE = "scan1024"

MUTANTS = [
    ("unchanged", "dmsc_infill.sv", "", "", True, True, None),
    ("scan_unchanged", "dmsc_infill.sv", "", "", True, True, None, SCAN_CASE),
    ("read_all", "dmsc_infill.sv",
     "read_select <= start_read ? (pan_only ? slot_macros(line_index[1:0] + 2'd2) : 3'b111) : 3'b000;",
     "read_select <= start_read ? 3'b111 : 3'b000;",
     False, False, r"^extra access: u_line\d read"),
    ("write_all", "dmsc_infill.sv",
     "write_select <= start_write ? slot_macros(line_index[1:0]) : 3'b000;",
     "write_select <= start_write ? 3'b111 : 3'b000;",
     False, False, r"^extra access: u_line\d write"),
    ("write_short", "dmsc_infill.sv", "2'd1:    slot_macros = 3'b011;", "2'd1:    slot_macros = 3'b001;",
     False, False, r"^missing access: u_line1 write"),
    ("slot_shift", "dmsc_infill.sv", "<< (8'd48 * line_phase);", "<< (8'd48 * line_phase + 8'd12);",
     False, False, r"^pan at clock"),
    ("capture_open", "ihp/dmsc_sram_512x64.sv", ".enable      (read_done),", ".enable      (1'b1),",
     True, True, r"^capture clock of u_line\d rose with no read"),
    ("capture_early", "ihp/dmsc_sram_512x64.sv", ".enable      (read_done),",
     ".enable      (request & ~write & ~scan_en),",
     True, True, r"^capture clock of u_line\d did not rise after a read"),
    ("enable_on_write", "ihp/dmsc_sram_512x64.sv", ".A_MEN       (request & ~scan_en),",
     ".A_MEN       ((request | write) & ~scan_en),",
     True, False, r"^u_line\d pins A_MEN 1"),
    ("enable_in_scan", "ihp/dmsc_sram_512x64.sv", ".A_MEN       (request & ~scan_en),", ".A_MEN       (request),",
     True, True, r"^read data of u_line\d changed with no read", SCAN_CASE),
    ("read_done_scan", "ihp/dmsc_sram_512x64.sv", "read_done <= request & ~write & ~scan_en;",
     "read_done <= request & ~write;", True, True, r"^capture clock of u_line\d rose with no read", SCAN_CASE),
    ("capture_test_low", "ihp/dmsc_sram_512x64.sv", ".test_enable (scan_en),", ".test_enable (1'b0),",
     True, True, r"^capture clock of u_line\d did not rise with scan_en high", SCAN_CASE),
    ("window_test_low", "dmsc_infill.sv", ".enable      (token[3]),\n    .test_enable (scan_en),",
     ".enable      (token[3]),\n    .test_enable (1'b0),",
     False, False, r"^gated clock of u_window_gate did not rise with scan_en high", SCAN_CASE),
    ("result_open", "dmsc_infill_site.sv", ".enable      (valid_choice),", ".enable      (1'b1),",
     False, False, r"^site gate u_(main|lower)_site.u_result_gate passed a shut edge"),
    ("gate_clock_inverted", "ihp/dmsc_clock_gate.sv", ".CLK  (clk),", ".CLK  (~clk),",
     True, False, r"^gated clock of \S+ rose with clk_pix low"),
    ("word_open_at_start", "dmsc_infill.sv", ".enable      (word_phase),", ".enable      (word_phase | line_start),",
     False, False, r"^incoming word gate passed a shut edge"),
    ("word_shut_at_top", "dmsc_infill.sv", ".enable      (word_phase),", ".enable      (word_phase & ~line_top),",
     False, False, r"^incoming word gate shut a required edge"),
    ("word_required_only", "dmsc_infill.sv", "assign word_phase = buffer_run & buffer_count[0] & line_write;",
     "assign word_phase = buffer_run & buffer_count[0] & line_write & (line_phase[0] == line_phase[1])"
     " & (line_number >= 14'd3);", False, False, None),
]


def self_test(simulator, rtl, arguments, pdk_root):
    """Plant one fault per check in a copy of release 2.2's sources and see the bench fail with its message."""
    failures = []
    arguments.slots = "whole"
    for name, file_name, text, replacement, kit, capture_check, message, *case in MUTANTS:
        begin = time.time()
        work = arguments.work / "self_test" / name
        copy = work / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(rtl, copy)
        target = copy / file_name
        source = target.read_text()
        if text and source.count(text) != 1:
            print("self-test %-16s text to change found %d times in %s, not once"
                  % (name, source.count(text), file_name))
            failures.append(name)
            continue
        target.write_text(source.replace(text, replacement) if text else source)
        program = build(simulator, copy, work, kit, capture_check, pdk_root)
        if program is None:
            print("self-test %-16s build failed" % name)
            failures.append(name)
            continue
        misses, _, _, _, _ = run_case(program, case[0] if case else SELF_TEST_CASE, arguments, work)
        if message is None:
            ok = not misses
            verdict = "passes as it should" if ok else "FAILS, but should pass"
        else:
            seen = [miss for miss in misses if re.search(message, miss)]
            ok = bool(seen)
            verdict = "caught, %d of %d messages: %s" % (len(seen), len(misses), seen[0]) if ok else "NOT caught"
        print("self-test %-16s %s (%.0f s)" % (name, verdict, time.time() - begin))
        if not ok:
            failures.append(name)
            for miss in misses[:5]:
                print("    " + miss)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected pan beat and one statistics word")
    parser.add_argument("--rtl", type=Path, default=None,
                        help="folder of the design files (default rtl/, and release 2.2's sources "
                             "for --self-test)")
    parser.add_argument("--work", type=Path, default=BUILD,
                        help="folder for the build and the vectors")
    parser.add_argument("--slots", choices=["nibble", "whole"], default="nibble",
                        help="line buffer layout: four bits of every pixel in each macro (release 2.1) "
                             "or whole row slots (release 2.2)")
    parser.add_argument("--kit-memories", action="store_true",
                        help="build with the IHP wrappers of the design folder and the kit's SRAM models")
    parser.add_argument("--check-capture-clock", action="store_true",
                        help="check each line wrapper's read capture clock (needs u_capture_gate)")
    parser.add_argument("--self-test", action="store_true",
                        help="run the bench on copies of release 2.2's sources with one fault each")
    parser.add_argument("--simulator", help="Verilator-style build command (default: SIM_VERILATE)")
    parser.add_argument("--pdk-root", default=None, help="kit folder (default: $PDK_ROOT or /opt/pdk)")
    arguments = parser.parse_args()

    if arguments.check_capture_clock and not arguments.kit_memories:
        parser.error("--check-capture-clock needs --kit-memories")
    for name in arguments.cases:
        if name not in CASES:
            parser.error("unknown case %s; cases: %s" % (name, ", ".join(sorted(CASES))))
    pdk_root = arguments.pdk_root or os.environ.get("PDK_ROOT", "/opt/pdk")
    simulator = arguments.simulator or simulator_command()
    arguments.work = arguments.work.resolve()

    # Schedule against the published totals
    for layout, totals in FRAME16_TOTALS.items():
        if frame_totals(16, layout) != totals:
            print("infill: FAIL, the %s schedule gives %s over a 16-line frame, the specification %s"
                  % (layout, frame_totals(16, layout), totals))
            return 1

    if arguments.self_test:
        rtl = arguments.rtl or ROOT / "build" / "lowpower" / "src" / "rtl"
        failures = self_test(simulator, rtl.resolve(), arguments, pdk_root)
        if failures:
            print("infill self-test: FAIL (%s)" % ", ".join(failures))
            return 1
        print("infill self-test: PASS, %d runs on copies of %s" % (len(MUTANTS), rtl))
        return 0

    rtl = arguments.rtl or ROOT / "rtl"
    print("schedule %s, a 16-line frame: %s" % (arguments.slots, ", ".join(
        "u_line%d reads %d writes %d" % ((m,) + pair)
        for m, pair in enumerate(frame_totals(16, arguments.slots)))))
    begin = time.time()
    program = build(simulator, rtl.resolve(), arguments.work, arguments.kit_memories,
                    arguments.check_capture_clock, pdk_root)
    if program is None:
        print("infill: FAIL, bench build failed (see %s)" % (arguments.work / "build.log"))
        return 1
    print("build %.0f s" % (time.time() - begin))

    failed = False
    for name in arguments.cases:
        misses, pan_count, write_count, summary, seconds = run_case(program, name, arguments, arguments.work)
        kinds_text = ", ".join("%d lines %s" % frame for frame in CASES[name][1])
        if misses:
            failed = True
            print("%s: FAIL, %d mismatches (%s), %.0f s" % (name, len(misses), kinds_text, seconds))
            for miss in misses[:20]:
                print("  " + miss)
        else:
            print("%s: pass, %d pan beats and %d statistics words (%s), %.0f s"
                  % (name, pan_count, write_count, kinds_text, seconds))
        for line in summary:
            print("  " + line)
    if failed:
        print("infill: FAIL on %s" % rtl)
        return 1
    print("infill: PASS, %d cases on %s, %s slots%s%s" % (
        len(arguments.cases), rtl, arguments.slots, ", kit memories" if arguments.kit_memories else "",
        ", capture clock checked" if arguments.check_capture_clock else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
