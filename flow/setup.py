#!/usr/bin/env python3
"""Builds the ASAP7 platform without SLVT from the installed kit."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
FLAVOURS = {"RVT": "R", "LVT": "L"}
CORNERS = ("SS", "TT", "FF")
LIBRARY_PARTS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
MACROS = ("fakeram_256x64",)
TECH_LEF = "asap7_tech_1x_201209.lef"


def fail(message):
    sys.exit(f"setup: {message}")


def kit_file(*parts):
    path = KIT.joinpath(*parts)
    if not path.exists():
        fail(f"{path} is missing from the installed kit")
    return path


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def cell_names(path):
    text = path.read_bytes()
    if path.suffix == ".lib":
        return set(re.findall(rb"^\s*cell\s*\(\s*\"?(\w+)", text, re.M))
    if path.suffix == ".lef":
        return set(re.findall(rb"^\s*MACRO\s+(\w+)", text, re.M))
    return set(re.findall(rb"\w+_ASAP7_75t_[A-Z]+", text))


def check_flavour(path, tag):
    # every standard cell of a view must carry the flavour's suffix
    names = cell_names(path)
    if not names:
        fail(f"{path} holds no cell")
    foreign = sorted(name.decode() for name in names if not name.endswith(b"_ASAP7_75t_" + tag.encode()))
    if foreign:
        fail(f"{path} holds cells of another flavour: {', '.join(foreign[:5])}")
    return {name.decode() for name in names}


def build(out):
    if out.exists():
        shutil.rmtree(out)
    lefs, gds, libs = [], [], {corner: [] for corner in CORNERS}

    # technology and cell views
    lefs.append(copy(kit_file("lef", TECH_LEF), out / "lef" / TECH_LEF))
    lef_cells, lib_cells = set(), set()
    for flavour, tag in FLAVOURS.items():
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        lef_cells |= check_flavour(copy(kit_file("lef", name), out / "lef" / name), tag)
        lefs.append(out / "lef" / name)
        name = f"asap7sc7p5t_28_{tag}_220121a.gds"
        check_flavour(copy(kit_file("gds", name), out / "gds" / name), tag)
        gds.append(out / "gds" / name)

    # liberty by corner, rvt first
    for corner in CORNERS:
        for flavour, tag in FLAVOURS.items():
            for part, stamp in LIBRARY_PARTS:
                stem = f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{stamp}"
                source = KIT / "lib" / "NLDM" / f"{stem}.lib"
                source = source if source.exists() else kit_file("lib", "NLDM", f"{stem}.lib.gz")
                target = copy(source.resolve(), out / "lib" / corner / f"{stem}.lib")
                lib_cells |= check_flavour(target, tag)
                libs[corner].append(target)

    # every corner has the same cells, and each has a footprint
    for corner in CORNERS:
        if {name for path in libs[corner] for name in cell_names(path)} != {name.encode() for name in lib_cells}:
            fail(f"the {corner} libraries hold other cells than the rest")
    unplaced = sorted(lib_cells - lef_cells)
    if unplaced:
        fail(f"cells without a LEF view: {', '.join(unplaced[:5])}")

    # sram views; the kit draws no layout and ships a typical timing view only
    macro_lefs, macro_libs, macro_models = [], [], []
    for macro in MACROS:
        macro_lefs.append(copy(kit_file("lef", f"{macro}.lef"), out / "macro" / f"{macro}.lef"))
        macro_libs.append(copy(kit_file("lib", "NLDM", f"{macro}.lib"), out / "macro" / f"{macro}.lib"))
        macro_models.append(copy(kit_file("verilog", f"{macro}.v"), out / "macro" / f"{macro}.v"))

    # parasitics
    set_rc = copy(kit_file("setRC.tcl"), out / "rc" / "setRC.tcl")
    rcx_rules = copy(kit_file("rcx_patterns.rules"), out / "rc" / "rcx_patterns.rules")

    # klayout technology, pointed at this platform's LEF views
    layers = copy(kit_file("KLayout", "asap7.lyp"), out / "klayout" / "asap7.lyp")
    technology = kit_file("KLayout", "asap7.lyt").read_text()
    listed = "".join(f"<lef-files>{path}</lef-files>" for path in lefs + macro_lefs)
    technology, count = re.subn(r"<lef-files>.*?</lef-files>", listed, technology, count=1)
    if count != 1:
        fail("the kit's asap7.lyt names no LEF file")
    technology = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{out / 'klayout'}</base-path>", technology)
    lyt = out / "klayout" / "asap7.lyt"
    lyt.write_text(technology)

    # manifests for make and tcl
    views = {
        "TECH_LEF": [lefs[0]],
        "CELL_LEFS": lefs[1:],
        "MACRO_LEFS": macro_lefs,
        "CELL_GDS": gds,
        "MACRO_GDS": [],
        "MACRO_MODELS": macro_models,
        **{f"LIBS_{corner}": libs[corner] for corner in CORNERS},
        "MACRO_LIBS": macro_libs,
        "SET_RC": [set_rc],
        "RCX_RULES": [rcx_rules],
        "KLAYOUT_TECH": [lyt],
        "KLAYOUT_LAYERS": [layers],
    }
    with open(out / "platform.mk", "w") as manifest:
        manifest.write(f"PLATFORM_DIR := {out}\nPLATFORM_CORNERS := {' '.join(CORNERS)}\n")
        for key, paths in views.items():
            manifest.write(f"PLATFORM_{key} := {' '.join(str(path) for path in paths)}\n")
    with open(out / "platform.tcl", "w") as manifest:
        manifest.write(f"set platform(dir) {{{out}}}\nset platform(corners) {{{' '.join(CORNERS)}}}\n")
        for key, paths in views.items():
            manifest.write(f"set platform({key.lower()}) {{{' '.join(str(path) for path in paths)}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="platform folder to build")
    arguments = parser.parse_args()
    build(arguments.out.resolve())


if __name__ == "__main__":
    main()
