#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

OUTPUTS = ["row_gnt", "eg_valid", "eg_start", "eg_end", "eg_class", "scan_out", "eg_data"]
# a long reset with a stalling egress, then a one-cycle pulse with the egress always ready
VARIANTS = [
    ("long", "+reset_cycles=4 +ready=random"),
    ("pulse", "+reset_cycles=1 +ready=high"),
]


class CheckError(Exception):
    pass


def simulate(args, work, sources, plusargs):
    work.mkdir(parents=True, exist_ok=True)
    source_list = work / "sources.f"
    source_list.write_text("".join(f"{Path(path).resolve()}\n" for path in [*sources, args.harness]))
    command = args.simulator.format(sources=source_list, top="reset_x_tb",
                                    plusargs=f"{plusargs} +seed={args.seed}")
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
    return text, log


def judge(text, log):
    done = re.search(r"^reset_x done checked (\d+) cycles$", text, re.M)
    counts = dict(re.findall(r"^reset_x count (\w+) (\d+)$", text, re.M))
    traffic = re.search(r"^reset_x traffic sent (\d+) out (\d+) control (\d+) replies (\d+)$", text, re.M)
    if not done or not traffic or sorted(counts) != sorted(OUTPUTS):
        raise CheckError(f"simulation output incomplete, see {log}")

    first = {name: (cycle, value) for name, cycle, value in re.findall(r"^reset_x first (\w+) (\d+) (\S+)$", text, re.M)}
    failures = []
    for name in OUTPUTS:
        if int(counts[name]) > 0:
            cycle, value = first.get(name, ("?", "?"))
            where = "on presented beats" if name == "eg_data" else "cycles"
            failures.append(f"{name} unknown in {counts[name]} of {done.group(1)} checked {where},"
                            f" first in cycle {cycle} ({value})")
    sent, out, control, replies = (int(value) for value in traffic.groups())
    if sent == 0 or out != sent:
        failures.append(f"{sent} cells sent after reset, {out} left the egress")
    if control == 0 or replies != control:
        failures.append(f"{control} control cells sent, {replies} replies")
    summary = f"{done.group(1)} cycles checked, {out} of {sent} cells out, {replies} of {control} replies"
    return summary, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources of one design")
    parser.add_argument("--netlist", action="append", default=[], type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/checks/reset_x"))
    parser.add_argument("--harness", default=str(Path(__file__).with_name("reset_x_tb.sv")))
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    designs = []
    if args.rtl:
        designs.append(("rtl", args.rtl))
    for netlist in args.netlist:
        designs.append((f"{netlist.parent.name}_{netlist.stem}", [netlist]))

    start = time.monotonic()
    failures = []
    if not designs:
        failures.append("no design given")
    for label, sources in designs:
        missing = [str(path) for path in sources if not Path(path).is_file()]
        if missing:
            failures.append(f"{label}: no file {missing[0]}")
            continue
        for variant, plusargs in VARIANTS:
            name = f"{label} {variant}"
            run_start = time.monotonic()
            try:
                text, log = simulate(args, args.work / label / variant, sources, plusargs)
                summary, found = judge(text, log)
            except (CheckError, OSError) as error:
                failures.append(f"{name}: {error}")
                continue
            print(f"reset_x {name}: {summary}, {len(found)} faults ({time.monotonic() - run_start:.1f} s)")
            failures.extend(f"{name}: {problem}" for problem in found)

    for failure in failures:
        print(f"FAIL reset_x: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} reset_x ({time.monotonic() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
