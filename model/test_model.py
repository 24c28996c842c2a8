# Self-check of the reference model
import bisect
import os
import random
import sys
import time
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rme_model as m

FULL = (0, 65535)


# helpers

def event(kind, unit, mem, index):
    return (kind << 28) + (unit << 25) + (mem << 23) + (index << 15)


def rule(*ranges):
    ranges = list(ranges) + [FULL] * (4 - len(ranges))
    return tuple(ranges)


def random_rules(rng, count=None, wide=False):
    if count is None:
        count = rng.choice([0, 1, 2, 3, rng.randint(4, 20), rng.randint(20, 240), 240])
    pools = []
    for _ in range(4):
        style = 1 if wide else rng.random()
        if style < 0.15:
            pools.append(None)
        elif style < 0.35:
            pools.append(sorted(rng.sample(range(0, 24), rng.randint(1, 12))))
        else:
            values = set(rng.sample(range(65536), rng.randint(100 if wide else 1, 125)))
            if rng.random() < 0.5:
                values |= {0, 65535}
            pools.append(sorted(values))

    rules = []
    for _ in range(count):
        if rules and rng.random() < 0.1:
            rules.append(rng.choice(rules))
            continue
        ranges = []
        for pool in pools:
            if pool is None or rng.random() < 0.1:
                ranges.append(FULL)
            else:
                lo, hi = sorted((rng.choice(pool), rng.choice(pool)))
                ranges.append((lo, hi))
        rules.append(tuple(ranges))
    return rules


def random_keys(rng, rules):
    choice = rng.random()
    if choice < 0.4 and rules:
        target = rng.choice(rules)
        return tuple(rng.choice([lo, hi, rng.randint(lo, hi)]) for lo, hi in target)
    keys = []
    for field in range(4):
        pick = rng.random()
        if pick < 0.15:
            keys.append(0)
        elif pick < 0.3:
            keys.append(65535)
        elif pick < 0.7 and rules:
            lo, hi = rng.choice(rules)[field]
            keys.append(min(65535, max(0, rng.choice([lo - 1, lo, hi, hi + 1]))))
        else:
            keys.append(rng.randrange(65536))
    return tuple(keys)


def random_actions(rng, count):
    return [rng.getrandbits(27) for _ in range(count)]


def path_words(interval):
    """Node word, leaf word and bitmap locations of an interval's path."""
    d0, d1, d2 = interval >> 6, interval >> 4 & 3, interval >> 2 & 3
    return [(m.MEM_NODE, 0), (m.MEM_NODE, 1 + d0), (m.MEM_NODE, 5 + 4 * d0 + d1),
            (m.MEM_LEAF, 16 * d0 + 4 * d1 + d2),
            (m.MEM_BITMAP_LOW, interval), (m.MEM_BITMAP_HIGH, interval)]


def path_bounds(boundaries, interval, level):
    """Bounds that the path gives the node of one level, from the in-order layout."""
    size = 4 ** (4 - level)
    start = (interval >> 2 * (4 - level)) * size
    stop = start + size - 1
    lo = boundaries[start - 1] if start > 0 else 0
    hi = boundaries[stop] if stop < 255 else 65535
    return lo, hi


def corrupt(tables, mem, partition, index, mask):
    data = tables.read(mem, partition, index).data
    tables.write(mem, partition, index, data, inject=mask)


def code_of(mem):
    if mem in (m.MEM_NODE, m.MEM_LEAF):
        return m.NODE_CODE
    if mem == m.MEM_ACTION:
        return m.ACTION_CODE
    return m.BITMAP_CODE


def is_codeword(word, data_bits, check_bits):
    """Codeword check written out position by position."""
    length = data_bits + check_bits
    positions = [p for p in range(1, length + 1) if p & (p - 1)]
    syndrome = 0
    for bit, position in enumerate(positions):
        if word >> bit & 1:
            syndrome ^= position
    for j in range(check_bits):
        if word >> (data_bits + j) & 1:
            syndrome ^= 1 << j
    return syndrome == 0 and bin(word).count("1") % 2 == 0


