# ---------------------------------------------------------------------------
# reference.py
# Bit-exact reference model of the partition decision engine
# ---------------------------------------------------------------------------

from node_table import BTH, BTV, NS, QT, SPLITS, UNIT, NodeTable, classify, log2

COST_BITS = 26
MAX_COST = (1 << COST_BITS) - 1
COPY_WORDS = 384
CHROMA_RECORDS = 2 * COPY_WORDS
TILES = 64
BEATS_PER_UNIT = 3 * TILES
SAMPLE_MASK = (1 << 60) - 1

KIND_EMPTY = 0
KIND_HEADER = 1
KIND_COST = 2
KIND_CHROMA_COST = 3
KIND_CHROMA = 4
KIND_END = 5

REG_ID = 0x0000
REG_PIC_SIZE = 0x0004
REG_SPLIT_RULES = 0x0008
REG_STATUS = 0x000C
REG_RATE_BASE = 0x0100

PIC_SIZE_RESET = 0x0870_0F00
SPLIT_RULES_RESET = 0x0084_6363


class ModelError(Exception):
    pass


def sat(value):
    return min(value, MAX_COST)


# ---------------------------------------------------------------------------
# Registers and configuration
# ---------------------------------------------------------------------------

def rate_address(level, candidate):
    return REG_RATE_BASE + 4 * (6 * level + candidate)


class Config:
    """Snapshot of the configuration that a unit header takes."""

    def __init__(self, pic_size, split_rules, rates):
        self.pic_w = pic_size & 0x1FF8
        self.pic_h = (pic_size >> 16) & 0x1FF8
        self.min_qt_log2 = split_rules & 0x7
        self.max_bt_log2 = (split_rules >> 4) & 0x7
        self.min_bt_log2 = (split_rules >> 8) & 0x7
        self.max_eqt_log2 = (split_rules >> 12) & 0x7
        self.min_eqt_log2 = (split_rules >> 16) & 0x7
        self.max_depth = (split_rules >> 20) & 0xF
        self.rates = [list(row) for row in rates]


