#!/usr/bin/env python3
import argparse
import bisect
import glob
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_SLEW_PS = 20.0
ROOT_NET = "clk"


class Unreadable(Exception):
    pass


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# sign-off results

def read_instances(path):
    rows = []
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path} is not a table of instance power")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], *map(float, fields[2:6])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number} is not instance, cell and four powers")
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    return rows


def read_report(path):
    try:
        figures = json.load(open_text(path))["figures"]
        return float(figures["power_mw"]), float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path} has no power_mw or workload_ns figure")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open_text(path) as script:
        for line in script:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path} sets no pin activity")
    return activity


# liberty

def braced(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at + 1]
    raise Unreadable("unbalanced braces in a Liberty group")


def groups(text, kind, name=None):
    head = re.compile(rf"\b{kind}\s*\(\s*{re.escape(name) if name else r'[^)]*'}\s*\)\s*\{{")
    return [braced(text, match.start()) for match in head.finditer(text)]


def numbers(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table_energy(group, slew):
    values = re.search(r"values\s*\(\s*\\?\s*\"([^\"]*)\"", group)
    if not values:
        raise Unreadable("an internal power table has no values")
    energies = numbers(values.group(1))
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group)
    if not index or len(energies) == 1:
        return energies[0]
    slews = numbers(index.group(1))
    at = min(max(bisect.bisect_left(slews, slew), 1), len(slews) - 1)
    share = (slew - slews[at - 1]) / (slews[at] - slews[at - 1])
    return energies[at - 1] + share * (energies[at] - energies[at - 1])


def read_liberty(paths, wanted):
    directions = {}
    clock_power = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            body = braced(text, match.start())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = braced(body, pin.start())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    clock_power[cell] = [internal_energy(group) for group in groups(pin_body, "internal_power")]
            directions[cell] = pins
    missing = sorted(wanted - set(directions))
    if missing:
        raise Unreadable(f"no Liberty view of {', '.join(missing[:5])}")
    return directions, clock_power


def internal_energy(group):
    when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
    energies = []
    for edge in ("rise_power", "fall_power"):
        tables = groups(group, edge)
        energies.append(table_energy(tables[0], CLOCK_SLEW_PS) if tables else 0.0)
    return (when.group(1) if when else "", sum(energies) / 2)


# The condition of each energy is weighed by its chance from the pins' duties, each pin taken
# as independent, which is how the power check itself weighs them.
def chance(expression, duty):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']", expression)

    def term(at):
        if words[at] == "!":
            value, at = term(at + 1)
            return 1 - value, at
        if words[at] == "(":
            value, at = either(at + 1)
            return value, at + 1
        value = duty(words[at])
        at += 1
        while at < len(words) and words[at] == "'":
            value, at = 1 - value, at + 1
        return value, at

    def both(at):
        value, at = term(at)
        while at < len(words) and words[at] in "*&^":
            operator = words[at]
            other, at = term(at + 1)
            value = value * other if operator != "^" else value * (1 - other) + other * (1 - value)
        return value, at

    def either(at):
        value, at = both(at)
        while at < len(words) and words[at] in "+|":
            other, at = both(at + 1)
            value = 1 - (1 - value) * (1 - other)
        return value, at

    return either(0)[0] if words else 1.0


# netlist

def read_netlist(path):
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    with open_text(path) as netlist:
        text = netlist.read()
    module = text.find("module ")
    if module < 0:
        raise Unreadable(f"{path} holds no module")
    for chunk in text[module:].split(";")[1:]:
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3))}
    if not cells:
        raise Unreadable(f"{path} holds no instance")
    return cells, pins


def clock_gates(cells, pins, directions, flops):
    driver = {}
    for name, cell in cells.items():
        for pin, net in pins[name].items():
            if directions.get(cell, {}).get(pin) == "output":
                driver[net] = (name, cell)
    gate_of = {}
    for flop in flops:
        net = pins[flop].get("CLK")
        for _ in range(64):
            if net is None or net == ROOT_NET or net not in driver:
                gate_of[flop] = None
                break
            name, cell = driver[net]
            if cell.startswith("ICG"):
                gate_of[flop] = name
                break
            # the clock mux is the root of the tree
            if cell.startswith("AO22"):
                gate_of[flop] = None
                break
            inputs = [pin for pin in pins[name] if directions[cell].get(pin) == "input"]
            if len(inputs) != 1:
                raise Unreadable(f"the clock of {flop} passes {name} ({cell}), which is neither buffer nor gate")
            net = pins[name][inputs[0]]
        else:
            raise Unreadable(f"the clock of {flop} was not traced to its root")
    return gate_of


