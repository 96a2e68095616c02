#!/usr/bin/env python3
"""Registers that the patched RTL changes, and the logic that feeds them.

Compares release 1.0's routed netlist with the resynthesized patched RTL by
simulating both on the same random register states and inputs. A register
whose D pin differs has changed. Its D-pin cone is then taken from the new
netlist, walking back only until a net that release 1.0 already has (same
value in every pattern), so that existing logic is reused and not copied.
"""

import argparse
import fnmatch
import glob
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

PATTERNS = 4096

# sequential and physical cells are not evaluated
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_liberty(paths):
    """cell -> {output pin: function}, and the cells' input pins"""
    functions = {}
    inputs = {}
    cell = pin = direction = None
    for path in paths:
        for line in open(path):
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                inputs.setdefault(cell, [])
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                if match.group(1) == "input":
                    inputs[cell].append(pin)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions, inputs


def compile_function(text, mask):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    body = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", expression)
    return eval(f"lambda v: ({body}) & {mask}"), names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


TOKEN = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"


class Netlist:
    def __init__(self, path):
        self.cells = {}  # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        statements = body.split(";")
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            match = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                kind = match.group(1)
                for raw in match.group(5).split(","):
                    base = unescape(raw)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [base]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("wire"):
                continue
            match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if match:
                self.assigns[unescape(match.group(1))] = unescape(match.group(2))
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                continue
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", pins):
                if not net:
                    continue
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = unescape(bit)
                else:
                    connections[pin] = unescape(net)
            self.cells[name] = (master, connections)
        if self.assigns:
            # fold assigns into the nets they alias
            for name, (master, connections) in self.cells.items():
                for pin, net in connections.items():
                    if net in self.assigns.values():
                        pass


def read_registers(path):
    """register instance -> RTL name, from the synthesis register record"""
    result = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            result[fields[2]] = fields[0]
    return result


