#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : share of SLVT standard cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FAULT = 1
CANNOT_RUN = 2

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical cells carry no logic and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1"}

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# Statement heads: a module, or a cell type and an instance name before "("
HEAD = re.compile(r"(?:^|;|endmodule)\s*(?:module\s+(?P<module>\\\S+|\w+)"
                  r"|(?P<cell>[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\()",
                  re.DOTALL)


def cell_counts(path):
    """Returns the count of each cell type under the top module."""
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    modules = {}
    current = None
    for match in HEAD.finditer(text):
        if match.group("module"):
            current = modules.setdefault(match.group("module").lstrip("\\"), {})
        elif match.group("cell") not in KEYWORDS:
            if current is None:
                raise ValueError(f"{path}: instance outside a module")
            cell = match.group("cell")
            current[cell] = current.get(cell, 0) + 1
    if not modules:
        raise ValueError(f"{path} holds no module")

    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    # Hierarchical netlists are flattened by count
    def flatten(name, depth=0):
        if depth > 64:
            raise ValueError(f"{path}: modules instantiate each other in a loop")
        total = {}
        for cell, count in modules[name].items():
            inner = flatten(cell, depth + 1) if cell in modules else {cell: 1}
            for leaf, leaf_count in inner.items():
                total[leaf] = total.get(leaf, 0) + count * leaf_count
        return total

    return tops[0], flatten(tops[0])


def main():
    parser = argparse.ArgumentParser(description="Report the SLVT share of the standard cells.")
    parser.add_argument("netlist", help="Verilog netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="highest share in percent")
    args = parser.parse_args()

    try:
        top, counts = cell_counts(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SLVT share CANNOT RUN: {error}")
        return CANNOT_RUN

    by_vt = {vt: 0 for vt in VT_NAMES}
    physical = {}
    other = {}
    for cell, count in counts.items():
        match = VT_SUFFIX.search(cell)
        if match and PHYSICAL.match(cell):
            kind = PHYSICAL.match(cell).group(1)
            physical[kind] = physical.get(kind, 0) + count
        elif match:
            by_vt[match.group(1)] += count
        else:
            other[cell] = other.get(cell, 0) + count

    logic = sum(by_vt.values())
    if logic == 0:
        print(f"SLVT share CANNOT RUN: {args.netlist} holds no standard logic cells")
        return CANNOT_RUN
    share = 100.0 * by_vt["SL"] / logic

    print(f"Standard cells of {top} in {args.netlist}, by threshold voltage:")
    print(f"  {'Vt':<6} {'cells':>8} {'share':>8}")
    for vt, name in VT_NAMES.items():
        print(f"  {name:<6} {by_vt[vt]:>8} {100.0 * by_vt[vt] / logic:>7.2f}%")
    print(f"  {'total':<6} {logic:>8}")
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())) or "none"
    print(f"Left out: physical cells ({left_out}) and "
          f"{sum(other.values())} macros or other cells ({', '.join(sorted(other)) or 'none'}).")

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share {verdict}: {share:.2f}% of {logic} standard cells "
          f"({by_vt['SL']} SLVT), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else FAULT


if __name__ == "__main__":
    sys.exit(main())
