#!/usr/bin/env python3
"""Table of the spare clusters as a layout holds them, with the cells that a metal fix used."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402
import spare_field  # noqa: E402

KINDS = [master for master, _ in spare_field.MIXES["large"]] + ["sg13g2_tielo", "sg13g2_tiehi"]


def literal(name):
    return f"``{spare_field.plain_name(name)}``"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "    " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for row in [header] + rows:
        lines.append("    " + " ".join(f"{str(text):{width}s}" for text, width in zip(row, widths)).rstrip())
    lines.insert(4, rule)
    return "\n".join(lines + [rule, "", ""])


def used_list(layout, insts):
    counts = collections.Counter(layout.master(inst) for inst in insts)
    return ", ".join(f"{counts[master]} {master[len('sg13g2_'):]}" for master in KINDS if counts[master]) or "none"


def used_rows(layout):
    rows = []
    for inst in sorted(layout.used, key=lambda name: (int(spare_field.cluster_of(name)[1:]), name)):
        master = layout.master(inst)
        inputs = [f"{pin} {literal(layout.net_of[inst, pin]) if (inst, pin) in layout.net_of else 'open'}"
                  for pin in spare_field.INPUTS.get(master, ())]
        outputs = []
        for pin in sorted(layout.outputs.get(master, ())):
            net = layout.net_of.get((inst, pin))
            if net is None:
                outputs.append(f"{pin} open")
                continue
            loads = len(layout.loads(net))
            outputs.append(f"{pin} {literal(net)} ({loads} {'load' if loads == 1 else 'loads'})")
        rows.append([spare_field.cluster_of(inst), literal(inst), ", ".join(inputs), ", ".join(outputs)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    parser.add_argument("--release", help="release whose layout it is, named in the captions when a fix used spares")
    parser.add_argument("--target", default="spare-table", help="make target named in the header line")
    arguments = parser.parse_args()

    try:
        layout = spare_check.Layout(arguments.layout)
    except (OSError, AttributeError, ValueError) as error:
        sys.exit(f"spare table: can't read {arguments.layout}: {error}")
    if layout.problems or not layout.clusters:
        sys.exit(f"spare table: {arguments.layout}: {'; '.join(layout.problems) or 'no spare cell'}")

    # Rooms then count only the cells a later fix can still take
    layout.used = spare_check.used_cells(layout)
    if layout.used and not arguments.release:
        sys.exit(f"spare table: {arguments.layout} has {len(layout.used)} used spare cells, give --release")

    trees = {kind: spare_check.control_tree(layout, pin)[0] for kind, pin in spare_check.CONTROLS.items()}
    main_rows = []
    kind_rows = []
    for cluster in sorted(layout.clusters, key=lambda name: int(name[1:])):
        insts = sorted(layout.clusters[cluster])
        counts = layout.cells(cluster)
        logic = collections.Counter({master: count for master, count in counts.items()
                                     if master not in spare_check.TIES})
        mix = next((mix for mix in spare_field.MIXES if logic == spare_field.mix_cells(mix)), "other")
        box = layout.cluster_box(cluster)

        # Ties in number order, each with its loads
        fanouts = {"lo": [], "hi": []}
        for inst in sorted(insts, key=lambda name: int(name.rsplit("_", 1)[1])):
            if layout.master(inst) in spare_check.TIES:
                level, pin = spare_check.TIES[layout.master(inst)]
                net = layout.net_of.get((inst, pin))
                fanouts[level].append(str(len(layout.loads(net)) if net else 0))

        gates = [inst for inst in insts if layout.master(inst) == spare_check.GATE]
        gate, source, driver = "none", "", ""
        if gates:
            gate = literal(gates[0])
            net = layout.net_of.get((gates[0], "CLK"))
            source = literal(net) if net else "unconnected"
            term = layout.driver(net) if net else None
            driver = literal(term[1] if term and term[0] == "PIN" else term[0]) if term else "none"

        # Nearest reset and scan_en nets that take every flop, and the gate for scan_en
        rooms = []
        for kind in spare_check.CONTROLS:
            need = spare_check.cluster_need(layout, cluster, kind)
            near = next((row for row in spare_check.net_room(layout, trees[kind], box) if row[1] >= need), None)
            rooms.append(f"{literal(near[2])} {near[0]:.1f}" if near else "none")

        main_rows.append([cluster, mix, f"{box[0]:.2f}", f"{box[1]:.2f}", sum(counts.values()),
                          ", ".join(fanouts["lo"]), ", ".join(fanouts["hi"]), gate, source, driver] + rooms)
        if layout.used:
            main_rows[-1].append(used_list(layout, [inst for inst in insts if inst in layout.used]))
        kind_rows.append([cluster] + [counts[master] for master in KINDS])

    header = ["Cluster", "Mix", "x (um)", "y (um)", "Cells", "Tielo loads", "Tiehi loads",
              "Clock gate", "Gate CLK net", "Net driver", "Reset net (um)", "Scan_en net (um)"]
    title = ("Spare clusters, with the lower left corner of their cells, the loads of each tie "
             "and the nearest reset and scan_en nets with room for the cluster")
    if layout.used:
        header.append("Used")
        title = (f"Spare clusters in release {arguments.release}'s layout, with the lower left corner of their "
                 f"cells, the loads of each tie, the nearest reset and scan_en nets with room for the cluster's "
                 f"unused cells, and the cells that the metal fix used")
    with open(arguments.output, "w") as handle:
        handle.write(f".. Generated by scripts/spare_table.py from {arguments.layout} (make {arguments.target}).\n\n")
        handle.write(table(title, header, main_rows))
        handle.write(table("Cells of each spare cluster",
                           ["Cluster"] + [master[len("sg13g2_"):] for master in KINDS], kind_rows))
        if layout.used:
            handle.write(table(f"Spare cells that release {arguments.release}'s metal fix used, with the nets on "
                               f"their pins", ["Cluster", "Cell", "Inputs", "Outputs"], used_rows(layout)))
    print(f"spare table: {len(main_rows)} clusters, {len(layout.used)} used cells, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
