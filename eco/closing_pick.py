#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# closing_pick.py : hold buffers to remove and to insert
# ----------------------------------------------------------------------------
"""Choose the hold buffers that the closing stage removes and inserts.

Endpoints are taken worst first. Buffers on an endpoint's worst path go,
the one with the most hold slack at FF first, until the setup slack at SS
reaches the target. A buffer goes only while every hold path through the
buffers taken off that setup path keeps the guard at FF, counted as the
least hold slack through them less the sum of their FF delays, since they
may lie on one hold path.

A macro input under the hold bar at FF gets one hold buffer in front of it
when its setup slack at SS is at least the floor given.
"""

import argparse
import csv
import sys


def read_setup(path):
    endpoints = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = endpoints.setdefault(row["endpoint"], {"slack": float(row["slack_ps"]), "buffers": []})
            if row["buffer"] != "-":
                entry["buffers"].append((row["buffer"], float(row["delay_ps"])))
    return endpoints


def read_hold(path):
    buffers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            buffers[row["buffer"]] = (float(row["hold_slack_ps"]), float(row["delay_ps"]))
    return buffers


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            pins[row["pin"]] = float(row["slack_ps"])
    return pins


def pick_inserts(macro_hold, macro_setup, setup_floor):
    """Macro inputs under the hold bar that can take one more buffer."""
    inserts = []
    refused = []
    for pin, slack in sorted(macro_hold.items(), key=lambda item: item[1]):
        if pin not in macro_setup:
            raise ValueError(f"no SS setup figure for {pin}")
        if macro_setup[pin] >= setup_floor:
            inserts.append((pin, slack, macro_setup[pin]))
        else:
            refused.append((pin, slack, macro_setup[pin]))
    return inserts, refused


def pick(endpoints, hold, target, guard):
    taken = set()
    short = []
    for name, entry in sorted(endpoints.items(), key=lambda item: item[1]["slack"]):
        on_path = dict(entry["buffers"])
        missing = [buffer for buffer in on_path if buffer not in hold]
        if missing:
            raise ValueError(f"no FF hold figure for {', '.join(missing)}")
        chosen = [buffer for buffer in on_path if buffer in taken]
        gain = sum(on_path[buffer] for buffer in chosen)
        for buffer in sorted(on_path, key=lambda b: hold[b][0] - hold[b][1], reverse=True):
            if entry["slack"] + gain >= target:
                break
            if buffer in taken:
                continue
            trial = chosen + [buffer]
            left = min(hold[b][0] for b in trial) - sum(hold[b][1] for b in trial)
            if left < guard:
                continue
            chosen.append(buffer)
            taken.add(buffer)
            gain += on_path[buffer]
        if entry["slack"] + gain < target:
            short.append((name, entry["slack"] + gain))
    return sorted(taken), short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="closing_setup.tsv of the SS run")
    parser.add_argument("--hold", required=True, help="closing_hold.tsv of the FF run")
    parser.add_argument("--target", type=float, required=True, help="setup slack aimed at, ps")
    parser.add_argument("--guard", type=float, required=True, help="hold slack kept at FF, ps")
    parser.add_argument("--out", required=True, help="list of buffers to remove")
    parser.add_argument("--macro-setup", required=True, help="closing_macro_setup.tsv of the SS run")
    parser.add_argument("--macro-hold", required=True, help="closing_macro_hold.tsv of the FF run")
    parser.add_argument("--setup-floor", type=float, required=True,
                        help="SS setup slack that a macro input needs to take a hold buffer, ps")
    parser.add_argument("--insert-out", required=True, help="list of macro inputs to buffer")
    args = parser.parse_args()

    try:
        endpoints = read_setup(args.setup)
        hold = read_hold(args.hold)
        taken, short = pick(endpoints, hold, args.target, args.guard)
        inserts, refused = pick_inserts(read_pins(args.macro_hold), read_pins(args.macro_setup),
                                        args.setup_floor)
    except (OSError, KeyError, ValueError) as error:
        print(f"closing_pick: {error}", file=sys.stderr)
        return 2

    with open(args.out, "w") as handle:
        for buffer in taken:
            handle.write(buffer + "\n")
    with open(args.insert_out, "w") as handle:
        for pin, _, _ in inserts:
            handle.write(pin + "\n")
    for pin, hold_slack, setup_slack in inserts:
        print(f"closing_pick: {pin} holds {hold_slack:.1f} ps at FF and has {setup_slack:.1f} ps "
              f"of setup at SS, one hold buffer to insert")
    for pin, hold_slack, setup_slack in refused:
        print(f"closing_pick: {pin} holds {hold_slack:.1f} ps at FF but has only {setup_slack:.1f} ps "
              f"of setup at SS, left as it is")
    under = sum(1 for entry in endpoints.values() if entry["slack"] < args.target)
    print(f"closing_pick: {under} endpoints under {args.target:g} ps, {len(taken)} hold buffers to remove")
    for name, slack in short:
        print(f"closing_pick: {name} stays at {slack:.1f} ps by the estimate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