# classes

UNIT_PATTERNS = [
    (r"^(clkbuf_|port_clock_buffer_|port_clock_trim_|sram_clock_buffer_|sram_clock_trim_|u_clock_mux\.)", "clock tree"),
    (r"^(rebuffer|load_slew)\d+$", "repair buffers"),
    (r"^hold\d+$", "hold cells"),
    (r"^port_buffer_\d+$", "port buffers"),
    (r"^spare_\d+_[a-z0-9]+$", "spare cells"),
    (r"^g_bank\[\d+\]\.u_sram\.", "banks"),
    (r"^(u_alloc|u_queues|u_egress|u_config|u_xbar|u_row_capture|u_reset_sync)\.", None),
    (r"^eco_(u_[a-z_]+?)__\d+_$", None),
    (r"^(_\d+_|slice_q\[\d+\]\S*|remap\d+|scan_out_gate_\d+|eco__\d+_)$", "top level"),
]


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return unit or match.group(1)
    return None


def is_fill(cell):
    return cell.startswith(("FILLER", "TAPCELL", "DECAP"))


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def breakdown(rows, activity, clock_power, macro_clock):
    by_group = defaultdict(float)
    by_unit = defaultdict(float)
    flop_clock = {}
    for name, cell, internal, switching, leakage, total in rows:
        if is_fill(cell):
            if total:
                raise Unreadable(f"fill or tap cell {name} draws {total:g} W")
            continue
        unit = unit_of(name)
        if unit is None:
            raise Unreadable(f"instance {name} ({cell}) belongs to no unit")
        by_unit[unit] += total
        if cell in macro_clock:
            density = pin_density(activity, name, "clk")
            clock = min(internal, macro_clock[cell] * density)
            by_group["SRAM clock pins"] += clock
            by_group["SRAM data pins"] += internal - clock + switching
            by_group["SRAM leakage"] += leakage
        elif cell.startswith("ICG") or unit == "clock tree":
            by_group["clock network"] += total
        elif is_flop(cell):
            if cell not in clock_power:
                raise Unreadable(f"{cell} has no clock pin energy in the Liberty views")
            density = pin_density(activity, name, "CLK")
            energy = sum(weight * chance(when, lambda pin: pin_duty(activity, name, pin))
                         for when, weight in clock_power[cell])
            clock = min(internal, energy * 1e-15 * density)
            flop_clock[name] = clock
            by_group["clock network"] += clock
            by_group["registers"] += total - clock
        elif unit == "hold cells":
            by_group["hold cells"] += total
        elif unit == "port buffers":
            by_group["port buffers"] += total
        elif cell.startswith("fakeram"):
            raise Unreadable(f"macro {name} has no clock pin energy")
        else:
            by_group["combinational logic"] += total
    return by_group, by_unit, flop_clock


