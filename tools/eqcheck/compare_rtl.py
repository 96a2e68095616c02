#!/usr/bin/env python3
"""Proves one release's RTL equal to another's with eqcheck, register by register, with a clock
gate before the clock pin of each named macro as the one stated difference, if one is named."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ELABORATE = Path(__file__).with_name("elaborate.tcl")

# the checker refuses links and inputs in its own folder
INPUTS = "in"


def manifest(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(":=")
        found[key.strip()] = value.split()
    return found


def elaborate(platform_tcl, netlist, top, sources, threads, log):
    command = ["gatesyn", str(ELABORATE), str(platform_tcl), str(netlist), str(threads), top]
    command += [str(Path(source).resolve()) for source in sources]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        sys.exit(f"compare: elaboration failed, see {log}")


def net(text):
    # an escaped name ends at a blank
    name = text.strip()
    return name + " " if name.startswith("\\") else name


def state_gates(text, macro, clock_pin, enable_pin, gate, test_enable, expected):
    # Each instance of the macro gets a gate in front of its clock pin, named as the
    # candidate's gate beside the macro in its wrapper, enabled by the macro's own
    # enable pin.
    cell, gate_instance = gate
    instance = re.compile(rf"^(\s*){re.escape(macro)}\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);", re.M | re.S)
    added = []

    def insert(match):
        indent, name, pins = match.group(1), match.group(2), match.group(3)
        clock = re.search(rf"\.{clock_pin}\(([^()]*)\)", pins)
        enable = re.search(rf"\.{enable_pin}\(([^()]*)\)", pins)
        if not clock or not enable:
            sys.exit(f"compare: {name} has no {clock_pin} or {enable_pin} connection")
        path = name.lstrip("\\").strip()
        parent = path.rsplit(".", 1)[0] if "." in path else ""
        gated = f"\\{path}.stated_{clock_pin} "
        gate_name = f"\\{parent}.{gate_instance} " if parent else f"\\{gate_instance} "
        added.append(path)
        pins = pins[:clock.start(1)] + gated + pins[clock.end(1):]
        return (f"{indent}wire {gated};\n"
                f"{indent}{cell} {gate_name} (\n"
                f"{indent}  .CLK({net(clock.group(1))}),\n"
                f"{indent}  .ENA({net(enable.group(1))}),\n"
                f"{indent}  .SE({test_enable}),\n"
                f"{indent}  .GCLK({gated})\n"
                f"{indent});\n"
                f"{indent}{macro} {name} ({pins}\n{indent});")

    text = instance.sub(insert, text)
    if len(added) != expected:
        sys.exit(f"compare: {len(added)} instances of {macro} found, {expected} stated")
    return text, added


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform.mk of the variant platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the earlier release")
    parser.add_argument("--candidate", nargs="+", required=True, help="sources of the later release")
    parser.add_argument("--work", required=True)
    parser.add_argument("--gated-clock", metavar="MACRO/CLOCK/ENABLE",
                        help="macro whose clock pin is gated by its own enable pin")
    parser.add_argument("--gated-count", type=int, default=0, help="instances of that macro")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R/u_gate.u_icg", metavar="CELL/INSTANCE",
                        help="gate cell, and its instance beside the macro")
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    platform = manifest(arguments.platform)
    libraries = [str(Path(path).resolve()) for path in platform["PLATFORM_LIBS_SS"] + platform["PLATFORM_MACRO_LIBS"]]
    platform_tcl = Path(arguments.platform).resolve().with_name("platform.tcl")

    work = Path(os.path.realpath(arguments.work))
    inputs = work / INPUTS
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # both releases as generic gates from the same reading of the rtl
    elaborate(platform_tcl, inputs / "golden.gates.v", arguments.top, arguments.golden, arguments.threads,
              work / "golden.log")
    elaborate(platform_tcl, inputs / "candidate.gates.v", arguments.top, arguments.candidate, arguments.threads,
              work / "candidate.log")

    # the stated difference goes into the golden
    if arguments.gated_clock:
        macro, clock_pin, enable_pin = arguments.gated_clock.split("/")
        golden = (inputs / "golden.gates.v").read_text()
        golden, gated = state_gates(golden, macro, clock_pin, enable_pin, arguments.gate.split("/", 1),
                                    arguments.test_enable, arguments.gated_count)
        (inputs / "golden.gates.v").write_text(golden)
        for path in gated:
            print(f"compare: stated difference: {path}.{clock_pin} behind a clock gate enabled by {enable_pin}")

    held = dict(pair.split("=", 1) for pair in arguments.hold)
    job = [
        f"input_paths: ['{INPUTS}/golden.gates.v', '{INPUTS}/candidate.gates.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        f"registers: paired",
        f"clock_gates: as_enables",
        f"fine_cells: both",
        f"golden_x: free",
        f"clock: {quoted(arguments.clock)}",
        f"constants: {{{', '.join(f'{port}: {value}' for port, value in held.items())}}}",
        f"report_json: report.json",
        f"log_file: eqcheck.log",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    # glitches and crossings between the clocks are left to the crossing check
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    report = work / "report.json"
    if report.is_file():
        verdict = json.loads(report.read_text())
        print(f"compare: {verdict.get('verdict')}: {verdict.get('why', '')}")
    print(f"compare: eqcheck exit {result.returncode}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
