#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tables.py    Power datasheet tables from one routed run
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import tomllib

import doc_tables
from bus_plan_check import default_lefs, read_lef
from slvt_share import VT_SUFFIX, PHYSICAL, cell_counts

SCRIPT = "scripts/power_tables.py"
WINDOWS = ("workload", "idle")
CORNERS = ("SS", "TT")
MACROS = ("fakeram7_256x32", "fakeram7_128x64", "fakeram_256x64")

# Rows by unit, in the order of the data flow. The first pattern that matches
# an instance name takes it.
UNIT_ROWS = [
    (r"^u_record_ingress\.u_staging_fifo\.", "Staging FIFO, in the ingress"),
    (r"^u_record_ingress\.", "Record ingress"),
    (r"^u_decision_core\.u_cost_banks\.", "Cost banks"),
    (r"^u_decision_core\.g_lane\[(\d+)\]\.", "Cost lane {0}"),
    (r"^u_decision_core\.u_node_walker\.u_legality_unit\.", "Legality unit"),
    (r"^u_decision_core\.u_node_walker\.", "Node walker and descriptor ROM"),
    (r"^u_decision_core\.", "Decision core, other"),
    (r"^u_chroma_rollback\.", "Chroma rollback"),
    (r"^u_output_writer\.", "Output writer"),
    (r"^u_reg_block\.", "Register block"),
    (r"^u_config_sync\.", "Configuration crossing"),
    (r"^u_(reset_sync|reg_reset_sync)\.", "Reset synchronizers"),
    (r"^(u_[A-Za-z0-9_]+)\.", "{0}"),
]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|macro_clock|cts_)")
REPAIR = re.compile(r"^(hold|rebuffer|input|output|load_slew|port_buffer|split|wire|max_length|fanout)\d*")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
CLOCK_TREE_ROW = "Clock tree"
REPAIR_ROW = "Repair and port buffers"
PHYSICAL_ROW = "Fill, decap and tap cells"
UNATTRIBUTED_ROW = "Logic reaching no unit"


def stop(message):
    print("power tables: cannot run: " + message)
    sys.exit(2)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        stop("%s: %s" % (path, error))


def milliwatts(value):
    return "%.3f" % (1e3 * value)


def percent(value):
    return "%.2f %%" % value