def pin_density(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Unreadable(f"no activity for {key}")
    return activity[key][0]


def pin_duty(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Unreadable(f"no activity for {key}, which an energy condition reads")
    return activity[key][1]


# workload simulation

ENABLES = {
    "u_queues.link_mem": (12, lambda s, k: s.bit("u_queues.tail_bank", k)),
    "u_queues.control_mem": (12, lambda s, k: s.bit("u_queues.link_bank", k)),
    "u_queues.head": (16, lambda s, k: s.bit("u_queues.head_sel", k)
                      or (s.bit("u_queues.advance", 0) and s.bit("u_queues.advance_sel", k))),
    "u_queues.tail": (16, lambda s, k: s.bit("u_queues.linked_sel", k)),
    "u_queues.length": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_queues.linked_sel", k)
                        or s.bit("u_queues.choose_sel", k)),
    "u_queues.free": (12, lambda s, k: s.bit("rst", 0) or (s.bit("u_queues.gnt_valid", 0) and s.bit("u_queues.gnt_bank_sel", k))
                      or s.bit("u_queues.drop_bank", k)
                      or (s.bit("u_queues.release_valid", 0) and s.bit("u_queues.release_bank_sel", k))),
    "u_alloc.recent": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_alloc.gnt_sel", k) or s.field("u_alloc.recent", k, 3)),
    "u_alloc.higher_q": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_alloc.grant_now", 0)),
    "u_alloc.write_busy": (12, lambda s, k: s.bit("rst", 0) or (s.bit("u_alloc.grant_now", 0) and s.bit("u_alloc.bank_pick", k))
                           or s.field("u_alloc.write_busy", k, 3)),
    "u_alloc.read_busy": (12, lambda s, k: s.bit("rst", 0) or (s.bit("u_alloc.read_choice", 0) and s.bit("u_alloc.read_bank", k))
                          or s.field("u_alloc.read_busy", k, 4)),
    "u_xbar.writer": (12, lambda s, k: s.bit("u_xbar.held_bank_sel", k)),
    "u_xbar.write_slot": (12, lambda s, k: s.bit("u_xbar.held_bank_sel", k)),
    "u_xbar.writing": (12, lambda s, k: s.bit("rst", 0) or s.bit("u_xbar.held_bank_sel", k) or s.bit("u_xbar.writing", k)),
    "u_xbar.write_beat": (12, lambda s, k: s.bit("rst", 0) or s.bit("u_xbar.held_bank_sel", k) or s.bit("u_xbar.writing", k)),
    "u_egress.higher_q": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.choose", 0)),
    "u_egress.gap": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.choose", 0) or s.field("u_egress.gap", 0, 3)),
    "u_egress.seq_valid": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.lead_valid", 9) or s.bit("u_egress.seq_valid", 0)),
    "u_egress.seq_beat": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.lead_valid", 9) or s.bit("u_egress.seq_valid", 0)),
    "u_egress.seq_bank_sel": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.lead_valid", 9) or s.bit("u_egress.seq_valid", 0)),
    "u_egress.seq_slot": (1, lambda s, k: s.bit("u_egress.lead_valid", 9)),
    "u_egress.seq_control": (1, lambda s, k: s.bit("u_egress.lead_valid", 9)),
    "u_egress.seq_row": (1, lambda s, k: s.bit("u_egress.lead_valid", 9)),
    "u_egress.fifo_tail": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.fifo_write", 0)),
    "u_egress.fifo_head": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.pop", 0)),
    "u_egress.eg_data": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.pop", 0)),
    "u_egress.eg_valid": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_egress.pop", 0) or s.bit("eg_ready", 0)),
    "u_config.count": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_config.gnt_sel", k) or s.bit("u_config.choose_sel", k)
                       or s.bit("u_config.dropped_sel", k)),
    "u_config.cap": (1, lambda s, k: s.bit("rst", 0) or s.bit("u_config.set_every_cap", 0) or s.bit("u_config.set_cap", 0)),
    "u_config.reply_counts": (1, lambda s, k: s.bit("u_config.command", 0)),
    "u_config.reply_dropped": (1, lambda s, k: s.bit("u_config.command", 0)),
    "u_config.reply_cap": (1, lambda s, k: s.bit("u_config.command", 0)),
    "u_config.reply_count": (1, lambda s, k: s.bit("u_config.command", 0)),
    "u_row_capture.expect_beats": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_row_capture.gnt_sel", k)
                                   or s.field("u_row_capture.expect_beats", k, 4)),
    "u_row_capture.cell_ok": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_row_capture.captured", k)),
    "u_row_capture.cell_control": (16, lambda s, k: s.bit("rst", 0) or s.bit("u_row_capture.captured", k)),
}
ENABLES["u_queues.free_count"] = ENABLES["u_queues.free"]
ENABLES["u_egress.eg_start"] = ENABLES["u_egress.eg_end"] = ENABLES["u_egress.eg_class"] = ENABLES["u_egress.eg_data"]


class Sample:
    def __init__(self, values):
        self.values = values

    def vector(self, signal):
        if signal not in self.values:
            raise Unreadable(f"the simulation has no signal {signal}")
        return self.values[signal]

    def bit(self, signal, index):
        vector = self.vector(signal)
        return vector[len(vector) - 1 - index] == "1"

    def field(self, signal, index, width):
        vector = self.vector(signal)
        end = len(vector) - index * width
        return "1" in vector[end - width:end]


