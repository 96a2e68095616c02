#!/usr/bin/env python3
"""Proves a gate netlist of the block equal to its RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# the checker refuses links and inputs in its own folder, so everything it
# reads is copied into in/ below a real working folder
INPUTS = "in"


def manifest(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(":=")
        found[key.strip()] = value.split()
    return found


def without_ports(text, top, ports):
    # the outputs become plain wires of the top, so the logic that drives them stays
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"prove: no module {top} in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"prove: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declared = rf"^(\s*){{}}(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;[^\n]*\n"
        wired = re.search(declared.format("wire"), body, re.M)
        body, count = re.subn(declared.format("output"), "" if wired else rf"\1wire\2{port};\n", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"prove: {port} is no output of {top}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", required=True, help="platform.mk of the variant platform")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove", action="append", default=[], metavar="OUTPUT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    sources = [str(Path(name).resolve()) for name in design["files"]]
    platform = manifest(arguments.platform)
    libraries = [str(Path(path).resolve()) for path in platform["PLATFORM_LIBS_SS"] + platform["PLATFORM_MACRO_LIBS"]]

    work = Path(os.path.realpath(arguments.work))
    inputs = work / INPUTS
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # reference from the rtl, with the scan outputs taken off
    command = ["gatesyn", "ref", "--top", top, "--ignore-assertions", "--threads", str(arguments.threads),
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    command += [word for path in libraries for word in ("--lib", path)]
    command += [word for port in arguments.remove for word in ("--remove-port", port)]
    for include in design.get("inc", []):
        command += ["-I", str(Path(include).resolve())]
    subprocess.run(command + sources, check=True)

    # values that the rtl leaves open are listed; the proof still holds the
    # netlist to every value of them (golden_x free), which is the stricter claim
    findings = (inputs / "ref.findings").read_text().split("\n")
    for line in findings:
        if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case"):
            print(f"prove: reference finding: {line}")

    netlist = Path(arguments.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(netlist, top, arguments.remove))
    hints = []
    if arguments.hints and Path(arguments.hints).is_dir():
        shutil.copytree(arguments.hints, inputs / "stages")
        hints = [f"{INPUTS}/stages"]

    held = dict(pair.split("=", 1) for pair in arguments.hold)
    job = [
        f"input_paths:",
        f"  - {quoted([f'{INPUTS}/ref.v', f'{INPUTS}/ref.v.boxes'])}",
        f"  - {quoted([f'{INPUTS}/net.v', f'{INPUTS}/ref.v.boxes'])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        f"mode: replace",
        f"golden_x: free",
        f"coarse_cells: true",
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
    if hints:
        job.append(f"hints: {quoted(hints)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"prove: eqcheck exit {result.returncode} on {arguments.netlist}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
