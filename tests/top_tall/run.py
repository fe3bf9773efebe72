#!/usr/bin/env python3
"""Runs the top-level testbench on a tall-frame case, on a design's sources or on a copy of its RTL."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODELS = Path("ihp-sg13g2") / "libs.ref" / "sg13g2_sram" / "verilog"
MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
          "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

# The options of the top-level bench build
OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", "2"]


def simulator_command():
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk",
                             "--eval", "show-sim-verilate: ; @echo $(SIM_VERILATE)", "show-sim-verilate"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise SystemExit("cannot read SIM_VERILATE from tools/tools.mk")
    return result.stdout.strip()


def moved(name, rtl):
    """The file's path under another RTL folder, from its last rtl/ component on."""
    parts = Path(name).parts
    if "rtl" not in parts:
        return name
    index = len(parts) - 1 - parts[::-1].index("rtl")
    return str(Path(rtl, *parts[index + 1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"),
                        help="design.json of the sources (a release's relocated copy, say)")
    parser.add_argument("--rtl", type=Path, help="RTL folder that replaces the design's, such as a mutated copy")
    parser.add_argument("--cases", type=Path, required=True, help="folder of cases that holds the tall case")
    parser.add_argument("--case", default="tall2040")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", help="Verilator-style build command (default: SIM_VERILATE)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--seconds", type=int, default=600, help="longest run of the bench")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    files = design["files"]
    if arguments.rtl:
        files = [moved(name, arguments.rtl) for name in files]
    models = [Path(arguments.pdk_root) / SRAM_MODELS / name for name in MODELS] + [ROOT / "tb" / "kit_cells.sv"]
    sources = [str(name) for name in models] + files + design["bench"]["files"]
    for source in sources:
        if not Path(source).exists():
            raise SystemExit(f"missing source {source}")
    if not (arguments.cases / arguments.case / "expected.txt").exists():
        raise SystemExit(f"no case {arguments.case} in {arguments.cases}")

    # Build
    arguments.work.mkdir(parents=True, exist_ok=True)
    simulator = arguments.simulator or simulator_command()
    command = shlex.split(simulator) + OPTIONS + [
        "--top-module", design["bench"]["top"], "--Mdir", str(arguments.work / "obj"), "-o", "bench"] + sources
    begin = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (arguments.work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:5]))
        print(f"{arguments.case}: FAIL, bench build failed (see {arguments.work / 'build.log'})")
        return 1
    built = time.time() - begin

    # Run
    period = design["clocks"][0]["period_ns"]
    begin = time.time()
    try:
        result = subprocess.run([str(arguments.work / "obj" / "bench"), "+verilator+seed+1",
                                 f"+test={arguments.case}", f"+cases={arguments.cases}", f"+period_ns={period}"],
                                capture_output=True, text=True, timeout=arguments.seconds)
    except subprocess.TimeoutExpired:
        print(f"{arguments.case}: FAIL, no end after {arguments.seconds} s")
        return 1
    seconds = time.time() - begin
    output = result.stdout + result.stderr
    (arguments.work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    verdicts = [line for line in lines if not line.startswith(("FIGURE ", "- ", "SIGNOFF "))]
    passed = result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    print(f"{arguments.case}: {'PASS' if passed else 'FAIL'}, build {built:.0f} s, run {seconds:.0f} s")
    for line in [line for line in lines if line.startswith(("MISMATCH", "  expected", "  got", "BENCH", "%"))][:9]:
        print("    " + line)
    for line in lines:
        if line.startswith(arguments.case + ":"):
            print("    " + line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