CODES = [(m.NODE_CODE, 48, 6), (m.BITMAP_CODE, 120, 7), (m.ACTION_CODE, 27, 6)]


# codes

def test_ecc_layout():
    rng = random.Random(1)
    for code, data_bits, check_bits in CODES:
        assert code.code_bits == data_bits + check_bits + 1

        # data bit 0 sits at position 3, so c0, c1 and p are set
        expected = 1 | 1 << data_bits | 1 << (data_bits + 1) | 1 << (data_bits + check_bits)
        assert code.encode(1) == expected, hex(code.encode(1))
        assert code.encode(0) == 0

        for _ in range(300):
            data = rng.getrandbits(data_bits)
            word = code.encode(data)
            assert word & ((1 << data_bits) - 1) == data
            assert word >> code.code_bits == 0
            assert is_codeword(word, data_bits, check_bits)
            assert code.decode(word) == (word, data, m.CLEAN)

    # data bit 47 sits at position 54 = 110110b, so c1, c2, c4, c5 and p
    assert m.NODE_CODE.encode(1 << 47) == (1 << 47 | 1 << 49 | 1 << 50 | 1 << 52 | 1 << 53 | 1 << 54)

    try:
        m.ACTION_CODE.encode(1 << 27)
    except ValueError:
        pass
    else:
        assert False, "27-bit code took 28 bits"


def test_ecc_single_errors():
    rng = random.Random(2)
    for code, data_bits, check_bits in CODES:
        samples = [0, (1 << data_bits) - 1] + [rng.getrandbits(data_bits) for _ in range(6)]
        for data in samples:
            word = code.encode(data)
            for bit in range(code.code_bits):
                decoded = code.decode(word ^ 1 << bit)
                assert decoded.status == m.CORRECTED, (data_bits, data, bit)
                assert decoded.codeword == word and decoded.data == data


def test_ecc_double_errors():
    rng = random.Random(3)
    for code, data_bits, check_bits in CODES:
        for data in [0, (1 << data_bits) - 1, rng.getrandbits(data_bits)]:
            word = code.encode(data)
            for first in range(code.code_bits):
                for second in range(first + 1, code.code_bits):
                    bad = word ^ 1 << first ^ 1 << second
                    decoded = code.decode(bad)
                    assert decoded.status == m.UNCORRECTABLE, (data_bits, first, second)
                    assert decoded.codeword == bad and decoded.data == bad & ((1 << data_bits) - 1)


def test_ecc_syndrome_outside_code():
    # three data bits whose positions XOR to a number above the last position
    for code, data_bits, check_bits in [(m.NODE_CODE, 48, 6), (m.ACTION_CODE, 27, 6)]:
        positions = [p for p in range(1, data_bits + check_bits + 1) if p & (p - 1)]
        found = None
        for a in range(data_bits):
            for b in range(a + 1, data_bits):
                for c in range(b + 1, data_bits):
                    if positions[a] ^ positions[b] ^ positions[c] > data_bits + check_bits:
                        found = (a, b, c)
                        break
                if found:
                    break
            if found:
                break
        assert found
        bad = code.encode(0) ^ (1 << found[0]) ^ (1 << found[1]) ^ (1 << found[2])
        assert code.decode(bad).status == m.UNCORRECTABLE
        assert code.decode(bad).codeword == bad


