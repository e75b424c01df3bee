#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_compare.py    Port transfers of two RTL versions compared
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

STREAMS = ("west", "tree", "chroma", "reg", "reset")
NOUNS = {"reset": "change"}
DATA_DIGITS = {"west": 64, "tree": 16, "chroma": 32}

# ID is the register at byte address 0, and reg_addr[1:0] is ignored
ID_WORD_MASK = 0xFFFC
ID_ADDRESS = 0x0000

TRANSFER = re.compile(r"^PORT clk (\d+) (west|tree|chroma) ([0-9a-f]+)$")
RESET = re.compile(r"^PORT (clk|reg_clk) (\d+) reset (low|high)$")
ACCESS = re.compile(r"^PORT reg_clk (\d+) reg req ([01]) write ([01]) addr ([0-9a-f]{4}) "
                    r"wdata ([0-9a-f]{8}) rdata ([0-9a-f]{8})$")
END = re.compile(r"^PORT end clk (\d+) reg_clk (\d+)$")


def stop(message):
    print("port compare: cannot run: " + message, file=sys.stderr)
    sys.exit(2)


class Trace:
    """Transfers of one run, with what went wrong in reading them."""

    def __init__(self, path):
        self.path = path
        self.streams = {stream: [] for stream in STREAMS}
        self.end = None
        self.faults = []
        self.readable = False
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            self.faults.append("no trace: %s" % error.strerror)
            return

        passed = any(line == "BENCH PASS" for line in lines)
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        if failed:
            self.faults.append("bench failed: " + failed[0][:120])
        elif not passed:
            self.faults.append("bench gave no verdict")

        for number, line in enumerate(lines, 1):
            if not line.startswith("PORT"):
                continue
            if self.end is not None:
                self.faults.append("line %d follows the end line" % number)
                break
            if not self.read(line):
                self.faults.append("line %d not understood: %s" % (number, line[:100]))
                break
        if self.end is None and not any(fault.startswith("line") for fault in self.faults):
            self.faults.append("trace has no end line, so the run was cut short")
        self.readable = self.end is not None and not any(fault.startswith("line") for fault in self.faults)

    def read(self, line):
        match = TRANSFER.match(line)
        if match:
            edge, port, data = match.groups()
            if len(data) != DATA_DIGITS[port]:
                return False
            self.streams[port].append(("clk", int(edge), data))
            return True
        match = RESET.match(line)
        if match:
            clock, edge, level = match.groups()
            self.streams["reset"].append((clock, int(edge), level))
            return True
        match = ACCESS.match(line)
        if match:
            edge, request, write, address, wdata, rdata = match.groups()
            self.streams["reg"].append(("reg_clk", int(edge), request, write, address, wdata, rdata))
            return True
        match = END.match(line)
        if match:
            self.end = (int(match.group(1)), int(match.group(2)))
            return True
        return False

    def transfers(self):
        return sum(len(self.streams[stream]) for stream in STREAMS if stream != "reset")


def is_id_read(entry):
    write, address = entry[3], int(entry[4], 16)
    return write == "0" and (address & ID_WORD_MASK) == ID_ADDRESS


def show(entry):
    if entry is None:
        return "none"
    if len(entry) == 3:
        return "%s edge %d %s" % entry
    return "reg_clk edge %d req %s write %s addr %s wdata %s rdata %s" % entry[1:]


def entry_difference(stream, base, new, ids):
    """Why two entries of one stream differ, or None where they agree."""
    if stream == "reg" and base is not None and new is not None:
        # Read data is defined only for a read, so a write's is left out
        if base[3] == "1" and new[3] == "1":
            return None if base[:6] == new[:6] else "they differ"
        if is_id_read(base) and is_id_read(new):
            faults = []
            if base[:6] != new[:6]:
                faults.append("the accesses differ")
            if base[6] != ids[0]:
                faults.append("ID read as %s, expected %s" % (base[6], ids[0]))
            if new[6] != ids[1]:
                faults.append("ID read as %s, expected %s" % (new[6], ids[1]))
            return ", ".join(faults) or None
    if base == new:
        return None
    return "they differ"


