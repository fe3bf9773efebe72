#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp(q)?_\d+$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp(q)?_\d+$")

# Cells a scan link may pass through: input pin, output pin, inverting
LINK_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate4sd\d_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def net_name(parts):
    """Join a net reference of tokens (name, or name [ index ])."""
    if len(parts) == 1:
        return parts[0]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{parts[0]}[{parts[2]}]"
    return None


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.loads = {}
        self.aliases = {}
        self.outputs = {}
        self.read(path, top)

    def read(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        inside = False
        found = False
        while position < len(stream):
            token = stream[position]
            if token == "module":
                inside = stream[position + 1] == top
                found = found or inside
                position = stream.index(";", position) + 1
                continue
            if token == "endmodule":
                inside = False
                position += 1
                continue
            try:
                end = stream.index(";", position)
            except ValueError:
                fail(f"statement without an end in {path}")
            statement = stream[position:end]
            position = end + 1
            if not inside or not statement:
                continue
            if statement[0] in ("input", "output", "inout", "wire"):
                continue
            if statement[0] == "assign":
                equal = statement.index("=")
                target = net_name(statement[1:equal])
                source = net_name(statement[equal + 1:])
                if target is None or source is None:
                    fail(f"unparsed assignment: {' '.join(statement)}")
                self.aliases[target] = source
                continue
            self.instance(statement)
        if not found:
            fail(f"module {top} not found in {path}")

    def instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            fail(f"unparsed statement: {' '.join(statement[:12])}")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"unparsed pin list of {name}")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            parts = body[index + 3:close]
            index = close + 1
            if not parts:
                continue
            net = net_name(parts)
            if net is None:
                net = " ".join(parts)
            pins[pin] = net
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index_loads(self):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.resolve(net), []).append((name, pin))
        for port in (f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)):
            self.outputs.setdefault(self.resolve(port), []).append(port)


def link_cell(master):
    for pattern, input_pin, output_pin, inverting in LINK_CELLS:
        if pattern.match(master):
            return input_pin, output_pin, inverting
    return None


def next_stops(netlist, net, inverted):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    pending = [(netlist.resolve(net), inverted)]
    visited = set()
    while pending:
        current, parity = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for port in netlist.outputs.get(current, []):
            stops.append(("port", port, parity))
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", name, parity))
                continue
            link = link_cell(master)
            if link and pin == link[0] and link[1] in pins:
                pending.append((netlist.resolve(pins[link[1]]), parity ^ link[2]))
    return stops


def trace_chains(netlist):
    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        parity = False
        members = []
        on_chain = set()
        while True:
            stops = next_stops(netlist, net, parity)
            where = members[-1] if members else f"scan_in[{chain}]"
            if not stops:
                fail(f"chain {chain} ends at {where}, which reaches no scan input and no scan_out")
            if len(stops) > 1:
                listed = ", ".join(stop[1] for stop in stops[:4])
                fail(f"chain {chain} forks after {where} into {listed}")
            kind, name, parity = stops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {name}")
                break
            if name in on_chain:
                fail(f"chain {chain} loops back to {name}")
            members.append(name)
            on_chain.add(name)
            master, pins = netlist.cells[name]
            if "Q" not in pins:
                fail(f"scan flop {name} on chain {chain} has no Q connection")
            net = pins["Q"]
        if not members:
            fail(f"chain {chain} holds no scan flop")
        chains.append((members, parity))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dmsc")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, which stay off the chains")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist at {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    # Chains from the netlist
    begin = time.time()
    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.index_loads()
    chains = trace_chains(netlist)
    # Unused spare flops, whose scan enable is still on a tie, stay off the chains
    tie_nets = {netlist.resolve(net) for master, pins in netlist.cells.values() if master.startswith("sg13g2_tie")
                for pin, net in pins.items() if pin in ("L_LO", "L_HI")}
    spares = {name for name, (master, pins) in netlist.cells.items()
              if arguments.spare_prefix and name.startswith(arguments.spare_prefix)
              and netlist.resolve(pins.get("SCE", "")) in tie_nets}
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)} - spares
    plain_flops = sorted(name for name, (master, _) in netlist.cells.items() if PLAIN_FLOP.match(master))
    if spares:
        print(f"spare cells left out: {len(spares)}, prefix {arguments.spare_prefix}")
    chained = set()
    for chain, (members, parity) in enumerate(chains):
        chained.update(members)
        print(f"chain {chain}: {len(members)} flops{', inverting' if parity else ''}, "
              f"{members[0]} to {members[-1]}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}, plain flops: {len(plain_flops)}")
    for name in plain_flops:
        print(f"  plain flop (not on a chain): {name}")
    if scan_flops - chained:
        missing = sorted(scan_flops - chained)
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"traced in {time.time() - begin:.1f} s")

    # Bench run
    lengths = ",".join(str(len(members)) for members, _ in chains)
    inversions = ",".join("1" if parity else "0" for _, parity in chains)
    command = shlex.split(arguments.simulator) + [
        f"+chain_lengths={lengths}",
        f"+chain_inversions={inversions}",
        f"+pattern_seed={arguments.seed}",
    ]
    log_path = os.path.join(arguments.work, "scan_shift.log")
    begin = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {arguments.timeout} s, see {log_path}")
    seconds = time.time() - begin
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN "):
            print(f"  {line}")
    passed = [line for line in lines if line.strip() == "SCAN PASS"]
    if result.returncode != 0 or len(passed) != 1 or any("SCAN FAIL" in line for line in lines):
        fail(f"simulation exit {result.returncode}, {seconds:.0f} s, see {log_path}")
    print(f"scan shift: PASS, {len(chains)} chains flushed in {seconds:.0f} s of simulation")


if __name__ == "__main__":
    main()