def test_node_word_upper_bits():
    tables = m.Tables()
    data = m.node_data(10, 20, 30)
    tables.write(m.MEM_NODE, 1, 3, data, inject=1 << 60)
    assert tables.node[1][3] == m.NODE_CODE.encode(data)
    tables.write(m.MEM_LEAF, 2, 9, data, inject=1 << 60 | 1 << 55)
    assert tables.leaf[2][9] >> 55 == 0b100001
    read = tables.read(m.MEM_LEAF, 2, 9)
    assert read.status == m.CLEAN and read.codeword == m.NODE_CODE.encode(data)

    tables.write(m.MEM_ACTION, 0, 255, 0x1234, inject=0b11)
    assert tables.fallback == 0x1234
    assert tables.read(m.MEM_ACTION, 0, 255).status == m.UNCORRECTABLE
    tables.write(m.MEM_ACTION, 0, 254, 0x777)
    assert tables.fallback == 0x1234


# rule set to tables

def test_specification_example():
    rules = [rule((80, 80)), rule((0, 1023))]
    boundaries = m.field_boundaries(rules, 0)
    assert boundaries == [80, 81, 1024] + [1024] * 252
    assert m.field_boundaries(rules, 1) == [0] * 255

    bitmaps = m.interval_bitmaps(rules, 0, boundaries)
    assert bitmaps[0] == 0b10 and bitmaps[1] == 0b11 and bitmaps[2] == 0b10
    assert bitmaps[3:] == [0] * 253

    tables = m.build_tables(rules, [11, 22], miss_action=33, fallback_action=44)
    expected = {0: 1, 79: 1, 80: 0, 81: 1, 1023: 1, 1024: 254, 5000: 254, 65535: 254}
    intervals = {80: 1, 81: 2, 5000: 255, 0: 0, 65535: 255}
    for key, entry in expected.items():
        result = tables.lookup((key, 7, 0, 65535))
        assert result.entry == entry and not result.fallback
        assert result.action == {0: 11, 1: 22, 254: 33}[entry]
        assert result.partitions[1].interval == 255
        if key in intervals:
            assert result.partitions[0].interval == intervals[key]


def test_boundary_limits():
    # rule i covers 2i+1 alone: boundaries 2i+1 and 2i+2
    rules = [rule((2 * i + 1, 2 * i + 1)) for i in range(127)]
    rules.append(rule((255, 65535)))
    boundaries = m.field_boundaries(rules, 0)
    assert boundaries == list(range(1, 256))
    tables = m.build_tables(rules, list(range(128)))
    for key in range(0, 260):
        assert tables.lookup((key, 0, 0, 0)).entry == m.first_match(rules, (key, 0, 0, 0))
    assert tables.lookup((65535, 0, 0, 0)).entry == 127

    # a range from 0 adds only its upper boundary
    for extra in [rule((0, 254)), rule((1, 65535)), rule((0, 65535), (3, 4))]:
        m.build_tables(rules + [extra], list(range(129)))
    for extra in [rule((300, 300)), rule((0, 255)), rule((256, 65535))]:
        try:
            m.build_tables(rules + [extra], list(range(129)))
        except ValueError:
            pass
        else:
            assert False, extra

    for bad in ([rule((5, 4))], [rule((0, 65536))], [rule((1, 1))] * 241, [(FULL,) * 3]):
        try:
            m.check_rules(bad)
        except ValueError:
            pass
        else:
            assert False, bad
    m.check_rules([rule((1, 1))] * 176, rule_limit=176)
    try:
        m.check_rules([rule((1, 1))] * 177, rule_limit=176)
    except ValueError:
        pass
    else:
        assert False


def test_tree_layout_in_order():
    rng = random.Random(4)
    for trial in range(300):
        count = rng.choice([0, 1, 2, 3, 63, 64, 65, rng.randint(0, 255), 255])
        values = sorted(set(rng.randrange(1, 65536) for _ in range(count)))
        boundaries = values + [values[-1] if values else 0] * (255 - len(values))
        nodes, leaves = m.tree_layout(boundaries)
        assert len(nodes) == 21 and len(leaves) == 64

        def walk(level, number):
            if level == 3:
                return list(leaves[number])
            word = [0, 1, 5][level] + number
            out = []
            for j in range(4):
                out += walk(level + 1, 4 * number + j)
                if j < 3:
                    out.append(nodes[word][j])
            return out

        assert walk(0, 0) == boundaries


