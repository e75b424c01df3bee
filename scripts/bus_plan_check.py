#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bus_plan_check.py    Bus plan table against the placed or routed layout
# ----------------------------------------------------------------------------

import argparse
import csv
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import doc_tables

DBU_DEFAULT = 1000.0
SCAN_PINS = {"SE", "SI"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def fail_run(message):
    print("bus plan: cannot run: " + message)
    sys.exit(2)


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}

    def sequential(self):
        return self.block or bool(SEQUENTIAL.match(self.name))


def read_lef(path, masters):
    master = None
    pin = None
    in_port = False
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                master.pins[words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "RECT" and pin is not None and in_port and not in_obs:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                box = pin["box"]
                if box is None:
                    pin["box"] = [x1, y1, x2, y2]
                else:
                    pin["box"] = [min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2)]
            elif key == "END":
                if len(words) > 1 and pin is not None and words[1] in master.pins and master.pins[words[1]] is pin:
                    pin = None
                    in_port = False
                elif in_port and len(words) == 1:
                    in_port = False
                elif in_obs and len(words) == 1:
                    in_obs = False
                elif len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None


def transform(px, py, master, x, y, orient):
    width = master.width
    height = master.height
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "W":
        return x + height - py, y + px
    if orient == "E":
        return x + py, y + width - px
    if orient == "FW":
        return x + py, y + px
    return x + height - py, y + width - px


# ============================================================================
# DEF
# ============================================================================

class Layout:
    def __init__(self):
        self.dbu = DBU_DEFAULT
        self.die = None
        self.insts = {}
        self.ports = {}
        self.nets = {}
        self.routed = False


