#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_tables.py : outline, macro, pin and bump tables
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import tomllib

DEF_ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIDES = ["West", "East", "South", "North"]

# Feed points of one bump lie within its 16 um pad and bumps stand 40 um
# apart, so a gap of more than 10 um on either axis starts another bump.
BUMP_GAP = 10.0

# A pin counts as on an edge when its shape reaches within this of it (um)
EDGE_TOLERANCE = 0.01


class TableError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise TableError("the macro LEF files define no macro")
    return sizes


def read_def(path, macro_sizes):
    design = {"units": None, "die": None, "rows": [], "macros": []}
    section = None
    statement = []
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
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]),
                                           int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and statement[2] in macro_sizes:
                macro = {"name": statement[1].replace("\\", ""), "cell": statement[2]}
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        macro["x"] = int(statement[index + 2])
                        macro["y"] = int(statement[index + 3])
                        macro["orient"] = statement[index + 5]
                if "x" not in macro:
                    raise TableError(f"macro {macro['name']} is not placed in {path}")
                design["macros"].append(macro)
            statement = []
    if design["units"] is None or design["die"] is None:
        raise TableError(f"{path} has no units or die area")
    if not design["rows"]:
        raise TableError(f"{path} has no rows")
    if not design["macros"]:
        raise TableError(f"{path} places none of the given macros")
    return design


def read_abstract(path):
    abstract = {"size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and abstract["size"] is None:
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                abstract["pins"][words[1]] = pin
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pin["shapes"].append((layer, x0, y0, x1, y1))
            elif pin and words[:2] == ["END", pin["name"]]:
                pin = None
            elif words[0] == "OBS":
                break
    if abstract["size"] is None or not abstract["pins"]:
        raise TableError(f"{path} has no block size or no pins")
    for name, pin in abstract["pins"].items():
        if not pin["shapes"]:
            raise TableError(f"pin {name} of {path} has no shape")
    return abstract


def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise TableError(f"{path} has no [power] sources")
    rails = {}
    for net, points in sources.items():
        rails[net] = []
        for point in points:
            if len(point) != 3:
                raise TableError(f"source {point} of {net} is not [layer, x, y]")
            rails[net].append((point[0], float(point[1]), float(point[2])))
    if not rails:
        raise TableError(f"{path} lists no power sources")
    return rails


# ============================================================================
# Tables
# ============================================================================

def shown_path(path):
    relative = os.path.relpath(path)
    return os.path.basename(path) if relative.startswith("..") else relative


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return f".. table:: {title}\n\n" + "\n".join("   " + text for text in body) + "\n"


def write_table(out_dir, name, description, sources, label, title, header, rows):
    banner = "-" * 75
    lines = [f".. {banner}", f".. {name}  {description}", f".. {banner}",
             ".. Generated by scripts/layout_tables.py. Do not edit: rerun it."]
    for path in sources:
        lines.append(f".. Read {shown_path(path)} (sha256 {digest(path)})")
    text = "\n".join(lines) + "\n\n" + rst_table(f"{title}, {label}", header, rows)
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write(text)


def core_of(design):
    units = design["units"]
    heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    row_height = min(steps) if steps else None
    if row_height is None:
        raise TableError("the DEF has a single row, so its height is unknown")
    x0 = min(row[0] for row in design["rows"])
    y0 = heights[0]
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = heights[-1] + row_height
    return [value / units for value in (x0, y0, x1, y1)], row_height / units, len(heights)


def outline_table(design, abstract, macro_sizes):
    units = design["units"]
    die = [value / units for value in design["die"]]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width - abstract["size"][0]) > EDGE_TOLERANCE or \
            abs(height - abstract["size"][1]) > EDGE_TOLERANCE:
        raise TableError(f"the die is {width} x {height} um but the abstract is "
                         f"{abstract['size'][0]} x {abstract['size'][1]} um")
    core, row_height, row_count = core_of(design)
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    macro_area = sum(macro_sizes[macro["cell"]][0] * macro_sizes[macro["cell"]][1]
                     for macro in design["macros"])
    if max(margins) - min(margins) < EDGE_TOLERANCE:
        margin_text = f"{number(margins[0])} um on every side"
    else:
        margin_text = "W {} S {} E {} N {} um".format(*(number(value) for value in margins))
    rows = [
        ("Die", f"{number(width)} x {number(height)} um"),
        ("Aspect ratio, die", f"{width / height:.3f}"),
        ("Core", f"({number(core[0])}, {number(core[1])}) to ({number(core[2])}, {number(core[3])}) um"),
        ("Core size", f"{number(core_w)} x {number(core_h)} um"),
        ("Core margin", margin_text),
        ("Core area", f"{number(core_w * core_h, 1)} um2"),
        ("Rows", f"{row_count} of {number(row_height, 3)} um"),
        ("Macros", f"{len(design['macros'])}, {number(macro_area, 1)} um2"),
    ]
    return ("Item", "Value"), rows


