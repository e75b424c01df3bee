#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_compare.py : port timing of the model against flat
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FAULT = 1
CANNOT_RUN = 2

HEADER = re.compile(r"^# side (model|flat) corner (\w+)$")
COLUMNS = "port\tdirection\tclock\tlate\tearly"
VALUE = re.compile(r"^(none|-?\d+\.\d+)$")

# What each column holds, by port direction
MEANING = {
    ("input", "late"): "setup requirement",
    ("input", "early"): "hold requirement",
    ("output", "late"): "latest clock-to-output",
    ("output", "early"): "earliest clock-to-output",
}


class CannotRun(Exception):
    pass


def read_table(path):
    """Returns (side, corner, {(port, clock): (direction, late, early)})."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if len(lines) < 3:
        raise CannotRun(f"{path} is empty or cut short")
    header = HEADER.match(lines[0])
    if not header or lines[1] != COLUMNS:
        raise CannotRun(f"{path} does not start with the port table header")
    if lines[-1] != "# end":
        raise CannotRun(f"{path} has no end line, so the timing run stopped early")
    rows = {}
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if (len(fields) != 5 or fields[1] not in ("input", "output")
                or not all(VALUE.match(field) for field in fields[3:])):
            raise CannotRun(f"{path} line {number} cannot be read: {line!r}")
        port, direction, clock, late, early = fields
        key = (port, clock)
        if key in rows:
            raise CannotRun(f"{path} line {number} repeats {port} on {clock}")
        rows[key] = (direction, late, early)
    return header.group(1), header.group(2), rows


def compare(model, flat, tolerance):
    faults = []
    differences = []
    model_ports = {port for port, _ in model}
    flat_ports = {port for port, _ in flat}
    for port in sorted(model_ports - flat_ports):
        faults.append(f"{port} is in the model but not in the flat block")
    for port in sorted(flat_ports - model_ports):
        faults.append(f"{port} is in the flat block but not in the model")

    for key in sorted(set(model) | set(flat)):
        port, clock = key
        if port not in model_ports & flat_ports:
            continue
        if key not in model or key not in flat:
            side = "model" if key in model else "flat block"
            faults.append(f"{port} is timed against {clock} in the {side} only")
            continue
        direction, *model_values = model[key]
        flat_direction, *flat_values = flat[key]
        if direction != flat_direction:
            faults.append(f"{port} is an {direction} in the model and an {flat_direction} flat")
            continue
        for column, model_value, flat_value in zip(("late", "early"), model_values, flat_values):
            meaning = MEANING[(direction, column)]
            if "none" in (model_value, flat_value):
                if model_value != flat_value:
                    faults.append(f"{port} {meaning} on {clock}: model {model_value}, flat {flat_value}")
                continue
            difference = float(model_value) - float(flat_value)
            differences.append((abs(difference), port, clock, meaning, model_value, flat_value))
            if abs(difference) > tolerance:
                faults.append(f"{port} {meaning} on {clock}: model {model_value} ps, flat "
                              f"{flat_value} ps, {difference:+.2f} ps beyond {tolerance:g} ps")
    return faults, differences


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of a block's model "
                                     "with that of the flat block.")
    parser.add_argument("model", help="port table of the top around the model")
    parser.add_argument("flat", help="port table of the flat block")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    try:
        model_side, model_corner, model = read_table(args.model)
        flat_side, flat_corner, flat = read_table(args.flat)
        if (model_side, flat_side) != ("model", "flat"):
            raise CannotRun(f"the tables are of the {model_side} and the {flat_side} side")
        if model_corner != flat_corner:
            raise CannotRun(f"the corners differ: {model_corner} and {flat_corner}")
    except CannotRun as error:
        print(f"port timing CANNOT RUN: {error}")
        return CANNOT_RUN

    faults, differences = compare(model, flat, args.tolerance)
    for fault in faults[:30]:
        print(f"FAULT {fault}")
    if len(faults) > 30:
        print(f"FAULT {len(faults) - 30} more")

    print(f"{'quantity':<26} {'ports':>5} {'largest':>8}  port")
    for meaning in MEANING.values():
        found = sorted((row for row in differences if row[3] == meaning), reverse=True)
        if found:
            size, port, clock, _, model_value, flat_value = found[0]
            print(f"{meaning:<26} {len(found):>5} {size:>8.2f}  {port} ({clock}, model "
                  f"{model_value}, flat {flat_value})")
    largest = max(differences)[0] if differences else 0.0
    verdict = "FAIL" if faults else "PASS"
    ports = len({port for port, _ in model})
    print(f"port timing {verdict} at {model_corner}: {ports} ports, {len(differences)} values, "
          f"largest difference {largest:.2f} ps, tolerance {args.tolerance:g} ps, {len(faults)} faults")
    return FAULT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
