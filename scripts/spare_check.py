#!/usr/bin/env python3
"""Reach, ties, clock, placement and reset and scan_en fanout of release 2.3's spare clusters in a layout."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import spare_field  # noqa: E402

FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
TIES = {"sg13g2_tiehi": ("hi", "L_HI"), "sg13g2_tielo": ("lo", "L_LO")}
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
ROTATED = ("E", "W", "FE", "FW")
CONTROLS = {"reset": "RESET_B", "scan_en": "SCE"}


def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
             for size in ("512x64", "1024x64")]
    return lefs


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            outputs[name] = {pin for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S)
                             if "DIRECTION OUTPUT" in pin_body}
    return outputs


class Layout:
    """The parsed DEF with its connectivity, and every record that could not be read."""

    def __init__(self, path):
        self.problems = []
        sizes, _ = check_floorplan.read_lef_sizes(kit_lefs())
        self.sizes = sizes
        self.outputs = read_lef_outputs(kit_lefs())
        design = check_floorplan.read_def(path)
        self.components = design["components"]
        self.ports = design["pins"]
        self.nets = {name: list(terms) for name, terms in design["nets"].items()}

        # Records the reader skipped show as a shortfall against the section counts
        text = open(path).read()
        for section, parsed in (("COMPONENTS", self.components), ("NETS", self.nets)):
            declared = int(re.search(rf"^{section} (\d+) ;", text, re.M).group(1))
            if declared != len(parsed):
                self.problems.append(f"{section} declares {declared} records, {len(parsed)} were read")

        # Rails, with any cell pin named on them
        self.rails = set()
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", special.group(1) if special else "", re.M):
            self.rails.add(match.group(1))
            terms = [term for term in re.findall(r"\( (\S+) (\S+) \)", match.group(2)) if term[0] not in ("*", "PIN")]
            self.nets.setdefault(match.group(1), []).extend(terms)

        for name, component in self.components.items():
            if component["master"] not in sizes:
                self.problems.append(f"{name} is a {component['master']}, which no LEF holds")
            if name.startswith(spare_field.PREFIX) and spare_field.cluster_of(name) is None:
                self.problems.append(f"{name} carries the spare prefix but names no cluster")
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst != "PIN" and inst not in self.components:
                    self.problems.append(f"net {net} names {inst}, which is no component")
        self.used = set()
        self.index()

    def index(self):
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net
        self.clusters = collections.defaultdict(list)
        for name in self.components:
            cluster = spare_field.cluster_of(name)
            if cluster:
                self.clusters[cluster].append(name)

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else ""

    def is_driver(self, term):
        inst, pin = term
        if inst == "PIN":
            return self.ports.get(pin, {}).get("direction") == "INPUT"
        return pin in self.outputs.get(self.master(inst), ())

    def driver(self, net):
        return next((term for term in self.nets.get(net, ()) if self.is_driver(term)), None)

    def loads(self, net):
        return [term for term in self.nets.get(net, ()) if not self.is_driver(term)]

    def box(self, inst):
        x, y, orient = self.components[inst]["place"]
        width, height = self.sizes[self.master(inst)]
        if orient in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    def cluster_box(self, cluster):
        boxes = [self.box(inst) for inst in self.clusters[cluster] if self.components[inst]["place"]]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def cells(self, cluster):
        return collections.Counter(self.master(inst) for inst in self.clusters[cluster])

    def holdings(self, cluster):
        return collections.Counter(self.master(inst) for inst in self.clusters[cluster] if inst not in self.used)

    def drop_cluster(self, cluster):
        gone = set(self.clusters.pop(cluster, ()))
        if not gone:
            self.problems.append(f"--drop-cluster {cluster}: no such cluster")
        for inst in gone:
            del self.components[inst]
        for net in self.nets:
            self.nets[net] = [term for term in self.nets[net] if term[0] not in gone]
        self.index()

    def tie_to_rail(self, inst, pin, rail="VSS"):
        if inst not in self.components:
            self.problems.append(f"--tie-to-rail {inst}/{pin}: no such instance")
            return
        net = self.net_of.get((inst, pin))
        if net:
            self.nets[net].remove((inst, pin))
        self.nets.setdefault(rail, []).append((inst, pin))
        self.rails.add(rail)
        self.index()

    def fill(self, nets, fanout):
        # Placeholder pins sit on a real load cell, so distances are unchanged
        for net in nets:
            loads = [term for term in self.loads(net) if term[0] in self.components]
            if loads:
                inst = loads[0][0]
                self.nets[net] += [(inst, f"FILL{k}") for k in range(fanout - len(self.loads(net)))]
        self.index()


def is_signal(layout, net):
    """A net that a port or a cell other than a tie drives, so not a spare's resting level."""
    if net is None or net in layout.rails:
        return False
    driver = layout.driver(net)
    return driver is not None and layout.master(driver[0]) not in TIES


