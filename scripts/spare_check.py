#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_check.py : spare cell groups, ties and reach on the routed DEF
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import numpy

SPARE_KINDS = [
    ("nand2", "NAND2x1_ASAP7_75t_R"),
    ("nor2",  "NOR2x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("xor2",  "XOR2x1_ASAP7_75t_R"),
    # The kit has no mux cell. An AO22 with one of the group's inverters on
    # its select is the 2:1 mux.
    ("mux2",  "AO22x1_ASAP7_75t_R"),
    ("inv1",  "INVx1_ASAP7_75t_R"),
    ("inv4",  "INVx4_ASAP7_75t_R"),
    ("buf2",  "BUFx2_ASAP7_75t_R"),
    ("buf4",  "BUFx4_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"),
    ("flop1", "SDFHx1_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R"),
]
KIND_MASTERS = dict(SPARE_KINDS)
KIND_ORDER = {kind: index for index, (kind, _) in enumerate(SPARE_KINDS)}
TIE_SIDES = {"tiehi": "high", "tielo": "low"}

GROUP_CELL = re.compile(r"^spare_(\d{2,3})_(\w+)$")
STRAP_CELL = re.compile(r"^spare_strap(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d{2,3})_(high|low)$")

SUPPLY_USES = {"POWER", "GROUND"}
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
PLACED_STATES = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

RULES = ["name", "kind", "master", "group", "status", "chain", "taken", "tie", "open input",
         "input", "output", "tie net", "clock net", "coverage", "coverage after a change",
         "coverage over a region"]
TAKEN_COLUMNS = ["instance", "master", "group", "function"]
SHOWN_CELLS = 5
# Nearest groups kept per cell beyond those a change takes
SPARE_NEIGHBOURS = 4
LIST_COLUMNS = ["instance", "kind", "master", "group", "x_um", "y_um", "orient",
                "centre_x_um", "centre_y_um"]


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF at {path}")
        skip_to = None
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if skip_to:
                    if keyword == "END" and words[1:2] == [skip_to]:
                        skip_to = None
                elif macro is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        skip_to = keyword
                    elif keyword == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                elif pin is not None:
                    if keyword == "END" and words[1:] == [pin["name"]]:
                        pin = None
                    elif keyword == "DIRECTION":
                        pin["direction"] = words[1]
                    elif keyword == "USE":
                        pin["use"] = words[1]
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif keyword == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"unreadable SIZE of {macro['name']} in {path}")
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise InputError(f"unreadable SIZE of {macro['name']} in {path}") from None
                elif keyword == "END" and words[1:] == [macro["name"]]:
                    masters[macro["name"]] = macro
                    macro = None
        if macro is not None or skip_to:
            raise InputError(f"{path} ends inside a block")
    return masters


# ============================================================================
# DEF
# ============================================================================

def section_bounds(text, name, required=True):
    heads = list(re.finditer(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M))
    if not heads:
        if required:
            raise InputError(f"the DEF has no {name} section")
        return None
    if len(heads) > 1:
        raise InputError(f"the DEF has {len(heads)} {name} sections")
    head = heads[0]
    tail = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end())
    if tail is None:
        raise InputError(f"the {name} section of the DEF has no END")
    return {"count": int(head.group(1)), "count_span": head.span(1),
            "start": head.end(), "end": tail.start()}


def statements(text, start, end):
    position = start
    while True:
        stop = text.find(";", position, end)
        if stop < 0:
            rest = text[position:end].strip()
            if rest:
                raise InputError(f"unterminated DEF statement: {rest[:80]}")
            return
        yield position, stop + 1
        position = stop + 1


# Comments are blanked rather than cut, so that the statement offsets still
# hold when a faulty copy is written from the original text.
def blank_comments(text):
    return re.sub(r"(?m)^[ \t]*#[^\n]*", lambda match: " " * len(match.group(0)), text)


def read_components(text, bounds):
    components = {}
    for start, stop in statements(text, bounds["start"], bounds["end"]):
        words = text[start:stop - 1].split()
        try:
            if words[0] != "-":
                raise ValueError
            name, master = words[1], words[2]
            entry = {"master": master, "status": "UNPLACED", "x": None, "y": None,
                     "orient": None, "span": (start, stop)}
            index = 3
            while index < len(words):
                if words[index] != "+":
                    raise ValueError
                key = words[index + 1]
                if key in PLACED_STATES:
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise ValueError
                    entry["status"] = key
                    entry["x"] = int(words[index + 3])
                    entry["y"] = int(words[index + 4])
                    entry["orient"] = words[index + 6]
                    if entry["orient"] not in ORIENTS:
                        raise ValueError
                    index += 7
                elif key == "UNPLACED":
                    index += 2
                elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                    index += 3
                elif key == "ROUTEHALO":
                    index += 5
                elif key == "HALO":
                    index += 7 if words[index + 2] == "SOFT" else 6
                elif key == "PROPERTY":
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"unparsed component: {' '.join(words)[:120]}") from None
        if name in components:
            raise InputError(f"component {name} appears twice")
        components[name] = entry
    if len(components) != bounds["count"]:
        raise InputError(f"COMPONENTS announces {bounds['count']} but holds {len(components)}")
    return components


