#!/usr/bin/env python3
"""Compare a layout's abstract and feed points with those of the release it replaces."""

import argparse
import re
import sys
import tomllib

from pin_table import read_def

PIN_NAME = re.compile(r"-\s+(\S+)\s")


def pins_by_name(pins):
    records = {}
    for text in pins:
        match = PIN_NAME.match(text)
        if not match:
            sys.exit(f"check_abstract: unparsed pin: {text[:80]}")
        # The abstract holds neither the inner net a pin drives (a scan output
        # takes the net of its chain's last flop) nor whether the pin was
        # placed by command (FIXED) or by the pin placer (PLACED)
        record = re.sub(r"\+ NET \S+ ", "", " ".join(text.split()))
        records[match[1]] = re.sub(r"\+ (FIXED|PLACED) \(", "+ AT (", record)
    return records


def feed_points(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources")
    if not sources:
        sys.exit(f"check_abstract: no [power] sources in {path}")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the release replaced")
    parser.add_argument("--layout", required=True, help="DEF of the new layout")
    parser.add_argument("--reference-power", required=True, help="feed points of the release replaced")
    parser.add_argument("--power", required=True, help="feed points read from the new layout")
    args = parser.parse_args()

    reference_units, reference_die, reference_pins = read_def(args.reference)
    units, die, pins = read_def(args.layout)
    faults = []
    if units != reference_units:
        faults.append(f"database units {units}, reference {reference_units}")
    if die != reference_die:
        faults.append(f"die {die}, reference {reference_die}")

    reference_records = pins_by_name(reference_pins)
    records = pins_by_name(pins)
    for name in sorted(reference_records.keys() - records.keys()):
        faults.append(f"pin {name} missing")
    for name in sorted(records.keys() - reference_records.keys()):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(reference_records.keys() & records.keys()):
        if records[name] != reference_records[name]:
            faults.append(f"pin {name} differs: {records[name]} against {reference_records[name]}")

    reference_sources = feed_points(args.reference_power)
    sources = feed_points(args.power)
    for net in sorted(reference_sources.keys() | sources.keys()):
        if sorted(map(tuple, sources.get(net, []))) != sorted(map(tuple, reference_sources.get(net, []))):
            faults.append(f"feed points of {net} differ")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"abstract check: FAIL: {len(faults)} differences from {args.reference}")
        sys.exit(1)
    print(f"abstract check: PASS: die, {len(records)} pins with layers and positions, "
          f"and {sum(len(points) for points in sources.values())} feed points as in the reference")


if __name__ == "__main__":
    main()