def test_walk_counts_boundaries():
    rng = random.Random(5)
    for trial in range(200):
        rules = random_rules(rng)
        tables = m.build_tables(rules, random_actions(rng, len(rules)))
        for field in range(4):
            boundaries = m.field_boundaries(rules, field)
            for _ in range(20):
                key = rng.choice([0, 65535, rng.randrange(65536), rng.choice(boundaries),
                                  max(0, rng.choice(boundaries) - 1)])
                status = tables.search(field, key)
                assert status.interval == bisect.bisect_right(boundaries, key)
                assert status.kind == 0

    # every key of one full field
    rules = [rule((257 * i + 3, 257 * i + 100 + i)) for i in range(127)]
    tables = m.build_tables(rules, list(range(127)))
    boundaries = m.field_boundaries(rules, 0)
    assert len(set(boundaries)) == 254
    for key in range(65536):
        assert tables.search(0, key).interval == bisect.bisect_right(boundaries, key)


def test_lookup_equals_first_match():
    rng = random.Random(6)
    rule_sets = 0
    keys_tried = 0
    hits = 0
    for trial in range(2000):
        rules = random_rules(rng)
        limit = 176 if trial % 10 == 0 and len(rules) <= 176 else 240
        actions = random_actions(rng, len(rules))
        miss, fallback = rng.getrandbits(27), rng.getrandbits(27)
        tables = m.build_tables(rules, actions, miss, fallback, rule_limit=limit)
        rule_sets += 1
        for _ in range(30):
            keys = random_keys(rng, rules)
            expected = m.first_match(rules, keys)
            result = tables.lookup(keys)
            assert result.entry == expected, (rules, keys, result.entry, expected)
            assert result.action == (actions[expected] if expected < 254 else miss)
            assert not result.fallback and result.action_status == m.CLEAN
            assert result.events == [None] * 5
            keys_tried += 1
            hits += expected < 254
    assert hits > keys_tried // 4
    return "%d rule sets, %d keys, %d hits" % (rule_sets, keys_tried, hits)


def test_first_match_direct():
    rules = [rule((10, 20), (5, 5)), rule((15, 30)), rule((0, 65535), (5, 6))]
    assert m.first_match(rules, (15, 5, 0, 0)) == 0
    assert m.first_match(rules, (15, 6, 0, 0)) == 1
    assert m.first_match(rules, (31, 6, 0, 0)) == 2
    assert m.first_match(rules, (31, 7, 0, 0)) == 254
    assert m.first_match([], (0, 0, 0, 0)) == 254


# errors on a lookup's path

def error_setup(rng):
    rules = random_rules(rng, rng.randint(1, 240))
    actions = random_actions(rng, len(rules))
    tables = m.build_tables(rules, actions, 0x3000001, 0x5000002)
    return rules, actions, tables, random_keys(rng, rules)


def test_single_errors_corrected():
    rng = random.Random(7)
    cases = 0
    for trial in range(150):
        rules, actions, tables, keys = error_setup(rng)
        expected = m.first_match(rules, keys)
        clean = tables.lookup(keys)
        partition = rng.randrange(4)
        locations = [(partition, mem, index) for mem, index in
                     path_words(clean.partitions[partition].interval)]
        locations.append((None, m.MEM_ACTION, clean.entry))
        for where, mem, index in locations:
            original = tables.read(mem, where or 0, index).data
            bit = rng.randrange(code_of(mem).code_bits)
            corrupt(tables, mem, where or 0, index, 1 << bit)
            result = tables.lookup(keys)
            assert result.entry == expected and not result.fallback
            assert result.action == clean.action
            if mem == m.MEM_ACTION:
                assert result.action_status == m.CORRECTED
                assert result.events == [event(1, 4, 0, expected)] + [None] * 4
            else:
                status = result.partitions[where]
                assert status.corrected and not status.uncorrectable and not status.order
                assert (status.mem, status.index, status.kind) == (mem, index, 1)
                wanted = [None] * 5
                wanted[1 + where] = event(1, where, mem, index)
                assert result.events == wanted
            tables.write(mem, where or 0, index, original)
            assert tables.lookup(keys) == clean
            cases += 1
    return "%d planted errors" % cases