# A connection can carry "+ SYNTHESIZED" inside its parentheses, so the list
# ends at the first "+" outside them.
def connection_end(text, start, stop):
    position = start
    while True:
        plus = text.find("+", position, stop)
        if plus < 0:
            return stop - 1
        if text.count("(", start, plus) == text.count(")", start, plus):
            return plus
        position = plus + 1


# Only nets that name a spare or a wildcard are kept. The others are counted,
# which keeps the routed DEF to a few seconds.
def read_nets(text, bounds, special):
    nets = {}
    count = 0
    use_pattern = re.compile(r"\+\s+USE\s+(\w+)")
    for start, stop in statements(text, bounds["start"], bounds["end"]):
        count += 1
        head_end = connection_end(text, start, stop)
        head = text[start:head_end]
        if "spare_" not in head and "*" not in head:
            if not head.lstrip().startswith("- "):
                raise InputError(f"unparsed net: {head.strip()[:120]}")
            continue
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"unparsed net: {head.strip()[:120]}")
        pins = []
        index = 2
        try:
            while index < len(words):
                if words[index] == "MUSTJOIN":
                    index += 1
                    continue
                if words[index] != "(":
                    raise ValueError
                close = words.index(")", index)
                pins.append((words[index + 1], words[index + 2]))
                index = close + 1
        except (ValueError, IndexError):
            raise InputError(f"unparsed net: {head.strip()[:120]}") from None
        use = use_pattern.search(text, head_end, stop)
        nets[words[1]] = {"pins": pins, "use": use.group(1) if use else "SIGNAL",
                          "special": special, "span": (start, stop), "head": (start, head_end)}
    if count != bounds["count"]:
        section = "SPECIALNETS" if special else "NETS"
        raise InputError(f"{section} announces {bounds['count']} but holds {count}")
    return nets


def read_ports(text, bounds):
    ports = {}
    if bounds is None:
        return ports
    for start, stop in statements(text, bounds["start"], bounds["end"]):
        words = text[start:stop - 1].split()
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"unparsed pin: {' '.join(words)[:120]}")
        direction = "INPUT"
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1]
        ports[words[1]] = direction
    if len(ports) != bounds["count"]:
        raise InputError(f"PINS announces {bounds['count']} but holds {len(ports)}")
    return ports


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    sections = {
        "COMPONENTS":  section_bounds(text, "COMPONENTS"),
        "NETS":        section_bounds(text, "NETS"),
        "SPECIALNETS": section_bounds(text, "SPECIALNETS", required=False),
        "PINS":        section_bounds(text, "PINS", required=False),
    }
    readable = text
    for bounds in sections.values():
        if bounds and "#" in text[bounds["start"]:bounds["end"]]:
            readable = blank_comments(text)
            break
    nets = read_nets(readable, sections["NETS"], special=False)
    if sections["SPECIALNETS"]:
        for name, net in read_nets(readable, sections["SPECIALNETS"], special=True).items():
            if name in nets:
                raise InputError(f"net {name} is both regular and special")
            nets[name] = net
    return {
        "text": text,
        "units": int(units.group(1)),
        "sections": sections,
        "components": read_components(readable, sections["COMPONENTS"]),
        "nets": nets,
        "ports": read_ports(readable, sections["PINS"]),
    }


# ============================================================================
# Scan chains
# ============================================================================

def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"no scan chain file at {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or "instance" not in rows[0]:
        raise InputError(f"{path} has no header with an instance column")
    header = rows[0]
    column = header.index("instance")
    chain_column = header.index("chain") if "chain" in header else None
    members = {}
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(header):
            raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        chain = fields[chain_column] if chain_column is not None else "?"
        members[fields[column]] = chain
    return members


# ============================================================================
# Spares taken by a metal-only change
# ============================================================================