class Registers:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.pic_size = PIC_SIZE_RESET
        self.split_rules = SPLIT_RULES_RESET
        self.rates = [[0] * 6 for _ in range(9)]

    def write(self, address, data):
        address &= 0xFFFC
        if address == REG_PIC_SIZE:
            self.pic_size = data & 0x1FF8_1FF8
        elif address == REG_SPLIT_RULES:
            self.split_rules = data & 0x00F7_7777
        elif REG_RATE_BASE <= address < rate_address(9, 0):
            index = (address - REG_RATE_BASE) // 4
            self.rates[index // 6][index % 6] = data & 0xFFF

    def read(self, address, status=0):
        address &= 0xFFFC
        if address == REG_ID:
            return 0x5350_2100 | (self.lanes & 0xFF)
        if address == REG_PIC_SIZE:
            return self.pic_size
        if address == REG_SPLIT_RULES:
            return self.split_rules
        if address == REG_STATUS:
            return status
        if REG_RATE_BASE <= address < rate_address(9, 0):
            index = (address - REG_RATE_BASE) // 4
            return self.rates[index // 6][index % 6]
        return 0

    def config(self):
        return Config(self.pic_size, self.split_rules, self.rates)


# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------

def remaining(config, ctu_x, ctu_y):
    rem_w = min(config.pic_w - UNIT * ctu_x, UNIT)
    rem_h = min(config.pic_h - UNIT * ctu_y, UNIT)
    if rem_w < 8 or rem_h < 8:
        raise ModelError("unit (%d, %d) does not overlap a %dx%d picture"
                         % (ctu_x, ctu_y, config.pic_w, config.pic_h))
    return rem_w, rem_h


def place_of(node, rem_w, rem_h):
    return classify(node.x, node.y, node.w, node.h, rem_w, rem_h)


def legal_mask(table, node, config, place):
    """Six legal bits (NS..EQTV) of a node that is not outside."""
    log_w, log_h = log2(node.w), log2(node.h)
    log_max = max(log_w, log_h)
    depth = 8 - table.level(node)
    may_split = depth < config.max_depth

    legal = [False] * 6
    legal[NS] = True
    legal[QT] = log_w >= config.min_qt_log2
    legal[BTH] = log_max <= config.max_bt_log2 and log_h >= config.min_bt_log2
    legal[BTV] = log_max <= config.max_bt_log2 and log_w >= config.min_bt_log2
    legal[4] = log_max <= config.max_eqt_log2 and log_h >= config.min_eqt_log2
    legal[5] = log_max <= config.max_eqt_log2 and log_w >= config.min_eqt_log2
    for c in SPLITS:
        legal[c] = legal[c] and may_split and table.exists(node, c)

    if place != "inside":
        legal[NS] = False
        if place == "bottom":
            forced = [BTH]
        elif place == "right":
            forced = [BTV]
        elif table.exists(node, QT):
            forced = [QT]
        else:
            forced = [BTH, BTV]
        for c in forced:
            if table.exists(node, c):
                legal[c] = True
    return legal


# ---------------------------------------------------------------------------
# Decision
# ---------------------------------------------------------------------------

def rate_table(config, lam):
    return [[(lam * config.rates[level][c]) >> 4 for c in range(6)] for level in range(9)]


def decide_node(table, banks, node, legal, weighted, rem_w, rem_h):
    """Return the decided 32-bit word of one node."""
    level = table.level(node)

    def word(address):
        value = banks[address]
        if value is None:
            raise ModelError("word %d read before it was written" % address)
        return value & MAX_COST

    costs = [MAX_COST] * 6
    if legal[NS]:
        costs[NS] = sat(word(table.address[node]) + weighted[level][NS])
    for c in SPLITS:
        if not legal[c]:
            continue
        total = 0
        for child in table.children[node][c]:
            if place_of(child, rem_w, rem_h) != "outside":
                total += word(table.address[child])
        if table.flagged(node, c):
            total += word(table.chroma_word(node))
        costs[c] = sat(total + weighted[level][c])

    best = None
    for c in range(6):
        key = (0 if legal[c] else 1) << COST_BITS | costs[c]
        if best is None or key < best[0]:
            best = (key, c)
    if best[0] >> COST_BITS:
        raise ModelError("%s has no legal candidate" % (node,))

    winner = best[1]
    flag = 1 if table.flagged(node, winner) else 0
    return costs[winner] | winner << 26 | flag << 29


def decide_unit(table, banks, config, ctu_x, ctu_y, lam):
    """Decide every node that is not outside, lowest level first, in place."""
    rem_w, rem_h = remaining(config, ctu_x, ctu_y)
    weighted = rate_table(config, lam)
    for node in table.by_address:
        place = place_of(node, rem_w, rem_h)
        if place == "outside":
            continue
        legal = legal_mask(table, node, config, place)
        banks[table.address[node]] = decide_node(table, banks, node, legal, weighted, rem_w, rem_h)
    return rem_w, rem_h


# ---------------------------------------------------------------------------
# Tree and chroma output
# ---------------------------------------------------------------------------

def tree_nodes(table, banks, rem_w, rem_h):
    """Nodes of the final tree in depth-first pre-order with their words."""
    order = []
    pending = [table.root()]
    while pending:
        node = pending.pop()
        word = banks[table.address[node]]
        order.append((node, word))
        code = (word >> 26) & 0x7
        if code != NS:
            children = [k for k in table.children[node][code]
                        if place_of(k, rem_w, rem_h) != "outside"]
            pending.extend(reversed(children))
    return order


def tree_word(node, word, ctu_x, ctu_y, first, last):
    value = word & MAX_COST
    value |= (ctu_y & 0xFF) << 26 | (ctu_x & 0xFF) << 34
    value |= log2(node.h) << 43 | log2(node.w) << 46
    value |= (node.y // 4) << 49 | (node.x // 4) << 53
    value |= node.lo << 57
    value |= ((word >> 29) & 1) << 58 | ((word >> 26) & 0x7) << 59
    value |= int(last) << 62 | int(first) << 63
    return value


def copy_select(nodes):
    """Per tile: 1 where the tile lies in a node whose chosen split is flagged."""
    select = [0] * TILES
    for node, word in nodes:
        if not (word >> 29) & 1:
            continue
        for ty in range(node.y // 8, (node.y + node.h) // 8):
            for tx in range(node.x // 8, (node.x + node.w) // 8):
                select[ty * 8 + tx] = 1
    return select


def chroma_beats(store, select):
    beats = []
    for b in range(BEATS_PER_UNIT):
        tile = b // 3
        copy = 0 if select[tile] else 1
        index = copy * COPY_WORDS + 6 * tile + 2 * (b % 3)
        low, high = store[index], store[index + 1]
        if low is None or high is None:
            raise ModelError("chroma word %d was never written" % index)
        value = (low & SAMPLE_MASK) | (high & SAMPLE_MASK) << 64
        value |= select[tile] << 61
        value |= int(b == BEATS_PER_UNIT - 1) << 62 | int(b == 0) << 63
        beats.append(value)
    return beats


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def header_record(ctu_x, ctu_y, lam):
    return KIND_HEADER << 60 | (ctu_x & 0xFF) << 40 | (ctu_y & 0xFF) << 32 | (lam & 0xFFFF)


def cost_record(address, cost, kind=KIND_COST):
    return kind << 60 | (address & 0x7FF) << 48 | (cost & MAX_COST)


def chroma_record(samples):
    return KIND_CHROMA << 60 | (samples & SAMPLE_MASK)


def end_record():
    return KIND_END << 60


def pack_beats(records):
    """Four records a beat, slot 0 in the low bits, the last beat padded."""
    beats = []
    for i in range(0, len(records), 4):
        beat = 0
        for slot, record in enumerate(records[i:i + 4]):
            beat |= record << (64 * slot)
        beats.append(beat)
    return beats


def unpack_beat(beat):
    return [(beat >> (64 * slot)) & ((1 << 64) - 1) for slot in range(4)]


def unit_records(table, config, ctu_x, ctu_y, lam, costs, chroma_costs, chroma):
    """Records of one complete unit as the source sends them.

    costs maps node addresses and chroma_costs maps chroma-cost word
    addresses to 26-bit values. Only words of nodes and ancestor
    geometries that are not outside are sent, in ascending address order.
    """
    rem_w, rem_h = remaining(config, ctu_x, ctu_y)
    records = [header_record(ctu_x, ctu_y, lam)]
    for node in table.by_address:
        if place_of(node, rem_w, rem_h) != "outside":
            records.append(cost_record(table.address[node], costs[table.address[node]]))
    for geometry in table.ancestors:
        if classify(*geometry, rem_w, rem_h) != "outside":
            address = table.chroma_address[geometry]
            records.append(cost_record(address, chroma_costs[address], KIND_CHROMA_COST))
    if len(chroma) != CHROMA_RECORDS:
        raise ModelError("a unit needs %d chroma records" % CHROMA_RECORDS)
    records.extend(chroma_record(samples) for samples in chroma)
    records.append(end_record())
    return records


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class UnitResult:
    def __init__(self, ctu_x, ctu_y, lam, tree, chroma, nodes):
        self.ctu_x = ctu_x
        self.ctu_y = ctu_y
        self.lam = lam
        self.tree = tree
        self.chroma = chroma
        self.nodes = nodes


class Engine:
    """Record stream in, tree words and chroma beats out, unit by unit.

    Register writes are keyed by the index of the unit header that must
    see them first. Banks and the chroma store keep their contents between
    units, as the memories do.
    """

    def __init__(self, table=None, lanes=4):
        self.table = table or NodeTable()
        self.registers = Registers(lanes)
        self.banks = [None] * 2048
        self.store = [None] * CHROMA_RECORDS
        self.format_errors = 0
        self.units_done = 0
        self.results = []
        self.discarding = False
        self.unit_open = False
        self.cost_phase = False
        self.header = None
        self.config = None
        self.chroma_count = 0

    def status(self):
        return (self.units_done & 0xFF_FFFF) | min(self.format_errors, 255) << 24

    def format_error(self):
        self.format_errors += 1

    # A write to STATUS clears the format-error count alone, whatever its data
    def write(self, address, data):
        if (address & 0xFFFC) == REG_STATUS:
            self.format_errors = 0
        else:
            self.registers.write(address, data)

    def run(self, beats, writes=()):
        pending = {}
        for unit, address, data in writes:
            pending.setdefault(unit, []).append((address, data))
        headers = 0
        for beat in beats:
            for record in unpack_beat(beat):
                kind = record >> 60
                if kind == KIND_HEADER and not self.unit_open:
                    for address, data in pending.pop(headers, []):
                        self.write(address, data)
                    headers += 1
                self.record(record)
        return self.results

    def record(self, record):
        kind = record >> 60
        if kind == KIND_EMPTY:
            return
        if kind > KIND_END:
            self.format_error()
            return
        if kind == KIND_HEADER:
            if self.unit_open:
                self.format_error()
                return
            self.unit_open = True
            self.discarding = False
            self.cost_phase = True
            self.chroma_count = 0
            self.config = self.registers.config()
            self.header = ((record >> 40) & 0xFF, (record >> 32) & 0xFF, record & 0xFFFF)
            return
        # A run of records with no open unit counts once, up to the next header.
        if not self.unit_open:
            if not self.discarding:
                self.format_error()
            self.discarding = True
            return
        if kind in (KIND_COST, KIND_CHROMA_COST):
            if not self.cost_phase:
                self.format_error()
                return
            self.banks[(record >> 48) & 0x7FF] = record & MAX_COST
            return
        self.cost_phase = False
        if kind == KIND_CHROMA:
            if self.chroma_count >= CHROMA_RECORDS:
                self.format_error()
                return
            self.store[self.chroma_count] = record & SAMPLE_MASK
            self.chroma_count += 1
            return
        self.finish_unit()

    def finish_unit(self):
        ctu_x, ctu_y, lam = self.header
        rem_w, rem_h = decide_unit(self.table, self.banks, self.config, ctu_x, ctu_y, lam)
        nodes = tree_nodes(self.table, self.banks, rem_w, rem_h)
        tree = [tree_word(node, word, ctu_x, ctu_y, i == 0, i == len(nodes) - 1)
                for i, (node, word) in enumerate(nodes)]
        chroma = chroma_beats(self.store, copy_select(nodes))
        self.results.append(UnitResult(ctu_x, ctu_y, lam, tree, chroma, nodes))
        self.units_done += 1
        self.unit_open = False

