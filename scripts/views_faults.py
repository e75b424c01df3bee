#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_faults.py : faulty copies of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def find_pin(lines, start_pattern, name):
    for number, line in enumerate(lines):
        if re.match(start_pattern, line) and name in line:
            return number
    sys.exit(f"pin {name} not found")


def shift_arc(args):
    """Raises every value of one timing group of one pin by a fixed time."""
    lines = open(args.source).read().split("\n")
    start = find_pin(lines, r'^\s*pin\("', f'pin("{args.pin}")')
    group = None
    for number in range(start + 1, len(lines)):
        if re.match(r'^\s*pin\("', lines[number]):
            break
        if f"timing_type : {args.arc};" in lines[number]:
            group = number
            break
    if group is None:
        sys.exit(f"pin {args.pin} has no {args.arc} arc")

    changed = 0
    depth = 0
    for number in range(group, len(lines)):
        line = lines[number]
        if "values(" in line or (depth and re.match(r'^\s*"', line)):
            depth = 1
            lines[number] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                   lambda match: f"{float(match.group(0)) + args.ps:g}", line)
            changed += 1
            if line.rstrip().endswith(");"):
                depth = 0
        elif re.match(r"^\s*timing\(\)", line) or re.match(r'^\s*pin\("', line):
            break
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.output}: {args.arc} of {args.pin} raised by {args.ps:g} ps on {changed} table rows")


def move_pin(args):
    """Moves every shape of one pin along y."""
    lines = open(args.source).read().split("\n")
    start = find_pin(lines, r"^\s*PIN ", f"PIN {args.pin}")
    moved = 0
    for number in range(start + 1, len(lines)):
        if lines[number].strip() == f"END {args.pin}":
            break
        words = lines[number].split()
        if words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[number] = (f"        RECT  {x0:g} {y0 + args.um:g} {x1:g} {y1 + args.um:g} ;")
            moved += 1
    if not moved:
        sys.exit(f"pin {args.pin} has no shape")
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.output}: {moved} shapes of {args.pin} moved by {args.um:g} um")


def invert_output(args):
    """Turns the buffer that drives one output port into an inverter."""
    text = open(args.source).read()
    pattern = (r"\bBUFx(\d+)f?_ASAP7_75t_(\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\("
               + re.escape(args.port) + r"\)\);)")
    text, count = re.subn(pattern, lambda match: f"INVx{match.group(1)}_ASAP7_75t_{match.group(2)}"
                          + match.group(3), text)
    if count != 1:
        sys.exit(f"{count} buffers drive {args.port}, not one")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.output}: the buffer of {args.port} is an inverter")


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a LEF, Liberty or netlist view.")
    commands = parser.add_subparsers(dest="command", required=True)

    arc = commands.add_parser("shift-arc", help="raise one timing arc of a Liberty model")
    arc.add_argument("source")
    arc.add_argument("output")
    arc.add_argument("--pin", required=True)
    arc.add_argument("--arc", default="setup_rising")
    arc.add_argument("--ps", type=float, default=10.0)
    arc.set_defaults(run=shift_arc)

    pin = commands.add_parser("move-pin", help="move one pin of a LEF abstract")
    pin.add_argument("source")
    pin.add_argument("output")
    pin.add_argument("--pin", required=True)
    pin.add_argument("--um", type=float, default=1.0)
    pin.set_defaults(run=move_pin)

    output = commands.add_parser("invert-output", help="invert one output port of a netlist")
    output.add_argument("source")
    output.add_argument("output")
    output.add_argument("--port", required=True)
    output.set_defaults(run=invert_output)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