def read_taken(path):
    if not os.path.isfile(path):
        raise InputError(f"no list of taken spares at {path}")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or any(column not in rows[0] for column in TAKEN_COLUMNS):
        raise InputError(f"{path} has no header with the columns {', '.join(TAKEN_COLUMNS)}")
    header = rows[0]
    taken = {}
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(header):
            raise InputError(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        if not all(row[column].strip() for column in TAKEN_COLUMNS):
            raise InputError(f"{path} line {number} has an empty field")
        if row["instance"] in taken:
            raise InputError(f"{path} names {row['instance']} twice")
        row["line"] = number
        # Pins that the change keeps on the group's ties as constants
        tied = row.get("tied", "-").strip()
        row["tied_pins"] = set() if tied in ("", "-") else set(tied.split())
        taken[row["instance"]] = row
    return {"path": path, "header": header, "rows": taken}


# ============================================================================
# Checks
# ============================================================================

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell_box(component, master, units):
    width, height = master["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return x, y, x + width, y + height


def coverage_message(count, reach):
    return f"{count} cells lie farther than {reach:g} um from every full group"


def unnamed_message(name, wired):
    pins = ", ".join(f"{pin} on net {net_name}" for pin, net_name in wired)
    return f"taken spare not named by the change: {name} ({pins})"


# ============================================================================
# Reach over a region of anchors
# ============================================================================

def sweep_points(low, high, step):
    count = int(math.floor((high - low) / step + 1e-9))
    points = [low + index * step for index in range(count + 1)]
    if high - points[-1] > 1e-9:
        points.append(high)
    return points


# For every anchor point of the box the take_out full groups nearest it are
# taken, and the farthest cell from the groups left is found. Anchors that
# take the same groups share one evaluation.
def region_sweep(cells, centres, take_out, box, step, reach):
    groups = sorted(centres)
    if len(groups) <= take_out:
        raise InputError(f"only {len(groups)} full groups, {take_out} to take out")
    names = [name for name, _, _ in cells]
    cell_x = numpy.array([x for _, x, _ in cells])
    cell_y = numpy.array([y for _, _, y in cells])
    group_x = numpy.array([centres[group][0] for group in groups])
    group_y = numpy.array([centres[group][1] for group in groups])

    # Nearest groups of every cell, in chunks to bound the memory
    kept = min(take_out + SPARE_NEIGHBOURS, len(groups))
    near_index = numpy.empty((len(cells), kept), dtype=numpy.int64)
    near_distance = numpy.empty((len(cells), kept))
    chunk = 8192
    for start in range(0, len(cells), chunk):
        stop = min(start + chunk, len(cells))
        distance = (numpy.abs(cell_x[start:stop, None] - group_x[None, :])
                    + numpy.abs(cell_y[start:stop, None] - group_y[None, :]))
        if kept < len(groups):
            part = numpy.argpartition(distance, kept - 1, axis=1)[:, :kept]
        else:
            part = numpy.tile(numpy.arange(len(groups)), (stop - start, 1))
        part_distance = numpy.take_along_axis(distance, part, axis=1)
        order = numpy.argsort(part_distance, axis=1, kind="stable")
        near_index[start:stop] = numpy.take_along_axis(part, order, axis=1)
        near_distance[start:stop] = numpy.take_along_axis(part_distance, order, axis=1)

    limit = reach + 1e-9
    rows = numpy.arange(len(cells))
    outcomes = {}

    def evaluate(removed):
        taken = numpy.isin(near_index, removed)
        first = numpy.argmin(taken, axis=1)
        distance = near_distance[rows, first]
        nearest = near_index[rows, first]
        # Cells whose kept groups are all taken fall back to a full scan
        crowded = numpy.flatnonzero(taken.all(axis=1))
        if crowded.size:
            left = numpy.setdiff1d(numpy.arange(len(groups)), removed)
            full = (numpy.abs(cell_x[crowded, None] - group_x[None, left])
                    + numpy.abs(cell_y[crowded, None] - group_y[None, left]))
            best = numpy.argmin(full, axis=1)
            distance[crowded] = full[numpy.arange(crowded.size), best]
            nearest[crowded] = left[best]
        worst = int(numpy.argmax(distance))
        return {"distance": float(distance[worst]), "cell": names[worst],
                "group": groups[int(nearest[worst])],
                "uncovered": int(numpy.count_nonzero(distance > limit))}

    x0, y0, x1, y1 = box
    worst = None
    failing = 0
    anchors = 0
    for y in sweep_points(y0, y1, step):
        for x in sweep_points(x0, x1, step):
            anchors += 1
            to_anchor = numpy.abs(group_x - x) + numpy.abs(group_y - y)
            ranked = sorted(range(len(groups)), key=lambda index: (to_anchor[index], groups[index]))
            removed = tuple(sorted(ranked[:take_out]))
            if removed not in outcomes:
                outcomes[removed] = evaluate(numpy.array(removed, dtype=numpy.int64))
            outcome = outcomes[removed]
            if outcome["uncovered"]:
                failing += 1
            if worst is None or outcome["distance"] > worst["distance"] + 1e-9:
                worst = dict(outcome, x=x, y=y, removed=[groups[index] for index in removed])
    worst.update(anchors=anchors, failing=failing, sets=len(outcomes))
    return worst


class Check:
    def __init__(self, design, masters, chains, reach, taken=None, near=None, take_out=0,
                 region=None, step=1.0):
        self.region = region
        self.step = step
        self.near = near
        self.take_out = take_out
        self.design = design
        self.masters = masters
        self.chains = chains
        self.reach = reach
        self.taken = taken
        self.taken_names = set(taken["rows"]) if taken else set()
        self.failures = {rule: [] for rule in RULES}
        self.details = []

    def fail(self, rule, text):
        self.failures[rule].append(text)

    def failure_count(self):
        return sum(len(lines) for lines in self.failures.values())

    def run(self):
        components = self.design["components"]
        for name, component in components.items():
            if component["master"] not in self.masters:
                raise InputError(f"master {component['master']} of {name} is in no LEF")
            master = self.masters[component["master"]]
            if master["size"] is None or master["class"] is None:
                raise InputError(f"LEF master {component['master']} has no SIZE or CLASS")
        self.spares = sorted(name for name in components if name.startswith("spare_"))
        if not self.spares:
            raise InputError("the DEF holds no spare cell")
        self.sort_spares()
        self.check_taken_list()
        self.check_status_and_chains()
        self.map_pins()
        self.check_pins()
        self.check_tie_nets()
        self.check_coverage()
        if self.near:
            self.check_coverage_after_change()
        if self.region:
            self.check_coverage_over_region()
        self.count_area()

    # Naming, kinds and masters
    def sort_spares(self):
        components = self.design["components"]
        self.groups = {}
        self.straps = {}
        self.role = {}
        for name in self.spares:
            master = components[name]["master"]
            group_match = GROUP_CELL.match(name)
            strap_match = STRAP_CELL.match(name)
            if group_match:
                group, kind = group_match.groups()
                if kind not in KIND_MASTERS:
                    self.fail("kind", f"{name} is of no spare kind ({kind})")
                    continue
                self.groups.setdefault(group, {})[kind] = name
                self.role[name] = ("group", group, kind)
                expected = KIND_MASTERS[kind]
            elif strap_match:
                kind = strap_match.group(2)
                if kind not in TIE_SIDES:
                    self.fail("kind", f"{name} is a strap spare of kind {kind}, not tiehi or tielo")
                    continue
                self.straps[name] = kind
                self.role[name] = ("strap", None, kind)
                expected = KIND_MASTERS[kind]
            else:
                self.fail("name", f"{name} is named like neither a group spare nor a strap spare")
                continue
            if master != expected:
                self.fail("master", f"{name} is {master}, not {expected}")

        self.full_groups = []
        for group, members in sorted(self.groups.items()):
            missing = [kind for kind, _ in SPARE_KINDS if kind not in members]
            if missing:
                self.fail("group", f"group {group} has no {', '.join(missing)}")
                continue
            if all(components[members[kind]]["master"] == KIND_MASTERS[kind] for kind in members):
                self.full_groups.append(group)

    # Each named spare must exist as listed. A group with a taken cell no
    # longer counts for the reach.
    def check_taken_list(self):
        components = self.design["components"]
        self.taken_groups = set()
        for name, row in sorted(self.taken["rows"].items() if self.taken else ()):
            where = f"{os.path.basename(self.taken['path'])} line {row['line']}"
            if name not in self.role:
                self.fail("taken", f"{name} ({where}) is no spare cell of the DEF")
                continue
            kind_of, group, _ = self.role[name]
            if row["master"] != components[name]["master"]:
                self.fail("taken", f"{name} is {components[name]['master']}, "
                                   f"the list says {row['master']} ({where})")
            label = group if kind_of == "group" else "strap"
            if row["group"].lstrip("0") != label.lstrip("0"):
                self.fail("taken", f"{name} belongs to group {label}, the list says {row['group']} ({where})")
            if kind_of == "group":
                self.taken_groups.add(group)
        self.intact_groups = [group for group in self.full_groups if group not in self.taken_groups]

    def check_status_and_chains(self):
        components = self.design["components"]
        for name in self.spares:
            status = components[name]["status"]
            if status != "FIXED":
                self.fail("status", f"{name} is {status}, not FIXED")
        chained = {unescape(name): name for name in self.spares if name not in self.taken_names}
        for instance, chain in sorted(self.chains.items()):
            if instance in chained:
                self.fail("chain", f"{chained[instance]} is in scan chain {chain}")

    # Connections
    def map_pins(self):
        self.pin_nets = {}
        wildcards = []
        for net_name, net in self.design["nets"].items():
            for instance, pin in net["pins"]:
                if instance == "*":
                    wildcards.append((pin, net_name))
                else:
                    self.pin_nets.setdefault((instance, pin), []).append(net_name)
        for pin, net_name in wildcards:
            for name in self.spares:
                if pin in self.signal_pins(name):
                    self.pin_nets.setdefault((name, pin), []).append(net_name)

    def signal_pins(self, name):
        master = self.masters[self.design["components"][name]["master"]]
        return {pin: entry["direction"] for pin, entry in master["pins"].items()
                if entry["use"] not in SUPPLY_USES}

    def net_label(self, net_name):
        net = self.design["nets"][net_name]
        label = f"net {net_name}"
        if net["use"] == "CLOCK":
            label += " (clock net)"
        return label

    def pin_direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin), "INOUT")
        component = self.design["components"].get(instance)
        if component is None:
            raise InputError(f"a net names {instance}, which is no component")
        entry = self.masters[component["master"]]["pins"].get(pin)
        if entry is None:
            raise InputError(f"{instance} ({component['master']}) has no pin {pin}")
        return entry["direction"]

    # Drivers and loads as seen from inside the block: an input port drives
    def net_ends(self, net_name, leave_out):
        drivers, loads = [], []
        for instance, pin in self.design["nets"][net_name]["pins"]:
            if instance == "*" or (instance, pin) == leave_out:
                continue
            direction = self.pin_direction(instance, pin)
            if direction in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
            if direction != "OUTPUT":
                loads.append((instance, pin))
        return drivers, loads

    # Pins on a net that is no tie net and holds other pins as well
    def functional_pins(self, name):
        wired = []
        for pin in sorted(self.signal_pins(name)):
            on = self.pin_nets.get((name, pin), [])
            for net_name in on:
                if not TIE_NET.match(net_name) and len(self.design["nets"][net_name]["pins"]) > 1:
                    wired.append((pin, net_name))
        return wired

    def check_pins(self):
        for name in self.spares:
            if name not in self.role:
                continue
            if name in self.taken_names:
                self.check_taken_pins(name)
                continue
            wired = self.functional_pins(name)
            if self.taken is not None and wired:
                self.fail("taken", unnamed_message(name, wired))
                continue
            self.check_tied_pins(name)

    def check_taken_pins(self, name):
        if not self.functional_pins(name):
            state = "unused" if self.role[name][2] in TIE_SIDES else "tied"
            self.fail("taken", f"{name} is named by the change but still {state}")
            return
        for pin, direction in sorted(self.signal_pins(name).items()):
            on = self.pin_nets.get((name, pin), [])
            if len(on) > 1:
                self.fail("input" if direction == "INPUT" else "output",
                          f"{name} {pin} is on {len(on)} nets: "
                          + ", ".join(self.net_label(net_name) for net_name in sorted(on)))
                continue
            net_name = on[0] if on else None
            if net_name is None:
                if direction == "INPUT":
                    self.fail("open input", f"{name} {pin} is on no net")
                else:
                    self.fail("taken", f"taken {name} {pin} drives no load")
                continue
            if pin in self.taken["rows"][name]["tied_pins"]:
                own = (f"spare_{self.role[name][1]}_low", f"spare_{self.role[name][1]}_high")
                if direction != "INPUT" or net_name not in own:
                    self.fail("taken", f"taken {name} {pin} is listed as tied, but is on {self.net_label(net_name)}")
                continue
            if TIE_NET.match(net_name):
                self.fail("taken", f"taken {name} {pin} is still on tie net {net_name}")
                continue
            drivers, loads = self.net_ends(net_name, (name, pin))
            if direction == "INPUT" and len(drivers) != 1:
                count = "nothing drives" if not drivers else f"{len(drivers)} pins drive"
                self.fail("taken", f"taken {name} {pin} is on {self.net_label(net_name)}, which {count}")
            elif direction != "INPUT" and not loads:
                self.fail("taken", f"taken {name} {pin} drives {self.net_label(net_name)} with no load")

    def check_tied_pins(self, name):
        nets = self.design["nets"]
        kind_of, group, kind = self.role[name]
        for pin, direction in sorted(self.signal_pins(name).items()):
            on = self.pin_nets.get((name, pin), [])
            if len(on) > 1:
                self.fail("input" if direction == "INPUT" else "output",
                          f"{name} {pin} is on {len(on)} nets: "
                          + ", ".join(self.net_label(net_name) for net_name in sorted(on)))
                continue
            net_name = on[0] if on else None
            if kind_of == "group" and kind in TIE_SIDES and direction != "INPUT":
                wanted = f"spare_{group}_{TIE_SIDES[kind]}"
                if net_name != wanted:
                    where = self.net_label(net_name) if net_name else "no net"
                    self.fail("tie", f"{name} {pin} is on {where}, not on {wanted}")
            elif direction == "INPUT":
                ties = (f"spare_{group}_high", f"spare_{group}_low")
                if kind_of != "group":
                    self.fail("input", f"{name} {pin} is an input of a strap spare")
                elif net_name is None:
                    self.fail("open input", f"{name} {pin} is on no net")
                elif net_name not in ties:
                    self.fail("input", f"{name} {pin} is on {self.net_label(net_name)}, "
                                       f"not on a tie net of group {group}")
            # An output alone on a net of its own drives nothing, so it counts as open
            elif net_name is not None and len(nets[net_name]["pins"]) > 1:
                self.fail("output", f"{name} {pin} drives {self.net_label(net_name)} "
                                    f"with {len(nets[net_name]['pins']) - 1} other pins")

    def check_tie_nets(self):
        for net_name, net in sorted(self.design["nets"].items()):
            match = TIE_NET.match(net_name)
            if not match:
                continue
            group, side = match.groups()
            if net["use"] == "CLOCK":
                self.fail("clock net", f"{net_name} is a clock net")
            members = self.groups.get(group)
            if not members:
                self.fail("tie net", f"{net_name} belongs to no group")
                continue
            owner = "tiehi" if side == "high" else "tielo"
            if members.get(owner) in self.taken_names and \
                    not any(instance == members[owner] for instance, _ in net["pins"]):
                self.fail("tie net", f"{net_name} lost its driver, {members[owner]}, to the change")
            for instance, pin in net["pins"]:
                role = self.role.get(instance)
                if instance == "PIN":
                    self.fail("tie net", f"{net_name} carries port {pin}")
                    continue
                if instance == "*":
                    self.fail("tie net", f"{net_name} carries every pin named {pin}")
                    continue
                if role and role[0] == "group" and role[1] == group:
                    direction = self.signal_pins(instance).get(pin)
                    if role[2] == owner and direction not in (None, "INPUT"):
                        continue
                    if role[2] not in TIE_SIDES and direction == "INPUT":
                        continue
                self.fail("tie net", f"{net_name} carries foreign pin {instance} {pin}")

    # Reach of the full groups
    def group_boxes(self):
        components = self.design["components"]
        units = self.design["units"]
        self.centres = {}
        for group in self.intact_groups:
            boxes = []
            for name in self.groups[group].values():
                component = components[name]
                if component["status"] not in PLACED_STATES:
                    break
                boxes.append(cell_box(component, self.masters[component["master"]], units))
            else:
                self.centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                       (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def check_coverage(self):
        self.group_boxes()
        components = self.design["components"]
        units = self.design["units"]
        reach = self.reach
        # Float sums of micron sizes: a cell at exactly the reach stays in reach
        limit = reach + 1e-9
        bins = {}
        for group, (x, y) in self.centres.items():
            bins.setdefault((math.floor(x / reach), math.floor(y / reach)), []).append((group, x, y))
        everyone = [(group, x, y) for group, (x, y) in sorted(self.centres.items())]
        member_of = {name: role[1] for name, role in self.role.items() if role[0] == "group"}

        self.cells = []
        self.alone = {group: 0 for group in self.centres}
        self.worst = (-1.0, None, None)
        uncovered = []
        for name, component in components.items():
            master = self.masters[component["master"]]
            if master["class"].split()[0] == "BLOCK" or component["status"] not in PLACED_STATES:
                continue
            self.cells.append((name, master))
            box = cell_box(component, master, units)
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            column = math.floor(cx / reach)
            row = math.floor(cy / reach)
            nearest = (math.inf, None)
            within = 0
            sole = None
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    for group, gx, gy in bins.get((column + step_x, row + step_y), ()):
                        distance = abs(cx - gx) + abs(cy - gy)
                        if distance < nearest[0]:
                            nearest = (distance, group)
                        if distance <= limit:
                            within += 1
                            sole = group
            if within == 0:
                for group, gx, gy in everyone:
                    distance = abs(cx - gx) + abs(cy - gy)
                    if distance < nearest[0]:
                        nearest = (distance, group)
                uncovered.append((nearest[0], name, cx, cy, nearest[1]))
            elif within == 1 and member_of.get(name) != sole:
                self.alone[sole] += 1
            if nearest[0] > self.worst[0]:
                self.worst = (nearest[0], name, nearest[1])

        # After a change the reach is a figure for the next one, not a bar
        if uncovered and self.taken is None:
            self.fail("coverage", coverage_message(len(uncovered), reach))
            uncovered.sort(key=lambda entry: (-entry[0], entry[1]))
            for distance, name, cx, cy, group in uncovered[:SHOWN_CELLS]:
                to = f"{distance:.2f} um from group {group}" if group else "no full group at all"
                self.details.append(f"  {name} at ({cx:.3f}, {cy:.3f}) um, {to}")

    # Reach once a change by one cell has taken the full groups nearest it
    def check_coverage_after_change(self):
        components = self.design["components"]
        units = self.design["units"]
        found = sorted(name for name in components if name.startswith(self.near))
        if not found:
            raise InputError(f"no component of the DEF starts with {self.near}")
        anchor = found[0]
        component = components[anchor]
        box = cell_box(component, self.masters[component["master"]], units)
        ax = (box[0] + box[2]) / 2
        ay = (box[1] + box[3]) / 2
        ranked = sorted(self.centres.items(), key=lambda item: (abs(item[1][0] - ax) + abs(item[1][1] - ay), item[0]))
        if len(ranked) <= self.take_out:
            raise InputError(f"only {len(ranked)} full groups, {self.take_out} to take out")
        self.removed = [group for group, _ in ranked[:self.take_out]]
        left = [(group, x, y) for group, (x, y) in ranked[self.take_out:]]
        reach = self.reach
        limit = reach + 1e-9
        bins = {}
        for group, x, y in left:
            bins.setdefault((math.floor(x / reach), math.floor(y / reach)), []).append((group, x, y))
        uncovered = []
        self.worst_after = (-1.0, None, None)
        for name, master in self.cells:
            box = cell_box(components[name], master, units)
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            column = math.floor(cx / reach)
            row = math.floor(cy / reach)
            nearest = (math.inf, None)
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    for group, gx, gy in bins.get((column + step_x, row + step_y), ()):
                        distance = abs(cx - gx) + abs(cy - gy)
                        if distance < nearest[0]:
                            nearest = (distance, group)
            if nearest[0] > limit:
                for group, gx, gy in left:
                    distance = abs(cx - gx) + abs(cy - gy)
                    if distance < nearest[0]:
                        nearest = (distance, group)
                uncovered.append((nearest[0], name, nearest[1]))
            if nearest[0] > self.worst_after[0]:
                self.worst_after = (nearest[0], name, nearest[1])
        self.anchor = (anchor, ax, ay)
        if uncovered:
            uncovered.sort(key=lambda entry: (-entry[0], entry[1]))
            distance, name, group = uncovered[0]
            self.fail("coverage after a change",
                      f"{len(uncovered)} cells lie farther than {reach:g} um from every full group once the "
                      f"{self.take_out} groups nearest {anchor} are taken ({', '.join(self.removed)}); "
                      f"worst {name}, {distance:.2f} um from group {group}")

    # Reach once a change anywhere in the region has taken the full groups
    # nearest its place
    def check_coverage_over_region(self):
        components = self.design["components"]
        units = self.design["units"]
        cells = []
        for name, master in self.cells:
            box = cell_box(components[name], master, units)
            cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        self.sweep = region_sweep(cells, self.centres, self.take_out, self.region, self.step, self.reach)
        sweep = self.sweep
        if sweep["uncovered"]:
            self.fail("coverage over a region",
                      f"{sweep['uncovered']} cells lie farther than {self.reach:g} um from every full group "
                      f"once the {self.take_out} groups nearest ({sweep['x']:.2f}, {sweep['y']:.2f}) um are "
                      f"taken ({', '.join(sweep['removed'])}); worst {sweep['cell']}, "
                      f"{sweep['distance']:.2f} um from group {sweep['group']}; "
                      f"{sweep['failing']} of {sweep['anchors']} anchor points fail")

    def count_area(self):
        components = self.design["components"]
        self.spare_area = 0.0
        self.cell_area = 0.0
        for name, master in self.cells:
            width, height = master["size"]
            if master["class"] not in FILL_CLASSES:
                self.cell_area += width * height
        for name in self.spares:
            width, height = self.masters[components[name]["master"]]["size"]
            self.spare_area += width * height

    # Report and list
    def report(self, limit):
        for rule in RULES:
            lines = self.failures[rule]
            for line in lines[:limit]:
                print(f"FAIL {rule}: {line}")
            if len(lines) > limit:
                print(f"  ... and {len(lines) - limit} more {rule} failures")
            if rule == "coverage":
                for line in self.details:
                    print(line)

        grouped = sum(len(members) for members in self.groups.values())
        share = 100.0 * self.spare_area / self.cell_area if self.cell_area else 0.0
        distance, cell, group = self.worst
        if cell is None:
            worst = "no standard cell"
        elif group is None:
            worst = f"no full group, {cell}"
        else:
            worst = f"{distance:.2f} um, {cell} to group {group}"
        full = f"{len(self.intact_groups)} of {len(self.groups)}"
        if self.taken is not None:
            full += f", {len(self.taken_groups)} with taken cells"
        figures = [
            ("full groups", full),
            ("spare cells", f"{len(self.spares)} ({grouped} in groups, {len(self.straps)} straps)"),
            ("spare area", f"{self.spare_area:.3f} um2"),
            ("cell area", f"{self.cell_area:.3f} um2 without fill and tap cells"),
            ("spare share", f"{share:.2f} %"),
        ]
        if self.taken is None:
            figures += [("worst distance", worst), ("reach limit", f"{self.reach:g} um")]
        else:
            named = sorted(self.taken_names)
            straps = sum(1 for name in named if self.role.get(name, ("",))[0] == "strap")
            groups = sorted(self.taken_groups)
            listed = ", ".join(groups[:-1]) + " and " + groups[-1] if len(groups) > 1 else "".join(groups)
            figures.append(("taken spares", f"{len(named)} named by the change ({len(named) - straps} "
                                            f"in group{'s' if len(groups) > 1 else ''} {listed or 'none'}, "
                                            f"{straps} strap tie{'' if straps == 1 else 's'})"))
            if cell is None or group is None:
                left = f"no full group is left ({worst})"
            else:
                left = f"farthest placed cell {distance:.2f} um from a full group ({cell}, group {group})"
            figures.append(("reach left", left))
        if self.near:
            anchor, ax, ay = self.anchor
            distance, cell, group = self.worst_after
            figures.append(("after a change", f"{self.take_out} groups nearest {anchor} at ({ax:.2f}, {ay:.2f}) um "
                                              f"taken ({', '.join(self.removed)}): farthest placed cell "
                                              f"{distance:.2f} um from a full group ({cell}, group {group})"))
        if self.region:
            sweep = self.sweep
            x0, y0, x1, y1 = self.region
            figures.append(("region sweep", f"{self.take_out} groups taken nearest each of {sweep['anchors']} "
                                            f"points of ({x0:g}, {y0:g})-({x1:g}, {y1:g}) um, step {self.step:g} um, "
                                            f"{sweep['sets']} distinct sets"))
            figures.append(("worst anchor", f"({sweep['x']:.2f}, {sweep['y']:.2f}) um taking "
                                            f"{', '.join(sweep['removed']) or 'none'}: farthest placed cell "
                                            f"{sweep['distance']:.2f} um from a full group ({sweep['cell']}, "
                                            f"group {sweep['group']})"))
        figures.append(("failures", f"{self.failure_count()}"))
        for label, value in figures:
            print(f"{label:<16}{value}")

    def write_list(self, path):
        components = self.design["components"]
        units = self.design["units"]
        rows = []
        for name in self.spares:
            kind_of, group, kind = self.role[name]
            component = components[name]
            if kind_of == "group":
                centre = self.centres.get(group)
                label = group
            else:
                centre = None
                label = "strap"
            rows.append((kind_of != "group", int(group or 0), group or "", KIND_ORDER[kind], name, [
                name, kind, component["master"], label,
                f"{component['x'] / units:.3f}", f"{component['y'] / units:.3f}", component["orient"],
                f"{centre[0]:.3f}" if centre else "-", f"{centre[1]:.3f}" if centre else "-",
            ]))
        rows.sort(key=lambda row: row[:5])
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\t".join(LIST_COLUMNS) + "\n")
            for row in rows:
                handle.write("\t".join(row[5]) + "\n")
        print(f"{'spare list':<16}{path} ({len(rows)} spares)")


# ============================================================================
# Faulty copies
# ============================================================================

def write_edited(design, path, removals, replacements, counts):
    text = design["text"]
    edits = [(start, stop, "") for start, stop in removals]
    edits += replacements
    for section, count in counts.items():
        start, stop = design["sections"][section]["count_span"]
        edits.append((start, stop, str(count)))
    edits.sort()
    pieces = []
    position = 0
    for start, stop, new in edits:
        if start < position:
            raise InputError("overlapping edits of the DEF")
        pieces.append(text[position:start])
        pieces.append(new)
        position = stop
    pieces.append(text[position:])
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(pieces))