def macro_use(name):
    patterns = [
        (r"g_slot\[(\d+)\]", "staging, record slot {}"),
        (r"g_bank\[(\d+)\]", "cost bank {}"),
    ]
    for pattern, text in patterns:
        match = re.search(pattern, name)
        if match:
            return text.format(match.group(1))
    match = re.search(r"u_chroma_rollback\.g_macro\[(\d+)\]", name)
    if match:
        index = int(match.group(1))
        copy = "ancestor" if index < 4 else "children"
        return f"chroma, {copy} copy, macro {index}"
    return "other"


def macro_group(name):
    use = macro_use(name)
    return use.split(",")[0].split(" ")[0] if use != "other" else "other"


def macro_box(macro, sizes, units):
    width, height = sizes[macro["cell"]]
    if macro["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = macro["x"] / units
    y = macro["y"] / units
    return x, y, x + width, y + height


def macro_table(design, sizes):
    units = design["units"]
    rows = []
    for macro in sorted(design["macros"], key=lambda item: (item["x"], -item["y"])):
        x0, y0, x1, y1 = macro_box(macro, sizes, units)
        instance = re.sub(r"\.u_sram\.u_macro$", "", macro["name"])
        rows.append((f"``{instance}``", macro["cell"], macro_use(macro["name"]),
                     number(x0, 3), number(y0, 3),
                     DEF_ORIENTS.get(macro["orient"], macro["orient"])))
    header = ("Instance", "Cell", "Use", "x (um)", "y (um)", "Orient")
    return header, rows


def group_table(design, sizes):
    units = design["units"]
    groups = {}
    for macro in design["macros"]:
        groups.setdefault(macro_group(macro["name"]), []).append(
            macro_box(macro, sizes, units))
    names = {"staging": "Staging", "cost": "Banks", "chroma": "Chroma store", "other": "Other"}
    rows = []
    for group, boxes in sorted(groups.items(), key=lambda item: min(box[0] for box in item[1])):
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        rows.append((names[group], len(boxes), f"{number(x1 - x0, 3)} x {number(y1 - y0, 3)}",
                     f"{number(x0, 3)} to {number(x1, 3)}", f"{number(y0, 3)} to {number(y1, 3)}"))
    return ("Group", "Macros", "Block (um)", "x (um)", "y (um)"), rows


def pin_side(shapes, size):
    width, height = size
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 <= EDGE_TOLERANCE:
        return "West", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "East", (y0 + y1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "South", (x0 + x1) / 2
    if y1 >= height - EDGE_TOLERANCE:
        return "North", (x0 + x1) / 2
    return None, None


def signal_pins(abstract):
    ports = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, place = pin_side(pin["shapes"], abstract["size"])
        if side is None:
            raise TableError(f"pin {name} touches no edge of the abstract")
        port = re.sub(r"\[\d+\]$", "", name)
        layers = {shape[0] for shape in pin["shapes"]}
        entry = ports.setdefault(port, {"side": set(), "layers": set(), "places": []})
        entry["side"].add(side)
        entry["layers"] |= layers
        entry["places"].append(place)
    for port, entry in ports.items():
        if len(entry["side"]) != 1:
            raise TableError(f"port {port} has pins on {sorted(entry['side'])}")
    return ports


def port_table(abstract):
    ports = signal_pins(abstract)
    rows = []
    order = sorted(ports.items(), key=lambda item: (SIDES.index(next(iter(item[1]["side"]))),
                                                    min(item[1]["places"])))
    for port, entry in order:
        rows.append((next(iter(entry["side"])), f"``{port}``", len(entry["places"]),
                     " ".join(sorted(entry["layers"])), number(min(entry["places"]), 3),
                     number(max(entry["places"]), 3)))
    return ("Side", "Port", "Pins", "Layer", "From (um)", "To (um)"), rows


def side_table(abstract):
    ports = signal_pins(abstract)
    rows = []
    for side in SIDES:
        chosen = [entry for entry in ports.values() if side in entry["side"]]
        if not chosen:
            rows.append((side, 0, "none", "", ""))
            continue
        places = [place for entry in chosen for place in entry["places"]]
        layers = set().union(*(entry["layers"] for entry in chosen))
        axis = "y" if side in ("West", "East") else "x"
        rows.append((side, len(places), " ".join(sorted(layers)),
                     f"{axis} = {number(min(places), 3)}", f"{axis} = {number(max(places), 3)}"))
    return ("Side", "Pins", "Layer", "From (um)", "To (um)"), rows


def supply_straps(abstract):
    straps = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps[name] = pin["shapes"]
    if not straps:
        raise TableError("the abstract has no supply pins")
    return straps


def supply_table(abstract):
    rows = []
    for net, shapes in sorted(supply_straps(abstract).items()):
        for layer in sorted({shape[0] for shape in shapes}):
            on_layer = sorted((shape for shape in shapes if shape[0] == layer),
                              key=lambda shape: shape[1])
            centres = [(shape[1] + shape[3]) / 2 for shape in on_layer]
            widths = {round(shape[3] - shape[1], 3) for shape in on_layer}
            pitches = {round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])}
            y0 = min(shape[2] for shape in on_layer)
            y1 = max(shape[4] for shape in on_layer)
            rows.append((net, layer, len(on_layer),
                         ", ".join(number(value, 2) for value in sorted(widths)),
                         ", ".join(number(value, 2) for value in sorted(pitches)) or "n/a",
                         f"{number(centres[0])} to {number(centres[-1])}",
                         f"{number(y0, 3)} to {number(y1, 3)}"))
    return ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)",
            "y (um)"), rows