def test_double_errors_force_fallback():
    rng = random.Random(8)
    cases = 0
    for trial in range(150):
        rules, actions, tables, keys = error_setup(rng)
        clean = tables.lookup(keys)
        partition = rng.randrange(4)
        locations = [(partition, mem, index) for mem, index in
                     path_words(clean.partitions[partition].interval)]
        locations.append((None, m.MEM_ACTION, clean.entry))
        for where, mem, index in locations:
            original = tables.read(mem, where or 0, index).data
            first, second = rng.sample(range(code_of(mem).code_bits), 2)
            corrupt(tables, mem, where or 0, index, 1 << first | 1 << second)
            result = tables.lookup(keys)
            assert result.entry == 255 and result.fallback
            assert result.action == 0x5000002
            if mem == m.MEM_ACTION:
                assert result.action_status == m.UNCORRECTABLE
                assert result.action_index == clean.entry
                assert result.events[0] == event(2, 4, 0, clean.entry)
            else:
                status = result.partitions[where]
                assert status.uncorrectable
                assert (status.mem, status.index, status.kind) == (mem, index, 2)
                assert result.events[1 + where] == event(2, where, mem, index)
                assert result.action_index == 255
            tables.write(mem, where or 0, index, original)
            assert tables.lookup(keys) == clean
            cases += 1

        # an uncorrectable word off the path changes nothing
        interval = clean.partitions[partition].interval
        other = (interval + rng.randint(1, 255)) % 256
        mem, index = rng.choice([loc for loc in path_words(other) if loc not in path_words(interval)])
        corrupt(tables, mem, partition, index, 0b11)
        assert tables.lookup(keys) == clean
    return "%d planted errors" % cases


def test_fallback_register_replaces_action_255():
    rules = [rule((5, 9))]
    tables = m.build_tables(rules, [0x111], 0x222, 0x333)
    corrupt(tables, m.MEM_ACTION, 0, 255, 0b101)
    assert tables.fallback == 0x333
    corrupt(tables, m.MEM_BITMAP_HIGH, 2, 255, 0b11 << 10)
    result = tables.lookup((6, 0, 0, 0))
    assert result.entry == 255 and result.fallback and result.action == 0x333
    assert result.action_index == 255 and result.action_status == m.UNCORRECTABLE
    assert result.events == [event(2, 4, 0, 255), None, None, event(2, 2, 3, 255), None]

    # with CTRL bit 1 clear the FIFO takes none of these findings
    fifo = m.EventFifo()
    fifo.enabled = False
    assert run_fifo(fifo, [result.events, []]) == [None, None]
    assert fifo.words == [] and fifo.dropped == 0


# order and bound rules

def order_setup(rng):
    while True:
        rules = random_rules(rng, rng.randint(150, 240), wide=True)
        if all(len(set(m.field_boundaries(rules, f))) > 100 for f in range(4)):
            break
    tables = m.build_tables(rules, random_actions(rng, len(rules)), 0x1, 0x7654321)
    return rules, tables


