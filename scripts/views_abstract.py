#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_abstract.py : LEF abstract against the routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FAULT = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# ============================================================================
# LEF abstract
# ============================================================================

class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}          # name -> {"direction", "use", "shapes": {layer: [rect]}}
        self.obstructions = {}  # layer -> [rect]


def microns_to_units(text, scale):
    return round(float(text) * scale)


def read_abstract(path, scale):
    abstract = Abstract()
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")

    pin = None
    shapes = None
    layer = None
    in_macro = False
    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]

        if not in_macro:
            if keyword == "MACRO":
                if abstract.name:
                    raise CannotRun(f"{path} holds more than one macro")
                abstract.name = words[1]
                in_macro = True
            continue

        if keyword == "PIN" and pin is None and shapes is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": {}}
            shapes = pin["shapes"]
        elif keyword == "OBS" and pin is None:
            shapes = abstract.obstructions
        elif keyword == "LAYER" and shapes is not None:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif keyword == "RECT" and layer is not None and len(words) == 5:
            x0, y0, x1, y1 = (microns_to_units(value, scale) for value in words[1:])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin is not None:
            layer = None
        elif keyword == "END" and len(words) == 1:
            layer = None
            if pin is None:
                shapes = None
        elif keyword == "END" and pin is not None and words[1] == pin["name"]:
            abstract.pins[pin["name"]] = pin
            pin = shapes = layer = None
        elif keyword == "END" and words[1] == abstract.name:
            in_macro = False
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract.size = (microns_to_units(words[1], scale), microns_to_units(words[3], scale))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SHAPE"):
            if keyword == "ORIGIN" and words[1:] != ["0", "0"]:
                raise CannotRun(f"{path} line {number}: the macro origin is not 0 0")
        else:
            raise CannotRun(f"{path} line {number} cannot be read: {raw.strip()!r}")

    if abstract.name is None or abstract.size is None:
        raise CannotRun(f"{path} holds no macro with a size")
    return abstract


# ============================================================================
# Routed DEF, pins section
# ============================================================================

def read_def_pins(path):
    """Returns (scale, die, {pin: {"direction", "use", "shapes"}})."""
    scale = die = None
    pins = {}
    section = False
    statement = []
    try:
        with open(path) as source:
            for line in source:
                if not section:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) != 4:
                            raise CannotRun(f"the die of {path} is no rectangle")
                        die = tuple(numbers)
                    elif line.startswith("PINS "):
                        section = True
                    continue
                if line.startswith("END PINS"):
                    break
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    name, pin = read_def_pin(" ".join(statement))
                    pins[name] = pin
                    statement = []
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if scale is None or die is None or not pins:
        raise CannotRun(f"{path} has no units, die or pins")
    return scale, die, pins


