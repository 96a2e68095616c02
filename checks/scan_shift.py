#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8
BALANCE = 0.10
# bits seen at every chain's output beyond the longest chain
OBSERVED_BITS = 96
WALK_BITS = 16

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def read_models(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
                for name in re.findall(r"\w+", names):
                    pins[name] = kind
            directions[match.group(1)] = pins
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        head, _, tail = text[1:].partition(" ")
        return head + tail.strip()
    return re.sub(r"\s+", "", text)


def split_expression(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [net_name(part) for part in text.strip("{}").split(",") if part.strip()]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")
        body = modules[0][1]

        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.ports = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("", "wire"):
                continue
            if word in ("input", "output", "inout"):
                self.declare(statement)
            elif word == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                lefts, rights = split_expression(left), split_expression(right)
                if len(lefts) != len(rights):
                    raise CheckError(f"{path}: unsupported assignment '{statement[:80]}'")
                # a tied net stays apart, or every net tied to one value would be joined
                for a, b in zip(lefts, rights):
                    if not re.match(r"\d+'", b):
                        self.union(a, b)
            else:
                self.instance(statement, path)

    def declare(self, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        for name in re.findall(r"\\\S+|\w+", match.group(4)):
            name = net_name(name)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                self.ports[name] += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                self.ports[name].append(name)

    def instance(self, statement, path):
        match = re.match(r"(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:80]}'")
        master, name = match.group(1), net_name(match.group(2))
        self.cells[name] = master
        self.pins[name] = {pin: split_expression(expression)
                           for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


def loads_of_nets(netlist, directions):
    loads = defaultdict(list)
    for name, master in netlist.cells.items():
        pins = directions.get(master)
        if pins is None:
            raise CheckError(f"no model for cell {master} ({name})")
        for pin, nets in netlist.pins[name].items():
            kind = pins.get(pin)
            if kind is None:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            if kind == "output":
                continue
            for net in nets:
                if not re.match(r"\d+'", net):
                    loads[netlist.find(net)].append((name, pin))
    return loads


def trace_chains(netlist, loads):
    scan_inputs = netlist.ports.get("scan_in", [])
    scan_outputs = {netlist.find(bit): index for index, bit in enumerate(netlist.ports.get("scan_out", []))}
    flops = {name for name, master in netlist.cells.items() if FLOP.match(master)}
    problems = []

    # SI pins and scan outputs reached through buffers and inverters
    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                stops.append(("out", scan_outputs[net], inverted))
            for cell, pin in loads.get(net, []):
                master = netlist.cells[cell]
                if cell in flops and pin == "SI":
                    stops.append(("flop", cell, inverted))
                elif REPEATER.match(master) and pin == "A":
                    output = netlist.pins[cell].get("Y", [])
                    if output:
                        pending.append((netlist.find(output[0]), inverted ^ bool(INVERTER.match(master))))
                elif cell.startswith("scan_out_gate_") and master.startswith("AND2") and pin == "A":
                    # the gate that holds scan_out low in function
                    output = netlist.pins[cell].get("Y", [])
                    if output:
                        pending.append((netlist.find(output[0]), inverted))
        return stops

    chains = []
    chained = {}
    for index, port in enumerate(scan_inputs):
        order, parity, end = [], 0, None
        net = netlist.find(port)
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = f"after {order[-1]}" if order else f"at {port}"
                problems.append(f"chain {index} {'forks' if stops else 'is broken'} {where}"
                                f" ({len(order)} flops traced)")
                break
            kind, target, inverted = stops[0]
            parity ^= inverted
            if kind == "out":
                end = target
                break
            if target in chained:
                problems.append(f"chain {index} runs into {target}, already in chain {chained[target]}")
                break
            chained[target] = index
            order.append(target)
            pins = netlist.pins[target]
            output = pins.get("QN") or pins.get("Q")
            if not output:
                problems.append(f"chain {index}: {target} drives nothing")
                break
            parity ^= "QN" in pins
            net = netlist.find(output[0])
        if end is not None and end != index:
            problems.append(f"chain {index} ends at scan_out[{end}]")
        chains.append({"index": index, "flops": order, "parity": parity,
                       "complete": end == index})

    unchained = sorted(flops - set(chained))
    if unchained:
        problems.append(f"{len(unchained)} of {len(flops)} flops are in no chain, first {unchained[0]}"
                        f" ({netlist.cells[unchained[0]]})")
    return chains, len(flops), problems


def make_patterns(cycles, seed):
    rows = [[0] * CHAINS for _ in range(cycles)]
    generator = random.Random(seed)
    for chain in range(CHAINS):
        for t in range(cycles):
            if t < WALK_BITS:
                bit = int(t == chain)
            elif t < 2 * WALK_BITS:
                bit = int(t - WALK_BITS != chain + 4)
            else:
                bit = generator.getrandbits(1)
            rows[t][chain] = bit
    return rows


def simulate(args, work, cycles, patterns):
    pattern_file = (work / "patterns.mem").resolve()
    pattern_file.write_text("".join("".join(str(row[c]) for c in reversed(range(CHAINS))) + "\n"
                                    for row in patterns))
    sources = work / "sources.f"
    sources.write_text(f"{args.netlist.resolve()}\n{Path(args.harness).resolve()}\n")
    command = args.simulator.format(sources=sources, top="scan_shift_tb",
                                    plusargs=f"+patterns={pattern_file} +cycles={cycles}")
    log = work / "simulation.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed its {args.timeout} s limit, see {log}")
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"simulator exited with {result.returncode}, see {log}\n{tail}")
    samples = {int(t): bits for t, bits in re.findall(r"^shift (\d+) ([01xzXZ]{8})$", text, re.M)}
    if f"scan_shift done {cycles}" not in text or sorted(samples) != list(range(cycles)):
        raise CheckError(f"simulation output incomplete ({len(samples)} of {cycles} samples), see {log}")
    return [samples[t] for t in range(cycles)]


# the first known bit gives the chain's length and polarity, and every later bit must follow
def judge_simulation(chain, samples, patterns):
    index = chain["index"]
    outputs = [samples[t][CHAINS - 1 - index].lower() for t in range(len(samples))]
    known = [t for t, bit in enumerate(outputs) if bit in "01"]
    if not known:
        return None, None, "scan_out never known"
    delay = known[0]
    parity = int(outputs[delay]) ^ patterns[0][index]
    for t in range(delay, len(outputs)):
        expected = patterns[t - delay][index] ^ parity
        if outputs[t] != str(expected):
            return delay, parity, f"bit {t - delay} of the pattern comes out as {outputs[t]} in cycle {t}"
    if len(outputs) - delay < OBSERVED_BITS:
        return delay, parity, f"only {len(outputs) - delay} bits reached scan_out"
    return delay, parity, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", type=Path)
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--layout-dir", type=Path, default=Path("build/layout"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--harness", default=str(Path(__file__).with_name("scan_shift_tb.sv")))
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.netlist is None:
        args.netlist = args.layout_dir / ("3_place.v" if args.placed else "final.v")

    start = time.monotonic()
    failures = []
    try:
        if not args.netlist.is_file():
            raise CheckError(f"no netlist {args.netlist}")
        directions = read_models(args.models)
        netlist = Netlist(args.netlist)
        loads = loads_of_nets(netlist, directions)
        chains, flop_count, failures = trace_chains(netlist, loads)
        print(f"scan: {args.netlist}, {flop_count} flops, {len(chains)} scan inputs")

        if len(chains) != CHAINS:
            failures.append(f"{len(chains)} chains, {CHAINS} expected")
        lengths = [len(chain["flops"]) for chain in chains if chain["complete"]]
        if lengths and len(lengths) == len(chains):
            spread = (max(lengths) - min(lengths)) / max(lengths)
            if spread > BALANCE:
                failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%"
                                f" of the longest, more than {100 * BALANCE:.0f}%")

        if chains:
            args.work.mkdir(parents=True, exist_ok=True)
            longest = max(len(chain["flops"]) for chain in chains)
            cycles = longest + 2 * WALK_BITS + OBSERVED_BITS
            patterns = make_patterns(cycles, args.seed)
            samples = simulate(args, args.work, cycles, patterns)
            for chain in chains:
                delay, parity, problem = judge_simulation(chain, samples, patterns)
                traced = len(chain["flops"])
                shown = "none" if delay is None else f"{delay} ({'inverting' if parity else 'true'})"
                print(f"chain {chain['index']}: traced {traced} flops "
                      f"({'inverting' if chain['parity'] else 'true'}), simulated {shown}")
                if problem:
                    failures.append(f"chain {chain['index']}: {problem}")
                elif delay != traced or parity != chain["parity"]:
                    failures.append(f"chain {chain['index']}: simulated length or polarity differs from the trace")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL scan: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan ({time.monotonic() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