def gate_open(layout, gate):
    net = layout.net_of.get((gate, "GATE"))
    driver = layout.driver(net) if net else None
    return is_signal(layout, net) or bool(driver and TIES.get(layout.master(driver[0]), ("",))[0] == "hi")


def used_cells(layout):
    """Spare cells that a fix has taken.

    A cell is used when an input is on a signal or an output has a load
    beyond the cluster's own clock wiring (its gate's GCLK to its flops), and
    a clock gate also when its GATE is on a tiehi, which is how a fix opens
    it. An input on a rail, on another cluster's tie or on the wrong level
    does not make a cell used, so the tie rules still catch it.
    """
    used = set()
    for cluster, insts in layout.clusters.items():
        own_clocks = {(inst, "CLK") for inst in insts if layout.master(inst) == FLOP}
        for inst in insts:
            master = layout.master(inst)
            if master in TIES:
                continue
            inputs = [layout.net_of.get((inst, pin)) for pin in spare_field.INPUTS.get(master, ())]
            outputs = [layout.net_of.get((inst, pin)) for pin in layout.outputs.get(master, ())]
            if (any(is_signal(layout, net) for net in inputs)
                    or any(term not in own_clocks for net in outputs if net for term in layout.loads(net))
                    or (master == GATE and gate_open(layout, inst))):
                used.add(inst)
    return used


def planned_cells(path):
    """Spare cells that a fix plan connects: the instances of its pin list."""
    text = open(path).read()
    match = re.search(r"set\s+metal_fix\s*\{(.*)\}", text, re.S)
    if not match:
        raise ValueError("no metal_fix list")
    cells = set()
    for entry in re.findall(r"\{([^{}]*)\}", match.group(1)):
        fields = entry.split()
        if len(fields) != 3:
            raise ValueError(f"entry {{{entry}}} is not INSTANCE PIN NET")
        if fields[0].startswith("spare_"):
            cells.add(fields[0])
    if not cells:
        raise ValueError("no spare cell in the metal_fix list")
    return cells


def check_plan(layout, planned, failures):
    spares = {inst for insts in layout.clusters.values() for inst in insts}
    for inst in sorted(planned - spares):
        failures.append(("plan", f"the plan names {inst}, which is no spare cell of the layout"))
    for inst in sorted(layout.used - planned):
        failures.append(("plan", f"{inst} is connected, but the plan does not name it"))
    for inst in sorted((planned & spares) - layout.used):
        failures.append(("plan", f"the plan names {inst}, which the layout leaves unused"))


def distance(point, box):
    return max(0.0, box[0] - point[0], point[0] - box[2]) + max(0.0, box[1] - point[1], point[1] - box[3])


def holds(counts, cells):
    return all(counts[master] >= count for master, count in cells.items())


def applies(units, unit):
    if units == "all":
        return True
    if units == "consumers":
        return unit in spare_field.CONSUMERS
    return unit in units


