# ---------------------------------------------------------------------------
# test_node_table.py
# Node set counts, bank map and descriptor ROM
# ---------------------------------------------------------------------------

import copy
import os

import node_table as nt
from node_table import BTH, BTV, EQTH, EQTV, NS, QT, SPLITS, Node


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Counts and layout
# ---------------------------------------------------------------------------

def test_counts(table):
    assert len(table.nodes) == 1729
    assert sum(n.lo for n in table.nodes) == 1312
    assert len(table.ancestors) == 312
    assert table.word_count() == 2041
    assert nt.check_counts(table) == []


def test_count_check_rejects_missing_node(table):
    broken = copy.copy(table)
    broken.nodes = table.nodes[1:]
    assert nt.check_counts(broken)


def test_words_per_bank(table):
    assert nt.words_per_bank(table) == [256] + [255] * 7


def test_addresses_by_level(table):
    assert nt.check_addresses(table, table.address) == []
    assert table.address[table.root()] == 1728
    levels = [table.level(n) for n in table.by_address]
    assert levels == sorted(levels)
    assert sorted(table.chroma_address.values()) == list(range(1729, 2041))


def test_address_check_rejects_unsorted_levels(table):
    broken = dict(table.address)
    leaf = table.by_address[0]
    broken[leaf], broken[table.root()] = broken[table.root()], broken[leaf]
    assert nt.check_addresses(table, broken)


# ---------------------------------------------------------------------------
# Bank rule
# ---------------------------------------------------------------------------

def test_bank_rule(table):
    assert nt.check_bank_rule(table, table.address) == []


def test_bank_rule_rejects_shared_bank(table):
    parent = table.root()
    first, second = table.children[parent][QT][:2]
    target_bank = table.address[first] % nt.BANKS
    swap = next(n for n in table.nodes
                if table.level(n) == table.level(second)
                and table.address[n] % nt.BANKS == target_bank and n != first)
    broken = dict(table.address)
    broken[second], broken[swap] = broken[swap], broken[second]

    errors = nt.check_bank_rule(table, broken)
    assert any("QT" in line for line in errors)


# ---------------------------------------------------------------------------
# Boundary and chroma rules
# ---------------------------------------------------------------------------

def test_forced_candidates(table):
    assert nt.check_forced(table) == []


def test_forced_check_rejects_missing_split(table):
    broken = copy.copy(table)
    broken.children = dict(table.children)
    root = table.root()
    broken.children[root] = dict(table.children[root])
    for c in (QT, BTH, BTV):
        broken.children[root][c] = None
    errors = nt.check_forced(broken)
    assert any("corner" in line for line in errors)


def test_classify():
    assert nt.classify(0, 0, 64, 64, 64, 64) == "inside"
    assert nt.classify(0, 0, 64, 64, 64, 48) == "bottom"
    assert nt.classify(0, 0, 64, 64, 56, 64) == "right"
    assert nt.classify(0, 0, 64, 64, 8, 8) == "corner"
    assert nt.classify(8, 0, 8, 8, 8, 64) == "outside"
    assert nt.classify(4, 0, 8, 8, 8, 64) == "right"


def test_alignment(table):
    assert nt.check_alignment(table) == []


def test_alignment_check_rejects_offset_node(table):
    broken = copy.copy(table)
    broken.nodes = table.nodes + [Node(4, 0, 8, 8, 0, 1)]
    assert nt.check_alignment(broken)


def test_flagged_splits_make_luma_only_children(table):
    for node in table.nodes:
        for c in SPLITS:
            group = table.children[node][c]
            if group is None:
                continue
            flagged = table.flagged(node, c)
            assert flagged == (not node.lo and any(min(k.w, k.h) < 8 for k in group))
            assert all(k.lo == (node.lo or flagged) for k in group)


# ---------------------------------------------------------------------------
# Descriptors
# ---------------------------------------------------------------------------

def test_root_descriptor(table):
    root = table.root()
    desc = table.descriptor(root)
    assert field(desc, 0, 8) == 0
    assert field(desc, 8, 3) == 6 and field(desc, 11, 3) == 6
    assert field(desc, 14, 1) == 0 and field(desc, 15, 1) == 1
    assert field(desc, 16, 5) == 0b11111
    assert field(desc, 21, 5) == 0
    assert field(desc, 26, 1) == 0 and field(desc, 27, 11) == 0
    assert field(desc, 38, 4) == 8 and field(desc, 42, 1) == 1
    for c in SPLITS:
        for k, child in enumerate(table.children[root][c]):
            slot = nt.SLOT_BASE[c] + k
            assert field(desc, 43 + 11 * slot, 11) == table.address[child]


def test_eight_by_eight_descriptor(table):
    node = Node(8, 16, 8, 8, 0, 1)
    desc = table.descriptor(node)
    assert field(desc, 0, 4) == 2 and field(desc, 4, 4) == 4
    assert field(desc, 16, 5) == 0b00111
    assert field(desc, 21, 5) == 0b00111
    assert field(desc, 26, 1) == 1
    assert field(desc, 27, 11) == table.chroma_address[(8, 16, 8, 8)]
    for slot in range(8, 16):
        assert field(desc, 43 + 11 * slot, 11) == 0


def test_chroma_word_shared_by_geometry(table):
    with_qt = Node(0, 0, 16, 16, 0, 1)
    without_qt = Node(0, 0, 16, 16, 0, 0)
    assert table.chroma_word(with_qt) == table.chroma_word(without_qt)
    assert table.chroma_word(Node(0, 0, 16, 16, 1, 1)) is None


def test_last_of_level_flags(table):
    lasts = [table.address[n] for n in table.nodes if field(table.descriptor(n), 42, 1)]
    assert lasts == sorted(last for _, last in table.ranges.values())
    assert len(lasts) == nt.LEVELS


def test_candidate_existence():
    assert nt.child_rects(8, 64, EQTH, 0) is not None
    assert nt.child_rects(64, 8, BTH, 1) is None
    assert nt.child_rects(16, 8, EQTV, 1) is not None
    assert nt.child_rects(8, 8, EQTH, 1) is None
    assert nt.child_rects(16, 16, QT, 0) is None
    assert nt.child_rects(4, 4, NS, 1) is None


# ---------------------------------------------------------------------------
# Generated ROM
# ---------------------------------------------------------------------------

def test_rom_is_current(table, root_dir):
    with open(os.path.join(root_dir, "rtl", "node_table.v")) as handle:
        assert handle.read() == nt.verilog_text(table), \
            "rtl/node_table.v is stale: run model/node_table.py --verilog rtl/node_table.v"


def test_rom_text_differs_for_other_map(table):
    broken = copy.copy(table)
    broken.address = dict(table.address)
    first, second = table.by_address[0], table.by_address[1]
    broken.address[first], broken.address[second] = 1, 0
    assert nt.verilog_text(broken) != nt.verilog_text(table)


def test_generator_is_deterministic(table):
    assert nt.verilog_text(nt.NodeTable()) == nt.verilog_text(table)
