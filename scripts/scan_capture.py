#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_capture.py : scan capture simulation of a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
from scan_shift import CannotRun, port_bits  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FAULT = 1
CANNOT_RUN = 2

TESTBENCH_TOP = "scan_capture_tb"
DONE_MARK = "SCAN_CAPTURE_DONE"

# Test mode. With scan_mode at 1 each reset pin acts on its domain
# directly, so the resets are held high except around the capture edges of
# the reset pattern.
HELD_INPUTS = {"scan_mode": 1}
RESETS = ("rst_n", "reg_rst_n")
CONTROLLED = {"scan_en", "scan_in", "scan_out", "scan_mode", "rst_n", "reg_rst_n"}

MACRO_DEPTH = re.compile(r"fakeram7?_(\d+)x(\d+)$")


# ============================================================================
# Chains
# ============================================================================

def chain_polarity(top, outputs, chains):
    """Returns, for each chain, the inversion from scan_in to the state of
    each position and from the state of each position to scan_out."""
    connectivity = scan_shift.Connectivity(top, outputs)
    instances = {name.replace("\\", ""): name for name in top.instances}
    polarity = {}
    for chain, rows in chains.items():
        stages = []
        for _, name, _, _ in rows:
            if name not in instances:
                raise CannotRun(f"chain {chain}: no instance {name} in the netlist")
            _, pins = top.instances[instances[name]]
            _, inverting = connectivity.trace(pins.get("SI"))
            stages.append(inverting % 2)
        _, output_stages = connectivity.trace(f"scan_out[{chain}]")

        load = []
        total = 0
        for position, inverting in enumerate(stages):
            total += inverting + (1 if position else 0)
            load.append(total % 2)
        unload = []
        for position in range(len(rows)):
            later = sum(stages[after] + 1 for after in range(position + 1, len(rows)))
            unload.append((1 + later + output_stages) % 2)
        polarity[chain] = (load, unload)
    return polarity


# ============================================================================
# Faulty copies
# ============================================================================

def tie_pin(netlist, instance, pin, value, target):
    """Writes a copy with one pin of one instance tied to a constant."""
    with open(netlist) as source:
        text = source.read()
    start, end = scan_shift.connection_span(text, instance, pin)
    text = text[:start] + f"1'b{value}" + text[end:]
    with open(target, "w") as out:
        out.write(text)