def test_order_violations():
    rng = random.Random(9)
    seen = set()
    for trial in range(100):
        rules, tables = order_setup(rng)
        keys = random_keys(rng, rules)
        clean = tables.lookup(keys)
        partition = rng.randrange(4)
        interval = clean.partitions[partition].interval
        boundaries = m.field_boundaries(rules, partition)
        for level in range(4):
            mem, index = path_words(interval)[level]
            lo, hi = path_bounds(boundaries, interval, level)
            original = tables.read(mem, partition, index).data
            triple = m.node_boundaries(original)
            assert lo <= triple[0] <= triple[1] <= triple[2] <= hi

            choices = []
            if hi > lo:
                choices.append(("order", (hi, lo, hi)))
            if lo > 0:
                choices.append(("below", (lo - 1, lo - 1, lo - 1)))
            if hi < 65535:
                choices.append(("above", (lo, lo, hi + 1)))
            name, bad = rng.choice(choices)
            seen.add((level, name))
            tables.write(mem, partition, index, m.node_data(*bad))
            result = tables.lookup(keys)
            status = result.partitions[partition]
            assert result.entry == 255 and result.fallback and result.action == 0x7654321
            assert status.order and not status.uncorrectable and not status.corrected
            assert (status.mem, status.index, status.kind) == (mem, index, 3)
            assert result.events[1 + partition] == event(3, partition, mem, index)

            # Equal boundaries at the path's bounds pass at this node. The
            # nodes below may then break their new bounds, so we only ask
            # that this node is not the one reported.
            for equal in [(lo, lo, hi), (hi, hi, hi), (lo, lo, lo)]:
                tables.write(mem, partition, index, m.node_data(*equal))
                status = tables.lookup(keys).partitions[partition]
                assert not (status.order and (status.mem, status.index) == (mem, index))
                if level == 3:
                    assert not status.order
            tables.write(mem, partition, index, original)
            assert tables.lookup(keys) == clean
    assert {level for level, name in seen} == {0, 1, 2, 3}
    assert {name for level, name in seen if level > 0} == {"order", "below", "above"}
    return "%d level and rule pairs" % len(seen)


def test_order_violation_off_path():
    rng = random.Random(10)
    hits = misses = 0
    for trial in range(50):
        rules, tables = order_setup(rng)
        partition = rng.randrange(4)
        boundaries = m.field_boundaries(rules, partition)
        tables.write(m.MEM_LEAF, partition, 10, m.node_data(9, 8, 7))
        for _ in range(40):
            keys = list(random_keys(rng, rules))
            if rng.random() < 0.2:
                keys[partition] = boundaries[39]
            result = tables.lookup(tuple(keys))
            interval = result.partitions[partition].interval
            if interval >> 2 == 10:
                assert result.fallback and result.partitions[partition].index == 10
                hits += 1
            else:
                assert result.entry == m.first_match(rules, keys) and not result.fallback
                misses += 1
    assert hits > 20 and misses > 1000
    return "%d keys through leaf 10, %d elsewhere" % (hits, misses)


def test_status_priority():
    # no rules: every node is 0, 0, 0 and every key walks to leaf 63, interval 255
    tables = m.build_tables([], [], 0x10, 0x20)
    keys = (10, 10, 10, 10)
    assert [s.interval for s in tables.lookup(keys).partitions] == [255] * 4

    # order at the root, uncorrectable leaf: the uncorrectable word is reported
    tables.write(m.MEM_NODE, 0, 0, m.node_data(5, 0, 0))
    corrupt(tables, m.MEM_LEAF, 0, 63, 1 << 48 | 1 << 49)
    status = tables.lookup(keys).partitions[0]
    assert status.order and status.uncorrectable and not status.corrected
    assert (status.mem, status.index, status.kind) == (1, 63, 2)

    # corrected at level 1 and at the leaf: level 1 is reported
    corrupt(tables, m.MEM_NODE, 1, 4, 1 << 7)
    corrupt(tables, m.MEM_LEAF, 1, 63, 1 << 20)
    status = tables.lookup(keys).partitions[1]
    assert status.corrected and not status.order and not status.uncorrectable
    assert (status.mem, status.index, status.kind) == (0, 4, 1)

    # corrected root, order at level 2, and the leaf then out of bounds
    corrupt(tables, m.MEM_NODE, 2, 0, 1 << 54)
    tables.write(m.MEM_NODE, 2, 20, m.node_data(2, 1, 1))
    status = tables.lookup(keys).partitions[2]
    assert status.corrected and status.order and not status.uncorrectable
    assert (status.mem, status.index, status.kind) == (0, 20, 3)

    # corrected low bitmap word, uncorrectable high one
    corrupt(tables, m.MEM_BITMAP_LOW, 3, 255, 1 << 3)
    corrupt(tables, m.MEM_BITMAP_HIGH, 3, 255, 1 << 3 | 1 << 100)
    status = tables.lookup(keys).partitions[3]
    assert status.corrected and status.uncorrectable
    assert (status.mem, status.index, status.kind) == (3, 255, 2)

    result = tables.lookup(keys)
    assert result.entry == 255 and result.action == 0x20
    assert result.events == [None, event(2, 0, 1, 63), event(1, 1, 0, 4),
                             event(3, 2, 0, 20), event(2, 3, 3, 255)]

    # an uncorrectable bitmap word goes ahead of an order violation at the root
    tables = m.build_tables([], [], 0x10, 0x20)
    tables.write(m.MEM_NODE, 0, 0, m.node_data(0, 7, 6))
    corrupt(tables, m.MEM_BITMAP_LOW, 0, 255, 1 << 1 | 1 << 2)
    status = tables.lookup(keys).partitions[0]
    assert status.order and status.uncorrectable
    assert (status.mem, status.index, status.kind) == (2, 255, 2)


