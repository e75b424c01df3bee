#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py : placed cells coloured by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix
# The legality unit sits inside the walker, so it is matched first.
UNITS = [
    ("ingress", "record ingress, staging", r"u_record_ingress\.", 0x1f77b4),
    ("legality", "legality unit", r"u_decision_core\.u_node_walker\.u_legality_unit\.", 0xe6c229),
    ("walker", "walker, node table", r"u_decision_core\.u_node_walker\.", 0xff7f0e),
    ("lanes", "cost lanes", r"u_decision_core\.g_lane\[", 0xd62728),
    ("banks", "bank logic", r"u_decision_core\.u_cost_banks\.", 0x9467bd),
    ("rollback", "chroma rollback", r"u_chroma_rollback\.", 0x2ca02c),
    ("writer", "output writer", r"u_output_writer\.", 0x17becf),
    ("registers", "register block", r"u_reg_block\.", 0x8c564b),
    ("crossing", "config sync, reset sync", r"(u_config_sync|u_reset_sync|u_reg_reset_sync)\.",
     0xe377c2),
]
CLOCK = ("clock", "clock tree", 0x404040)
BUFFER = ("buffer", "repair and port buffers", 0xa8a8a8)
LOOSE = ("loose", "logic of no unit", 0xdcdcdc)
SPARE = ("spare", "spare-cell groups", 0x000000)
SPARE_NAME = re.compile(r"^spare_")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|macro_clock)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
SYNTHESIZED = re.compile(r"^_\d+_$")

# Pins that join the scan chain, clocks and enables would carry a unit
# across the whole layout, so they take no part in the propagation.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
MAX_NET_PINS = 40

PIN_GROUPS = [
    ("cin_*", r"cin_", "West", 0x1f77b4),
    ("tree_*", r"tree_", "East", 0x17becf),
    ("chroma_*", r"chroma_", "East", 0x2ca02c),
    ("reg_* port", r"reg_(?!clk$|rst_n$)", "South", 0x8c564b),
    ("clocks, resets", r"(clk|reg_clk|rst_n|reg_rst_n)$", "South", 0x000000),
    ("scan_*", r"scan_", "South", 0x606060),
]


class PictureError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    block = words[1] == "BLOCK"
                    sizes.setdefault(name, [0.0, 0.0, block])[2] = block
                elif name and words[:1] == ["SIZE"]:
                    entry = sizes.setdefault(name, [0.0, 0.0, False])
                    entry[0] = float(words[1])
                    entry[1] = float(words[3])
    if not sizes:
        raise PictureError("the LEF files define no cell")
    return sizes


def read_def(path):
    design = {"units": None, "die": None, "cells": {}, "pins": [], "nets": []}
    section = None
    statement = []
    connections = []
    in_routing = False
    use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:2] == ["UNITS", "DISTANCE"]:
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    connections = []
                    in_routing = False
                    use = None
                    words = words[2:]
                for index, word in enumerate(words):
                    if word.startswith("+"):
                        in_routing = True
                        if words[index + 1:index + 2] == ["USE"]:
                            use = words[index + 2]
                    elif not in_routing and word == "(":
                        connections.append((words[index + 1], words[index + 2]))
                if words[-1] == ";":
                    design["nets"].append((use, connections))
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        design["cells"][statement[1]] = (
                            statement[2], int(statement[index + 2]),
                            int(statement[index + 3]), statement[index + 5])
                        break
            elif section == "PINS" and statement[0] == "-":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED"):
                        design["pins"].append((statement[1], int(statement[index + 2]),
                                               int(statement[index + 3])))
            statement = []
    if design["units"] is None or design["die"] is None:
        raise PictureError(f"{path} has no units or die area")
    if not design["cells"] or not design["nets"]:
        raise PictureError(f"{path} has no placed components or no nets")
    return design


# ============================================================================
# Units
# ============================================================================

