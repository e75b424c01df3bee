#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_hold_check.py : hold slack into the SRAM macros
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MACROS = 20

HEADER = re.compile(r"^Hold into the macros at (\w+), mode (\w+)$")
ROW = re.compile(r"^MACRO_HOLD\s+(\S+)\s+(\S+)\s+(-?[\d.]+)$")


def read_report(path):
    corner = mode = None
    rows = []
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                corner, mode = header.groups()
                continue
            if line.startswith("MACRO_HOLD"):
                row = ROW.match(line)
                if not row:
                    raise ValueError(f"{path}: unparsed line: {line}")
                rows.append((row.group(1), row.group(2), float(row.group(3))))
    if mode is None:
        raise ValueError(f"{path}: no hold section")
    if len(rows) != MACROS:
        raise ValueError(f"{path}: {len(rows)} macros, where {MACROS} are placed")
    return corner, mode, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--bar", type=float, default=20.0, help="least hold slack in ps")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    # Reports
    seen = {}
    try:
        for path in args.reports:
            corner, mode, rows = read_report(path)
            if corner != args.corner:
                raise ValueError(f"{path}: corner {corner}, not {args.corner}")
            seen[mode] = rows
    except (OSError, ValueError) as error:
        print(f"cannot check: {error}")
        print("FAIL")
        return 2
    missing = [mode for mode in args.modes.split(",") if mode not in seen]
    if missing:
        print(f"cannot check: no report of mode {', '.join(missing)}")
        print("FAIL")
        return 2

    # Bar
    failures = 0
    for mode, rows in sorted(seen.items()):
        for macro, pin, slack in rows:
            if slack < args.bar:
                failures += 1
                print(f"FAIL {mode}: {macro}/{pin} holds {slack:.1f} ps, under {args.bar:.1f}")
        macro, pin, slack = min(rows, key=lambda row: row[2])
        print(f"{mode:6s} worst hold into a macro at {args.corner}: {slack:.1f} ps, {macro}/{pin}")

    print(f"{failures} macros with an input under {args.bar:.1f} ps")
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