def test_rules_limit_176():
    tables = m.build_tables([], [], 0x10, 0x20, rule_limit=176)
    for p in range(4):
        tables.write(m.MEM_BITMAP_HIGH, p, 255, (1 << 120) - 1)
    assert tables.lookup((1, 2, 3, 4)).entry == 120
    for p in range(4):
        tables.write(m.MEM_BITMAP_HIGH, p, 255, ((1 << 120) - 1) >> 56 << 56)
    result = tables.lookup((1, 2, 3, 4))
    assert result.entry == 254 and result.action == 0x10
    assert result.partitions[0].bitmap == 0


# event FIFO

def run_fifo(fifo, cycles):
    return [fifo.cycle(candidates) for candidates in cycles]


def test_event_fifo_overflow():
    fifo = m.EventFifo()
    cycles = [[1, 2, 3, 4, 5],       # 0 waiting: all 5 written
              [6, 7, 8, 9, 10],      # 5 waiting: 6, 7, 8 written, 2 dropped, 1 leaves
              [11, 12, 13, 14, 15],  # 7 waiting: 11 written, 4 dropped, 2 leaves
              [None, 16, None, 17],  # 7 waiting: 16 written, 1 dropped, 3 leaves
              [], [], [], [], [], [], [], []]
    sent = run_fifo(fifo, cycles)
    assert sent == [None, 1, 2, 3, 4, 5, 6, 7, 8, 11, 16, None]
    assert fifo.dropped == 7 and fifo.drop_interrupt


def test_event_fifo_source_order():
    fifo = m.EventFifo()
    cycles = [["a", "p0", "p1", "p2", "p3"],  # 5 written
              [None, "b", None, "c", None],   # 5 waiting: both written, 6 after one leaves
              [None, "x", None, "y", "z"],    # 6 waiting: x and y written, z dropped
              ["d", None, None, None, None]]  # 7 waiting: d written
    sent = run_fifo(fifo, cycles)
    assert sent == [None, "a", "p0", "p1"]
    assert fifo.dropped == 1
    assert fifo.words == ["p2", "p3", "b", "c", "x", "y", "d"]


