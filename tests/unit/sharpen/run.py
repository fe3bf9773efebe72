#!/usr/bin/env python3
"""Unit test of the pan delay and the sharpener against the reference model."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import dmsc_model as model  # noqa: E402

BUILD = ROOT / "build" / "unit" / "sharpen"
HERE = Path(__file__).resolve().parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

K = model.K
BEATS = model.BEATS
TILES = model.TILES

# Timing contract of the two units, in clocks after a line start
READ_LEAD = K - 11          # first coefficient read of a row
OUTPUT_LEAD = K - 3         # sharpener's beat 0
BEAT_LEAD = K - 6           # pan delay takes beat 0 from the read registers
WORD_READS = (8, 5, 3)      # reads of a group's words, clocks before its first beat
BEAT_WORDS = ((0, 1), (1, 2), (0,), (0,), (1,), (1,), (2,), (2,))

CASES = {
    "h16_h24_p1024": dict(frames=[(16, 1024), (24, 1024)], delay=12, lag=48, seed=1),
    "h24_h16_p1030": dict(frames=[(24, 1030), (16, 1030)], delay=3, lag=66, seed=2, stray=True),
    "h16_p1025": dict(frames=[(16, 1025)], delay=7, lag=48, seed=3),
    "h16_p1027": dict(frames=[(16, 1027)], delay=12, lag=48, seed=4),
    "reset": dict(frames=[(24, 1024), (16, 1030)], delay=5, lag=48, seed=5, reset=(20, 500)),
    "scan": dict(frames=[(24, 1024), (16, 1027)], delay=9, lag=48, seed=6, scan=True),
}

# Case scan holds scan_en high from the second clock on, so every gate of the
# column pipeline is open on every edge, as release 2.1 clocked those
# registers, and every beat must still match the model. It needs the
# sharpener's scan_en port, which release 2.2's sources add.
SCAN_PORT = re.compile(r"\binput\s+logic\s+scan_en\b")

# Self-test of case scan on release 2.2's sources: (name, file, text,
# replacement, expected data flipped, message). The first run changes nothing
# and must pass. The test enable tied low changes no beat, so only the gate
# check sees it.
SELF_TESTS = [
    ("unchanged", None, None, None, False, None),
    ("blend_test_enable_low", "dmsc_sharpen.sv",
     "    .enable      (blend_valid),\n    .test_enable (scan_en),\n",
     "    .enable      (blend_valid),\n    .test_enable (1'b0),\n",
     False, r"gated clock of u_blend_gate did not rise with scan_en high"),
    ("expected_bit", None, None, None, True, r"beat [0-9a-f]+ first \d last \d, expected [0-9a-f]+ first"),
]


def random_fields(rng, tile_rows):
    """Coefficient fields [T, tx, 6]: a mix of full-range, typical and extreme tiles."""
    shape = (tile_rows, TILES)
    kind = rng.integers(0, 10, size=shape)
    slopes = rng.integers(-1024, 1024, size=shape + (3,))
    offsets = rng.integers(-512, 512, size=shape + (3,))
    typical = kind < 5
    slopes[typical] = np.clip(rng.normal(512, 150, size=(typical.sum(), 3)), -1024, 1023).astype(np.int64)
    offsets[typical] = np.clip(rng.normal(0, 60, size=(typical.sum(), 3)), -512, 511).astype(np.int64)
    extreme = kind == 9
    slopes[extreme] = rng.choice([-1024, 1023], size=(extreme.sum(), 3))
    offsets[extreme] = rng.choice([-512, 511], size=(extreme.sum(), 3))
    return np.concatenate([slopes, offsets], axis=2).astype(np.int64)


def random_pan(rng, height):
    pan = rng.integers(0, 4096, size=(height, model.WIDTH))
    pan[rng.random(height) < 0.1] = 4095
    pan[rng.random(height) < 0.1] = 0
    return pan.astype(np.int64)


def build_case(name, spec, work, corrupt=False):
    rng = np.random.default_rng(spec["seed"])
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = [(1, "X", "12")]
    if spec.get("scan"):
        stimulus.append((1, "E", "1"))
    reads = []
    beats = []
    pan_beats = []
    rows = []
    cutoff = None
    start = 40
    for number, (height, period) in enumerate(spec["frames"]):
        line = [start + n * period + 2 for n in range(height + 12)]
        reset_at = None
        if "reset" in spec and number == 0:
            reset_line, reset_offset = spec["reset"]
            reset_at = line[reset_line] + reset_offset
            cutoff = reset_at

        def keep(cycle):
            return reset_at is None or cycle <= reset_at

        stimulus.append((start + 1, "F", str(height)))
        for n in range(height + 12):
            if keep(line[n]):
                stimulus.append((line[n], "S", str(n)))

        pan = random_pan(rng, height)
        fields = random_fields(rng, height // 4)
        for r in range(height):
            for j in range(BEATS):
                cycle = line[r + 2] + spec["delay"] + j
                if keep(cycle):
                    data = int(pan[r, 2 * j]) | int(pan[r, 2 * j + 1]) << 12
                    stimulus.append((cycle, "P", f"{int(j == 0)} {r} {data:06x}"))
                    pan_beats.append((cycle, r, j))
        for T in range(height // 4):
            for tx in range(TILES):
                cycle = line[4 * T + 7] + 8 * tx + spec["lag"]
                if keep(cycle):
                    word = model.coef_word(fields[T, tx, :3], fields[T, tx, 3:])
                    stimulus.append((cycle, "W", f"{(T + 1) % 3} {tx} {word:016x}"))

        last_tile = height // 4 - 1
        for y in range(height):
            base = line[y + 12]
            tile_a, tile_b, _, _ = model.weights(y, last_tile)
            for u in range(TILES):
                cycle = base + READ_LEAD + 2 * u
                if keep(cycle):
                    reads.append((cycle, u, (tile_a + 1) % 3, (tile_b + 1) % 3, int(tile_a == tile_b)))
            pixels = model.sharpen_row(fields, pan, y, height)
            complete = keep(base + OUTPUT_LEAD + BEATS - 1)
            for j in range(BEATS):
                cycle = base + OUTPUT_LEAD + j
                if keep(cycle):
                    beats.append((cycle, int(y == 0 and j == 0), int(j == BEATS - 1),
                                  pixels[2 * j] | pixels[2 * j + 1] << 48))
            if complete:
                rows.append((base + BEAT_LEAD, y, number))

        if reset_at is not None:
            stimulus.append((reset_at, "X", str(reset_at + 3)))
            start = reset_at + 100
        else:
            start += (height + 11) * period + BEATS + K
            if spec.get("stray"):
                # A cut row between frames leaves the write position inside a
                # block and overwrites one row's start entry.
                stray_start = start - 200
                for j in range(37):
                    data = int(rng.integers(0, 1 << 24))
                    stimulus.append((stray_start + j, "P", f"{int(j == 0)} 3 {data:06x}"))
                    pan_beats.append((stray_start + j, 3, j))
                start += 64
    end = start + 10
    stimulus.append((end, "Q", ""))

    if corrupt:
        cycle, first, last, data = beats[len(beats) // 2]
        beats[len(beats) // 2] = (cycle, first, last, data ^ (1 << 30))

    order = {"X": 0, "E": 1, "F": 2, "S": 3, "W": 4, "P": 5, "Q": 6}
    stimulus.sort(key=lambda record: (record[0], order[record[1]]))
    with open(folder / "stimulus.txt", "w") as out:
        for cycle, kind, text in stimulus:
            out.write(f"{kind} {cycle} {text}\n")
    with open(folder / "reads.txt", "w") as out:
        for record in sorted(reads):
            out.write(" ".join(str(v) for v in record) + "\n")
    with open(folder / "beats.txt", "w") as out:
        for cycle, first, last, data in sorted(beats):
            out.write(f"{cycle} {first} {last} {data:024x}\n")
    return dict(folder=folder, pan_beats=pan_beats, rows=rows, cutoff=cutoff)


def check_trace(case, shift=0):
    """Follow every pan word from its write to the beat that takes it."""
    problems = []
    writes = {}
    occurrence = -1
    row_occurrence = {}
    for cycle, row, j in sorted(case["pan_beats"]):
        if j == 0:
            occurrence += 1
            row_occurrence.setdefault(row, []).append((cycle, occurrence))
        slot = j % 8
        if slot in (3, 5, 7):
            writes[cycle + 1] = (occurrence, j // 8, (3, 5, 7).index(slot))

    trace = []
    with open(case["folder"] / "trace.txt") as lines:
        for text in lines:
            fields = text.split()
            if fields[0] != "A" or len(fields) != 5:
                problems.append(f"unparsed trace line: {text.strip()}")
                continue
            trace.append(tuple(int(v) for v in fields[1:]))

    content = {}
    landed = {m: [] for m in range(4)}
    per_cycle = {}
    read_delay = {}
    for cycle, macro, is_write, address in trace:
        per_cycle[cycle] = per_cycle.get(cycle, 0) + 1
        if is_write:
            identity = writes.pop(cycle, None)
            if identity is None:
                problems.append(f"write at {cycle} with no completed word")
            content[(macro, address)] = identity
        else:
            landed[macro].append((cycle + 2, content.get((macro, address)), cycle))
    if writes and case["cutoff"] is None:
        problems.append(f"{len(writes)} words never written, first at {min(writes)}")
    if max(per_cycle.values(), default=0) > 1:
        problems.append("two pan macro accesses in one clock")

    busy = sorted(per_cycle)
    window = 0
    peak = 0
    for index, cycle in enumerate(busy):
        while busy[window] <= cycle - 8:
            window += 1
        peak = max(peak, index - window + 1)

    land_cycles = {m: [entry[0] for entry in landed[m]] for m in range(4)}
    slack = None
    used = 0
    for base, y, _ in case["rows"]:
        starts = [occ for cycle, occ in row_occurrence.get(y, []) if cycle < base]
        if not starts:
            problems.append(f"row {y} at {base} was never written")
            continue
        own = starts[-1]
        for j in range(BEATS):
            taken = base + j + shift
            group = j // 8
            for word in BEAT_WORDS[j % 8]:
                wanted = (own, group, word)
                found = None
                for macro in range(4):
                    position = np.searchsorted(land_cycles[macro], taken, side="right") - 1
                    if position >= 0 and landed[macro][position][1] == wanted:
                        found = landed[macro][position]
                if found is None:
                    if len(problems) < 20:
                        problems.append(f"row {y} beat {j}: word {word} of group {group} not in a read register at {taken}")
                    continue
                used += 1
                margin = taken - found[0]
                slack = margin if slack is None else min(slack, margin)
                read_delay[wanted] = found[2] - (base + 8 * group - WORD_READS[word])
    reads = sum(len(v) for v in landed.values())
    summary = (f"pan reads {reads}, word uses {used}, least slack {slack} clocks, "
               f"reads delayed by a write {sum(1 for d in read_delay.values() if d > 0)} "
               f"(delays {sorted(set(read_delay.values()))}), peak load {peak} accesses in 8 clocks")
    return problems, summary


def build_bench(rtl, work, scan_port):
    work.mkdir(parents=True, exist_ok=True)
    obj = work / "obj"
    sources = [
        rtl / "dmsc_pan_delay.sv",
        rtl / "dmsc_sharpen.sv",
        rtl / "dmsc_sharpen_vertical.sv",
        rtl / "dmsc_sharpen_field.sv",
        rtl / "dmsc_sharpen_colour.sv",
        rtl / "ihp/dmsc_sram_1024x64.sv",
        rtl / "ihp/dmsc_clock_gate.sv",
        HERE / "sg13g2_slgcp_1.sv",
        SRAM_MODELS / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        HERE / "tb_sharpen.sv",
    ]
    for source in sources:
        if not source.exists():
            raise SystemExit(f"missing source {source}")
    defines = ["+define+FUNCTIONAL"] + (["+define+SHARPEN_SCAN_EN"] if scan_port else [])
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps"] + defines + [
               "--top-module", "tb_sharpen", "--Mdir", str(obj), "-o", "tb_sharpen",
               str(HERE / "bench.vlt")] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("testbench build failed")
    return obj / "tb_sharpen"


def run_case(binary, name, work, corrupt=False, shift=0):
    """Run one case; returns whether it passed and the lines to show."""
    case = build_case(name, CASES[name], work, corrupt=corrupt)
    result = subprocess.run([str(binary), f"+case={case['folder']}"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.startswith(("RESULT", "ERROR", "%Error", "[", "%Fatal"))]
    bench_ok = result.returncode == 0 and any(line.startswith("RESULT") and line.endswith("errors 0") for line in lines)
    problems, summary = check_trace(case, shift=shift)
    scan_edges = [int(found) for found in re.findall(r"scan edges (\d+)", output)]
    if CASES[name].get("scan") and not (scan_edges and scan_edges[0] > 0):
        problems.append("scan_en was never high at an edge")
    return bench_ok and not problems, lines, summary, ["TRACE " + problem for problem in problems]


def self_test(rtl, work):
    """Plant one fault per run in a copy of the sources and see case scan fail with its message."""
    failures = []
    for name, file_name, text, replacement, flip, message in SELF_TESTS:
        copy = work / name / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl, copy)
        if file_name:
            source = (copy / file_name).read_text()
            if source.count(text) != 1:
                print(f"self-test {name}: text to change not found once in {file_name}")
                failures.append(name)
                continue
            (copy / file_name).write_text(source.replace(text, replacement))
        if not SCAN_PORT.search((copy / "dmsc_sharpen.sv").read_text()):
            print(f"self-test {name}: the sharpener of {rtl} has no scan_en port")
            failures.append(name)
            continue
        binary = build_bench(copy, work / name, True)
        passed, lines, _, problems = run_case(binary, "scan", work / name, corrupt=flip)
        if message is None:
            ok = passed
            verdict = "passes as it should" if passed else "FAILS, but should pass"
        else:
            seen = [line for line in lines + problems if re.search(message, line)]
            ok = not passed and bool(seen)
            verdict = f"caught: {seen[0]}" if ok else "NOT caught"
        print(f"self-test {name:22s} {verdict}")
        if not ok:
            failures.append(name)
            for line in (lines + problems)[:5]:
                print("    " + line)
    if failures:
        print("sharpen self-test: FAIL (" + ", ".join(failures) + ")")
        return 1
    print(f"sharpen self-test: PASS, {len(SELF_TESTS)} runs of case scan")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to run (default: every case that the sources allow)")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit and take every pan beat 3 clocks early, to see the checks fail")
    parser.add_argument("--self-test", action="store_true",
                        help="run case scan on copies of the sources with one planted fault each")
    parser.add_argument("--rtl", type=Path,
                        help="folder of the design files (default rtl/, or release 2.2's copy for --self-test)")
    parser.add_argument("--work", type=Path, default=BUILD,
                        help="folder for the build and the vectors")
    args = parser.parse_args()

    if args.self_test:
        rtl = args.rtl or ROOT / "build" / "lowpower" / "src" / "rtl"
        if not rtl.is_dir():
            print(f"sharpen self-test: FAIL, no sources in {rtl} (make lowpower-source)")
            return 1
        return self_test(rtl.resolve(), args.work.resolve())
    args.rtl = args.rtl or ROOT / "rtl"

    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}; cases: {', '.join(CASES)}")
    scan_port = bool(SCAN_PORT.search((args.rtl / "dmsc_sharpen.sv").read_text()))
    cases = args.cases or [name for name in CASES if scan_port or not CASES[name].get("scan")]
    if not scan_port:
        if any(CASES[name].get("scan") for name in cases):
            print(f"scan: FAIL, the sharpener of {args.rtl} has no scan_en port")
            return 1
        print(f"the sharpener of {args.rtl} has no scan_en port, so case scan is not run")

    binary = build_bench(args.rtl.resolve(), args.work.resolve(), scan_port)
    failed = []
    for name in cases:
        ok, lines, summary, problems = run_case(binary, name, args.work.resolve(), corrupt=args.corrupt,
                                                shift=-3 if args.corrupt else 0)
        print(f"{name}: {'PASS' if ok else 'FAIL'}")
        for line in lines[:12]:
            print("   ", line)
        print("   ", summary)
        for problem in problems[:12]:
            print("   ", problem)
        if not ok:
            failed.append(name)
    if failed:
        print("FAILED:", " ".join(failed))
        return 1
    print("all cases pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