def check_reach(layout, failures, counts=None, needs=None):
    """Registers judged, worst distance and its register, for each fix class.

    The clusters hold their whole cells unless counts says otherwise. The
    distance at which each register's class is held, with the cluster that
    completes it, goes to needs when given.
    """
    boxes = {cluster: layout.cluster_box(cluster) for cluster in layout.clusters}
    if counts is None:
        counts = {cluster: layout.cells(cluster) for cluster in layout.clusters}
    worst = {name: [0, 0.0, None] for name in spare_field.FIX_CLASSES}
    matched = set()

    for name, component in sorted(layout.components.items()):
        if not spare_field.is_register(component["master"]) or spare_field.cluster_of(name):
            continue
        unit = spare_field.unit_of(name)
        if unit:
            matched.add(unit)
        if component["place"] is None:
            failures.append(("reach", f"register {name} is not placed"))
            continue
        origin = component["place"][:2]
        nearby = sorted((distance(origin, box), cluster) for cluster, box in boxes.items() if box)

        for fix, rule in spare_field.FIX_CLASSES.items():
            if fix == "buffer":
                limit = spare_field.BUFFER_REACH
            elif unit and applies(rule["units"], unit):
                limit = spare_field.REACH
            else:
                continue

            # Distance at which the clusters in reach first hold the fix
            need, holder = math.inf, None
            total = collections.Counter()
            for reach, cluster in nearby:
                if fix == "flag":
                    if holds(counts[cluster], rule["cells"]):
                        need, holder = reach, cluster
                        break
                    continue
                total.update(counts[cluster])
                if holds(total, rule["cells"]):
                    need, holder = reach, cluster
                    break
            if needs is not None:
                needs[name, fix] = (need, holder, unit, origin)

            entry = worst[fix]
            entry[0] += 1
            if entry[2] is None or need > entry[1]:
                entry[1], entry[2] = need, name
            if need > limit:
                place = f"({origin[0]:.1f}, {origin[1]:.1f})"
                found = "no cluster holds it" if need == math.inf else f"held from {need:.1f} um"
                failures.append((f"reach {fix}", f"{unit or 'register'} {name} at {place} has none "
                                                  f"within {limit:.0f} um, {found}"))

    for unit in spare_field.LISTED:
        if unit not in matched:
            failures.append(("reach", f"unit {unit}: its patterns match no register"))
    return worst


