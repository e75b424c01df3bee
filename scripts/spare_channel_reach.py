#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_channel_reach.py : reach of spare groups outside pin channels
# ----------------------------------------------------------------------------
# Reads a routed DEF and the spare list of the views, leaves out the groups
# that stand in a pin channel (the soft placement blockages), and reports
# how many placed cells would then lie beyond the reach of every group left.

import argparse
import collections
import re
import sys

CANNOT_RUN = 2

POINT = re.compile(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000.0
    channels = []
    cells = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES" and "SOFT" in line:
                match = RECT.search(line)
                if match:
                    channels.append([int(value) / units for value in match.groups()])
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                fields = line.split()
                match = POINT.search(line)
                if match and not fields[2].startswith("fakeram"):
                    cells.append((fields[1], int(match.group(1)) / units, int(match.group(2)) / units))
    return channels, cells


def read_groups(path):
    groups = collections.OrderedDict()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["centre_x_um"] == "-":
                continue
            groups[row["group"]] = (float(row["centre_x_um"]), float(row["centre_y_um"]))
    return groups


def inside(channels, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the views")
    parser.add_argument("--reach", type=float, default=25.0)
    args = parser.parse_args()

    try:
        channels, cells = read_def(args.def_path)
        groups = read_groups(args.spares)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare_channel_reach: {error}", file=sys.stderr)
        return CANNOT_RUN
    if not channels or not cells or not groups:
        print("spare_channel_reach: no channel, cell or full group found", file=sys.stderr)
        return CANNOT_RUN

    in_channel = [name for name, (x, y) in groups.items() if inside(channels, x, y)]
    outside = [centre for name, centre in groups.items() if name not in in_channel]
    print(f"{len(channels)} pin channels, {len(groups)} full groups, "
          f"{len(in_channel)} in channels: {' '.join(in_channel)}")

    # Cell origins stand for their centres, within half a cell
    beyond = 0
    beyond_in_channel = 0
    farthest = 0.0
    for name, x, y in cells:
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in outside)
        farthest = max(farthest, distance)
        if distance > args.reach:
            beyond += 1
            beyond_in_channel += inside(channels, x, y)
    print(f"without the channel groups: {beyond} of {len(cells)} placed cells beyond "
          f"{args.reach:g} um, {beyond_in_channel} of them in channels, farthest {farthest:.1f} um")

    for number, box in enumerate(channels):
        logic = sum(1 for name, x, y in cells
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]
                    and not name.startswith(("FILLER", "TAP", "PHY")))
        print(f"channel {number}: x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um, "
              f"{logic} logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
