#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py    Idle to full-load standard-cell power ratio
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import bench_run

# Each window's run is the bench run of design.json that holds these words
WINDOWS = [
    ("idle", ["+test=idle"], "idle_start_ns", "idle_end_ns"),
    ("workload", ["+test=workload", "+case=workload"], "steady_start_ns", "steady_end_ns"),
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
MACROS = ["fakeram7_256x32", "fakeram7_128x64", "fakeram_256x64"]
SCOPE = "idle_power/bench/dut"


def stop(message):
    print("idle power: cannot run: " + message)
    sys.exit(2)


def platform():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def liberty(corner):
    root = os.path.join(platform(), "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            files += sorted(glob.glob(os.path.join(root, "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, corner))))
    files += [os.path.join(root, macro + ".lib") for macro in MACROS]
    return files


def lefs():
    root = os.path.join(platform(), "lef")
    files = [os.path.join(root, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(root, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    files += [os.path.join(root, macro + ".lef") for macro in MACROS]
    return files


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stop("%s: %s" % (command[0], error))


def figures(log_path):
    values = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?\d+)", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


def bench_passed(log_path):
    with open(log_path) as handle:
        text = handle.read()
    return "BENCH PASS" in text and "BENCH FAIL" not in text


# ============================================================================
# Simulation
# ============================================================================

def simulate(args, work):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for model in args.model:
            handle.write(model + "\n")
        for library in args.model_library:
            handle.write("-v " + library + "\n")
        for model in sorted(glob.glob("sim/*.v")):
            handle.write(model + "\n")
        handle.write(args.netlist + "\n")
        handle.write("tb/sarissa_tb.sv\n")
        handle.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.sv") + "\n")
    base = shlex.split(args.simulate) + ["-f", file_list]

    windows = {}
    for name, words, start_key, end_key in WINDOWS:
        plusargs = bench_run.matching(words).split()
        log_path = os.path.join(work, name + "_run.log")
        status = run(base + plusargs, log_path, args.timeout)
        values = figures(log_path)
        if status != 0 or not bench_passed(log_path):
            stop("the %s run failed (exit %s), see %s" % (name, status, log_path))
        if start_key not in values or end_key not in values or values[end_key] <= values[start_key]:
            stop("the %s run printed no window, see %s" % (name, log_path))
        start, end = values[start_key], values[end_key]

        vcd = os.path.join(work, name + ".vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        dump_log = os.path.join(work, name + "_dump.log")
        status = run(base + plusargs + ["+dump_start_ns=%d" % start, "+dump_end_ns=%d" % end,
                                        "+dump_file=" + vcd], dump_log, args.timeout)
        if status != 0 or not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            stop("the %s dump failed (exit %s), see %s" % (name, status, dump_log))
        if "BENCH FAIL" in open(dump_log).read():
            stop("the %s dump run reported a bench failure, see %s" % (name, dump_log))
        windows[name] = (start, end, vcd)
    return windows


# ============================================================================
# Power
# ============================================================================

def power(args, work, windows):
    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS": " ".join(lefs()),
        "POWER_LIBS_SS": " ".join(liberty("SS")),
        "POWER_LIBS_TT": " ".join(liberty("TT")),
        "POWER_NETLIST": os.path.abspath(args.netlist),
        "POWER_SDC": os.path.abspath(args.sdc),
        "POWER_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "POWER_SCOPE": SCOPE,
        "POWER_WINDOWS": " ".join("%s %s" % (name, os.path.abspath(windows[name][2])) for name, *_ in WINDOWS),
        "POWER_INSTANCES": "",
    })
    instance_dir = os.path.join(work, "instances")
    if args.instances:
        shutil.rmtree(instance_dir, ignore_errors=True)
        os.makedirs(instance_dir)
        environment["POWER_INSTANCES"] = os.path.abspath(instance_dir)
    for path in environment["POWER_LIBS_SS"].split() + environment["POWER_LIBS_TT"].split() + lefs():
        if not os.path.isfile(path):
            stop("no file " + path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    log_path = os.path.join(work, "power.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.timer) + [script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            stop("power run: %s" % error)
    text = open(log_path).read()
    if status != 0 or "==== end" not in text:
        stop("the power run ended with %s, see %s" % (status, log_path))
    if args.instances:
        for name, *_ in WINDOWS:
            for corner in ("SS", "TT"):
                path = os.path.join(instance_dir, "%s_%s.json" % (name, corner))
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    stop("no instance report %s, see %s" % (path, log_path))

    results = {}
    annotation = {}
    section = None
    for line in text.splitlines():
        header = re.match(r"^==== (\w+) (\w+)(?: (\w+))?", line)
        if header:
            section = header.groups()
            continue
        if section is None:
            continue
        if section[0] == "annotation":
            match = re.match(r"^\s*(vcd|unannotated)\s+(\d+)", line)
            if match:
                annotation.setdefault(section[1], {})[match.group(1)] = int(match.group(2))
        elif section[0] == "power":
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                try:
                    values = [float(word) for word in words[1:5]]
                except ValueError:
                    continue
                results.setdefault((section[1], section[2]), {})[words[0]] = values
    return results, annotation


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle to full-load standard-cell power at SS, with TT beside.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="routed parasitics; without them the figure is an estimate")
    parser.add_argument("--simulate", required=True,
                        help="command that compiles and runs the bench, given -f FILES and plusargs")
    parser.add_argument("--model", action="append", default=[], help="cell model file")
    parser.add_argument("--model-library", action="append", default=[], help="cell model library, read with -v")
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit",
                        help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--instances", action="store_true",
                        help="also write the power of every instance, for the tables by unit")
    args = parser.parse_args()

    for path in [args.netlist, args.sdc, "tb/sarissa_tb.sv"] + args.model + args.model_library \
            + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            stop("no file " + path)
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    report_path = os.path.join(args.work, "idle_power.rpt")
    summary_path = os.path.join(args.work, "idle_power.json")
    for path in (report_path, summary_path):
        if os.path.exists(path):
            os.remove(path)

    # A copy keeps the run on one netlist while the build rewrites its own
    source = args.netlist
    args.netlist = os.path.join(args.work, "netlist.v")
    shutil.copyfile(source, args.netlist)

    windows = simulate(args, args.work)
    results, annotation = power(args, args.work, windows)

    faults = []
    lines = []
    basis = "routed parasitics from %s" % args.spef if args.spef else \
        "ESTIMATE WITHOUT ROUTED PARASITICS"
    lines.append("Idle power of %s, %s" % (source, basis))
    lines.append("")
    lines.append("%-9s %-12s %s" % ("window", "from_ns", "to_ns"))
    for name, *_ in WINDOWS:
        lines.append("%-9s %-12d %d" % (name, windows[name][0], windows[name][1]))
    lines.append("")

    for name, *_ in WINDOWS:
        counts = annotation.get(name, {})
        annotated = counts.get("vcd", 0)
        total = annotated + counts.get("unannotated", 0)
        share = 100.0 * annotated / total if total else 0.0
        lines.append("%s activity read for %d of %d pins (%.1f%%)" % (name, annotated, total, share))
        if share < args.min_annotated_pct:
            faults.append("%s: activity for %.1f%% of pins, under %.0f%%" % (name, share, args.min_annotated_pct))
    lines.append("")

    lines.append("%-7s %-9s %12s %12s %12s %12s %12s" % ("corner", "window", "sequential", "combinational",
                                                       "clock", "std_cells", "macros"))
    ratios = {}
    for corner in ("SS", "TT"):
        cells = {}
        for name, *_ in WINDOWS:
            groups = results.get((name, corner))
            if not groups or any(group not in groups for group in GROUPS):
                stop("no power report for %s at %s" % (name, corner))
            total = groups["Total"][3]
            cells[name] = total - groups["Macro"][3] - groups["Pad"][3]
            lines.append("%-7s %-9s %12.4f %12.4f %12.4f %12.4f %12.4f"
                         % (corner, name, 1e3 * groups["Sequential"][3], 1e3 * groups["Combinational"][3],
                            1e3 * groups["Clock"][3], 1e3 * cells[name], 1e3 * groups["Macro"][3]))
        if cells["workload"] <= 0:
            stop("full-load standard-cell power at %s is not positive" % corner)
        ratios[corner] = 100.0 * cells["idle"] / cells["workload"]
    lines.append("(mW; macros are reported apart and left out of the ratio)")
    lines.append("")
    lines.append("idle / full load, standard cells: SS %.2f%%, TT %.2f%% (limit %.0f%% at SS)"
                 % (ratios["SS"], ratios["TT"], args.limit_pct))
    if ratios["SS"] > args.limit_pct:
        faults.append("idle power is %.2f%% of full load at SS, over %.0f%%" % (ratios["SS"], args.limit_pct))

    for fault in faults:
        lines.append("FAULT " + fault)
    verdict = "IDLE POWER FAIL" if faults else "IDLE POWER PASS"
    if not args.spef and not faults:
        verdict += " (estimate without routed parasitics)"
    lines.append("%s in %.0f s" % (verdict, time.time() - started))
    report = "\n".join(lines)
    with open(report_path, "w") as handle:
        handle.write(report + "\n")

    # Figures for the power tables, in watts
    summary = {
        "netlist": source,
        "netlist_copy": args.netlist,
        "spef": args.spef or "",
        "windows": {name: {"from_ns": windows[name][0], "to_ns": windows[name][1]} for name, *_ in WINDOWS},
        "annotation": annotation,
        "groups": {"%s %s" % key: {group: dict(zip(("internal", "switching", "leakage", "total"), values))
                                   for group, values in groups.items()}
                   for key, groups in results.items()},
        "ratio_pct": ratios,
        "limit_pct": args.limit_pct,
        "faults": faults,
        "verdict": verdict,
    }
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(report)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