def read_reference(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        raise CannotRun(f"{path} holds no flop")
    return rows


def pick_fault(reference, fault):
    """Chooses the flops that a faulty run breaks, from a passing run."""
    clocked = [row for row in reference if row["clocked"] == "1"]
    if fault == "enable":
        for row in clocked:
            if row["expected"] != row["si"]:
                return row
        raise CannotRun("the reference run has no clocked flop whose D and SI differ")
    by_chain = {}
    for row in clocked:
        by_chain.setdefault(row["chain"], []).append(row)
    for rows in by_chain.values():
        for first, second in zip(rows, rows[1:]):
            if first["expected"] != second["expected"]:
                return first, second
    raise CannotRun("the reference run has no neighbours that captured different values")


# ============================================================================
# Testbench
# ============================================================================

def hierarchical(instance, pin):
    return f"dut.\\{instance} .{pin}"


def write_testbench(path, top, chains, pattern, inputs, macros, period, seed, reset):
    clocks = sorted({rows[0][2] for rows in chains.values()})
    longest = max(len(rows) for rows in chains.values())
    width = len(port_bits(top, "scan_in"))
    half = period / 2
    lines = ["`timescale 1ns/10ps", "", f"module {TESTBENCH_TOP};", ""]

    # Ports
    connections = []
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
    lines.append("  reg scan_en = 1'b1;")
    for name in RESETS:
        lines.append(f"  reg {name} = 1'b1;")
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'d0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    for name, (direction, msb, lsb) in top.ports.items():
        if name in clocks or name in ("scan_en", "scan_in", "scan_out") + RESETS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            bits = 1 if msb is None else abs(msb - lsb) + 1
            value = HELD_INPUTS.get(name, inputs.get(name, 0))
            connections.append(f".{name}({bits}'h{value:x})")
    lines += ["", f"  {top.name} dut (", ",\n".join(f"    {item}" for item in connections), "  );", ""]

    # Load patterns, one bit per shift cycle
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(pattern[chain]))
        lines.append(f"  localparam [{longest - 1}:0] LOAD_{chain} = {longest}'b{bits};")
    lines.append("")

    lines.append("  integer cycle;")
    lines.append("  integer row;")
    lines.append(f"  integer seed = {seed};")
    lines.append("")

    # Shift cycles: inputs change a quarter period before the rising edge
    lines.append("  task shift_cycle;")
    lines.append("    begin")
    lines.append(f"      #{half / 2:.2f};")
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines.append(f"      #{half:.2f};")
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines.append(f"      #{half / 2:.2f};")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    #{half:.2f};")
    lines.append(f"    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin")
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = LOAD_{chain}[cycle];")
    lines.append("      shift_cycle;")
    lines.append("    end")
    lines.append("")

    # The macro model drives its read port unknown after a write, so each
    # read register is set to a seeded value once the chains are loaded.
    lines.append("    // Macro read ports")
    for instance, bits in macros:
        words = (bits + 31) // 32
        value = "{" + ", ".join("$random(seed)" for _ in range(words)) + "}"
        lines.append(f"    {hierarchical(instance, 'rd_out')} = {value};")
    lines.append("")

    lines.append(f"    #{half:.2f} scan_en = 1'b0;")
    if reset:
        lines.append("    " + " ".join(f"{name} = 1'b0;" for name in RESETS))
    lines.append(f"    #{half:.2f};")
    lines.append("")

    # One capture edge of each clock in turn, each domain sampled just
    # before its own edge and just after it.
    for clock in clocks:
        flops = [(chain, position, name) for chain, rows in sorted(chains.items())
                 if rows[0][2] == clock for position, name, _, _ in rows]
        lines.append(f"    // Capture on {clock}")
        for chain, position, name in flops:
            lines.append(f'    $display("BEFORE {chain} {position} %b %b %b %b", '
                         f"{hierarchical(name, 'D')}, {hierarchical(name, 'SI')}, "
                         f"{hierarchical(name, 'QN')}, {hierarchical(name, 'CLK')});")
        lines.append(f"    #1 {clock} = 1'b1;")
        lines.append("    #1;")
        for chain, position, name in flops:
            lines.append(f'    $display("AFTER {chain} {position} %b", {hierarchical(name, "CLK")});')
        lines.append(f"    #{half - 2:.2f} {clock} = 1'b0;")
        lines.append(f"    #{half:.2f};")
        lines.append("")

    lines.append("    " + " ".join(f"{name} = 1'b1;" for name in RESETS))
    lines.append("    scan_en = 1'b1;")
    lines.append(f"    #{half:.2f};")
    lines.append(f"    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin")
    lines.append('      $display("UNLOAD %0d %b", cycle, scan_out);')
    lines.append("      shift_cycle;")
    lines.append("    end")
    lines.append(f'    $display("{DONE_MARK}");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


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


# ============================================================================
# Results
# ============================================================================

def read_samples(text, chains, width, longest):
    before, after, unload = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("BEFORE", "AFTER", "UNLOAD"):
            continue
        try:
            if words[0] == "BEFORE" and len(words) == 7:
                before[(int(words[1]), int(words[2]))] = tuple(value.lower() for value in words[3:])
            elif words[0] == "AFTER" and len(words) == 4:
                after[(int(words[1]), int(words[2]))] = words[3].lower()
            elif words[0] == "UNLOAD" and len(words) == 3:
                unload[int(words[1])] = words[2].lower().rjust(width, "x")
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"cannot read the simulation line {line!r}")
    flops = sum(len(rows) for rows in chains.values())
    if len(before) != flops or len(after) != flops or len(unload) != longest:
        raise CannotRun(f"the simulation log holds {len(before)} and {len(after)} flop samples "
                        f"and {len(unload)} unload cycles, expected {flops} and {longest}")
    return before, after, unload


