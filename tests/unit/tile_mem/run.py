#!/usr/bin/env python3
"""Unit test of the tile memory with the kit's memory models: read data, solver timing and macro accesses."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "tile_mem"
sys.path.insert(0, str(ROOT / "model"))

import dmsc_model  # noqa: E402

K = dmsc_model.K
TILES = dmsc_model.TILES
FLUSH_LINES = dmsc_model.FLUSH_LINES
MACROS = 3

# Clocks after a line start: the statistics write of tile column 0, the
# solver's read of column 0 (on its 8-clock slot grid), the coefficient write
# of a tile after its slot, and the sharpener's read of column 0.
STATS_LEAD = 10
SOLVER_LEAD = 12
SLOT = 8
WRITE_AFTER_SLOT = 26
READ_LEAD = K - 11

RESET_CLOCKS = 4
CUT_CLOCKS = 2
START_CLOCK = 10
SIM_SEED = 9

SRAM_MODELS = Path("ihp-sg13g2") / "libs.ref" / "sg13g2_sram" / "verilog"
DESIGN = ["ihp/dmsc_clock_gate.sv", "ihp/dmsc_sram_1024x64.sv", "dmsc_tile_mem.sv"]

# A case is a list of parts run back to back: ("frame", lines, line period),
# ("random", clocks) or ("fill",). A frame may carry ("cut", line, clock in
# the line), a random part ("cut", clock) and ("scan", clock, clocks).
CASES = {
    "frames1024": dict(parts=[("frame", 16, 1024), ("frame", 24, 1024), ("frame", 16, 1024)], seed=1),
    "frames1025": dict(parts=[("frame", 24, 1025), ("frame", 16, 1025)], seed=2),
    "frames1027": dict(parts=[("frame", 16, 1027), ("frame", 16, 1027)], seed=3),
    "random": dict(parts=[("fill",), ("random", 40000)], seed=4),
    "reset": dict(parts=[("frame", 24, 1024, ("cut", 15, 611)), ("random", 400), ("frame", 16, 1025),
                         ("random", 3000, ("cut", 1700)), ("random", 400)], seed=5),
    "scan": dict(parts=[("fill",), ("random", 12000, ("scan", 3000, 5), ("scan", 8000, 3))], seed=6),
}

# Read capture clocked through a gate, as release 2.2 plans it
PLANNED_CAPTURE = """  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= request & ~scan_en & ~write;
  end

  dmsc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ENABLE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end
"""
CAPTURE_TEXT = """  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end
"""

# Where a wrapper already has the gate, the faults go into its enable.
CAPTURE_GATE = "dmsc_clock_gate u_capture_gate ("
CAPTURE_ENABLE = ".enable      (read_done),"
EARLY_ENABLE = "request & ~scan_en & ~write"

# Self-test: (name, file, text and replacement or a list of them of which the
# first found is used, case, capture check, expected message)
MUTANTS = [
    ("request_stuck", "dmsc_tile_mem.sv", ".request    (request[1]),", ".request    (1'b1),",
     "random", False, r"extra access: u_tile1"),
    ("wait_dropped", "dmsc_tile_mem.sv", "held[m] <= solver_request[m] && priority_hit[m];",
     "held[m] <= 1'b0;", "random", False, r"missing access: u_tile\d"),
    ("valid_early", "dmsc_tile_mem.sv",
     "assign solver_read_issued[m] = solver_granted[m] && !solver_is_write[m];",
     "assign solver_read_issued[m] = solver_request[m] && !solver_is_write[m];",
     "random", False, r"solver_read_valid of u_tile\d high with no read returning"),
    ("stats_dropped", "dmsc_tile_mem.sv", "assign stats_hit[m] = st_write && st_macro == 2'(m);",
     "assign stats_hit[m] = st_write && st_macro == 2'(m) && st_address != 9'd100;",
     "frames1024", False, r"missing access: u_tile\d write of [0-9a-f]+ to address 100"),
    ("coefficient_half", "dmsc_tile_mem.sv", "address[m] = {1'b1, sh_address};",
     "address[m] = {1'b0, sh_address};", "frames1024", False, r"wrong access: u_tile\d read of address \d+"),
    ("hold_lost", "dmsc_tile_mem.sv", "assign sh_data_a = sharpen_fresh[1] ? fresh_a : hold_a;",
     "assign sh_data_a = fresh_a;", "random", False, r"sharpener data a of column"),
    ("scan_enable", "ihp/dmsc_sram_1024x64.sv", ".A_MEN       (request & ~scan_en),", ".A_MEN       (request),",
     "scan", False, r"A_MEN high while scan_en is high"),
    ("read_on_write", "ihp/dmsc_sram_1024x64.sv", ".A_REN       (~write),", ".A_REN       (1'b1),",
     "frames1024", False, r"u_tile\d pins A_MEN 1 A_WEN 1 A_REN 1 with request 1 write 1"),
    ("capture_planned", "ihp/dmsc_sram_1024x64.sv", [(CAPTURE_TEXT, PLANNED_CAPTURE.replace("ENABLE", "read_done")),
                                                      (CAPTURE_GATE, CAPTURE_GATE)],
     "scan", True, None),
    ("capture_early", "ihp/dmsc_sram_1024x64.sv", [(CAPTURE_TEXT, PLANNED_CAPTURE.replace("ENABLE", EARLY_ENABLE)),
                                                    (CAPTURE_ENABLE, f".enable      ({EARLY_ENABLE}),")],
     "scan", True, r"capture clock of u_tile\d (rose with no read|did not rise)"),
]


def simulator_command():
    """The simulator's Verilator-style build command from the tool settings."""
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk",
                             "--eval", "show-sim-verilate: ; @echo $(SIM_VERILATE)", "show-sim-verilate"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise SystemExit("cannot read SIM_VERILATE from tools/tools.mk")
    return result.stdout.strip()


