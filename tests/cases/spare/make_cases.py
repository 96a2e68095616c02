#!/usr/bin/env python3
"""Writes a small design with nine spare cell clusters around two banks, placed and after its clock tree, and copies with one fault each."""

import copy
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCALE = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE = (2.052, 2.16, 2.052 + 1590 * SITE_WIDTH, 2.16 + 204 * ROW_HEIGHT)
DIE = (0.0, 0.0, 90.0, 59.4)
HALO = (1.08, 0.54, 1.08, 0.54)

SPARE_CELLS = [
    ("inv", "INVx1_ASAP7_75t_R", 0.162),
    ("buf", "BUFx2_ASAP7_75t_R", 0.27),
    ("nand2", "NAND2x1_ASAP7_75t_R", 0.324),
    ("nor2", "NOR2x1_ASAP7_75t_R", 0.324),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 0.432),
    ("oai21", "OAI21x1_ASAP7_75t_R", 0.432),
    ("xor2", "XOR2x1_ASAP7_75t_R", 0.648),
    ("mux2", "AO22x1_ASAP7_75t_R", 0.486),
    ("flop", "SDFHx1_ASAP7_75t_R", 1.35),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 0.162),
    ("tielo", "TIELOx1_ASAP7_75t_R", 0.162),
]
INPUTS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "aoi21": ["A1", "A2", "B"],
          "oai21": ["A1", "A2", "B"], "xor2": ["A", "B"], "mux2": ["A1", "A2", "B1", "B2"], "flop": ["D"]}
TIED_HIGH = {"nand2", "oai21"}

# cluster centres: beside the banks, in the channel between them and right of them
COLUMNS = [10.962, 45.917, 79.937]
CLUSTER_ROWS = [34, 102, 170]
FLOP_ROWS = [68, 136]


def row_y(row):
    return CORE[1] + row * ROW_HEIGHT


def on_site(x):
    return CORE[0] + round((x - CORE[0]) / SITE_WIDTH) * SITE_WIDTH


def place(design, name, master, x, row):
    design["cells"][name] = [master, on_site(x), row, "FIXED" if name.startswith(("spare_", "PHY_")) else "PLACED"]


def connect(design, net, owner, pin):
    design["nets"].setdefault(net, []).append((owner, pin))


