#!/usr/bin/env python3
"""Hold a placed DMSC layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 40.0
CHANNEL = 80.0
BAND = 2 * HALO + 40.0
CHAINS = 8
SIDES = {"west": 0, "bottom": 1, "east": 2, "top": 3}
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
MANUFACTURING_GRID = 0.005

# Figures of each release
# Slots give each memory's row (north to south), column, orientation and pin edge. Pin bands give
# each port group's edge and the two memory sides that bound it along that edge. Chains may differ
# by the spread in percent of the longest chain, and always by one flop.
RELEASES = {
    "1.0": {
        "utilization": 53.0,
        "die_area": None,
        "settings": "pnr.mk",
        "slots": {
            "u_pan_delay?u_pan0?u_macro": ("A", "W", "N", "south"),
            "u_pan_delay?u_pan1?u_macro": ("A", "M", "N", "south"),
            "u_pan_delay?u_pan2?u_macro": ("B", "W", "FS", "north"),
            "u_pan_delay?u_pan3?u_macro": ("B", "M", "FS", "north"),
            "u_infill?u_line0?u_macro": ("C", "W", "N", "south"),
            "u_tile_mem?u_tile0?u_macro": ("C", "M", "N", "south"),
            "u_tile_mem?u_tile1?u_macro": ("C", "E", "N", "south"),
            "u_infill?u_line1?u_macro": ("D", "W", "FS", "north"),
            "u_infill?u_line2?u_macro": ("D", "M", "FS", "north"),
            "u_tile_mem?u_tile2?u_macro": ("D", "E", "FS", "north"),
        },
        "pins": (
            (r"s_axis_", "west", ("DW", "top"), ("CW", "bottom")),
            (r"(m_axis_|stat_)", "east", ("BM", "top"), ("AM", "bottom")),
            (r"(clk_pix|rst_n|clk_scan|scan_)", "south", ("DM", "east"), ("DE", "west")),
        ),
        "chain_spread": 1,
    },
    "2.0": {
        "utilization": None,
        "die_area": 4750000.0,
        "settings": "compact.mk",
        "slots": {
            "u_tile_mem?u_tile0?u_macro": ("A", "W", "N", "south"),
            "u_tile_mem?u_tile1?u_macro": ("A", "M", "N", "south"),
            "u_tile_mem?u_tile2?u_macro": ("A", "E", "N", "south"),
            "u_pan_delay?u_pan0?u_macro": ("B", "W", "FS", "north"),
            "u_pan_delay?u_pan1?u_macro": ("C", "W", "N", "south"),
            "u_pan_delay?u_pan2?u_macro": ("C", "M", "N", "south"),
            "u_pan_delay?u_pan3?u_macro": ("C", "E", "N", "south"),
            "u_infill?u_line0?u_macro": ("D", "W", "FS", "north"),
            "u_infill?u_line1?u_macro": ("D", "M", "FS", "north"),
            "u_infill?u_line2?u_macro": ("D", "E", "FS", "north"),
        },
        "pins": (
            (r"s_axis_", "west", ("DW", "top"), ("CW", "bottom")),
            (r"(m_axis_|stat_)", "east", ("CE", "top"), ("AE", "bottom")),
            (r"(clk_pix|rst_n|clk_scan|scan_)", "south", ("DM", "east"), ("DE", "west")),
        ),
        "chain_spread": 0,
    },
}

SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOPS = re.compile(r"^sg13g2_(df|dl[hl])")
PASS_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


def read_lef_sizes(paths):
    """Size of every macro, and the edge of each block's signal pins."""
    sizes = {}
    pin_edges = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes["site " + name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if "CLASS BLOCK" not in body:
                continue
            lows = highs = 0
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                    continue
                for rect in re.findall(r"RECT ([\d.\s-]+);", pin_body):
                    top = float(rect.split()[3])
                    if top < height / 10:
                        lows += 1
                    else:
                        highs += 1
            pin_edges[name] = "bottom" if lows and not highs else "mixed"
    return sizes, pin_edges


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "routes": defaultdict(set)}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", record)
        place = None
        if status and status.group(2):
            place = (int(status.group(2)) / scale, int(status.group(3)) / scale, status.group(4))
        design["components"][words[1]] = {"master": words[2], "status": status.group(1) if status else None,
                                          "place": place}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        name = re.match(r"\s*- (\S+)", record)
        if not name or "USE POWER" in record or "USE GROUND" in record:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", record)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        design["pins"][name.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "at": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
        }
    design["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for record in (section.group(1) if section else "").split(";"):
        box = re.search(r"- PLACEMENT (.*)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if box and "SOFT" not in box.group(1) and "PARTIAL" not in box.group(1):
            design["blockages"].append(tuple(int(value) / scale for value in box.groups()[1:]))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        name = re.match(r"\s*- (\S+)", record)
        if not name:
            continue
        head = record.split("+")[0]
        design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", record):
            design["routes"][layer].add(name.group(1))
    return design


def core_box(design):
    rows = design["rows"]
    height = design["site"][1]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + height)


def macro_boxes(design, sizes, slots, failures):
    found = {}
    for slot_pattern, slot in slots.items():
        pattern = "^" + re.escape(slot_pattern).replace(r"\?", ".") + "$"
        names = [name for name in design["components"] if re.match(pattern, name.replace("\\", ""))]
        if not failures.check(len(names) == 1, f"memory {slot_pattern}: {len(names)} instances"):
            continue
        component = design["components"][names[0]]
        if not failures.check(component["place"] is not None, f"memory {names[0]} is not placed"):
            continue
        width, height = sizes[component["master"]]
        x, y, orient = component["place"]
        found[slot[0] + slot[1]] = {"name": names[0], "master": component["master"], "orient": orient,
                                    "box": (x, y, x + width, y + height), "slot": slot}
    return found


def utilization(design, sizes):
    area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += width * height
    lx, ly, ux, uy = core_box(design)
    return 100.0 * area / ((ux - lx) * (uy - ly)), (ux - lx) / (uy - ly)


def check_floorplan(design, sizes, release, failures):
    percent, aspect = utilization(design, sizes)
    target = release["utilization"]
    if target is not None:
        print(f"floorplan: utilization {percent:.2f}% (target {target}%), core aspect {aspect:.3f}")
        failures.check(abs(percent - target) <= UTILIZATION_TOLERANCE,
                       f"utilization {percent:.2f}% is not within {UTILIZATION_TOLERANCE} of {target}%")
    else:
        lx, ly, ux, uy = design["die"]
        area, bound = (ux - lx) * (uy - ly), release["die_area"]
        print(f"floorplan: die {ux - lx:.2f} x {uy - ly:.2f} um, {area:,.0f} um2 (at most {bound:,.0f}), "
              f"utilization {percent:.2f}%, core aspect {aspect:.3f}")
        failures.check(area <= bound, f"die area {area:,.0f} um2 is over {bound:,.0f} um2")
    failures.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f} is not {ASPECT}")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(design, sizes, pin_edges, macros, legal, failures):
    core = core_box(design)
    height = design["site"][1]
    for slot, macro in sorted(macros.items()):
        name, box = macro["name"], macro["box"]
        row, column, orient, facing = macro["slot"]
        failures.check(macro["orient"] == orient, f"{slot} {name} is {macro['orient']}, not {orient}")
        failures.check(pin_edges.get(macro["master"]) == "bottom", f"{macro['master']} pins are not all on its bottom edge")
        edge = "south" if macro["orient"] == "N" else "north" if macro["orient"] == "FS" else "other"
        failures.check(edge == facing, f"{slot} {name} has its pins {edge}, not {facing}")
        for value, origin, step in ((box[0], core[0], design["site"][0]), (box[1], core[1], height)):
            steps = (value - origin) / step
            grid = value / MANUFACTURING_GRID
            failures.check(abs(steps - round(steps)) < 1e-3 and abs(grid - round(grid)) < 1e-3,
                           f"{slot} {name} at {value:.3f} is off the manufacturing grid or the rows")
        failures.check(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1]
                       and box[3] <= core[3] + 1e-3, f"{slot} {name} leaves the core")

        # The band in front of the pin edge holds no memory and is not the core's edge
        front = (box[0], box[1] - BAND, box[2], box[1]) if edge == "south" else (box[0], box[3], box[2], box[3] + BAND)
        failures.check(core[1] <= front[1] and front[3] <= core[3], f"{slot} {name} faces the core's edge")
        for other_slot, other in macros.items():
            if other_slot != slot:
                failures.check(not overlap(front, other["box"]), f"{slot} {name} faces {other_slot} within {BAND} um")
                gap_x = max(other["box"][0] - box[2], box[0] - other["box"][2])
                gap_y = max(other["box"][1] - box[3], box[1] - other["box"][3])
                if gap_y < 0:
                    failures.check(gap_x >= CHANNEL - 1e-3, f"channel between {slot} and {other_slot} is {gap_x:.1f} um")
                elif gap_x < 0:
                    failures.check(gap_y >= HALO - 1e-3, f"gap between {slot} and {other_slot} is {gap_y:.1f} um")

    # Halos: a hard blockage around each memory, and after legalization no cell inside it
    for slot, macro in sorted(macros.items()):
        box = macro["box"]
        ring = (max(core[0], box[0] - HALO), max(core[1], box[1] - HALO),
                min(core[2], box[2] + HALO), min(core[3], box[3] + HALO))
        covered = any(blockage[0] <= ring[0] + 1e-3 and blockage[1] <= ring[1] + 1e-3 and
                      blockage[2] >= ring[2] - 1e-3 and blockage[3] >= ring[3] - 1e-3 for blockage in design["blockages"])
        failures.check(covered, f"{slot} {macro['name']} has no {HALO:.0f} um halo")
    if not legal:
        return
    crowded = defaultdict(int)
    for name, component in design["components"].items():
        width, height_cell = sizes[component["master"]]
        if component["master"] in (macro["master"] for macro in macros.values()) or component["place"] is None:
            continue
        x, y, _ = component["place"]
        cell = (x, y, x + width, y + height_cell)
        for slot, macro in macros.items():
            box = macro["box"]
            if overlap(cell, (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)):
                crowded[slot] += 1
    for slot, count in sorted(crowded.items()):
        failures.append(f"{count} cells inside the {HALO:.0f} um halo of {slot}")


