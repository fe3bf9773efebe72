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
# something else. A mutant in one instance of a shared module takes several
# changes, whose lines are those of the unchanged files. The faulty copies
# line_top_load_inverted, row_wait_short, row_phase_at_go and
# pending_last_pulse are no survivors but visible faults, which the proofs
# must refute.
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
    "row_phase_every_clock": {
        "file": "dmsc_sharpen.sv",
        "line": 135,
        "before": ("    if (lead_count == 6'd1) begin\n"
                   "      row_tile <= top ? '0 : (bottom ? last_row : tile_raw);\n"
                   "      row_same <= top | bottom;\n"
                   "      row_phase <= index_from_top[1:0];\n"
                   "      row_zero <= setup_index == 14'd12;\n"
                   "    end\n"),
        "after": ("    if (lead_count == 6'd1) begin\n"
                  "      row_tile <= top ? '0 : (bottom ? last_row : tile_raw);\n"
                  "      row_same <= top | bottom;\n"
                  "      row_zero <= setup_index == 14'd12;\n"
                  "    end\n"
                  "    if (lead_count != 6'd1) begin\n"
                  "      row_phase <= index_from_top[1:0];\n"
                  "    end\n"),
    },
    "row_phase_at_go": {
        "file": "dmsc_sharpen.sv",
        "line": 135,
        "before": ("    if (lead_count == 6'd1) begin\n"
                   "      row_tile <= top ? '0 : (bottom ? last_row : tile_raw);\n"
                   "      row_same <= top | bottom;\n"
                   "      row_phase <= index_from_top[1:0];\n"
                   "      row_zero <= setup_index == 14'd12;\n"
                   "    end\n"),
        "after": ("    if (lead_count == 6'd1) begin\n"
                  "      row_tile <= top ? '0 : (bottom ? last_row : tile_raw);\n"
                  "      row_same <= top | bottom;\n"
                  "      row_zero <= setup_index == 14'd12;\n"
                  "    end\n"
                  "    if (row_go) begin\n"
                  "      row_phase <= index_from_top[1:0];\n"
                  "    end\n"),
    },
    "main_result_test": {
        "changes": [
            {"file": "dmsc_infill_site.sv",
             "line": 11,
             "before": "module dmsc_infill_site (\n",
             "after": "module dmsc_infill_site #(\n  parameter bit RESULT_TEST = 1'b0\n) (\n"},
            {"file": "dmsc_infill_site.sv",
             "line": 263,
             "before": "    .enable      (valid_choice),\n    .test_enable (scan_en),\n",
             "after": "    .enable      (valid_choice),\n    .test_enable (scan_en | RESULT_TEST),\n"},
            {"file": "dmsc_infill.sv",
             "line": 319,
             "before": "  dmsc_infill_site u_main_site (\n",
             "after": "  dmsc_infill_site #(.RESULT_TEST(1'b1)) u_main_site (\n"},
        ],
    },
    "lane4_issue_running": {
        "file": "dmsc_solver.sv",
        "line": 453,
        "before": "    assign lane_issue[l] = running && lane_has_op(l, phase);\n",
        "after": "    assign lane_issue[l] = running && (l == 4 || lane_has_op(l, phase));\n",
    },
    "lane1_issue_running": {
        "file": "dmsc_solver.sv",
        "line": 453,
        "before": "    assign lane_issue[l] = running && lane_has_op(l, phase);\n",
        "after": "    assign lane_issue[l] = running && (l == 1 || lane_has_op(l, phase));\n",
    },
    "sh_same_zero": {
        "file": "dmsc_sharpen.sv",
        "line": 177,
        "before": "      sh_same <= row_same;\n",
        "after": "      sh_same <= 1'b0;\n",
    },
    "pending_last_every_clock": {
        "file": "dmsc_solver.sv",
        "line": 277,
        "before": ("    if (row_line) begin\n"
                   "      pending_first <= first_line;\n"
                   "      pending_last <= last_line;\n"
                   "      pending_mid <= first_line ? 2'd0 : next_macro(pending_mid);\n"
                   "    end\n"),
        "after": ("    if (row_line) begin\n"
                  "      pending_first <= first_line;\n"
                  "      pending_mid <= first_line ? 2'd0 : next_macro(pending_mid);\n"
                  "    end\n"
                  "    pending_last <= last_line;\n"),
    },
    "pending_last_pulse": {
        "file": "dmsc_solver.sv",
        "line": 277,
        "before": ("    if (row_line) begin\n"
                   "      pending_first <= first_line;\n"
                   "      pending_last <= last_line;\n"
                   "      pending_mid <= first_line ? 2'd0 : next_macro(pending_mid);\n"
                   "    end\n"),
        "after": ("    if (row_line) begin\n"
                  "      pending_first <= first_line;\n"
                  "      pending_mid <= first_line ? 2'd0 : next_macro(pending_mid);\n"
                  "    end\n"
                  "    pending_last <= row_line && last_line;\n"),
    },
    # Survivors of the draw on release 2.2's sources, whose copy the build
    # makes (--base). A select or gate enable held open changes no port.
    "line1_write_select_stuck": {
        "release": "2.2",
        "file": "dmsc_infill.sv",
        "line": 213,
        "before": "  assign memory_request = {3{buffer_run}} & (buffer_count[0] ? write_select : read_select);\n",
        "after": "  assign memory_request = {3{buffer_run}} & (buffer_count[0] ? write_select | 3'b010 : read_select);\n",
    },
    "line1_read_done_stuck": {
        "release": "2.2",
        "changes": [
            {"file": "ihp/dmsc_sram_512x64.sv", "line": 3,
             "before": "module dmsc_sram_512x64 (\n",
             "after": "module dmsc_sram_512x64 #(parameter bit STUCK = 1'b0) (\n"},
            {"file": "ihp/dmsc_sram_512x64.sv", "line": 44,
             "before": "    read_done <= request & ~write & ~scan_en;\n",
             "after": "    read_done <= STUCK | (request & ~write & ~scan_en);\n"},
            {"file": "dmsc_infill.sv", "line": 226,
             "before": "  dmsc_sram_512x64 u_line1 (\n",
             "after": "  dmsc_sram_512x64 #(.STUCK(1'b1)) u_line1 (\n"},
        ],
    },
    "tile2_read_done_stuck": {
        "release": "2.2",
        "changes": [
            {"file": "ihp/dmsc_sram_1024x64.sv", "line": 3,
             "before": "module dmsc_sram_1024x64 (\n",
             "after": "module dmsc_sram_1024x64 #(parameter bit STUCK = 1'b0) (\n"},
            {"file": "ihp/dmsc_sram_1024x64.sv", "line": 44,
             "before": "    read_done <= request & ~write & ~scan_en;\n",
             "after": "    read_done <= STUCK | (request & ~write & ~scan_en);\n"},
            {"file": "dmsc_tile_mem.sv", "line": 139,
             "before": "  dmsc_sram_1024x64 u_tile2 (\n",
             "after": "  dmsc_sram_1024x64 #(.STUCK(1'b1)) u_tile2 (\n"},
        ],
    },
    "line0_read_done_on_writes": {
        "release": "2.2",
        "changes": [
            {"file": "ihp/dmsc_sram_512x64.sv", "line": 3,
             "before": "module dmsc_sram_512x64 (\n",
             "after": "module dmsc_sram_512x64 #(parameter bit ON_WRITES = 1'b0) (\n"},
            {"file": "ihp/dmsc_sram_512x64.sv", "line": 44,
             "before": "    read_done <= request & ~write & ~scan_en;\n",
             "after": "    read_done <= request & (~write | ON_WRITES) & ~scan_en;\n"},
            {"file": "dmsc_infill.sv", "line": 215,
             "before": "  dmsc_sram_512x64 u_line0 (\n",
             "after": "  dmsc_sram_512x64 #(.ON_WRITES(1'b1)) u_line0 (\n"},
        ],
    },
    "slot3_selects_line1": {
        "release": "2.2",
        "file": "dmsc_infill.sv",
        "line": 52,
        "before": "      default: slot_macros = 3'b100;\n",
        "after": "      default: slot_macros = 3'b110;\n",
    },
}


