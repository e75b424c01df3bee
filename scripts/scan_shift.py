#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chain structure and shift simulation
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FAULT = 1
CANNOT_RUN = 2

# Shift mode: every input not listed here is held at 0
HELD_INPUTS = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "reg_rst_n": 1}

TESTBENCH_TOP = "scan_shift_tb"
DONE_MARK = "SCAN_SHIFT_DONE"
SPARE_FLOP = re.compile(r"^\\?spare_\d+_flop\d$")
SPARE_TIE_NET = re.compile(r"^spare_\d+_(high|low)$")
TAKEN_LIST = "spares_taken.tsv"


class CannotRun(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;:.=#])
    )""", re.VERBOSE)

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        yield match.group(match.lastgroup)


def net_key(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, msb, lsb)
        self.instances = {}    # instance name -> (cell, {pin: net or None})
        self.aliases = []      # (left net, right net) of assign statements


def read_expression(stream):
    """Returns the tokens up to the closing parenthesis of a connection."""
    depth = 0
    parts = []
    for token in stream:
        if token == "(":
            depth += 1
        elif token == ")":
            if depth == 0:
                return parts
            depth -= 1
        parts.append(token)
    raise CannotRun("the netlist ends inside a connection")


def single_net(parts):
    """Returns the one-bit net a connection names, or None."""
    if len(parts) == 1:
        return net_key(parts[0])
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{net_key(parts[0])}[{parts[2]}]"
    return None


def parse_netlist(path):
    with open(path) as source:
        stream = iter(list(tokens(source.read())))
    modules = {}
    for token in stream:
        if token != "module":
            continue
        module = Module(net_key(next(stream)))
        modules[module.name] = module
        statement = []
        for token in stream:
            if token == "endmodule":
                break
            if token == "(" and len(statement) == 2 and statement[0] not in KEYWORDS:
                read_instance(module, statement, stream)
                statement = []
            elif token == "#" and statement and statement[0] not in KEYWORDS:
                raise CannotRun(f"parameterized instance in {module.name}: {statement[0]}")
            elif token == ";":
                read_declaration(module, statement)
                statement = []
            else:
                statement.append(token)
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def read_instance(module, head, stream):
    cell, name = head[0], net_key(head[1])
    pins = {}
    for token in stream:
        if token == ")":
            break
        if token == ",":
            continue
        if token != ".":
            raise CannotRun(f"instance {name} connects by order, which is not read")
        pin = next(stream)
        if next(stream) != "(":
            raise CannotRun(f"cannot read pin {pin} of instance {name}")
        pins[pin] = single_net(read_expression(stream))
    if next(stream) != ";":
        raise CannotRun(f"instance {name} does not end with a semicolon")
    module.instances[name] = (cell, pins)


def read_declaration(module, statement):
    if not statement:
        return
    kind = statement[0]
    if kind in ("input", "output", "inout"):
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] in ("wire", "reg"):
            rest = rest[1:]
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name != ",":
                module.ports[net_key(name)] = (kind, msb, lsb)
    elif kind == "assign":
        equal = statement.index("=")
        left, right = single_net(statement[1:equal]), single_net(statement[equal + 1:])
        if left is None or right is None:
            raise CannotRun(f"assign of more than one bit in {module.name}")
        module.aliases.append((left, right))


def find_top(modules):
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"expected one top module, found {', '.join(tops) or 'none'}")
    top = modules[tops[0]]
    inner = used & set(modules)
    if inner:
        raise CannotRun(f"the netlist is hierarchical ({', '.join(sorted(inner)[:3])}); "
                        "a flat netlist is needed")
    return top


def port_bits(module, name):
    _, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ============================================================================
# Cell models
# ============================================================================

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PRIMITIVE = re.compile(r"\bprimitive\b.*?\bendprimitive\b", re.DOTALL)
MODULE_OUTPUTS = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)
OUTPUT_NAMES = re.compile(r"\boutput\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def kit_model_files(models_dir):
    files = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(models_dir, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 2 or missing:
        raise CannotRun(f"no cell models in {models_dir}")
    return files


def cell_models(models_dir, vts, work):
    """Returns the model files for every Vt of the netlist and the output
    pins of each cell.  The kit ships models of RVT alone, so each other Vt
    gets a renamed copy without the shared primitives."""
    files = kit_model_files(models_dir)
    texts = {path: open(path).read() for path in files}
    outputs = {}
    for text in texts.values():
        for name, body in MODULE_OUTPUTS.findall(text):
            pins = set()
            for group in OUTPUT_NAMES.findall(body):
                pins.update(part.strip() for part in group.split(",") if part.strip())
            outputs[base_cell(name)] = pins

    used = list(files)
    for vt in sorted(vts - {"R"}):
        for path, text in texts.items():
            copy = PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            target = os.path.join(work, f"{vt}_{os.path.basename(path)}")
            with open(target, "w") as out:
                out.write(copy)
            used.append(target)
    return used, outputs


def is_flop(cell):
    return base_cell(cell).startswith(("DFF", "SDF"))


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


def inversion(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    base = base_cell(cell)
    if base.startswith(("INV", "CKINV")):
        return 1
    if base.startswith(("BUF", "HB")):
        return 0
    return None


# ============================================================================
# Structure
# ============================================================================

class Connectivity:
    def __init__(self, top, outputs):
        self.top = top
        self.driver = {}
        for name, (direction, _, _) in top.ports.items():
            if direction == "input":
                for bit in port_bits(top, name):
                    self.driver[bit] = ("port", bit)
        for left, right in top.aliases:
            self.driver[left] = ("alias", right)
        for name, (cell, pins) in top.instances.items():
            for pin in outputs.get(base_cell(cell), ()):
                net = pins.get(pin)
                if net is not None:
                    self.driver[net] = ("pin", name, pin)

    def trace(self, net, through_gates=False):
        """Follows a net back through buffers and inverters (and clock gates
        if asked) to a port or another cell pin.  Returns the source and the
        count of inverting stages."""
        inversions = 0
        for _ in range(256):
            source = self.driver.get(net)
            if source is None:
                return ("none", net), inversions
            if source[0] == "port":
                return source, inversions
            if source[0] == "alias":
                net = source[1]
                continue
            _, name, pin = source
            cell, pins = self.top.instances[name]
            step = inversion(cell)
            if step is not None and "A" in pins:
                inversions += step
                net = pins["A"]
            elif through_gates and base_cell(cell).startswith("ICG"):
                net = pins.get("CLK")
            else:
                return source, inversions
            if net is None:
                return ("none", name), inversions
        return ("loop", net), inversions


def read_chain_map(path):
    chains = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        try:
            columns = [header.index(name) for name in ("chain", "position", "instance", "clock", "edge")]
        except ValueError:
            raise CannotRun(f"{path}: expected the columns chain, position, instance, clock, edge")
        for line_number, line in enumerate(source, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            chain, position, instance, clock, edge = (fields[index] for index in columns)
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", ""),
                                                      clock, edge))
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    result = {}
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CannotRun(f"{path}: positions of chain {chain} are not 0 to {len(rows) - 1}")
        result[chain] = rows
    return result


# ============================================================================
# Spares taken by a metal-only change
# ============================================================================

def read_taken(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if "instance" not in header:
            raise CannotRun(f"{path}: expected a header with an instance column")
        column = header.index("instance")
        names = set()
        for line_number, line in enumerate(source, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path} line {line_number} has {len(fields)} fields, not {len(header)}")
            names.add(fields[column].replace("\\", ""))
    return names


def change_evidence(top, chains):
    """Names a spare flop that is chained or wired, which marks the netlist
    and map as those of a metal-only change, or returns None."""
    for rows in chains.values():
        for _, name, _, _ in rows:
            if SPARE_FLOP.match(name):
                return f"the chain map lists spare flop {name}"
    for name, (cell, pins) in sorted(top.instances.items()):
        if SPARE_FLOP.match(name):
            for pin, net in sorted(pins.items()):
                if net is not None and not SPARE_TIE_NET.match(net):
                    return f"spare flop {name} has {pin} on net {net}"
    return None


def drop_taken_flop(chains, taken, target):
    """Writes a chain map with the first taken spare flop left out of its
    chain. Returns the changed map, the flop and its chain."""
    for chain, rows in sorted(chains.items()):
        for index, dropped in enumerate(rows):
            if dropped[1] not in taken:
                continue
            kept = rows[:index] + rows[index + 1:]
            changed = dict(chains)
            changed[chain] = [(position,) + row[1:] for position, row in enumerate(kept)]
            with open(target, "w") as out:
                out.write("chain\tposition\tinstance\tclock\tedge\n")
                for number, map_rows in sorted(changed.items()):
                    for row in map_rows:
                        out.write("\t".join(map(str, (number,) + row)) + "\n")
            return changed, dropped[1], chain
    raise CannotRun("no taken spare flop is on a chain, so none can be left out")


def flop_edge(cell):
    return "L" if base_cell(cell).startswith(("SDFL", "DFFL")) else "H"


def check_structure(top, outputs, chains, max_length, taken=frozenset()):
    """Checks the stitched netlist against the chain map.  Returns the faults
    and, for each chain, the inverting stages between scan_in and scan_out."""
    faults = []
    inverting = {}
    connectivity = Connectivity(top, outputs)
    instances = {name.replace("\\", ""): name for name in top.instances}
    scan_in_bits = port_bits(top, "scan_in")
    scan_out_bits = port_bits(top, "scan_out")

    # Chain count and full scan
    if sorted(chains) != list(range(len(scan_in_bits))):
        faults.append(f"the map lists chains {min(chains)} to {max(chains)} "
                      f"({len(chains)}), the netlist has {len(scan_in_bits)} scan inputs")
    # Untaken spare flops have clock, data and scan pins tied, and the
    # spare-cell check holds them to that. A taken one is a register.
    mapped = {row[1] for rows in chains.values() for row in rows}
    untaken = {name for name in top.instances
               if SPARE_FLOP.match(name) and name.replace("\\", "") not in taken}
    for name in sorted(untaken):
        wired = [f"{pin} on {net}" for pin, net in sorted(top.instances[name][1].items())
                 if net is not None and not SPARE_TIE_NET.match(net)]
        if wired:
            faults.append(f"spare flop {name} is wired ({', '.join(wired)}) but not named as taken")
    unmapped = [name for name, (cell, _) in top.instances.items()
                if is_flop(cell) and name.replace("\\", "") not in mapped and name not in untaken]
    for name in unmapped[:10]:
        label = "taken spare flop" if name.replace("\\", "") in taken else "flop"
        faults.append(f"{label} {name} ({top.instances[name][0]}) is on no chain")
    if len(unmapped) > 10:
        faults.append(f"{len(unmapped) - 10} more flops are on no chain")

    for chain, rows in sorted(chains.items()):
        if len(rows) > max_length:
            faults.append(f"chain {chain} has {len(rows)} flops, more than {max_length}")
        clocks = sorted({row[2] for row in rows})
        if len(clocks) != 1:
            faults.append(f"chain {chain} mixes the clocks {', '.join(clocks)} in the map")

        # Each stage from the one before it, the first from scan_in
        count = 0
        previous = ("port", f"scan_in[{chain}]")
        for position, name, clock, edge in rows:
            if name not in instances:
                faults.append(f"chain {chain} position {position}: no instance {name}")
                previous = None
                continue
            cell, pins = top.instances[instances[name]]
            if not is_scan_flop(cell):
                faults.append(f"chain {chain} position {position}: {name} is a {cell}, not a scan flop")
            source, stages = connectivity.trace(pins.get("SI"))
            if previous is not None and source != previous:
                faults.append(f"chain {chain} position {position}: SI of {name} comes from "
                              f"{describe(source)}, not {describe(previous)}")
            count += stages + 1

            enable, enable_stages = connectivity.trace(pins.get("SE"))
            if enable != ("port", "scan_en") or enable_stages % 2:
                faults.append(f"chain {chain} position {position}: SE of {name} comes from "
                              f"{describe(enable)}{' inverted' if enable_stages % 2 else ''}, "
                              "not port scan_en")

            root, clock_stages = connectivity.trace(pins.get("CLK"), through_gates=True)
            if root[0] != "port" or root[1] != clock:
                faults.append(f"chain {chain} position {position}: {name} is clocked by "
                              f"{describe(root)}, not {clock}")
            actual_edge = flop_edge(cell)
            if clock_stages % 2:
                actual_edge = "L" if actual_edge == "H" else "H"
            if actual_edge != edge:
                faults.append(f"chain {chain} position {position}: {name} captures on the "
                              f"{'falling' if actual_edge == 'L' else 'rising'} edge, the map says {edge}")
            previous = ("pin", instances[name], "QN")

        if chain < len(scan_out_bits):
            source, stages = connectivity.trace(f"scan_out[{chain}]")
            if previous is not None and source != previous:
                faults.append(f"chain {chain}: scan_out[{chain}] comes from {describe(source)}, "
                              f"not {describe(previous)}")
            count += stages
        inverting[chain] = count
    return faults, inverting


def describe(source):
    if source is None:
        return "an unknown stage"
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    if source[0] == "port":
        return f"port {source[1]}"
    return f"nothing ({source[1]})"


# ============================================================================
# Faulty copies
# ============================================================================

def connection_span(text, instance, pin):
    """Finds the net text of one pin of one instance."""
    escaped = re.escape(instance)
    head = re.search(rf"(?:\\{escaped}|(?<![\w$\\]){escaped})\s*\(", text)
    if not head:
        raise CannotRun(f"instance {instance} not found for the faulty copy")
    start = text.index(f".{pin}(", head.end() - 1)
    end = text.index(")", start + len(pin) + 2)
    if text.find(";", head.end(), start) != -1:
        raise CannotRun(f"instance {instance} has no {pin} pin")
    return start + len(pin) + 2, end


def write_faulty_copy(netlist, chains, fault, target):
    """Writes a copy with two chains crossed at one position ("swap") or with
    one stage taken out of a chain ("skip").  Returns the chains it breaks."""
    with open(netlist) as source:
        text = source.read()
    first = chains[min(chains)]
    middle = len(first) // 2
    if fault == "swap":
        second_chain = sorted(chains)[1]
        names = [first[middle][1], chains[second_chain][middle][1]]
        spans = [connection_span(text, name, "SI") for name in names]
        nets = [text[start:end] for start, end in spans]
        for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
            text = text[:start] + net + text[end:]
        broken = [min(chains), second_chain]
    else:
        skipped, following = first[middle][1], first[middle + 1][1]
        start, end = connection_span(text, skipped, "SI")
        net = text[start:end]
        start, end = connection_span(text, following, "SI")
        text = text[:start] + net + text[end:]
        broken = [min(chains)]
    with open(target, "w") as out:
        out.write(text)
    return broken


# ============================================================================
# Testbench
# ============================================================================

def patterns(chains, cycles, seed):
    generator = random.Random(seed)
    return {chain: [generator.randint(0, 1) for _ in range(cycles + 1)] for chain in chains}


def write_testbench(path, top, chains, pattern, cycles, period):
    clocks = sorted({rows[0][2] for rows in chains.values()})
    for clock in clocks:
        if clock not in top.ports or top.ports[clock][0] != "input":
            raise CannotRun(f"the map names clock {clock}, which is no input of {top.name}")
    width = len(port_bits(top, "scan_in"))
    half = period / 2
    lines = ["`timescale 1ns/10ps", "", f"module {TESTBENCH_TOP};", ""]

    # Ports
    connections = []
    for name, (direction, msb, lsb) in top.ports.items():
        if name in clocks:
            lines.append(f"  reg {name};")
            connections.append(f".{name}({name})")
        elif name == "scan_in":
            lines.append(f"  reg [{width - 1}:0] scan_in;")
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            lines.append(f"  wire [{width - 1}:0] scan_out;")
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            bits = 1 if msb is None else abs(msb - lsb) + 1
            value = HELD_INPUTS.get(name, 0)
            connections.append(f".{name}({bits}'d{value})")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Patterns
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(pattern[chain]))
        lines.append(f"  localparam [{cycles}:0] PATTERN_{chain} = {cycles + 1}'b{bits};")
    lines.append("")
    lines.append("  initial scan_in = 0;")
    lines.append("")

    # Each clock at its own phase, and each chain group shifted at the edge
    # opposite to its capture edge, so that no input moves at a capture.
    for index, clock in enumerate(clocks):
        offset = (3.0 * index) % period
        lines.append(f"  initial begin")
        lines.append(f"    {clock} = 1'b0;")
        lines.append(f"    #{offset + half:.2f};")
        lines.append(f"    forever begin")
        lines.append(f"      {clock} = 1'b1;")
        lines.append(f"      #{half:.2f} {clock} = 1'b0;")
        lines.append(f"      #{half:.2f};")
        lines.append(f"    end")
        lines.append(f"  end")
        lines.append("")
        for edge in ("H", "L"):
            group = [chain for chain, rows in sorted(chains.items())
                     if rows[0][2] == clock and rows[0][3] == edge]
            if not group:
                continue
            counter = f"cycle_{clock}_{edge}"
            start = offset + (half / 2 if edge == "H" else half + half / 2)
            lines.append(f"  integer {counter};")
            lines.append(f"  initial begin")
            lines.append(f"    #{start:.2f};")
            lines.append(f"    for ({counter} = 0; {counter} <= {cycles}; {counter} = {counter} + 1) begin")
            lines.append(f'      $display("SCANOUT {clock} {edge} %0d %b", {counter}, scan_out);')
            for chain in group:
                lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[{counter}];")
            lines.append(f"      #{period:.2f};")
            lines.append(f"    end")
            lines.append(f"  end")
            lines.append("")

    finish = 3.0 * len(clocks) + period * (cycles + 2)
    lines.append(f"  initial begin")
    lines.append(f"    #{finish:.2f};")
    lines.append(f'    $display("{DONE_MARK}");')
    lines.append(f"    $finish;")
    lines.append(f"  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ============================================================================
# Simulation
# ============================================================================

def simulator_command(given):
    if given:
        return given
    if os.environ.get("SCAN_SIMULATOR"):
        return os.environ["SCAN_SIMULATOR"]
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/checks.mk",
                                 "scan-simulator"], cwd=ROOT, capture_output=True, text=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"cannot read the simulator command: {error}")
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        raise CannotRun("cannot read the simulator command from tools/checks.mk: "
                        + result.stderr.strip()[-300:])
    return command


def simulate(command, files, work, timeout):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    line = command.replace("{top}", TESTBENCH_TOP).replace("{files}", file_list)
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(line), cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise CannotRun(f"the simulator is not installed: {error}")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {timeout} s (log in {log_path})")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if result.returncode != 0 or DONE_MARK not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"the simulation did not finish (exit {result.returncode}, log in "
                        f"{log_path}):\n{tail}")
    return text


def observed_streams(text, chains, width, cycles):
    samples = {}
    for match in re.finditer(r"^SCANOUT (\S+) (\S+) (\d+) ([01xXzZ]+)\s*$", text, re.MULTILINE):
        clock, edge, cycle, bits = match.groups()
        samples[(clock, edge, int(cycle))] = bits.lower().rjust(width, "x")
    streams = {}
    for chain, rows in chains.items():
        clock, edge = rows[0][2], rows[0][3]
        stream = []
        for cycle in range(cycles + 1):
            bits = samples.get((clock, edge, cycle))
            if bits is None:
                raise CannotRun(f"the simulation log has no sample {cycle} of {clock} {edge}")
            stream.append(bits[width - 1 - chain])
        streams[chain] = stream
    return streams


def matches(stream, pattern, delay, inverted):
    for cycle in range(delay, len(stream)):
        if stream[cycle] != str(pattern[cycle - delay] ^ inverted):
            return False
    return True


def behaviour(stream, pattern, least_compared=32):
    """Names the delay and polarity that the output follows, if any."""
    for delay in range(0, len(stream) - least_compared):
        for inverted in (0, 1):
            if matches(stream, pattern, delay, inverted):
                return f"follows scan_in after {delay} stages, {'inverted' if inverted else 'not inverted'}"
    known = sum(bit in "01" for bit in stream)
    return f"follows no delay of scan_in ({len(stream) - known} of {len(stream)} samples unknown)"


# ============================================================================
# Main
# ============================================================================

def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chain_map(args.chains)

    # The list beside the chain map is read unless another is given
    beside = os.path.join(os.path.dirname(os.path.abspath(args.chains)), TAKEN_LIST)
    taken_path = args.taken or (beside if os.path.isfile(beside) else None)
    taken = read_taken(taken_path) if taken_path else None
    if taken_path:
        print(f"taken spares: {len(taken)} named in {taken_path}")

    netlist = args.netlist
    broken = []
    if args.fault == "taken":
        if taken is None:
            raise CannotRun(f"the taken fault needs a list of taken spares, and none is at {beside}")
        target = os.path.join(work, "faulty_chains.tsv")
        chains, dropped, chain = drop_taken_flop(chains, taken, target)
        print(f"faulty chain map {target}: taken spare flop {dropped} left out of chain {chain}")
    elif args.fault:
        netlist = os.path.join(work, f"faulty_{args.fault}.v")
        broken = write_faulty_copy(args.netlist, chains, args.fault, netlist)
        print(f"faulty copy {netlist}: chains {', '.join(map(str, broken))} broken by {args.fault}")

    modules = parse_netlist(netlist)
    top = find_top(modules)
    for port in ("scan_in", "scan_out"):
        if port not in top.ports:
            raise CannotRun(f"{top.name} has no port {port}")
    vts = {VT_SUFFIX.search(cell).group(1) for cell, _ in top.instances.values()
           if VT_SUFFIX.search(cell)}
    model_files, outputs = cell_models(args.cell_models, vts, work)

    evidence = change_evidence(top, chains)
    if evidence and taken is None:
        raise CannotRun(f"{evidence}, so the chains are those of a metal-only change, and no list "
                        f"of taken spares is at {beside}")
    faults, inverting = check_structure(top, outputs, chains, args.max_length, taken or frozenset())
    for fault in faults[:40]:
        print(f"structure: {fault}")
    if len(faults) > 40:
        print(f"structure: {len(faults) - 40} more faults")

    if args.structure_only:
        streams = None
    else:
        longest = max(len(rows) for rows in chains.values())
        cycles = longest + args.margin
        pattern = patterns(chains, cycles, args.seed)
        testbench = os.path.join(work, "scan_shift_tb.v")
        write_testbench(testbench, top, chains, pattern, cycles, args.period)
        macro_models = sorted(glob.glob(os.path.join(ROOT, "sim", "*.v")))
        files = model_files + macro_models + [netlist, testbench]
        text = simulate(simulator_command(args.simulator), files, work, args.timeout)
        streams = observed_streams(text, chains, len(port_bits(top, "scan_in")), cycles)

    # Per chain
    failed = []
    print(f"{'chain':>5}  {'clock':<8} {'edge':<4} {'length':>6}  {'inverting':>9}  result")
    for chain, rows in sorted(chains.items()):
        length = len(rows)
        result = "structure only"
        if streams is not None:
            stream = streams[chain]
            if matches(stream, pattern[chain], length, inverting[chain] % 2):
                result = f"pass, {cycles + 1 - length} bits compared"
            else:
                result = "FAIL: " + behaviour(stream, pattern[chain])
                failed.append(chain)
        print(f"{chain:>5}  {rows[0][2]:<8} {rows[0][3]:<4} {length:>6}  {inverting[chain]:>9}  {result}")

    lengths = [len(rows) for rows in chains.values()]
    by_clock = {}
    for rows in chains.values():
        by_clock[rows[0][2]] = by_clock.get(rows[0][2], 0) + 1
    domains = ", ".join(f"{count} on {clock}" for clock, count in sorted(by_clock.items()))
    verdict = "PASS" if not faults and not failed else "FAIL"
    shifted = "structure only" if streams is None else f"{cycles} shift cycles at {args.period:g} ns"
    print(f"scan shift {verdict}: {len(chains)} chains ({domains}), lengths {min(lengths)} to "
          f"{max(lengths)}, {sum(lengths)} flops, {len(faults)} structure faults, "
          f"{len(failed)} chains failed, {shifted}")
    return FAULT if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(
        description="Check the scan chains of a netlist and shift a pattern through each.")
    parser.add_argument("netlist", help="flat Verilog netlist with stitched chains")
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/flow/scan_chains.tsv"),
                        help="chain map (chain, position, instance, clock, edge)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"),
                        help="folder for the testbench, models and log")
    parser.add_argument("--cell-models",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", help="command with {top} and {files}; "
                        "by default from tools/checks.mk")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    parser.add_argument("--taken", help="spares taken by a metal-only change; by default "
                        f"{TAKEN_LIST} beside the chain map, if it is there")
    parser.add_argument("--fault", choices=("swap", "skip", "taken"),
                        help="check a copy with two chains crossed or one stage skipped, or a "
                             "chain map with one taken spare flop left out")
    parser.add_argument("--structure-only", action="store_true")
    args = parser.parse_args()
    try:
        return run(args)
    except (CannotRun, OSError) as error:
        print(f"scan shift CANNOT RUN: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
