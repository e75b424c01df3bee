#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_copy.py : copy of the RTL with one mutant applied
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys

CANNOT_RUN = 2

# Each entry gives the line that the sign-off report names for the mutant
# and an edit, starting on that line, that gives the net the value the
# mutant forces at the readers the report names, and nowhere else.
MUTANTS = {
    "21": ("rtl/legality_unit.v", 146,
           "assign child_in[14] = eqtv_exists & ~col_out[1] & ~row_out[2];",
           "assign child_in[14] = 1'b1 & ~col_out[1] & ~row_out[2];"),
    "96": ("rtl/cost_banks.v", 70,
           "wire             tree_hit = tree_valid & (tree_addr[2:0] == b);",
           "wire             tree_hit = tree_valid & ((tree_addr[2:0] == b) | (b == 0));"),

    # The register keeps the complement, so that every reader of the net,
    # its own clock gate included, sees the inverted value
    "101": ("rtl/node_walker.v", 524,
            "always @(posedge gclk) begin\n"
            "        if (rst) begin\n"
            "            lookup_resp_valid <= 1'b0;\n"
            "        end else begin\n"
            "            lookup_resp_valid <= ~decision_busy & look_valid;",
            "always @(posedge gclk) begin\n"
            "        if (rst) begin\n"
            "            lookup_resp_valid <= 1'b1;\n"
            "        end else begin\n"
            "            lookup_resp_valid <= ~(~decision_busy & look_valid);"),

    # Controls, caught by the testbench. Mutant 94 (idle run) changes the
    # register port 14 cycles after reset. Mutant 3 (random3 run) reaches
    # the ports only through a decided unit, and a unit of a header and an
    # end record alone took 1,900 cycles to decide in simulation.
    "94": ("rtl/reg_block.v", 86,
           "wire hit_rate     = (address[15:8] == RATE_PAGE) && (rate_word < RATE_COUNT);",
           "wire hit_rate     = 1'b1 && (rate_word < RATE_COUNT);"),
    "3": ("rtl/legality_unit.v", 118,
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
    path, line, old, new = MUTANTS.get(args.mutant, (None, None, None, None))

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
                print(f"mutant_copy: {path} holds the mutated text {count} times, not once",
                      file=sys.stderr)
                return CANNOT_RUN
            found = text[:text.index(old)].count("\n") + 1
            if found != line:
                print(f"mutant_copy: the mutated text starts on line {found} of {path}, "
                      f"not on line {line}", file=sys.stderr)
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
        print(f"mutant {args.mutant}: {path} line {line}")
        for text_line in old.strip().splitlines():
            print(f"  - {text_line.strip()}")
        for text_line in new.strip().splitlines():
            print(f"  + {text_line.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