def def_sections(path):
    """Yield (section name, statement tokens) for COMPONENTS, PINS and NETS."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    if statement:
                        yield section, statement
                    statement = []
                elif word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    yield section, statement
                    statement = []
                else:
                    statement.append(word)


def parse_wiring(tokens, start, net):
    layer = None
    last = None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1] if index + 1 < len(tokens) else None
            last = None
            index += 2
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "VIRTUAL":
            index += 4
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(" and layer is not None:
            x = tokens[index + 1]
            y = tokens[index + 2]
            close = tokens.index(")", index)
            if last is None:
                point = (float(x), float(y))
            else:
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                if length > 0:
                    lengths = net["layers"]
                    lengths[layer] = lengths.get(layer, 0.0) + length
                    longest = net["longest"]
                    longest[layer] = max(longest.get(layer, 0.0), length)
            last = point
            index = close + 1
            continue
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            return index
        index += 1
    return index


def read_def(path, masters):
    layout = Layout()
    for section, tokens in def_sections(path):
        if section == "HEADER":
            if tokens[0] == "UNITS" and len(tokens) >= 4:
                layout.dbu = float(tokens[3].rstrip(";"))
            elif tokens[0] == "DIEAREA":
                numbers = [float(token) for token in tokens if re.match(r"^-?\d+(\.\d+)?$", token)]
                layout.die = numbers[:4]
        elif section == "COMPONENTS" and tokens[0] == "-":
            name = tokens[1]
            master = masters.get(tokens[2])
            if master is None:
                fail_run("no LEF view of %s (instance %s)" % (tokens[2], name))
            location = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    location = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
            layout.insts[name] = (master, location)
        elif section == "PINS" and tokens[0] == "-":
            name = tokens[1]
            direction = "INPUT"
            use = "SIGNAL"
            placed = None
            box = None
            for index, token in enumerate(tokens):
                if token == "DIRECTION":
                    direction = tokens[index + 1]
                elif token == "USE":
                    use = tokens[index + 1]
                elif token == "LAYER" and box is None:
                    numbers = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
                    box = [float(value) for value in numbers]
                elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    placed = (float(tokens[index + 2]), float(tokens[index + 3]))
            if use in ("POWER", "GROUND") or placed is None:
                continue
            x, y = placed
            if box is not None:
                x += (box[0] + box[2]) / 2.0
                y += (box[1] + box[3]) / 2.0
            layout.ports[name] = (direction, (x, y))
        elif section == "NETS" and tokens[0] == "-":
            net = {"name": tokens[1], "terms": [], "use": "SIGNAL", "layers": {}, "longest": {}}
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                net["terms"].append((tokens[index + 1], tokens[index + 2]))
                index += 4
            while index < len(tokens):
                if tokens[index] == "+" and index + 1 < len(tokens):
                    option = tokens[index + 1]
                    if option == "USE":
                        net["use"] = tokens[index + 2]
                        index += 3
                        continue
                    if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        layout.routed = True
                        index = parse_wiring(tokens, index + 1, net)
                        continue
                index += 1
            layout.nets[net["name"]] = net
    return layout


# ============================================================================
# Netlist graph
# ============================================================================

def plain(name):
    return name.replace("\\", "")


def stem_of(node):
    if node.startswith("port:"):
        return re.sub(r"\[\d+\]$", "", node)
    name = re.sub(r"\$.*$", "", plain(node))
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


class Graph:
    """Instances and ports as nodes; sequential ones end a combinational cone."""

    def __init__(self, layout):
        self.layout = layout
        self.sinks = {}
        self.driver = {}
        self.outputs = {}
        self.inputs = {}
        self.location = {}
        self.sequential = set()
        self.fanin_cache = {}
        self.fanout_cache = {}
        scale = layout.dbu

        for name, (master, placed) in layout.insts.items():
            if placed is None:
                continue
            x, y, orient = placed
            x /= scale
            y /= scale
            if master.block:
                centres = []
                for pin in master.pins.values():
                    if pin["use"] in ("POWER", "GROUND", "CLOCK") or pin["box"] is None:
                        continue
                    box = pin["box"]
                    centres.append(transform((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, master, x, y, orient))
                if centres:
                    self.location[name] = (sum(c[0] for c in centres) / len(centres),
                                           sum(c[1] for c in centres) / len(centres))
                else:
                    self.location[name] = transform(master.width / 2, master.height / 2, master, x, y, orient)
            else:
                self.location[name] = transform(master.width / 2, master.height / 2, master, x, y, orient)
            if master.sequential():
                self.sequential.add(name)

        for port, (direction, point) in layout.ports.items():
            node = "port:" + port
            self.location[node] = (point[0] / scale, point[1] / scale)
            self.sequential.add(node)

        for net_name, net in layout.nets.items():
            if net["use"] in ("POWER", "GROUND", "CLOCK"):
                continue
            drivers = []
            sinks = []
            for inst, pin in net["terms"]:
                if inst == "PIN":
                    node = "port:" + pin
                    if node not in self.location:
                        continue
                    if layout.ports[pin][0] == "INPUT":
                        drivers.append(node)
                    else:
                        sinks.append(node)
                    continue
                entry = layout.insts.get(inst)
                if entry is None or inst not in self.location:
                    continue
                lef_pin = entry[0].pins.get(pin)
                if lef_pin is None:
                    continue
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                if lef_pin["direction"] == "OUTPUT":
                    drivers.append(inst)
                elif lef_pin["use"] == "CLOCK" or pin in ("CLK", "clk") or pin in SCAN_PINS:
                    continue
                else:
                    sinks.append(inst)
            if len(drivers) != 1:
                continue
            source = drivers[0]
            self.driver[net_name] = source
            self.sinks[net_name] = sinks
            self.outputs.setdefault(source, []).append(net_name)
            for sink in sinks:
                self.inputs.setdefault(sink, []).append(net_name)

    def fanin(self, node):
        """Sequential nodes whose outputs reach the data inputs of node, and the nets passed."""
        found = set()
        nets = set()
        stack = list(self.inputs.get(node, []))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.add(net)
            source = self.driver[net]
            if source in self.sequential:
                found.add(source)
            else:
                stack.extend(self.inputs.get(source, []))
        return found, nets

    def fanout(self, node):
        found = set()
        nets = set()
        stack = list(self.outputs.get(node, []))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.add(net)
            for sink in self.sinks[net]:
                if sink in self.sequential:
                    found.add(sink)
                else:
                    stack.extend(self.outputs.get(sink, []))
        return found, nets

    def fanin_nodes(self, node):
        if node not in self.fanin_cache:
            self.fanin_cache[node] = self.fanin(node)[0]
        return self.fanin_cache[node]

    def level_fanin(self, nodes):
        found = set()
        for node in nodes:
            found |= self.fanin_nodes(node)
        return found

    def level_fanout(self, nodes):
        found = set()
        for node in nodes:
            if node not in self.fanout_cache:
                self.fanout_cache[node] = self.fanout(node)[0]
            found |= self.fanout_cache[node]
        return found

    def distance(self, a, b):
        (xa, ya), (xb, yb) = self.location[a], self.location[b]
        return abs(xa - xb) + abs(ya - yb)

    def reach_extremes(self):
        """For each net, the largest of x+y, x-y, -x+y and -x-y over the endpoints it reaches."""
        extremes = {}
        low = (-1e18,) * 4
        for start in self.driver:
            if start in extremes:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in extremes:
                    continue
                if not expanded:
                    stack.append((net, True))
                    for sink in self.sinks[net]:
                        if sink not in self.sequential:
                            for out in self.outputs.get(sink, []):
                                if out not in extremes:
                                    stack.append((out, False))
                    continue
                best = list(low)
                for sink in self.sinks[net]:
                    if sink in self.sequential:
                        x, y = self.location[sink]
                        values = (x + y, x - y, -x + y, -x - y)
                    else:
                        values = low
                        for out in self.outputs.get(sink, []):
                            other = extremes.get(out, low)
                            values = tuple(max(p, q) for p, q in zip(values, other))
                    best = [max(p, q) for p, q in zip(best, values)]
                extremes[net] = tuple(best)
        return extremes


# ============================================================================
# Bus plan table
# ============================================================================

def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def layer_set(text):
    layers = set()
    for part in re.split(r"[\s,]+", text.strip()):
        if not part:
            continue
        span = re.match(r"^M(\d+)\s*(?:-|to)\s*M(\d+)$", part)
        if span:
            for number in range(int(span.group(1)), int(span.group(2)) + 1):
                layers.add("M%d" % number)
        else:
            layers.add(part)
    return layers


def plan_rows(path):
    """Rows of a CSV file, or of the csv-table titled 'Bus stages' in a document."""
    with open(path) as handle:
        text = handle.read().splitlines()
    if not path.endswith(".rst"):
        lines = [line for line in text if line.strip() and not line.lstrip().startswith("#")]
        return list(csv.reader(lines, skipinitialspace=True))
    rows = []
    header = None
    inside = False
    for line in text:
        if line.startswith(".. csv-table:: Bus stages"):
            inside = True
            continue
        if not inside:
            continue
        if line.strip() == "":
            continue
        if not line.startswith(" "):
            break
        option = re.match(r"^\s+:(\w[\w-]*):\s*(.*)$", line)
        if option:
            if option.group(1) == "header":
                header = next(csv.reader([option.group(2)], skipinitialspace=True))
            continue
        rows.append(next(csv.reader([line.strip()], skipinitialspace=True)))
    if header is None or not rows:
        fail_run("%s has no csv-table 'Bus stages' with a header" % path)
    return [header] + rows


def read_plan(path):
    rows = plan_rows(path)
    header = [cell.strip().lower() for cell in rows[0]]
    for column in ("bus", "width", "stations", "layers", "stages"):
        if column not in header:
            fail_run("%s has no column '%s'" % (path, column))
    buses = []
    for row in rows[1:]:
        record = dict(zip(header, (cell.strip() for cell in row)))
        layers = record["layers"]
        buses.append({
            "name": record["bus"],
            "width": record["width"],
            "from": record.get("from", ""),
            "to": record.get("to", ""),
            "stations": int(record["stations"]),
            "layers": layer_set(re.sub(r"\s*\bto\b\s*", "-", layers)),
            "layers_text": layers,
            "stages": [stage.split() for stage in record["stages"].split(">")],
        })
    return buses


def resolve(graph, patterns, names):
    members = set()
    for pattern in patterns:
        regex = pattern_regex(pattern)
        members |= {node for node, text in names if regex.match(text)}
    return members


# ============================================================================
# Checks
# ============================================================================

def check_bus(graph, bus, names, faults):
    stages = [resolve(graph, patterns, names) for patterns in bus["stages"]]
    result = {"bus": bus, "stages": stages, "hops": [], "span": None, "found": None, "nets": set()}
    for patterns, members in zip(bus["stages"], stages):
        if not members:
            faults.append("%s: stage %s matches nothing in the layout" % (bus["name"], " ".join(patterns)))
            return result

    # Register stages from driver to load, counted backward from the load
    driver = stages[0]
    load = stages[-1]
    limit = bus["stations"] + 3
    backward = [load]
    distance = None
    for level in range(1, limit + 1):
        backward.append(graph.level_fanin(backward[-1]))
        if backward[-1] & driver:
            distance = level
            break
    if distance is None:
        faults.append("%s: no path from the driver to the load within %d register stages" % (bus["name"], limit))
        return result
    result["found"] = distance - 1

    forward = [driver & backward[distance]]
    for level in range(1, distance):
        forward.append(graph.level_fanout(forward[-1]) & backward[distance - level])
    path_stems = []
    for level in range(1, distance):
        counts = {}
        for node in forward[level]:
            stem = stem_of(node)
            counts[stem] = counts.get(stem, 0) + 1
        path_stems.append(sorted(counts.items(), key=lambda item: -item[1]))
    result["path"] = path_stems

    if distance - 1 != bus["stations"]:
        names_found = "; ".join(", ".join(stem for stem, _ in level[:3]) for level in path_stems) or "none"
        faults.append("%s: the table gives %d stations, the netlist has %d (%s)"
                      % (bus["name"], bus["stations"], distance - 1, names_found))
    else:
        for level in range(1, distance):
            named = stages[level]
            if not (named & forward[level]):
                faults.append("%s: station %s is not on the path at stage %d"
                              % (bus["name"], " ".join(bus["stages"][level]), level))

    # Connected pairs, hop lengths and the nets of each hop
    reach = {node: {node} for node in stages[0]}
    for index in range(len(stages) - 1):
        sources = stages[index]
        targets = stages[index + 1]
        longest = 0.0
        pairs = 0
        step = {}
        hop_nets = set()
        out_nets = set()
        for node in sources:
            out_nets |= graph.fanout(node)[1]
        for target in targets:
            found, nets = graph.fanin(target)
            hop_nets |= nets & out_nets
            for source in found & sources:
                pairs += 1
                longest = max(longest, graph.distance(source, target))
                step.setdefault(source, set()).add(target)
        result["hops"].append({"from": bus["stages"][index], "to": bus["stages"][index + 1],
                               "pairs": pairs, "length": longest})
        result["nets"] |= hop_nets
        if pairs == 0:
            faults.append("%s: no connection from %s to %s"
                          % (bus["name"], " ".join(bus["stages"][index]), " ".join(bus["stages"][index + 1])))
        reach = {origin: set().union(*(step.get(node, set()) for node in ends)) for origin, ends in reach.items()}
    span = 0.0
    for origin, ends in reach.items():
        for end in ends:
            span = max(span, graph.distance(origin, end))
    result["span"] = span
    return result


def discover(graph, limit_um, min_bits, wire_um):
    """Register groups whose bits reach loads farther than limit_um over wide wiring."""
    extremes = graph.reach_extremes()
    members = {}
    for node in graph.sequential:
        if node in graph.outputs:
            members.setdefault(stem_of(node), []).append(node)
    targets = {}
    for node in graph.sequential:
        targets.setdefault(stem_of(node), []).append(node)
    span = {}
    for net, source in graph.driver.items():
        span[net] = max([graph.distance(source, sink) for sink in graph.sinks[net]] or [0.0])

    long_hops = {}
    for stem, nodes in members.items():
        far = []
        for node in nodes:
            x, y = graph.location[node]
            own = (x + y, x - y, -x + y, -x - y)
            reach = -1e18
            for net in graph.outputs[node]:
                values = extremes.get(net)
                if values:
                    reach = max(reach, max(v - o for v, o in zip(values, own)))
            if reach > limit_um:
                far.append(node)
        if len(far) < min_bits:
            continue
        hops = {}
        out_nets = set()
        for node in far:
            ends, nets = graph.fanout(node)
            out_nets |= nets
            for end in ends:
                length = graph.distance(node, end)
                if length > limit_um:
                    entry = hops.setdefault(stem_of(end), {"length": 0.0, "bits": set()})
                    entry["length"] = max(entry["length"], length)
                    entry["bits"].add(node)
        for target, entry in hops.items():
            if len(entry["bits"]) < min_bits:
                continue
            in_nets = set()
            for node in targets[target]:
                in_nets |= graph.fanin(node)[1]
            far_bits = entry["bits"]
            signatures = set()
            for net in out_nets & in_nets:
                if span[net] < wire_um:
                    continue
                source = graph.driver[net]
                if source in graph.sequential:
                    signature = frozenset([source]) & far_bits
                else:
                    signature = frozenset(graph.fanin_nodes(source)) & far_bits
                if signature:
                    signatures.add(signature)
            entry["wires"] = len(signatures)
            if entry["wires"] >= min_bits:
                long_hops[(stem, target)] = entry
    return long_hops


def covered(hop, buses):
    source = hop[0]
    for bus in buses:
        for patterns in bus["stages"][:-1]:
            if any(pattern_regex(pattern).match(source) for pattern in patterns):
                return bus["name"]
    return None


def stem_names(graph):
    return [(node, stem_of(node)) for node in graph.sequential]


# ============================================================================
# Timing
# ============================================================================

def run_timer(args, results, work, routed):
    extract = routed and not args.spef
    hops_file = os.path.join(work, "hops.txt")
    slack_file = os.path.join(work, "slack.tsv")
    with open(hops_file, "w") as handle:
        for bus_index, result in enumerate(results):
            for hop_index in range(len(result["stages"]) - 1):
                sources = sorted(result["stages"][hop_index])
                targets = sorted(result["stages"][hop_index + 1])
                if not sources or not targets:
                    continue
                handle.write("hop %d %d\n" % (bus_index, hop_index))
                handle.write("from " + " ".join(sources) + "\n")
                handle.write("to " + " ".join(targets) + "\n")
    environment = dict(os.environ)
    environment.update({
        "BUS_DEF": os.path.abspath(args.def_file),
        "BUS_SDC": os.path.abspath(args.sdc),
        "BUS_HOPS": os.path.abspath(hops_file),
        "BUS_SLACK": os.path.abspath(slack_file),
        "BUS_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "BUS_LEFS": " ".join(os.path.abspath(path) for path in args.lef),
        "BUS_LIBS": " ".join(os.path.abspath(path) for path in args.lib),
        "BUS_RC": os.path.abspath(args.rc) if args.rc else "",
        "BUS_EXTRACT": os.path.abspath(os.path.join(work, "layout.spef")) if extract else "",
        "BUS_RCX_RULES": os.path.abspath(args.rcx_rules),
        "BUS_ROUTED": "1" if routed else "",
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bus_plan_check.tcl")
    command = shlex.split(args.timer) + [script]
    log_path = os.path.join(work, "timing.log")
    if os.path.exists(slack_file):
        os.remove(slack_file)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail_run("timing run failed: %s" % error)
    if status != 0 or not os.path.exists(slack_file):
        fail_run("timing run ended with %s, see %s" % (status, log_path))
    return slack_file


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0].isdigit():
                slack[(int(words[0]), int(words[1]))] = None if words[2] == "none" else float(words[2])
    return slack


# ============================================================================
# Document tables
# ============================================================================

def layer_text(layers):
    """M2 M3 M4 as 'M2 to M4', and layers with a gap as a list."""
    numbers = sorted(int(layer[1:]) for layer in layers if re.match(r"^M\d+$", layer))
    if not numbers:
        return "none"
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 1:
        return "M%d to M%d" % (numbers[0], numbers[-1])
    return ", ".join("M%d" % number for number in numbers)


def write_tables(args, source, layout, results, buses, long_hops, faults):
    label = doc_tables.run_label(args.run_name, source)
    state = "routed" if layout.routed else "placed"
    script = "scripts/bus_plan_check.py"

    rows = []
    for result in results:
        bus = result["bus"]
        found = result["found"]
        if found is None:
            stations = "not found (table %d)" % bus["stations"]
        elif found == bus["stations"]:
            stations = str(found)
        else:
            stations = "%d (table %d)" % (found, bus["stations"])
        span = "-" if result["span"] is None else "%.0f" % result["span"]
        hop = "-" if not result["hops"] else "%.0f" % max(h["length"] for h in result["hops"])
        slack = "-" if result.get("slack") is None else "%.3f" % result["slack"]
        layers = "not routed" if result.get("layers") is None else layer_text(result["layers"])
        rows.append([bus["name"], bus["width"], bus["from"] or "-", bus["to"] or "-", stations, span, hop,
                     slack, layers])
    text = doc_tables.simple_table(
        "Buses on the %s layout (%s)" % (state, label),
        ["Bus", "Width", "From", "To", "Stations", "Span um", "Hop um", "Slack ns", "Layers"], rows)
    if faults:
        text += "\nThe check failed on this layout with the faults below.\n\n"
        text += "".join("* ``%s``\n" % fault for fault in faults)
    else:
        text += "\nThe check passed on this layout, with slack at SS from %s.\n" % (
            "the parasitics extracted from the routed wires" if layout.routed else "the placement estimate")
    doc_tables.write_generated(args.tables, "bus_plan_buses.rst", script, text)

    if layout.routed:
        metals = sorted({layer for result in results for layer in result.get("share_map", {})},
                        key=lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else 99)
        rows = []
        for result in results:
            shares = result.get("share_map", {})
            rows.append([result["bus"]["name"]] + ["%.0f" % shares[layer] if layer in shares else "0"
                                                   for layer in metals])
        text = doc_tables.simple_table("Routed length of each bus by layer, in percent (%s)" % label,
                                       ["Bus"] + metals, rows)
    else:
        text = "The layout of %s is not routed, so no bus has a layer share.\n" % label
    doc_tables.write_generated(args.tables, "bus_plan_layers.rst", script, text)

    rows = []
    for hop, entry in sorted(long_hops.items(), key=lambda item: -item[1]["length"]):
        rows.append(["``%s``" % hop[0], "``%s``" % hop[1], "%.0f" % entry["length"], len(entry["bits"]),
                     entry["wires"], covered(hop, buses) or "not in the table"])
    text = doc_tables.simple_table(
        "Register groups that reach over %.0f um (%s)" % (args.limit_um, label),
        ["Driver", "Load", "Length um", "Bits", "Signals", "Bus"], rows)
    doc_tables.write_generated(args.tables, "bus_plan_groups.rst", script, text)


# ============================================================================
# Main
# ============================================================================

def default_lefs():
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(root, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(root, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(root, macro + ".lef") for macro in ("fakeram7_256x32", "fakeram7_128x64", "fakeram_256x64")]
    return lefs


def default_libs():
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            libs += sorted(glob.glob(os.path.join(root, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, vt))))
    libs += [os.path.join(root, macro + ".lib") for macro in ("fakeram7_256x32", "fakeram7_128x64", "fakeram_256x64")]
    return libs


def main():
    parser = argparse.ArgumentParser(description="Hold the bus plan table to a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--plan", default="doc/bus_plan.rst")
    parser.add_argument("--spef", help="parasitics of the routed layout")
    parser.add_argument("--slack", help="slack table of an earlier run, in place of a timing run")
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit",
                        help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--lib", action="append")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "setRC.tcl"))
    parser.add_argument("--rcx-rules", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "rcx_patterns.rules"))
    parser.add_argument("--work", default="build/buses")
    parser.add_argument("--limit-um", type=float, default=100.0)
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--wire-um", type=float, default=40.0)
    parser.add_argument("--segment-um", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tables", metavar="DIR", help="write the document tables of the result into DIR")
    parser.add_argument("--run-name", help="name of the run, for the titles of the tables")
    args = parser.parse_args()
    args.lef = args.lef or default_lefs()
    args.lib = args.lib or default_libs()

    for path in [args.def_file, args.plan, args.sdc] + args.lef + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail_run("no file " + path)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    report_path = os.path.join(args.work, "bus_plan.rpt")
    if os.path.exists(report_path):
        os.remove(report_path)

    # The timing run reads the layout again, so both read one copy
    source = args.def_file
    args.def_file = os.path.join(args.work, "layout.def")
    shutil.copyfile(source, args.def_file)

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    layout = read_def(args.def_file, masters)
    if not layout.insts or not layout.nets:
        fail_run("%s holds no placed instances or nets" % args.def_file)
    graph = Graph(layout)
    names = stem_names(graph)
    buses = read_plan(args.plan)
    if not buses:
        fail_run("%s lists no bus" % args.plan)

    faults = []
    results = [check_bus(graph, bus, names, faults) for bus in buses]

    # Long register groups that no row of the table covers
    long_hops = discover(graph, args.limit_um, args.min_bits, args.wire_um)
    untabled = []
    for hop, entry in sorted(long_hops.items(), key=lambda item: -item[1]["length"]):
        if covered(hop, buses) is None:
            untabled.append((hop, entry))
            faults.append("untabled bus over %.0f um: %s -> %s, %d bits as %d signals, %.0f um"
                          % (args.limit_um, hop[0], hop[1], len(entry["bits"]), entry["wires"], entry["length"]))

    # Layers of the routed wires
    for result in results:
        if not layout.routed:
            result["layers"] = None
            continue
        used = {}
        for net in result["nets"]:
            for layer, longest in layout.nets[net]["longest"].items():
                used[layer] = max(used.get(layer, 0.0), longest / layout.dbu)
        result["layers"] = sorted(layer for layer, longest in used.items() if longest >= args.segment_um)
        total = {}
        for net in result["nets"]:
            for layer, length in layout.nets[net]["layers"].items():
                total[layer] = total.get(layer, 0.0) + length / layout.dbu
        wire = sum(total.values()) or 1.0
        result["share_map"] = {layer: 100.0 * total[layer] / wire for layer in total}
        result["shares"] = " ".join("%s %.0f%%" % (layer, 100.0 * total[layer] / wire) for layer in sorted(total))
        outside = [layer for layer in result["layers"] if layer not in result["bus"]["layers"]]
        if outside:
            faults.append("%s: routed on %s, outside the table's %s"
                          % (result["bus"]["name"], " ".join(outside), result["bus"]["layers_text"]))

    # Worst slack of each bus
    slack_file = args.slack if args.slack else run_timer(args, results, args.work, layout.routed)
    if not os.path.isfile(slack_file):
        fail_run("no slack table " + slack_file)
    slack = read_slack(slack_file)
    for bus_index, result in enumerate(results):
        values = [slack.get((bus_index, hop)) for hop in range(len(result["stages"]) - 1)]
        known = [value for value in values if value is not None]
        result["slack"] = min(known) if known else None
        if result["found"] is not None and not known:
            faults.append("%s: no timed path between its stages" % result["bus"]["name"])

    # Report
    state = "routed" if layout.routed else "placed"
    if args.spef:
        timing = "parasitics of " + args.spef
    elif layout.routed:
        timing = "parasitics extracted from the routed wires"
    else:
        timing = "placement estimate"
    if args.slack:
        timing = "slack table " + args.slack
    lines = []
    lines.append("Bus plan check of %s (%s layout, slack at SS from %s)" % (source, state, timing))
    lines.append("")
    lines.append("%-22s %-11s %-9s %-8s %-8s %-9s %-18s %s"
                 % ("bus", "width", "stations", "span_um", "hop_um", "slack_ns", "layers", "table layers"))
    for result in results:
        bus = result["bus"]
        found = "-" if result["found"] is None else str(result["found"])
        stations = "%d/%s" % (bus["stations"], found)
        span = "-" if result["span"] is None else "%.0f" % result["span"]
        hop = "-" if not result["hops"] else "%.0f" % max(h["length"] for h in result["hops"])
        slack_text = "-" if result.get("slack") is None else "%.3f" % result["slack"]
        if result.get("layers") is None:
            layers = "not routed"
        else:
            layers = " ".join(result["layers"]) or "none"
        lines.append("%-22s %-11s %-9s %-8s %-8s %-9s %-18s %s"
                     % (bus["name"], bus["width"], stations, span, hop, slack_text, layers, bus["layers_text"]))
    if layout.routed:
        lines.append("")
        lines.append("Share of each bus's routed length by layer:")
        for result in results:
            if result.get("shares"):
                lines.append("  %-28s %s" % (result["bus"]["name"], result["shares"]))
    lines.append("")
    lines.append("Stations are given as table/netlist. Registers found on each path:")
    for result in results:
        if result.get("path") is None:
            continue
        steps = [", ".join("%s (%d)" % item for item in level[:3]) for level in result["path"]]
        lines.append("  %s: %s" % (result["bus"]["name"], " | ".join(steps) if steps else "none"))
    lines.append("")
    lines.append("Buses found in the layout (%d bits or more over %.0f um, as that many signals on wires of %.0f um or more):"
                 % (args.min_bits, args.limit_um, args.wire_um))
    for hop, entry in sorted(long_hops.items(), key=lambda item: -item[1]["length"]):
        owner = covered(hop, buses) or "NOT IN TABLE"
        lines.append("  %-52s -> %-52s %5.0f um %4d bits %4d signals  %s"
                     % (hop[0], hop[1], entry["length"], len(entry["bits"]), entry["wires"], owner))
    lines.append("")
    for fault in faults:
        lines.append("FAULT " + fault)
    verdict = "BUS PLAN FAIL (%d faults)" % len(faults) if faults else "BUS PLAN PASS"
    lines.append("%s in %.0f s" % (verdict, time.time() - started))
    report = "\n".join(lines)
    with open(report_path, "w") as handle:
        handle.write(report + "\n")
    if args.tables:
        write_tables(args, source, layout, results, buses, long_hops, faults)
    print(report)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