# ============================================================================
# Netlist and unit of each instance
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path, masters):
    """Cell, driven nets and read nets of every instance."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        master = masters.get(cell)
        if master is None:
            stop("no LEF view of %s (instance %s)" % (cell, name))
        outputs = []
        inputs = []
        for pin, value in CONNECTION.findall(body):
            lef_pin = master.pins.get(pin) or master.pins.get(pin + "[0]")
            if lef_pin is None:
                stop("%s has no pin %s (instance %s)" % (cell, pin, name))
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            nets = [net.strip() for net in value.strip("{} \n").split(",")]
            nets = [net for net in nets if net and "'" not in net]
            if lef_pin["direction"] == "OUTPUT":
                outputs += nets
            elif lef_pin["use"] != "CLOCK":
                inputs += nets
        instances[name.lstrip("\\")] = {"cell": cell, "outputs": outputs, "inputs": inputs}
    if not instances:
        stop("%s holds no instances" % path)
    return instances


def unit_row(name):
    """The row of an instance that its name places, or None for unnamed logic."""
    if CLOCK_TREE.match(name):
        return CLOCK_TREE_ROW
    if PHYSICAL_NAME.match(name):
        return PHYSICAL_ROW
    if REPAIR.match(name):
        return REPAIR_ROW
    for pattern, row in UNIT_ROWS:
        match = re.match(pattern, name)
        if match:
            return row.format(*match.groups())
    return None


def attribute(instances):
    """Shares of each instance by row.

    Synthesis leaves combinational cells without a hierarchical name, so each
    of them is charged to the units whose registers or macros it feeds,
    through other such cells and repair buffers, in equal parts. Logic that
    feeds only ports is charged to the units that feed it.
    """
    rows = {name: unit_row(name) for name in instances}
    sinks = {}
    drivers = {}
    for name, instance in instances.items():
        for net in instance["inputs"]:
            sinks.setdefault(net, []).append(name)
        for net in instance["outputs"]:
            drivers.setdefault(net, []).append(name)

    def passes(name):
        return rows[name] is None or rows[name] == REPAIR_ROW

    def reach(start, step, ends, memo):
        """Rows met from start, walking step() through unnamed cells and buffers."""
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo and memo[name] is not None:
                continue
            neighbours = [other for net in ends(name) for other in step(net)]
            if not expanded:
                memo[name] = None
                stack.append((name, True))
                for other in neighbours:
                    if passes(other) and other not in memo:
                        stack.append((other, False))
                continue
            found = set()
            for other in neighbours:
                if not passes(other):
                    if rows[other] not in (CLOCK_TREE_ROW, PHYSICAL_ROW):
                        found.add(rows[other])
                elif memo.get(other):
                    found |= memo[other]
            memo[name] = frozenset(found)

    forward = {}
    backward = {}
    shares = {}
    counts = {"named": 0, "one": 0, "several": 0, "backward": 0, "none": 0}
    for name in instances:
        if rows[name] is not None:
            shares[name] = {rows[name]: 1.0}
            counts["named"] += 1
            continue
        if name not in forward:
            reach(name, lambda net: sinks.get(net, []), lambda item: instances[item]["outputs"], forward)
        found = forward.get(name) or frozenset()
        if not found:
            if name not in backward:
                reach(name, lambda net: drivers.get(net, []), lambda item: instances[item]["inputs"], backward)
            found = backward.get(name) or frozenset()
            if found:
                counts["backward"] += 1
        if not found:
            shares[name] = {UNATTRIBUTED_ROW: 1.0}
            counts["none"] += 1
            continue
        if len(found) == 1:
            counts["one"] += 1
        else:
            counts["several"] += 1
        shares[name] = {row: 1.0 / len(found) for row in found}
    return shares, counts


# ============================================================================
# Power reports
# ============================================================================

def instance_power(work, window, corner):
    path = os.path.join(work, "instances", "%s_%s.json" % (window, corner))
    data = load_json(path)
    if not isinstance(data, list) or not data:
        stop("%s holds no instances" % path)
    power = {}
    for entry in data:
        try:
            power[entry["name"].replace("\\", "")] = {key: float(entry[key])
                                                      for key in ("internal", "switching", "leakage", "total")}
        except (KeyError, TypeError, ValueError):
            stop("%s: unreadable entry %s" % (path, entry))
    return path, power


def components(summary):
    """Component rows, in watts, for each window and corner."""
    table = {}
    for window in WINDOWS:
        for corner in CORNERS:
            groups = summary["groups"].get("%s %s" % (window, corner))
            if not groups:
                stop("idle_power.json has no power of %s at %s" % (window, corner))
            try:
                cells = {part: groups["Sequential"][part] + groups["Combinational"][part]
                         for part in ("internal", "switching", "leakage")}
                table[(window, corner)] = {
                    "internal": cells["internal"],
                    "switching": cells["switching"],
                    "leakage": cells["leakage"],
                    "clock": groups["Clock"]["total"],
                    "cells": groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"],
                    "macros": groups["Macro"]["total"],
                    "total": groups["Total"]["total"],
                }
            except KeyError as error:
                stop("idle_power.json lacks the group %s" % error)
    return table


# ============================================================================
# Sign-off power behind the IR figure
# ============================================================================

def signoff_ir(signoff, limits_path, netlist_cells, database):
    report_path = os.path.join(signoff, "report.json")
    inputs = load_json(report_path).get("inputs", {})
    digests = [digest for path, digest in inputs.items() if path.endswith(".def")]
    if not digests:
        stop("%s names no DEF among its inputs" % report_path)
    if doc_tables.file_digest(database, full=True) not in digests:
        stop("%s was made on another database than %s" % (report_path, database))

    limits = tomllib.load(open(limits_path, "rb"))
    charge = limits.get("power", {}).get("macro_mw", {})
    drop_limit = limits.get("limits", {}).get("ir_drop_pct")
    if not charge or drop_limit is None:
        stop("%s gives no macro charge or IR drop limit" % limits_path)

    script = os.path.join(signoff, "ir", "VDD.tcl")
    try:
        text = open(script).read()
    except OSError as error:
        stop(str(error))
    volts = re.search(r'^set ::so::volts "([\d.eE+-]+)"', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not volts or not watts:
        stop("%s gives no supply or instance power" % script)
    volts = float(volts.group(1))
    pairs = re.findall(r'"([^"]*)" "([^"]*)"', watts.group(1))
    if not pairs:
        stop("%s lists no instance power" % script)

    groups = {}
    for name, value in pairs:
        cell = netlist_cells.get(name.replace("\\", ""))
        if cell is None:
            stop("%s names %s, which the netlist lacks" % (script, name))
        kind = cell if cell in MACROS else "standard cells"
        entry = groups.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += float(value)

    rails = []
    for rail in ("VDD", "VSS"):
        path = os.path.join(signoff, "ir", rail + ".log")
        try:
            log = open(path).read()
        except OSError as error:
            stop(str(error))
        total = re.search(r"^Total power\s*:\s*([\d.eE+-]+) W", log, re.M)
        drop = re.search(r"^Worstcase IR drop\s*:\s*([\d.eE+-]+) V", log, re.M)
        share = re.search(r"^Percentage drop\s*:\s*([\d.]+) %", log, re.M)
        if not (total and drop and share):
            stop("%s gives no total power, worst drop or percentage" % path)
        rails.append((rail, float(total.group(1)), float(drop.group(1)), float(share.group(1))))
    return volts, groups, charge, rails, drop_limit


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the power datasheet tables of one routed run.")
    parser.add_argument("--work", required=True, help="folder of an idle power run made with --instances")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run on the same database")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    parser.add_argument("--database", required=True, help="routed DEF that the netlist and parasitics came from")
    parser.add_argument("--run-name", help="name of the run, for the titles of the tables")
    parser.add_argument("--slvt-limit-pct", type=float, default=28.0)
    parser.add_argument("--idle-max-mw", type=float, default=0.90, help="idle target of release 1.4")
    parser.add_argument("--full-max-mw", type=float, default=12.8, help="full-load target of release 1.4")
    parser.add_argument("--tolerance-pct", type=float, default=1.0,
                        help="largest gap between the sum of the instances and the report's total")
    args = parser.parse_args()

    summary = load_json(os.path.join(args.work, "idle_power.json"))
    netlist = os.path.join(args.work, "netlist.v")
    if not os.path.isfile(netlist):
        stop("no file " + netlist)
    if not summary.get("spef"):
        stop("the idle power run had no routed parasitics")
    if not os.path.isfile(args.database):
        stop("no file " + args.database)
    label = doc_tables.run_label(args.run_name, args.database)
    table = components(summary)
    outputs = []

    masters = {}
    for path in default_lefs():
        if not os.path.isfile(path):
            stop("no file " + path)
        read_lef(path, masters)
    instances = read_netlist(netlist, masters)
    shares, counts = attribute(instances)

    # Power of every row, checked against the report's own totals
    by_row = {}
    cells_by_row = {}
    for name, parts in shares.items():
        if instances[name]["cell"] in MACROS:
            continue
        for row, share in parts.items():
            cells_by_row[row] = cells_by_row.get(row, 0.0) + share
    for window in WINDOWS:
        for corner in CORNERS:
            path, power = instance_power(args.work, window, corner)
            missing = [name for name in instances if name not in power]
            if missing:
                stop("%s lacks %d instances, %s first" % (path, len(missing), missing[0]))
            sums = {"cells": 0.0, "macros": 0.0}
            for name, parts in shares.items():
                kind = "macros" if instances[name]["cell"] in MACROS else "cells"
                value = power[name]["total"]
                sums[kind] += value
                for row, share in parts.items():
                    entry = by_row.setdefault(row, {})
                    entry[(window, corner, kind)] = entry.get((window, corner, kind), 0.0) + share * value
            for kind in ("cells", "macros"):
                expected = table[(window, corner)][kind]
                if expected > 0 and abs(sums[kind] - expected) > args.tolerance_pct / 100.0 * expected:
                    stop("%s: %s add up to %.4f mW, the report gives %.4f mW"
                         % (path, kind, 1e3 * sums[kind], 1e3 * expected))

    # Components
    columns = [(window, corner) for corner in CORNERS for window in WINDOWS]
    heads = ["%s, %s" % ("Full load" if window == "workload" else "Idle", corner) for window, corner in columns]
    parts = [
        ("Standard cells, internal", "internal"),
        ("Standard cells, switching", "switching"),
        ("Standard cells, leakage", "leakage"),
        ("Clock network", "clock"),
        ("Standard cells with clock", "cells"),
        ("Macros (estimate)", "macros"),
        ("Total", "total"),
    ]
    rows = [[title] + [milliwatts(table[column][key]) for column in columns] for title, key in parts]
    text = doc_tables.simple_table("Power by component in mW (%s)" % label, ["Component"] + heads, rows)
    outputs.append(("power_components.rst", text))

    # Windows
    rows = []
    for window in WINDOWS:
        span = summary["windows"][window]
        pins = summary["annotation"].get(window, {})
        read = pins.get("vcd", 0)
        total = read + pins.get("unannotated", 0)
        rows.append([{"workload": "Full load", "idle": "Idle"}[window], "``+test=%s``" % window,
                     "{:,}".format(span["from_ns"]), "{:,}".format(span["to_ns"]),
                     "{:,}".format(span["to_ns"] - span["from_ns"]),
                     "%.1f %% of %s" % (100.0 * read / total if total else 0.0, "{:,}".format(total))])
    text = doc_tables.simple_table("Activity windows (%s)" % label,
                                   ["Window", "Bench run", "From ns", "To ns", "Length ns", "Pins with activity"],
                                   rows)
    outputs.append(("power_windows.rst", text))

    # Targets
    top, cell_counts_by_type = cell_counts(netlist)
    by_vt = {"R": 0, "L": 0, "SL": 0}
    for cell, count in cell_counts_by_type.items():
        match = VT_SUFFIX.search(cell)
        if match and not PHYSICAL.match(cell):
            by_vt[match.group(1)] += count
    logic = sum(by_vt.values())
    if logic == 0:
        stop("%s holds no standard logic cells" % netlist)
    slvt = 100.0 * by_vt["SL"] / logic
    ratio = summary["ratio_pct"]
    limit = summary["limit_pct"]
    idle_mw = 1e3 * table[("idle", "SS")]["cells"]
    full_mw = 1e3 * table[("workload", "SS")]["cells"]
    rows = [
        ["Standard cells with clock, idle, SS", "at most %g mW" % args.idle_max_mw, "%.3f mW" % idle_mw,
         "met" if idle_mw <= args.idle_max_mw else "missed"],
        ["Standard cells with clock, full load, SS", "at most %g mW" % args.full_max_mw, "%.3f mW" % full_mw,
         "met" if full_mw <= args.full_max_mw else "missed"],
        ["Idle over full-load standard-cell power, SS", "at most %g %%" % limit, percent(ratio["SS"]),
         "met" if ratio["SS"] <= limit else "missed"],
        ["Idle over full-load standard-cell power, TT", "none", percent(ratio["TT"]), "-"],
        ["SLVT share of standard cells", "at most %g %%" % args.slvt_limit_pct,
         "%s (%s of %s)" % (percent(slvt), "{:,}".format(by_vt["SL"]), "{:,}".format(logic)),
         "met" if slvt <= args.slvt_limit_pct else "missed"],
    ]
    text = doc_tables.simple_table("Power targets (%s)" % label, ["Target", "Limit", "Measured", "Result"], rows)
    outputs.append(("power_targets.rst", text))

    # Units
    flow_rows = [CLOCK_TREE_ROW, REPAIR_ROW, UNATTRIBUTED_ROW, PHYSICAL_ROW]
    order = []
    for _, row in UNIT_ROWS:
        template = re.escape(row).replace(re.escape("{0}"), r".+")
        order += [name for name in sorted(by_row)
                  if name not in order and name not in flow_rows and re.fullmatch(template, name)]
    order += [row for row in flow_rows if row in by_row]
    rows = []
    totals = {}
    for row in order:
        values = by_row[row]
        line = [row, "{:,}".format(round(cells_by_row.get(row, 0.0)))]
        for window, corner in columns:
            value = values.get((window, corner, "cells"), 0.0)
            totals[(window, corner)] = totals.get((window, corner), 0.0) + value
            line.append(milliwatts(value))
        macro = values.get(("workload", "SS", "macros"), 0.0)
        totals["macros"] = totals.get("macros", 0.0) + macro
        line.append(milliwatts(macro) if macro else "-")
        rows.append(line)
    rows.append(["Total", "{:,}".format(round(sum(cells_by_row.values())))]
                + [milliwatts(totals[column]) for column in columns] + [milliwatts(totals["macros"])])
    text = doc_tables.simple_table("Standard-cell power by unit in mW (%s)" % label,
                                   ["Unit", "Cells"] + heads + ["Macros, full load (estimate)"], rows)
    outputs.append(("power_units.rst", text))

    rows = [
        ["Named by their unit", "{:,}".format(counts["named"])],
        ["Charged to the one unit that they feed", "{:,}".format(counts["one"])],
        ["Shared equally between several units that they feed", "{:,}".format(counts["several"])],
        ["Charged to the units that feed them", "{:,}".format(counts["backward"])],
        ["Reaching no unit", "{:,}".format(counts["none"])],
    ]
    text = doc_tables.simple_table("Instances by how their unit was found (%s)" % label, ["Instances", "Count"], rows)
    outputs.append(("power_attribution.rst", text))

    # Sign-off IR
    netlist_cells = {name: instance["cell"] for name, instance in instances.items()}
    volts, groups, charge, rails, drop_limit = signoff_ir(args.signoff, args.limits, netlist_cells, args.database)
    rows = []
    total = 0.0
    for kind in list(MACROS) + ["standard cells"]:
        count, watts = groups.get(kind, [0, 0.0])
        total += watts
        specified = "%.1f" % charge[kind] if kind in charge else "-"
        each = milliwatts(watts / count) if count else "-"
        rows.append([kind.capitalize() if kind not in MACROS else kind, "{:,}".format(count), specified, each if kind in MACROS else "-", milliwatts(watts),
                     "%.1f" % (1e3 * watts / volts)])
    rows.append(["Total", "{:,}".format(sum(entry[0] for entry in groups.values())), "-", "-", milliwatts(total),
                 "%.1f" % (1e3 * total / volts)])
    text = doc_tables.simple_table(
        "Power charged by the sign-off IR check at %.2f V (%s)" % (volts, label),
        ["Instances", "Count", "Specified mW each", "Charged mW each", "Charged mW", "Current mA"], rows)
    outputs.append(("power_ir.rst", text))

    rows = [[rail, "%.1f" % (1e3 * watts), "%.2f" % (1e3 * drop), "%.2f %%" % share, "%g %%" % drop_limit]
            for rail, watts, drop, share in rails]
    text = doc_tables.simple_table("Static drop of each rail at sign-off (%s)" % label,
                                   ["Rail", "Power mW", "Worst drop mV", "Drop", "Limit"], rows)
    outputs.append(("power_rails.rst", text))

    for name, text in outputs:
        doc_tables.write_generated(args.out, name, SCRIPT, text)
    print("power tables of %s written to %s" % (label, args.out))
    print("idle over full load SS %.2f%%, TT %.2f%%; SLVT %.2f%%" % (ratio["SS"], ratio["TT"], slvt))
    return 0


if __name__ == "__main__":
    sys.exit(main())
