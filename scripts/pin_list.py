#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_list.py : pin list of the LEF abstract, and its check
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

# Supply pins are left out. In the abstract they are M9 straps across the
# whole core, so they lie on no side, and their shapes follow the power grid
# settings rather than the pin plan.
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE_UM = 0.001
COLUMNS = ["pin", "side", "layer", "x_um", "y_um"]


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def lef_lines(path):
    """Yields the words of every line, without comments or quoted strings,
    and whether the line ends a statement."""
    quoted = False
    with open(path) as handle:
        for line in handle:
            kept = []
            for char in line:
                if char == '"':
                    quoted = not quoted
                elif char == "#" and not quoted:
                    break
                elif not quoted:
                    kept.append(char)
            text = "".join(kept)
            words = text.replace(";", " ").split()
            if words:
                yield words, ";" in text


def read_lef(path, macro):
    if not os.path.isfile(path):
        raise InputError(f"no LEF at {path}")
    size = None
    pins = {}
    in_macro = False
    pin = None
    for words, _ in lef_lines(path):
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == macro
        elif not in_macro:
            continue
        elif keyword == "END" and words[1:] == [macro]:
            in_macro = False
        elif keyword == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"unreadable SIZE in {path}: {' '.join(words)}")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "layer": None, "rect": None, "layers": []}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif keyword == "END" and words[1:] == [pin["name"]]:
            pin = None
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            pin["layers"].append(words[1])
        elif keyword == "RECT" and pin["rect"] is None:
            numbers = [word for word in words[1:] if word != "MASK"]
            if len(numbers) < 4 or not pin["layers"]:
                raise InputError(f"unreadable RECT of pin {pin['name']}: {' '.join(words)}")
            pin["rect"] = tuple(float(value) for value in numbers[-4:])
            pin["layer"] = pin["layers"][-1]
    if size is None:
        raise InputError(f"{path} has no MACRO {macro} with a SIZE")
    return size, pins


def side_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touches = [side for side, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                      ("south", y0 <= 0), ("north", y1 >= height)) if hit]
    if len(touches) == 1:
        return touches[0]
    return "inside" if not touches else "corner"