def unit_of(name):
    for unit, _, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def assign_units(design, sizes):
    kinds = {}
    labels = {}
    for raw_name, (master, _, _, _) in design["cells"].items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise PictureError(f"no LEF for cell {master}")
        name = raw_name.replace("\\", "")
        unit = unit_of(name)
        if SPARE_NAME.match(name):
            kinds[raw_name] = SPARE[0]
        elif unit:
            kinds[raw_name] = unit
            labels[raw_name] = unit
        elif CLOCK_NAME.match(name):
            kinds[raw_name] = CLOCK[0]
        elif not SYNTHESIZED.match(name) and BUFFER_CELL.match(master):
            kinds[raw_name] = BUFFER[0]
        else:
            kinds[raw_name] = LOOSE[0]

    # Synthesis flattened the design and left most cells without a unit in
    # their name. Each such cell takes the unit that most of its neighbours
    # on signal nets already hold, spreading out from the named registers.
    nets = []
    for use, connections in design["nets"]:
        if use in ("CLOCK", "POWER", "GROUND") or len(connections) > MAX_NET_PINS:
            continue
        members = [cell for cell, pin in connections
                   if cell in kinds and pin not in SKIPPED_PINS]
        if len(members) > 1:
            nets.append(members)

    order = [unit for unit, _, _, _ in UNITS]
    while True:
        votes = collections.defaultdict(collections.Counter)
        for members in nets:
            held = collections.Counter(labels[cell] for cell in members if cell in labels)
            if not held:
                continue
            for cell in members:
                if cell not in labels and kinds[cell] not in (CLOCK[0], SPARE[0]):
                    votes[cell].update(held)
        if not votes:
            break
        for cell, counter in votes.items():
            labels[cell] = max(counter, key=lambda unit: (counter[unit], -order.index(unit)))

    for cell, kind in kinds.items():
        if kind == LOOSE[0] and cell in labels:
            kinds[cell] = labels[cell]
    return kinds


# ============================================================================
# Drawing
# ============================================================================

# Margins and spacing in pixels of the picture
LEFT_PX = 90
RIGHT_PX = 120
TOP_PX = 26
TICK_PX = 6
LEVEL_PX = 30
ROW_PX = 20


class Drawing:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("units")
        self.styles = []
        self.text_layers = {}

    def layer(self, colour, frame=None, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, colour, colour if frame is None else frame, width))
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, colour, string, x, y, halign=0, valign=2):
        # The view draws texts in the frame colour of their layer
        if colour not in self.text_layers:
            self.text_layers[colour] = self.layer(colour)
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        self.top.shapes(self.text_layers[colour]).insert(label)

    def save(self, path, view_box, width, height):
        view = lay.LayoutView()
        settings = {
            "background-color": "#ffffff", "grid-visible": "false",
            "grid-show-ruler": "false", "text-visible": "true",
            "text-font": "0", "default-font-size": "1",
        }
        for name, value in settings.items():
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, frame, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, view_box, False)


def macro_label(name, master):
    index = re.search(r"\[(\d+)\]\.u_sram", name)
    index = int(index.group(1)) if index else 0
    if "staging" in name:
        return "staging", f"S{index}"
    if "cost_banks" in name:
        return "banks", f"B{index}"
    if "chroma" in name:
        return "chroma", f"{'A' if index < 4 else 'C'}{index}"
    return "other", master