def mutate(name, output, base=None):
    mutant = MUTANTS[name]
    if "release" in mutant and base is None:
        sys.exit(f"mutate: {name} is a mutant of release {mutant['release']}'s sources: give --base")
    source = base or ROOT / "rtl"
    rtl = output / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(source, rtl)

    # Every change is found in the unchanged file before any is made
    texts = {}
    for change in mutant.get("changes", [mutant]):
        original = (source / change["file"]).read_text()
        if original.count(change["before"]) != 1:
            sys.exit(f"mutate: {name}: the text to change is not found exactly once in {source}/{change['file']}")
        line = original[:original.index(change["before"])].count("\n") + 1
        if line != change["line"]:
            sys.exit(f"mutate: {name}: the text to change starts at line {line}, not {change['line']}")
        text = texts.get(change["file"], original)
        texts[change["file"]] = text.replace(change["before"], change["after"])

    for file, text in texts.items():
        (rtl / file).write_text(text)
    return rtl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True, help="folder that gets rtl/")
    parser.add_argument("--base", type=Path, help="the sources to mutate, if not rtl/ (release 2.2's copy)")
    parser.add_argument("--files", action="store_true",
                        help="print design.json's file list with the mutated copy in place")
    arguments = parser.parse_args()

    rtl = mutate(arguments.name, arguments.out, arguments.base)
    if arguments.files:
        design = json.loads((ROOT / "design.json").read_text())
        files = [str(rtl / name[len("rtl/"):]) if name.startswith("rtl/") else name for name in design["files"]]
        print(" ".join(files))
    return 0



