# ---------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ---------------------------------------------------------------------------

import random

import pytest

import make_cases
import reference as ref
from node_table import BTH, BTV, EQTH, EQTV, NS, QT, SPLITS, Node
from reference import MAX_COST, Engine, ModelError


def tree_fields(word):
    return {
        "first": word >> 63 & 1, "last": word >> 62 & 1, "code": word >> 59 & 7,
        "flag": word >> 58 & 1, "lo": word >> 57 & 1, "x": (word >> 53 & 15) * 4,
        "y": (word >> 49 & 15) * 4, "w": 1 << (word >> 46 & 7), "h": 1 << (word >> 43 & 7),
        "zero": word >> 42 & 1, "ctu_x": word >> 34 & 255, "ctu_y": word >> 26 & 255,
        "cost": word & MAX_COST,
    }


def config(picture=(3840, 2160), rates=None, **rules):
    return make_cases.config_of(make_cases.settings(picture, make_cases.split_rules(**rules),
                                                    rates))


def empty_banks():
    return [None] * 2048


def decide(table, banks, node, cfg, rem=(64, 64), lam=0):
    place = ref.place_of(node, *rem)
    legal = ref.legal_mask(table, node, cfg, place)
    word = ref.decide_node(table, banks, node, legal, ref.rate_table(cfg, lam), *rem)
    return word & MAX_COST, word >> 26 & 7, word >> 29 & 1, legal


def set_cost(table, banks, node, cost):
    banks[table.address[node]] = cost


# ---------------------------------------------------------------------------
# A small unit worked by hand
# ---------------------------------------------------------------------------
#
# An 8x8 picture with binary and extended splits switched off leaves the
# QT chain 64 > 32 > 16 > 8 at (0,0). Only the 8x8 has a choice: NS at its
# own cost plus 3, or QT at 100+110+120+130 plus chroma 50 plus 7 = 517.

def hand_records(table, own_cost):
    rates = [[0] * 6 for _ in range(9)]
    rates[2][NS] = 3
    rates[2][QT] = 7
    values = make_cases.settings((8, 8), make_cases.split_rules(max_bt=0, max_eqt=0), rates)
    cfg = make_cases.config_of(values)

    costs = {table.address[n]: 1 << 20 for n in table.nodes}
    costs[table.address[Node(0, 0, 8, 8, 0, 1)]] = own_cost
    for cost, (x, y) in zip((100, 110, 120, 130), ((0, 0), (4, 0), (0, 4), (4, 4))):
        costs[table.address[Node(x, y, 4, 4, 1, 1)]] = cost
    chroma_costs = {a: 50 for a in table.chroma_address.values()}
    chroma = list(range(ref.CHROMA_RECORDS))

    records = ref.unit_records(table, cfg, 0, 0, 16, costs, chroma_costs, chroma)
    writes = [(0, address, data) for address, data in sorted(values.items())]
    return records, writes


def hand_unit(table, own_cost):
    records, writes = hand_records(table, own_cost)
    engine = Engine(table)
    return engine.run(ref.pack_beats(records), writes)[0], engine


def test_hand_unit_keeps_eight_by_eight(table):
    result, engine = hand_unit(table, 500)
    words = [tree_fields(w) for w in result.tree]
    assert [(f["w"], f["code"], f["cost"]) for f in words] == [
        (64, QT, 503), (32, QT, 503), (16, QT, 503), (8, NS, 503)]
    assert [f["first"] for f in words] == [1, 0, 0, 0]
    assert [f["last"] for f in words] == [0, 0, 0, 1]
    assert all(f["flag"] == 0 and f["lo"] == 0 and f["zero"] == 0 for f in words)
    assert all(b >> 61 & 1 == 0 for b in result.chroma)
    assert engine.status() == 1


