#!/usr/bin/env python3
"""Prove some registers' next state in the ECO's netlist equal to the
resynthesized netlist's, cone against cone.

Both netlists keep the RTL's register names. For each chosen register we take
the logic behind its D pin back to registers, clock gates, macros, ties and
ports, in both netlists, and cut it there: a register's or macro's output
becomes an input named by its instance and pin, so the two cones read the
same inputs. Yosys builds the miter of the two cones from the cells' Liberty
functions, and ABC's iprove decides it. Only a proof passes; a difference, an
undecided proof, a time-out or an unread result fails.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def fail(message):
    sys.exit(f"eco prove: FAIL: {message}")


class Cone:
    """The logic behind some registers' D pins, with its cut inputs."""

    def __init__(self, eco, netlist, registers):
        self.cells = {}
        self.inputs = {}
        self.outputs = []
        pending = []
        for register in registers:
            master, connections = netlist.cells[register]
            if "D" not in connections:
                fail(f"{register} ({master}) has no D pin")
            self.outputs.append(connections["D"])
            pending.append(connections["D"])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                fail(f"net {net} has no driver")
            name, pin = driver
            if name == "":
                self.inputs[net] = "port " + net
                continue
            master, connections = netlist.cells[name]
            if master.startswith("sg13g2_tie"):
                continue
            if eco.is_boundary(master):
                self.inputs[net] = f"cell {name}/{pin}"
                continue
            self.cells[name] = (master, connections)
            pending.extend(value for key, value in connections.items() if key != pin)


def tie_value(netlist, net):
    driver = netlist.driver.get(net)
    if driver and driver[0]:
        master = netlist.cells[driver[0]][0]
        if master.startswith("sg13g2_tiehi"):
            return "1'b1"
        if master.startswith("sg13g2_tielo"):
            return "1'b0"
    return None


def write_module(handle, title, netlist, cone, ports):
    # Nets are renamed, inputs by the cut they stand for, so both cones agree
    names = {}
    for net, cut in cone.inputs.items():
        names[net] = ports[cut]
    lines = []
    wires = []

    def name_of(net):
        if net in ("1'b0", "1'b1"):
            return net
        value = tie_value(netlist, net)
        if value:
            return value
        if net not in names:
            names[net] = f"w{len(names)}"
            wires.append(names[net])
        return names[net]

    for cell in sorted(cone.cells):
        master, connections = cone.cells[cell]
        pins = ", ".join(f".{pin}({name_of(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} c{len(lines)} ({pins});")
    outputs = [name_of(net) for net in cone.outputs]
    port_list = sorted(set(ports.values()))
    handle.write(f"module {title} ({', '.join(port_list)}, d);\n")
    for port in port_list:
        handle.write(f"  input {port};\n")
    handle.write(f"  output [{len(outputs) - 1}:0] d;\n")
    for wire in wires:
        handle.write(f"  wire {wire};\n")
    handle.writelines(line + "\n" for line in lines)
    for index, net in enumerate(outputs):
        handle.write(f"  assign d[{index}] = {net};\n")
    handle.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--eco", required=True, help="netlist of the ECO's layout")
    parser.add_argument("--liberty", action="append", required=True, help="cells' Liberty, standard cells first")
    parser.add_argument("--registers", action="append", required=True, help="register names, * as wildcard")
    parser.add_argument("--work", required=True, help="folder for the miter and the logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
    args = parser.parse_args()

    eco = eco_patch
    directions = eco.read_directions(args.liberty)
    gold = eco.Netlist(args.synth, directions)
    gate = eco.Netlist(args.eco, directions)

    registers = sorted(name for name in gold.cells
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        fail("no register matches " + " ".join(args.registers))
    missing = [name for name in registers if name not in gate.cells]
    if missing:
        fail(f"{len(missing)} registers are not in the ECO's netlist, such as {missing[0]}")

    gold_cone = Cone(eco, gold, registers)
    gate_cone = Cone(eco, gate, registers)
    cuts = sorted(set(gold_cone.inputs.values()) | set(gate_cone.inputs.values()))
    ports = {cut: f"i{index}" for index, cut in enumerate(cuts)}

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "cuts.txt"), "w") as handle:
        for cut in cuts:
            handle.write(f"{ports[cut]} {cut}\n")
    with open(os.path.join(args.work, "cones.v"), "w") as handle:
        handle.write("// Generated by flow/eco_prove.py: the chosen registers' cones in both netlists\n\n")
        write_module(handle, "synthesized", gold, gold_cone, ports)
        write_module(handle, "layout", gate, gate_cone, ports)

    script = "\n".join([f"read_liberty -ignore_miss_func {args.liberty[0]}",
                        "read_verilog cones.v",
                        "hierarchy -check",
                        "flatten",
                        "miter -equiv -flatten synthesized layout miter",
                        "hierarchy -top miter",
                        "opt -fast",
                        "techmap",
                        "opt -fast",
                        "aigmap",
                        "write_aiger -zinit miter.aig", ""])
    with open(os.path.join(args.work, "miter.ys"), "w") as handle:
        handle.write(script)
    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=args.work,
                           capture_output=True, text=True)
    if build.returncode != 0 or not os.path.exists(os.path.join(args.work, "miter.aig")):
        fail(f"the miter was not built (see {args.work}/miter.log): {build.stderr.strip()[-300:]}")

    try:
        proof = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; iprove"],
                               cwd=args.work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.timeout} s")
    with open(os.path.join(args.work, "prove.log"), "w") as handle:
        handle.write(proof.stdout + proof.stderr)
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", proof.stdout, re.M)
    if proof.returncode != 0 or len(answers) != 1:
        fail(f"the prover's answer was not read (see {args.work}/prove.log)")
    summary = (f"{len(registers)} registers, {len(gold_cone.cells)} synthesized and "
               f"{len(gate_cone.cells)} layout cells, {len(cuts)} cut inputs")
    if answers[0] != "UNSATISFIABLE":
        fail(f"{answers[0].lower()}: the cones may differ; {summary}")
    print(f"eco prove: PASS, next states proved equal: {summary}")


if __name__ == "__main__":
    main()
