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

ARC_NAMES = {("in", "max"): "setup", ("in", "min"): "hold",
             ("out", "max"): "clock to output, late", ("out", "min"): "clock to output, early"}

# A Liberty arc may be pessimistic against the block's path by 1% or 2 ps,
# whichever is more, and never optimistic.
PESSIMISM_PERCENT = 1.0
PESSIMISM_PS = 2.0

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
    bits = []
    for _, width, name in declarations:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    return bits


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


def sdc_ports(items, bits):
    """Port bits named by a get_ports list, where name[*] stands for a whole bus."""
    found = []
    for item in items.split():
        base = item[:-3] if item.endswith("[*]") else item
        if item in bits:
            found.append(item)
        else:
            found += [bit for bit in bits if bit.startswith(base + "[")]
    return found


def port_roles(sdc_text, bits):
    """Inputs and outputs with a budget, and the clock and case-held ports, of one mode."""
    budgets = {"in": [], "out": []}
    clocks, held = [], []
    for line in sdc_text.splitlines():
        command = line.split(" ", 1)[0]
        match = re.search(r"\[get_ports \{([^}]*)\}\]", line)
        if not match:
            continue
        named = sdc_ports(match.group(1), bits)
        if command == "set_input_delay":
            budgets["in"] += named
        elif command == "set_output_delay":
            budgets["out"] += named
        elif command == "create_clock":
            clocks += named
        elif command == "set_case_analysis":
            held += named
    return ({kind: sorted(set(names), key=bits.index) for kind, names in budgets.items()},
            set(clocks), set(held))