def draw(design, sizes, kinds, title, path, width):
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_w = die[2] - die[0]
    pixel = die_w / (width - LEFT_PX - RIGHT_PX)
    drawing = Drawing(1.0 / units)

    colours = {unit: colour for unit, _, _, colour in UNITS}
    colours.update({CLOCK[0]: CLOCK[2], BUFFER[0]: BUFFER[2], LOOSE[0]: LOOSE[2],
                    SPARE[0]: SPARE[2]})

    # Layers, each drawn over the ones before it
    die_layer = drawing.layer(0xffffff, frame=0x000000, width=2)
    cell_layers = {kind: drawing.layer(colour) for kind, colour in colours.items()}
    macro_layer = drawing.layer(0xf0f0f0, frame=0x000000, width=2)
    pin_layers = {name: drawing.layer(colour) for name, _, _, colour in PIN_GROUPS}

    drawing.box(die_layer, *die)

    # Standard cells
    counts = collections.Counter()
    spare_boxes = {}
    for raw_name, (master, x, y, orient) in design["cells"].items():
        kind = kinds.get(raw_name)
        if kind is None or sizes[master][2]:
            continue
        cell_w, cell_h, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        x0, y0 = x / units, y / units
        drawing.box(cell_layers[kind], x0, y0, x0 + cell_w, y0 + cell_h)
        counts[kind] += 1
        if kind == SPARE[0]:
            group = raw_name.rsplit("_", 1)[0]
            low_x, low_y, high_x, high_y = spare_boxes.get(group, (x0, y0, x0 + cell_w, y0 + cell_h))
            spare_boxes[group] = (min(low_x, x0), min(low_y, y0),
                                  max(high_x, x0 + cell_w), max(high_y, y0 + cell_h))

    # Spare groups, drawn larger than they are so that they show
    for low_x, low_y, high_x, high_y in spare_boxes.values():
        margin = 2 * pixel
        drawing.box(cell_layers[SPARE[0]], low_x - margin, low_y - margin,
                    high_x + margin, high_y + margin)

    # Macros
    groups = {}
    for raw_name, (master, x, y, orient) in design["cells"].items():
        if master not in sizes or not sizes[master][2]:
            continue
        cell_w, cell_h, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_w, cell_h = cell_h, cell_w
        x0, y0 = x / units, y / units
        drawing.box(macro_layer, x0, y0, x0 + cell_w, y0 + cell_h)
        group, label = macro_label(raw_name.replace("\\", ""), master)
        drawing.text(0x000000, label, x0 + cell_w / 2, y0 + cell_h / 2, halign=1, valign=1)
        low, high = groups.get(group, (x0, x0 + cell_w))
        groups[group] = (min(low, x0), max(high, x0 + cell_w))
    group_titles = {"staging": "staging S0-S3", "banks": "cost banks B0-B7",
                    "chroma": "chroma A0-A3 ancestor, C4-C7 children"}
    for group, (low, high) in groups.items():
        drawing.text(0x000000, group_titles.get(group, group), (low + high) / 2,
                     die[3] + 4 * pixel, halign=1, valign=2)

    # Pins
    tick = TICK_PX * pixel
    spans = {}
    for raw_name, x, y in design["pins"]:
        name = raw_name.replace("\\", "")
        for group, pattern, side, _ in PIN_GROUPS:
            if re.match(pattern, name):
                break
        else:
            continue
        x, y = x / units, y / units
        half = 0.5 * pixel
        if side == "West":
            drawing.box(pin_layers[group], die[0] - tick, y - half, die[0], y + half)
        elif side == "East":
            drawing.box(pin_layers[group], die[2], y - half, die[2] + tick, y + half)
        else:
            drawing.box(pin_layers[group], x - half, die[1] - tick, x + half, die[1])
        place = y if side in ("West", "East") else x
        low, high, count = spans.get(group, (place, place, 0))
        spans[group] = (min(low, place), max(high, place), count + 1)

    # Pin sides, one bracket a port group
    levels = collections.Counter()
    line = 1.5 * pixel
    for group, _, side, colour in PIN_GROUPS:
        if group not in spans:
            continue
        low, high, count = spans[group]
        label = f"{group} ({count})"
        offset = tick + (4 + 10 * levels[side]) * pixel
        if side == "South":
            offset = tick + (4 + LEVEL_PX * levels[side]) * pixel
        levels[side] += 1
        middle = (low + high) / 2
        if side == "West":
            x = die[0] - offset
            drawing.box(pin_layers[group], x - line, low, x, high)
            drawing.text(colour, group, x - 4 * pixel, middle, halign=2, valign=2)
            drawing.text(colour, f"({count})", x - 4 * pixel, middle, halign=2, valign=0)
        elif side == "East":
            x = die[2] + offset
            drawing.box(pin_layers[group], x, low, x + line, high)
            x = die[2] + tick + 30 * pixel
            drawing.text(colour, group, x, middle, halign=0, valign=2)
            drawing.text(colour, f"({count})", x, middle, halign=0, valign=0)
        else:
            y = die[1] - offset
            drawing.box(pin_layers[group], low - pixel, y - line, high + pixel, y)
            drawing.text(colour, label, (low + high) / 2, y - 3 * pixel, halign=1, valign=0)
    bottom = die[1] - tick - (4 + LEVEL_PX * levels["South"]) * pixel

    # Legend
    entries = [(colours[unit], text) for unit, text, _, _ in UNITS]
    entries += [(CLOCK[2], CLOCK[1]), (BUFFER[2], BUFFER[1])]
    if counts[LOOSE[0]]:
        entries.append((LOOSE[2], LOOSE[1]))
    if counts[SPARE[0]]:
        entries.append((SPARE[2], SPARE[1]))
    columns = 3
    left = die[0] - LEFT_PX * pixel + 10 * pixel
    column_w = (width - 20) * pixel / columns
    swatch = 12 * pixel
    for index, (colour, text) in enumerate(entries):
        row, column = divmod(index, columns)
        x = left + column * column_w
        y = bottom - (row + 1) * ROW_PX * pixel
        drawing.box(drawing.layer(colour), x, y - swatch / 2, x + swatch, y + swatch / 2)
        drawing.text(0x000000, text, x + swatch + 6 * pixel, y, halign=0, valign=1)
    rows = (len(entries) + columns - 1) // columns
    caption_y = bottom - (rows + 1) * ROW_PX * pixel
    drawing.text(0x505050, title, left, caption_y, halign=0, valign=1)

    view_box = db.DBox(die[0] - LEFT_PX * pixel, caption_y - ROW_PX * pixel,
                       die[2] + RIGHT_PX * pixel, die[3] + TOP_PX * pixel)
    height = round(view_box.height() / pixel)
    drawing.save(path, view_box, width, height)
    return counts, height


