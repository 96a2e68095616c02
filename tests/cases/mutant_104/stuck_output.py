#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = "oqb_row_capture"
MUTANT = "oqb_row_capture_mutant"
REGISTER = "expect_beats"
STORED = "expect_stored"
WRITES = 3


def fail(message):
    print(f"stuck_output: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--row", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    if not 0 <= args.row < 16 or not 0 <= args.bit < 4:
        fail(f"row {args.row} bit {args.bit} is outside expect_beats")
    text = open(args.source).read()
    if STORED in text:
        fail(f"{args.source} already has a signal {STORED}")

    # module name
    text, count = re.subn(rf"^module {MODULE}\b", f"module {MUTANT}", text, flags=re.M)
    if count != 1:
        fail(f"found {count} declarations of module {MODULE}, not 1")

    # The bit is stuck at the register's Q pin, as the sign-off's mutant is, so the
    # register still takes its D and only its readers see the forced bit.
    text, count = re.subn(rf"\b{REGISTER}\[i\](\s*)<=", rf"{STORED}[i]\1<=", text)
    if count != WRITES:
        fail(f"found {count} writes of {REGISTER}[i], not {WRITES}")

    # readers see the stored copy with the bit forced
    declaration = re.compile(rf"^([ \t]*)logic([ \t]+\[NUM_ROWS-1:0\]\[3:0\][ \t]+){REGISTER};\n", re.M)
    match = declaration.search(text)
    if not match or len(declaration.findall(text)) != 1:
        fail(f"no single declaration of {REGISTER} as [NUM_ROWS-1:0][3:0]")
    indent = match.group(1)
    forced = (
        f"{match.group(0)}"
        f"{indent}logic{match.group(2)}{STORED};\n"
        f"{indent}always_comb begin\n"
        f"{indent}  {REGISTER} = {STORED};\n"
        f"{indent}  {REGISTER}[{args.row}][{args.bit}] = 1'b1;\n"
        f"{indent}end\n"
    )
    text = text[:match.start()] + forced + text[match.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"stuck_output: {MUTANT} has {REGISTER}[{args.row}][{args.bit}] stuck at 1 at the register output")


if __name__ == "__main__":
    main()