# Seed 1 number 12 on u_tile0 alone, and seed 1 number 1 where the later
# releases' sequencer has moved its line (326 in releases 1.1 to 2.3, 342 in
# release 2.4)
MUTANTS.update({
    "tile0_read_enable_stuck": {
        "changes": [
            {"file": "ihp/dmsc_sram_1024x64.sv", "line": 3,
             "before": "module dmsc_sram_1024x64 (\n",
             "after": "module dmsc_sram_1024x64 #(parameter bit READ_ENABLE_STUCK = 1'b0) (\n"},
            {"file": "ihp/dmsc_sram_1024x64.sv", "line": 20,
             "before": "    .A_REN       (~write),\n",
             "after": "    .A_REN       (READ_ENABLE_STUCK | ~write),\n"},
            {"file": "dmsc_tile_mem.sv", "line": 117,
             "before": "  dmsc_sram_1024x64 u_tile0 (\n",
             "after": "  dmsc_sram_1024x64 #(.READ_ENABLE_STUCK(1'b1)) u_tile0 (\n"},
        ],
    },
    "beat_line_bit11_line326": {
        "release": "1.1 to 2.3",
        "file": "dmsc_seq.sv",
        "line": 326,
        "before": "    beat_line <= line_now;\n",
        "after": "    beat_line <= line_now & ~14'h0800;\n",
    },
    "beat_line_bit11_line342": {
        "release": "2.4",
        "file": "dmsc_seq.sv",
        "line": 342,
        "before": "    beat_line <= line_now;\n",
        "after": "    beat_line <= line_now & ~14'h0800;\n",
    },
})


# Seed 2 number 99 and seed 3 number 16 where release 2.2 has moved their
# lines (seed 2 number 100 of that release's draw)
MUTANTS.update({
    "line_write_stuck_line88": {
        "release": "2.2 to 2.4",
        "file": "dmsc_infill.sv",
        "line": 88,
        "before": "        line_write <= start_write;\n",
        "after": "        line_write <= 1'b1;\n",
    },
    "main_result_test_line340": {
        "release": "2.2 to 2.4",
        "changes": [
            {"file": "dmsc_infill_site.sv",
             "line": 11,
             "before": "module dmsc_infill_site (\n",
             "after": "module dmsc_infill_site #(\n  parameter bit RESULT_TEST = 1'b0\n) (\n"},
            {"file": "dmsc_infill_site.sv",
             "line": 263,
             "before": "    .enable      (valid_choice),\n    .test_enable (scan_en),\n",
             "after": "    .enable      (valid_choice),\n    .test_enable (scan_en | RESULT_TEST),\n"},
            {"file": "dmsc_infill.sv",
             "line": 340,
             "before": "  dmsc_infill_site u_main_site (\n",
             "after": "  dmsc_infill_site #(.RESULT_TEST(1'b1)) u_main_site (\n"},
        ],
    },
})


if __name__ == "__main__":
    sys.exit(main())