# ============================================================================
# Placement table
# ============================================================================

def write_table(design, sizes, kinds, sources, label, path):
    units = design["units"]
    places = collections.defaultdict(list)
    for raw_name, (master, x, y, _) in design["cells"].items():
        if raw_name in kinds and not sizes[master][2]:
            places[kinds[raw_name]].append((x / units, y / units))

    # The middle 80% of the cells, so that a few strays do not stretch it
    def middle(values):
        values = sorted(values)
        return values[int(0.1 * (len(values) - 1))], values[int(0.9 * (len(values) - 1))]

    rows = []
    for unit, text, _, _ in UNITS:
        if not places[unit]:
            raise PictureError(f"no cell of the unit {unit} is placed")
        x0, x1 = middle(point[0] for point in places[unit])
        y0, y1 = middle(point[1] for point in places[unit])
        rows.append((text, f"{len(places[unit]):,}", f"{x0:.0f} to {x1:.0f}",
                     f"{y0:.0f} to {y1:.0f}"))
    header = ("Unit", "Cells", "x (um)", "y (um)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    banner = "-" * 75
    name = os.path.basename(path)
    lines = [f".. {banner}", f".. {name}  Standard-cell place of each unit",
             f".. {banner}", ".. Generated by scripts/unit_picture.py. Do not edit: rerun it."]
    for source in sources:
        hasher = hashlib.sha256()
        with open(source, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(chunk)
        shown = os.path.relpath(source)
        shown = os.path.basename(source) if shown.startswith("..") else shown
        lines.append(f".. Read {shown} (sha256 {hasher.hexdigest()[:12]})")
    lines += ["", f".. table:: Standard-cell place of each unit, {label}", ""]
    lines += ["   " + text for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--title", required=True, help="caption with the run and commit")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--table", help="reStructuredText table of the unit places")
    parser.add_argument("--run", help="run and commit of the database, for the table")
    args = parser.parse_args()
    if args.table and not args.run:
        raise PictureError("--table needs --run")

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise PictureError(f"no file {path}")

    sizes = read_cell_sizes(args.lef)
    design = read_def(args.def_file)
    kinds = assign_units(design, sizes)
    counts, height = draw(design, sizes, kinds, args.title, args.out, args.width)
    if args.table:
        write_table(design, sizes, kinds, [args.def_file], args.run, args.table)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise PictureError(f"no picture written to {args.out}")

    total = sum(counts.values())
    for kind, count in counts.most_common():
        print(f"unit picture: {kind:10s} {count:7d} cells  {100.0 * count / total:5.1f} %")
    print(f"unit picture: {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, ValueError, IndexError) as error:
        print(f"unit picture: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