def read_cycles(path, top):
    ids = defaultdict(list)
    scope = []
    clock = None
    scale = ""
    with open_text(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name.startswith(top + "."):
                    local = name[len(top) + 1:]
                    ids[words[3]].append(local)
                    if local == "clk":
                        clock = words[3]
            elif words[0] == "$timescale":
                scale = " ".join(words[1:]).replace("$end", "").strip()
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            raise Unreadable(f"{path} has no {top}.clk")
        picoseconds = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}.get(scale.replace(" ", ""))
        if picoseconds is None:
            raise Unreadable(f"{path} has an unknown time scale {scale}")
        values, settled, cycles, now = {}, {}, [], 0
        for line in dump:
            if line[0] == "#":
                now = int(line[1:])
                settled = dict(values)
                continue
            if line[0] in "br":
                value, code = line[1:].split()
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code == clock and value == "1" and settled.get(clock) == "0":
                cycles.append((now * picoseconds, Sample({name: settled.get(key, "x") for key, names in ids.items()
                                                           for name in names})))
            values[code] = value
    if not cycles:
        raise Unreadable(f"{path} shows no rising edge of {top}.clk")
    return cycles


def duties(cycles, gate_of, flops_by_group, flop_clock):
    table = []
    for group, flops in sorted(flops_by_group.items()):
        if any(gate_of[flop] for flop in flops):
            continue
        changed = sum(1 for before, after in zip(cycles, cycles[1:])
                      if group in before[1].values and before[1].values[group] != after[1].values[group])
        change_share = changed / (len(cycles) - 1) if group in cycles[0][1].values else None
        if group in ENABLES:
            units, enable = ENABLES[group]
            on = [sum(1 for _, sample in cycles if enable(sample, k)) for k in range(units)]
            duty = sum(on) / (units * len(cycles))
            source = "load enable or reset"
        else:
            duty, source = 1.0, "every cycle"
        table.append((group, len(flops), duty, change_share, source, sum(flop_clock[flop] for flop in flops)))
    return table


def bank_activity(cycles, from_ns, to_ns):
    inside = [sample for time, sample in cycles if from_ns < time <= to_ns]
    if not inside:
        raise Unreadable(f"no cycle between {from_ns} and {to_ns} ns")
    width = len(inside[0].vector("u_xbar.sram_ce"))
    busy = sum(sample.vector("u_xbar.sram_ce").count("1") for sample in inside)
    return busy, width * len(inside), len(inside)


# report

def print_table(title, rows, total):
    print(f"\n{title}")
    print(f"{'':34}{'mW':>10}{'share':>9}")
    for name, watts in rows:
        print(f"{name:34}{watts * 1e3:10.3f}{watts / total * 100:8.1f}%")
    print(f"{'total':34}{total * 1e3:10.3f}{100:8.1f}%")