def test_event_fifo_steady_and_disabled():
    fifo = m.EventFifo()
    sent = run_fifo(fifo, [[None, 1], [None, None, 2], [3], [], []])
    assert sent == [None, 1, 2, 3, None]
    assert fifo.dropped == 0 and not fifo.drop_interrupt

    fifo = m.EventFifo()
    fifo.enabled = False
    sent = run_fifo(fifo, [[1, 2, 3, 4, 5]] * 4)
    assert sent == [None] * 4 and fifo.dropped == 0 and not fifo.drop_interrupt

    # words already waiting still leave after the enable is cleared
    fifo = m.EventFifo()
    run_fifo(fifo, [[1, 2]])
    fifo.enabled = False
    assert run_fifo(fifo, [[3], [4], []]) == [1, 2, None]

    fifo = m.EventFifo()
    fifo.dropped = 0xFFFFFFFE
    run_fifo(fifo, [[1, 2, 3, 4, 5], [1, 2, 3, 4, 5]])
    assert fifo.dropped == 0


# counters

def test_counters():
    counters = m.Counters()
    for length in (64, 1500, 9000):
        counters.count(7, length)
    counters.count(254, 64)
    assert counters.read("packets", 7) == 3 and counters.read("bytes", 7) == 10564
    assert counters.read("packets", 254) == 1 and counters.read("bytes", 254) == 64
    counters.write("packets", 7, 0)
    counters.count(7, 100)
    assert counters.read("packets", 7) == 1 and counters.read("bytes", 7) == 10664
    counters.write("bytes", 3, (1 << 64) - 10)
    counters.count(3, 16383)
    assert counters.read("bytes", 3) == 16373 and counters.read("packets", 3) == 1

    # rule 7 at 500, hits on 7, 9, 7 in consecutive cycles
    pipeline = m.CounterPipeline()
    pipeline.memory[7] = 500
    writes = []
    for operation in [("count", 7, 1), ("count", 9, 1), ("count", 7, 1), None, None, None]:
        before = list(pipeline.memory)
        pipeline.cycle(operation)
        writes += [(e, pipeline.memory[e]) for e in range(256) if pipeline.memory[e] != before[e]]
    assert writes == [(7, 501), (9, 1), (7, 502)]

    # hits on 5 in flight, a clear, then s and 5
    pipeline = m.CounterPipeline()
    pipeline.memory[5] = 100
    for operation in [("count", 5, 1), ("count", 5, 1), ("write", 5, 0), ("count", 6, 1),
                      ("count", 5, 1), ("read", 5)]:
        snapshot = pipeline.cycle(operation)
    snapshots = pipeline.flush()
    assert pipeline.memory[5] == 1 and pipeline.memory[6] == 1
    assert snapshots[0] == 1 and snapshot is None


def test_counter_pipeline_random():
    rng = random.Random(11)
    for trial in range(300):
        pipeline = m.CounterPipeline()
        reference = [0] * 256
        entries = rng.sample(range(256), rng.randint(1, 3))
        expected = []
        got = []
        for _ in range(60):
            pick = rng.random()
            entry = rng.choice(entries)
            if pick < 0.2:
                operation = None
            elif pick < 0.8:
                operation = ("count", entry, rng.randrange(16384))
                reference[entry] += operation[2]
            elif pick < 0.9:
                operation = ("write", entry, rng.randrange(1000))
                reference[entry] = operation[2]
            else:
                operation = ("read", entry)
                expected.append(reference[entry])
            snapshot = pipeline.cycle(operation)
            if snapshot is not None:
                got.append(snapshot)
        got += [s for s in pipeline.flush() if s is not None]
        assert got == expected
        assert pipeline.memory == reference


# encode vectors

def test_vectors_are_codewords():
    for name, (code, digits, values) in m.VECTOR_DATA.items():
        for data in values:
            word = code.encode(data)
            assert is_codeword(word, code.data_bits, code.check_bits)
            assert len("%x" % word) <= digits


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    if not __debug__:
        sys.exit("the self-check uses assert statements; run it without -O")
    passed = failed = 0
    begin = time.time()
    for test in TESTS:
        start = time.time()
        try:
            note = test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=3)
            continue
        passed += 1
        print("ok   %-36s %5.1f s  %s" % (test.__name__, time.time() - start, note or ""))
    print("self-check took %.0f s" % (time.time() - begin))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