class Simulation:
    """one value per net: a PATTERNS-bit integer"""

    def __init__(self, netlist, functions, registers, held, seed_values):
        self.netlist = netlist
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        mask = (1 << PATTERNS) - 1
        self.mask = mask
        compiled = {}
        for name, (master, connections) in netlist.cells.items():
            outputs = functions.get(master, {})
            for pin, net in connections.items():
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("QN", "Q", "GCLK")) \
                        or (master.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.source = {}
        for net in netlist.inputs:
            self.values[net] = seed_values(f"port:{net}")
            self.source[net] = ("variable", f"port:{net}")
        for net, value in held.items():
            self.values[net] = mask if value else 0
            self.source[net] = ("constant", value)
        self.values["1'b0"] = 0
        self.values["1'b1"] = mask
        self.source["1'b0"] = ("constant", 0)
        self.source["1'b1"] = ("constant", 1)
        self.register_of = {}
        for name, (master, connections) in netlist.cells.items():
            if master.startswith("fakeram"):
                for pin, net in connections.items():
                    if pin.startswith("rd_out"):
                        self.values[net] = seed_values(f"macro:{name}/{pin}")
                        self.source[net] = ("variable", f"macro:{name}/{pin}")
            elif master.startswith("ICG"):
                # gated clocks take no part in a D-pin cone
                if "GCLK" in connections:
                    self.values[connections["GCLK"]] = seed_values(f"clock:{name}")
                    self.source[connections["GCLK"]] = ("variable", f"clock:{name}")
            elif SEQUENTIAL.match(master):
                key = registers.get(name)
                if key is None:
                    continue
                self.register_of[name] = key
                state = seed_values(f"register:{key}")
                if "QN" in connections:
                    self.values[connections["QN"]] = state ^ mask
                    self.source[connections["QN"]] = ("inverted", f"register:{key}")
                if "Q" in connections:
                    self.values[connections["Q"]] = state
                    self.source[connections["Q"]] = ("variable", f"register:{key}")
        # combinational cells in topological order
        pending = {}
        ready = []
        for name, (master, connections) in netlist.cells.items():
            if SEQUENTIAL.match(master) or PHYSICAL.match(master):
                continue
            outputs = functions.get(master, {})
            if not outputs:
                continue
            if master not in compiled:
                compiled[master] = {pin: compile_function(text, mask) for pin, text in outputs.items()}
            needed = [connections[pin] for pin in connections if pin not in outputs]
            missing = sum(1 for net in needed if net not in self.values)
            pending[name] = missing
            if missing == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name, count in pending.items():
            if count:
                master, connections = netlist.cells[name]
                outputs = functions[master]
                for pin, net in connections.items():
                    if pin not in outputs and net not in self.values:
                        waiting[net].append(name)
        done = 0
        while ready:
            name = ready.pop()
            master, connections = netlist.cells[name]
            inputs = {pin: self.values.get(net, 0) for pin, net in connections.items()
                      if pin not in functions[master]}
            for pin, (function, names) in compiled[master].items():
                net = connections.get(pin)
                if net is None:
                    continue
                for missing_pin in names:
                    inputs.setdefault(missing_pin, 0)
                self.values[net] = function(inputs)
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
            done += 1
        self.unevaluated = [name for name, count in pending.items() if count]
        # assigns alias nets
        for target, source in netlist.assigns.items():
            if source in self.values:
                self.values[target] = self.values[source]


def to_smt(text, pins):
    """a Liberty function in SMT-LIB prefix form"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(not {factor()})"
        elif token == "(":
            result = expression()
            take()
        else:
            result = pins[token]
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def term():
        items = [factor()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            items.append(factor())
        return items[0] if len(items) == 1 else f"(and {' '.join(items)})"

    def xor_term():
        items = [term()]
        while peek() == "^":
            take()
            items.append(term())
        result = items[0]
        for item in items[1:]:
            result = f"(xor {result} {item})"
        return result

    def expression():
        items = [xor_term()]
        while peek() in ("+", "|"):
            take()
            items.append(xor_term())
        return items[0] if len(items) == 1 else f"(or {' '.join(items)})"

    return expression()


class Prover:
    """combinational equality of nets of the two netlists, by an SMT solver"""

    def __init__(self, functions, simulations):
        self.functions = functions
        self.simulations = simulations
        self.defined = set()
        self.variables = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.queries = 0

    def symbol(self, prefix, net):
        return "|" + prefix + ":" + net.replace("|", "_") + "|"

    def variable(self, key):
        name = "|v:" + key.replace("|", "_") + "|"
        if name not in self.variables:
            self.variables.add(name)
            self.process.stdin.write(f"(declare-const {name} Bool)\n")
        return name

    def define(self, prefix, net):
        simulation = self.simulations[prefix]
        stack = [net]
        while stack:
            current = stack[-1]
            name = self.symbol(prefix, current)
            if name in self.defined:
                stack.pop()
                continue
            source = simulation.source.get(current)
            if source is not None:
                kind, key = source
                if kind == "constant":
                    body = "true" if key else "false"
                elif kind == "inverted":
                    body = f"(not {self.variable(key)})"
                else:
                    body = self.variable(key)
                self.process.stdin.write(f"(define-fun {name} () Bool {body})\n")
                self.defined.add(name)
                stack.pop()
                continue
            driver = simulation.driver.get(current)
            if driver is None:
                raise RuntimeError(f"net {current} of the {prefix} netlist has no driver")
            cell, pin = driver
            master, connections = simulation.netlist.cells[cell]
            outputs = self.functions[master]
            inputs = {p: n for p, n in connections.items() if p not in outputs}
            pending = [n for n in inputs.values() if self.symbol(prefix, n) not in self.defined]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: self.symbol(prefix, n) for p, n in inputs.items()}
            body = to_smt(outputs[pin], pins)
            self.process.stdin.write(f"(define-fun {name} () Bool {body})\n")
            self.defined.add(name)
            stack.pop()

    def equal(self, old_net, new_net):
        self.define("old", old_net)
        self.define("new", new_net)
        self.queries += 1
        self.process.stdin.write(f"(push)(assert (not (= {self.symbol('old', old_net)} "
                                 f"{self.symbol('new', new_net)})))(check-sat)(pop)\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"solver answered '{answer}' on {old_net} and {new_net}")
        return answer == "unsat"


def tcl_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def write_tcl(path, result, after, simulation, functions, args):
    """the cones as eco_cell, eco_cut and eco_register commands"""
    cone = {cell["name"] for cell in result["cells"]}
    changed_by_d = defaultdict(list)
    for register in result["changed_registers"]:
        changed_by_d[register["new_d"]].append(register["instance"])

    # changed registers that each cone cell feeds, as the place to put it
    reach = {}

    def registers_reached(name):
        if name in reach:
            return reach[name]
        reach[name] = set()
        master, connections = after.cells[name]
        found = set()
        for pin, net in connections.items():
            if pin not in functions[master]:
                continue
            found.update(changed_by_d.get(net, []))
            for load, _ in simulation.loads.get(net, []):
                if load in cone:
                    found.update(registers_reached(load))
        reach[name] = found
        return found

    def net_name(net):
        return net if net in result["cuts"] else tcl_name(net)

    with open(path, "w") as out:
        out.write(f"# generated by eco/cones.py from {args.before} and {args.after}; do not edit\n")
        for net, candidates in sorted(result["cuts"].items()):
            out.write(f"eco_cut {{{net}}} {{{' '.join('{' + c + '}' for c in candidates)}}}\n")
        for cell in result["cells"]:
            master = cell["master"]
            pins = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in sorted(cell["pins"].items()))
            registers = " ".join("{" + r + "}" for r in sorted(registers_reached(cell["name"])))
            out.write(f"eco_cell {tcl_name(cell['name'])} {master} {{{pins}}} {{{registers}}}\n")
        for register in result["changed_registers"]:
            out.write(f"eco_register {{{register['instance']}}} {{{net_name(register['new_d'])}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="glob of the slow corner's Liberty files")
    parser.add_argument("--before", required=True, help="release 1.0's routed netlist")
    parser.add_argument("--before-registers", required=True)
    parser.add_argument("--after", required=True, help="the resynthesized patched RTL")
    parser.add_argument("--after-registers", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in function mode")
    parser.add_argument("--out", required=True, help="JSON description of the cones")
    parser.add_argument("--tcl", required=True, help="the cones as commands of the layout ECO")
    parser.add_argument("--forbid", nargs="*", default=[],
                        help="RTL names (glob) of registers whose outputs no new cell may read")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, _ = read_liberty(sorted(glob.glob(args.liberty)))
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}

    cache = {}
    generator = random.Random(args.seed)
    segment = PATTERNS // 8

    def seed_values(key):
        # eight densities of ones, so that wide ANDs and ORs both toggle
        if key not in cache:
            value = 0
            for index, ands in enumerate((4, 3, 2, 1, -1, -2, -3, -4)):
                word = generator.getrandbits(segment)
                for _ in range(abs(ands) - 1):
                    word = (word & generator.getrandbits(segment)) if ands > 0 \
                        else (word | generator.getrandbits(segment))
                value |= word << (index * segment)
            cache[key] = value
        return cache[key]

    before = Netlist(args.before)
    after = Netlist(args.after)
    before_registers = read_registers(args.before_registers)
    after_registers = read_registers(args.after_registers)
    old = Simulation(before, functions, before_registers, held, seed_values)
    new = Simulation(after, functions, after_registers, held, seed_values)
    for label, simulation in (("release 1.0", old), ("patched", new)):
        if simulation.unevaluated:
            sys.exit(f"cones: {len(simulation.unevaluated)} cells of the {label} netlist could not be "
                     f"evaluated, e.g. {simulation.unevaluated[:5]}")

    # registers by RTL name in both netlists
    old_by_key = {key: name for name, key in old.register_of.items()}
    new_by_key = {key: name for name, key in new.register_of.items()}
    missing = sorted(set(old_by_key) ^ set(new_by_key))
    if missing:
        sys.exit(f"cones: registers in only one netlist: {missing[:10]}")

    prover = Prover(functions, {"old": old, "new": new})

    # a D pin that differs in some pattern has changed; one that agrees in
    # every pattern is proved equal, or counted as changed
    changed = []
    for key in sorted(new_by_key):
        old_d = before.cells[old_by_key[key]][1].get("D")
        new_d = after.cells[new_by_key[key]][1].get("D")
        if old.values.get(old_d) is None or new.values.get(new_d) is None:
            sys.exit(f"cones: no value on the D pin of {key}")
        if old.values[old_d] != new.values[new_d] or not prover.equal(old_d, new_d):
            changed.append(key)

    # nets of release 1.0 by value; constants are left to the new cells
    by_value = defaultdict(list)
    for net, value in old.values.items():
        if value in (0, old.mask) or net.startswith("1'b"):
            continue
        by_value[value].append(net)

    changed_d = {after.cells[new_by_key[key]][1]["D"] for key in changed}
    cone_cells = []
    cuts = {}
    seen_nets = set()
    stack = list(changed_d)
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        value = new.values[net]
        if net not in changed_d and value in by_value:
            proved = [candidate for candidate in sorted(by_value[value]) if prover.equal(candidate, net)]
            if proved:
                cuts[net] = proved
                continue
        if net.startswith("1'b"):
            continue
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"cones: net {net} has no driver and no match in release 1.0")
        name, pin = driver
        master, connections = after.cells[name]
        if SEQUENTIAL.match(master):
            sys.exit(f"cones: the cone reaches register {name} without a match in release 1.0")
        cone_cells.append(name)
        for input_pin, input_net in connections.items():
            if input_pin not in functions[master]:
                stack.append(input_net)

    # release 1.0's own cones of the changed registers: the gates that drive
    # only those D pins or each other, which the ECO leaves without a load
    old_d_pins = {(old_by_key[key], "D") for key in changed}
    candidates = set()
    stack = [before.cells[old_by_key[key]][1]["D"] for key in changed]
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] in candidates:
            continue
        master, connections = before.cells[driver[0]]
        if SEQUENTIAL.match(master) or master not in functions or not functions[master]:
            continue
        candidates.add(driver[0])
        stack.extend(n for p, n in connections.items() if p not in functions[master])
    reused = {net for candidates_of in cuts.values() for net in candidates_of}

    def settle(cells, live):
        cells = set(cells)
        while True:
            dropped = set()
            for name in cells:
                master, connections = before.cells[name]
                for pin, net in connections.items():
                    if pin not in functions[master]:
                        continue
                    if net in before.outputs or net in live:
                        dropped.add(name)
                    for load in old.loads.get(net, []):
                        if load not in old_d_pins and load[0] not in cells:
                            dropped.add(name)
            if not dropped:
                return cells
            cells -= dropped

    # every copy of a cut may be the one chosen, so the cells that surely die
    # are those that feed no copy of any cut
    surely_removed = settle(candidates, reused)
    while True:
        dropped = set()
        for name in candidates:
            master, connections = before.cells[name]
            for pin, net in connections.items():
                if pin not in functions[master]:
                    continue
                if net in before.outputs:
                    dropped.add(name)
                for load in old.loads.get(net, []):
                    if load not in old_d_pins and load[0] not in candidates:
                        dropped.add(name)
        if not dropped:
            break
        candidates -= dropped
    old_cone_nets = {net for name in candidates for pin, net in before.cells[name][1].items()
                     if pin in functions[before.cells[name][0]]}
    boundary = set()
    for name in candidates:
        master, connections = before.cells[name]
        boundary.update(net for pin, net in connections.items()
                        if pin not in functions[master] and net not in old_cone_nets)
    boundary.update(before.cells[old_by_key[key]][1]["D"] for key in changed)
    boundary -= old_cone_nets
    new_cone_nets = {net for name in cone_cells for pin, net in after.cells[name][1].items()
                     if pin in functions[after.cells[name][0]]}
    cut_nets = {net for candidates_of in cuts.values() for net in candidates_of[:1]}

    # A cone that reads the banks or their read-data registers would copy the
    # read-data mux, so it is refused.
    for name in set(cone_cells):
        master, connections = after.cells[name]
        for pin, net in connections.items():
            if pin in functions[master] or net in cuts:
                continue
            source = new.source.get(net)
            if source is None:
                continue
            kind, key = source
            if key.startswith("macro:") or any(
                    fnmatch.fnmatchcase(key, "register:" + pattern) for pattern in args.forbid):
                sys.exit(f"cones: cell {name} reads {key}, which would copy the read-data path")
    for net in cuts:
        source = new.source.get(net)
        if source is not None and (source[1].startswith("macro:") or any(
                fnmatch.fnmatchcase(source[1], "register:" + pattern) for pattern in args.forbid)):
            sys.exit(f"cones: a cone reads {source[1]}, which would copy the read-data path")

    cells = []
    for name in sorted(set(cone_cells)):
        master, connections = after.cells[name]
        cells.append({"name": name, "master": master, "pins": connections})
    result = {
        "changed_registers": [
            {"rtl": key, "instance": old_by_key[key], "new_d": after.cells[new_by_key[key]][1]["D"],
             "old_d": before.cells[old_by_key[key]][1]["D"]}
            for key in changed
        ],
        "cells": cells,
        "cuts": cuts,
        "old_cone_cells": sorted(candidates),
        "surely_removed": len(surely_removed),
        "old_cone_nets": len(old_cone_nets),
        "old_boundary_nets": len(boundary),
        "new_cone_nets": len(new_cone_nets),
        "cut_keys": len(cuts),
        "patterns": PATTERNS,
        "proofs": prover.queries,
    }
    json.dump(result, open(args.out, "w"), indent=1)
    write_tcl(args.tcl, result, after, new, functions, args)
    print(f"cones: {len(new_by_key)} registers compared, {prover.queries} proofs")
    print(f"cones: {len(changed)} changed registers, {len(cells)} cone cells, {len(cuts)} cut nets, "
          f"{len(new_cone_nets)} new cone nets")
    print(f"cones: release 1.0's cones of those registers hold {len(candidates)} cells and "
          f"{len(old_cone_nets)} nets, with {len(boundary)} nets at their boundary; "
          f"{len(surely_removed)} of the cells feed no copy of a cut")
    for group, count in sorted(Counter(key.split("[")[0] for key in changed).items()):
        print(f"cones: changed {group}: {count} registers")


if __name__ == "__main__":
    main()