def check_pins(design, macros, rules, failures):
    lx, ly, ux, uy = design["die"]
    edges = {"west": lambda x, y: x <= lx + 1, "east": lambda x, y: x >= ux - 1,
             "south": lambda x, y: y <= ly + 1, "north": lambda x, y: y >= uy - 1}
    for name, pin in sorted(design["pins"].items()):
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        if not failures.check(rule is not None, f"port {name} has no side in the plan"):
            continue
        if not failures.check(pin["at"] is not None, f"port {name} is not placed"):
            continue
        side, low, high = rule[1:]
        x, y = pin["at"]
        along = y if side in ("west", "east") else x
        band = (macros[low[0]]["box"][SIDES[low[1]]], macros[high[0]]["box"][SIDES[high[1]]])
        failures.check(edges[side](x, y) and band[0] <= along <= band[1],
                       f"port {name} at {pin['at']} is not {side} at its band")
        failures.check(all(layer in PIN_LAYERS for layer in pin["layers"]),
                       f"port {name} is on {pin['layers']}, outside {PIN_LAYERS[0]} to {PIN_LAYERS[-1]}")


def check_layers(design, flow_dir, failures):
    top = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    for layer, nets in sorted(design["routes"].items()):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            failures.append(f"{len(nets)} signal nets routed on {layer}")
    settings = " ".join(open(os.path.join(flow_dir, name)).read() for name in os.listdir(flow_dir) if name.endswith(".tcl"))
    limits = re.findall(r"set_routing_layers -signal (\S+)-(\S+)(?: -clock (\S+)-(\S+))?", settings)
    failures.check(len(limits) == 1, f"the flow sets the routing layers {len(limits)} times")
    for limit in limits:
        highest = [layer for layer in (limit[1], limit[3]) if layer]
        failures.check(all(layer == TOP_SIGNAL_LAYER for layer in highest), f"the flow routes signals up to {highest}")


