#!/usr/bin/env python3
"""Write a copy of the RTL with one surviving mutant of the sign-off draw put in by hand."""

import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Each mutant is an exact text change that must match once, starting at the
# line given, so a moved or edited line stops the run instead of mutating
# something else. line_top_load_inverted and
# row_wait_short are no survivors but visible faults, which the proofs must
# refute.
MUTANTS = {
    "line_top_hold": {
        "file": "dmsc_infill.sv",
        "line": 64,
        "before": ("      if (line_start) begin\n"
                   "        line_read <= start_read;\n"
                   "        line_write <= start_write;\n"
                   "        line_phase <= line_index[1:0];\n"
                   "        line_top <= line_index == 14'd3;\n"
                   "        line_bottom <= line_index == frame_lines;\n"
                   "      end\n"),
        "after": ("      if (line_start) begin\n"
                  "        line_read <= start_read;\n"
                  "        line_write <= start_write;\n"
                  "        line_phase <= line_index[1:0];\n"
                  "        line_top <= line_index == 14'd3;\n"
                  "        line_bottom <= line_index == frame_lines;\n"
                  "      end else begin\n"
                  "        line_top <= ~line_top;\n"
                  "      end\n"),
    },
    "line_top_load_inverted": {
        "file": "dmsc_infill.sv",
        "line": 68,
        "before": "        line_top <= line_index == 14'd3;\n",
        "after": "        line_top <= line_index != 14'd3;\n",
    },
    "row_wait_bit2": {
        "file": "dmsc_solver.sv",
        "line": 268,
        "before": "        row_wait <= row_wait - 4'd1;\n",
        "after": "        row_wait <= (row_wait - 4'd1) ^ 4'b0100;\n",
    },
    "fetch_valid_unreset": {
        "file": "dmsc_solver.sv",
        "line": 293,
        "before": ("      fetch_valid <= 1'b0;\n"
                   "      fetch_mid <= '0;\n"),
        "after": "      fetch_mid <= '0;\n",
    },
    "row_wait_short": {
        "file": "dmsc_solver.sv",
        "line": 268,
        "before": "        row_wait <= row_wait - 4'd1;\n",
        "after": "        row_wait <= (row_wait - 4'd1) ^ 4'b0001;\n",
    },
    "beat_line_bit11": {
        "file": "dmsc_seq.sv",
        "line": 316,
        "before": "    beat_line <= line_now;\n",
        "after": "    beat_line <= line_now & ~14'h0800;\n",
    },
    "tile_read_enable": {
        "file": "ihp/dmsc_sram_1024x64.sv",
        "line": 20,
        "before": "    .A_REN       (~write),\n",
        "after": "    .A_REN       (1'b1),\n",
    },
    "lane_stage1_enable": {
        "file": "dmsc_solver.sv",
        "line": 459,
        "before": "      .issue     (lane_issue[l]),\n",
        "after": "      .issue     (l == 1 ? 1'b1 : lane_issue[l]),\n",
    },
    "running_pending": {
        "file": "dmsc_solver.sv",
        "line": 350,
        "before": "  assign running = row_pending || fetch_valid || (|solve_valid);\n",
        "after": "  assign running = fetch_valid || (|solve_valid);\n",
    },
    "phase_gate_clock": {
        "file": "dmsc_solver.sv",
        "line": 358,
        "before": ("    dmsc_clock_gate u_gate (\n"
                   "      .clk         (clk),\n"
                   "      .enable      (phase_load[q]),\n"),
        "after": ("    dmsc_clock_gate u_gate (\n"
                  "      .clk         (q == 2 ? ~clk : clk),\n"
                  "      .enable      (phase_load[q]),\n"),
    },
    "line_write_stuck": {
        "file": "dmsc_infill.sv",
        "line": 66,
        "before": "        line_write <= start_write;\n",
        "after": "        line_write <= 1'b1;\n",
    },
}


def mutate(name, output):
    mutant = MUTANTS[name]
    rtl = output / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / mutant["file"]
    text = path.read_text()
    if text.count(mutant["before"]) != 1:
        sys.exit(f"mutate: {name}: the text to change is not found exactly once in rtl/{mutant['file']}")
    line = text[:text.index(mutant["before"])].count("\n") + 1
    if line != mutant["line"]:
        sys.exit(f"mutate: {name}: the text to change starts at line {line}, not {mutant['line']}")
    path.write_text(text.replace(mutant["before"], mutant["after"]))
    return rtl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True, help="folder that gets rtl/")
    parser.add_argument("--files", action="store_true",
                        help="print design.json's file list with the mutated copy in place")
    arguments = parser.parse_args()

    rtl = mutate(arguments.name, arguments.out)
    if arguments.files:
        design = json.loads((ROOT / "design.json").read_text())
        files = [str(rtl / name[len("rtl/"):]) if name.startswith("rtl/") else name for name in design["files"]]
        print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