def test_hand_unit_takes_flagged_quad(table):
    result, _ = hand_unit(table, 600)
    words = [tree_fields(w) for w in result.tree]
    assert [(f["x"], f["y"], f["w"], f["h"], f["code"], f["flag"], f["lo"], f["cost"])
            for f in words] == [
        (0, 0, 64, 64, QT, 0, 0, 517),
        (0, 0, 32, 32, QT, 0, 0, 517),
        (0, 0, 16, 16, QT, 0, 0, 517),
        (0, 0, 8, 8, QT, 1, 0, 517),
        (0, 0, 4, 4, NS, 0, 1, 100),
        (4, 0, 4, 4, NS, 0, 1, 110),
        (0, 4, 4, 4, NS, 0, 1, 120),
        (4, 4, 4, 4, NS, 0, 1, 130),
    ]

    beats = result.chroma
    assert len(beats) == 192
    assert beats[0] == 0 | 1 << 64 | 1 << 61 | 1 << 63
    assert beats[2] == 4 | 5 << 64 | 1 << 61
    assert beats[3] == 384 + 6 | (384 + 7) << 64
    assert beats[191] == 766 | 767 << 64 | 1 << 62


# ---------------------------------------------------------------------------
# Decision rules
# ---------------------------------------------------------------------------

def test_saturated_legal_beats_masked(table):
    # A crossing 16x16 has NS masked at own cost 0; its forced QT saturates.
    cfg = config((8, 8), max_bt=0, max_eqt=0)
    banks = empty_banks()
    node = Node(0, 0, 16, 16, 0, 1)
    set_cost(table, banks, node, 0)
    set_cost(table, banks, Node(0, 0, 8, 8, 0, 1), MAX_COST)
    cost, code, _, legal = decide(table, banks, node, cfg, rem=(8, 8), lam=0xFFFF)
    assert legal == [False, True, False, False, False, False]
    assert (cost, code) == (MAX_COST, QT)