def build(simulator, rtl, work, capture_check, pdk_root):
    models = Path(pdk_root) / SRAM_MODELS
    sources = [models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               models / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
               ROOT / "tb" / "kit_cells.sv"]
    sources += [rtl / name for name in DESIGN] + [HERE / "tb_tile_mem.sv"]
    for source in sources:
        if not source.exists():
            raise SystemExit(f"missing source {source}")
    folder = work / ("obj_capture" if capture_check else "obj")
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "--build-jobs", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "tb_tile_mem", "--Mdir", str(folder), "-o", "tb_tile_mem"]
    if capture_check:
        command.append("+define+CHECK_CAPTURE_CLOCK")
    command += [str(source) for source in sources]
    work.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        return None
    return folder / "tb_tile_mem"


class Traffic:
    """Requests by clock, kept to the tile memory's rules as they are added."""

    def __init__(self, rng):
        self.rng = rng
        self.clocks = {}
        self.events = []
        self.resets = []
        self.last_priority = [-10] * MACROS
        self.last_solver = [-10] * MACROS
        self.last_read = -10
        self.last_write = -10
        self.last_sharpen = -10
        self.port_macro = 3
        self.port_address = 0
        self.written_stats = [[] for _ in range(MACROS)]
        self.written_coefficients = [[] for _ in range(MACROS)]

    def word(self):
        return int(self.rng.integers(0, 1 << 63)) << 1 | int(self.rng.integers(0, 2))

    def at(self, clock):
        return self.clocks.setdefault(clock, {})

    def in_reset(self, clock):
        return any(begin <= clock < end for begin, end in self.resets)

    # Rule checks: the statistics writes and the sharpener's reads never meet
    # on a macro and never take one macro on two clocks in a row, solver
    # accesses to one macro are 2 clocks apart and hold their port for the
    # wait, and the sharpener reads no coefficient of the row being written
    # ahead of the solver's last write.
    def can_priority(self, clock, macro):
        entry = self.clocks.get(clock, {})
        taken = set()
        if "st" in entry:
            taken.add(entry["st"][0])
        if "sh" in entry:
            _, first, second, same = entry["sh"]
            taken.update({first} if same else {first, second})
        return macro not in taken and clock - self.last_priority[macro] >= 2 and not self.in_reset(clock)

    def can_solver(self, clock, macro):
        entry = self.clocks.get(clock, {})
        busy = set()
        if "rd" in entry:
            busy.update(m for m in range(MACROS) if entry["rd"][0] >> m & 1)
        if "wr" in entry:
            busy.add(entry["wr"][0])
        return macro not in busy and clock - self.last_solver[macro] >= 2 and not self.in_reset(clock)

    def sharpen_limit(self, clock, macro):
        """Highest column the sharpener may read on a macro at this clock, or None for any."""
        if macro != self.port_macro:
            return None
        fresh = "wr" in self.clocks.get(clock, {})
        return self.port_address - 1 if fresh else self.port_address

    def stats(self, clock, macro, address, data=None):
        assert self.can_priority(clock, macro), f"statistics write breaks a rule at {clock}"
        self.at(clock)["st"] = (macro, address, self.word() if data is None else data)
        self.last_priority[macro] = clock
        self.written_stats[macro].append(address)

    def sharpen(self, clock, address, first, second):
        same = first == second
        for macro in ({first} if same else {first, second}):
            assert self.can_priority(clock, macro), f"sharpener read breaks a rule at {clock}"
            limit = self.sharpen_limit(clock, macro)
            assert limit is None or address <= limit, f"sharpener read ahead of the solver at {clock}"
            self.last_priority[macro] = clock
        assert clock - self.last_sharpen >= 2, f"sharpener reads on consecutive clocks at {clock}"
        self.last_sharpen = clock
        if same:
            # The b macro is ignored for a single row, so give it a wrong one.
            second = int(self.rng.integers(0, MACROS))
        self.at(clock)["sh"] = (address, first, second, int(same))

    def solver_read(self, clock, mask, address):
        for macro in range(MACROS):
            if mask >> macro & 1:
                assert self.can_solver(clock, macro), f"solver read breaks a rule at {clock}"
                self.last_solver[macro] = clock
        assert clock - self.last_read >= 2, f"solver reads on consecutive clocks at {clock}"
        self.last_read = clock
        self.at(clock)["rd"] = (mask, address)

    def solver_write(self, clock, macro, address):
        assert self.can_solver(clock, macro), f"solver write breaks a rule at {clock}"
        assert clock - self.last_write >= 2, f"solver writes on consecutive clocks at {clock}"
        self.last_solver[macro] = clock
        self.last_write = clock
        self.port_macro = macro
        self.port_address = address
        self.at(clock)["wr"] = (macro, address, self.word())
        self.written_coefficients[macro].append(address)

    def reset(self, clock):
        self.events.append((clock, "X", f"{clock + CUT_CLOCKS}"))
        self.resets.append((clock, clock + CUT_CLOCKS))

    def scan(self, clock, length):
        self.events.append((clock, "E", f"{clock + length}"))

    def write_file(self, path, end):
        order = {"X": 0, "E": 1, "S": 2, "H": 3, "R": 4, "W": 5, "Q": 6}
        records = list(self.events) + [(end, "Q", "")]
        for clock, entry in self.clocks.items():
            if "st" in entry:
                macro, address, data = entry["st"]
                records.append((clock, "S", f"{macro} {address} {data:016x}"))
            if "sh" in entry:
                records.append((clock, "H", "%d %d %d %d" % entry["sh"]))
            if "rd" in entry:
                records.append((clock, "R", "%d %d" % entry["rd"]))
            if "wr" in entry:
                macro, address, data = entry["wr"]
                records.append((clock, "W", f"{macro} {address} {data:016x}"))
        records.sort(key=lambda record: (record[0], order[record[1]]))
        with open(path, "w") as out:
            for clock, kind, text in records:
                out.write(f"{kind} {clock} {text}\n")

    def required(self):
        """Accesses per macro that the requests ask for: (reads, writes)."""
        reads = [0] * MACROS
        writes = [0] * MACROS
        for entry in self.clocks.values():
            if "st" in entry:
                writes[entry["st"][0]] += 1
            if "sh" in entry:
                _, first, second, same = entry["sh"]
                for macro in ({first} if same else {first, second}):
                    reads[macro] += 1
            if "rd" in entry:
                for macro in range(MACROS):
                    reads[macro] += entry["rd"][0] >> macro & 1
            if "wr" in entry:
                writes[entry["wr"][0]] += 1
        return reads, writes


