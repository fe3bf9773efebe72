#!/usr/bin/env python3
"""Prove a gate netlist of the DMSC block equal to its RTL in functional mode."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

# Findings of the reference writer that need x of the RTL taken as a free choice
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", required=True, help="RTL files, separated by blanks")
    parser.add_argument("--include", default="", help="include folders, separated by blanks")
    parser.add_argument("--define", default="", help="macro definitions, separated by blanks")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, macros last")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both")
    parser.add_argument("--reset", action="append", default=[],
                        help="PORT=VALUE applied at the start; without it both start from any state")
    parser.add_argument("--reset-cycles", type=int, default=0, help="clocks for which the reset is held")
    parser.add_argument("--stages", default="", help="folder of inner stages from synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference-command", default="gatesyn ref")
    parser.add_argument("--check-command", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    return parser.parse_args()


def run(command, cwd=None):
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def strip_outputs(source, target, top, ports):
    """Copy a netlist and turn the named outputs of the top into plain wires."""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck: no module {top} in {source}")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck: {top} in {source} has no port {port}")
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"eqcheck: no output declaration of {port} in {source}")
    new_header = f"module {top}(" + ", ".join(names) + ");"
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


def read_findings(path):
    kinds = set()
    if not os.path.exists(path):
        return kinds
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                kinds.add(words[0])
    return kinds


def yaml_list(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def main():
    arguments = parse_arguments()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [os.path.realpath(path) for path in arguments.lib]
    for path in libraries + [arguments.netlist]:
        if not os.path.isfile(path):
            sys.exit(f"eqcheck: missing input {path}")
    if arguments.stages and not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
        sys.exit(f"eqcheck: no hints.lec in {arguments.stages}")

    # Reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = shlex.split(arguments.reference_command) + ["--top", arguments.top, "-o", reference,
                                                          "--findings", findings]
    for path in libraries:
        command += ["--lib", path]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    for folder in arguments.include.split():
        command += ["-I", folder]
    for name in arguments.define.split():
        command += ["-D", name]
    command += arguments.sources.split()
    if run(command) != 0 or not os.path.isfile(reference):
        sys.exit("eqcheck: the reference could not be written")

    # Netlist without the outputs that the RTL leaves open
    netlist = os.path.join(inputs, "netlist.v")
    strip_outputs(arguments.netlist, netlist, arguments.top, arguments.remove_port)

    hints = []
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # An x of the RTL may take any value where the reference writer found one
    loose = sorted(read_findings(findings) & LOOSE_FINDINGS)
    if loose:
        print("eqcheck: the RTL leaves values open (" + ", ".join(loose) + "); x is a free choice")

    constants = ", ".join(f"{port.split('=')[0]}: {port.split('=')[1]}" for port in arguments.hold)
    if arguments.reset and arguments.reset_cycles < 1:
        sys.exit("eqcheck: a reset needs --reset-cycles of 1 or more")
    resets = ", ".join(f"{port.split('=')[0]}: {port.split('=')[1]}" for port in arguments.reset)
    golden = ["in/ref.v"]
    candidate = ["in/netlist.v"]
    if os.path.isfile(os.path.join(inputs, "ref.v.boxes")):
        golden.append("in/ref.v.boxes")
        candidate.append("in/ref.v.boxes")
    job = [
        "input_paths:",
        f"  - {yaml_list(golden)}",
        f"  - {yaml_list(candidate)}",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
    ]
    if resets:
        job += [f"reset: {{{resets}}}", f"reset_cycles: {arguments.reset_cycles}"]
    job += [
        f"hints: {yaml_list(hints)}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only a proof passes
    status = run(shlex.split(arguments.check_command) + ["--config", "job.yaml"], cwd=work)
    if status == 0:
        print(f"eqcheck: {arguments.netlist} is equal to the RTL")
    else:
        print(f"eqcheck: no proof for {arguments.netlist} (exit {status}); see {work}/check.log")
    sys.exit(status)


if __name__ == "__main__":
    main()
