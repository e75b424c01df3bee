#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_classes.py : setup endpoints and worst paths by class
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CANNOT_RUN = 2

# First rule that matches wins. Each rule takes the startpoint and the
# endpoint as sign-off names them (pin or port).
WEST_INPUTS = re.compile(r"^cin_(valid|data)")
EAST_INPUTS = re.compile(r"^(tree|chroma)_ready$")
EAST_OUTPUTS = re.compile(r"^(tree|chroma)_(valid|data)")
SOUTH_PORTS = re.compile(r"^(reg_|rst_n|reg_rst_n)")
REGISTER_SIDE = re.compile(r"^(u_reg_block|u_config_sync|spare_|u_reset_sync|u_reg_reset_sync)")
MACRO = re.compile(r"\.u_sram\.u_macro/")
COMPARE = re.compile(r"^u_decision_core\.g_lane\[\d+\]\.u_cost_lane\.(pair\d_|pair_|decided_)")
LOOP = re.compile(r"^u_decision_core\.(g_lane|u_cost_banks)")
WALKER = re.compile(r"^u_decision_core\.u_node_walker")
INGRESS = re.compile(r"^u_record_ingress")
WRITER = re.compile(r"^(u_output_writer|u_chroma_rollback)")

CLASSES = [
    "west port",
    "east readies",
    "east outputs",
    "register port and crossings",
    "macro reads",
    "macro writes",
    "decision compare-select",
    "child-to-parent loop and stations",
    "walker and node table",
    "ingress",
    "output writer and rollback",
    "other",
]


def classify(start, end):
    if WEST_INPUTS.match(start) or end == "cin_ready":
        return "west port"
    if EAST_INPUTS.match(start):
        return "east readies"
    if EAST_OUTPUTS.match(end):
        return "east outputs"
    if SOUTH_PORTS.match(start) or SOUTH_PORTS.match(end) \
            or REGISTER_SIDE.match(start) or REGISTER_SIDE.match(end):
        return "register port and crossings"
    if MACRO.search(start):
        return "macro reads"
    if MACRO.search(end):
        return "macro writes"
    if COMPARE.match(end):
        return "decision compare-select"
    if LOOP.match(end):
        return "child-to-parent loop and stations"
    if WALKER.match(end):
        return "walker and node table"
    if INGRESS.match(end):
        return "ingress"
    if WRITER.match(end):
        return "output writer and rollback"
    return "other"


# An endpoint under two path groups (a bound and its clock) is counted once,
# at its worst slack. Output ports count as endpoints here.
def read_setup(path):
    worst = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise ValueError(f"short slack line: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            end = fields[5]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, fields[6], end)
    return list(worst.values())


def command_classes(args):
    try:
        endpoints = read_setup(args.tsv)
    except (OSError, ValueError) as error:
        print(f"grade_classes: {error}", file=sys.stderr)
        return CANNOT_RUN
    if not endpoints:
        print(f"grade_classes: no setup slack in {args.tsv}", file=sys.stderr)
        return CANNOT_RUN

    table = {name: {"count": 0, "fail": 0, "tns": 0.0, "near": 0, "worst": None} for name in CLASSES}
    for slack, start, end in endpoints:
        row = table[classify(start, end)]
        row["count"] += 1
        if slack < 0:
            row["fail"] += 1
            row["tns"] += slack
        if slack < args.near:
            row["near"] += 1
        if row["worst"] is None or slack < row["worst"][0]:
            row["worst"] = (slack, start, end)

    print(f"{'class':36s} {'endpoints':>9s} {'fail':>6s} {'WNS ps':>8s} {'TNS ps':>9s} "
          f"{'< ' + format(args.near, 'g') + ' ps':>9s}  worst path")
    total_fail = 0
    total_tns = 0.0
    with open(args.list, "w") as out:
        for name in CLASSES:
            row = table[name]
            if row["count"] == 0:
                continue
            slack, start, end = row["worst"]
            total_fail += row["fail"]
            total_tns += row["tns"]
            print(f"{name:36s} {row['count']:9d} {row['fail']:6d} {slack:8.1f} {row['tns']:9.1f} "
                  f"{row['near']:9d}  {start} -> {end}")
            out.write(f"{name}\t{start}\t{end}\n")
    print(f"{'all':36s} {len(endpoints):9d} {total_fail:6d} {min(e[0] for e in endpoints):8.1f} "
          f"{total_tns:9.1f}")
    return 0


# ----------------------------------------------------------------------------
# Path details
# ----------------------------------------------------------------------------

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")


def read_places(path):
    places = {}
    units = 1000.0
    in_components = False
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_components and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif in_pins and "PLACED" in line or in_pins and "FIXED" in line:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin_name:
                    places[pin_name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            if in_pins and line.lstrip().startswith("- "):
                pin_name = line.split()[1].replace("\\", "")
    return places


def where(point, places):
    instance = point.rsplit("/", 1)[0] if "/" in point else point
    return places.get(instance.replace("\\", ""))


def command_details(args):
    try:
        places = read_places(args.def_file)
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"grade_classes: {error}", file=sys.stderr)
        return CANNOT_RUN

    paths = []
    current = None
    for line in lines:
        if line.startswith("grade path end"):
            if current is None or current["slack"] is None:
                print("grade_classes: a path report without a slack", file=sys.stderr)
                return CANNOT_RUN
            paths.append(current)
            current = None
        elif line.startswith("grade path "):
            current = {"class": line[len("grade path "):], "points": [], "slack": None}
        elif current is not None:
            match = POINT.match(line)
            if match:
                current["points"].append((match.group(1), float(match.group(2)),
                                          match.group(4), match.group(5)))
                continue
            match = SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
    if not paths:
        print(f"grade_classes: no path in {args.log}", file=sys.stderr)
        return CANNOT_RUN

    print(f"{'class':36s} {'slack':>7s} {'cells':>5s} {'cell ps':>8s} {'wire ps':>8s} "
          f"{'route um':>8s} {'span um':>8s}  end")
    for path in paths:
        cell_delay = 0.0
        wire_delay = 0.0
        cells = 0
        travelled = 0.0
        previous = None
        first = None
        last = None
        # A driving pin carries a fanout, a load pin none
        for fanout, delay, point, kind in path["points"]:
            if fanout is None:
                wire_delay += delay
            else:
                cell_delay += delay
                if kind not in ("in", "out"):
                    cells += 1
            place = where(point, places)
            if place is not None:
                if previous is not None:
                    travelled += abs(place[0] - previous[0]) + abs(place[1] - previous[1])
                previous = place
                first = first or place
                last = place
        span = abs(last[0] - first[0]) + abs(last[1] - first[1]) if first and last else float("nan")
        end = path["points"][-1][2] if path["points"] else "?"
        print(f"{path['class']:36s} {path['slack']:7.1f} {cells:5d} {cell_delay:8.1f} {wire_delay:8.1f} "
              f"{travelled:8.1f} {span:8.1f}  {end}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    classes = commands.add_parser("classes")
    classes.add_argument("--tsv", required=True, help="sign-off's sta.tsv of one mode and corner")
    classes.add_argument("--near", type=float, default=33.0, help="also count endpoints under this slack, ps")
    classes.add_argument("--list", required=True, help="worst path of each class, for grade_paths.tcl")
    details = commands.add_parser("details")
    details.add_argument("--log", required=True)
    details.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.command == "classes":
        return command_classes(args)
    return command_details(args)


if __name__ == "__main__":
    sys.exit(main())
