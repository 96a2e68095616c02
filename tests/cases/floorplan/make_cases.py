#!/usr/bin/env python3
"""Writes a small placed design that meets the floorplan and scan targets, and copies of it with one fault each."""

import copy
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 0.54
MACRO_WIDTH = 16.72
MACRO_HEIGHT = 42.0
CHANNEL = 16.524
SCAN_AREA = 1.35 * 0.27
CHAINS = 8
CHAIN_LENGTH = 3


def base():
    flops = [f"flop_{chain}_{link}" for chain in range(CHAINS) for link in range(CHAIN_LENGTH)]
    cell_area = len(flops) * SCAN_AREA
    target = (cell_area + 2 * MACRO_WIDTH * MACRO_HEIGHT) / 0.5

    # die of 3:2 whose core, in whole rows and sites, comes nearest the target
    best = None
    for rows in range(100, 300):
        height = 2 * MARGIN + rows * ROW_HEIGHT
        sites = int((1.5 * height - 2 * MARGIN) / SITE_WIDTH)
        error = abs(rows * ROW_HEIGHT * sites * SITE_WIDTH - target)
        if best is None or error < best[0]:
            best = (error, rows, sites)
    _, rows, sites = best
    die_height = 2 * MARGIN + rows * ROW_HEIGHT
    die_width = 1.5 * die_height
    core = (MARGIN, MARGIN, MARGIN + sites * SITE_WIDTH, MARGIN + rows * ROW_HEIGHT)

    left_x = MARGIN + round((core[2] - core[0] - 2 * MACRO_WIDTH - CHANNEL) / 2 / SITE_WIDTH) * SITE_WIDTH
    macro_y = MARGIN + 2 * ROW_HEIGHT
    right_x = left_x + round((MACRO_WIDTH + CHANNEL) / SITE_WIDTH) * SITE_WIDTH
    design = {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "rows": rows,
        "sites": sites,
        "macros": {
            "bank_0": [left_x, macro_y, "FN", (1.08, 0.54, 1.08, 0.54)],
            "bank_1": [right_x, macro_y, "N", (1.08, 0.54, 1.08, 0.54)],
        },
        "cells": {},
        "pins": {},
        "nets": {},
        "netlist_flop": "DFFHQNx1_ASAP7_75t_R",
    }

    # flops left of the banks
    for index, name in enumerate(flops):
        design["cells"][name] = ["SDFHx1_ASAP7_75t_R", MARGIN + 0.108 + (index % 4) * 1.62,
                                 MARGIN + (index // 4) * 2 * ROW_HEIGHT]

    # pins: two rows on top, egress, controls and scan at the bottom
    top_pins = [f"row_req[{row}]" for row in range(2)] + [f"row_gnt[{row}]" for row in range(2)]
    top_pins = sorted(top_pins + ["row_data[0]", "row_data[64]"], key=pin_row)
    for index, name in enumerate(top_pins):
        design["pins"][name] = ["M5" if index % 2 == 0 else "M7", 10 + index * 6.0, die_height]
    bottom = ["eg_data[0]", "eg_valid", "eg_ready"]
    for index, name in enumerate(bottom):
        design["pins"][name] = ["M5", die_width / 2 - 1 + index, 0.0]
    for index, name in enumerate(["clk", "rst_n", "scan_en", "test_mode"]):
        design["pins"][name] = ["M5", die_width / 2 - 8 + index, 0.0]
    for chain in range(CHAINS):
        x = MARGIN + 4 + chain * CHAIN_LENGTH * 2.16
        design["pins"][f"scan_in[{chain}]"] = ["M7", x, 0.0]
        design["pins"][f"scan_out[{chain}]"] = ["M7", x + 1.0, 0.0]

    # scan chains, scan enable and the reset synchronizer's first stage inside chain 0
    for chain in range(CHAINS):
        previous = ("PIN", f"scan_in[{chain}]")
        for link in range(CHAIN_LENGTH):
            flop = f"flop_{chain}_{link}"
            design["nets"][f"chain_{chain}_{link}"] = [previous, (flop, "SI")]
            previous = (flop, "QN")
        design["nets"][f"chain_{chain}_out"] = [previous, ("PIN", f"scan_out[{chain}]")]
    design["nets"]["scan_en"] = [("PIN", "scan_en")] + [(flop, "SE") for flop in flops]
    design["nets"]["rst_n"] = [("PIN", "rst_n"), ("flop_0_1", "D")]
    design["nets"]["clk"] = [("PIN", "clk")] + [(flop, "CLK") for flop in flops] + [(m, "clk") for m in design["macros"]]
    return design


def pin_row(name):
    index = int(name[name.index("[") + 1:-1])
    return index // 64 if name.startswith("row_data") else index


def write_def(design, path):
    scale = 1000
    lx, ly, ux, uy = (round(v * scale) for v in design["die"])
    core = design["core"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN oqb ;",
             f"UNITS DISTANCE MICRONS {scale} ;", f"DIEAREA ( {lx} {ly} ) ( {ux} {uy} ) ;"]
    for row, y in ((0, core[1]), (design["rows"] - 1, core[1] + (design["rows"] - 1) * ROW_HEIGHT)):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {round(core[0] * scale)} {round(y * scale)} "
                     f"{'FS' if row % 2 == 0 else 'N'} DO {design['sites']} BY 1 STEP 54 0 ;")
    components = []
    for name, (x, y, orientation, halo) in design["macros"].items():
        text = f"    - {name} fakeram_256x64 + FIXED ( {round(x * scale)} {round(y * scale)} ) {orientation}"
        if halo:
            text += " + HALO " + " ".join(str(round(v * scale)) for v in halo)
        components.append(text + " ;")
    for name, (master, x, y) in design["cells"].items():
        components.append(f"    - {name} {master} + PLACED ( {round(x * scale)} {round(y * scale)} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines.append(f"PINS {len(design['pins'])} ;")
    for name, (layer, x, y) in design["pins"].items():
        direction = "OUTPUT" if name.startswith(("row_gnt", "eg_data", "eg_valid", "scan_out")) else "INPUT"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )",
                  f"        + PLACED ( {round(x * scale)} {round(y * scale)} ) {'S' if y > 0 else 'N'} ;"]
    lines.append("END PINS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for name, connections in design["nets"].items():
        lines.append(f"    - {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_netlist(design, path):
    lines = ["module oqb ();"]
    for name in design["macros"]:
        lines.append(f"  fakeram_256x64 {name} ();")
    for name, (master, _, _) in design["cells"].items():
        lines.append(f"  {design['netlist_flop'] if master.startswith('SDFH') else master} {name} ();")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def square_die(design):
    lx, ly, ux, uy = design["die"]
    design["die"] = (lx, ly, ux, ux - lx)


def tall_die(design):
    lx, ly, ux, uy = design["die"]
    design["die"] = (lx, ly, uy, ux)


def oversized_core(design):
    design["rows"] += 60


def missing_halo(design):
    design["macros"]["bank_1"][3] = None


def mirrored_about_x(design):
    design["macros"]["bank_1"][2] = "FS"


def narrow_channel(design):
    design["macros"]["bank_1"][0] -= 3.024


def macro_outside_core(design):
    design["macros"]["bank_0"][1] = design["core"][1] - 1.08


def row_pin_on_left(design):
    design["pins"]["row_req[1]"] = ["M6", 0.0, design["die"][3] / 2]


def rows_swapped(design):
    first, second = design["pins"]["row_data[0]"], design["pins"]["row_data[64]"]
    first[1], second[1] = second[1], first[1]


def egress_in_corner(design):
    for index, name in enumerate(["eg_data[0]", "eg_valid", "eg_ready"]):
        design["pins"][name][1] = 3.0 + index


def broken_chain(design):
    design["nets"]["chain_3_2"] = [("flop_3_2", "SI")]


def unbalanced_chains(design):
    # chain 7 takes chain 6's last flop
    design["nets"]["chain_6_out"] = [("flop_6_1", "QN"), ("PIN", "scan_out[6]")]
    design["nets"]["chain_6_2"] = [("flop_7_2", "QN"), ("flop_6_2", "SI")]
    design["nets"]["chain_7_out"] = [("flop_6_2", "QN"), ("PIN", "scan_out[7]")]


def reset_stage_ends_chain(design):
    design["nets"]["rst_n"] = [("PIN", "rst_n"), ("flop_0_2", "D")]


def plain_flop_left(design):
    design["cells"]["flop_5_1"][0] = "DFFHQNx1_ASAP7_75t_R"
    del design["nets"]["chain_5_1"]
    design["nets"]["chain_5_2"] = [("flop_5_0", "QN"), ("flop_5_2", "SI")]
    design["nets"]["scan_en"] = [c for c in design["nets"]["scan_en"] if c[0] != "flop_5_1"]


def signal_pin_on_m8(design):
    design["pins"]["eg_valid"][0] = "M8"


CASES = {
    "reference": ("pass", None),
    "square_die": ("die_aspect", square_die),
    "tall_die": ("die_aspect", tall_die),
    "oversized_core": ("utilization", oversized_core),
    "missing_halo": ("halos", missing_halo),
    "mirrored_about_x": ("macro_orientation", mirrored_about_x),
    "narrow_channel": ("macro_channels", narrow_channel),
    "macro_outside_core": ("macros_in_core", macro_outside_core),
    "row_pin_on_left": ("pin_sides", row_pin_on_left),
    "rows_swapped": ("ingress_order", rows_swapped),
    "egress_in_corner": ("egress_centre", egress_in_corner),
    "broken_chain": ("scan_chains", broken_chain),
    "unbalanced_chains": ("scan_chains", unbalanced_chains),
    "reset_stage_ends_chain": ("scan_chains", reset_stage_ends_chain),
    "plain_flop_left": ("scan_chains", plain_flop_left),
    "signal_pin_on_m8": ("routing_layers", signal_pin_on_m8),
    "signal_layers_to_m8": ("routing_layers", None),
    "cut_short": ("unreadable", None),
}


def main():
    reference = base()
    for name, (expected, fault) in CASES.items():
        folder = HERE / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir()
        design = copy.deepcopy(reference)
        if fault:
            fault(design)
        write_def(design, folder / "placed.def")
        write_netlist(design, folder / "netlist.v")
        (folder / "expected").write_text(expected + "\n")
    placed = HERE / "cut_short" / "placed.def"
    text = placed.read_text()
    placed.write_text(text[:text.index("NETS ")])
    (HERE / "signal_layers_to_m8" / "settings.mk").write_text(
        "CORE_UTILIZATION := 50\nSIGNAL_LAYERS := M2-M8\nCLOCK_LAYERS := M4-M7\nPIN_LAYERS := M5 M7\nSCAN_CHAINS := 8\n")


if __name__ == "__main__":
    main()
