#!/usr/bin/env python3
"""Prove that a surviving mutant changes nothing that the block's ports can see."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import mutate

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# Each proof names the mutated register, the cut signal through which alone
# it is seen, the module that holds both, and the harness that compares the
# cut signal of two copies, with any helper modules that it shares with its
# lemma. Where the cut register has no reset, a guard signal also leaves each
# copy, and the cut is compared only while it is high. A lemma is a property
# of the unmutated RTL that the harness assumes and that is proved first, on
# its own harness. A proof that names an induction depth is searched by
# k-step induction instead of reachability. The proof of pending_last needs
# it, because its invariant would tie the register to a 14-bit sum of the
# held line inputs, which reachability did not find in 7 minutes.
PROOFS = {
    "line_top_hold": {"module": "dmsc_infill", "register": "line_top", "cut": "window_top",
                      "harness": "infill_spaced.sv", "top": "mutant_infill_spaced",
                      "files": ["ihp/dmsc_clock_gate.sv", "ihp/dmsc_sram_512x64.sv",
                                "dmsc_infill_site.sv", "dmsc_infill.sv"],
                      "lemma": {"harness": "sequencer_spacing.sv", "top": "mutant_sequencer_spacing",
                                "files": ["dmsc_seq.sv"]}},
    "row_wait_bit2": {"module": "dmsc_solver", "register": "row_wait", "cut": "row_begin",
                      "harness": "solver_inputs.sv", "top": "mutant_solver_inputs",
                      "files": ["ihp/dmsc_clock_gate.sv", "dmsc_solver_seed.sv",
                                "dmsc_solver_lane.sv", "dmsc_solver.sv"]},
    "row_phase_every_clock": {"module": "dmsc_sharpen", "register": "row_phase", "cut": "read_phase",
                              "guard": "reading",
                              "harness": "sharpen_inputs.sv", "top": "mutant_sharpen_inputs",
                              "files": ["dmsc_sharpen_vertical.sv", "dmsc_sharpen_field.sv",
                                        "dmsc_sharpen_colour.sv", "dmsc_sharpen.sv"]},
    "pending_last_every_clock": {"module": "dmsc_solver", "register": "pending_last", "cut": "fetch_last_row",
                                 "harness": "solver_held.sv", "top": "mutant_solver_held",
                                 "induction": 32,
                                 "helpers": ["line_hold.sv"],
                                 "files": ["ihp/dmsc_clock_gate.sv", "dmsc_solver_seed.sv",
                                           "dmsc_solver_lane.sv", "dmsc_solver.sv"],
                                 "lemma": {"harness": "sequencer_hold.sv", "top": "mutant_sequencer_hold",
                                           "helpers": ["line_hold.sv"], "files": ["dmsc_seq.sv"]}},
}

# Copies with a real fault, which the proofs must refute
PROOFS["line_top_load_inverted"] = dict(PROOFS["line_top_hold"])
PROOFS["row_wait_short"] = dict(PROOFS["row_wait_bit2"])
PROOFS["row_phase_at_go"] = dict(PROOFS["row_phase_every_clock"])
PROOFS["pending_last_pulse"] = dict(PROOFS["pending_last_every_clock"])


def design_script(name, rtl, proof, pdk):
    """Read one design, check that its register is seen only through the cut, and stash it."""
    register = proof["register"]
    cut = proof["cut"]
    module = proof["module"]
    files = " ".join(str(rtl / path) for path in proof["files"])
    guard = proof.get("guard")
    guard_expose = f"\nexpose w:{guard}" if guard else ""
    guard_rename = f"\nrename {guard} guard" if guard else ""
    guard_keep = f" {module}/w:guard %d" if guard else ""
    return f"""
design -reset
{"".join(f"read_liberty -lib {pdk}/{KIT}/{macro}_slow_1p08V_125C.lib{chr(10)}" for macro in MACROS)}
read_slang --top {module} {ROOT}/tb/kit_cells.sv {files}
hierarchy -top {module}
proc
flatten
chformal -remove
opt_clean
design -save {name}_full

# With the cut signal driven from outside, the register must have no reader left
expose -input w:{cut}
opt_clean
select -assert-none w:{register} %ci1 w:{register} %d
design -load {name}_full