def base(clock_tree=False):
    design = {
        "macros": {"bank_0": (20.952, row_y(22), "FN"), "bank_1": (54.162, row_y(22), "N")},
        "cells": {},
        "pins": {},
        "nets": {},
    }
    for name, x in [("clk", 40), ("scan_clk", 41), ("test_mode", 42), ("scan_en", 43),
                    ("scan_in[0]", 30), ("scan_out[0]", 31), ("scan_in[1]", 60), ("scan_out[1]", 61)]:
        design["pins"][name] = ("OUTPUT" if name.startswith("scan_out") else "INPUT", x)

    # taps at the corners of the core
    for index, (x, row) in enumerate([(CORE[0], 0), (CORE[2] - 0.108, 0), (CORE[0], 203), (CORE[2] - 0.108, 203)]):
        place(design, f"PHY_TAP_{index}", "TAPCELL_ASAP7_75t_R", x, row)

    # clock mux: clk in function, scan_clk in test mode
    place(design, "u_clock_mux.u_select", "AO22x2_ASAP7_75t_R", 40.0, 1)
    place(design, "u_clock_mux.u_select_inv", "INVx1_ASAP7_75t_R", 41.0, 1)
    connect(design, "clk", "PIN", "clk")
    connect(design, "clk", "u_clock_mux.u_select", "A1")
    connect(design, "scan_clk", "PIN", "scan_clk")
    connect(design, "scan_clk", "u_clock_mux.u_select", "B1")
    connect(design, "test_mode", "PIN", "test_mode")
    connect(design, "test_mode", "u_clock_mux.u_select_inv", "A")
    connect(design, "test_mode", "u_clock_mux.u_select", "B2")
    connect(design, "u_clock_mux.function", "u_clock_mux.u_select_inv", "Y")
    connect(design, "u_clock_mux.function", "u_clock_mux.u_select", "A2")
    connect(design, "core_clock", "u_clock_mux.u_select", "Y")
    connect(design, "scan_en", "PIN", "scan_en")

    # six toggle flops, two rows in each column
    clock_of = {}
    for index in range(6):
        column, row = index // 2, FLOP_ROWS[index % 2]
        flop, invert = f"flop_{index}", f"u_next_{index}"
        place(design, flop, "SDFHx1_ASAP7_75t_R", COLUMNS[column] - 3.0, row)
        place(design, invert, "INVx1_ASAP7_75t_R", COLUMNS[column] - 1.5, row)
        connect(design, f"flop_{index}_q", flop, "QN")
        connect(design, f"flop_{index}_q", invert, "A")
        connect(design, f"flop_{index}_d", invert, "Y")
        connect(design, f"flop_{index}_d", flop, "D")
        connect(design, "scan_en", flop, "SE")
        clock_of[flop] = column

    # spare clusters, numbered down each column
    cluster = 0
    for column, x in enumerate(COLUMNS):
        for row in CLUSTER_ROWS:
            cursor = x - sum(width for _, _, width in SPARE_CELLS) / 2
            for kind, master, width in SPARE_CELLS:
                name = f"spare_{cluster}_{kind}"
                place(design, name, master, cursor, row)
                cursor += width
                for pin in INPUTS.get(kind, []):
                    connect(design, f"spare_{cluster}_{'high' if kind in TIED_HIGH else 'low'}", name, pin)
            connect(design, f"spare_{cluster}_high", f"spare_{cluster}_tiehi", "H")
            connect(design, f"spare_{cluster}_low", f"spare_{cluster}_tielo", "L")
            connect(design, "scan_en", f"spare_{cluster}_flop", "SE")
            connect(design, f"spare_{cluster}_scan", f"spare_{cluster}_flop", "QN")
            clock_of[f"spare_{cluster}_flop"] = column
            cluster += 1

    # two chains; the second enters through a port buffer
    place(design, "u_scan_in_buffer", "BUFx2_ASAP7_75t_R", 60.0, 1)
    connect(design, "scan_in[1]", "PIN", "scan_in[1]")
    connect(design, "scan_in[1]", "u_scan_in_buffer", "A")
    chains = [["flop_0", "spare_0_flop", "spare_1_flop", "spare_2_flop", "flop_1", "spare_3_flop", "spare_4_flop",
               "flop_2"],
              ["flop_3", "spare_5_flop", "spare_6_flop", "spare_7_flop", "flop_4", "spare_8_flop", "flop_5"]]
    for index, chain in enumerate(chains):
        previous = f"scan_in[{index}]" if index == 0 else "scan_in_1_buffered"
        if index == 0:
            connect(design, previous, "PIN", "scan_in[0]")
        else:
            connect(design, previous, "u_scan_in_buffer", "Y")
        for flop in chain:
            connect(design, previous, flop, "SI")
            previous = f"{flop}_q" if flop.startswith("flop_") else flop.replace("_flop", "_scan")
        gate = f"scan_out_gate_{index}"
        place(design, gate, "AND2x2_ASAP7_75t_R", 31.0 + 30 * index, 1)
        connect(design, previous, gate, "A")
        connect(design, "scan_en", gate, "B")
        connect(design, f"scan_out_gated_{index}", gate, "Y")
        connect(design, f"scan_out_gated_{index}", "PIN", f"scan_out[{index}]")

    # the clock: the mux output alone before the tree, a buffer for each column after it
    if not clock_tree:
        for flop in clock_of:
            connect(design, "core_clock", flop, "CLK")
        for bank in design["macros"]:
            connect(design, "core_clock", bank, "clk")
        return design
    place(design, "clkbuf_0", "BUFx4_ASAP7_75t_R", 45.0, 3)
    connect(design, "core_clock", "clkbuf_0", "A")
    for column, x in enumerate(COLUMNS):
        buffer = f"clkbuf_1_{column}"
        place(design, buffer, "BUFx4_ASAP7_75t_R", x, 104)
        connect(design, "clock_trunk", buffer, "A")
        connect(design, f"clock_leaf_{column}", buffer, "Y")
    connect(design, "clock_trunk", "clkbuf_0", "Y")
    for flop, column in clock_of.items():
        connect(design, f"clock_leaf_{column}", flop, "CLK")
    for bank in design["macros"]:
        connect(design, "clock_leaf_1", bank, "clk")
    return design


