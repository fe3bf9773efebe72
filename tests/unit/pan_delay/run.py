#!/usr/bin/env python3
"""Unit test of the pan delay with the kit's memory models: output timing, data and macro accesses."""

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
BUILD = ROOT / "build" / "unit" / "pan_delay"
sys.path.insert(0, str(ROOT / "model"))

import dmsc_model  # noqa: E402

K = dmsc_model.K
BEATS = dmsc_model.BEATS
FLUSH_LINES = dmsc_model.FLUSH_LINES
MACROS = 4

# Beat j of row n - 2 comes from the infill 9 + j clocks after line start n,
# and leaves the pan delay K - 6 + j clocks after line start n + 10.
PAN_LEAD = 9
DELAYED_LEAD = K - 6

# A group of 8 beats fills three words, and the 12 words of a block of four
# groups rotate over the four macros, word i of a block in macro i mod 4.
GROUP_BEATS = 8
GROUP_WORDS = 3
BLOCK_GROUPS = 4

# Access windows: a word is written from its group's first beat until 4
# clocks after its last, and read in the 12 clocks before its group's first
# output beat, which is one group ahead with 4 clocks to spare.
WRITE_SLACK = 4
READ_AHEAD = 12

RESET_CLOCKS = 4
CUT_CLOCKS = 2
START_CLOCK = 10
SIM_SEED = 5

SRAM_MODELS = Path("ihp-sg13g2") / "libs.ref" / "sg13g2_sram" / "verilog"
DESIGN = ["ihp/dmsc_clock_gate.sv", "ihp/dmsc_sram_1024x64.sv", "dmsc_pan_delay.sv"]

# A case is frames back to back, each (lines, line period). A reset cuts
# frame "reset"[0] at (line, clock in the line); scan_en rises in frame
# "scan"[0] at (line, clock in the line) for "scan"[3] clocks.
CASES = {
    "period1024": dict(frames=[(16, 1024), (24, 1024), (16, 1024)], seed=1),
    "period1025": dict(frames=[(24, 1025), (16, 1025)], seed=2),
    "period1027": dict(frames=[(16, 1027), (24, 1027)], seed=3),
    "reset": dict(frames=[(24, 1024), (16, 1025), (16, 1024)], reset=(0, 15, 611), seed=4),
    "scan": dict(frames=[(16, 1024), (16, 1024)], scan=(0, 14, 300, 6), seed=5),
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
    ("request_stuck", "dmsc_pan_delay.sv", ".request    (macro_request[2]),", ".request    (1'b1),",
     "period1024", False, r"extra access: u_pan2"),
    ("late_beat", "dmsc_pan_delay.sv", "localparam int BEAT_LEAD = K - 6;", "localparam int BEAT_LEAD = K - 5;",
     "period1024", False, r"(unexpected|missing) delayed beat"),
    ("dropped_write", "dmsc_pan_delay.sv", "write_pending <= pan_valid & beat_completes;",
     "write_pending <= pan_valid & beat_completes & (beat_position != 5'd31);",
     "period1024", False, r"missing access: u_pan\d write"),
    ("wrong_bit", "dmsc_pan_delay.sv", "delayed_data <= (beat_slot[2:1] == 2'd0) ? split_beat : whole_beat;",
     "delayed_data <= ((beat_slot[2:1] == 2'd0) ? split_beat : whole_beat) ^ 24'(beat_index == 10'd700);",
     "period1024", False, r"delayed data [0-9a-f]+, expected"),
    ("scan_enable", "ihp/dmsc_sram_1024x64.sv", ".A_MEN       (request & ~scan_en),", ".A_MEN       (request),",
     "scan", False, r"A_MEN high while scan_en is high"),
    ("capture_planned", "ihp/dmsc_sram_1024x64.sv", [(CAPTURE_TEXT, PLANNED_CAPTURE.replace("ENABLE", "read_done")),
                                                      (CAPTURE_GATE, CAPTURE_GATE)],
     "scan", True, None),
    ("capture_early", "ihp/dmsc_sram_1024x64.sv", [(CAPTURE_TEXT, PLANNED_CAPTURE.replace("ENABLE", EARLY_ENABLE)),
                                                    (CAPTURE_ENABLE, f".enable      ({EARLY_ENABLE}),")],
     "scan", True, r"capture clock of u_pan\d (rose with no read|did not rise)"),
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
    sources += [rtl / name for name in DESIGN] + [HERE / "tb_pan_delay.sv"]
    for source in sources:
        if not source.exists():
            raise SystemExit(f"missing source {source}")
    folder = work / ("obj_capture" if capture_check else "obj")
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "--build-jobs", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "tb_pan_delay", "--Mdir", str(folder), "-o", "tb_pan_delay"]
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
    return folder / "tb_pan_delay"


def pan_rows(rng, lines):
    rows = rng.integers(0, 1 << 24, size=(lines, BEATS))
    rows[rng.random(lines) < 0.1] = (1 << 24) - 1
    rows[rng.random(lines) < 0.1] = 0
    return rows


def word_macro(group, word):
    return (GROUP_WORDS * (group % BLOCK_GROUPS) + word) % MACROS


