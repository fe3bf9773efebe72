#!/usr/bin/env python3
"""Plan release 2.3's spare clusters from release 2.2's layout and congestion."""

import argparse
import collections
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import spare_field  # noqa: E402

HOT = 0.85
HALO = 40.0
PIN_ROWS = 40.0
SPACING = 50.0
MAX_CLUSTERS = 80
STEP_X = 9.6

# Places must hold a large cluster (four rows of about 51 um), and reach is
# measured to a general one (three rows of about 36 um), which lies inside
FOOTPRINT_ROWS = 4
FOOTPRINT_WIDTH = 52.0
REACH_ROWS = 3
REACH_WIDTH = 37.0
LARGE_REACH = 100.0

# Zones that release 2.1's and 2.2's trials found within a track of
# overflow, beside the gcells that 2.2's own route fills above HOT
ZONES = {
    "channel mouth M-E, south": (1766.0, 396.0, 1953.0, 600.0),
    "channel mouth M-E, north": (1766.0, 760.0, 1953.0, 932.0),
    "Metal2 below tile1": (981.0, 1266.0, 1766.0, 1336.0),
    "solver band": (1260.0, 1120.0, 1400.0, 1260.0),
    "solver band, tightest area": (1340.0, 1050.0, 1430.0, 1120.0),
    "infill band, tightest area": (1740.0, 250.0, 1960.0, 390.0),
    "channel W-M, crossing": (834.0, 530.0, 941.0, 800.0),
}


