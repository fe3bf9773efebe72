#!/usr/bin/env python3
"""Check that the ECO left the fan-in of some registers exactly as released:
the same cells, masters and connections, back to registers and ports."""

import argparse
import fnmatch
import importlib.util
import os
import sys


def load_patch_module():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_patch.py")
    spec = importlib.util.spec_from_file_location("eco_patch", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def cone(netlist, eco, register):
    # Cells and connections behind the register's D pin
    cells = {}
    pending = [netlist.cells[register][1]["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        name, pin = driver
        master, connections = netlist.cells[name]
        cells[name] = (master, tuple(sorted(connections.items())))
        if eco.is_boundary(master):
            continue
        pending.extend(value for key, value in connections.items() if key != pin)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO's layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", action="append", required=True, help="register names, * as wildcard")
    args = parser.parse_args()

    eco = load_patch_module()
    directions = eco.read_directions(args.liberty)
    released = eco.Netlist(args.released, directions)
    changed = eco.Netlist(args.eco, directions)

    names = sorted(name for name in released.cells
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not names:
        sys.exit("eco cones: FAIL: no register matches " + " ".join(args.registers))
    failures = 0
    total = 0
    for name in names:
        if name not in changed.cells:
            print(f"eco cones: FAIL: {name} is not in the ECO's netlist")
            failures += 1
            continue
        before = cone(released, eco, name)
        after = cone(changed, eco, name)
        total += len(before)
        if before != after:
            differ = sorted(set(before.items()) ^ set(after.items()))
            print(f"eco cones: FAIL: the fan-in of {name} differs at {len(differ)} cells, such as {differ[0][0]}")
            failures += 1
    if failures:
        sys.exit(f"eco cones: FAIL, {failures} of {len(names)} registers")
    print(f"eco cones: PASS, {len(names)} registers, {total} cells in their fan-in, all as released")


if __name__ == "__main__":
    main()