# Full group that alone covers the most cells
def fault_group(check, path):
    design = check.design
    if check.taken is not None:
        raise InputError("with --taken the reach is a figure, so a removed group fails nothing")
    ranked = sorted(check.alone.items(), key=lambda entry: (-entry[1], entry[0]))
    if not ranked or ranked[0][1] == 0:
        raise InputError("no full group alone covers a cell, so no removal can fail coverage")
    group, count = ranked[0]
    members = set(check.groups[group].values())
    removals = [design["components"][name]["span"] for name in members]
    gone = [name for name, net in design["nets"].items()
            if net["pins"] and all(instance in members for instance, _ in net["pins"])]
    removals += [design["nets"][name]["span"] for name in gone]
    regular = [name for name in gone if not design["nets"][name]["special"]]
    counts = {
        "COMPONENTS": design["sections"]["COMPONENTS"]["count"] - len(members),
        "NETS": design["sections"]["NETS"]["count"] - len(regular),
    }
    write_edited(design, path, removals, [], counts)
    print(f"removed group {group}: {len(members)} cells and nets {', '.join(sorted(gone))}")
    print(f"group {group} alone covered {count} cells")
    print(f"expect: FAIL coverage: {coverage_message(count, check.reach)}")


# First input of the first full group
def fault_open(check, path):
    design = check.design
    text = design["text"]
    if not check.intact_groups:
        raise InputError("no full group is left")
    group = check.intact_groups[0]
    for kind, _ in SPARE_KINDS:
        if kind in TIE_SIDES:
            continue
        name = check.groups[group][kind]
        for pin, direction in sorted(check.signal_pins(name).items()):
            on = check.pin_nets.get((name, pin), [])
            if direction == "INPUT" and len(on) == 1:
                net_name = on[0]
                start, stop = design["nets"][net_name]["head"]
                pattern = re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)")
                found = list(pattern.finditer(text, start, stop))
                if len(found) != 1:
                    raise InputError(f"{name} {pin} appears {len(found)} times in {net_name}")
                write_edited(design, path, [], [(found[0].start(), found[0].end(), "")], {})
                print(f"took {name} {pin} off net {net_name}")
                print(f"expect: FAIL open input: {name} {pin} is on no net")
                return
    raise InputError(f"group {group} has no input on a tie net")


