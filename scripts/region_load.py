#!/usr/bin/env python3
"""Planned load of each floorplan region, and each unit's share of cells inside its region.

The core splits into region N and region S at the middle of the gap between
the back-to-back rows B and C. A region's placeable area is the length of its
cell rows, cut at the halos, less the hard placement blockages, times the row
height. Its channel part lies beside the memories, with a memory on either
side in the same row; the rest is band. The planned load is the cell area of
the units that the release plans for the region over its placeable area, and
over its band alone. Units are found by instance name, and a cell that the
synthesis named anew joins its loads' or drivers' unit (scripts/unit_areas.py).
With a placed layout, the cell area that stands in each region and each
unit's share of cell area whose origin lies inside its planned region are
given too, and a share under --min-share fails.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import unit_areas  # noqa: E402

# Region of each unit, by the longest prefix of its instance names
PLANS = {
    "1.0": {
        "u_seq": "S", "u_infill": "S", "u_stats": "S", "u_tile_mem": "S", "u_solver": "S",
        "u_reset": "S", "u_clock_mux": "S",
        "u_pan_delay": "N", "u_sharpen": "N", "top": "N",
    },
    "2.0": {
        "u_seq": "S", "u_infill": "S", "u_stats": "S", "u_pan_delay": "S", "u_reset": "S", "u_clock_mux": "S",
        "u_pan_delay.u_pan0": "N", "u_solver": "N", "u_sharpen": "N", "u_tile_mem": "N", "top": "N",
    },
}


# The clock multiplexer and the reset synchronizer drive the whole block, so
# the placer puts them at the middle of their loads. In release 2.0 the
# statistics sit between the infill, which feeds them, and the tile memories,
# which they write, at the mouth of the channel between columns M and E, in
# either region. Their loads count in region S and their share is not judged.
UNJUDGED = {"1.0": {"u_clock_mux", "u_reset"}, "2.0": {"u_clock_mux", "u_reset", "u_stats"}}


def plan_unit(plan, name):
    if unit_areas.unit_of(name) == "top":
        return "top"
    best = None
    for prefix in plan:
        if name.startswith(prefix + ".") and (best is None or len(prefix) > len(best)):
            best = prefix
    return best


def intervals_minus(start, end, cuts):
    pieces = [(start, end)]
    for low, high in cuts:
        pieces = [part for a, b in pieces for part in ((a, min(b, low)), (max(a, high), b)) if part[1] > part[0]]
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", choices=sorted(PLANS), required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--netlist", required=True, help="netlist whose cells are counted")
    parser.add_argument("--placed", help="placed DEF of the same netlist, for each unit's share in its region")
    parser.add_argument("--min-share", type=float, default=80.0, help="least share in percent of a unit's cell area")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, counted apart from the units")
    args = parser.parse_args()
    plan = PLANS[args.release]
    slots = check_floorplan.RELEASES[args.release]["slots"]

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "1024x64")]
    sizes, _ = check_floorplan.read_lef_sizes(lefs)
    floorplan = check_floorplan.read_def(args.floorplan)
    floorplan["site"] = sizes["site CoreSite"]
    row_height = floorplan["site"][1]
    failures = check_floorplan.Failures()
    macros = check_floorplan.macro_boxes(floorplan, sizes, slots, failures)
    if failures or not floorplan["rows"]:
        sys.exit("region_load: " + ("; ".join(failures) or "the floorplan has no rows"))
    split = (macros["BW"]["box"][1] + macros["CW"]["box"][3]) / 2
    boxes = [macro["box"] for macro in macros.values()]

    # Placeable area of each region, as band and channel
    area = collections.defaultdict(float)
    for x0, y, x1, _ in floorplan["rows"]:
        middle = y + row_height / 2
        region = "N" if middle >= split else "S"
        cuts = [(b[0], b[2]) for b in floorplan["blockages"] if b[1] < y + row_height - 1e-3 and b[3] > y + 1e-3]
        beside = [box for box in boxes if box[1] < middle < box[3]]
        for a, b in intervals_minus(x0, x1, cuts):
            west = max([box[2] for box in beside if box[2] <= a + 1e-3] or [None], key=lambda v: v or -1)
            east = min([box[0] for box in beside if box[0] >= b - 1e-3] or [None], key=lambda v: v or 1e9)
            part = "channel" if west is not None and east is not None else "band"
            area[(region, part)] += (b - a) * row_height

    # Cell area of each unit, and where it stands
    size, outputs, blocks = unit_areas.read_lef(lefs)
    instances = unit_areas.read_netlist(args.netlist)
    label = unit_areas.label_units(instances, outputs, lambda name: plan_unit(plan, name))
    placed = None
    if args.placed:
        placed = check_floorplan.read_def(args.placed)["components"]
        placed = {name.replace("\\", ""): component for name, component in placed.items()}
    unit_area = collections.Counter()
    inside = collections.Counter()
    placed_area = collections.Counter()
    unknown = 0
    spare_area = 0.0
    for index, (name, cell, pins) in enumerate(instances):
        # Fill and the router's antenna diodes belong to no unit
        if cell in blocks or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        if args.spare_prefix and name.startswith(args.spare_prefix):
            spare_area += size[cell]
            continue
        if cell not in size:
            sys.exit(f"region_load: no size for cell {cell} of {name}")
        unit = label[index]
        if unit is None:
            unknown += 1
            continue
        cell_area = size[unit_areas.SCAN_TWINS.get(cell, cell)]
        unit_area[unit] += cell_area
        if placed is not None:
            component = placed.get(name)
            if component is None or component["place"] is None:
                sys.exit(f"region_load: {name} is not placed in {args.placed}")
            y = component["place"][1] + row_height / 2
            standing = "N" if y >= split else "S"
            placed_area[standing] += cell_area
            if standing == plan[unit]:
                inside[unit] += cell_area

    print(f"region_load: release {args.release}, regions split at y {split:.2f} um, {unknown} cells of no unit"
          + (f", {spare_area:.0f} um2 of spare cells left out" if args.spare_prefix else ""))
    print(f"{'region':6} {'placeable um2':>13} {'band um2':>10} {'channel um2':>11} {'cells um2':>10} "
          f"{'load %':>6} {'band load %':>11}" + (f" {'placed um2':>10} {'placed %':>8}" if placed is not None else ""))
    for region in ("S", "N"):
        cells = sum(value for unit, value in unit_area.items() if plan[unit] == region)
        band, channel = area[(region, "band")], area[(region, "channel")]
        line = (f"{region:6} {band + channel:13,.0f} {band:10,.0f} {channel:11,.0f} {cells:10,.0f} "
                f"{100 * cells / (band + channel):6.1f} {100 * cells / band:11.1f}")
        if placed is not None:
            line += f" {placed_area[region]:10,.0f} {100 * placed_area[region] / (band + channel):8.1f}"
        print(line)
    print(f"{'unit':20} {'region':6} {'cells um2':>10}" + (f" {'inside %':>8}" if placed is not None else ""))
    for unit in sorted(unit_area, key=lambda u: -unit_area[u]):
        line = f"{unit:20} {plan[unit]:6} {unit_area[unit]:10,.0f}"
        if placed is not None:
            share = 100 * inside[unit] / unit_area[unit]
            line += f" {share:8.1f}"
            if unit in UNJUDGED[args.release]:
                line += " (not judged)"
                print(line)
                continue
            failures.check(share >= args.min_share, f"{unit}: {share:.1f}% of its cells in region {plan[unit]}, "
                           f"under {args.min_share:g}%")
        print(line)
    failures.check(unknown == 0, f"{unknown} cells belong to no planned unit")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"region_load: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
