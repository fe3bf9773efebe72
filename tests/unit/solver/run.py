#!/usr/bin/env python3
"""Unit test of the regression solver and the tile memory against the reference model."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "solver"
sys.path.insert(0, str(ROOT / "model"))

import dmsc_model  # noqa: E402
import scenes  # noqa: E402

K = dmsc_model.K
TILES = dmsc_model.TILES
FLUSH_LINES = 12
STATS_BOUND = 12
RESET_CLOCKS = 2
START_CLOCK = 40

SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

MODELS = [
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    ROOT / "tb" / "kit_cells.sv",
]
DESIGN = ["ihp/dmsc_clock_gate.sv", "ihp/dmsc_sram_1024x64.sv", "dmsc_solver_seed.sv",
          "dmsc_solver_lane.sv", "dmsc_solver.sv", "dmsc_tile_mem.sv"]
BENCH = [HERE / "dmsc_tile_order_check.sv", HERE / "tb_solver.sv"]

# Each case runs frames back to back at one line period with one lane count.
# A frame is (lines, kind of statistics, VAR_EPSILON, clock of the statistics
# write of tile 0 after its line start) and, for a frame that is cut by a
# reset, the line and clock in the line at which the reset begins.
CASES = {
    "lanes4_period1024": (4, 1024, [(16, "texture", 64, 12), (24, "noise", 0, 12),
                                    (16, "flat", 0, 12), (24, "extremes", 65535, 7)]),
    "lanes4_period1030": (4, 1030, [(24, "mixed", 65535, 12), (16, "flat", 64, 10)]),
    "lanes5_period1024": (5, 1024, [(24, "edges", 0, 12), (16, "noise", 65535, 12)]),
    "lanes5_period1030": (5, 1030, [(16, "extremes", 0, 12), (24, "texture", 1000, 12)]),
    "lanes6_period1024": (6, 1024, [(16, "rectangles", 64, 12), (24, "flat", 65535, 9)]),
    "lanes6_period1030": (6, 1030, [(24, "noise", 64, 12), (16, "gradient", 0, 12)]),
    "lanes4_period1025": (4, 1025, [(24, "mixed", 64, 12), (16, "extremes", 0, 12)]),
    "lanes5_period1027": (5, 1027, [(16, "flat", 0, 12), (24, "noise", 64, 12)]),
    "lanes6_period1031_reset": (6, 1031, [(24, "noise", 64, 12, (9, 700)), (16, "texture", 64, 12, (11, 15)),
                                          (16, "extremes", 100, 12, (18, 1)), (16, "mixed", 0, 12)]),
}

# Runs that must fail, each on its own bad input: (case, lanes, plusargs, message)
BAD_RUNS = [
    ("collision", "lanes4_period1024", ["+inject=collision"], [r"Assertion failed in \S*\.stats_sharpen_apart"]),
    ("second_wait", "lanes4_period1024", ["+inject=second_wait"], [r"Assertion failed in \S*\.solver_wait_once"]),
    ("early_read", "lanes4_period1024", ["+read_lead=30"],
     [r"Assertion failed in \S*\.coefficient_written", r"order check: macro", r"coefficient mismatch"]),
    ("wrong_word", "lanes4_period1024", ["+corrupt=1"], [r"coefficient mismatch"]),
    ("gate_grid", "lanes4_period1024", ["+gate_grid=1"], [r"gate check: lane \d stage 1 passed a shut edge"]),
]


def statistics(kind, lines, seed):
    """Statistics rows [T][tx] = (R, G, B, P) of one frame."""
    rng = np.random.default_rng([seed, lines, len(kind)])
    rows = lines // 4
    if kind == "noise":
        values = rng.integers(0, 4096, (rows, TILES, 4))
        return [[tuple(int(v) for v in values[T, tx]) for tx in range(TILES)] for T in range(rows)]
    if kind == "flat":
        # Runs of equal pan give zero variance; colours still vary.
        pan = np.repeat(rng.integers(0, 4096, (rows, TILES // 8 + 1)), 8, axis=1)[:, :TILES]
        pan[:, 100:140] = 4095
        pan[:, 200:240] = 0
        colour = rng.integers(0, 4096, (rows, TILES, 3))
        colour[:, 300:340, :] = 777
        return [[(int(colour[T, tx, 0]), int(colour[T, tx, 1]), int(colour[T, tx, 2]), int(pan[T, tx]))
                 for tx in range(TILES)] for T in range(rows)]
    if kind == "extremes":
        # Full-scale pan steps with colour in and against phase, and tiny
        # variances with large covariances, which saturate CN, SL and OF.
        pan = rng.choice([0, 4095], (rows, TILES))
        pan[:, 64:128] = rng.choice([2047, 2048], (rows, 64))
        pan[:, 128:160] = rng.choice([0, 1], (rows, 32))
        red = np.where(pan > 2047, 0, 4095)
        green = np.where(pan > 2047, 4095, 0)
        blue = rng.choice([0, 4095], (rows, TILES))
        return [[(int(red[T, tx]), int(green[T, tx]), int(blue[T, tx]), int(pan[T, tx]))
                 for tx in range(TILES)] for T in range(rows)]
    image = scenes.corrected(scenes.scene(kind, lines, seed))
    return dmsc_model.stats_frame(image)


# Corners of the arithmetic that the cases must reach between them
CORNERS = ("zero variance", "DN of 0", "exponent under 13", "exponent 13 or 14",
           "CN saturated", "slope saturated high", "slope saturated low",
           "offset saturated high", "offset saturated low", "negative slope")


def corners(rows, epsilon, found):
    """Count the corners that the tiles of one frame reach."""
    sat = dmsc_model.sat
    for T in range(len(rows)):
        for tx in range(TILES):
            window = dmsc_model.window(rows, T, tx)
            pans = [s[3] for s in window]
            sum_p = sum(pans)
            variance = 9 * sum(p * p for p in pans) - sum_p * sum_p
            e, _, reciprocal = dmsc_model.recip(variance + epsilon)
            found["zero variance"] += variance == 0
            found["DN of 0"] += variance + epsilon == 0
            found["exponent under 13"] += e < 13
            found["exponent 13 or 14"] += e in (13, 14)
            for colour in range(3):
                values = [s[colour] for s in window]
                sum_c = sum(values)
                covariance = 9 * sum(c * p for c, p in zip(values, pans)) - sum_c * sum_p
                scaled = covariance >> (e - 13) if e >= 13 else covariance << (13 - e)
                found["CN saturated"] += scaled != sat(scaled, -32768, 32767)
                slope = (sat(scaled, -32768, 32767) * reciprocal + (1 << 19)) >> 20
                found["slope saturated high"] += slope > 1023
                found["slope saturated low"] += slope < -1024
                found["negative slope"] += slope < 0
                slope = sat(slope, -1024, 1023)
                offset = (512 * sum_c - slope * sum_p + 18432) // 36864
                found["offset saturated high"] += offset > 511
                found["offset saturated low"] += offset < -512


def generate(work, name, lanes, period, frames, found):
    """Vector files of one case: frame table, statistics and expected coefficients."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    start = START_CLOCK
    table = []
    stats_words = []
    coef_words = []
    for index, (lines, kind, epsilon, lead, *cut) in enumerate(frames):
        assert lead <= STATS_BOUND
        rows = statistics(kind, lines, 1000 * index + period + lanes)
        coefs = dmsc_model.solve_frame(rows, epsilon)
        corners(rows, epsilon, found)
        reset = start + cut[0][0] * period + 2 + cut[0][1] if cut else 0
        table.append((start, lines, period, epsilon, lead, len(stats_words), reset))
        for T in range(lines // 4):
            for tx in range(TILES):
                stats_words.append(dmsc_model.stats_word(*rows[T][tx]))
                coef_words.append(coefs[T][tx])
        if cut:
            # The next frame's start of frame comes right after the reset.
            start = reset + RESET_CLOCKS + 2
        else:
            # Shortest blanking, plus a few clocks that change with the frame
            start += (lines + FLUSH_LINES - 1) * period + 1024 + K + 3 * index
    end = start + 200
    with open(folder / "frames.hex", "w") as out:
        for entry in table:
            out.write(" ".join(f"{value:08x}" for value in entry) + "\n")
    with open(folder / "stats.hex", "w") as out:
        out.write("".join(f"{word:016x}\n" for word in stats_words))
    with open(folder / "coef.hex", "w") as out:
        out.write("".join(f"{word:016x}\n" for word in coef_words))
    return folder, len(table), end


def build(rtl, work, lanes):
    folder = work / f"obj_lanes{lanes}"
    sources = MODELS + [rtl / name for name in DESIGN] + BENCH
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-assign", "unique", "--x-initial", "unique",
               f"-GSOLVER_LANES={lanes}", "--top-module", "tb_solver",
               "--Mdir", str(folder), "-o", "tb_solver"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"testbench build failed for {lanes} lanes")
    return folder / "tb_solver"