def bumps_of(points):
    bumps = []
    for point in sorted(points, key=lambda item: (item[1], item[2])):
        for bump in bumps:
            if any(abs(point[1] - other[1]) <= BUMP_GAP and abs(point[2] - other[2]) <= BUMP_GAP
                   for other in bump):
                bump.append(point)
                break
        else:
            bumps.append([point])
    return sorted(bumps, key=lambda bump: (min(p[2] for p in bump), min(p[1] for p in bump)))


def check_sources(rails, abstract):
    straps = supply_straps(abstract)
    for net, points in rails.items():
        if net not in straps:
            raise TableError(f"the abstract has no supply pin {net}")
        for layer, x, y in points:
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in straps[net]):
                raise TableError(f"feed point ({x}, {y}) of {net} lies on no {layer} strap of {net}")


def rail_table(rails):
    rows = []
    for net, points in sorted(rails.items()):
        bumps = bumps_of(points)
        sizes = sorted({len(bump) for bump in bumps})
        layers = sorted({point[0] for point in points})
        rows.append((net, len(bumps), len(points), ", ".join(str(size) for size in sizes),
                     " ".join(layers)))
    return ("Rail", "Bumps", "Feed points", "Points per bump", "Layer"), rows


def bump_table(rails):
    rows = []
    for net, points in sorted(rails.items()):
        for index, bump in enumerate(bumps_of(points), 1):
            columns = sorted({point[1] for point in bump})
            rows.append((net, index, ", ".join(number(x) for x in columns),
                         number(min(point[2] for point in bump)),
                         number(max(point[2] for point in bump)), len(bump)))
    return ("Rail", "Bump", "Strap x (um)", "First y (um)", "Last y (um)", "Points"), rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the layout tables of the documents.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--sources", required=True, help="power sources of the IR check")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of a macro")
    parser.add_argument("--run", required=True, help="run and commit of the database")
    parser.add_argument("--out", required=True, help="folder of the tables")
    args = parser.parse_args()

    for path in [args.def_file, args.abstract, args.sources] + args.macro_lef:
        if not os.path.isfile(path):
            raise TableError(f"no file {path}")
    os.makedirs(args.out, exist_ok=True)

    sizes = read_macro_sizes(args.macro_lef)
    design = read_def(args.def_file, sizes)
    abstract = read_abstract(args.abstract)
    rails = read_sources(args.sources)
    check_sources(rails, abstract)

    layout = [args.def_file] + args.macro_lef
    tables = [
        ("outline_core.rst", "Die and core of the routed layout", [args.def_file, args.abstract],
         "Die and core", outline_table(design, abstract, sizes)),
        ("outline_macros.rst", "Macro placement of the routed layout", layout,
         "Macro placement", macro_table(design, sizes)),
        ("outline_groups.rst", "Macro groups of the routed layout", layout,
         "Macro groups", group_table(design, sizes)),
        ("pins_sides.rst", "Signal pins by side", [args.abstract],
         "Signal pins by side", side_table(abstract)),
        ("pins_ports.rst", "Signal pins by port", [args.abstract],
         "Signal pins by port", port_table(abstract)),
        ("pins_supply.rst", "Supply straps of the abstract", [args.abstract],
         "Supply pins", supply_table(abstract)),
        ("bumps_rails.rst", "Bumps and feed points by rail", [args.sources, args.abstract],
         "Bumps and feed points by rail", rail_table(rails)),
        ("bumps_points.rst", "Feed points of every bump", [args.sources, args.abstract],
         "Feed points of every bump", bump_table(rails)),
    ]
    for name, description, sources, title, (header, rows) in tables:
        write_table(args.out, name, description, sources, args.run, title, header, rows)
        print(f"layout tables: {os.path.join(args.out, name)}, {len(rows)} rows")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"layout tables: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