def main():
    parser = argparse.ArgumentParser(description="release power by group and by unit, from a sign-off run's power check")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="the Liberty views of the power check's corner")
    parser.add_argument("--netlist", required=True, help="the final netlist, for the flops behind clock gates")
    parser.add_argument("--vcd", help="the workload's RTL simulation, for enable duties and bank activity")
    parser.add_argument("--top", default="oqb_tb.dut", help="the design's instance in the simulation")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="a window of the simulation for bank activity")
    parser.add_argument("--qualify", type=float, default=0.25, help="highest enable duty of a group worth a gate")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        rows = read_instances(run / "power" / "instances.tsv")
        power_mw, workload_ns = read_report(run / "report.json")
        activity = read_activity(run / "activity" / "activity.tcl")
        liberty = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
        liberty += sorted(glob.glob(str(run / "power" / "macro*.lib")))
        if not liberty:
            raise Unreadable("no Liberty file matches")
        cells, pins = read_netlist(args.netlist)
        used = {cell for cell in cells.values()} | {row[1] for row in rows}
        directions, clock_power = read_liberty(liberty, {cell for cell in used if not is_fill(cell)})
        macros = {cell for cell in used if cell.startswith("fakeram")}
        macro_clock = {}
        for cell in macros:
            energies = clock_power.get(cell)
            if not energies:
                raise Unreadable(f"{cell} has no clock pin energy")
            macro_clock[cell] = sum(energy for _, energy in energies) * 1e-12

        by_group, by_unit, flop_clock = breakdown(rows, activity, clock_power, macro_clock)
        cell_total = sum(row[5] for row in rows)
        allowance = power_mw * 1e-3 - cell_total
        macro_count = sum(1 for row in rows if row[1] in macros)
        if allowance < -1e-9:
            raise Unreadable(f"power_mw {power_mw:.3f} is below the instances' sum {cell_total * 1e3:.3f}")
        by_group["SRAM allowance"] = allowance
        by_unit["SRAM allowance"] = allowance

        flops = [name for name, cell in cells.items() if is_flop(cell)]
        missing = [name for name in flops if name not in flop_clock]
        if missing:
            raise Unreadable(f"flop {missing[0]} of the netlist is not in the power table")
        gate_of = clock_gates(cells, pins, directions, flops)
    except Unreadable as error:
        fail(error)

    total = power_mw * 1e-3
    print(f"run {run}: power_mw {power_mw:.3f} over {workload_ns:.3f} ns, {len(rows)} instances, "
          f"SRAM allowance {allowance * 1e3:.3f} mW on {macro_count} macros")
    group_order = ["clock network", "registers", "combinational logic", "hold cells", "port buffers",
                   "SRAM clock pins", "SRAM data pins", "SRAM leakage", "SRAM allowance"]
    print_table("by group", [(group, by_group.get(group, 0.0)) for group in group_order], total)
    print_table("by unit", sorted(by_unit.items(), key=lambda item: -item[1]), total)

    flops_by_group = defaultdict(list)
    for name in flops:
        flops_by_group[register_group(name)].append(name)
    gated = [name for name in flops if gate_of[name]]
    clock_gated = sum(flop_clock[name] for name in gated)
    clock_free = sum(flop_clock[name] for name in flops if not gate_of[name])
    print(f"\nflops: {len(flops)}, {len(gated)} behind {len({gate_of[name] for name in gated})} clock gates, "
          f"{len(flops) - len(gated)} clocked every cycle")
    print(f"flop clock pins (from Liberty energy at {CLOCK_SLEW_PS:g} ps and each pin's edges): "
          f"{(clock_gated + clock_free) * 1e3:.3f} mW, {clock_gated * 1e3:.3f} behind gates, "
          f"{clock_free * 1e3:.3f} clocked every cycle")
    print("\ngated register groups")
    for group, names in sorted(flops_by_group.items()):
        behind = {gate_of[name] for name in names if gate_of[name]}
        if behind:
            print(f"  {group:34}{len(names):6} flops, {len(behind)} gates")

    if args.vcd:
        try:
            cycles = read_cycles(args.vcd, args.top)
            table = duties(cycles, gate_of, flops_by_group, flop_clock)
            busy, bank_cycles, _ = bank_activity(cycles, 0.0, float("inf"))
            window = bank_activity(cycles, *args.window) if args.window else None
        except Unreadable as error:
            fail(error)
        print(f"\nungated register groups over {len(cycles)} cycles (duty: share of cycles with the enable on, "
              f"mean over its gates; changes: share of cycles in which a flop of the group changes)")
        print(f"  {'group':34}{'flops':>6}{'duty':>8}{'changes':>9}{'clock mW':>10}  enable")
        for group, count_flops, duty, change_share, source, clock in sorted(table, key=lambda row: -row[1]):
            changes = f"{change_share * 100:7.1f}%" if change_share is not None else "    n/a"
            mark = "  gate" if count_flops >= 16 and duty <= args.qualify else ""
            print(f"  {group:34}{count_flops:6}{duty * 100:7.1f}%{changes:>9}{clock * 1e3:10.3f}  {source}{mark}")
        qualifying = [row for row in table if row[1] >= 16 and row[2] <= args.qualify]
        print(f"groups of 16 flops or more with a duty of at most {args.qualify * 100:.0f}%: {len(qualifying)}, "
              f"{sum(row[1] for row in qualifying)} flops, {sum(row[5] for row in qualifying) * 1e3:.3f} mW of clock pins")
        print(f"\nbank activity over the run: {busy} of {bank_cycles} bank-cycles ({busy / bank_cycles * 100:.1f}%)")
        if window:
            busy, bank_cycles, count = window
            print(f"bank activity from {args.window[0]:g} to {args.window[1]:g} ns: {busy} of {bank_cycles} bank-cycles "
                  f"over {count} cycles ({busy / bank_cycles * 100:.1f}%, {busy / count:.2f} banks a cycle)")


if __name__ == "__main__":
    main()