def write_def(design, path):
    lines = ["# generated by tests/cases/spare/make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN oqb ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( {round(DIE[0] * SCALE)} {round(DIE[1] * SCALE)} ) ( {round(DIE[2] * SCALE)} {round(DIE[3] * SCALE)} ) ;"]
    for row in (0, 203):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {round(CORE[0] * SCALE)} {round(row_y(row) * SCALE)} "
                     f"{'N' if row % 2 == 0 else 'FS'} DO 1590 BY 1 STEP 54 0 ;")
    components = []
    for name, (x, y, orientation) in design["macros"].items():
        components.append(f"    - {name} fakeram_256x64 + FIXED ( {round(x * SCALE)} {round(y * SCALE)} ) {orientation} "
                          f"+ HALO {' '.join(str(round(v * SCALE)) for v in HALO)} ;")
    for name, (master, x, row, status) in design["cells"].items():
        components.append(f"    - {name} {master} + {status} ( {round(x * SCALE)} {round(row_y(row) * SCALE)} ) "
                          f"{'N' if row % 2 == 0 else 'FS'} ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines.append(f"PINS {len(design['pins'])} ;")
    for name, (direction, x) in design["pins"].items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( {round(x * SCALE)} 0 ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for name, connections in design["nets"].items():
        lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def move_pin(design, owner, pin, net):
    for connections in design["nets"].values():
        if (owner, pin) in connections:
            connections.remove((owner, pin))
    connect(design, net, owner, pin)


def remove_cell(design, name):
    del design["cells"][name]
    for connections in design["nets"].values():
        connections[:] = [entry for entry in connections if entry[0] != name]


def share_too_low(design):
    # a delay line of twenty inverters on flop_5's output
    previous = "flop_5_q"
    for index in range(20):
        place(design, f"u_delay_{index}", "INVx1_ASAP7_75t_R", 4.0 + index * 0.162, 2)
        connect(design, previous, f"u_delay_{index}", "A")
        previous = f"u_delay_{index}_y"
        connect(design, previous, f"u_delay_{index}", "Y")


def missing_kind(design):
    remove_cell(design, "spare_4_xor2")


def lvt_master(design):
    design["cells"]["spare_3_nand2"][0] = "NAND2x1_ASAP7_75t_L"


def wrong_master(design):
    design["cells"]["spare_5_mux2"][0] = "AO22x2_ASAP7_75t_R"


def placed_not_fixed(design):
    design["cells"]["spare_6_inv"][3] = "PLACED"


def tied_to_other_cluster(design):
    move_pin(design, "spare_7_aoi21", "B", "spare_8_low")


def loaded_output(design):
    move_pin(design, "u_next_1", "A", "spare_1_buf_y")
    connect(design, "spare_1_buf_y", "spare_1_buf", "Y")


def clock_on_scan_clk(design):
    move_pin(design, "spare_2_flop", "CLK", "scan_clk")


def far_leaf(design):
    move_pin(design, "spare_0_flop", "CLK", "clock_leaf_2")


def flop_outside_chain(design):
    # spare_6_flop takes flop_3's output, and spare_5_flop's SI is tied low
    move_pin(design, "spare_6_flop", "SI", "flop_3_q")
    move_pin(design, "spare_5_flop", "SI", "spare_5_low")


def uncovered_corner(design):
    for name, cell in design["cells"].items():
        if name.startswith("spare_2_"):
            cell[2] = 130


def spread_cluster(design):
    design["cells"]["spare_4_flop"][2] = 146


CASES = {
    "share_too_low": ("share", share_too_low),
    "missing_kind": ("clusters", missing_kind),
    "lvt_master": ("masters", lvt_master),
    "wrong_master": ("masters", wrong_master),
    "placed_not_fixed": ("fixed", placed_not_fixed),
    "tied_to_other_cluster": ("ties", tied_to_other_cluster),
    "loaded_output": ("unloaded_outputs", loaded_output),
    "clock_on_scan_clk": ("flop_clock", clock_on_scan_clk),
    "flop_outside_chain": ("flop_chain", flop_outside_chain),
    "uncovered_corner": ("spacing", uncovered_corner),
    "spread_cluster": ("compactness", spread_cluster),
}
TREE_CASES = {
    "far_leaf": ("flop_clock", far_leaf),
}


def write_case(name, design, expected):
    folder = HERE / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    write_def(design, folder / "design.def")
    (folder / "expected").write_text(expected + "\n")
    return folder


def main():
    write_case("reference", base(), "pass")
    write_case("clock_tree", base(clock_tree=True), "pass")
    for name, (item, fault) in CASES.items():
        design = copy.deepcopy(base())
        fault(design)
        write_case(name, design, item)
    for name, (item, fault) in TREE_CASES.items():
        design = copy.deepcopy(base(clock_tree=True))
        fault(design)
        write_case(name, design, item)

    # cut off after the components
    folder = write_case("truncated", base(), "unreadable")
    text = (folder / "design.def").read_text()
    (folder / "design.def").write_text(text[:text.index("PINS ")])


if __name__ == "__main__":
    main()
