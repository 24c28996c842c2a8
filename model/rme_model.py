# Agama-RME reference model
import bisect
import sys
from collections import namedtuple

FIELDS = 4
RULES = 240
KEY_LIMIT = 1 << 16
BOUNDARIES = 255
INTERVALS = 256
NODE_WORDS = 21
LEAF_WORDS = 64
BITMAP_BITS = 120
ACTION_BITS = 27
ENTRY_MISS = 254
ENTRY_FALLBACK = 255
ENTRIES = 256

MEM_NODE = 0
MEM_LEAF = 1
MEM_BITMAP_LOW = 2
MEM_BITMAP_HIGH = 3
MEM_ACTION = 4

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

KIND_LOOKUP_CORRECTED = 1
KIND_LOOKUP_UNCORRECTABLE = 2
KIND_ORDER = 3
KIND_SCRUB_CORRECTED = 4
KIND_SCRUB_UNCORRECTABLE = 5
UNIT_ACTION = 4

LEVEL_FIRST_WORD = (0, 1, 5)


# extended Hamming codes

Decoded = namedtuple("Decoded", "codeword data status")


class ExtendedHamming:
    def __init__(self, data_bits, check_bits, stored_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.length = data_bits + check_bits
        self.code_bits = self.length + 1
        self.stored_bits = stored_bits
        self.parity_bit = self.length
        self.data_mask = (1 << data_bits) - 1
        self.code_mask = (1 << self.code_bits) - 1

        data_positions = [p for p in range(1, self.length + 1) if p & (p - 1)]
        if len(data_positions) != data_bits:
            raise ValueError("check bits do not fit the data width")
        self.check_masks = []
        for j in range(check_bits):
            mask = 0
            for bit, position in enumerate(data_positions):
                if position >> j & 1:
                    mask |= 1 << bit
            self.check_masks.append(mask)

        self.bit_of_position = {}
        for bit, position in enumerate(data_positions):
            self.bit_of_position[position] = bit
        for j in range(check_bits):
            self.bit_of_position[1 << j] = data_bits + j

    def checks(self, data):
        value = 0
        for j, mask in enumerate(self.check_masks):
            value |= ((data & mask).bit_count() & 1) << j
        return value

    def encode(self, data):
        if data < 0 or data >> self.data_bits:
            raise ValueError("data wider than the code")
        word = data | self.checks(data) << self.data_bits
        return word | (word.bit_count() & 1) << self.parity_bit

    def decode(self, stored):
        # bits above the code (node words 63:55) read as zero
        word = stored & self.code_mask
        data = word & self.data_mask
        stored_checks = word >> self.data_bits & ((1 << self.check_bits) - 1)
        syndrome = self.checks(data) ^ stored_checks
        mismatch = word.bit_count() & 1

        if mismatch == 0:
            if syndrome == 0:
                return Decoded(word, data, CLEAN)
            return Decoded(word, data, UNCORRECTABLE)
        if syndrome == 0:
            bit = self.parity_bit
        elif syndrome > self.length:
            return Decoded(word, data, UNCORRECTABLE)
        else:
            bit = self.bit_of_position[syndrome]
        word ^= 1 << bit
        return Decoded(word, word & self.data_mask, CORRECTED)


NODE_CODE = ExtendedHamming(48, 6, 64)
BITMAP_CODE = ExtendedHamming(120, 7, 128)
ACTION_CODE = ExtendedHamming(27, 6, 34)


def node_data(b0, b1, b2):
    return b0 | b1 << 16 | b2 << 32


def node_boundaries(data):
    return [data >> 16 * j & 0xFFFF for j in range(3)]


# rule set to tables

def check_rules(rules, rule_limit=RULES):
    if len(rules) > rule_limit:
        raise ValueError("%d rules, at most %d" % (len(rules), rule_limit))
    for number, rule in enumerate(rules):
        if len(rule) != FIELDS:
            raise ValueError("rule %d has %d ranges" % (number, len(rule)))
        for lo, hi in rule:
            if not 0 <= lo <= hi < KEY_LIMIT:
                raise ValueError("rule %d has range %d to %d" % (number, lo, hi))


def field_boundaries(rules, field):
    # A boundary at 0 would only split off an empty interval 0 and use up one
    # of the 255, so we leave it out.
    values = set()
    for rule in rules:
        lo, hi = rule[field]
        if lo > 0:
            values.add(lo)
        if hi + 1 < KEY_LIMIT:
            values.add(hi + 1)
    ordered = sorted(values)
    if len(ordered) > BOUNDARIES:
        raise ValueError("field %d needs %d boundaries, at most %d"
                         % (field, len(ordered), BOUNDARIES))
    padding = ordered[-1] if ordered else 0
    return ordered + [padding] * (BOUNDARIES - len(ordered))


def tree_layout(boundaries):
    """Node words 0 to 20 and leaf words 0 to 63 as boundary triples."""
    if len(boundaries) != BOUNDARIES:
        raise ValueError("a tree holds exactly %d boundaries" % BOUNDARIES)
    nodes = [tuple(boundaries[64 * j + 63] for j in range(3))]
    for a in range(4):
        nodes.append(tuple(boundaries[64 * a + 16 * j + 15] for j in range(3)))
    for a in range(4):
        for b in range(4):
            nodes.append(tuple(boundaries[64 * a + 16 * b + 4 * j + 3] for j in range(3)))
    leaves = []
    for a in range(4):
        for b in range(4):
            for c in range(4):
                leaves.append(tuple(boundaries[64 * a + 16 * b + 4 * c + j] for j in range(3)))
    return nodes, leaves


def interval_bounds(boundaries, interval):
    low = boundaries[interval - 1] if interval > 0 else 0
    high = boundaries[interval] if interval < BOUNDARIES else KEY_LIMIT
    return low, high


def interval_bitmaps(rules, field, boundaries):
    """Bitmap of the rules covering each interval, empty for empty intervals."""
    starts = [0] * (INTERVALS + 1)
    stops = [0] * (INTERVALS + 1)
    for number, rule in enumerate(rules):
        lo, hi = rule[field]
        starts[bisect.bisect_right(boundaries, lo)] |= 1 << number
        stops[bisect.bisect_right(boundaries, hi) + 1] |= 1 << number

    bitmaps = []
    running = 0
    for interval in range(INTERVALS):
        running = (running | starts[interval]) & ~stops[interval]
        low, high = interval_bounds(boundaries, interval)
        bitmaps.append(running if low < high else 0)
    return bitmaps


# tables and lookups

PartitionStatus = namedtuple(
    "PartitionStatus",
    "bitmap interval corrected uncorrectable order mem index kind")
Result = namedtuple(
    "Result",
    "entry action fallback partitions action_index action_status events")

# findings rank by kind, then by level
KIND_RANK = {UNCORRECTABLE: 0, KIND_ORDER: 1, CORRECTED: 2}


def event_word(kind, unit, mem, index):
    return kind << 28 | unit << 25 | mem << 23 | index << 15


class Tables:
    def __init__(self, rule_limit=RULES):
        if not 176 <= rule_limit <= RULES:
            raise ValueError("RULES must lie between 176 and 240")
        self.rule_limit = rule_limit
        self.node = [[0] * NODE_WORDS for _ in range(FIELDS)]
        self.leaf = [[0] * LEAF_WORDS for _ in range(FIELDS)]
        self.bitmap = [[[0] * INTERVALS, [0] * INTERVALS] for _ in range(FIELDS)]
        self.action = [0] * ENTRIES
        self.fallback = 0

    # table commands

    def write(self, mem, partition, index, data, inject=0):
        if mem == MEM_NODE:
            word = NODE_CODE.encode(data) ^ inject
            # the flops keep only the 55 code bits
            self.node[partition][index] = word & NODE_CODE.code_mask
        elif mem == MEM_LEAF:
            self.leaf[partition][index] = (NODE_CODE.encode(data) ^ inject) & (1 << 64) - 1
        elif mem in (MEM_BITMAP_LOW, MEM_BITMAP_HIGH):
            word = BITMAP_CODE.encode(data) ^ inject
            self.bitmap[partition][mem - MEM_BITMAP_LOW][index] = word & (1 << 128) - 1
        elif mem == MEM_ACTION:
            self.action[index] = (ACTION_CODE.encode(data) ^ inject) & (1 << 34) - 1
            if index == ENTRY_FALLBACK:
                self.fallback = data
        else:
            raise ValueError("memory code %d holds no table word" % mem)

    def stored(self, mem, partition, index):
        if mem == MEM_NODE:
            return self.node[partition][index]
        if mem == MEM_LEAF:
            return self.leaf[partition][index]
        if mem in (MEM_BITMAP_LOW, MEM_BITMAP_HIGH):
            return self.bitmap[partition][mem - MEM_BITMAP_LOW][index]
        return self.action[index]

    def read(self, mem, partition, index):
        code = {MEM_NODE: NODE_CODE, MEM_LEAF: NODE_CODE, MEM_ACTION: ACTION_CODE}
        return code.get(mem, BITMAP_CODE).decode(self.stored(mem, partition, index))

    # one partition

    def search(self, partition, key):
        findings = []
        lo = 0
        hi = KEY_LIMIT - 1
        node = 0
        for level in range(4):
            if level < 3:
                mem = MEM_NODE
                index = LEVEL_FIRST_WORD[level] + node
                stored = self.node[partition][index]
            else:
                mem = MEM_LEAF
                index = node
                stored = self.leaf[partition][index]
            word = NODE_CODE.decode(stored)
            if word.status != CLEAN:
                findings.append((word.status, level, mem, index))

            # checks and child on the data as read, even when uncorrectable
            b = node_boundaries(word.data)
            if not lo <= b[0] <= b[1] <= b[2] <= hi:
                findings.append((KIND_ORDER, level, mem, index))
            child = sum(1 for boundary in b if boundary <= key)
            lo = b[child - 1] if child > 0 else lo
            hi = b[child] if child < 3 else hi
            node = 4 * node + child

        interval = node
        bitmap = 0
        for half, mem in enumerate((MEM_BITMAP_LOW, MEM_BITMAP_HIGH)):
            word = BITMAP_CODE.decode(self.bitmap[partition][half][interval])
            if word.status != CLEAN:
                findings.append((word.status, 4 + half, mem, interval))
            bitmap |= word.data << BITMAP_BITS * half
        bitmap &= (1 << self.rule_limit) - 1

        kinds = set(finding[0] for finding in findings)
        if findings:
            reported = min(findings, key=lambda finding: (KIND_RANK[finding[0]], finding[1]))
            mem, index = reported[2], reported[3]
            kind = {UNCORRECTABLE: KIND_LOOKUP_UNCORRECTABLE, KIND_ORDER: KIND_ORDER,
                    CORRECTED: KIND_LOOKUP_CORRECTED}[reported[0]]
        else:
            mem = index = None
            kind = 0
        return PartitionStatus(bitmap, interval, CORRECTED in kinds, UNCORRECTABLE in kinds,
                               KIND_ORDER in kinds, mem, index, kind)

    # whole lookup

    def lookup(self, keys):
        if len(keys) != FIELDS or not all(0 <= key < KEY_LIMIT for key in keys):
            raise ValueError("a lookup takes four 16-bit keys")
        partitions = [self.search(p, keys[p]) for p in range(FIELDS)]

        matches = (1 << self.rule_limit) - 1
        for status in partitions:
            matches &= status.bitmap
        entry = (matches & -matches).bit_length() - 1 if matches else ENTRY_MISS
        fallback = any(status.uncorrectable or status.order for status in partitions)
        if fallback:
            entry = ENTRY_FALLBACK

        # The action stage reads the word of the entry it holds, 255 included,
        # and reports that word even when the fallback register replaces it.
        action_index = entry
        word = ACTION_CODE.decode(self.action[action_index])
        if word.status == UNCORRECTABLE:
            entry = ENTRY_FALLBACK
            fallback = True
        action = self.fallback if fallback else word.data

        # The findings are made whatever CTRL bit 1 says: the enable acts only
        # where the FIFO takes them (EventFifo.enabled).
        events = [None] * (1 + FIELDS)
        if word.status != CLEAN:
            kind = KIND_LOOKUP_CORRECTED if word.status == CORRECTED else KIND_LOOKUP_UNCORRECTABLE
            events[0] = event_word(kind, UNIT_ACTION, 0, action_index)
        for p, status in enumerate(partitions):
            if status.kind:
                events[1 + p] = event_word(status.kind, p, status.mem, status.index)
        return Result(entry, action, fallback, partitions, action_index, word.status, events)


def build_tables(rules, actions, miss_action=0, fallback_action=0, rule_limit=RULES):
    check_rules(rules, rule_limit)
    if len(actions) != len(rules):
        raise ValueError("one action per rule")
    tables = Tables(rule_limit)

    for field in range(FIELDS):
        boundaries = field_boundaries(rules, field)
        nodes, leaves = tree_layout(boundaries)
        for index, triple in enumerate(nodes):
            tables.write(MEM_NODE, field, index, node_data(*triple))
        for index, triple in enumerate(leaves):
            tables.write(MEM_LEAF, field, index, node_data(*triple))
        for interval, bitmap in enumerate(interval_bitmaps(rules, field, boundaries)):
            tables.write(MEM_BITMAP_LOW, field, interval, bitmap & (1 << BITMAP_BITS) - 1)
            tables.write(MEM_BITMAP_HIGH, field, interval, bitmap >> BITMAP_BITS)

    entries = list(actions) + [0] * (ENTRY_MISS - len(actions)) + [miss_action, fallback_action]
    for index, action in enumerate(entries):
        tables.write(MEM_ACTION, 0, index, action)
    return tables


def first_match(rules, keys):
    for number, rule in enumerate(rules):
        if all(lo <= key <= hi for (lo, hi), key in zip(rule, keys)):
            return number
    return ENTRY_MISS


# counters

COUNTER_MASK = (1 << 64) - 1


class Counters:
    def __init__(self):
        self.packets = [0] * ENTRIES
        self.bytes = [0] * ENTRIES

    def count(self, entry, length):
        self.packets[entry] = (self.packets[entry] + 1) & COUNTER_MASK
        self.bytes[entry] = (self.bytes[entry] + length) & COUNTER_MASK

    def write(self, which, entry, value):
        getattr(self, which)[entry] = value & COUNTER_MASK

    def read(self, which, entry):
        return getattr(self, which)[entry]


class CounterPipeline:
    """One counter array: read at cycle 17, add and forward at 18, write at 19."""

    def __init__(self):
        self.memory = [0] * ENTRIES
        self.read_operation = None
        self.read_data = 0
        self.sum_stage = None
        self.written = None

    def cycle(self, operation):
        """operation: None, ("count", entry, increment), ("write", entry, value)
        or ("read", entry). Returns the snapshot of a read in the add stage."""

        # add stage, with the youngest in-flight sum ahead of the read data
        snapshot = None
        new_sum = None
        if self.read_operation is not None:
            entry = self.read_operation[1]
            base = self.read_data
            for held in (self.written, self.sum_stage):
                if held is not None and held[0] == entry:
                    base = held[1]
            if self.read_operation[0] == "count":
                new_sum = (entry, (base + self.read_operation[2]) & COUNTER_MASK)
            elif self.read_operation[0] == "write":
                new_sum = (entry, self.read_operation[2] & COUNTER_MASK)
            else:
                snapshot = base

        # one edge: the read sees the old word when it meets the write
        data = self.memory[operation[1]] if operation is not None else 0
        if self.sum_stage is not None:
            self.memory[self.sum_stage[0]] = self.sum_stage[1]
        self.written = self.sum_stage
        self.sum_stage = new_sum
        self.read_operation = operation
        self.read_data = data
        return snapshot

    def flush(self):
        snapshots = []
        for _ in range(3):
            snapshots.append(self.cycle(None))
        return snapshots


# event FIFO

class EventFifo:
    DEPTH = 8
    SOURCES = 1 + FIELDS

    def __init__(self):
        self.words = []
        self.dropped = 0
        self.drop_interrupt = False
        self.enabled = True

    def reset(self):
        self.words = []
        self.dropped = 0

    def cycle(self, candidates):
        """candidates: action stage, then partitions 0 to 3, None where no
        event. Returns the word presented on ev_data in this cycle, or None."""
        if len(candidates) > self.SOURCES:
            raise ValueError("at most %d events arrive in one cycle" % self.SOURCES)
        waiting = len(self.words)
        sent = self.words[0] if waiting else None

        # the word leaving in this cycle does not make room in it
        events = [word for word in candidates if word is not None] if self.enabled else []
        room = self.DEPTH - waiting
        lost = len(events[room:])
        if lost:
            self.dropped = (self.dropped + lost) & 0xFFFFFFFF
            self.drop_interrupt = True
        self.words = self.words[1 if waiting else 0:] + events[:room]
        return sent


# encode vectors for RTL benches

VECTOR_DATA = {
    "node (48,6)": (NODE_CODE, 16, [0, 1, 0xFFFFFFFFFFFF, 0x800000000000,
                                    node_data(0x0050, 0x0051, 0x0400), 0x123456789ABC]),
    "bitmap (120,7)": (BITMAP_CODE, 32, [0, 1, (1 << 120) - 1, 1 << 119,
                                         0x5555 << 100 | 0xA5A5A5A5,
                                         0x0123456789ABCDEF0123456789ABCD]),
    "action (27,6)": (ACTION_CODE, 9, [0, 1, (1 << 27) - 1, 1 << 26, 0x2AAAAAA, 0x1234567]),
}


def print_vectors():
    for name, (code, digits, values) in VECTOR_DATA.items():
        print(name)
        for data in values:
            print("  %0*x -> %0*x" % ((code.data_bits + 3) // 4, data, digits, code.encode(data)))


if __name__ == "__main__":
    if sys.argv[1:] == ["vectors"]:
        print_vectors()
    else:
        sys.exit("usage: rme_model.py vectors")
