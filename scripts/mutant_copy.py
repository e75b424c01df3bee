#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_copy.py : copy of the RTL with one mutant applied
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

CANNOT_RUN = 2

# Each edit gives the net the value that the mutant forces, at the readers
# that the mutant names, and nowhere else.
MUTANTS = {
    "21": ("rtl/legality_unit.v",
           "assign child_in[13] = eqtv_exists & ~col_out[1] & ~row_out[0];",
           "assign child_in[13] = 1'b1 & ~col_out[1] & ~row_out[0];"),
    "95": ("rtl/cost_banks.v",
           "wire             tree_hit = tree_valid & (tree_addr[2:0] == b);",
           "wire             tree_hit = tree_valid & ((tree_addr[2:0] == b) | (b == 0));"),
    "109": ("rtl/node_walker.v",
            "assign level_start = decision_busy & costs_seen & rate_ready & (level != 4'd8)",
            "assign level_start = decision_busy & costs_seen & 1'b1 & (level != 4'd8)"),

    # Caught by the random3 run, so the proof must find it not equivalent
    "3": ("rtl/legality_unit.v",
          "wire cross_bottom = row4 > {1'b0, rem_h};",
          "wire cross_bottom = 1'b1;"),
}


def main():
    parser = argparse.ArgumentParser(description="Write the RTL with one mutant applied.")
    parser.add_argument("mutant", help="mutant number (" + ", ".join(MUTANTS) + ") or none")
    parser.add_argument("out", help="folder for the copy")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    if args.mutant != "none" and args.mutant not in MUTANTS:
        sys.exit(f"mutant_copy: no mutant {args.mutant}")
    path, old, new = MUTANTS.get(args.mutant, (None, None, None))

    try:
        files = json.load(open(args.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"mutant_copy: cannot read the file list: {error}", file=sys.stderr)
        return CANNOT_RUN
    if path is not None and path not in files:
        print(f"mutant_copy: {path} is not a design file", file=sys.stderr)
        return CANNOT_RUN

    # A line that moved or changed stops the run, so a stale edit never
    # passes for the original design
    os.makedirs(args.out, exist_ok=True)
    copies = []
    for name in files:
        text = open(name).read()
        if name == path:
            count = text.count(old)
            if count != 1:
                print(f"mutant_copy: {path} holds the mutated line {count} times, not once",
                      file=sys.stderr)
                return CANNOT_RUN
            text = text.replace(old, new)
        copy = os.path.join(args.out, os.path.basename(name))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    if path is None:
        print("unmutated copy")
    else:
        print(f"mutant {args.mutant}: {path}")
        print(f"  - {old.strip()}")
        print(f"  + {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
