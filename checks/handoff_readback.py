#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
TIMER = ["sta", "-no_splash", "-threads", "4", "-exit"]
WALL_S = 1200

# ports whose Liberty arcs are compared with the block's own timing, inputs then outputs
PROBES = {
    "func": (["row_data[0]", "row_data[1023]", "row_req[0]", "row_req[15]", "row_valid[8]", "eg_ready"],
             ["row_gnt[0]", "row_gnt[15]", "eg_data[0]", "eg_data[63]", "eg_valid"]),
    "shift": (["scan_in[0]", "scan_in[7]", "scan_en", "row_req[0]"],
              ["scan_out[0]", "scan_out[7]", "row_gnt[0]"]),
}
ARC_NAMES = {("in", "max"): "setup", ("in", "min"): "hold",
             ("out", "max"): "clock to output, late", ("out", "min"): "clock to output, early"}

# a Liberty arc may differ from the block's path by 1% or 1 ps, whichever is more
ARC_PERCENT = 1.0
ARC_PS = 1.0

results = []


def judge(item, passed, detail):
    results.append((item, passed, detail))
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def read_manifest(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^PLATFORM_(\w+) := ?(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def run(command, log, env=None, shell=False):
    """Runs a tool session into its log; a time-out or a missing end marker fails the caller."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, shell=shell,
                                    timeout=WALL_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"timed out after {WALL_S} s"
    text = Path(log).read_text(errors="replace")
    if "readback: done" not in text:
        return None, f"ended without its last step (status {status}), see {log}"
    return text, ""


def section(text, start, end):
    match = re.search(rf"^readback: {start}$(.*?)^readback: {end}$", text, re.M | re.S)
    return match.group(1).splitlines() if match else None


def wrapper(netlist, top, path):
    """A module with the block's own ports around one instance of it, for its abstract and timing views."""
    text = Path(netlist).read_text(errors="replace")
    header = re.search(rf"^module {re.escape(top)} \((.*?)\);(.*?)^\s*(?:wire|{re.escape(top)}|[A-Z])", text,
                       re.M | re.S)
    if not header:
        return None
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", header.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        return None
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    lines += [f" {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f" {top} u_{top} ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return ports


def def_masters(path):
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        return None
    masters = Counter(re.findall(r"^\s*- \S+ (\S+)", match.group(2), re.M))
    return masters if sum(masters.values()) == int(match.group(1)) else None


def check_gds(gds, def_file, pins_file, abstract):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        judge("gds top", False, f"{len(tops)} top cells")
        return
    top = tops[0]
    box = top.dbbox()
    die = re.search(r"^# die (\S+) (\S+)$", Path(pins_file).read_text(), re.M)
    size = (float(die.group(1)), float(die.group(2))) if die else None
    judge("gds top", bool(size) and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
          and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
          f"cell {top.name}, {box.width():g} by {box.height():g} um from ({box.left:g}, {box.bottom:g}), die {size}")

    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    masters = def_masters(def_file)
    if masters is None:
        judge("gds cells", False, f"no readable component section in {def_file}")
        return
    differ = sorted(name for name in masters if placed.get(name, 0) != masters[name])
    judge("gds cells", not differ,
          f"{sum(masters.values())} instances of {len(masters)} masters in the DEF, "
          f"{sum(placed[name] for name in masters)} of them in the GDS; differ: {differ[:3] or 'none'}")

    empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).bbox().empty())
    judge("gds black boxes", set(empty) == abstract & set(masters),
          f"cells without layout: {', '.join(empty) or 'none'}; macros without layout in the kit: "
          f"{', '.join(sorted(abstract & set(masters))) or 'none'}")

    labels = Counter()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels[shape.text_string] += 1
    names = {line.split()[2] for line in Path(pins_file).read_text().splitlines() if line and line[0] != "#"}
    judge("gds labels", set(labels) == names,
          f"{sum(labels.values())} labels on {len(labels)} pins, {len(names)} pins in the pin order file, "
          f"unlabelled: {sorted(names - set(labels))[:3] or 'none'}")


def probe_sdc(sdc_text, inputs, outputs, own_derates, path):
    """The hand-off SDC's clock, mode, loads and derates, and a zero budget on each probed port."""
    lines = []
    clock = period = None
    for line in sdc_text.splitlines():
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
        if command in ("set_units", "create_clock", "set_propagated_clock", "set_case_analysis", "set_load"):
            lines.append(line)
        elif command == "set_timing_derate" and (own_derates or "[get_" not in line):
            lines.append(line)
    if clock is None:
        return None
    lines += [f"set_input_delay 0 -clock {clock} [get_ports {{{port}}}]" for port in inputs]
    lines += [f"set_output_delay 0 -clock {clock} [get_ports {{{port}}}]" for port in outputs]
    Path(path).write_text("\n".join(lines) + "\n")
    return period


def arcs(text):
    found = {}
    for port, edge, side, value in re.findall(r"^arc (\S+) (rise|fall) (max|min) (\S+)$", text, re.M):
        found[(port, edge, side)] = None if value == "none" else float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--pin-layers", required=True)
    parser.add_argument("--blocked-layers", required=True)
    parser.add_argument("--layout-command", required=True, help="runs SCRIPT into LOG under the layout tool")
    args = parser.parse_args()

    views = Path(args.views).resolve()
    work = views / "readback"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    top = args.top
    modes = args.modes.split()
    corners = args.corners.split()
    platform = read_manifest(args.platform)

    lef = views / f"{top}.lef"
    netlist = views / f"{top}.v"
    spef = views / f"{top}.spef"
    gds = views / f"{top}.gds"
    pins = views / f"{top}_pins.txt"
    sdcs = {mode: views / f"{top}_{mode}.sdc" for mode in modes}
    libs = {(mode, corner): views / f"{top}_{mode}_{corner}.lib" for mode in modes for corner in corners}
    every = [lef, netlist, spef, gds, pins, *sdcs.values(), *libs.values()]
    missing = [path.name for path in every if not path.is_file() or path.stat().st_size == 0]
    judge("views", not missing, f"{len(every) - len(missing)} of {len(every)} present, missing: {missing or 'none'}")

    # pin order file against the final DEF
    if pins.is_file():
        again = work / "pins_from_def.txt"
        status = subprocess.run([sys.executable, str(HERE.parent / "flow" / "pin_order.py"), "--def", args.def_file,
                                 "--out", str(again)], capture_output=True, text=True).returncode
        judge("pin order", status == 0 and again.read_text() == pins.read_text(),
              f"written again from {args.def_file}: {'equal' if status == 0 and again.read_text() == pins.read_text() else 'differs or failed'}")

    # GDS, as the chip's merge reads it
    if gds.is_file() and pins.is_file():
        abstract = set()
        for path in platform.get("MACRO_LEFS", []):
            abstract.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M))
        for path in platform.get("MACRO_GDS", []):
            layout = db.Layout()
            layout.read(path)
            abstract -= {cell.name for cell in layout.each_cell()}
        check_gds(gds, args.def_file, pins, abstract)

    ports = wrapper(netlist, top, work / "wrapper.v") if netlist.is_file() else None
    judge("netlist ports", ports is not None, f"{len(ports) if ports else 'no'} ports of {top} read from {netlist.name}")

    # abstract and each timing view in the layout tool
    base = {"READBACK_TOP": top, "READBACK_BLOCKED_LAYERS": args.blocked_layers,
            "READBACK_PIN_LAYERS": args.pin_layers, "READBACK_TECH_LEF": platform["TECH_LEF"][0],
            "READBACK_LEF": str(lef), "READBACK_PINS": str(pins), "READBACK_WRAPPER": str(work / "wrapper.v")}
    seen = set()
    for (mode, corner), lib in libs.items():
        if not (lef.is_file() and pins.is_file() and lib.is_file() and ports):
            judge(f"layout {mode} {corner}", False, "not run, a view is missing")
            continue
        log = work / f"layout_{mode}_{corner}.log"
        command = args.layout_command.replace("SCRIPT", str(HERE / "handoff_readback_layout.tcl")).replace("LOG", str(log))
        text, problem = run(command, log, env={**os.environ, **base, "READBACK_LIB": str(lib)}, shell=True)
        if text is None:
            judge(f"layout {mode} {corner}", False, problem)
            continue
        for verdict, item, detail in re.findall(r"^(PASS|FAIL) (\S+): (.*)$", text, re.M):
            name = f"liberty {mode} {corner} pins" if item == "liberty_pins" else f"lef {item}"
            if item == "liberty_pins" or (item, verdict, detail) not in seen:
                seen.add((item, verdict, detail))
                judge(name, verdict == "PASS", detail)

    # constraints against the netlist and parasitics in the timer, each mode and corner
    for mode in modes:
        for corner in corners:
            item = f"sdc {mode} {corner}"
            kit = platform.get(f"LIBS_{corner}", []) + platform.get("MACRO_LIBS", [])
            if not (sdcs[mode].is_file() and netlist.is_file() and spef.is_file() and kit):
                judge(item, False, "not run, a view or the kit's Liberty is missing")
                continue
            log = work / f"sdc_{mode}_{corner}.log"
            env = {**os.environ, "READBACK_ROLE": "constraints", "READBACK_LIBS": " ".join(kit),
                   "READBACK_NETLIST": str(netlist), "READBACK_LINK": top, "READBACK_SDC": str(sdcs[mode]),
                   "READBACK_SPEF": str(spef)}
            text, problem = run(TIMER + [str(HERE / "handoff_readback_timing.tcl")], log, env=env)
            if text is None:
                judge(item, False, problem)
                continue
            others = {name for other in modes if other != mode and sdcs[other].is_file()
                      for name in re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", sdcs[other].read_text(), re.M)}
            judge_constraints(item, text, others)

    # Liberty arcs against the block's own timing of the same paths
    for mode in modes:
        if mode not in PROBES:
            judge(f"arcs {mode}", False, "no probed ports for this mode")
            continue
        inputs, outputs = PROBES[mode]
        if not sdcs[mode].is_file():
            judge(f"arcs {mode}", False, "not run, no SDC")
            continue
        sdc_text = sdcs[mode].read_text()
        period = probe_sdc(sdc_text, inputs, outputs, True, work / f"probe_{mode}_block.sdc")
        probe_sdc(sdc_text, inputs, outputs, False, work / f"probe_{mode}_view.sdc")
        for corner in corners:
            item = f"arcs {mode} {corner}"
            kit = platform.get(f"LIBS_{corner}", []) + platform.get("MACRO_LIBS", [])
            if period is None or not (netlist.is_file() and spef.is_file() and libs[(mode, corner)].is_file() and ports):
                judge(item, False, "not run, a view or the clock is missing")
                continue
            common = {**os.environ, "READBACK_INPUTS": " ".join(inputs), "READBACK_OUTPUTS": " ".join(outputs)}
            block, problem = run(TIMER + [str(HERE / "handoff_readback_timing.tcl")], work / f"arcs_{mode}_{corner}_block.log",
                                 env={**common, "READBACK_ROLE": "block", "READBACK_LIBS": " ".join(kit),
                                      "READBACK_NETLIST": str(netlist), "READBACK_LINK": top,
                                      "READBACK_SDC": str(work / f"probe_{mode}_block.sdc"), "READBACK_SPEF": str(spef)})
            if block is None:
                judge(item, False, f"block: {problem}")
                continue
            view, problem = run(TIMER + [str(HERE / "handoff_readback_timing.tcl")], work / f"arcs_{mode}_{corner}_view.log",
                                env={**common, "READBACK_ROLE": "view", "READBACK_LIBS": str(libs[(mode, corner)]),
                                     "READBACK_NETLIST": str(work / "wrapper.v"), "READBACK_LINK": f"{top}_wrapper",
                                     "READBACK_SDC": str(work / f"probe_{mode}_view.sdc")})
            if view is None:
                judge(item, False, f"view: {problem}")
                continue
            linked = section(view, "arcs", "done") is not None and not re.search(r"^Warning.*wrapper\.v", view, re.M)
            judge_arcs(item, arcs(block), arcs(view), inputs, outputs, period, linked)

    failed = [item for item, passed, _ in results if not passed]
    summary = f"handoff readback: {len(results) - len(failed)} passed, {len(failed)} failed"
    (work / "summary.txt").write_text("\n".join(f"{'PASS' if passed else 'FAIL'} {item}: {detail}"
                                                for item, passed, detail in results) + f"\n{summary}\n")
    print(summary)
    sys.exit(1 if failed else 0)


def judge_constraints(item, text, other_clocks):
    for start, end, what in (("constraints", "parasitics", "constraints read"), ("parasitics", "annotation", "parasitics read")):
        lines = section(text, start, end)
        noted = [line for line in (lines or []) if re.match(r"^(Warning|Error)", line)]
        judge(f"{item} {what.split()[0]}", lines is not None and not noted,
              f"{what} with {len(noted)} warnings{': ' + noted[0] if noted else ''}")

    # a driver without parasitics is allowed only where its net has no load
    text_of = "\n".join(section(text, "annotation", "check_setup") or [])
    counts = re.findall(r"^Found (\d+) (partially )?unannotated drivers", text_of, re.M)
    unannotated = {name: int(loads) for name, loads in re.findall(r"^unannotated (\S+) loads (\d+)$", text_of, re.M)}
    loaded = sorted(name for name, loads in unannotated.items() if loads)
    whole = int(counts[0][0]) if len(counts) == 2 else None
    judge(f"{item} annotation", len(counts) == 2 and whole == len(unannotated) and int(counts[1][0]) == 0 and not loaded,
          f"{whole} unannotated drivers, {len(unannotated) - len(loaded)} of them without a load, "
          f"{int(counts[1][0]) if len(counts) == 2 else '?'} partly annotated{'; with loads: ' + ', '.join(loaded[:3]) if loaded else ''}")

    # the one finding allowed is a missing input delay on the clock port of another mode
    lines = [line for line in (section(text, "check_setup", "slack") or [None]) if line is None or line.strip()]
    findings = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^Warning: There (?:is|are) (\d+) input ports? missing set_input_delay\.$", str(line))
        if match:
            names = [name.strip() for name in lines[index + 1:index + 1 + int(match.group(1))]]
            index += 1 + int(match.group(1))
            findings += [f"{name} has no input delay" for name in names if name not in other_clocks]
            continue
        findings.append(str(line))
        index += 1
    judge(f"{item} check_setup", lines != [None] and not findings,
          f"{len(findings)} findings{': ' + findings[0] if findings else ''} "
          f"(clock ports of other modes need no input delay: {', '.join(sorted(other_clocks)) or 'none'})")

    lines = section(text, "slack", "done") or []
    slacks = [float(value) for value in re.findall(r"^worst slack (?:max |min )?(-?[\d.]+)", "\n".join(lines), re.M)]
    tns = re.search(r"^tns (?:max )?(-?[\d.]+)", "\n".join(lines), re.M)
    judge(f"{item} slack", len(slacks) == 2 and min(slacks) >= 0,
          f"worst setup {slacks[0] if slacks else '?'} ps, worst hold {slacks[1] if len(slacks) > 1 else '?'} ps, "
          f"tns {tns.group(1) if tns else '?'} ps")


def judge_arcs(item, block, view, inputs, outputs, period, linked):
    rows = []
    worst = 0.0
    failed = not linked
    for kind, ports in (("in", inputs), ("out", outputs)):
        for port in ports:
            for edge in ("rise", "fall"):
                for side in ("max", "min"):
                    name = f"{port} {edge} {ARC_NAMES[(kind, side)]}"
                    own, model = block.get((port, edge, side)), view.get((port, edge, side))
                    if own is None or model is None:
                        failed = True
                        rows.append(f"{name}: no path ({own}, {model})")
                        continue

                    # slack against a zero budget: setup and late delays are the period less the slack
                    if side == "max":
                        own, model = period - own, period - model
                    elif kind == "in":
                        own, model = -own, -model
                    limit = max(ARC_PS, abs(own) * ARC_PERCENT / 100)
                    worst = max(worst, abs(model - own))
                    over = abs(model - own) > limit
                    failed |= over
                    rows.append(f"{name}: block {own:.1f} ps, Liberty {model:.1f} ps"
                                + (f", over the {limit:.2f} ps allowed" if over else ""))
    judge(item, not failed, f"{len(rows)} arcs, largest difference {worst:.2f} ps; " + "; ".join(rows))


if __name__ == "__main__":
    main()