def tree_root(layout, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN" or not BUFFERS.match(layout.master(driver[0])):
            return net, driver
        above = layout.net_of.get((driver[0], "A"))
        if above is None:
            return net, driver
        net = above
    return net, None


def control_tree(layout, pin):
    """Nets of the buffered tree that feeds the most non-spare registers on a pin, and the trees left out.

    A tree whose root is a tie or a rail is a constant (scan flops without a
    reset have RESET_B on a buffered tiehi), so it is never a candidate. Only
    the largest of the rest is taken. That leaves out the reset synchronizer's
    input net, on which a spare flop would leave reset out of step with the clock.
    """
    trees = collections.defaultdict(lambda: [set(), 0])
    for (inst, term), net in layout.net_of.items():
        if (term != pin or inst == "PIN" or net in layout.rails or spare_field.cluster_of(inst)
                or not spare_field.is_register(layout.master(inst))):
            continue
        tree = trees[tree_root(layout, net)]
        tree[0].add(net)
        tree[1] += 1

    constant = {root for root in trees
                if root[0] in layout.rails or (root[1] and layout.master(root[1][0]) in TIES)}
    live = sorted((root for root in trees if root not in constant), key=lambda root: -trees[root][1])
    if not live:
        return set(), None, trees
    chosen = live[0]
    return trees[chosen][0], chosen, {root: trees[root] for root in trees if root != chosen}


def cluster_need(layout, cluster, kind):
    """Loads that a fix adds to a control tree. Only a flag's flops, in a large
    cluster, need the reset, through one of the cluster's buf_4, so they take
    one load; a copy beside a consumer loads on every clock and takes its
    RESET_B from the cluster's tiehi. The used flops' SCE and the gate's SCE
    take scan_en through the other buf_4 (the only one of a general cluster).
    A buffered tap may reach as far as a buffer fix, spare_field.BUFFER_REACH."""
    counts = layout.holdings(cluster)
    if kind == "reset":
        flag_flops = spare_field.FIX_CLASSES["flag"]["cells"][FLOP]
        return 1 if counts[FLOP] >= flag_flops and counts["sg13g2_buf_4"] >= 2 else 0
    # scan_en likewise reaches the used flops and the gate through a buf_4
    return 1 if counts["sg13g2_buf_4"] >= 1 else counts[FLOP] + counts[GATE]


def net_room(layout, nets, box):
    """Free slots of each net that has one, with its distance to a box, nearest first.

    The distance is taken from the nearest load's cell origin, because a metal
    fix taps the wire beside a load, not at its driver.
    """
    rows = []
    for net in nets:
        loads = layout.loads(net)
        free = spare_field.TIE_FANOUT - len(loads)
        places = [layout.components[inst]["place"] for inst, _ in loads
                  if inst in layout.components and layout.components[inst]["place"]]
        if free > 0 and places:
            rows.append((min(distance(place[:2], box) for place in places), free, net))
    return sorted(rows)


def describe_root(layout, root):
    net, driver = root
    if driver is None:
        return net
    if driver[0] == "PIN":
        return f"port {driver[1]}"
    return f"{driver[0]}/{driver[1]} ({layout.master(driver[0])[len('sg13g2_'):]})"


def check_room(layout, failures, trees):
    """Worst cluster of each control: distance at which free slots first hold it, its need and free slots."""
    worst = {}
    for kind, pin in CONTROLS.items():
        nets, _, _ = trees[kind]
        if not nets:
            failures.append(("room", f"no {kind} tree drives {pin} of a non-spare register"))
            continue
        entry = worst[kind] = [0, -1.0, None, 0, 0, None]
        for cluster in sorted(layout.clusters):
            box = layout.cluster_box(cluster)
            need = cluster_need(layout, cluster, kind)
            if box is None or need == 0:
                continue
            entry[0] += 1
            nearby = net_room(layout, nets, box)
            within = [row for row in nearby if row[0] <= spare_field.BUFFER_REACH]
            free = sum(slots for _, slots, _ in within)
            single = next((net for _, slots, net in within if slots >= need), None)

            # Distance at which the nearest nets first hold the cluster
            held = math.inf
            total = 0
            for reach, slots, _ in nearby:
                total += slots
                if total >= need:
                    held = reach
                    break

            if held > entry[1]:
                entry[1:] = [held, cluster, need, free, single]
            if free < need:
                found = "nowhere" if held == math.inf else f"from {held:.1f} um"
                failures.append((f"room {kind}", f"{cluster} needs {need} {pin} loads, {free} free on {kind} nets "
                                                 f"within {spare_field.BUFFER_REACH:.0f} um, held {found}"))
    return worst


def check_ties(layout, failures):
    for cluster, insts in sorted(layout.clusters.items()):
        for inst in sorted(insts):
            master = layout.master(inst)
            level = "hi" if master in spare_field.TIED_HIGH else "lo"
            # A used cell's inputs may take any signal or tie, but never a rail or nothing
            if inst in layout.used:
                for pin in spare_field.INPUTS.get(master, ()):
                    net = layout.net_of.get((inst, pin))
                    if net is None or net in layout.rails:
                        failures.append(("ties", f"used {inst}/{pin} is {'on rail ' + net if net else 'unconnected'}"))
                continue
            for pin in spare_field.INPUTS.get(master, ()):
                net = layout.net_of.get((inst, pin))
                driver = layout.driver(net) if net else None
                if net is None:
                    failures.append(("ties", f"{inst}/{pin} is unconnected"))
                elif net in layout.rails:
                    failures.append(("ties", f"{inst}/{pin} is on rail {net}"))
                elif driver is None or layout.master(driver[0]) not in TIES:
                    failures.append(("ties", f"{inst}/{pin} is on {net}, driven by {driver and driver[0]}, no tie"))
                elif spare_field.cluster_of(driver[0]) != cluster:
                    failures.append(("ties", f"{inst}/{pin} is on {driver[0]} of another cluster"))
                elif TIES[layout.master(driver[0])][0] != level:
                    failures.append(("ties", f"{inst}/{pin} is tied {TIES[layout.master(driver[0])][0]}, not {level}"))

            if master in TIES:
                net = layout.net_of.get((inst, TIES[master][1]))
                loads = layout.loads(net) if net else []
                if len(loads) > spare_field.TIE_FANOUT:
                    failures.append(("ties", f"{inst} drives {len(loads)} loads, over {spare_field.TIE_FANOUT}"))
                for other, pin in loads:
                    if other == "PIN" or spare_field.cluster_of(other) != cluster:
                        failures.append(("ties", f"{inst} drives {other}/{pin} outside {cluster}"))


def clock_tree(layout):
    """Nets that reach a clock pin of a cell other than a spare, through buffers and inverters."""
    tree = set()
    for net, terms in layout.nets.items():
        if not any(inst != "PIN" and not spare_field.cluster_of(inst) and (pin == "CLK" or pin.endswith("_CLK"))
                   for inst, pin in terms):
            continue
        while net and net not in tree:
            tree.add(net)
            driver = layout.driver(net)
            if driver is None or not BUFFERS.match(layout.master(driver[0])):
                break
            net = layout.net_of.get((driver[0], "A"))
    return tree


def tree_sink(layout, tree, net):
    seen = set()
    while net and net not in seen:
        if net in tree:
            return True
        seen.add(net)
        driver = layout.driver(net)
        if driver is None or not BUFFERS.match(layout.master(driver[0])):
            return False
        net = layout.net_of.get((driver[0], "A"))
    return False


def clock_source(layout, net):
    """The first cell ahead of a net that is no buffer or inverter."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = layout.driver(net)
        if driver is None:
            return None
        if not BUFFERS.match(layout.master(driver[0])):
            return driver[0]
        net = layout.net_of.get((driver[0], "A"))
    return None


def check_clock(layout, failures):
    tree = clock_tree(layout)

    # The ungated tree is the one that clocks the memories
    memories = [inst for inst in layout.components if layout.master(inst).startswith("RM_")]
    roots = {clock_source(layout, layout.net_of.get((memory, "A_CLK"))) for memory in memories}
    if len(roots) != 1 or None in roots:
        failures.append(("clock", f"the memories' clocks come from {sorted(map(str, roots))}, not one root"))
        return
    root = roots.pop()
    for cluster, insts in sorted(layout.clusters.items()):
        gates = [inst for inst in insts if layout.master(inst) == GATE]
        flops = {inst for inst in insts if layout.master(inst) == FLOP}
        if len(gates) != 1:
            failures.append(("clock", f"{cluster} has {len(gates)} clock gates"))
            continue
        gate = gates[0]
        gated = layout.net_of.get((gate, "GCLK"))
        for flop in sorted(flops):
            if gated is None or layout.net_of.get((flop, "CLK")) != gated:
                failures.append(("clock", f"{flop}/CLK is not on {gate}/GCLK"))
            elif flop in layout.used and not gate_open(layout, gate):
                failures.append(("clock", f"used flop {flop} is behind {gate}, whose GATE is still low"))
        for inst, pin in layout.loads(gated) if gated else []:
            if inst not in flops or pin != "CLK":
                failures.append(("clock", f"{gate}/GCLK net {gated} also drives {inst}/{pin}"))
        source = layout.net_of.get((gate, "CLK"))
        if not tree_sink(layout, tree, source):
            failures.append(("clock", f"{gate}/CLK is on {source}, which is not on the clock tree"))
        elif clock_source(layout, source) != root:
            failures.append(("clock", f"{gate}/CLK is on {source}, behind {clock_source(layout, source)}, "
                                      f"not on the ungated tree from {root}"))


def check_used_flop(layout, failures, inst, trees):
    scan_en = layout.net_of.get((inst, "SCE"))
    if scan_en not in trees["scan_en"][0]:
        failures.append(("scan", f"used flop {inst}/SCE is on {scan_en}, not a scan_en net"))

    # A used flop must leave reset, from the reset tree or a tiehi
    reset = layout.net_of.get((inst, "RESET_B"))
    driver = layout.driver(reset) if reset else None
    tied_high = driver is not None and TIES.get(layout.master(driver[0]), ("",))[0] == "hi"
    if reset not in trees["reset"][0] and not tied_high:
        failures.append(("scan", f"used flop {inst}/RESET_B is on {reset}, neither a reset net nor a tiehi"))


def check_scan(layout, failures, trees=None):
    for cluster, insts in sorted(layout.clusters.items()):
        for inst in sorted(insts):
            master = layout.master(inst)
            if inst in layout.used:
                if master == FLOP:
                    check_used_flop(layout, failures, inst, trees)
                continue
            if master == FLOP:
                for pin in ("D", "SCD"):
                    driver = layout.driver(layout.net_of.get((inst, pin)))
                    if (driver is None or layout.master(driver[0]) not in TIES
                            or spare_field.cluster_of(driver[0]) != cluster):
                        failures.append(("scan", f"{inst}/{pin} is fed by {driver and '/'.join(driver)}, "
                                                 f"not a tie of {cluster}"))
            for pin in sorted(layout.outputs.get(master, ())):
                net = layout.net_of.get((inst, pin))
                for other, other_pin in layout.loads(net) if net else []:
                    if other == "PIN" or not spare_field.cluster_of(other):
                        failures.append(("scan", f"{other}/{other_pin} reads spare output {inst}/{pin}"))


def check_placement(layout, failures):
    for cluster, insts in sorted(layout.clusters.items()):
        for inst in sorted(insts):
            component = layout.components[inst]
            if component["status"] != "FIXED" or component["place"] is None:
                failures.append(("placement", f"{inst} is {component['status'] or 'without placement'}, not FIXED"))


def lost_reach(before, after):
    """Registers of each fix class that the field reached and its unused cells no longer reach."""
    lost = {fix: [] for fix in spare_field.FIX_CLASSES}
    for (name, fix), (need, holder, unit, origin) in sorted(after.items()):
        limit = spare_field.BUFFER_REACH if fix == "buffer" else spare_field.REACH
        held = before[name, fix][0]
        if held <= limit < need:
            lost[fix].append((name, unit, origin, held, need, holder))
    return lost


def print_account(layout, before, after):
    by_cluster = collections.defaultdict(list)
    for inst in layout.used:
        by_cluster[spare_field.cluster_of(inst)].append(inst.split("_", 2)[2])
    listing = "; ".join(f"{cluster} {len(cells)} ({', '.join(sorted(cells))})"
                        for cluster, cells in sorted(by_cluster.items(), key=lambda item: int(item[0][1:])))
    print(f"spare check: used {len(layout.used)} cells in {len(by_cluster)} clusters: {listing or 'none'}")

    lost = lost_reach(before, after)
    for fix, rows in lost.items():
        for name, unit, origin, held, need, holder in rows:
            now = "no unused cluster holds it" if holder is None else f"now held from {need:.1f} um ({holder})"
            print(f"LOST reach {fix}: {unit or 'register'} {name} at ({origin[0]:.1f}, {origin[1]:.1f}) "
                  f"was held at {held:.1f} um, {now}")
    for fix, rows in lost.items():
        limit = spare_field.BUFFER_REACH if fix == "buffer" else spare_field.REACH
        judged = [entry for (name, entry_fix), entry in after.items() if entry_fix == fix]
        worst = max(judged, key=lambda entry: entry[0], default=None)
        text = f"worst now {worst[0]:.1f} um of {limit:.0f} um" if worst else "no register"
        units = collections.Counter(row[1] or "other" for row in rows)
        farther = sorted((after[key][0] - before[key][0], key[0]) for key in after
                         if key[1] == fix and after[key][0] > before[key][0])
        if farther and farther[-1][0] < math.inf:
            growth, name = farther[-1]
            need, holder = after[name, fix][:2]
            moved = (f"{len(farther)} held farther, at most by {growth:.1f} um "
                     f"({name} now {need:.1f} um from {holder})")
        else:
            moved = f"{len(farther)} held farther"
        print(f"spare check: after fix, reach {fix:9s} {len(rows):4d} registers lost, {moved}, {text}"
              + (f"; lost by unit: {', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))}"
                 if rows else ""))

    # The flag needs one large cluster beside the sequencer, so losing it there is worth a loud line
    sequencer = [row for row in lost["flag"] if row[1] == "sequencer"]
    if sequencer:
        total = sum(1 for (name, fix), entry in after.items() if fix == "flag" and entry[2] == "sequencer")
        holders = collections.Counter(row[5] for row in sequencer)
        nearest = ", ".join(f"{holder or 'none'} for {count}" for holder, count in holders.most_common())
        print(f"spare check: WARNING, the flag class is no longer held within {spare_field.REACH:.0f} um of "
              f"{len(sequencer)} of {total} sequencer registers; nearest whole flag from "
              f"{min(row[4] for row in sequencer):.1f} to {max(row[4] for row in sequencer):.1f} um "
              f"({nearest})")
    return lost


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--drop-cluster", action="append", default=[], metavar="NAME",
                        help="leave out a cluster's cells from the parsed layout")
    parser.add_argument("--tie-to-rail", action="append", default=[], metavar="INSTANCE/PIN",
                        help="move a pin to VSS in the parsed layout")
    parser.add_argument("--fill", action="append", default=[], choices=sorted(CONTROLS),
                        help="load every net of the reset or scan_en tree to the fanout limit in the parsed layout")
    parser.add_argument("--after-fix", action="store_true",
                        help="accept the spares that a metal fix has used, and report the reach that the field lost")
    parser.add_argument("--plan", help="the fix's pin plan (Tcl list metal_fix); with --after-fix, "
                                       "the used cells must be exactly the spares that it names")
    arguments = parser.parse_args()
    if arguments.after_fix and not arguments.plan:
        parser.error("--after-fix needs --plan")

    planned = set()
    if arguments.plan:
        try:
            planned = planned_cells(arguments.plan)
        except (OSError, ValueError) as error:
            print(f"spare check: FAIL, can't read the plan {arguments.plan}: {error}")
            return 1

    try:
        layout = Layout(arguments.layout)
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare check: FAIL, can't read {arguments.layout}: {error}")
        return 1

    # Negative cases on the parsed copy only
    for cluster in arguments.drop_cluster:
        layout.drop_cluster(spare_field.cluster_of(cluster) or cluster)
    for term in arguments.tie_to_rail:
        inst, _, pin = term.rpartition("/")
        layout.tie_to_rail(inst, pin)
    if arguments.after_fix:
        layout.used = used_cells(layout)
    trees = {kind: control_tree(layout, pin) for kind, pin in CONTROLS.items()}
    for kind in arguments.fill:
        layout.fill(trees[kind][0], spare_field.TIE_FANOUT)

    # A layout read in part can't be judged
    if not layout.clusters:
        layout.problems.append("no spare cell")
    if layout.problems:
        for problem in layout.problems:
            print(f"FAIL layout: {problem}")
        print(f"spare check: FAIL, {len(layout.problems)} failures")
        return 1

    failures = []
    if arguments.after_fix:
        check_plan(layout, planned, failures)
    before = {}
    worst = check_reach(layout, failures, needs=before)
    check_ties(layout, failures)
    check_clock(layout, failures)
    check_scan(layout, failures, trees)
    check_placement(layout, failures)
    room = check_room(layout, failures, trees)

    for group, message in failures:
        print(f"FAIL {group}: {message}")
    by_group = collections.Counter(group for group, _ in failures)
    groups = ("reach", "ties", "clock", "scan", "placement", "room")
    if arguments.after_fix:
        groups = ("plan",) + groups
    for group in groups:
        print(f"spare check: {group:15s} {by_group[group]:4d} failures")
    for fix, (registers, reach, register) in worst.items():
        limit = spare_field.BUFFER_REACH if fix == "buffer" else spare_field.REACH
        print(f"spare check: reach {fix:9s} {by_group['reach ' + fix]:4d} failures, {registers} registers, "
              f"worst {reach:.1f} um of {limit:.0f} um ({register})")
    for kind, pin in CONTROLS.items():
        nets, root, others = trees[kind]
        if root:
            left = "; ".join(f"{describe_root(layout, other)} {len(tree[0])} nets, {tree[1]} pins"
                             for other, tree in sorted(others.items(), key=lambda item: -item[1][1]))
            print(f"spare check: {kind} tree from {describe_root(layout, root)}, {len(nets)} nets, "
                  f"{sum(max(0, spare_field.TIE_FANOUT - len(layout.loads(net))) for net in nets)} free loads; "
                  f"left out: {left or 'none'}")
        if kind in room and room[kind][2]:
            clusters, held, cluster, need, free, single = room[kind]
            found = "held nowhere" if held == math.inf else f"held from {held:.1f} um of {spare_field.BUFFER_REACH:.0f} um"
            print(f"spare check: room {kind:9s} {by_group['room ' + kind]:4d} failures, {clusters} clusters, "
                  f"worst {cluster} {found}, needs {need} {pin} loads, "
                  f"{free} free within reach, {'one net holds all: ' + single if single else 'no one net holds all'}")
    cells = sum(len(insts) for insts in layout.clusters.values())
    if not arguments.after_fix:
        if failures:
            print(f"spare check: FAIL, {len(failures)} failures")
            return 1
        print(f"spare check: PASS, {len(layout.clusters)} clusters, {cells} cells")
        return 0

    # Reach that the unused cells still give. Lost reach is reported, not
    # failed, because a fix spends the field by design.
    after = {}
    check_reach(layout, [], {cluster: layout.holdings(cluster) for cluster in layout.clusters}, after)
    lost = print_account(layout, before, after)
    losses = ", ".join(f"{fix} {len(rows)}" for fix, rows in lost.items())
    sequencer = sum(1 for row in lost["flag"] if row[1] == "sequencer")
    tail = (f"{len(layout.used)} used; registers that lost reach: {losses}"
            + (f"; FLAG LOST for {sequencer} sequencer registers" if sequencer else ""))
    if failures:
        print(f"spare check: FAIL, {len(failures)} failures; {tail}")
        return 1
    print(f"spare check: PASS, {len(layout.clusters)} clusters, {cells} cells, {tail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