def run(program, folder, frames, end, extra):
    command = [str(program), f"+vectors={folder}", f"+frames={frames}", f"+end={end}",
               "+verilator+seed+7", "+verilator+rand+reset+2"] + extra
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--no-bad", action="store_true", help="skip the runs that must fail")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="folder of the design files (a modified copy, say)")
    parser.add_argument("--work", type=Path, default=BUILD, help="folder for the builds, vectors and logs")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    names = arguments.case or list(CASES)
    programs = {}
    failures = []
    found = {corner: 0 for corner in CORNERS}
    for name in names:
        lanes, period, frames = CASES[name]
        if lanes not in programs:
            programs[lanes] = build(arguments.rtl, work, lanes)
        folder, count, end = generate(work, name, lanes, period, frames, found)
        code, log = run(programs[lanes], folder, count, end, [])
        (work / f"{name}.log").write_text(log)
        passed = code == 0 and "SOLVER PASS" in log and "%Error" not in log
        summary = [line for line in log.splitlines() if line.startswith(("timing", "waits"))]
        print(f"{name:22s} {'PASS' if passed else 'FAIL'}")
        for line in summary:
            print(f"  {line}")
        if not passed:
            failures.append(name)
            print("\n".join(log.splitlines()[-15:]))

    print("tiles or colours reaching each corner: "
          + ", ".join(f"{corner} {count}" for corner, count in found.items()))
    if arguments.case is None:
        missed = [corner for corner, count in found.items() if count == 0]
        if missed:
            failures.append("corners never reached: " + ", ".join(missed))

    if not arguments.no_bad:
        for label, name, extra, patterns in BAD_RUNS:
            lanes, period, frames = CASES[name]
            if lanes not in programs:
                programs[lanes] = build(arguments.rtl, work, lanes)
            folder, count, end = generate(work, name, lanes, period, frames, {corner: 0 for corner in CORNERS})
            code, log = run(programs[lanes], folder, count, end, extra + ["+verilator+error+limit+100"])
            (work / f"bad_{label}.log").write_text(log)
            caught = code != 0 and all(re.search(pattern, log) for pattern in patterns)
            print(f"bad input {label:16s} {'caught' if caught else 'MISSED'}")
            if not caught:
                failures.append(f"bad input {label}")
                print("\n".join(log.splitlines()[-15:]))

    if failures:
        print("FAILED: " + ", ".join(failures))
        return 1
    print("all solver runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