def hot_gcells(path, macros):
    """Gcells outside the memories where a layer's 3 x 3 neighbourhood uses more than HOT of its free tracks."""
    usage = collections.defaultdict(dict)
    for line in open(path):
        layer, x, y, capacity, used = line.split("\t")
        if layer == "layer":
            continue
        usage[(float(x), float(y))][layer] = (int(capacity), int(used))
    xs = sorted({x for x, _ in usage})
    ys = sorted({y for _, y in usage})
    pitch = xs[1] - xs[0]
    open_cells = {key for key in usage
                  if not any(box[0] <= key[0] + pitch / 2 <= box[2] and box[1] <= key[1] + pitch / 2 <= box[3]
                             for box in macros)}

    # Tracks that the router's layer adjustment reserves show as usage in
    # every gcell: the first percentile of each layer and capacity is taken
    # off before the ratio.
    samples = collections.defaultdict(list)
    for key in open_cells:
        for layer, (capacity, used) in usage[key].items():
            samples[(layer, capacity)].append(used)
    reserved = {key: sorted(values)[len(values) // 100] for key, values in samples.items()}
    free = numpy.zeros((len(xs), len(ys)))
    wires = numpy.zeros((len(xs), len(ys)))
    for key in open_cells:
        i, j = xs.index(key[0]), ys.index(key[1])
        for layer, (capacity, used) in usage[key].items():
            floor = min(reserved[(layer, capacity)], capacity - 1)
            free[i, j] += capacity - floor
            wires[i, j] += max(0, used - floor)
    hot = []
    for i in range(len(xs)):
        for j in range(len(ys)):
            window = (slice(max(i - 1, 0), i + 2), slice(max(j - 1, 0), j + 2))
            total = free[window].sum()
            if free[i, j] > 0 and total > 0 and wires[window].sum() / total > HOT:
                hot.append((xs[i], ys[j], xs[i] + pitch, ys[j] + pitch))
    return hot


def pin_strips(design, sizes):
    """Rows in front of each memory's pin edge, beyond its halo."""
    strips = []
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("RM_") or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = sizes[master]
        if orient in ("N", "R0", "FN", "MY"):
            strips.append((x, y - HALO - PIN_ROWS, x + width, y - HALO))
        else:
            strips.append((x, y + height + HALO, x + width, y + height + HALO + PIN_ROWS))
    return strips


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="release 2.2's floorplan DEF")
    parser.add_argument("--placed", required=True, action="append",
                        help="release 2.2's final DEF, and any placement of release 2.3 whose registers also count")
    parser.add_argument("--gcells", required=True, help="release 2.2's gcell usage after global route")
    parser.add_argument("--tcl", required=True, help="plan for the layout")
    parser.add_argument("--table", required=True, help="table of the plan for the documents")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "1024x64")]
    sizes, _ = check_floorplan.read_lef_sizes(lefs)
    site_width, row_height = sizes["site CoreSite"]
    floorplan = check_floorplan.read_def(arguments.floorplan)
    # Registers and their demand, at their places in each layout given
    listed = []
    everyone = []
    hard = []
    everyone_hard = []
    for path in arguments.placed:
        placed = check_floorplan.read_def(path)
        for name, component in placed["components"].items():
            if (not spare_field.is_register(component["master"]) or component["place"] is None
                    or name.startswith(spare_field.PREFIX)):
                continue
            x, y, _ = component["place"]
            everyone.append((x, y))
            everyone_hard.append(path == arguments.placed[0])
            unit = spare_field.unit_of(name)
            if unit:
                listed.append((x, y, unit))
                hard.append(path == arguments.placed[0])
    if not listed:
        sys.exit("spare plan: no listed register in the placed layout")
    listed_xy = numpy.array([(x, y) for x, y, _ in listed])
    demand = numpy.array([2 if unit in ("sequencer", "outputs") else 1 for _, _, unit in listed])
    sequencer = numpy.array([unit == "sequencer" for _, _, unit in listed])
    everyone_xy = numpy.array(everyone)
    everyone_demand = numpy.ones(len(everyone), dtype=int)

    # Keep-outs
    zones = [(name, box) for name, box in ZONES.items()]
    zones += [("memory pin rows", box) for box in pin_strips(floorplan, sizes)]
    macros = []
    for component in floorplan["components"].values():
        if component["master"].startswith("RM_") and component["place"]:
            x, y, _ = component["place"]
            width, height = sizes[component["master"]]
            macros.append((x, y, x + width, y + height))
    hot = hot_gcells(arguments.gcells, macros)
    zones += [("gcells over 85%", box) for box in hot]
    blocked = floorplan["blockages"] + [box for _, box in zones]

    rows = collections.defaultdict(list)
    for x1, y, x2, _ in floorplan["rows"]:
        rows[round(y, 3)].append((x1, x2))
    row_ys = sorted(rows)

    def legal(x, y):
        box = (x, y, x + FOOTPRINT_WIDTH, y + FOOTPRINT_ROWS * row_height)
        for k in range(FOOTPRINT_ROWS):
            segments = rows.get(round(y + k * row_height, 3), [])
            if not any(x1 <= x and x + FOOTPRINT_WIDTH <= x2 for x1, x2 in segments):
                return False
        return not any(overlaps(box, other) for other in blocked)

    candidates = []
    core_x = min(x1 for segments in rows.values() for x1, _ in segments)
    for index in range(0, len(row_ys) - FOOTPRINT_ROWS, 2):
        y = row_ys[index]
        x = core_x
        right = max(x2 for x2 in (segment[1] for segment in rows[y]))
        while x + FOOTPRINT_WIDTH <= right:
            if legal(x, y):
                candidates.append((x, y))
            x += STEP_X
    points = numpy.array(candidates)
    centres = points + numpy.array([REACH_WIDTH / 2, REACH_ROWS * row_height / 2])
    print(f"spare plan: {len(candidates)} legal places, {len(hot)} hot gcells, {len(listed)} listed registers")

    def reach(register_xy, radius):
        # Manhattan distance from each register to the nearest edge of each footprint
        dx = numpy.maximum(0, numpy.abs(register_xy[:, None, 0] - centres[None, :, 0]) - REACH_WIDTH / 2)
        dy = numpy.maximum(0, numpy.abs(register_xy[:, None, 1] - centres[None, :, 1]) - REACH_ROWS * row_height / 2)
        return (dx + dy) <= radius

    # A register with no legal place within the aim, such as the solver's
    # pin registers below tile1 between keep-out zones, is planned at 10 um
    # inside the reach
    near_listed = reach(listed_xy, spare_field.PLAN_REACH)
    fallback = ~near_listed.any(axis=1)
    if fallback.any():
        near_listed[fallback] = reach(listed_xy[fallback], spare_field.REACH - 10)
        for r in numpy.nonzero(fallback)[0]:
            print(f"  planned at {spare_field.REACH - 10:.0f} um: {listed[r][2]} register at "
                  f"{listed[r][0]:.0f} {listed[r][1]:.0f} um")

    # Places from a trial layout count only where a legal place reaches them
    hard = numpy.array(hard)
    soft_out = ~hard & ~near_listed.any(axis=1)
    if soft_out.any():
        print(f"  {int(soft_out.sum())} registers of the trial layout left out, with no legal place in reach")
        demand[soft_out] = 0
    near_everyone = reach(everyone_xy, spare_field.PLAN_BUFFER_REACH)
    near_large = reach(listed_xy, LARGE_REACH)
    large_demand = (sequencer & near_large.any(axis=1)).astype(int)

    # Registers that few places reach weigh more, so that they are served
    # before the places near them are taken
    rarity = 10.0 * numpy.maximum(1.0, 200.0 / numpy.maximum(near_listed.sum(axis=1), 1))

    chosen = []

    def free_places(spacing):
        allowed = numpy.ones(len(points), dtype=bool)
        for index in chosen:
            distance = numpy.abs(centres[:, 0] - centres[index, 0]) + numpy.abs(centres[:, 1] - centres[index, 1])
            allowed &= distance >= spacing
            # Footprints of either mix apart by a site or more
            apart_x = numpy.abs(points[:, 0] - points[index, 0]) >= FOOTPRINT_WIDTH + 1
            apart_y = numpy.abs(points[:, 1] - points[index, 1]) >= FOOTPRINT_ROWS * row_height
            allowed &= apart_x | apart_y
        return allowed

    # Greedy, then a pass without the spacing for any register of release
    # 2.2's layout still out of reach
    for spacing in (SPACING, 0.0):
        while len(chosen) < MAX_CLUSTERS:
            wanted = demand > 0 if spacing else (demand > 0) & hard & ~near_listed[:, chosen].any(axis=1)
            score = (near_listed * (rarity * wanted)[:, None]).sum(axis=0)
            if spacing:
                score = score + 10 * (near_large * (large_demand > 0)[:, None]).sum(axis=0) \
                    + (near_everyone * (everyone_demand > 0)[:, None]).sum(axis=0)
            score[~free_places(spacing)] = 0
            best = int(numpy.argmax(score))
            if score[best] == 0:
                break
            chosen.append(best)
            demand = numpy.maximum(0, demand - near_listed[:, best])
            everyone_demand = numpy.maximum(0, everyone_demand - near_everyone[:, best])
            large_demand = numpy.maximum(0, large_demand - near_large[:, best])
    covered = near_listed[:, chosen].sum(axis=1)
    late = hard & (covered == 0)
    if late.any():
        # Places taken by clusters that serve their neighbours: judged at
        # 10 um inside the reach
        covered[late] = reach(listed_xy[late], spare_field.REACH - 10)[:, chosen].sum(axis=1)
        for r in numpy.nonzero(late & (covered > 0))[0]:
            print(f"  held at {spare_field.REACH - 10:.0f} um: {listed[r][2]} register at "
                  f"{listed[r][0]:.0f} {listed[r][1]:.0f} um")
    missed = int(((covered == 0) & hard).sum())
    single = int(((covered == 1) & (demand > 0)).sum())
    missed_everyone = int(((everyone_demand > 0) & numpy.array(everyone_hard)).sum())
    print(f"spare plan: {len(chosen)} clusters, {missed} listed registers out of reach, {single} with one cluster "
          f"where two were asked, {missed_everyone} registers beyond {spare_field.PLAN_BUFFER_REACH:.0f} um")
    for r in numpy.nonzero((covered == 0) & hard)[0]:
        print(f"  short: {listed[r][2]} register at {listed[r][0]:.0f} {listed[r][1]:.0f} um")
    if missed or missed_everyone:
        sys.exit("spare plan: FAIL: registers out of reach")

    # Large clusters: the fewest that leave every sequencer register within
    # LARGE_REACH of one, a tighter aim than the rest, because the flag must
    # fit one cluster however placement moves the register
    large = set()
    for reach_of in (near_large, near_listed):
        uncovered = sequencer & reach_of[:, chosen].any(axis=1)
        for index in large:
            uncovered &= ~reach_of[:, index]
        while uncovered.any():
            best = max(chosen, key=lambda i: int((reach_of[:, i] & uncovered).sum()))
            large.add(best)
            uncovered &= ~reach_of[:, best]
    if (sequencer & hard & ~near_listed[:, sorted(large)].any(axis=1)).any():
        sys.exit("spare plan: FAIL: sequencer registers out of reach of every large cluster")

    clusters = []
    for index in sorted(chosen, key=lambda i: (-round(points[i, 1]), points[i, 0])):
        units = sorted({listed[r][2] for r in numpy.nonzero(near_listed[:, index])[0]})
        clusters.append((points[index, 0], points[index, 1], "large" if index in large else "general", units))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Spare clusters of release 2.3: name, mix, lower left corner in um, cells.\n"
                     "# Generated by scripts/spare_plan.py (make spare-plan) from release 2.2's layout and\n"
                     "# the global routes of the trial layouts given. Release 2.3's plan took five trials\n"
                     "# of run 23, which are not kept, and is fixed with release 2.3's base layers.\n"
                     "set spare_clusters {\n")
        for number, (x, y, mix, _) in enumerate(clusters, start=1):
            cells = " ".join(f"{master} {count}" for master, count in spare_field.MIXES[mix])
            handle.write(f"    {{c{number:02d} {mix} {x:.2f} {y:.2f} {spare_field.ROWS[mix]} {{{cells}}}}}\n")
        handle.write("}\n")

    with open(arguments.table, "w") as handle:
        handle.write(".. Generated by scripts/spare_plan.py (make spare-plan) from release 2.2's layout and the\n"
                     "   global routes of the trial layouts given; release 2.3's plan took five of run 23.\n\n")
        handle.write("======= ======= ========= ========= ================================================\n")
        handle.write("Cluster Mix     x (um)    y (um)    Listed registers within 100 um\n")
        handle.write("======= ======= ========= ========= ================================================\n")
        for number, (x, y, mix, units) in enumerate(clusters, start=1):
            handle.write(f"c{number:02d}     {mix:7s} {x:9.2f} {y:9.2f} {', '.join(units) or '(buffer reach only)'}\n")
        handle.write("======= ======= ========= ========= ================================================\n\n")
        handle.write("Keep-out zones:\n\n")
        for name, box in ZONES.items():
            handle.write(f"- {name}: ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um\n")
        handle.write(f"- memory pin rows: {PIN_ROWS:.0f} um in front of each memory's pin edge, beyond its halo\n")
        handle.write(f"- {len(hot)} gcells whose 3 x 3 neighbourhood used more than {HOT:.0%} of its free "
                     f"tracks in release 2.2's global route\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
