"""Release 2.3's spare field: cluster mixes, listed registers, fix classes and reach."""

import fnmatch
import re

PREFIX = "spare_"

# Reach in um, Manhattan, from a register's origin to the nearest cell of a
# cluster. The plan aims 50 and 70 um inside it, because release 2.3's
# placement moved listed registers up to 150 um from release 2.2's places
# (run 23).
REACH = 150.0
PLAN_REACH = 100.0
BUFFER_REACH = 300.0
PLAN_BUFFER_REACH = 230.0

# Cells of each mix, in the order they stand in the rows. Flops and the
# clock gate come first, so that the gate sits beside its flops.
MIXES = {
    "general": (
        ("sg13g2_sdfrbpq_1", 2), ("sg13g2_slgcp_1", 1), ("sg13g2_mux2_1", 2),
        ("sg13g2_nand2_1", 4), ("sg13g2_nor2_1", 4), ("sg13g2_nand3_1", 1),
        ("sg13g2_a21oi_1", 1), ("sg13g2_o21ai_1", 1), ("sg13g2_xor2_1", 1),
        ("sg13g2_xnor2_1", 1), ("sg13g2_inv_2", 2), ("sg13g2_buf_4", 1),
    ),
    "large": (
        ("sg13g2_sdfrbpq_1", 4), ("sg13g2_slgcp_1", 1), ("sg13g2_mux2_1", 4),
        ("sg13g2_nand2_1", 6), ("sg13g2_nor2_1", 6), ("sg13g2_nand3_1", 2),
        ("sg13g2_a21oi_1", 2), ("sg13g2_o21ai_1", 2), ("sg13g2_xor2_1", 2),
        ("sg13g2_xnor2_1", 2), ("sg13g2_inv_2", 2), ("sg13g2_buf_4", 2),
    ),
}
ROWS = {"general": 3, "large": 4}

# Inputs of each spare master, and the tie they sit on. A spare flop is held
# in reset with D, SCD and SCE low; the clock gate's GATE and SCE are low.
INPUTS = {
    "sg13g2_sdfrbpq_1": ("D", "SCD", "SCE", "RESET_B"),
    "sg13g2_slgcp_1": ("GATE", "SCE"),
    "sg13g2_mux2_1": ("A0", "A1", "S"),
    "sg13g2_nand2_1": ("A", "B"),
    "sg13g2_nor2_1": ("A", "B"),
    "sg13g2_nand3_1": ("A", "B", "C"),
    "sg13g2_a21oi_1": ("A1", "A2", "B1"),
    "sg13g2_o21ai_1": ("A1", "A2", "B1"),
    "sg13g2_xor2_1": ("A", "B"),
    "sg13g2_xnor2_1": ("A", "B"),
    "sg13g2_inv_2": ("A",),
    "sg13g2_buf_4": ("A",),
}
TIED_HIGH = {"sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"}
TIE_FANOUT = 8

# Registers that fixes land on, by unit. Names as the layout gives them,
# without escapes.
LISTED = {
    "sequencer": ["u_seq.*"],
    "outputs": ["m_axis_*", "colour_off_out*", "stat_err*"],
    "infill": ["u_infill.%s*" % name for name in (
        "read_select", "write_select", "site_", "line_", "token", "start_delay", "window_top",
        "window_bottom", "buffer_", "output_colour", "output_stats", "output_row", "tile_col",
        "tile_valid", "pan_first", "pan_valid")],
    "pan_delay": ["u_pan_delay.%s*" % name for name in (
        "start_table", "read_", "write_", "beat_", "lead_count", "pending_base")]
    + ["u_pan_delay.u_pan?.read_done*"],
    "tile_mem": ["u_tile_mem.%s*" % name for name in (
        "select_", "held", "sharpen_fresh", "solver_read_")],
    "solver": ["u_solver.%s*" % name for name in (
        "phase", "fetch_", "pending_", "solve_", "row_pending", "row_wait", "write_delay",
        "solver_write$", "solver_write_address", "solver_write_macro")],
    "sharpen": ["u_sharpen.%s*" % name for name in (
        "beat_", "blend_", "column_first", "column_last", "column_valid", "product_first",
        "product_last", "product_valid", "read_", "reading", "row_", "setup_index", "sh_",
        "vertical_phase", "vertical_same", "lead_count", "offset_beat_odd")],
    "stats": ["u_stats.st_*"],
}

# Cells each fix class takes, within reach of the registers it lands on
# (specification, "Release 2.3: the spare field"). A new flag's staged,
# written, shadow and active registers share one cluster beside the
# sequencer, and its copy beside a consumer loads on every clock.
FIX_CLASSES = {
    "decode": {"units": "all", "cells": {"sg13g2_nor2_1": 4, "sg13g2_nand3_1": 1, "sg13g2_nand2_1": 1,
                                         "sg13g2_inv_2": 1}},
    "flag": {"units": ["sequencer"], "cells": {"sg13g2_sdfrbpq_1": 4, "sg13g2_mux2_1": 4, "sg13g2_nor2_1": 6,
                                               "sg13g2_nand2_1": 2, "sg13g2_nand3_1": 1, "sg13g2_o21ai_1": 1,
                                               "sg13g2_a21oi_1": 1, "sg13g2_inv_2": 2, "sg13g2_xnor2_1": 1}},
    "flag_copy": {"units": "consumers", "cells": {"sg13g2_sdfrbpq_1": 1}},
    "gating": {"units": "all", "cells": {"sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_inv_2": 1}},
    "buffer": {"units": "all", "cells": {"sg13g2_buf_4": 1}},
}
CONSUMERS = ["outputs", "infill", "pan_delay", "tile_mem", "solver", "sharpen", "stats"]


def plain_name(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain_name(name)
    for unit, patterns in LISTED.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def cluster_of(name):
    match = re.match(re.escape(PREFIX) + r"(c\d+)_", plain_name(name))
    return match.group(1) if match else None


def mix_cells(mix):
    return {master: count for master, count in MIXES[mix]}