def generate(name, spec, work):
    """Stimulus, expected beats and access windows of one case."""
    rng = np.random.default_rng(spec["seed"])
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = [(0, "X", f"{RESET_CLOCKS}")]
    beats = []
    needs = []
    scan = None
    start = START_CLOCK
    for number, (lines, period) in enumerate(spec["frames"]):
        line = [start + n * period for n in range(lines + FLUSH_LINES)]
        cut = None
        if "reset" in spec and spec["reset"][0] == number:
            cut = line[spec["reset"][1]] + spec["reset"][2]
        if "scan" in spec and spec["scan"][0] == number:
            _, scan_line, offset, length = spec["scan"]
            scan = (line[scan_line] + offset, line[scan_line] + offset + length)
            stimulus.append((scan[0], "E", f"{scan[1]}"))

        def kept(cycle):
            return cut is None or cycle < cut

        for n in range(lines + FLUSH_LINES):
            if kept(line[n]):
                stimulus.append((line[n], "L", f"{n}"))

        rows = pan_rows(rng, lines)
        windows = []
        for y in range(lines):
            base = line[y + 2] + PAN_LEAD
            out = line[y + 12] + DELAYED_LEAD
            for j in range(BEATS):
                if kept(base + j):
                    stimulus.append((base + j, "P", f"{int(j == 0)} {y} {int(rows[y, j]):06x}"))

            # While scan_en is high the staging registers take every clock
            # and accesses are held off, so rows in flight then are not compared.
            touched = scan is not None and (
                scan[0] <= base + BEATS + WRITE_SLACK and base - GROUP_BEATS <= scan[1]
                or scan[0] <= out + BEATS and out - READ_AHEAD <= scan[1])
            for j in range(BEATS):
                if kept(out + j):
                    beats.append((out + j, int(not touched), int(rows[y, j])))

            for group in range(BEATS // GROUP_BEATS):
                for word in range(GROUP_WORDS):
                    macro = word_macro(group, word)
                    first = base + GROUP_BEATS * group
                    windows.append((macro, 1, first, first + GROUP_BEATS - 1 + WRITE_SLACK))
                    first = out + GROUP_BEATS * group
                    windows.append((macro, 0, first - READ_AHEAD, first - 1))

        if cut is None:
            needs += [window + (True,) for window in windows]
            # Shortest blanking, and a clock more for each frame after the first
            start += (lines + FLUSH_LINES - 1) * period + BEATS + K + number
        else:
            # Windows open at the reset become optional, and later ones go.
            needs += [window + (window[3] < cut,) for window in windows if window[2] < cut]
            stimulus.append((cut, "X", f"{cut + CUT_CLOCKS}"))
            # The next frame starts on the first clock after the reset.
            start = cut + CUT_CLOCKS
    end = start + 200
    stimulus.append((end, "Q", ""))

    table = []
    for macro, write, begin, finish, needed in needs:
        if scan is not None and begin <= scan[1] and scan[0] <= finish:
            needed = False
        table.append((begin, macro, write, finish, int(needed)))

    order = {"X": 0, "E": 1, "L": 2, "P": 3, "Q": 4}
    stimulus.sort(key=lambda record: (record[0], order[record[1]]))
    with open(folder / "stimulus.txt", "w") as out:
        for cycle, kind, text in stimulus:
            out.write(f"{kind} {cycle} {text}\n")
    beats.sort()
    with open(folder / "expected.txt", "w") as out:
        for cycle, checked, data in beats:
            out.write(f"{cycle} {checked} {data:06x}\n")
    table.sort()
    with open(folder / "needs.txt", "w") as out:
        for begin, macro, write, finish, needed in table:
            out.write(f"{macro} {write} {begin} {finish} {needed}\n")
    return folder


def run_case(program, folder, scan_expected):
    begin = time.time()
    result = subprocess.run([str(program), f"+case={folder}", f"+verilator+seed+{SIM_SEED}",
                             "+verilator+rand+reset+2", "+verilator+error+limit+100"],
                            capture_output=True, text=True, timeout=600)
    seconds = time.time() - begin
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    lines = output.splitlines()
    accesses = [line for line in lines if line.startswith("ACCESSES")]
    problems = [line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal"))
                and "FAIL" not in line]
    summary = [line for line in lines if line.startswith("RESULT")]
    passed = result.returncode == 0 and summary and summary[0].endswith("errors 0")
    if len(accesses) != MACROS:
        passed = False
        problems.append("ACCESSES lines missing")
    if passed and scan_expected:
        held_off = sum(int(value) for line in accesses
                       for value in re.search(r"scan_held (\d+) (\d+)", line).groups())
        if held_off == 0:
            passed = False
            problems.append("scan_en rose where no macro was requested, so the check saw nothing")
    return bool(passed), accesses, summary, problems, seconds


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
        folder = generate(case, CASES[case], work / "self_test" / name)
        passed, _, _, problems, seconds = run_case(program, folder, case == "scan")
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
            print("pan_delay self-test: FAIL (" + ", ".join(failures) + ")")
            return 1
        print(f"pan_delay self-test: PASS, {len(MUTANTS)} runs")
        return 0

    names = list(CASES) if arguments.case == "all" else [arguments.case]
    for name in names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}; cases: {', '.join(CASES)} or all")
    program = build(simulator, rtl, work, arguments.check_capture_clock, pdk_root)
    if program is None:
        print("pan_delay: FAIL, bench build failed (see build.log)")
        return 1
    failures = []
    for name in names:
        folder = generate(name, CASES[name], work)
        passed, accesses, summary, problems, seconds = run_case(program, folder, name == "scan")
        print(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
        for line in summary + accesses:
            print("    " + line)
        for line in problems[:12]:
            print("    " + line)
        if not passed:
            failures.append(name)
    if failures:
        print("pan_delay: FAIL (" + ", ".join(failures) + ")")
        return 1
    print(f"pan_delay: PASS, {len(names)} cases on {rtl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
