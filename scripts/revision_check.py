#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_check.py : metal revision straps of the ID register
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

BITS = 4
FIRST_DATA_BIT = 8
STRAP = re.compile(r"g_metal_revision\[(\d+)\]")
NEIGHBOUR = re.compile(r"^spare_strap(\d+)_(tiehi|tielo)$")
READ_REGISTER = re.compile(r"^u_reg_block\.reg_rdata\[(\d+)\](\$.*)?$")
STRAP_BRANCH = {0: ".u_strap.g_low.", 1: ".u_strap.g_high."}
TIE_CLASS = {"TIELOW": 0, "TIEHIGH": 1}
FAULT_NET = "revision_fault_open"
RESTRAP_NET = "revision_restrap_open"


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.directions = {}
        self.clocked = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[", 1)[0], "")

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF at {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif keyword == "END" and words[1:] == [master.name]:
                    master = None
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif keyword == "PIN":
                    pin = words[1]
                    master.directions[pin] = ""
                elif keyword == "END" and words[1:] == [pin]:
                    pin = None
                elif keyword == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                # The kit marks the clock pin of every flop, latch and clock
                # gate USE CLOCK, and of no combinational cell.
                elif keyword == "USE" and pin and words[1] == "CLOCK":
                    master.clocked = True
    if not masters:
        raise InputError("the LEFs hold no cells")
    return masters


def is_combinational(master):
    return master.kind.split()[:1] == ["CORE"] and not master.clocked


def tie_level(master):
    words = master.kind.split()
    return TIE_CLASS.get(words[1]) if len(words) > 1 else None


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space" or kind == "comment":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"unreadable netlist text at line {line}")
    return found


class Netlist:
    def __init__(self):
        self.module = ""
        self.header_end = 0
        self.ranges = {}
        self.ports = set()
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}


class Parser:
    def __init__(self, text):
        self.text = text
        self.items = tokens(text)
        self.index = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", -1, -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise InputError("the netlist ends inside a statement")
        if value is not None and item[1] != value:
            raise InputError(f"expected {value} on netlist line {self.line(item[2])}, found {item[1]!r}")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def number(self):
        kind, value, _, _ = self.take()
        if kind != "number":
            raise InputError(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, netlist):
        """Reads one expression and returns its bits, most significant
        first, as net names or None for constants."""
        kind, value, start, _ = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                repeated = self.bits(netlist)
                self.take("}")
                return repeated * count
            found = []
            while True:
                found.extend(self.bits(netlist))
                if self.take()[1] == "}":
                    return found
        if kind == "number":
            self.take()
            if "'" not in value:
                return [None]
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind != "name":
            raise InputError(f"expected a net on netlist line {self.line(start)}, found {value!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
            self.take("]")
            return vector_bits(value, (high, low))
        return vector_bits(value, netlist.ranges.get(value))

    def names(self):
        found = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take()
            found.append(self.take()[1])
        self.take(";")
        return found


def vector_bits(name, vector):
    if vector is None:
        return [name]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    netlist = Netlist()

    while parser.peek()[0] != "end":
        if parser.take()[1] != "module":
            continue
        if netlist.module:
            raise InputError("the netlist holds more than one module, and only a flat one is read")
        netlist.module = parser.take()[1]
        parser.skip_statement()
        netlist.header_end = parser.items[parser.index - 1][3]

        while True:
            kind, keyword, start, _ = parser.peek()
            if kind == "end":
                raise InputError(f"module {netlist.module} has no endmodule")
            if keyword == "endmodule":
                parser.take()
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                parser.take()
                vector = parser.range() if parser.peek()[1] == "[" else None
                for name in parser.names():
                    if vector:
                        netlist.ranges[name] = vector
                    if keyword in ("input", "output", "inout"):
                        netlist.ports.update(vector_bits(name, vector))
            elif keyword == "assign":
                parser.take()
                targets = parser.bits(netlist)
                parser.take("=")
                sources = parser.bits(netlist)
                parser.take(";")
                if len(targets) != len(sources):
                    raise InputError(f"assign of unequal widths on netlist line {parser.line(start)}")
                for target, source in zip(targets, sources):
                    if target and source and target != source:
                        netlist.aliases[target] = source
            elif kind == "name":
                read_instance(parser, netlist)
            else:
                raise InputError(f"unexpected {keyword!r} on netlist line {parser.line(start)}")

    if not netlist.module:
        raise InputError("the netlist holds no module")
    return netlist, text


def read_instance(parser, netlist):
    master = parser.take()[1]
    if parser.peek()[1] == "#":
        parser.take()
        parser.take("(")
        depth = 1
        while depth:
            value = parser.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
    kind, name, start, _ = parser.take()
    if kind != "name":
        raise InputError(f"expected an instance name on netlist line {parser.line(start)}")
    instance = Instance(name, master)
    instance.body = parser.take("(")[3]
    while parser.peek()[1] != ")":
        if parser.take()[1] != ".":
            raise InputError(f"instance {name} connects by position, and only named pins are read")
        pin = parser.take()[1]
        parser.take("(")
        if parser.peek()[1] == ")":
            instance.pins[pin] = []
        else:
            span_start = parser.peek()[2]
            instance.pins[pin] = parser.bits(netlist)
            instance.spans[pin] = (span_start, parser.items[parser.index - 1][3])
        parser.take(")")
        if parser.peek()[1] == ",":
            parser.take()
    parser.take(")")
    parser.take(";")
    if name in netlist.instances:
        raise InputError(f"instance {name} appears twice")
    netlist.instances[name] = instance


# ============================================================================
# Trace
# ============================================================================

def loads_by_net(netlist, masters):
    loads = {}
    for instance in netlist.instances.values():
        master = masters[instance.master]
        for pin, nets in instance.pins.items():
            if master.direction(pin) == "OUTPUT":
                continue
            for net in nets:
                if net is not None:
                    loads.setdefault(netlist.net(net), []).append((instance, pin))
    return loads


def trace(netlist, masters, loads, start):
    """Walks forward from one net through combinational cells and returns
    every endpoint reached, with the fewest cells on the way to it."""
    endpoints = {}
    seen = {start}
    layer = [start]
    depth = 0
    while layer:
        following = []
        for net in layer:
            if net in netlist.ports:
                endpoints.setdefault(("port", net), depth)
            for instance, pin in loads.get(net, []):
                master = masters[instance.master]
                if not is_combinational(master):
                    endpoints.setdefault((instance.name, pin), depth)
                    continue
                for output in master.outputs():
                    for driven in instance.pins.get(output, []):
                        if driven is None:
                            continue
                        driven = netlist.net(driven)
                        if driven not in seen:
                            seen.add(driven)
                            following.append(driven)
        layer = following
        depth += 1
    return endpoints


# ============================================================================
# DEF
# ============================================================================

def def_placements(path, wanted):
    if not os.path.isfile(path):
        raise InputError(f"no DEF at {path}")
    scale = None
    inside = False
    statement = []
    placements = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                name = re.sub(r"\\(.)", r"\1", statement[1]) if len(statement) > 1 else ""
                if name in wanted:
                    placements[name] = placement(statement)
                statement = []
    if scale is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if not inside:
        raise InputError(f"{path} has no COMPONENTS")
    return {name: (status, x / scale, y / scale) if status != "UNPLACED" else (status, 0.0, 0.0)
            for name, (status, x, y) in placements.items()}


def placement(statement):
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            return word, int(statement[index + 2]), int(statement[index + 3])
    return "UNPLACED", 0, 0


# ============================================================================
# Check
# ============================================================================

def find_straps(netlist):
    straps = {bit: [] for bit in range(BITS)}
    total = 0
    for name in netlist.instances:
        match = STRAP.search(name)
        if match:
            total += 1
            straps.setdefault(int(match.group(1)), []).append(name)
    return straps, total


# The spare tie beside each strap, which a metal-only change wires in to
# move its bit to the other level
def find_neighbours(netlist):
    neighbours = {}
    for name in netlist.instances:
        match = NEIGHBOUR.match(name)
        if match:
            neighbours.setdefault(int(match.group(1)), []).append(name)
    return neighbours


def find_registers(netlist, masters):
    registers = {}
    for name, instance in netlist.instances.items():
        match = READ_REGISTER.match(name)
        if match and masters[instance.master].clocked and "D" in instance.pins:
            registers.setdefault(int(match.group(1)), []).append(name)
    return registers


def tie_output(name, netlist, masters):
    instance = netlist.instances[name]
    outputs = masters[instance.master].outputs()
    nets = [net for pin in outputs for net in instance.pins.get(pin, []) if net is not None]
    return netlist.net(nets[0]) if len(outputs) == 1 and len(nets) == 1 else None


def check_bit(level, strap, neighbours, register, netlist, masters, loads, placements):
    """The bit's tie is whichever of the strap and its spare neighbour
    reaches the D pin of the read data register. Release 1.2 wires the
    strap, and a metal-only change may wire the neighbour instead."""
    drivers = []
    reached = {}
    for name in [strap] + neighbours:
        net = tie_output(name, netlist, masters)
        if net is None:
            reached[name] = (None, 0)
            continue
        endpoints = trace(netlist, masters, loads, net)
        reached[name] = (net, len({found for found, _ in endpoints if found != "port"}))
        if (register, "D") in endpoints:
            drivers.append((name, net, endpoints[(register, "D")]))
    if not drivers:
        net, count = reached[strap]
        if net is None:
            text = f"{strap} has no single net on its output"
        else:
            registers = f"{count} register" + ("" if count == 1 else "s")
            text = f"net {net} of {strap} reaches {registers}, and not the D pin of {register}"
        if neighbours:
            text += f", nor does {' or '.join(neighbours)}"
        return False, text
    if len(drivers) > 1:
        return False, f"{' and '.join(name for name, _, _ in drivers)} both reach the D pin of {register}"

    driver, net, depth = drivers[0]
    instance = netlist.instances[driver]
    found_level = tie_level(masters[instance.master])
    if found_level is None:
        return False, f"{driver} is {instance.master}, which is no tie cell"
    if found_level != level:
        return False, f"{driver} is {instance.master}, a tie to {found_level}, but the metal revision asks for {level}"
    if driver == strap and STRAP_BRANCH[level] not in strap:
        return False, f"{strap} is not named for level {level} ({STRAP_BRANCH[level].strip('.')})"
    text = f"{instance.master} {driver} drives the D pin of {register} through {depth} cells"

    if placements is not None:
        for name in [strap] + neighbours:
            if name not in placements:
                return False, f"{name} is not in the DEF"
            status, x, y = placements[name]
            if status != "FIXED":
                return False, f"{name} is {status} in the DEF, not FIXED"
        status, x, y = placements[driver]
        text += f", FIXED at ({x:.3f}, {y:.3f}) um"
    return True, text


def run(arguments):
    masters = read_lefs(arguments.lef)
    netlist, _ = read_netlist(arguments.netlist)
    unknown = sorted({instance.master for instance in netlist.instances.values()} - set(masters))
    if unknown:
        raise InputError(f"{len(unknown)} cells are in none of the LEFs, {unknown[0]} the first")

    straps, total = find_straps(netlist)
    neighbours = find_neighbours(netlist)
    registers = find_registers(netlist, masters)
    placements = None
    if arguments.def_file:
        wanted = {name for names in straps.values() for name in names}
        wanted |= {name for names in neighbours.values() for name in names}
        placements = def_placements(arguments.def_file, wanted)

    loads = loads_by_net(netlist, masters)
    runnable = total == BITS
    failed = False
    for bit in range(BITS):
        level = (arguments.metal_revision >> bit) & 1
        data_bit = FIRST_DATA_BIT + bit
        found = straps[bit]
        flops = registers.get(data_bit, [])
        if not found:
            passed, text = False, f"no strap cell named g_metal_revision[{bit}]"
            runnable = False
        elif len(found) > 1:
            passed, text = False, f"{len(found)} strap cells named g_metal_revision[{bit}]: {', '.join(sorted(found))}"
            runnable = False
        elif len(flops) != 1:
            passed, text = False, f"{len(flops)} read data registers of reg_rdata[{data_bit}] in u_reg_block"
            runnable = False
        elif len(neighbours.get(bit, [])) > 1:
            passed, text = False, f"{len(neighbours[bit])} spare ties beside the strap of bit {bit}"
            runnable = False
        else:
            passed, text = check_bit(level, found[0], neighbours.get(bit, []), flops[0],
                                     netlist, masters, loads, placements)
        print(f"{'PASS' if passed else 'FAIL'} bit {bit} (reg_rdata[{data_bit}] = {level}): {text}")
        failed = failed or not passed

    if total != BITS:
        print(f"revision check: {total} strap cells in {arguments.netlist}, where {BITS} are needed")
    if not runnable:
        return 2
    return 1 if failed else 0


# ============================================================================
# Fault copy
# ============================================================================

def write_fault(arguments):
    """Writes a copy of the netlist in which the strap of one bit drives a
    new net of its own, so that its old net keeps the loads but no driver."""
    masters = read_lefs(arguments.lef)
    netlist, text = read_netlist(arguments.netlist)
    straps, _ = find_straps(netlist)
    found = straps.get(arguments.fault, [])
    if len(found) != 1:
        raise InputError(f"{len(found)} strap cells for bit {arguments.fault}, where 1 is needed")
    instance = netlist.instances[found[0]]
    if instance.master not in masters:
        raise InputError(f"{instance.master} is in none of the LEFs")
    outputs = [pin for pin in masters[instance.master].outputs() if pin in instance.spans]
    if len(outputs) != 1:
        raise InputError(f"{found[0]} has no single connected output")
    start, end = instance.spans[outputs[0]]
    header = netlist.header_end
    copy = (text[:header] + f"\n  wire {FAULT_NET};" + text[header:start]
            + FAULT_NET + text[end:])
    with open(arguments.out, "w") as handle:
        handle.write(copy)
    print(f"{arguments.out}: {found[0]} drives {FAULT_NET} in place of {text[start:end]}")


def write_restrap(arguments):
    """Writes a copy of the netlist in which one bit is moved to its spare
    neighbour, as a metal-only change would wire it: the neighbour takes
    the strap's net and the strap is left on an open net."""
    masters = read_lefs(arguments.lef)
    netlist, text = read_netlist(arguments.netlist)
    straps, _ = find_straps(netlist)
    neighbours = find_neighbours(netlist).get(arguments.restrap, [])
    found = straps.get(arguments.restrap, [])
    if len(found) != 1 or len(neighbours) != 1:
        raise InputError(f"bit {arguments.restrap} has {len(found)} straps and {len(neighbours)} spare neighbours, where 1 each is needed")
    strap = netlist.instances[found[0]]
    neighbour = netlist.instances[neighbours[0]]
    strap_pins = [pin for pin in masters[strap.master].outputs() if pin in strap.spans]
    neighbour_pins = masters[neighbour.master].outputs()
    if len(strap_pins) != 1 or len(neighbour_pins) != 1 or neighbour.pins.get(neighbour_pins[0]):
        raise InputError(f"{found[0]} or {neighbours[0]} is not a single-output tie as placed")
    start, end = strap.spans[strap_pins[0]]
    net = text[start:end]
    edits = sorted([(start, end, RESTRAP_NET),
                    (neighbour.body, neighbour.body, f".{neighbour_pins[0]}({net})")], reverse=True)
    if neighbour_pins[0] in neighbour.pins:
        raise InputError(f"{neighbours[0]} already lists its output pin")
    copy = text
    for begin, finish, value in edits:
        copy = copy[:begin] + value + copy[finish:]
    header = netlist.header_end
    copy = copy[:header] + f"\n  wire {RESTRAP_NET};" + copy[header:]
    with open(arguments.out, "w") as handle:
        handle.write(copy)
    print(f"{arguments.out}: {neighbours[0]} drives {net} in place of {found[0]}")


def main():
    parser = argparse.ArgumentParser(description="Checks the metal revision straps of the ID register in a netlist.")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once for each file")
    parser.add_argument("--metal-revision", type=lambda value: int(value, 0),
                        help="expected metal revision, 0x0 to 0xF")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, to check the straps are FIXED")
    parser.add_argument("--fault", type=int, metavar="BIT", help="write a copy with the strap of BIT disconnected")
    parser.add_argument("--restrap", type=int, metavar="BIT",
                        help="write a copy with BIT moved to its spare neighbour")
    parser.add_argument("--out", help="output netlist, for --fault and --restrap")
    arguments = parser.parse_args()

    try:
        if arguments.fault is not None:
            if not arguments.out:
                raise InputError("--fault needs --out")
            write_fault(arguments)
            return 0
        if arguments.restrap is not None:
            if not arguments.out:
                raise InputError("--restrap needs --out")
            write_restrap(arguments)
            return 0
        if arguments.metal_revision is None or not 0 <= arguments.metal_revision < 1 << BITS:
            raise InputError("--metal-revision must be given, from 0x0 to 0xF")
        status = run(arguments)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"revision check: cannot run: {error}")
        print("FAIL")
        return 2

    print("FAIL" if status else "PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