def read_def_pin(text):
    words = text.replace("(", " ( ").replace(")", " ) ").rstrip(";").split()
    if words[0] != "-":
        raise CannotRun(f"cannot read the DEF pin {text[:60]!r}")
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CannotRun(f"cannot read the DEF pin {words[1]} near {' '.join(words[index:index + 4])!r}")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            ports.append({"rects": [], "origin": None})
            index += 2
        elif keyword == "LAYER":
            numbers = [int(value) for value in words[index + 3:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            if not ports:
                ports.append({"rects": [], "origin": None})
            ports[-1]["rects"].append((words[index + 2], numbers))
            index += 3 + 6 + 2
        elif keyword in ("PLACED", "FIXED"):
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            if orient != "N":
                raise CannotRun(f"DEF pin {words[1]} is placed {orient}, which is not read")
            if not ports:
                raise CannotRun(f"DEF pin {words[1]} is placed before any shape")
            ports[-1]["origin"] = (x, y)
            index += 7
        else:
            raise CannotRun(f"DEF pin {words[1]}: {keyword} is not read")
    for port in ports:
        if port["origin"] is None:
            raise CannotRun(f"DEF pin {words[1]} has a port that is not placed")
        x, y = port["origin"]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            pin["shapes"].setdefault(layer, []).append(
                (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
    return words[1], pin


# ============================================================================
# Pins
# ============================================================================

def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    sides = [side for side, touch in (("west", x0 <= 0), ("east", x1 >= width),
                                      ("south", y0 <= 0), ("north", y1 >= height)) if touch]
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def compare_pins(abstract, def_pins, die):
    faults = []
    x_offset, y_offset = die[0], die[1]
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract.size != (width, height):
        faults.append(f"the LEF size {abstract.size} is not the die {width} by {height}")

    for name in sorted(set(def_pins) - set(abstract.pins)):
        faults.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(abstract.pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")

    sides = {}
    for name in sorted(set(def_pins) & set(abstract.pins)):
        lef_pin, def_pin = abstract.pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                faults.append(f"pin {name}: {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        def_shapes = {layer: sorted((x0 - x_offset, y0 - y_offset, x1 - x_offset, y1 - y_offset)
                                    for x0, y0, x1, y1 in rects)
                      for layer, rects in def_pin["shapes"].items()}
        lef_shapes = {layer: sorted(rects) for layer, rects in lef_pin["shapes"].items() if rects}
        if set(def_shapes) != set(lef_shapes):
            faults.append(f"pin {name}: layers {sorted(lef_shapes)} in the LEF, {sorted(def_shapes)} in the DEF")
            continue
        for layer in def_shapes:
            if def_shapes[layer] != lef_shapes[layer]:
                faults.append(f"pin {name} on {layer}: LEF {shape_text(lef_shapes[layer])}, "
                              f"DEF {shape_text(def_shapes[layer])}")
        if def_pin["use"] == "SIGNAL":
            for layer, rects in def_shapes.items():
                lef_side = side_of(lef_shapes[layer][0], *abstract.size)
                def_side = side_of(rects[0], width, height)
                if lef_side != def_side:
                    faults.append(f"pin {name}: {lef_side} edge in the LEF, {def_side} in the DEF")
                if def_side not in ("west", "east", "south", "north"):
                    faults.append(f"pin {name} does not lie on exactly one edge ({def_side})")
                key = (def_side, layer)
                sides[key] = sides.get(key, 0) + 1
    return faults, sides


def shape_text(rects, limit=2):
    text = ", ".join("({} {} {} {})".format(*rect) for rect in rects[:limit])
    return text + (f" and {len(rects) - limit} more" if len(rects) > limit else "")


# ============================================================================
# Obstructions
# ============================================================================

def region_of(database, rects):
    region = database.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(database.Box(x0, y0, x1, y1))
    region.merge()
    return region


def check_obstructions(database, abstract, def_path, lef_files, die, metal_layers, signal_layers):
    options = database.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = database.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {def_path} with its LEF files: {error}")
    top = layout.top_cell()
    scale = round(1 / layout.dbu)

    faults = []
    rows = []
    die_box = database.Box(0, 0, die[2] - die[0], die[3] - die[1])
    shift = database.Trans(-die[0], -die[1])
    for layer in metal_layers:
        indexes = [index for index in layout.layer_indexes()
                   if layout.get_info(index).name in (layer, f"{layer}.PIN")]
        routed = database.Region()
        for index in indexes:
            routed += database.Region(top.begin_shapes_rec(index))
        routed.transform(shift)
        routed.merge()

        rects = list(abstract.obstructions.get(layer, []))
        for pin in abstract.pins.values():
            rects += pin["shapes"].get(layer, [])
        if scale != 1000:
            raise CannotRun(f"the DEF database unit is 1/{scale} um, not 1/1000")
        blocked = region_of(database, rects)

        uncovered = routed - blocked
        open_area = database.Region(die_box) - blocked
        routed_area = routed.area() / 1e6
        uncovered_area = uncovered.area() / 1e6
        open_fraction = open_area.area() / die_box.area()
        rows.append((layer, routed_area, uncovered_area, 100 * (1 - open_fraction)))
        if not uncovered.is_empty():
            box = next(iter(uncovered.each())).bbox()
            faults.append(f"{layer}: {uncovered_area:.3f} um2 of routed shapes lie outside the LEF "
                          f"obstructions and pins, the first at ({box.left / 1e3:.3f}, "
                          f"{box.bottom / 1e3:.3f})")
        if layer in signal_layers and not open_area.is_empty():
            faults.append(f"{layer}: the obstructions leave {open_area.area() / 1e6:.1f} um2 "
                          f"({100 * open_fraction:.1f}%) of the die open to the chip's wires")
    return faults, rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its routed DEF.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the block")
    parser.add_argument("--lefs", nargs="+", required=True,
                        help="technology, cell and macro LEF files that the DEF needs")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9",
                        help="layers whose routed shapes must be blocked")
    parser.add_argument("--signal-layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers that must be blocked over the whole die")
    args = parser.parse_args()

    try:
        import klayout.db as database
    except ImportError as error:
        print(f"abstract check CANNOT RUN: the KLayout module is missing ({error})")
        return CANNOT_RUN

    try:
        scale, die, def_pins = read_def_pins(args.def_file)
        abstract = read_abstract(args.lef, scale)
        pin_faults, sides = compare_pins(abstract, def_pins, die)
        shape_faults, rows = check_obstructions(database, abstract, args.def_file, args.lefs, die,
                                                args.layers.split(), args.signal_layers.split())
    except CannotRun as error:
        print(f"abstract check CANNOT RUN: {error}")
        return CANNOT_RUN

    faults = pin_faults + shape_faults
    for fault in faults[:30]:
        print(f"FAULT {fault}")
    if len(faults) > 30:
        print(f"FAULT {len(faults) - 30} more")

    print(f"{'edge':<6} {'layer':<6} {'pins':>5}")
    for (side, layer), count in sorted(sides.items()):
        print(f"{side:<6} {layer:<6} {count:>5}")
    print(f"{'layer':<6} {'routed um2':>11} {'unblocked um2':>14} {'die blocked %':>14}")
    for layer, routed_area, uncovered_area, blocked in rows:
        print(f"{layer:<6} {routed_area:>11.1f} {uncovered_area:>14.3f} {blocked:>14.1f}")
    verdict = "FAIL" if faults else "PASS"
    print(f"abstract check {verdict}: {abstract.name}, {len(abstract.pins)} LEF pins, {len(def_pins)} DEF pins, "
          f"{len(pin_faults)} pin faults, {len(shape_faults)} obstruction faults")
    return FAULT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