def lef_pins(path, macro):
    size, pins = read_lef(path, macro)
    listed = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["rect"] is None:
            raise InputError(f"pin {name} of {path} has no shape")
        x0, y0, x1, y1 = pin["rect"]
        listed[name] = {"side": side_of(pin["rect"], size), "layer": pin["layer"],
                        "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    if not listed:
        raise InputError(f"{path} has no signal pins in MACRO {macro}")
    return listed


# ============================================================================
# Pin list
# ============================================================================

def write_list(pins, lef_path, run, output):
    with open(lef_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    lines = [f"# Signal pins, written by scripts/pin_list.py from {run}, "
             f"{os.path.basename(lef_path)} (sha256 {digest})",
             "\t".join(COLUMNS)]
    for name in sorted(pins):
        pin = pins[name]
        lines.append(f"{name}\t{pin['side']}\t{pin['layer']}\t{pin['x']:.3f}\t{pin['y']:.3f}")
    text = "\n".join(lines) + "\n"
    if output:
        with open(output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"{len(pins)} pins written", file=sys.stderr)


def read_list(path):
    if not os.path.isfile(path):
        raise InputError(f"no pin list at {path}")
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip() or fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: expected {len(COLUMNS)} fields")
            name, side, layer, x, y = fields
            if name in pins:
                raise InputError(f"{path}:{number}: pin {name} listed twice")
            pins[name] = {"side": side, "layer": layer, "x": float(x), "y": float(y)}
    if not pins:
        raise InputError(f"{path} lists no pins")
    return pins


def compare(listed, found):
    differences = []
    for name in sorted(set(listed) | set(found)):
        if name not in found:
            differences.append(f"{name}: in the list, not in the LEF")
            continue
        if name not in listed:
            differences.append(f"{name}: in the LEF, not in the list")
            continue
        old, new = listed[name], found[name]
        if old["side"] != new["side"]:
            differences.append(f"{name}: side {new['side']}, listed {old['side']}")
        if old["layer"] != new["layer"]:
            differences.append(f"{name}: layer {new['layer']}, listed {old['layer']}")
        # A small allowance keeps a move of exactly 1 nm inside the tolerance
        # despite float error.
        if (abs(old["x"] - new["x"]) > TOLERANCE_UM + 1e-6
                or abs(old["y"] - new["y"]) > TOLERANCE_UM + 1e-6):
            differences.append(f"{name}: at ({new['x']:.3f}, {new['y']:.3f}), "
                               f"listed ({old['x']:.3f}, {old['y']:.3f})")
    return differences


# ============================================================================
# Pin moved by one track
# ============================================================================

def track_pitch(tech_path, layer):
    if not os.path.isfile(tech_path):
        raise InputError(f"no technology LEF at {tech_path}")
    current = None
    direction = None
    pitch = None
    for words, ended in lef_lines(tech_path):
        # A layer block opens without a semicolon, a layer of a via with one
        if words[0] == "LAYER" and len(words) == 2 and not ended and current is None:
            current = words[1]
        elif words[0] == "END" and words[1:] == [current]:
            if current == layer:
                break
            current = None
        elif current == layer and words[0] == "DIRECTION":
            direction = words[1]
        elif current == layer and words[0] == "PITCH":
            pitch = [float(value) for value in words[1:]]
    if not pitch or direction not in ("HORIZONTAL", "VERTICAL"):
        raise InputError(f"{tech_path} gives no pitch and direction for {layer}")
    # PITCH x y gives the spacing of vertical and of horizontal tracks
    if len(pitch) == 2:
        return direction, pitch[1] if direction == "HORIZONTAL" else pitch[0]
    return direction, pitch[0]


def move_pin(lef_path, output, name, tech_path, macro):
    size, pins = read_lef(lef_path, macro)
    pin = pins.get(name)
    if pin is None or pin["rect"] is None:
        raise InputError(f"{lef_path} has no shape for pin {name}")
    direction, pitch = track_pitch(tech_path, pin["layer"])

    # Tracks of a horizontal layer are stacked in y
    dx, dy = (0.0, pitch) if direction == "HORIZONTAL" else (pitch, 0.0)
    with open(lef_path) as handle:
        lines = handle.read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = (f"{indent}RECT  {x0 + dx:.3f} {y0 + dy:.3f} "
                            f"{x1 + dx:.3f} {y1 + dy:.3f} ;")
            moved += 1
    if not moved:
        raise InputError(f"pin {name} has no RECT line of its own")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{name} on {pin['layer']} ({direction.lower()}, pitch {pitch:.3f} um in "
          f"{os.path.basename(tech_path)}): {moved} shapes moved by "
          f"({dx:.3f}, {dy:.3f}) um into {output}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes or checks the pin list of a LEF abstract.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--macro", default="sarissa")
    parser.add_argument("--run", help="run that wrote the LEF, for the list header")
    parser.add_argument("--out", help="output file (default standard output)")
    parser.add_argument("--check", metavar="LIST", help="compare the LEF with this pin list")
    parser.add_argument("--move", metavar="PIN", help="write a copy with PIN moved by one track")
    parser.add_argument("--tech", help="technology LEF with the track pitches, for --move")
    arguments = parser.parse_args()

    try:
        if arguments.move:
            if not (arguments.tech and arguments.out):
                raise InputError("--move needs --tech and --out")
            move_pin(arguments.lef, arguments.out, arguments.move, arguments.tech, arguments.macro)
            return 0
        found = lef_pins(arguments.lef, arguments.macro)
        if not arguments.check:
            if not arguments.run:
                raise InputError("--run is needed for the list header")
            write_list(found, arguments.lef, arguments.run, arguments.out)
            return 0
        listed = read_list(arguments.check)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"pin check: cannot run: {error}")
        return 2

    differences = compare(listed, found)
    for line in differences:
        print(f"DIFF {line}")
    verdict = "FAIL" if differences else "PASS"
    print(f"pin check {verdict}: {len(found)} LEF pins against {len(listed)} listed, "
          f"{len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
