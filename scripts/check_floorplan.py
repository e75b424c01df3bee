#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys

PIN_SIDES = [
    (re.compile(r"^cin_"), "west"),
    (re.compile(r"^(tree|chroma)_"), "east"),
    (re.compile(r"^(reg_|scan_|clk$|rst_n$)"), "south"),
]
MACRO_ORIENTS = {"N", "FN"}
TOLERANCE = 0.05
# The 1.1 netlist must fit the frozen outline of release 1.0
UTILIZATION_CEILING = 0.51


class CheckError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise CheckError(f"the flow settings have no {name}")
    return settings[name]


def read_lef_cells(platform):
    cells = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise CheckError(f"no LEF files under {platform}")
    for path in files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[:1] == ["CLASS"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    cells[name]["width"] = float(words[1])
                    cells[name]["height"] = float(words[3])
    return cells


def def_statements(path):
    """Yields (section, statement words) for every statement of a DEF."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            tokens = stripped.split()
            if section is None and tokens[0] in (
                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"
            ) and tokens[-1] == ";":
                section = tokens[0]
                continue
            if section and tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue
            words.extend(tokens)
            if tokens[-1] == ";":
                yield section, words[:-1]
                words = []


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    design = {
        "units": None, "die": None, "rows": [], "components": {},
        "pins": {}, "nets": {},
    }
    for section, words in def_statements(path):
        if section is None:
            if words[:2] == ["UNITS", "DISTANCE"]:
                design["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["ROW"]:
                design["rows"].append((words[2], int(words[3]), int(words[4]),
                                       int(words[7]), int(words[9])))
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            entry = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
                    entry["orient"] = words[index + 5]
            design["components"][words[1]] = entry
        elif section == "PINS" and words[:1] == ["-"]:
            entry = {"layer": None, "x": None, "y": None, "use": None, "rect": (0, 0, 0, 0)}
            for index, word in enumerate(words):
                if word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    entry["rect"] = (int(words[index + 3]), int(words[index + 4]),
                                     int(words[index + 7]), int(words[index + 8]))
                elif word in ("PLACED", "FIXED"):
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
                elif word == "USE":
                    entry["use"] = words[index + 1]
            design["pins"][words[1]] = entry
        elif section == "NETS" and words[:1] == ["-"]:
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = pins
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no units or die area")
    return design


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Checks
# ============================================================================

def core_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    site_width = 0.054 * design["units"]
    x0 = min(row[1] for row in design["rows"])
    y0 = min(row[2] for row in design["rows"])
    x1 = max(row[1] + row[3] * site_width for row in design["rows"])
    y1 = max(row[2] for row in design["rows"]) + 0.27 * design["units"]
    return x0, y0, x1, y1


def placed_box(entry, cell, units):
    width = cell["width"] * units
    height = cell["height"] * units
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def utilization_figures(floorplan, cells):
    # Scan flops count at the area of the plain flops that synthesis gave,
    # so the figure is the one the outline was sized from. Spare cells,
    # placed before the scan swap, count at their own area.
    units = floorplan["units"]
    x0, y0, x1, y1 = core_box(floorplan)
    core_area = (x1 - x0) * (y1 - y0) / units / units
    synthesized = 0.0
    placed = 0.0
    spares = 0.0
    for name, entry in floorplan["components"].items():
        cell = cells.get(entry["master"])
        if cell is None:
            raise CheckError(f"no LEF for {entry['master']}")
        if "WELLTAP" in cell["class"] or "ENDCAP" in cell["class"]:
            continue
        area = cell["width"] * cell["height"]
        placed += area
        if name.startswith("spare_"):
            spares += area
            synthesized += area
            continue
        plain = cells.get(re.sub(r"^SDF([HL])x", r"DFF\1QNx", entry["master"]))
        synthesized += plain["width"] * plain["height"] if plain else area
    return synthesized / core_area, placed / core_area, core_area, spares


def check_utilization(floorplan, cells, settings):
    target = float(setting(settings, "OUTLINE_UTILIZATION"))
    utilization, placed, core_area, spares = utilization_figures(floorplan, cells)
    detail = (f"{100 * utilization:.1f}% as synthesized with {spares:.1f} um2 of spare cells, "
              f"{100 * placed:.1f}% with scan flops, of {core_area:.0f} um2 (target {100 * target:.0f}%)")
    return abs(utilization - target) <= TOLERANCE, detail


def check_utilization_ceiling(floorplan, cells, settings):
    utilization, _, core_area, spares = utilization_figures(floorplan, cells)
    detail = (f"{100 * utilization:.1f}% as synthesized with {spares:.1f} um2 of spare cells, of {core_area:.0f} um2 "
              f"(ceiling {100 * UTILIZATION_CEILING:.0f}%)")
    return utilization <= UTILIZATION_CEILING, detail


def macros_of(design, cells):
    return {name: entry for name, entry in design["components"].items()
            if cells.get(entry["master"], {}).get("class", "").startswith("BLOCK")}


def check_macro_orient(design, cells, settings):
    macros = macros_of(design, cells)
    wrong = [f"{unescape(n)} {e['orient']}" for n, e in macros.items()
             if e["orient"] not in MACRO_ORIENTS]
    unfixed = [unescape(n) for n, e in macros.items() if e["status"] != "FIXED"]
    if not macros:
        return False, "no macros in the DEF"
    problems = wrong + [f"{name} not fixed" for name in unfixed]
    return not problems, "; ".join(problems[:5]) or f"{len(macros)} macros in R0 or MY, fixed"


def check_macro_inside(design, cells, settings):
    units = design["units"]
    grid = units / 1000.0
    die = design["die"]
    problems = []
    for name, entry in macros_of(design, cells).items():
        x0, y0, x1, y1 = placed_box(entry, cells[entry["master"]], units)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            problems.append(f"{unescape(name)} outside the die")
        if entry["x"] % grid or entry["y"] % grid:
            problems.append(f"{unescape(name)} off the manufacturing grid")
    return not problems, "; ".join(problems[:5]) or "every macro inside the die, on grid"


def check_halos(design, cells, settings):
    units = design["units"]
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X")) * units
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y")) * units
    macros = [placed_box(e, cells[e["master"]], units)
              for e in macros_of(design, cells).values()]
    keep_outs = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
                 for x0, y0, x1, y1 in macros]
    intruders = []
    for name, entry in design["components"].items():
        cell = cells.get(entry["master"])
        if cell is None or cell["class"].startswith("BLOCK") or entry["status"] is None:
            continue
        x0, y0, x1, y1 = placed_box(entry, cell, units)
        for kx0, ky0, kx1, ky1 in keep_outs:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                intruders.append(unescape(name))
                break
    detail = (f"{len(intruders)} cells inside a halo, such as {', '.join(intruders[:3])}"
              if intruders else f"no cell within {halo_x / units:.2f} by {halo_y / units:.2f} um of a macro")
    return not intruders, detail


def check_pin_sides(design, cells, settings):
    die = design["die"]
    wrong = []
    counted = collections.Counter()
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        port = unescape(name)
        if entry["x"] is None:
            wrong.append(f"{port} unplaced")
            continue
        x0, y0, x1, y1 = entry["rect"]
        sides = {"west": entry["x"] + x0 <= die[0], "east": entry["x"] + x1 >= die[2],
                 "south": entry["y"] + y0 <= die[1], "north": entry["y"] + y1 >= die[3]}
        expected = next((side for pattern, side in PIN_SIDES if pattern.match(port)), None)
        if expected is None:
            wrong.append(f"{port} has no side")
        elif not sides[expected]:
            actual = next((side for side, hit in sides.items() if hit), "inside")
            wrong.append(f"{port} on {actual}, not {expected}")
        else:
            counted[expected] += 1
    detail = "; ".join(wrong[:5]) or ", ".join(f"{n} {s}" for s, n in sorted(counted.items()))
    return not wrong, detail


def check_routing_layer(design, cells, settings):
    layer = setting(settings, "MAX_ROUTING_LAYER")
    return layer == "M7", f"MAX_ROUTING_LAYER {layer}"


def check_scan_chains(design, settings, chain_path):
    if not os.path.isfile(chain_path):
        raise CheckError(f"no scan chain map at {chain_path}")
    chains = collections.defaultdict(list)
    with open(chain_path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            raise CheckError(f"{chain_path} has no chain map header")
        for line in handle:
            chain, position, instance, clock, edge = line.split()
            chains[int(chain)].append((int(position), unescape(instance), clock, edge))

    expected = int(setting(settings, "SCAN_CHAINS"))
    limit = int(setting(settings, "SCAN_CHAIN_MAX_LENGTH"))
    components = {unescape(n): e for n, e in design["components"].items()}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(unescape(instance), pin)] = net
    port_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[unescape(pin)] = net

    masters = {name: entry["master"] for name, entry in components.items()}
    repeater_output = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            master = masters.get(unescape(instance), "")
            if pin == "Y" and master.startswith(("BUF", "INV", "CKINV")):
                repeater_output[net] = unescape(instance)

    def source(net):
        # Repair may put buffers or pairs of inverters on a chain, so the
        # signal is followed back through them and its polarity kept. Repair
        # at placement also takes clock inverters (CKINVDC) for data.
        inverted = False
        for _ in range(64):
            if net not in repeater_output:
                break
            instance = repeater_output[net]
            inverted ^= masters[instance].startswith(("INV", "CKINV"))
            net = net_of.get((instance, "A"))
        return None if inverted else net

    problems = []
    if sorted(chains) != list(range(expected)):
        problems.append(f"{len(chains)} chains, expected {expected}")
    for index, members in sorted(chains.items()):
        members.sort()
        clocks = {clock for _, _, clock, _ in members}
        if len(members) > limit:
            problems.append(f"chain {index} holds {len(members)} flops")
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(clocks)}")
        previous = source(port_net.get(f"scan_in[{index}]"))
        for _, instance, _, _ in members:
            entry = components.get(instance)
            if entry is None or not entry["master"].startswith("SDF"):
                problems.append(f"chain {index}: {instance} is no scan flop")
                break
            if previous is None or source(net_of.get((instance, "SI"))) != previous:
                problems.append(f"chain {index} breaks at {instance}")
                break
            previous = net_of.get((instance, "QN"))
        else:
            if previous is None or source(port_net.get(f"scan_out[{index}]")) != previous:
                problems.append(f"chain {index} does not reach scan_out[{index}]")
    lengths = [len(m) for m in chains.values()]
    detail = "; ".join(problems[:5]) or (
        f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, one clock each")
    return not problems, detail


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the placed design against the floorplan.")
    parser.add_argument("placed", nargs="?", default="build/flow/placed.def",
                        help="placed DEF; the floorplan DEF and chain map lie beside it")
    parser.add_argument("--floorplan", help="floorplan DEF")
    parser.add_argument("--chains", help="scan chain map")
    parser.add_argument("--settings", default="flow/config.mk", help="flow settings")
    arguments = parser.parse_args()
    folder = os.path.dirname(arguments.placed)
    floorplan_path = arguments.floorplan or os.path.join(folder, "floorplan.def")
    chain_path = arguments.chains or os.path.join(folder, "scan_chains.tsv")

    results = []
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        cells = read_lef_cells(os.path.join(flow_home, "platforms", "asap7"))
        settings = read_settings(arguments.settings)
        placed = read_def(arguments.placed)
        floorplan = read_def(floorplan_path)

        results.append(("utilization", *check_utilization(floorplan, cells, settings)))
        results.append(("utilization ceiling", *check_utilization_ceiling(floorplan, cells, settings)))
        for name, check in (("macro orientation", check_macro_orient),
                            ("macros inside die", check_macro_inside),
                            ("halos", check_halos),
                            ("pin sides", check_pin_sides),
                            ("routing layers", check_routing_layer)):
            results.append((name, *check(placed, cells, settings)))
        results.append(("scan chains", *check_scan_chains(placed, settings, chain_path)))
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        results.append(("run", False, f"cannot check: {error}"))

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