def judge(chains, pattern, polarity, before, after, unload, width):
    """Compares each flop's unloaded value with its own next state."""
    rows_out = []
    faults = []
    longest = max(len(rows) for rows in chains.values())
    for chain, rows in sorted(chains.items()):
        load, out = polarity[chain]
        length = len(rows)
        for position, name, clock, _ in rows:
            d_value, si_value, qn_value, clock_before = before[(chain, position)]
            clock_after = after[(chain, position)]
            observed = unload[length - 1 - position][width - 1 - chain]
            loaded = pattern[chain][longest - 1 - position] ^ load[position]
            problems = []
            if "x" in (d_value, qn_value, clock_before, clock_after, observed) or \
                    "z" in (d_value, qn_value, clock_before, clock_after, observed):
                problems.append(f"unknown value (D {d_value}, QN {qn_value}, CLK {clock_before}/"
                                f"{clock_after}, unloaded {observed})")
                expected = captured = "x"
                clocked = "x"
            else:
                state = 1 - int(qn_value)
                clocked = int(clock_before == "0" and clock_after == "1")
                if clock_before != "0":
                    problems.append(f"CLK is {clock_before} before the capture edge")
                expected = int(d_value) if clocked else state
                captured = int(observed) ^ out[position]
                if state != loaded:
                    problems.append(f"loaded {state}, the pattern gives {loaded}")
                if captured != expected:
                    problems.append(f"captured {captured}, expected {expected} "
                                    f"({'D before the edge' if clocked else 'held, no clock edge'})")
            for problem in problems:
                faults.append(f"chain {chain} position {position} {name} ({clock}): {problem}")
            rows_out.append((chain, position, name, clock, clocked, si_value, expected, captured,
                             "FAIL" if problems else "pass"))
    return faults, rows_out


# ============================================================================
# Main
# ============================================================================