# First spare of the list left out
def fault_dropped(check, path):
    if check.taken is None or not check.taken["rows"]:
        raise InputError("the dropped fault needs a --taken list with at least one spare")
    rows = sorted(check.taken["rows"].values(), key=lambda row: row["line"])
    name = rows[0]["instance"]
    header = check.taken["header"]
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows[1:]:
            handle.write("\t".join(row[column] for column in header) + "\n")
    print(f"dropped {name} from {check.taken['path']}")
    print(f"expect: FAIL taken: {unnamed_message(name, check.functional_pins(name))}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell or macro LEF")
    parser.add_argument("--chains", required=True, help="scan chain map of the flow")
    parser.add_argument("--taken", help="spares taken by a metal-only change (instance, master, "
                                        "group, function)")
    parser.add_argument("--list", help="spare list to write when the check passes")
    parser.add_argument("--reach", type=float, default=25.0,
                        help="largest distance in um from a cell to a full group")
    parser.add_argument("--near", help="name prefix of the cell whose nearest full groups a change takes")
    parser.add_argument("--take-out", type=int, default=5,
                        help="full groups taken by that change, which must leave every cell in reach")
    parser.add_argument("--near-region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um over which the cell of --near can land: the reach must hold "
                             "with the --take-out groups nearest every point of it taken")
    parser.add_argument("--near-step", type=float, default=1.0,
                        help="pitch in um of the points swept over --near-region")
    parser.add_argument("--limit", type=int, default=20, help="failures shown per rule")
    parser.add_argument("--fault", choices=["group", "open", "dropped"],
                        help="write a faulty copy of a passing DEF, or of its taken list, "
                             "instead of checking")
    parser.add_argument("--out", help="faulty DEF or taken list to write")
    arguments = parser.parse_args()
    if arguments.reach <= 0:
        parser.error("--reach must be positive")
    if arguments.fault and not arguments.out:
        parser.error("--fault needs --out")
    if arguments.near_step <= 0:
        parser.error("--near-step must be positive")
    if arguments.near_region:
        x0, y0, x1, y1 = arguments.near_region
        if x1 < x0 or y1 < y0:
            parser.error("--near-region needs X0 <= X1 and Y0 <= Y1")
    if arguments.take_out < 0:
        parser.error("--take-out must not be negative")

    try:
        masters = read_lefs(arguments.lef)
        chains = read_chains(arguments.chains)
        taken = read_taken(arguments.taken) if arguments.taken else None
        design = read_def(arguments.def_path)
        check = Check(design, masters, chains, arguments.reach, taken, arguments.near, arguments.take_out,
                      arguments.near_region, arguments.near_step)
        check.run()
    except (InputError, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        print(f"cannot check: {error}")
        print("FAIL")
        return 2

    print(f"spare check of {arguments.def_path}")
    if taken:
        print(f"taken spares from {arguments.taken}")
    check.report(arguments.limit)

    if arguments.fault:
        if check.failure_count():
            print("cannot make a fault: the DEF fails on its own")
            print("FAIL")
            return 2
        try:
            if arguments.fault == "group":
                fault_group(check, arguments.out)
            elif arguments.fault == "open":
                fault_open(check, arguments.out)
            else:
                fault_dropped(check, arguments.out)
        except (InputError, OSError) as error:
            print(f"cannot make a fault: {error}")
            print("FAIL")
            return 2
        print(f"wrote {arguments.out}")
        return 0

    if check.failure_count():
        print("FAIL")
        return 1
    if arguments.list:
        check.write_list(arguments.list)
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
