#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_top.py : top netlist around the block's LEF abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;")
USE = re.compile(r"^\s*USE\s+(\w+)\s*;")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(path):
    """Returns {pin: direction} of the signal pins of the one macro."""
    pins = {}
    name = None
    direction = None
    use = "SIGNAL"
    with open(path) as lef:
        for line in lef:
            match = PIN.match(line)
            if match:
                name, direction, use = match.group(1), None, "SIGNAL"
                continue
            if name is None:
                continue
            match = DIRECTION.match(line)
            if match:
                direction = match.group(1).lower()
            match = USE.match(line)
            if match:
                use = match.group(1)
            if line.strip() == f"END {name}":
                if direction is None:
                    sys.exit(f"pin {name} of {path} has no direction")
                if use not in ("POWER", "GROUND"):
                    pins[name] = direction
                name = None
    if not pins:
        sys.exit(f"{path} has no signal pin")
    return pins


def group_ports(pins):
    """Gathers bits into buses: {port: (direction, msb or None)}."""
    ports = {}
    for pin, direction in pins.items():
        match = BIT.match(pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        known = ports.setdefault(base, [direction, set()])
        if known[0] != direction:
            sys.exit(f"bus {base} mixes directions")
        if index is not None:
            known[1].add(index)
    grouped = {}
    for base, (direction, indices) in ports.items():
        if indices and indices != set(range(max(indices) + 1)):
            sys.exit(f"bus {base} has gaps")
        grouped[base] = (direction, max(indices) if indices else None)
    return grouped


def main():
    parser = argparse.ArgumentParser(description="Write a top that holds the block once.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--block", default="sarissa")
    parser.add_argument("--top", default="sarissa_top")
    args = parser.parse_args()

    ports = group_ports(read_pins(args.lef))
    names = sorted(ports)
    lines = [f"// {args.output} : written by scripts/views_top.py from {args.lef}",
             f"module {args.top} ({', '.join(names)});"]
    for name in names:
        direction, msb = ports[name]
        width = f" [{msb}:0]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {args.block} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(names)} ports")


if __name__ == "__main__":
    main()