def compare(base, new, ids, names):
    """Faults of one pair of traces, the first difference of each stream,
    and notes on the read data of writes."""
    faults = []
    for stream in STREAMS:
        ours, theirs = base.streams[stream], new.streams[stream]
        for index in range(max(len(ours), len(theirs))):
            left = ours[index] if index < len(ours) else None
            right = theirs[index] if index < len(theirs) else None
            reason = entry_difference(stream, left, right, ids)
            if reason:
                faults.append("%s %s %d: %s; %s %s; %s %s" % (
                    stream, NOUNS.get(stream, "transfer"), index + 1, reason, names[0], show(left), names[1],
                    show(right)))
                break
        if len(ours) != len(theirs):
            faults.append("%s: %d %ss on %s, %d on %s" % (
                stream, len(ours), NOUNS.get(stream, "transfer"), names[0], len(theirs), names[1]))
    if base.end != new.end:
        faults.append("end: the run ends at clk edge %d on %s and %d on %s" % (
            base.end[0], names[0], new.end[0], names[1]))

    notes = []
    for left, right in zip(base.streams["reg"], new.streams["reg"]):
        if left[:6] == right[:6] and left[3] == "1" and left[6] != right[6]:
            notes.append("reg_rdata during the write at reg_clk edge %d to %s: %s on %s, %s on %s" % (
                left[1], left[4], left[6], names[0], right[6], names[1]))
    return faults, notes


def run_name(plusargs):
    words = [word[1:] for word in plusargs.split()
             if not word.startswith(("+expected_id=", "+period_ns="))]
    return ",".join(words)


def read_runs(folder):
    path = os.path.join(folder, "runs.txt")
    try:
        runs = [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        stop("%s: %s" % (path, error.strerror))
    if not runs:
        stop("%s lists no runs" % path)
    return runs


def main():
    parser = argparse.ArgumentParser(
        description="Compares every port transfer of the bench runs of two RTL versions.")
    parser.add_argument("base", help="folder with runs.txt and run<N>.log of the reference RTL")
    parser.add_argument("new", help="the same of the RTL under test")
    parser.add_argument("--base-id", required=True, help="ID register value of the reference, 8 hex digits")
    parser.add_argument("--new-id", required=True, help="ID register value of the RTL under test")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--new-name", default="new")
    args = parser.parse_args()

    ids = []
    for value in (args.base_id, args.new_id):
        if not re.fullmatch(r"[0-9A-Fa-f]{8}", value):
            stop("ID %s is not 8 hexadecimal digits" % value)
        ids.append(value.lower())
    names = (args.base_name, args.new_name)

    # The same runs, apart from the expected ID
    base_runs, new_runs = read_runs(args.base), read_runs(args.new)
    if len(base_runs) != len(new_runs):
        stop("%d runs on %s and %d on %s" % (len(base_runs), names[0], len(new_runs), names[1]))
    for base_run, new_run in zip(base_runs, new_runs):
        if run_name(base_run) != run_name(new_run):
            stop("runs '%s' and '%s' differ" % (base_run, new_run))

    # Per-run table
    print("%3s  %-40s %7s %6s %7s %5s %4s %6s  %s" % (
        "run", "plusargs", "west", "tree", "chroma", "reg", "id", "resets", "verdict"))
    totals = {stream: 0 for stream in STREAMS}
    id_reads = 0
    failed = 0
    for number, plusargs in enumerate(base_runs, 1):
        base = Trace(os.path.join(args.base, "run%d.log" % number))
        new = Trace(os.path.join(args.new, "run%d.log" % number))
        faults = ["%s: %s" % (names[0], fault) for fault in base.faults]
        faults += ["%s: %s" % (names[1], fault) for fault in new.faults]
        notes = []
        # A failed bench run still has its transfers compared where its
        # trace is whole, to show where it went apart
        if base.readable and new.readable:
            if base.transfers() == 0 or new.transfers() == 0:
                faults.append("no transfers")
            differences, notes = compare(base, new, ids, names)
            faults += differences

        counts = {stream: min(len(base.streams[stream]), len(new.streams[stream])) for stream in STREAMS}
        reads = sum(1 for entry in new.streams["reg"] if is_id_read(entry))
        verdict = "FAIL" if faults else "pass"
        print("%3d  %-40s %7d %6d %7d %5d %4d %6d  %s" % (
            number, run_name(plusargs)[:40], counts["west"], counts["tree"], counts["chroma"],
            counts["reg"], reads, counts["reset"], verdict))
        for fault in faults:
            print("FAIL run %d %s" % (number, fault))
        for note in notes:
            print("NOTE run %d %s, not compared" % (number, note))
        if faults:
            failed += 1
        for stream in STREAMS:
            totals[stream] += counts[stream]
        id_reads += reads

    print("total: %d runs, %d failed; compared west %d, tree %d, chroma %d, reg %d (ID reads %d), resets %d" % (
        len(base_runs), failed, totals["west"], totals["tree"], totals["chroma"], totals["reg"], id_reads,
        totals["reset"]))
    if failed:
        print("FAIL %s and %s differ in %d of %d runs" % (names[0], names[1], failed, len(base_runs)))
        return 1
    print("PASS %s and %s show the same transfers in the same cycles, ID reads apart, in all %d runs" % (
        names[0], names[1], len(base_runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
