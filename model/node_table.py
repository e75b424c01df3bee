#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# node_table.py
# Candidate node set, bank map and descriptor ROM
# ---------------------------------------------------------------------------

import argparse
import json
import sys
from collections import namedtuple

NS, QT, BTH, BTV, EQTH, EQTV = range(6)
CANDIDATES = ("NS", "QT", "BTH", "BTV", "EQTH", "EQTV")
SPLITS = (QT, BTH, BTV, EQTH, EQTV)
SLOT_BASE = {QT: 0, BTH: 4, BTV: 6, EQTH: 8, EQTV: 12}

UNIT = 64
LEVELS = 9
BANKS = 8
WORDS = 2048
NODE_DESC_W = 219

EXPECTED_NODES = 1729
EXPECTED_LUMA_ONLY = 1312
EXPECTED_ANCESTORS = 312
EXPECTED_WORDS = 2041

Node = namedtuple("Node", "x y w h lo qa")


def log2(value):
    return value.bit_length() - 1


def level_of(w, h):
    return log2(w * h) - 4


# ---------------------------------------------------------------------------
# Candidate geometry
# ---------------------------------------------------------------------------

def child_rects(w, h, candidate, qa):
    """Child rectangles (x, y, w, h) relative to the node, or None."""
    if candidate == QT:
        if w != h or w < 8 or not qa:
            return None
        hw, hh = w // 2, h // 2
        rects = [(0, 0, hw, hh), (hw, 0, hw, hh), (0, hh, hw, hh), (hw, hh, hw, hh)]
    elif candidate == BTH:
        if h < 8:
            return None
        rects = [(0, 0, w, h // 2), (0, h // 2, w, h // 2)]
    elif candidate == BTV:
        if w < 8:
            return None
        rects = [(0, 0, w // 2, h), (w // 2, 0, w // 2, h)]
    elif candidate == EQTH:
        if h < 16 or w < 8:
            return None
        q = h // 4
        rects = [(0, 0, w, q), (0, q, w // 2, 2 * q), (w // 2, q, w // 2, 2 * q), (0, 3 * q, w, q)]
    elif candidate == EQTV:
        if w < 16 or h < 8:
            return None
        q = w // 4
        rects = [(0, 0, q, h), (q, 0, 2 * q, h // 2), (q, h // 2, 2 * q, h // 2), (3 * q, 0, q, h)]
    else:
        return None

    for _, _, cw, ch in rects:
        if min(cw, ch) < 4 or max(cw, ch) > 8 * min(cw, ch):
            return None
    return rects


def normalise(x, y, w, h, lo, qa):
    # The QT-allowed state only changes the node for squares of 8 and up.
    if w != h or w < 8:
        qa = 1
    return Node(x, y, w, h, lo, qa)


def children_of(node, candidate):
    rects = child_rects(node.w, node.h, candidate, node.qa)
    if rects is None:
        return None
    flagged = is_flagged(node, rects)
    lo = 1 if (node.lo or flagged) else 0
    qa = 1 if candidate == QT else 0
    return [normalise(node.x + cx, node.y + cy, cw, ch, lo, qa) for cx, cy, cw, ch in rects]


def is_flagged(node, rects):
    if node.lo:
        return False
    return any(min(cw, ch) < 8 for _, _, cw, ch in rects)


def flagged_candidate(node, candidate):
    rects = child_rects(node.w, node.h, candidate, node.qa)
    return rects is not None and is_flagged(node, rects)


# ---------------------------------------------------------------------------
# Node table
# ---------------------------------------------------------------------------

class NodeTable:
    def __init__(self):
        self.nodes = enumerate_nodes()
        self.children = {}
        for node in self.nodes:
            self.children[node] = {c: children_of(node, c) for c in SPLITS}

        self.address = assign_addresses(self.nodes, self.children)
        self.by_address = sorted(self.nodes, key=lambda n: self.address[n])

        self.ancestors = sorted(
            {(n.x, n.y, n.w, n.h) for n in self.nodes if self.has_chroma_word(n)},
            key=lambda g: (level_of(g[2], g[3]), g[1], g[0], g[3], g[2]))
        self.chroma_address = {
            geometry: len(self.nodes) + i for i, geometry in enumerate(self.ancestors)}
        self.ranges = self.level_ranges()

    def exists(self, node, candidate):
        return candidate == NS or self.children[node][candidate] is not None

    def flagged(self, node, candidate):
        return candidate != NS and flagged_candidate(node, candidate)

    def has_chroma_word(self, node):
        return not node.lo and any(flagged_candidate(node, c) for c in SPLITS)

    def chroma_word(self, node):
        if not self.has_chroma_word(node):
            return None
        return self.chroma_address[(node.x, node.y, node.w, node.h)]

    def level(self, node):
        return level_of(node.w, node.h)

    def root(self):
        return Node(0, 0, UNIT, UNIT, 0, 1)

    def word_count(self):
        return len(self.nodes) + len(self.ancestors)

    def level_ranges(self):
        ranges = {}
        for node in self.by_address:
            a = self.address[node]
            first, last = ranges.get(self.level(node), (a, a))
            ranges[self.level(node)] = (min(first, a), max(last, a))
        return ranges

    def descriptor(self, node):
        level = self.level(node)
        last = self.ranges[level][1] == self.address[node]
        chroma = self.chroma_word(node)
        value = (node.x // 4) | (node.y // 4) << 4
        value |= log2(node.w) << 8 | log2(node.h) << 11
        value |= node.lo << 14 | node.qa << 15
        for i, c in enumerate(SPLITS):
            if self.exists(node, c):
                value |= 1 << (16 + i)
            if self.flagged(node, c):
                value |= 1 << (21 + i)
        if chroma is not None:
            value |= 1 << 26 | chroma << 27
        value |= level << 38 | int(last) << 42
        for c in SPLITS:
            for k, child in enumerate(self.children[node][c] or []):
                value |= self.address[child] << (43 + 11 * (SLOT_BASE[c] + k))
        return value


def enumerate_nodes():
    root = Node(0, 0, UNIT, UNIT, 0, 1)
    seen = {root}
    pending = [root]
    while pending:
        node = pending.pop()
        for c in SPLITS:
            for child in children_of(node, c) or []:
                if child not in seen:
                    seen.add(child)
                    pending.append(child)
    return sorted(seen, key=node_order)


def node_order(node):
    return (level_of(node.w, node.h), node.lo, node.qa, node.y, node.x, node.h, node.w)


# ---------------------------------------------------------------------------
# Address assignment
# ---------------------------------------------------------------------------

def neighbours(nodes, children):
    """Nodes that share a child group of some candidate with each node."""
    result = {node: set() for node in nodes}
    for parent in nodes:
        for c in SPLITS:
            group = children[parent][c]
            if group is None:
                continue
            for child in group:
                result[child].update(k for k in group if k != child)
    return result


def assign_addresses(nodes, children):
    """Place each level in its own address range, most constrained node first.

    A plain greedy pass in node order runs out of banks near the end of a
    level, so the next node is the one whose placed neighbours already use
    the most banks (then the one with most neighbours). It takes the lowest
    free address whose bank no placed neighbour uses.
    """
    near = neighbours(nodes, children)
    address = {}
    base = 0
    for level in range(LEVELS):
        pending = [n for n in nodes if level_of(n.w, n.h) == level]
        free = list(range(base, base + len(pending)))
        base += len(pending)

        while pending:
            def pressure(index):
                node = pending[index]
                used = {address[k] % BANKS for k in near[node] if k in address}
                return (len(used), len(near[node]), -index)

            node = pending.pop(max(range(len(pending)), key=pressure))
            taken = {address[k] % BANKS for k in near[node] if k in address}
            choice = next((a for a in free if a % BANKS not in taken), None)
            if choice is None:
                raise RuntimeError("bank map failed at level %d, node %s" % (level, node))
            free.remove(choice)
            address[node] = choice
    return address


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_counts(table):
    errors = []
    luma_only = sum(n.lo for n in table.nodes)
    found = (len(table.nodes), luma_only, len(table.ancestors), table.word_count())
    wanted = (EXPECTED_NODES, EXPECTED_LUMA_ONLY, EXPECTED_ANCESTORS, EXPECTED_WORDS)
    for name, value, expected in zip(("nodes", "luma-only", "ancestor geometries", "words"),
                                     found, wanted):
        if value != expected:
            errors.append("%s: %d, expected %d" % (name, value, expected))
    return errors


def words_per_bank(table):
    counts = [0] * BANKS
    for a in range(table.word_count()):
        counts[a % BANKS] += 1
    return counts


def check_addresses(table, address):
    """Levels ascending, root last, addresses dense and unique."""
    errors = []
    order = sorted(table.nodes, key=lambda n: address[n])
    if sorted(address[n] for n in table.nodes) != list(range(len(table.nodes))):
        errors.append("node addresses are not 0..%d" % (len(table.nodes) - 1))
    levels = [level_of(n.w, n.h) for n in order]
    if levels != sorted(levels):
        errors.append("node addresses are not sorted by level")
    if address[table.root()] != len(table.nodes) - 1:
        errors.append("root is not the last node address")
    counts = words_per_bank(table)
    if any(count not in (255, 256) for count in counts):
        errors.append("words per bank %s" % counts)
    return errors


def check_bank_rule(table, address):
    """Children of any one candidate must lie in distinct banks."""
    errors = []
    for node in table.nodes:
        for c in SPLITS:
            group = table.children[node][c]
            if group is None:
                continue
            banks = [address[child] % BANKS for child in group]
            if len(set(banks)) != len(banks):
                errors.append("%s %s children share a bank: %s" % (node, CANDIDATES[c], banks))
    return errors


def classify(x, y, w, h, rem_w, rem_h):
    if x >= rem_w or y >= rem_h:
        return "outside"
    right = x + w > rem_w
    bottom = y + h > rem_h
    if right and bottom:
        return "corner"
    if right:
        return "right"
    if bottom:
        return "bottom"
    return "inside"


def forced_candidates(table, node, place):
    if place == "bottom":
        return [BTH]
    if place == "right":
        return [BTV]
    if place == "corner":
        if table.exists(node, QT):
            return [QT]
        return [BTH, BTV]
    return []


def check_forced(table):
    """Every reachable crossing node keeps a forced split that exists."""
    errors = []
    for rem_w in range(8, UNIT + 1, 8):
        for rem_h in range(8, UNIT + 1, 8):
            seen = set()
            pending = [table.root()]
            while pending:
                node = pending.pop()
                if node in seen:
                    continue
                seen.add(node)
                place = classify(node.x, node.y, node.w, node.h, rem_w, rem_h)
                if place == "outside":
                    continue
                if place != "inside":
                    forced = forced_candidates(table, node, place)
                    if not any(table.exists(node, c) for c in forced):
                        errors.append("rem %dx%d: %s crossing %s has no forced split"
                                      % (rem_w, rem_h, node, place))
                for c in SPLITS:
                    pending.extend(table.children[node][c] or [])
    return errors


def check_alignment(table):
    """Chroma-coded nodes sit on the 8x8 tile grid with sides of 8 and up."""
    errors = []
    for node in table.nodes:
        if node.lo:
            continue
        if node.x % 8 or node.y % 8 or node.w < 8 or node.h < 8:
            errors.append("%s is not aligned to the tile grid" % (node,))
    return errors


def check_descriptors(table):
    errors = []
    for node in table.nodes:
        if table.descriptor(node) >> NODE_DESC_W:
            errors.append("%s descriptor is wider than %d bits" % (node, NODE_DESC_W))
    return errors


def check_all(table):
    return (check_counts(table) + check_addresses(table, table.address)
            + check_bank_rule(table, table.address) + check_forced(table)
            + check_alignment(table) + check_descriptors(table))


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def verilog_text(table):
    digits = (NODE_DESC_W + 3) // 4
    lines = [
        "// " + "-" * 75,
        "// node_table.v",
        "// Node descriptor ROM, generated by model/node_table.py, do not edit",
        "// " + "-" * 75,
        "",
        "module node_table #(",
        "    parameter NODE_DESC_W = %d" % NODE_DESC_W,
        ") (",
        "    input                        clk,",
        "    input      [10:0]            addr,",
        "    output reg [NODE_DESC_W-1:0] desc",
        ");",
        "",
        "always @(posedge clk) begin",
        "    case (addr)",
    ]
    for node in table.by_address:
        lines.append("        11'd%-4d : desc <= %d'h%0*x;"
                     % (table.address[node], NODE_DESC_W, digits, table.descriptor(node)))
    lines += [
        "        default  : desc <= {NODE_DESC_W{1'b0}};",
        "    endcase",
        "end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def json_data(table):
    nodes = []
    for node in table.by_address:
        nodes.append({
            "address": table.address[node],
            "x": node.x, "y": node.y, "w": node.w, "h": node.h,
            "lo": node.lo, "qa": node.qa,
            "level": table.level(node),
            "chroma_word": table.chroma_word(node),
            "children": {CANDIDATES[c]: [table.address[k] for k in table.children[node][c]]
                         for c in SPLITS if table.children[node][c] is not None},
            "flagged": [CANDIDATES[c] for c in SPLITS if table.flagged(node, c)],
        })
    ancestors = [{"address": table.chroma_address[g], "x": g[0], "y": g[1], "w": g[2], "h": g[3]}
                 for g in table.ancestors]
    return {"generator": "model/node_table.py", "nodes": nodes, "ancestors": ancestors}


def summary_text(table):
    lines = []
    lines.append("candidate nodes         %5d" % len(table.nodes))
    lines.append("luma-only nodes         %5d" % sum(n.lo for n in table.nodes))
    lines.append("ancestor geometries     %5d" % len(table.ancestors))
    lines.append("bank words used         %5d of %d" % (table.word_count(), WORDS))
    lines.append("words per bank          %s" % " ".join("%d" % c for c in words_per_bank(table)))
    parents = [n for n in table.nodes if any(table.exists(n, c) for c in SPLITS)]
    chroma_reads = sum(1 for n in table.nodes if table.has_chroma_word(n))
    child_reads = sum(len(table.children[n][c] or []) for n in table.nodes for c in SPLITS)
    lines.append("nodes with a split      %5d" % len(parents))
    lines.append("reads, all splits legal %5d (own %d, chroma cost %d, children %d)"
                 % (len(table.nodes) + chroma_reads + child_reads, len(table.nodes),
                    chroma_reads, child_reads))
    lines.append("")
    lines.append("level  area  nodes  luma-only  addresses")
    ranges = table.ranges
    for level in range(LEVELS):
        members = [n for n in table.nodes if table.level(n) == level]
        first, last = ranges[level]
        lines.append("%5d  %4d  %5d  %9d  %4d..%d"
                     % (level, 16 << level, len(members), sum(n.lo for n in members), first, last))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build and check the candidate node table.")
    parser.add_argument("--verilog", help="write the descriptor ROM to this file")
    parser.add_argument("--json", help="write the node table as JSON to this file")
    parser.add_argument("--summary", action="store_true", help="print counts per bank and level")
    args = parser.parse_args(argv)

    table = NodeTable()
    errors = check_all(table)
    if errors:
        for line in errors[:20]:
            print("node_table: " + line, file=sys.stderr)
        print("node_table: %d check(s) failed" % len(errors), file=sys.stderr)
        return 1

    if args.verilog:
        with open(args.verilog, "w") as handle:
            handle.write(verilog_text(table))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(json_data(table), handle, indent=1)
            handle.write("\n")
    if args.summary:
        print(summary_text(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