def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chains = scan_shift.read_chain_map(args.chains)
    netlist = args.netlist

    # Faulty copies, chosen from a passing run so that the change must show
    if args.fault:
        if not args.reference:
            raise CannotRun("a faulty run needs --reference, the table of a passing run")
        reference = read_reference(args.reference)
        if args.fault == "enable":
            row = pick_fault(reference, "enable")
            netlist = os.path.join(work, "faulty_enable.v")
            tie_pin(args.netlist, row["instance"], "SE", 1, netlist)
            print(f"faulty copy {netlist}: SE of {row['instance']} (chain {row['chain']} "
                  f"position {row['position']}) tied to 1")
        else:
            first, second = pick_fault(reference, "order")
            rows = chains[int(first["chain"])]
            a, b = int(first["position"]), int(second["position"])
            rows[a], rows[b] = (a,) + rows[b][1:], (b,) + rows[a][1:]
            print(f"faulty chain map: chain {first['chain']} positions {a} and {b} swapped")

    modules = scan_shift.parse_netlist(netlist)
    top = scan_shift.find_top(modules)
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in top.ports:
            raise CannotRun(f"{top.name} has no port {port}")
    vts = {scan_shift.VT_SUFFIX.search(cell).group(1) for cell, _ in top.instances.values()
           if scan_shift.VT_SUFFIX.search(cell)}
    model_files, outputs = scan_shift.cell_models(args.cell_models, vts, work)
    polarity = chain_polarity(top, outputs, chains)

    # Held inputs and macro read ports take seeded values
    generator = random.Random(args.seed)
    inputs = {}
    for name, (direction, msb, lsb) in sorted(top.ports.items()):
        if direction == "input" and name not in CONTROLLED:
            bits = 1 if msb is None else abs(msb - lsb) + 1
            inputs[name] = generator.getrandbits(bits)
    macros = []
    for name, (cell, _) in sorted(top.instances.items()):
        match = MACRO_DEPTH.match(cell)
        if match:
            macros.append((name.replace("\\", ""), int(match.group(2))))

    longest = max(len(rows) for rows in chains.values())
    pattern = {chain: [generator.randint(0, 1) for _ in range(longest)] for chain in sorted(chains)}
    testbench = os.path.join(work, f"{TESTBENCH_TOP}.v")
    clock_inputs = {rows[0][2] for rows in chains.values()}
    for name in clock_inputs:
        inputs.pop(name, None)
    write_testbench(testbench, top, chains, pattern, inputs, macros, args.period, args.seed,
                    args.pattern == "reset")

    macro_models = sorted(glob.glob(os.path.join(ROOT, "sim", "*.v")))
    files = model_files + macro_models + [netlist, testbench]
    text = simulate(scan_shift.simulator_command(args.simulator), files, work, args.timeout)
    width = len(port_bits(top, "scan_in"))
    before, after, unload = read_samples(text, chains, width, longest)
    faults, rows = judge(chains, pattern, polarity, before, after, unload, width)

    table = os.path.join(work, "capture.tsv")
    with open(table, "w") as out:
        out.write("chain\tposition\tinstance\tclock\tclocked\tsi\texpected\tcaptured\tresult\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")

    for fault in faults[:30]:
        print(f"FAIL {fault}")
    if len(faults) > 30:
        print(f"FAIL {len(faults) - 30} more")

    print(f"{'clock':<8} {'chains':>6} {'flops':>6} {'clocked':>8} {'held':>5} {'ones':>6} {'failed':>7}")
    for clock in sorted(clock_inputs):
        mine = [row for row in rows if row[3] == clock]
        chain_count = len({row[0] for row in mine})
        clocked = sum(1 for row in mine if row[4] == 1)
        held = sum(1 for row in mine if row[4] == 0)
        ones = sum(1 for row in mine if row[6] == 1)
        failed = sum(1 for row in mine if row[8] == "FAIL")
        print(f"{clock:<8} {chain_count:>6} {len(mine):>6} {clocked:>8} {held:>5} {ones:>6} {failed:>7}")
    failed = sum(1 for row in rows if row[8] == "FAIL")
    verdict = "FAIL" if faults else "PASS"
    print(f"scan capture {verdict}: {args.pattern} pattern, {len(rows)} flops on {len(chains)} "
          f"chains, {failed} failed, one capture edge on each of {', '.join(sorted(clock_inputs))}, "
          f"table in {table}")
    return FAULT if faults else 0


def main():
    parser = argparse.ArgumentParser(
        description="Load the scan chains, pulse one capture edge of each clock, unload, and "
                    "compare every flop with its own next state.")
    parser.add_argument("netlist", help="flat Verilog netlist with stitched chains")
    parser.add_argument("--chains", required=True,
                        help="chain map (chain, position, instance, clock, edge)")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and log")
    parser.add_argument("--cell-models",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's RVT cell models")
    parser.add_argument("--simulator", help="command with {top} and {files}; "
                        "by default from tools/checks.mk")
    parser.add_argument("--period", type=float, default=10.0, help="clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    parser.add_argument("--pattern", choices=("functional", "reset"), default="functional",
                        help="capture with the resets released, or with both asserted")
    parser.add_argument("--fault", choices=("enable", "order"),
                        help="check a copy with one flop's scan enable tied high, or a chain map "
                             "with two flops swapped")
    parser.add_argument("--reference", help="capture table of a passing run, for --fault")
    args = parser.parse_args()
    try:
        return run(args)
    except (CannotRun, OSError) as error:
        print(f"scan capture CANNOT RUN: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
