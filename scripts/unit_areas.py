#!/usr/bin/env python3
"""Cell area of each unit in a flat netlist.

A cell belongs to the unit that its instance name names (u_solver.* and so
on), and the top level's output registers form the unit top. A cell that
the synthesis named anew joins the unit that most of its loads belong to,
found by walking back from the named cells, and a cell that reaches none
joins the unit of most of its drivers. Flops count as the scan
flops that replace them in the layout. Prints one line a unit:
unit, standard cells, their area in um2 and macros.
"""
import argparse
import collections
import re
import sys

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_lef(paths):
    """Size and output pins of each macro in the LEF files."""
    size, outputs, blocks = {}, collections.defaultdict(set), set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    size[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    if not size:
        sys.exit("unit_areas: no macro sizes in the LEF files")
    return size, outputs, blocks


def read_netlist(path):
    """Instances of the netlist: name, cell and pin connections."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        instances.append((name.lstrip("\\"), cell, pins))
    if not instances:
        sys.exit(f"unit_areas: no instances in {path}")
    return instances


# Registers of the top level, which the output stage holds
TOP_REGISTERS = re.compile(r"^(m_axis_|stat_err|colour_off_out)")


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("u_") and "." in name:
        return first
    return "top" if TOP_REGISTERS.match(name) else None


def label_units(instances, outputs, unit_of=unit_of):
    """Unit of every instance: its own name's, else its loads' or drivers' by vote."""
    drivers, loads = {}, collections.defaultdict(list)
    label = {}
    for index, (name, cell, pins) in enumerate(instances):
        label[index] = unit_of(name)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[cell]:
                drivers[net] = index
            else:
                loads[net].append(index)

    def vote(index, neighbours):
        votes = collections.Counter(label[n] for n in neighbours if label[n])
        if votes:
            label[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            return True
        return False

    # Walk back from the named cells through their unnamed drivers
    changed = True
    while changed:
        changed = False
        for index, (name, cell, pins) in enumerate(instances):
            if label[index]:
                continue
            sinks = [s for pin, net in pins.items() if pin in outputs[cell] for s in loads.get(net, [])]
            changed |= vote(index, sinks)
    changed = True
    while changed:
        changed = False
        for index, (name, cell, pins) in enumerate(instances):
            if label[index]:
                continue
            sources = [drivers[net] for pin, net in pins.items()
                       if pin not in outputs[cell] and net in drivers]
            changed |= vote(index, sources)
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    size, outputs, blocks = read_lef(args.lef)
    instances = read_netlist(args.netlist)
    for name, cell, pins in instances:
        if cell not in size:
            sys.exit(f"unit_areas: no size for cell {cell} of {name}")
    label = label_units(instances, outputs)

    count, area, macros = collections.Counter(), collections.Counter(), collections.Counter()
    for index, (name, cell, pins) in enumerate(instances):
        unit = label[index] or "top"
        if cell in blocks:
            macros[unit] += 1
            continue
        count[unit] += 1
        area[unit] += size[SCAN_TWINS.get(cell, cell)]
    if not macros:
        sys.exit("unit_areas: no macro found; give the memories' LEF files")
    print("unit cells cell_area_um2 macros")
    for unit in sorted(area, key=lambda u: -area[u]):
        print(f"{unit} {count[unit]} {area[unit]:.0f} {macros[unit]}")
    print(f"all {sum(count.values())} {sum(area.values()):.0f} {sum(macros.values())}")


if __name__ == "__main__":
    main()