def frame(traffic, start, lines, period, cut=None):
    """One frame on the line schedule; returns the clock after it, or after its reset."""
    line = [start + n * period for n in range(lines + FLUSH_LINES)]
    end = start + (lines + FLUSH_LINES - 1) * period + TILES * 2 + K
    stop = line[cut[0]] + cut[1] if cut else None
    rows = lines // 4
    requests = []

    # Statistics of tile row T in line time 4T + 3
    for T in range(rows):
        for tx in range(TILES):
            requests.append((line[4 * T + 3] + STATS_LEAD + 2 * tx, "st", (T % 3, tx)))

    # Solver rows from line time 4T + 7, on a slot grid fixed at the start
    # of frame, each after the previous one
    begin = None
    for T in range(rows):
        earliest = line[4 * T + 7] + SOLVER_LEAD
        if begin is not None:
            earliest = max(earliest, begin + SLOT * TILES)
        begin = earliest + (start + SOLVER_LEAD - earliest) % SLOT
        neighbours = {max(T - 1, 0), T, min(T + 1, rows - 1)}
        mask = sum(1 << (row % 3) for row in neighbours)
        for tx in range(TILES):
            requests.append((begin + SLOT * tx, "rd", (mask, tx)))
            requests.append((begin + SLOT * (tx + 1) + WRITE_AFTER_SLOT, "wr", ((T + 1) % 3, tx)))

    # Sharpener rows in line time y + 12, both coefficient rows of each column
    for y in range(lines):
        top = min(max((y - 2) // 4, 0), rows - 1)
        bottom = min(max((y - 2) // 4 + 1, 0), rows - 1)
        for u in range(TILES):
            requests.append((line[y + 12] + READ_LEAD + 2 * u, "sh", (u, (top + 1) % 3, (bottom + 1) % 3)))

    order = {"wr": 0, "st": 1, "sh": 2, "rd": 3}
    for clock, kind, fields in sorted(requests, key=lambda item: (item[0], order[item[1]])):
        if stop is not None and clock >= stop:
            continue
        if kind == "st":
            traffic.stats(clock, *fields)
        elif kind == "sh":
            traffic.sharpen(clock, *fields)
        elif kind == "rd":
            traffic.solver_read(clock, *fields)
        else:
            traffic.solver_write(clock, *fields)
    if stop is not None:
        traffic.reset(stop)
        return stop + CUT_CLOCKS
    # Shortest blanking, plus a few clocks
    return end + 3


def fill(traffic, start):
    """Write every word once: statistics on every clock, coefficients every other clock."""
    for index in range(MACROS * TILES):
        traffic.stats(start + index, index % MACROS, index // MACROS)
    for index in range(MACROS * TILES):
        traffic.solver_write(start + 2 * index, index % MACROS, index // MACROS)
    # Leave the write port on the last column, as the solver does at a row's end.
    traffic.solver_write(start + 2 * MACROS * TILES, 0, TILES - 1)
    return start + 2 * MACROS * TILES + 2


def after_reset(traffic, clock):
    """Every request on one clock, each solver access meeting a priority user."""
    address = int(traffic.rng.integers(0, TILES))
    traffic.solver_write(clock, 2, 300)
    traffic.stats(clock, 0, address)
    traffic.sharpen(clock, int(traffic.rng.integers(0, 300)), 1, 2)
    traffic.solver_read(clock, 0b011, address)


def random_part(traffic, start, clocks, cut=None, scans=()):
    """Dense random requests that meet on macros and on words."""
    rng = traffic.rng
    end = start + clocks
    stop = start + cut if cut is not None else None
    for offset, length in scans:
        traffic.scan(start + offset, length)
    clock = start
    while clock < end:
        if stop is not None and clock == stop:
            traffic.reset(clock)
            clock += CUT_CLOCKS
            after_reset(traffic, clock)
            clock += 1
            continue

        # Solver write
        if rng.random() < 0.35 and clock - traffic.last_write >= 2:
            choices = [m for m in range(MACROS) if traffic.can_solver(clock, m)]
            if choices:
                macro = int(rng.choice(choices))
                traffic.solver_write(clock, macro, int(rng.integers(0, TILES)))

        # Solver read, often of a word just written by the statistics
        if rng.random() < 0.4 and clock - traffic.last_read >= 2:
            choices = [m for m in range(MACROS) if traffic.can_solver(clock, m)]
            if choices:
                count = int(rng.integers(1, len(choices) + 1))
                mask = sum(1 << int(m) for m in rng.choice(choices, size=count, replace=False))
                address = int(rng.integers(0, TILES))
                traffic.solver_read(clock, mask, address)

        # Statistics write, often on a macro the solver wants, on its word
        entry = traffic.clocks.get(clock, {})
        if rng.random() < 0.5:
            choices = [m for m in range(MACROS) if traffic.can_priority(clock, m)]
            wanted = [m for m in choices
                      if ("rd" in entry and entry["rd"][0] >> m & 1) or ("wr" in entry and entry["wr"][0] == m)]
            if choices:
                macro = int(rng.choice(wanted if wanted and rng.random() < 0.7 else choices))
                address = int(rng.integers(0, TILES))
                if "rd" in entry and entry["rd"][0] >> macro & 1 and rng.random() < 0.5:
                    address = entry["rd"][1]
                traffic.stats(clock, macro, address)

        # Sharpener read, often of a coefficient the solver wrote
        if rng.random() < 0.5 and clock - traffic.last_sharpen >= 2:
            choices = [m for m in range(MACROS) if traffic.can_priority(clock, m)]
            if choices:
                first = int(rng.choice(choices))
                others = [m for m in choices if m != first]
                second = int(rng.choice(others)) if others and rng.random() < 0.7 else first
                limits = [traffic.sharpen_limit(clock, m) for m in {first, second}]
                limits = [limit for limit in limits if limit is not None]
                highest = min(limits) if limits else TILES - 1
                if highest >= 0:
                    recent = [a for a in traffic.written_coefficients[first][-8:] if a <= highest]
                    if recent and rng.random() < 0.5:
                        address = int(rng.choice(recent))
                    else:
                        address = int(rng.integers(0, highest + 1))
                    traffic.sharpen(clock, address, first, second)
        clock += 1

    # Park the write port on the last column before a frame follows.
    while not (clock - traffic.last_write >= 2 and traffic.can_solver(clock, 0)):
        clock += 1
    traffic.solver_write(clock, 0, TILES - 1)
    return clock + 2


def generate(name, spec, work):
    rng = np.random.default_rng(spec["seed"])
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    traffic = Traffic(rng)
    traffic.events.append((0, "X", f"{RESET_CLOCKS}"))
    traffic.resets.append((0, RESET_CLOCKS))
    clock = START_CLOCK
    clean = True
    for part in spec["parts"]:
        options = {option[0]: option[1:] for option in part if isinstance(option, tuple)}
        if part[0] == "frame":
            cut = options.get("cut")
            clean &= cut is None
            clock = frame(traffic, clock, part[1], part[2], cut)
            if cut is not None:
                after_reset(traffic, clock)
                clock += 1
        elif part[0] == "fill":
            clock = fill(traffic, clock)
        else:
            scans = [option[1:] for option in part if isinstance(option, tuple) and option[0] == "scan"]
            cut = options.get("cut")
            clean &= cut is None and not scans
            clock = random_part(traffic, clock, part[1], cut[0] if cut else None, scans)
    end = clock + 50
    traffic.write_file(folder / "stimulus.txt", end)
    return folder, traffic.required() if clean else None


def run_case(program, folder, required, scan_expected):
    begin = time.time()
    result = subprocess.run([str(program), f"+case={folder}", f"+verilator+seed+{SIM_SEED}",
                             "+verilator+rand+reset+2", "+verilator+error+limit+100"],
                            capture_output=True, text=True, timeout=600)
    seconds = time.time() - begin
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    lines = output.splitlines()
    accesses = [line for line in lines if line.startswith("ACCESSES")]
    summary = [line for line in lines if line.startswith(("RESULT", "WAITS"))]
    problems = [line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal"))
                and "FAIL" not in line]
    passed = result.returncode == 0 and any(line.startswith("RESULT") and line.endswith("errors 0")
                                            for line in lines)
    counts = {}
    for line in accesses:
        found = re.match(r"ACCESSES u_tile(\d) reads (\d+) writes (\d+) required reads (\d+) writes (\d+)"
                         r" scan_held (\d+)", line)
        counts[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    if len(counts) != MACROS:
        passed = False
        problems.append("ACCESSES lines missing")
    elif required is not None:
        for macro in range(MACROS):
            if counts[macro][2:4] != [required[0][macro], required[1][macro]]:
                passed = False
                problems.append(f"u_tile{macro}: the bench required {counts[macro][2:4]} accesses, "
                                f"the requests ask for {required[0][macro]} reads and {required[1][macro]} writes")
    if passed and scan_expected and sum(counts[m][4] for m in counts) == 0:
        passed = False
        problems.append("scan_en rose where no macro was requested, so the check saw nothing")
    return passed, accesses, summary, problems, seconds


def self_test(simulator, rtl, work, pdk_root):
    """Plant one fault per check in a copy of the RTL and see the bench fail with its message."""
    failures = []
    for name, file_name, *change, case, capture_check, message in MUTANTS:
        copy = work / "self_test" / name / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(rtl, copy)
        target = copy / file_name
        source = target.read_text()
        choices = change[0] if len(change) == 1 else [tuple(change)]
        found = [(text, replacement) for text, replacement in choices if source.count(text) == 1]
        if not found:
            print(f"self-test {name}: text to change not found once in {file_name}")
            failures.append(name)
            continue
        target.write_text(source.replace(*found[0]))
        program = build(simulator, copy, work / "self_test" / name, capture_check, pdk_root)
        if program is None:
            print(f"self-test {name}: build failed")
            failures.append(name)
            continue
        folder, required = generate(case, CASES[case], work / "self_test" / name)
        passed, _, _, problems, seconds = run_case(program, folder, required, case == "scan")
        if message is None:
            verdict = "passes as it should" if passed else "FAILS, but should pass"
            ok = passed
        else:
            seen = [line for line in problems if re.search(message, line)]
            ok = not passed and bool(seen)
            verdict = f"caught: {seen[0]}" if ok else "NOT caught"
        print(f"self-test {name:16s} {verdict} ({seconds:.0f} s)")
        if not ok:
            failures.append(name)
            for line in problems[:5]:
                print("    " + line)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", nargs="?", default="all", help="a case name or all")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="folder of the unit's files and the ihp/ wrappers")
    parser.add_argument("--work", type=Path, default=BUILD, help="folder for the build, vectors and logs")
    parser.add_argument("--check-capture-clock", action="store_true",
                        help="also check each wrapper's read capture clock (needs u_capture_gate)")
    parser.add_argument("--self-test", action="store_true",
                        help="run the bench on copies of the RTL with one fault each")
    parser.add_argument("--simulator", help="Verilator-style build command (default: SIM_VERILATE)")
    parser.add_argument("--pdk-root", default=None, help="kit folder (default: $PDK_ROOT or /opt/pdk)")
    arguments = parser.parse_args()

    pdk_root = arguments.pdk_root or os.environ.get("PDK_ROOT", "/opt/pdk")
    simulator = arguments.simulator or simulator_command()
    rtl = arguments.rtl.resolve()
    work = arguments.work.resolve()

    if arguments.self_test:
        failures = self_test(simulator, rtl, work, pdk_root)
        if failures:
            print("tile_mem self-test: FAIL (" + ", ".join(failures) + ")")
            return 1
        print(f"tile_mem self-test: PASS, {len(MUTANTS)} runs")
        return 0

    names = list(CASES) if arguments.case == "all" else [arguments.case]
    for name in names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}; cases: {', '.join(CASES)} or all")
    program = build(simulator, rtl, work, arguments.check_capture_clock, pdk_root)
    if program is None:
        print("tile_mem: FAIL, bench build failed (see build.log)")
        return 1
    failures = []
    for name in names:
        folder, required = generate(name, CASES[name], work)
        passed, accesses, summary, problems, seconds = run_case(program, folder, required, name == "scan")
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
        for line in summary + accesses:
            print("    " + line)
        for line in problems[:12]:
            print("    " + line)
        if not passed:
            failures.append(name)
    if failures:
        print("tile_mem: FAIL (" + ", ".join(failures) + ")")
        return 1
    print(f"tile_mem: PASS, {len(names)} cases on {rtl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