def probe_sdc(sdc_text, budgets, own_derates, path):
    """The hand-off SDC's clock, mode, loads, derates and exceptions, and a zero budget on each port."""
    lines = []
    clock = period = None
    for line in sdc_text.splitlines():
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            clock = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
        if command in ("set_units", "create_clock", "set_propagated_clock", "set_case_analysis", "set_load",
                       "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            lines.append(line)
        elif command == "set_timing_derate" and (own_derates or "[get_" not in line):
            lines.append(line)
    if clock is None:
        return None
    for kind, command in (("in", "set_input_delay"), ("out", "set_output_delay")):
        if budgets[kind]:
            lines.append(f"{command} 0 -clock {clock} [get_ports {{{' '.join(budgets[kind])}}}]")
    Path(path).write_text("\n".join(lines) + "\n")
    return period


def arcs(text):
    found = {}
    for port, edge, side, value in re.findall(r"^arc (\S+) (rise|fall) (max|min) (\S+)$", text, re.M):
        found[(port, edge, side)] = None if value == "none" else float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the abstract, Liberty and pin order")
    parser.add_argument("--built", required=True, help="folder of the netlist, SPEF, SDC and GDS")
    parser.add_argument("--work", required=True)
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
    built = Path(args.built).resolve()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    top = args.top
    modes = args.modes.split()
    corners = args.corners.split()
    platform = read_manifest(args.platform)

    lef = views / f"{top}.lef"
    netlist = built / f"{top}.v"
    spef = built / f"{top}.spef"
    gds = built / f"{top}.gds"
    pins = views / f"{top}_pins.txt"
    sdcs = {mode: built / f"{top}_{mode}.sdc" for mode in modes}
    libs = {(mode, corner): views / f"{top}_{mode}_{corner}.lib" for mode in modes for corner in corners}
    every = [lef, netlist, spef, gds, pins, *sdcs.values(), *libs.values()]
    missing = [path.name for path in every if not path.is_file() or path.stat().st_size == 0]
    judge("views", not missing, f"{len(every) - len(missing)} of {len(every)} present, abstract, Liberty and pin "
          f"order from {views}, the rest from {built}, missing: {missing or 'none'}")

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
    judge("netlist ports", ports is not None, f"{len(ports) if ports else 'no'} port bits of {top} read from {netlist.name}")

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

    # Liberty arcs against the block's own timing of every port with a budget
    clocks = {mode: port_roles(sdcs[mode].read_text(), ports or [])[1] for mode in modes if sdcs[mode].is_file()}
    for mode in modes:
        if not (sdcs[mode].is_file() and ports):
            judge(f"ports {mode}", False, "not run, no SDC or netlist")
            continue
        sdc_text = sdcs[mode].read_text()
        budgets, own_clocks, held = port_roles(sdc_text, ports)
        other_clocks = set().union(*(clocks[other] for other in clocks if other != mode)) - own_clocks - held
        free = [port for port in ports if port not in set(budgets["in"]) | set(budgets["out"]) | own_clocks | held | other_clocks]
        judge(f"ports {mode}", not free and budgets["in"] and budgets["out"],
              f"{len(budgets['in'])} inputs and {len(budgets['out'])} outputs with a budget of {len(ports)} ports; "
              f"clock {' '.join(sorted(own_clocks)) or 'none'}, case-held {' '.join(sorted(held)) or 'none'}, "
              f"other clocks {' '.join(sorted(other_clocks)) or 'none'}, without a budget: {free[:3] or 'none'}")
        period = probe_sdc(sdc_text, budgets, True, work / f"probe_{mode}_block.sdc")
        probe_sdc(sdc_text, budgets, False, work / f"probe_{mode}_view.sdc")
        port_file = work / f"ports_{mode}.txt"
        port_file.write_text("".join(f"{direction} {port}\n" for kind, direction in (("in", "from"), ("out", "to"))
                                     for port in budgets[kind]))
        for corner in corners:
            item = f"arcs {mode} {corner}"
            kit = platform.get(f"LIBS_{corner}", []) + platform.get("MACRO_LIBS", [])
            if period is None or not (netlist.is_file() and spef.is_file() and libs[(mode, corner)].is_file()):
                judge(item, False, "not run, a view or the clock is missing")
                continue
            common = {**os.environ, "READBACK_PORTS": str(port_file)}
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
            judge_arcs(item, arcs(block), arcs(view), budgets, period, linked, work / f"arcs_{mode}_{corner}.txt")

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


def judge_arcs(item, block, view, budgets, period, linked, table):
    """Each arc of the view against the block's path: never optimistic, and pessimistic within the margin."""
    rows = []
    failures = []
    optimism = pessimism = 0.0
    compared = unconstrained = 0
    for kind in ("in", "out"):
        for port in budgets[kind]:
            for edge in ("rise", "fall"):
                for side in ("max", "min"):
                    name = f"{port} {edge} {ARC_NAMES[(kind, side)]}"
                    own, model = block.get((port, edge, side), "missing"), view.get((port, edge, side), "missing")
                    if own is None and model is None:
                        unconstrained += 1
                        rows.append(f"{name}: no path in the block or the view")
                        continue
                    if not isinstance(own, float) or not isinstance(model, float):
                        failures.append(f"{name}: block {own}, Liberty {model}")
                        rows.append(failures[-1])
                        continue

                    # A smaller slack in the view is pessimistic for every kind of arc. Setup and
                    # late delays are the period less the slack, hold the negated slack.
                    compared += 1
                    margin = own - model
                    if side == "max":
                        own, model = period - own, period - model
                    elif kind == "in":
                        own, model = -own, -model
                    limit = max(PESSIMISM_PS, abs(own) * PESSIMISM_PERCENT / 100)
                    optimism = max(optimism, -margin)
                    pessimism = max(pessimism, margin)
                    row = f"{name}: block {own:.3f} ps, Liberty {model:.3f} ps, pessimistic by {margin:.3f} ps"
                    if margin < 0:
                        failures.append(row + ", optimistic")
                    elif margin > limit:
                        failures.append(row + f", over the {limit:.2f} ps allowed")
                    rows.append(row)
    Path(table).write_text("\n".join(rows) + "\n")
    if not linked:
        failures.insert(0, "the view did not link around the wrapper")
    judge(item, not failures and compared > 0,
          f"{compared} arcs compared, {unconstrained} without a path in both, largest optimism {optimism:.3f} ps, "
          f"largest pessimism {pessimism:.3f} ps, {len(failures)} failed{': ' + '; '.join(failures[:3]) if failures else ''} "
          f"(all arcs in {table.name})")


if __name__ == "__main__":
    main()