def check_settings(makefile, release, failures):
    if not failures.check(os.path.isfile(makefile), f"{makefile} is missing"):
        return
    text = open(makefile).read()
    if release["utilization"] is not None:
        settings = dict(re.findall(r"^(PNR_UTILIZATION|PNR_ASPECT) \?= (\S+)", text, re.M))
        failures.check(math.isclose(float(settings.get("PNR_UTILIZATION", "nan")), release["utilization"] / 100),
                       f"the flow starts at utilization {settings.get('PNR_UTILIZATION')}")
        failures.check(math.isclose(float(settings.get("PNR_ASPECT", "nan")), ASPECT),
                       f"the flow's aspect ratio is {settings.get('PNR_ASPECT')}")
        return

    # Fixed core
    size = re.search(r"^COMPACT_CORE_SIZE \?= ([\d.]+) ([\d.]+)\s*$", text, re.M)
    if not failures.check(size is not None, f"{makefile} sets no COMPACT_CORE_SIZE"):
        return
    width, height = float(size.group(1)), float(size.group(2))
    failures.check(height > 0 and abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                   f"the flow's core of {width} x {height} um is not {ASPECT}:1")


def check_scan(design, spread, failures, spare_prefix="", hopped=0):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK", "Q_N"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    # Unused spare cells, whose scan enable is still on a tie of their
    # cluster, stay off the chains. A spare that a fix has used is checked
    # as any other scan flop or clock gate.
    def unused_spare(name):
        driver = drivers.get(net_of.get((name, "SCE"), ""), ("", ""))[0]
        return (spare_prefix and name.replace("\\", "").startswith(spare_prefix)
                and TIES.match(components.get(driver, {}).get("master", "")) is not None)

    components = {name: component for name, component in components.items() if not unused_spare(name)}

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def reached(net, pin_name, inverted=False):
        """Loads named pin_name behind net, through buffers and inverters, with their polarity."""
        found = []
        for inst, pin in loads[net]:
            if PASS_CELLS.match(master(inst)) and pin == "A":
                found += reached(net_of.get((inst, "X"), ""), pin_name, inverted)
            elif INVERTERS.match(master(inst)) and pin == "A":
                found += reached(net_of.get((inst, "Y"), ""), pin_name, not inverted)
            elif pin == pin_name or (inst == "PIN" and pin_name == "PIN"):
                found.append((inst, pin, inverted))
        return found

    def source(net):
        """The cell behind net, through buffers and inverters."""
        inst = drivers.get(net, ("", ""))[0]
        while PASS_CELLS.match(master(inst)) or INVERTERS.match(master(inst)):
            inst = drivers.get(net_of.get((inst, "A"), ""), ("", ""))[0]
        return inst

    scan_flops = {name for name, component in components.items() if SCAN_FLOPS.match(component["master"])}
    plain = [name for name, component in components.items()
             if PLAIN_FLOPS.match(component["master"]) and name not in scan_flops]
    for name in plain:
        failures.check(TIES.match(master(source(net_of.get((name, "D"), "")))) is not None,
                       f"flop {name} is no scan flop and no synchronizer's first stage")
    failures.check(len(plain) <= 2, f"{len(plain)} flops are left out of the chains")

    enabled = {inst for inst, pin, inverted in reached(net_of.get(("PIN", "scan_en"), ""), "SCE") if not inverted}
    tree = [net_of.get(("PIN", "scan_en"), "")]
    for net in tree:
        tree += [net_of.get((inst, "X" if PASS_CELLS.match(master(inst)) else "Y"), "") for inst, pin in loads[net]
                 if pin == "A" and (PASS_CELLS.match(master(inst)) or INVERTERS.match(master(inst)))]
    print(f"scan_en: {len(tree) - 1} buffers and inverters, at most {max(len(loads[net]) for net in tree)} loads a net")
    missing = scan_flops - enabled
    failures.check(not missing, f"{len(missing)} scan flops are not enabled by scan_en, such as {sorted(missing)[:3]}")
    gates = {name for name, component in components.items() if component["master"].endswith("slgcp_1")}
    failures.check(gates <= enabled, f"{len(gates - enabled)} clock gates have no test enable from scan_en")

    lengths = []
    hops = []
    chained = set()
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"), "")
        members = []
        while True:
            ahead = reached(net, "SCD") + reached(net, "PIN")
            nexts = [inst for inst, pin, inverted in ahead if inst in scan_flops and pin == "SCD" and not inverted]
            outs = [pin for inst, pin, inverted in ahead if inst == "PIN" and pin.startswith("scan_out") and not inverted]
            if outs or not nexts:
                break
            if not failures.check(len(nexts) == 1, f"chain {chain} forks after {len(members)} flops"):
                break
            flop = nexts[0]
            if not failures.check(flop not in chained, f"chain {chain} meets {flop} twice"):
                break
            chained.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"), "")
        failures.check(outs == [f"scan_out[{chain}]"], f"chain {chain} ends at {outs or 'no port'} after {len(members)} flops")
        lengths.append(len(members))
        hops.append(sum(1 for flop in members if spare_prefix and flop.replace("\\", "").startswith(spare_prefix)))
    print(f"scan: {len(scan_flops)} scan flops, chains of {lengths}, {len(plain)} plain flops")
    failures.check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are in no chain")
    if lengths:
        allowed = max(1, max(lengths) * spread // 100)
        if hopped:
            # A metal fix hops its used spare flops into the chain beside
            # their cluster, since a far chain is beyond a flop's reach. The
            # stitch's own chains keep their spread.
            print(f"scan: spare flops hopped in by a metal fix, by chain: {hops}")
            failures.check(sum(hops) == hopped, f"{sum(hops)} spare flops are on the chains, not {hopped}")
            lengths = [length - hop for length, hop in zip(lengths, hops)]
        failures.check(max(lengths) - min(lengths) <= allowed, f"chains are unbalanced: {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.0", help="release whose figures apply")
    parser.add_argument("--settings", help="make include with the starting floorplan "
                        "(default pnr.mk for 1.0 and compact.mk for 2.0, in the flow folder)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed DEF is not legalized yet, so cells may still stand in halos")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare cells, which stay off the chains")
    parser.add_argument("--hopped-flops", type=int, default=0,
                        help="spare flops that a metal fix has hopped into the chains, which the spread leaves out")
    arguments = parser.parse_args()
    release = RELEASES[arguments.release]

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x64", "1024x64")]
    sizes, pin_edges = read_lef_sizes(lefs)

    failures = Failures()
    check_settings(arguments.settings or os.path.join(arguments.flow, release["settings"]), release, failures)
    floorplan = read_def(arguments.floorplan)
    floorplan["site"] = sizes["site CoreSite"]
    check_floorplan(floorplan, sizes, release, failures)
    placed = read_def(arguments.placed)
    placed["site"] = sizes["site CoreSite"]
    unplaced = [name for name, component in placed["components"].items() if component["place"] is None]
    failures.check(not unplaced, f"{len(unplaced)} instances are not placed")
    macros = macro_boxes(placed, sizes, release["slots"], failures)
    if len(macros) == len(release["slots"]):
        check_macros(placed, sizes, pin_edges, macros, not arguments.global_placement, failures)
        check_pins(placed, macros, release["pins"], failures)
    check_layers(placed, arguments.flow, failures)
    check_scan(placed, release["chain_spread"], failures, arguments.spare_prefix, arguments.hopped_flops)

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