def test_ties_go_to_lower_index(table):
    cfg = config()
    node = Node(16, 16, 16, 16, 0, 1)
    banks = empty_banks()
    set_cost(table, banks, node, 400)
    for c in SPLITS:
        children = table.children[node][c]
        for child in children:
            set_cost(table, banks, child, 400 // len(children))
    banks[table.chroma_word(node)] = 0

    assert decide(table, banks, node, cfg)[:2] == (400, NS)
    set_cost(table, banks, node, 401)
    assert decide(table, banks, node, cfg)[:2] == (400, QT)
    set_cost(table, banks, table.children[node][QT][3], 101)
    assert decide(table, banks, node, cfg)[:2] == (400, BTH)
    set_cost(table, banks, table.children[node][BTH][1], 201)
    assert decide(table, banks, node, cfg)[:2] == (400, BTV)
    set_cost(table, banks, table.children[node][BTV][0], 201)
    assert decide(table, banks, node, cfg)[:2] == (400, EQTH)
    set_cost(table, banks, table.children[node][EQTH][2], 101)
    assert decide(table, banks, node, cfg)[:2] == (400, EQTV)


def test_flagged_split_adds_chroma_cost(table):
    rates = [[0] * 6 for _ in range(9)]
    rates[2][QT] = 5
    cfg = config(rates=rates)
    node = Node(8, 0, 8, 8, 0, 1)
    banks = empty_banks()
    set_cost(table, banks, node, 10000)
    for child in table.children[node][QT]:
        set_cost(table, banks, child, 100)
    for c in (BTH, BTV):
        for child in table.children[node][c]:
            set_cost(table, banks, child, 5000)
    banks[table.chroma_word(node)] = 30
    cost, code, flag, _ = decide(table, banks, node, cfg, lam=32)
    assert (cost, code, flag) == (400 + 30 + (32 * 5 >> 4), QT, 1)


def test_unflagged_split_has_no_chroma_cost(table):
    cfg = config()
    node = Node(0, 0, 32, 16, 0, 1)
    banks = empty_banks()
    set_cost(table, banks, node, 10000)
    for c in SPLITS:
        for child in table.children[node][c] or []:
            set_cost(table, banks, child, 3000)
    for child in table.children[node][BTV]:
        set_cost(table, banks, child, 1000)
    banks[table.chroma_word(node)] = 5
    assert not table.flagged(node, BTV)
    assert decide(table, banks, node, cfg)[1:3] == (BTV, 0)
    assert decide(table, banks, node, cfg)[0] == 2000


def test_outside_children_count_zero(table):
    # 8 wide picture: the right half of a 16x16 BTV is outside and never read.
    rates = [[0] * 6 for _ in range(9)]
    rates[4][BTV] = 16
    cfg = config((8, 64), rates)
    node = Node(0, 0, 16, 16, 0, 1)
    banks = empty_banks()
    for c in SPLITS:
        for child in table.children[node][c]:
            if ref.place_of(child, 8, 64) != "outside":
                set_cost(table, banks, child, 5000)
    banks[table.chroma_word(node)] = 0
    left, right = table.children[node][BTV]
    set_cost(table, banks, left, 700)
    assert ref.place_of(right, 8, 64) == "outside"
    assert banks[table.address[right]] is None
    cost, code, _, legal = decide(table, banks, node, cfg, rem=(8, 64), lam=16)
    assert (cost, code) == (700 + 16, BTV)
    assert legal[NS] is False


def test_crossing_node_forced_split(table):
    cfg = config(min_qt=7, max_bt=0, max_eqt=0, max_depth=0)
    node = Node(0, 32, 32, 32, 0, 0)
    assert ref.legal_mask(table, node, cfg, "inside") == [True] + [False] * 5
    assert ref.legal_mask(table, node, cfg, "bottom") == [False, False, True, False, False, False]
    assert ref.legal_mask(table, node, cfg, "right") == [False, False, False, True, False, False]
    assert ref.legal_mask(table, node, cfg, "corner") == [False, False, True, True, False, False]
    with_qt = Node(0, 32, 32, 32, 0, 1)
    assert ref.legal_mask(table, with_qt, cfg, "corner") == [False, True] + [False] * 4

    banks = empty_banks()
    set_cost(table, banks, node, 0)
    top, bottom = table.children[node][BTH]
    set_cost(table, banks, top, 900)
    assert decide(table, banks, node, cfg, rem=(64, 48))[:2] == (900, BTH)


def test_normal_rules(table):
    cfg = config(min_qt=4, max_bt=5, min_bt=3, max_eqt=5, min_eqt=5, max_depth=6)
    assert ref.legal_mask(table, Node(0, 0, 64, 64, 0, 1), cfg, "inside") == \
        [True, True, False, False, False, False]
    assert ref.legal_mask(table, Node(0, 0, 32, 32, 0, 1), cfg, "inside") == \
        [True, True, True, True, True, True]
    assert ref.legal_mask(table, Node(0, 0, 32, 16, 0, 1), cfg, "inside") == \
        [True, False, True, True, False, True]
    assert ref.legal_mask(table, Node(0, 0, 16, 16, 0, 1), cfg, "inside") == \
        [True, True, True, True, False, False]
    # area 128 is depth 5, the last that may split under max_depth 6
    assert ref.legal_mask(table, Node(0, 0, 16, 8, 0, 1), cfg, "inside") == \
        [True, False, True, True, False, False]
    assert ref.legal_mask(table, Node(0, 0, 8, 8, 0, 1), cfg, "inside") == [True] + [False] * 5


def test_unwritten_word_is_an_error(table):
    cfg = config()
    banks = empty_banks()
    with pytest.raises(ModelError):
        decide(table, banks, Node(0, 0, 8, 8, 0, 1), cfg)


# ---------------------------------------------------------------------------
# Tree structure
# ---------------------------------------------------------------------------

def test_no_quad_below_binary_or_extended(table):
    assert not any(table.exists(n, QT) for n in table.nodes if not n.qa)
    rng = random.Random(7)
    values = make_cases.settings(rates=make_cases.random_rates(rng, 0, 15))
    for _ in range(4):
        unit = make_cases.mixed_unit(table, rng, values, 3, 3, 300, "test")
        banks = make_cases.decided_banks(table, unit)
        chosen = {n: banks[table.address[n]] >> 26 & 7 for n in table.nodes}
        pending = [(table.root(), True)]
        while pending:
            node, quad_path = pending.pop()
            code = chosen[node]
            assert quad_path or code != QT
            for child in table.children[node][code] if code != NS else []:
                pending.append((child, quad_path and code == QT))


def test_tree_is_preorder(table):
    rng = random.Random(11)
    unit = make_cases.mixed_unit(table, rng, make_cases.settings(), 5, 5, 100, "test")
    banks = make_cases.decided_banks(table, unit)
    nodes = ref.tree_nodes(table, banks, 64, 64)
    assert nodes[0][0] == table.root()
    covered = 0
    for index, (node, word) in enumerate(nodes):
        if word >> 26 & 7 == NS:
            covered += node.w * node.h
        else:
            assert nodes[index + 1][0] == table.children[node][word >> 26 & 7][0]
    assert covered == 64 * 64


# ---------------------------------------------------------------------------
# Chroma
# ---------------------------------------------------------------------------

def test_copy_select_per_tile():
    flagged = 1 << 29 | EQTV << 26
    plain = BTH << 26
    nodes = [(Node(16, 16, 16, 16, 0, 0), flagged), (Node(0, 0, 32, 16, 0, 1), plain),
             (Node(56, 0, 8, 64, 0, 1), flagged)]
    select = ref.copy_select(nodes)
    ancestor = {18, 19, 26, 27} | {8 * ty + 7 for ty in range(8)}
    assert [t for t in range(64) if select[t]] == sorted(ancestor)


def test_chroma_beats_pick_copy_words():
    store = [0x1000 + i for i in range(ref.CHROMA_RECORDS)]
    select = [0] * 64
    select[5] = 1
    beats = ref.chroma_beats(store, select)
    tile5 = beats[15:18]
    assert [b & ref.SAMPLE_MASK for b in tile5] == [0x1000 + 30, 0x1000 + 32, 0x1000 + 34]
    assert [b >> 64 & ref.SAMPLE_MASK for b in tile5] == [0x1000 + 31, 0x1000 + 33, 0x1000 + 35]
    assert all(b >> 61 & 1 for b in tile5)
    assert beats[18] & ref.SAMPLE_MASK == 0x1000 + 384 + 36
    assert not beats[18] >> 61 & 1
    assert all(b >> 60 & 1 == 0 and b >> 124 == 0 for b in beats)


# ---------------------------------------------------------------------------
# Records and registers
# ---------------------------------------------------------------------------

def test_record_packing():
    assert ref.header_record(59, 33, 0x1234) == 1 << 60 | 59 << 40 | 33 << 32 | 0x1234
    assert ref.cost_record(1728, MAX_COST) == 2 << 60 | 1728 << 48 | MAX_COST
    assert ref.cost_record(2040, 7, ref.KIND_CHROMA_COST) == 3 << 60 | 2040 << 48 | 7
    beats = ref.pack_beats([1, 2, 3, 4, 5])
    assert beats == [1 | 2 << 64 | 3 << 128 | 4 << 192, 5]


def test_register_defaults():
    registers = ref.Registers(lanes=4)
    cfg = registers.config()
    assert (cfg.pic_w, cfg.pic_h) == (3840, 2160)
    assert (cfg.min_qt_log2, cfg.max_bt_log2, cfg.min_bt_log2) == (3, 6, 3)
    assert (cfg.max_eqt_log2, cfg.min_eqt_log2, cfg.max_depth) == (6, 4, 8)
    assert registers.read(0) == 0x5350_2104
    registers.write(0x0004, 0xFFFF_FFFF)
    assert registers.read(0x0004) == 0x1FF8_1FF8
    registers.write(0x01D4, 0xABC)
    assert registers.config().rates[8][5] == 0xABC
    assert registers.read(0x0200) == 0


def test_format_errors(table):
    engine = Engine(table)
    engine.run([ref.cost_record(0, 1) | 7 << 124 | ref.end_record() << 128])
    assert engine.format_errors == 2
    assert engine.results == []


def test_status_write_clears_errors_alone(table):
    records, writes = hand_records(table, 500)
    reserved = [(ref.KIND_END + 1 + k) << 60 for k in range(10)]
    engine = Engine(table)
    engine.run(ref.pack_beats(reserved * 30))
    assert engine.status() == 255 << 24
    engine.write(ref.REG_STATUS, 0xFFFF_FFFF)
    assert engine.status() == 0

    # A clear keyed to the header drops the errors ahead of it, and the
    # unit then completes under its own settings.
    cleared = writes + [(0, ref.REG_STATUS | 2, 0)]
    engine.run(ref.pack_beats(reserved[:3] + records + reserved[:2]), cleared)
    assert engine.status() == 2 << 24 | 1
    assert tree_fields(engine.results[0].tree[-1])["cost"] == 503
    plain = Engine(table)
    plain.run(ref.pack_beats(records), writes)
    assert engine.registers.read(ref.REG_PIC_SIZE) == plain.registers.read(ref.REG_PIC_SIZE)


def test_headerless_run_counts_once(table):
    records, writes = hand_records(table, 500)
    tail = records[1:]
    engine = Engine(table)
    engine.run(ref.pack_beats(tail + tail + records), writes)
    assert engine.format_errors == 1
    assert len(engine.results) == 1


def test_cost_record_after_cost_phase_is_dropped(table):
    records, writes = hand_records(table, 500)
    late = ref.cost_record(table.address[Node(0, 0, 8, 8, 0, 1)], 1)
    records.insert(len(records) - 1, late)
    engine = Engine(table)
    engine.run(ref.pack_beats(records), writes)
    assert engine.format_errors == 1
    assert tree_fields(engine.results[0].tree[-1])["cost"] == 503


def test_writes_wait_for_their_unit(table):
    records, writes = hand_records(table, 600)
    late = [(1, address, data) for _, address, data in writes]
    engine = Engine(table)
    beats = ref.pack_beats(records)
    with pytest.raises(ModelError):
        engine.run(beats, late)


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

def test_cases_are_current(root_dir, tmp_path):
    assert make_cases.main(["--out", str(tmp_path)]) == 0
    for name, _, _ in make_cases.CASES:
        for file_name in ("beats.hex", "units.hex", "tree.hex", "chroma.hex", "regs.hex",
                          "info.hex"):
            fresh = (tmp_path / name / file_name).read_text()
            with open("%s/tests/cases/%s/%s" % (root_dir, name, file_name)) as handle:
                assert handle.read() == fresh, "tests/cases/%s/%s is stale" % (name, file_name)


def test_shape_checks_reject_a_shallow_tree(table):
    units = make_cases.case_shapes(table, random.Random(401))
    _, _, _, results = make_cases.assemble(table, units)
    assert make_cases.check_shapes(table, units, results) == []
    results[4].tree = results[4].tree[:-1]
    results[0].nodes = [(n, w) for n, w in results[0].nodes if n.qa or n.w != 32]
    errors = make_cases.check_shapes(table, units, results)
    assert any("R8" in line for line in errors)
    assert any("R1" in line for line in errors)


def test_register_checks_reject_unchanged_settings(table):
    rng = random.Random(3)
    values = make_cases.settings()
    units = [make_cases.mixed_unit(table, rng, values, 4, 4, 700, "test") for _ in range(2)]
    assert make_cases.check_regs(table, units, None)


def test_edge_checks_reject_an_unchanged_chroma_cost(table):
    units = make_cases.case_edges(table, random.Random(307))
    _, _, _, results = make_cases.assemble(table, units)
    assert make_cases.check_edges(table, units, results) == []
    units[-2].chroma_costs.update(units[-1].chroma_costs)
    errors = make_cases.check_edges(table, units, results)
    assert any("stale read" in line for line in errors)


def test_stale_word_checks_reject_an_unchanged_word(table):
    first, second = make_cases.stale_word_units(table, random.Random(5))
    assert make_cases.check_stale_words(table, [first, second]) == []
    address = table.chroma_address[(0, 0, 8, 8)]
    first.chroma_costs[address] = second.chroma_costs[address]
    errors = make_cases.check_stale_words(table, [first, second])
    assert any("1 words" in line for line in errors)
