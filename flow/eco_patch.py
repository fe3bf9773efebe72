#!/usr/bin/env python3
"""Functional ECO patch: the logic that the patched RTL adds to a released layout.

We compare the netlist synthesized from the patched RTL with the one of the
release, gate by gate from the registers and ports. A gate whose function and
inputs match a released gate is that gate, found in the layout by its name.
Every other gate in the next-state logic of the chosen registers is new. The
result is a Tcl file of cells, connections and register rewiring that the
ECO stage applies to the routed database.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(liberty_files):
    # Pin directions of every cell, from the Liberty views
    directions = defaultdict(dict)
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.ports = {}
        for direction, bus, name in PORT.findall(body):
            if bus:
                high, low = (int(value) for value in bus.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = unescape(net)
            if master not in directions and not connections:
                continue
            if master not in directions:
                sys.exit(f"eco patch: no Liberty view of {master} ({name}) in {path}")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = directions[master].get(pin, directions[master].get(base))
                if direction is None:
                    sys.exit(f"eco patch: no direction for {master}/{pin} in {path}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)


def is_boundary(master):
    # Registers, latches, clock gates, ties and macros start a cone
    return not master.startswith("sg13g2_") or re.match(r"sg13g2_(s?df|dlh|dll|.*lgcp|tie)", master)


def is_buffer(master):
    # Buffers and the layout's hold delay cells carry their input's signal
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


# Gates whose inputs can be swapped
SYMMETRIC = re.compile(r"sg13g2_(and|nand|or|nor|xor|xnor)\d$")


def function_of(master):
    # Drive strength does not change a gate's function
    return re.sub(r"_\d+$", "", master)


class Keys:
    """Interned structural keys: equal keys are equal logic."""

    def __init__(self, netlist, table, inverted):
        self.netlist = netlist
        self.table = table
        self.memo = {}
        self.inverted = inverted

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                key = ("undriven", current)
            elif driver[0] == "":
                key = ("port", current)
            else:
                name, pin = driver
                master, connections = self.netlist.cells[name]
                if master.startswith("sg13g2_tie"):
                    key = ("const", function_of(master))
                elif is_boundary(master):
                    key = ("register", name, pin)
                else:
                    inputs = sorted((p, n) for p, n in connections.items() if (name, p) != driver)
                    pending = [n for _, n in inputs if n not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    if is_buffer(master):
                        self.memo[current] = self.memo[inputs[0][1]]
                        stack.pop()
                        continue
                    if function_of(master) == "sg13g2_inv" and self.memo[inputs[0][1]] in self.inverted:
                        # Two inverters in series carry the first one's input
                        self.memo[current] = self.inverted[self.memo[inputs[0][1]]]
                        stack.pop()
                        continue
                    if SYMMETRIC.match(function_of(master)):
                        key = (function_of(master), pin, tuple(sorted(self.memo[n] for _, n in inputs)))
                    else:
                        key = (function_of(master), pin, tuple((p, self.memo[n]) for p, n in inputs))
                    if function_of(master) == "sg13g2_inv":
                        self.memo[current] = self.table.setdefault(key, len(self.table))
                        self.inverted[self.memo[current]] = self.memo[inputs[0][1]]
                        stack.pop()
                        continue
            self.memo[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True,
                        help="prefix of registers whose next state the patch may change or that it adds")
    parser.add_argument("--changed", action="append", default=[],
                        help="a register (with * as wildcard) whose next state the patch changes")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)

    table = {}
    inverted = {}
    released_keys = Keys(released, table, inverted)
    patched_keys = Keys(patched, table, inverted)
    layout_keys = Keys(layout, table, inverted)

    # Every gate output of the layout, by its key. The layout's repair has
    # resized, buffered and even swapped the gates of an inverter pair, so
    # gates are matched by what they compute, never by name. A net behind
    # buffers is found from the unbuffered one.
    layout_nets = {}
    drivers = sorted(layout.driver.items(), key=lambda item: is_buffer(layout.cells[item[1][0]][0]) if item[1][0] else True)
    for net, (name, pin) in drivers:
        if name and not is_boundary(layout.cells[name][0]):
            layout_nets.setdefault(layout_keys.of(net), (name, pin))

    def register_d(netlist, name):
        master, connections = netlist.cells[name]
        return connections.get("D")

    # Registers of the patched netlist whose next state differs or is new
    registers = [name for name, (master, _) in patched.cells.items()
                 if name.startswith(tuple(args.registers)) and re.match(r"sg13g2_s?df", master)]
    changed = []
    differs = []
    added = []
    for name in sorted(registers):
        if name not in released.cells:
            added.append(name)
            continue
        old = register_d(released, name)
        new = register_d(patched, name)
        if old is None or new is None:
            sys.exit(f"eco patch: register {name} has no D pin")
        listed = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)
        if listed:
            changed.append(name)
        elif released_keys.of(old) != patched_keys.of(new):
            differs.append(name)
    removed_registers = [name for name, (master, _) in released.cells.items()
                         if name.startswith(tuple(args.registers)) and re.match(r"sg13g2_s?df", master)
                         and name not in patched.cells]
    if removed_registers:
        sys.exit(f"eco patch: the patch removes registers, which this stage does not handle: {removed_registers}")

    cells = []
    made = {}
    counter = [0]

    def connection_for(net):
        # Where the patched netlist's net comes from in the layout
        key = patched_keys.of(net)
        if net in made:
            return made[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco patch: net {net} of the patched netlist has no driver")
        name, pin = driver
        if name == "":
            made[net] = ("port", pin)
            return made[net]
        master, connections = patched.cells[name]
        if is_boundary(master) and not master.startswith("sg13g2_tie"):
            if name not in layout.cells and name not in added:
                sys.exit(f"eco patch: register {name} is in neither the layout nor the patch")
            made[net] = ("signal", name, pin)
            return made[net]
        if key in layout_nets and not master.startswith("sg13g2_tie"):
            made[net] = ("signal",) + layout_nets[key]
            return made[net]
        counter[0] += 1
        cell = f"{args.prefix}{counter[0]}"
        output = f"{args.prefix}net{counter[0]}"
        made[net] = ("new", output)
        pins = []
        for input_pin, input_net in sorted(connections.items()):
            if (name, input_pin) == driver:
                continue
            pins.append((input_pin, connection_for(input_net)))
        cells.append((cell, master, pin, output, pins, name))
        return made[net]

    rewires = []
    for name in changed + added:
        master, connections = patched.cells[name]
        rewires.append((name, "D", connection_for(connections["D"])))
    # A new flop's clock and reset come from the nearest released flop
    # that has the same clock or reset net in the patched netlist.
    sharing = defaultdict(list)
    for name, (master, connections) in patched.cells.items():
        if re.match(r"sg13g2_s?df", master) and name in layout.cells:
            for pin in ("CLK", "RESET_B"):
                if pin in connections:
                    sharing[(pin, connections[pin])].append(name)
    flops = []
    for name in added:
        master, connections = patched.cells[name]
        like = {pin: sorted(sharing[(pin, connections[pin])]) for pin in ("CLK", "RESET_B")}
        for pin, names in like.items():
            if not names:
                sys.exit(f"eco patch: no released flop shares the {pin} net of {name}")
        flops.append((name, master, like))

    def tcl(connection):
        return "{" + " ".join(connection) + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the released and patched netlists. Do not edit.\n")
        out.write(f"# {len(changed)} registers change their next state, {len(added)} are new, "
                  f"{len(cells)} gates are new.\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write(f"    {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_new_flops {\n")
        for name, master, like in flops:
            out.write(f"    {{{{{name}}} {master} {{\n")
            for pin, names in like.items():
                out.write(f"        {pin} {{" + " ".join("{" + n + "}" for n in names) + "}\n")
            out.write("    }}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for cell, master, pin, output, pins, source in cells:
            inputs = " ".join(f"{input_pin} {tcl(conn)}" for input_pin, conn in pins)
            out.write(f"    {{{cell} {master} {pin} {output} {{{inputs}}} {{{source}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for name, pin, connection in rewires:
            out.write(f"    {{{{{name}}} {pin} {tcl(connection)}}}\n")
        out.write("}\n")
    print(f"eco patch: {len(registers)} registers under {args.registers}, {len(changed)} changed, "
          f"{len(added)} new; {len(cells)} new gates")
    for name in changed:
        print(f"  changed {name}")
    for name in added:
        print(f"  new {name}")
    kinds = defaultdict(int)
    for cell in cells:
        kinds[cell[1]] += 1
    for master, count in sorted(kinds.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