# Only the cut signal leaves the module
expose w:{cut}{guard_expose}
cd {module}
rename {cut} cut{guard_rename}
cd ..
select -set others {module}/o:* {module}/w:cut %d{guard_keep}
delete -port @others
select -clear
opt_clean
rename {module} {name}_module
design -stash {name}
"""


def aiger_script(top, files, aiger):
    """Read a harness and write it as an AIGER model for the search."""
    return f"""
read_slang --top {top} {ROOT}/rtl/dmsc_reset_sync.sv {" ".join(files)} {HERE}/reset_start.sv
hierarchy -top {top}
proc
flatten
memory
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$mem* t:RM_*

# The x bits of the RTL's unreachable branches take 0, alike in both copies
setundef -zero
async2sync
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit {aiger}
"""


def proof_script(proof, gold, mutant, work, pdk):
    return (design_script("gold", gold, proof, pdk)
            + design_script("mutant", mutant, proof, pdk)
            + f"""
design -reset
design -copy-from gold -as gold_module gold_module
design -copy-from mutant -as mutant_module mutant_module
"""
            + aiger_script(proof["top"],
                           [str(HERE / path) for path in proof.get("helpers", []) + [proof["harness"]]],
                           work / "proof.aig"))


def lemma_script(lemma, work):
    files = ([str(ROOT / "rtl" / path) for path in lemma["files"]]
             + [str(HERE / path) for path in lemma.get("helpers", []) + [lemma["harness"]]])
    return aiger_script(lemma["top"], files, work / "lemma.aig")


def run_yosys(script, work, name):
    path = work / f"{name}.ys"
    path.write_text(script)
    status = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.yosys.log"), "-s", str(path)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            env=dict(os.environ, TMPDIR="/tmp"))
    return status.returncode == 0


def search(aiger, log, seconds):
    """Property-directed reachability: True proved, False refuted, None undecided."""
    command = f"read_aiger {aiger}; fold; strash; scorr; pdr -T {seconds}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if re.search(r"^Property proved", result.stdout, re.M):
        return True
    if re.search(r"was asserted in frame \d+", result.stdout):
        return False
    return None


def search_induction(aiger, log, seconds, depth):
    """K-step induction: a bounded search of depth frames for the base case, then the inductive step."""
    prepare = f"read_aiger {aiger}; fold; strash; scorr"
    base = subprocess.run(["yosys-abc", "-c", f"{prepare}; bmc3 -F {depth} -T {seconds}"],
                          capture_output=True, text=True)
    step = subprocess.run(["yosys-abc", "-c", f"{prepare}; ind -F {depth} -T {seconds}"],
                          capture_output=True, text=True)
    log.write_text(base.stdout + base.stderr + step.stdout + step.stderr)
    if re.search(r"was asserted in frame \d+", base.stdout):
        return False
    if not re.search(rf"^No output asserted in {depth} frames", base.stdout, re.M):
        return None
    if re.search(r"^Networks are equivalent", step.stdout, re.M):
        return True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each search")
    parser.add_argument("--refute", action="store_true",
                        help="expect a counterexample (the check's own bad input)")
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    proof = PROOFS[arguments.name]
    words = {True: "proved", False: "refuted", None: "UNDECIDED"}

    lemma = proof.get("lemma")
    if lemma:
        if not run_yosys(lemma_script(lemma, work), work, "lemma"):
            print(f"{arguments.name}: the lemma's model could not be built, see {work}/lemma.yosys.log")
            return 1
        verdict = search(work / "lemma.aig", work / "lemma.pdr.log", arguments.seconds)
        print(f"{arguments.name}: lemma {lemma['top']} {words[verdict]}, see {work}/lemma.pdr.log")
        if verdict is not True:
            return 1

    mutant_rtl = mutate.mutate(arguments.name, work)
    if not run_yosys(proof_script(proof, ROOT / "rtl", mutant_rtl, work, pdk), work, "proof"):
        print(f"{arguments.name}: the comparison could not be built, see {work}/proof.yosys.log")
        return 1
    if "induction" in proof:
        log = work / "proof.induction.log"
        verdict = search_induction(work / "proof.aig", log, arguments.seconds, proof["induction"])
    else:
        log = work / "proof.pdr.log"
        verdict = search(work / "proof.aig", log, arguments.seconds)
    print(f"{arguments.name}: cut signal {proof['cut']} {words[verdict]}, see {log}")
    if arguments.refute:
        return 0 if verdict is False else 1
    return 0 if verdict is True else 1


if __name__ == "__main__":
    sys.exit(main())
