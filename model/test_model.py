import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lpm_model as m


def ip(text):
    a, b, c, d = (int(part) for part in text.split("."))
    return (a << 24) | (b << 16) | (c << 8) | d


def find_prefix(length, predicate, seed=1):
    generator = random.Random(seed)
    while True:
        prefix = generator.getrandbits(32) & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
        if predicate(prefix):
            return prefix


def same_bucket_routes(model, target, length, count, seed=2):
    generator = random.Random(seed)
    found = []
    group = m.group_of(length)
    while len(found) < count:
        prefix = generator.getrandbits(32) & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF
        if prefix not in found and model.target(group, prefix, model.map_four) == target:
            found.append(prefix)
    return found


def covered(prefix, length, samples_per_copy=2, seed=3):
    generator = random.Random(seed)
    width = m.HASH_BITS[m.group_of(length)]
    dests = []
    for copy in m.copies(prefix, length):
        dests.append(copy)
        dests.append(copy | ((1 << (32 - width)) - 1))
        for _ in range(samples_per_copy):
            dests.append(copy | generator.getrandbits(32 - width) if width < 32 else copy)
    return dests


def sub_bank_load(dest):
    numbers = [m.hash_group(group, dest).sub_bank_number for group in range(6)]
    return [numbers.count(number) for number in range(m.SUB_BANKS)]


def brute_force(routes, dest):
    best = None
    for (prefix, length), next_hop in routes.items():
        if m.matches(prefix, length, dest) and (best is None or length > best[0]):
            best = (length, next_hop)
    if best is None:
        return m.LookupResult(0, 0, 0)
    return m.LookupResult(1, best[1], best[0])


def paired_hash(group, dest, map_four=False):
    # copies 2j and 2j+1 share a bucket, the odd one four banks higher
    shift = 32 - m.HASH_BITS[group]
    target = m.hash_group(group, dest & ~(1 << shift))
    bank = (target.bank & 3) | (4 * ((dest >> shift) & 1))
    if map_four:
        bank &= 3
    return m.Target(bank, target.sub_bank, target.bucket)


def narrow_hash(group, dest, map_four=False):
    target = m.hash_group(group, dest, map_four)
    return m.Target(target.bank & 1, target.sub_bank, target.bucket & 7)


# 256 routes in 4,096 buckets, about 7.8 collisions
RANDOM_COLLISIONS = 256 - 4096 * (1 - (1 - 1 / 4096) ** 256)


def block_collisions(code_of, group, pair, blocks, generator):
    # blocks of 256 routes that run nibbles pair and pair + 1 of the hashed bits
    shift = 32 - m.HASH_BITS[group] + 4 * pair
    total = 0
    for _ in range(blocks):
        base = generator.getrandbits(32) & ~(0xFF << shift)
        total += 256 - len({code_of(group, base | (value << shift)) for value in range(256)})
    return total / blocks


# ROUTES WITH SPREAD COPIES
def copy_banks(model, prefix, length):
    return [t.bank for t in model.route_targets(prefix, length, False)]


def mixed_route(model, length=21, seed=1):
    # copies in both halves, none folding onto another copy's eight-bank target
    def mixed(prefix):
        banks = copy_banks(model, prefix, length)
        high = sum(bank >= 4 for bank in banks)
        return 0 < high < len(banks) and len(model.removal_targets(prefix, length)) == high
    return find_prefix(length, mixed, seed)


def spread_route(model, length=21, seed=1):
    # a copy in banks 0 to 3 comes before the second copy in banks 4 to 7
    def spread(prefix):
        banks = copy_banks(model, prefix, length)
        high = [index for index, bank in enumerate(banks) if bank >= 4]
        low = [index for index, bank in enumerate(banks) if bank < 4]
        return len(high) >= 2 and len(low) >= 1 and low[0] < high[1]
    return find_prefix(length, spread, seed)


def shared_bucket_route(model, length=29, seed=1):
    # groups 1 to 3 never put two copies of one route in one bucket
    def shared(prefix):
        targets = model.route_targets(prefix, length, False)
        return len(set(targets)) < len(targets)
    return find_prefix(length, shared, seed)


def always_on_state(model):
    rows = [[list(row) for row in sub_bank.rows] for bank in model.banks[:4] for sub_bank in bank.sub_banks]
    victims = [entry for entry in model.victims.entries if entry.valid and entry.owner >> 9 < 4]
    return rows, victims


def drop_power_good_at_copy(model, count):
    handled = []

    def before_copy(model, target):
        handled.append(target)
        if len(handled) == count:
            model.set_power_good(False)

    model.before_copy = before_copy
    return handled


# CODE WORDS
class CodeWordTest(unittest.TestCase):
    def test_columns(self):
        self.assertEqual(len(m.COLUMNS), 56)
        self.assertEqual(m.COLUMNS[:5], [0x07, 0x0B, 0x0D, 0x0E, 0x13])
        self.assertEqual(m.COLUMNS[-1], 0xE0)
        self.assertEqual(m.COLUMNS, sorted(set(m.COLUMNS)))

    def test_zero_word_is_valid(self):
        self.assertEqual(m.encode(0), 0)
        self.assertEqual(m.decode(0), (0, 0, m.CLEAN))

    def test_known_code_words(self):
        vectors = {
            0x1: 0x0700000000000001,
            0x00FFFFFFFFFFFFFF: 0xFFFFFFFFFFFFFFFF,
            0x000123456789ABCD: 0x8A0123456789ABCD,
            0x00091A0500810031: 0x9A091A0500810031,
        }
        for data, word in vectors.items():
            self.assertEqual(m.encode(data), word)
            self.assertEqual(m.decode(word), (data, 0, m.CLEAN))

    def test_single_bit_errors_corrected(self):
        generator = random.Random(11)
        for data in [0, m.DATA_MASK] + [generator.getrandbits(56) for _ in range(20)]:
            word = m.encode(data)
            for bit in range(64):
                decoded, syndrome, state = m.decode(word ^ (1 << bit))
                self.assertEqual(state, m.CORRECTED)
                self.assertEqual(decoded, data)
                self.assertNotEqual(syndrome, 0)

    def test_double_bit_errors_detected(self):
        generator = random.Random(12)
        for data in [0, m.DATA_MASK, generator.getrandbits(56)]:
            word = m.encode(data)
            for first, second in itertools.combinations(range(64), 2):
                state = m.decode(word ^ (1 << first) ^ (1 << second))[2]
                self.assertEqual(state, m.UNCORRECTABLE)


# HASHES AND LAYOUT
class HashTest(unittest.TestCase):
    def test_layers_by_hand(self):
        # 10.1.2.3 in group 3 hashes x = 0x0A0102
        self.assertEqual(m.substitute(0x0A0102, 6), 0xCFC5C6)
        self.assertEqual(m.permute(0xCFC5C6, 3, 1), 0x4D6DEC)
        self.assertEqual(m.substitute(0x4D6DEC, 6), 0x97A714)
        self.assertEqual(m.permute(0x97A714, 3, 2), 0x71497A)
        self.assertEqual(m.mix(3, 0x0A0102), 0xD59EDF)
        # 0xD59EDF folds to rotl(0xEDF, 3) ^ rotl(0xD59, 8) = 0x6FF ^ 0x9D5
        self.assertEqual(m.hash_code(3, ip("10.1.2.3")), 0xF2A)
        self.assertEqual(m.hash_group(3, ip("10.1.2.3")), (7, 1, 0x2A))

    def test_permutation(self):
        self.assertEqual(m.permute(0xCFC, 0, 1), 0xEDC)
        self.assertEqual(m.permute(0xCFC5C6CB, 5, 1), 0x1F0F575D)
        self.assertEqual(m.permute(0x52C20D07, 5, 2), 0x92426968)
        for group in range(6):
            nibbles = m.HASH_BITS[group] // 4
            for layer in (1, 2):
                offsets, lanes = m.wiring(group, layer)
                self.assertEqual(sorted(lanes), [0, 1, 2, 3])
                for i in range(nibbles):
                    for j in range(4):
                        moved = 1 << (4 * ((i + offsets[j]) % nibbles) + lanes[j])
                        self.assertEqual(m.permute(1 << (4 * i + j), group, layer), moved)

    def test_group_zero_is_one_to_one(self):
        self.assertEqual(len({m.hash_code(0, x << 20) for x in range(4096)}), 4096)

    def test_known_values(self):
        vectors = {
            0x0A010203: [(6, 1, 89), (2, 0, 235), (6, 1, 196), (7, 1, 42), (4, 0, 1), (6, 1, 191)],
            0xC0A80164: [(3, 1, 181), (7, 0, 245), (5, 1, 119), (1, 0, 44), (0, 1, 43), (4, 0, 7)],
            0xFFFFFFFF: [(5, 0, 170), (7, 0, 93), (7, 1, 175), (7, 1, 255), (7, 1, 235), (6, 1, 87)],
            0x80000001: [(3, 0, 85), (4, 0, 127), (7, 0, 234), (6, 1, 20), (4, 0, 222), (2, 0, 121)],
            0x00000000: [(4, 1, 153), (6, 0, 63), (5, 0, 226), (2, 1, 85), (5, 0, 184), (4, 1, 154)],
            0x12345678: [(1, 0, 251), (1, 1, 169), (3, 1, 206), (5, 1, 191), (4, 0, 115), (4, 0, 136)],
        }
        for dest, expected in vectors.items():
            self.assertEqual([tuple(m.hash_group(g, dest)) for g in range(6)], expected)

    def test_not_linear(self):
        # A linear hash gives h(a) ^ h(a^b) ^ h(a^c) ^ h(a^b^c) = 0 for every a, b and c.
        generator = random.Random(14)
        for group in range(6):
            width = m.HASH_BITS[group]
            zeros = 0
            for _ in range(400):
                a, b, c = (generator.getrandbits(width) << (32 - width) for _ in range(3))
                codes = [m.hash_code(group, d) for d in (a, a ^ b, a ^ c, a ^ b ^ c)]
                zeros += codes[0] ^ codes[1] ^ codes[2] ^ codes[3] == 0
            self.assertLess(zeros, 4)

    def test_aligned_blocks_spread(self):
        # the 64 hosts of a /26 and the four /24s of a /22 take nearly as many buckets
        generator = random.Random(15)
        for _ in range(20):
            pool = generator.getrandbits(26) << 6
            self.assertGreaterEqual(len({m.hash_code(5, pool | host) for host in range(64)}), 56)
            block = generator.getrandbits(22) << 10
            self.assertGreater(len({m.hash_code(3, block | (i << 8)) for i in range(4)}), 2)

    def test_blocks_over_nibble_pairs(self):
        # 1.7 times random leaves room for the noise of 32 blocks and still fails the (i + j) wiring
        generator = random.Random(16)
        for group in range(6):
            for pair in range(m.HASH_BITS[group] // 4 - 1):
                mean = block_collisions(m.hash_code, group, pair, 32, generator)
                self.assertLess(mean, 1.7 * RANDOM_COLLISIONS, (group, pair))

    def test_four_bank_map(self):
        generator = random.Random(13)
        for _ in range(200):
            dest = generator.getrandbits(32)
            for group in range(6):
                eight = m.hash_group(group, dest)
                four = m.hash_group(group, dest, map_four=True)
                self.assertEqual(four, (eight.bank & 3, eight.sub_bank, eight.bucket))

    def test_copies(self):
        self.assertEqual(len(m.copies(ip("10.8.0.0"), 21)), 8)
        self.assertEqual(len(m.copies(ip("10.0.0.0"), 8)), 16)
        self.assertEqual(m.copies(ip("10.8.0.0"), 23), [ip("10.8.0.0"), ip("10.8.1.0")])
        self.assertEqual(m.copies(ip("10.8.0.5"), 32), [ip("10.8.0.5")])

    def test_entry_layout(self):
        entry = m.Entry(1, 24, ip("10.1.2.0"), 0x1234, 1)
        data = entry.pack()
        self.assertEqual(data & 1, 1)
        self.assertEqual((data >> 1) & 0x3F, 24)
        self.assertEqual((data >> 7) & 0xFFFFFFFF, ip("10.1.2.0"))
        self.assertEqual((data >> 39) & 0xFFFF, 0x1234)
        self.assertEqual(data >> 55, 1)
        self.assertEqual(m.Entry.unpack(data), entry)

    def test_macro_split(self):
        row = [m.encode(i + 1) for i in range(8)]
        macros = m.row_to_macros(row)
        for macro in range(4):
            self.assertEqual(macros[macro] & m.WORD_MASK, row[2 * macro])
            self.assertEqual(macros[macro] >> 64, row[2 * macro + 1])


# UPDATE ENGINE
class UpdateTest(unittest.TestCase):
    def setUp(self):
        self.model = m.LpmModel()
        self.assertEqual(self.model.simple(m.CMD_MAP_EIGHT), m.OK)

    def fill_bucket(self, length=24, extra=1, seed=2):
        target = self.model.target(m.group_of(length), ip("10.1.2.0"), False)
        prefixes = same_bucket_routes(self.model, target, length, self.model.entries + extra, seed)
        return target, prefixes

    def test_insert_and_lookup(self):
        model = self.model
        self.assertEqual(model.insert(ip("10.1.2.0"), 24, 5), m.INSERTED)
        self.assertEqual(model.insert(ip("10.1.0.0"), 16, 6), m.INSERTED)
        self.assertEqual(model.lookup(ip("10.1.2.77")), (1, 5, 24))
        self.assertEqual(model.lookup(ip("10.1.3.77")), (1, 6, 16))
        self.assertEqual(model.lookup(ip("10.2.3.77")), (0, 0, 0))

    def test_replace_in_place(self):
        model = self.model
        model.insert(ip("10.1.2.0"), 24, 5)
        self.assertEqual(model.insert(ip("10.1.2.0"), 24, 9), m.REPLACED)
        self.assertEqual(model.lookup(ip("10.1.2.1")), (1, 9, 24))
        target = model.target(3, ip("10.1.2.0"), False)
        self.assertEqual(sum(e.valid for e in model.bucket_entries(target)), 1)

    def test_delete_and_reuse(self):
        model = self.model
        model.insert(ip("10.1.2.0"), 24, 5)
        self.assertEqual(model.delete(ip("10.1.2.0"), 24), m.DELETED)
        self.assertEqual(model.lookup(ip("10.1.2.1")), (0, 0, 0))
        self.assertEqual(model.delete(ip("10.1.2.0"), 24), m.NOT_FOUND)
        self.assertEqual(model.insert(ip("10.1.2.0"), 24, 7), m.INSERTED)
        self.assertEqual(model.lookup(ip("10.1.2.1")), (1, 7, 24))

    def test_spill_and_move_back(self):
        model = self.model
        target, prefixes = self.fill_bucket()
        for number, prefix in enumerate(prefixes[:-1]):
            self.assertEqual(model.insert(prefix, 24, number), m.INSERTED)
        self.assertEqual(model.insert(prefixes[-1], 24, 99), m.SPILLED)
        self.assertEqual(model.bucket_spill(target), 1)
        self.assertEqual(model.victims.used(), 1)
        self.assertEqual(model.lookup(prefixes[-1] | 5), (1, 99, 24))

        self.assertEqual(model.delete(prefixes[0], 24), m.MOVED)
        self.assertEqual(model.bucket_spill(target), 0)
        self.assertEqual(model.victims.used(), 0)
        self.assertEqual(model.bucket_entries(target)[0].prefix, prefixes[-1])
        self.assertEqual(model.lookup(prefixes[-1] | 5), (1, 99, 24))
        self.assertEqual(model.lookup(prefixes[0] | 5), (0, 0, 0))

    def test_spill_count_twice(self):
        model = self.model
        target, prefixes = self.fill_bucket(extra=2)
        for number, prefix in enumerate(prefixes):
            model.insert(prefix, 24, number)
        self.assertEqual(model.bucket_spill(target), 2)
        spill_bits = [e.spill for e in model.bucket_entries(target)]
        self.assertEqual(spill_bits[:5], [0, 1, 0, 0, 0])

    def test_victim_only_delete(self):
        model = self.model
        target, prefixes = self.fill_bucket()
        for number, prefix in enumerate(prefixes):
            model.insert(prefix, 24, number)
        self.assertEqual(model.delete(prefixes[-1], 24), m.DELETED)
        self.assertEqual(model.victims.used(), 0)
        self.assertEqual(model.bucket_spill(target), 0)
        self.assertEqual(model.lookup(prefixes[-1] | 5), (0, 0, 0))
        self.assertEqual(model.lookup(prefixes[1] | 5), (1, 1, 24))

    def test_victim_delete_on_bad_row(self):
        model = self.model
        target, prefixes = self.fill_bucket()
        for number, prefix in enumerate(prefixes):
            model.insert(prefix, 24, number)
        where = m.location(target.bank, target.sub_bank, target.bucket, 3)
        model.command(m.CMD_FLIP, location=where, data=0b11)
        self.assertEqual(model.delete(prefixes[-1], 24), m.UNCORRECTABLE_RESULT)
        self.assertEqual(model.victims.used(), 1)
        self.assertEqual(model.lookup(prefixes[-1] | 5), (1, len(prefixes) - 1, 24))

    def test_replace_in_victim(self):
        model = self.model
        target, prefixes = self.fill_bucket()
        for number, prefix in enumerate(prefixes):
            model.insert(prefix, 24, number)
        self.assertEqual(model.insert(prefixes[-1], 24, 77), m.REPLACED)
        self.assertEqual(model.victims.used(), 1)
        self.assertEqual(model.lookup(prefixes[-1] | 5), (1, 77, 24))

    def test_refused_when_victims_full(self):
        model = self.model
        generator = random.Random(5)
        spilled = 0
        while spilled < m.VICTIMS:
            target = m.Target(generator.randrange(8), generator.randrange(2), generator.randrange(256))
            prefixes = same_bucket_routes(model, target, 24, model.entries + 1, generator.random())
            for prefix in prefixes:
                result = model.insert(prefix, 24, 1)
            self.assertEqual(result, m.SPILLED)
            spilled += 1
        self.assertEqual(model.victims.used(), m.VICTIMS)
        extra = same_bucket_routes(model, target, 24, model.entries + 3, 9)
        extra = [p for p in extra if p not in prefixes][0]
        before = list(model.sub_bank(target).rows[target.bucket])
        self.assertEqual(model.insert(extra, 24, 2), m.FULL)
        self.assertEqual(model.sub_bank(target).rows[target.bucket], before)
        self.assertEqual(model.lookup(extra | 1), (0, 0, 0))
        counters = model.command(m.CMD_COUNTERS)[1]
        self.assertEqual(counters >> 48, 1)
        self.assertEqual((counters >> 32) & 0xFFFF, m.VICTIMS)

    def test_uncorrectable_row_stops_write(self):
        model = self.model
        target, prefixes = self.fill_bucket(extra=0)
        model.insert(prefixes[0], 24, 3)
        model.insert(prefixes[1], 24, 4)
        where = m.location(target.bank, target.sub_bank, target.bucket, 1)
        self.assertEqual(model.command(m.CMD_FLIP, location=where, data=0b101 << 10)[0], m.OK)
        before = list(model.sub_bank(target).rows[target.bucket])
        self.assertEqual(model.insert(prefixes[2], 24, 5), m.UNCORRECTABLE_RESULT)
        self.assertEqual(model.delete(prefixes[0], 24), m.UNCORRECTABLE_RESULT)
        self.assertEqual(model.sub_bank(target).rows[target.bucket], before)
        self.assertEqual(model.lookup(prefixes[1] | 1), (0, 0, 0))
        self.assertEqual(model.lookup(prefixes[0] | 1), (1, 3, 24))
        self.assertEqual(model.command(m.CMD_ENTRY_READ, location=where)[0], m.UNCORRECTABLE_RESULT)
        self.assertGreater(model.uncorrectable, 0)

    def test_corrected_word_is_used(self):
        model = self.model
        model.insert(ip("10.1.2.0"), 24, 5)
        target = model.target(3, ip("10.1.2.0"), False)
        where = m.location(target.bank, target.sub_bank, target.bucket, 0)
        model.command(m.CMD_FLIP, location=where, data=1 << 20)
        self.assertEqual(model.lookup(ip("10.1.2.1")), (1, 5, 24))
        self.assertEqual(model.corrected, 1)
        result, rdata, _ = model.command(m.CMD_ENTRY_READ, location=where)
        self.assertEqual(result, m.OK)
        self.assertEqual(rdata >> 56, m.COLUMNS[20])
        self.assertEqual(rdata & m.DATA_MASK, m.Entry(1, 24, ip("10.1.2.0"), 5, 0).pack())

    def test_entry_write_and_read(self):
        model = self.model
        where = m.location(3, 1, 17, 2)
        data = m.Entry(1, 20, ip("172.16.0.0"), 44, 0).pack()
        self.assertEqual(model.command(m.CMD_ENTRY_WRITE, location=where, data=data)[0], m.OK)
        self.assertEqual(model.command(m.CMD_ENTRY_READ, location=where)[1], data)
        self.assertEqual(model.sub_bank(m.Target(3, 1, 17)).rows[17][2], m.encode(data))

    def test_copy_expansion(self):
        model = self.model
        prefix = ip("10.8.0.0")
        self.assertEqual(model.insert(prefix, 21, 8), m.INSERTED)
        targets = model.route_targets(prefix, 21, False)
        self.assertEqual(len(set(targets)), 8)
        for target in targets:
            self.assertIn((prefix, 21), [(e.prefix, e.length) for e in model.bucket_entries(target)])
        for dest in covered(prefix, 21):
            self.assertEqual(model.lookup(dest), (1, 8, 21))
        self.assertEqual(model.lookup(ip("10.16.0.0")), (0, 0, 0))
        self.assertEqual(model.delete(prefix, 21), m.DELETED)
        for dest in covered(prefix, 21):
            self.assertEqual(model.lookup(dest), (0, 0, 0))

    def test_bad_routes(self):
        model = self.model
        self.assertEqual(model.insert(ip("10.0.0.0"), 7, 1), m.BAD_COMMAND)
        self.assertEqual(model.insert(ip("10.0.0.0"), 33, 1), m.BAD_COMMAND)
        self.assertEqual(model.insert(ip("10.1.2.1"), 24, 1), m.BAD_COMMAND)
        self.assertEqual(model.delete(ip("10.1.2.0"), 24, copy_removal=True), m.BAD_COMMAND)
        self.assertEqual(model.simple(15), m.BAD_COMMAND)

    def test_victim_registers(self):
        model = self.model
        cmd = m.CMD_VICTIM_WRITE
        result = model.command(cmd, prefix=ip("10.9.0.0"), route=m.route_word(16, 0xBEEF),
                               location=5, data=(1 << 16) | 0x123)[0]
        self.assertEqual(result, m.OK)
        result, rdata, ext = model.command(m.CMD_VICTIM_READ, location=5)
        self.assertEqual(rdata, (0xBEEF << 48) | (16 << 32) | ip("10.9.0.0"))
        self.assertEqual(ext, (1 << 12) | 0x123)
        self.assertEqual(model.lookup(ip("10.9.200.1")), (1, 0xBEEF, 16))


# POWER AND MAPS
class PowerTest(unittest.TestCase):
    def route_in_bank(self, model, bank, length=21, seed=1):
        group = m.group_of(length)
        return find_prefix(length, lambda p: model.target(group, p, False).bank == bank, seed)

    def test_reset_comes_up_in_four_bank_map(self):
        model = m.LpmModel()
        self.assertEqual(model.state, m.PS_ON)
        self.assertTrue(model.map_four)
        cold = m.LpmModel(power_good=False)
        self.assertEqual(cold.state, m.PS_OFF)
        self.assertEqual(cold.simple(m.CMD_MAP_EIGHT), m.REFUSED)
        cold.set_power_good(True)
        self.assertEqual(cold.state, m.PS_ON)

    def test_bank_off(self):
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        self.assertTrue(model.map_four)
        high = self.route_in_bank(model, 5, 24)
        low = self.route_in_bank(model, 2, 24)
        self.assertEqual(model.insert(high, 24, 1), m.BANK_OFF)
        self.assertEqual(model.victims.used(), 0)
        self.assertEqual(model.insert(low, 24, 1), m.INSERTED)
        self.assertEqual(model.insert(high, 24, 1, four_bank=True), m.INSERTED)
        self.assertEqual(model.lookup(high | 1), (1, 1, 24))
        self.assertEqual(model.command(m.CMD_ENTRY_READ, location=m.location(6, 0, 3, 0))[0],
                         m.BANK_OFF)
        self.assertEqual(model.command(m.CMD_FLIP, location=m.location(4, 1, 3, 0), data=1)[0],
                         m.BANK_OFF)
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.REFUSED)
        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
        self.assertEqual(model.insert(high, 24, 1), m.INSERTED)

    def test_power_down_clears_high_victims(self):
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        model.command(m.CMD_VICTIM_WRITE, prefix=ip("10.0.0.0"), route=m.route_word(8, 1),
                      location=0, data=(1 << 16) | m.Target(5, 0, 1).owner)
        model.command(m.CMD_VICTIM_WRITE, prefix=ip("11.0.0.0"), route=m.route_word(8, 1),
                      location=1, data=(1 << 16) | m.Target(1, 0, 1).owner)
        model.simple(m.CMD_POWER_DOWN)
        self.assertEqual([e.valid for e in model.victims.entries[:2]], [0, 1])
        model.command(m.CMD_VICTIM_WRITE, prefix=ip("12.0.0.0"), route=m.route_word(8, 1),
                      location=2, data=(1 << 16) | m.Target(6, 0, 1).owner)
        self.assertEqual(model.victims.entries[2].valid, 0)

    def test_down_blocked_by_refused_four_bank_insert(self):
        model = m.LpmModel(entries=6)
        model.simple(m.CMD_MAP_EIGHT)
        model.victims.entries = [m.VictimEntry(1, 0, 32, 0, 0)] * m.VICTIMS
        target = m.Target(1, 0, 9)
        prefixes = same_bucket_routes(model, target, 24, 7)
        results = [model.insert(p, 24, 1, four_bank=True) for p in prefixes]
        self.assertEqual(results[-1], m.FULL)
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.REFUSED)
        self.assertEqual(model.simple(m.CMD_MAP_EIGHT), m.OK)
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)

    def test_power_good_lost(self):
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        high = self.route_in_bank(model, 7, 24)
        model.insert(high, 24, 3)
        model.set_power_good(False)
        self.assertEqual(model.state, m.PS_OFF)
        self.assertTrue(model.map_four)
        self.assertEqual(model.insert(high, 24, 3), m.BANK_OFF)
        model.set_power_good(True)
        self.assertEqual(model.state, m.PS_ON)
        self.assertEqual(model.lookup(high | 1, map_four=False), (0, 0, 0))

    def test_reset_clears_table(self):
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        routes = [self.route_in_bank(model, bank, 24) for bank in (1, 5)]
        for prefix in routes:
            model.insert(prefix, 24, 5)
        model.command(m.CMD_VICTIM_WRITE, prefix=ip("10.0.0.0"), route=m.route_word(8, 1),
                      location=3, data=(1 << 16) | m.Target(2, 0, 1).owner)
        model.reset()
        model.simple(m.CMD_MAP_EIGHT)
        for prefix in routes + [ip("10.0.0.0")]:
            self.assertEqual(model.lookup(prefix | 1), (0, 0, 0))

    def test_copy_removal_mixed_banks(self):
        model = m.LpmModel(power_good=False)
        prefix = mixed_route(model)
        eight = model.route_targets(prefix, 21, False)
        dests = covered(prefix, 21)

        self.assertEqual(model.insert(prefix, 21, 7, four_bank=True), m.INSERTED)
        self.assertTrue(all(model.lookup(d) == (1, 7, 21) for d in dests))
        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
        self.assertEqual(model.insert(prefix, 21, 7), m.INSERTED)
        self.assertEqual(model.simple(m.CMD_MAP_EIGHT), m.OK)

        plain = m.LpmModel(power_good=False)
        plain.insert(prefix, 21, 7, four_bank=True)
        plain.simple(m.CMD_POWER_UP)
        plain.insert(prefix, 21, 7)
        plain.simple(m.CMD_MAP_EIGHT)
        plain.delete(prefix, 21, four_bank=True)
        self.assertIn((0, 0, 0), [plain.lookup(d) for d in dests])

        self.assertEqual(model.delete(prefix, 21, four_bank=True, copy_removal=True), m.DELETED)
        for dest in dests:
            self.assertEqual(model.lookup(dest), (1, 7, 21))
        for target in eight:
            folded = target._replace(bank=target.bank & 3)
            held = (prefix, 21) in [(e.prefix, e.length) for e in model.bucket_entries(folded) if e.valid]
            self.assertEqual(held, target.bank < 4)

    def test_copy_removal_skips_live_target(self):
        model = m.LpmModel(power_good=False, hash_function=paired_hash)
        prefix = self.route_in_bank(model, 2, 21)
        dests = covered(prefix, 21)
        model.insert(prefix, 21, 7, four_bank=True)
        model.simple(m.CMD_POWER_UP)
        model.insert(prefix, 21, 7)
        model.simple(m.CMD_MAP_EIGHT)
        self.assertEqual(model.removal_targets(prefix, 21), [])
        self.assertEqual(model.delete(prefix, 21, four_bank=True, copy_removal=True), m.NOT_FOUND)
        for dest in dests:
            self.assertEqual(model.lookup(dest), (1, 7, 21))

    def test_copy_removal_single_copy(self):
        model = m.LpmModel(power_good=False)
        high = self.route_in_bank(model, 6, 24)
        low = self.route_in_bank(model, 1, 24, seed=4)
        for prefix in (high, low):
            model.insert(prefix, 24, 7, four_bank=True)
        model.simple(m.CMD_POWER_UP)
        for prefix in (high, low):
            model.insert(prefix, 24, 7)
        model.simple(m.CMD_MAP_EIGHT)
        self.assertEqual(model.delete(high, 24, four_bank=True, copy_removal=True), m.DELETED)
        self.assertEqual(model.delete(low, 24, four_bank=True, copy_removal=True), m.NOT_FOUND)
        for dest in covered(high, 24) + covered(low, 24):
            self.assertEqual(model.lookup(dest), (1, 7, 24))
        folded = model.target(3, high, True)
        self.assertEqual(sum(e.valid for e in model.bucket_entries(folded)), 0)

    def test_stale_four_bank_copy(self):
        for removal in (False, True):
            model = m.LpmModel(power_good=False)
            prefix = self.route_in_bank(model, 6, 24)
            model.insert(prefix, 24, 7, four_bank=True)
            model.simple(m.CMD_POWER_UP)
            model.insert(prefix, 24, 7)
            model.simple(m.CMD_MAP_EIGHT)
            if removal:
                model.delete(prefix, 24, four_bank=True, copy_removal=True)
            self.assertEqual(model.delete(prefix, 24), m.DELETED)
            model.simple(m.CMD_MAP_FOUR)
            expected = (0, 0, 0) if removal else (1, 7, 24)
            self.assertEqual(model.lookup(prefix | 9), expected)


# SPREAD COPIES
class SpreadCopyTest(unittest.TestCase):
    def setUp(self):
        self.model = m.LpmModel()
        self.model.simple(m.CMD_MAP_EIGHT)

    def test_copies_spread_over_banks(self):
        banks = copy_banks(self.model, ip("10.8.0.0"), 21)
        self.assertEqual(banks, [3, 1, 3, 1, 1, 3, 7, 2])

    def test_two_copies_in_one_bucket(self):
        model = self.model
        prefix = shared_bucket_route(model)
        targets = model.route_targets(prefix, 29, False)
        shared = [t for t in targets if targets.count(t) > 1][0]
        dests = covered(prefix, 29)
        self.assertEqual(model.insert(prefix, 29, 4), m.INSERTED)
        held = [e for e in model.bucket_entries(shared) if e.valid and e.prefix == prefix]
        self.assertEqual(len(held), 1)
        self.assertEqual({model.lookup(d) for d in dests}, {(1, 4, 29)})
        self.assertEqual(model.insert(prefix, 29, 6), m.REPLACED)
        self.assertEqual({model.lookup(d) for d in dests}, {(1, 6, 29)})
        self.assertEqual(model.delete(prefix, 29), m.DELETED)
        self.assertEqual({model.lookup(d) for d in dests}, {(0, 0, 0)})
        self.assertEqual(sum(e.valid for e in model.bucket_entries(shared)), 0)

    def test_two_copies_spill_from_one_bucket(self):
        model = self.model
        prefix = shared_bucket_route(model)
        targets = model.route_targets(prefix, 29, False)
        shared = [t for t in targets if targets.count(t) > 1][0]
        fillers = same_bucket_routes(model, shared, 24, model.entries)
        for number, filler in enumerate(fillers):
            self.assertEqual(model.insert(filler, 24, number), m.INSERTED)
        self.assertEqual(model.insert(prefix, 29, 4), m.SPILLED)
        self.assertEqual(model.victims.used(), 1)
        self.assertEqual(model.bucket_spill(shared), 1)
        self.assertEqual({model.lookup(d) for d in covered(prefix, 29)}, {(1, 4, 29)})
        self.assertEqual(model.delete(prefix, 29), m.DELETED)
        self.assertEqual(model.victims.used(), 0)
        self.assertEqual(model.bucket_spill(shared), 0)
        self.assertEqual({model.lookup(d) for d in covered(prefix, 29)}, {(0, 0, 0)})
        self.assertEqual(model.lookup(fillers[0] | 1), (1, 0, 24))

    def test_victims_owned_by_both_halves(self):
        # two copies of one route spill, one from each half, and power-down keeps the low one
        model = self.model
        prefix = mixed_route(model)
        targets = model.route_targets(prefix, 21, False)
        high = [t for t in targets if t.bank >= 4][0]
        low = [t for t in targets if t.bank < 4][0]
        for target, seed in ((high, 2), (low, 3)):
            for filler in same_bucket_routes(model, target, 24, model.entries, seed):
                self.assertEqual(model.insert(filler, 24, 1), m.INSERTED)
        self.assertEqual(model.insert(prefix, 21, 4), m.SPILLED)
        owners = sorted(e.owner for e in model.victims.entries if e.valid)
        self.assertEqual(owners, sorted([high.owner, low.owner]))

        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        self.assertEqual([e.owner for e in model.victims.entries if e.valid], [low.owner])
        self.assertEqual(model.bucket_spill(low), 1)
        model.simple(m.CMD_POWER_UP)
        model.simple(m.CMD_MAP_EIGHT)
        self.assertEqual(model.bucket_spill(high), 0)
        self.assertEqual(model.delete(prefix, 21), m.DELETED)
        self.assertEqual(model.victims.used(), 0)
        self.assertEqual(model.bucket_spill(low), 0)
        self.assertEqual({model.lookup(d) for d in covered(prefix, 21)}, {(0, 0, 0)})


# UNREQUESTED LOSSES OF THE RAIL
def losses(model, clear=False):
    result, _, ext = model.command(m.CMD_COUNTERS | (m.FLAG_CLEAR if clear else 0))
    assert result == m.OK
    return m.ext_register(ext) >> 24


class RailLossTest(unittest.TestCase):
    def held_in(self, state):
        model = m.LpmModel(power_good=False)
        model.hold = {state}
        model.set_power_good(True)
        self.assertEqual(model.state, state)
        return model

    def test_loss_in_each_powered_state(self):
        for state in (m.PS_UP_RESET, m.PS_UP_SWEEP):
            model = self.held_in(state)
            model.set_power_good(False)
            self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1), state)
        model = m.LpmModel()
        model.set_power_good(False)
        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        model.hold = {m.PS_DOWN_MAP}
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        self.assertEqual(model.state, m.PS_DOWN_MAP)
        model.set_power_good(False)
        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))
        self.assertFalse(model.off_request)

        # the off request never rose, so the banks come back by themselves
        model.release()
        model.set_power_good(True)
        self.assertEqual((model.state, losses(model)), (m.PS_ON, 1))

    def test_fall_in_up_wait_good(self):
        # the rail is back before POWER_UP and falls again before the sequencer has seen it
        model = m.LpmModel()
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        model.set_power_good(True)
        self.assertEqual(model.state, m.PS_OFF)
        model.hold = {m.PS_UP_WAIT_GOOD}
        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
        model.set_power_good(False)
        self.assertEqual((model.state, losses(model)), (m.PS_UP_WAIT_GOOD, 0))
        model.release()
        model.set_power_good(True)
        self.assertEqual((model.state, losses(model)), (m.PS_ON, 0))

        # a fall one step later, in UP_RESET, is a loss
        model = m.LpmModel()
        model.simple(m.CMD_POWER_DOWN)
        model.set_power_good(True)
        model.hold = {m.PS_UP_RESET}
        model.simple(m.CMD_POWER_UP)
        self.assertEqual(model.state, m.PS_UP_RESET)
        model.set_power_good(False)
        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 1))

    def test_requested_and_idle_falls_count_none(self):
        model = m.LpmModel(power_good=False)
        model.set_power_good(False)
        model.set_power_good(True)
        self.assertEqual(losses(model), 0)
        model.simple(m.CMD_MAP_EIGHT)
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        self.assertEqual((model.state, model.power_good), (m.PS_OFF, False))
        self.assertEqual(model.simple(m.CMD_POWER_UP), m.OK)
        self.assertEqual((model.state, losses(model)), (m.PS_ON, 0))

        # the requested fall arrives while DOWN_WAIT_GOOD waits for it
        model.manager_follows = False
        model.simple(m.CMD_POWER_DOWN)
        self.assertEqual(model.state, m.PS_DOWN_WAIT_GOOD)
        model.set_power_good(False)
        self.assertEqual((model.state, losses(model)), (m.PS_OFF, 0))

    def test_saturation(self):
        model = m.LpmModel()
        model.set_power_good(False)
        model.hold = {m.PS_UP_RESET}
        seen = {}
        for count in range(2, 258):
            model.set_power_good(True)
            model.set_power_good(False)
            if count >= 254:
                seen[count] = losses(model)
        self.assertEqual(seen, {254: 254, 255: 255, 256: 255, 257: 255})
        self.assertEqual(losses(model, clear=True), 255)
        self.assertEqual(losses(model), 0)

    def test_loss_against_a_clear(self):
        # before the clear cycle the loss is returned and cleared, in it the loss is kept
        model = m.LpmModel()
        model.set_power_good(False)
        self.assertEqual(losses(model, clear=True), 1)
        self.assertEqual(losses(model), 0)
        model.set_power_good(True)
        model.during_clear = lambda model: model.set_power_good(False)
        self.assertEqual(losses(model, clear=True), 0)
        model.during_clear = None
        self.assertEqual(losses(model), 1)

    def test_resets(self):
        model = m.LpmModel()
        for _ in range(3):
            model.set_power_good(False)
            model.set_power_good(True)
        self.assertEqual(losses(model), 3)
        model.reset()
        self.assertEqual(losses(model), 0)

        # hresetn alone, with one more loss while it is low
        model.set_power_good(False)
        model.set_power_good(True)
        self.assertEqual(losses(model), 1)
        self.assertEqual(model.rdata_ext_register, 1 << 24)
        model.set_power_good(False)
        model.fabric_reset()
        self.assertEqual(model.rdata_ext_register, 0)
        self.assertEqual(losses(model), 2)

    def test_count_only_in_counters(self):
        model = m.LpmModel()
        model.set_power_good(False)
        model.set_power_good(True)
        model.command(m.CMD_VICTIM_WRITE, prefix=ip("10.0.0.0"), route=m.route_word(8, 1), location=2,
                      data=(1 << 16) | 0x123)
        self.assertEqual(losses(model), 1)
        for opcode in (m.CMD_NOP, m.CMD_MAP_FOUR, m.CMD_ENTRY_READ):
            self.assertEqual(model.command(opcode)[2], 0)
        model.command(m.CMD_VICTIM_READ, location=2)
        self.assertEqual(model.rdata_ext_register, (1 << 16) | 0x123)

    def test_power_run(self):
        # the counts that the bench's power test reads, step by step
        model = m.LpmModel(power_good=False)
        model.set_power_good(True)
        model.simple(m.CMD_MAP_EIGHT)
        counts = [losses(model)]

        # POWER_DOWN and POWER_UP with commands between
        model.simple(m.CMD_POWER_DOWN)
        model.simple(m.CMD_POWER_UP)
        model.simple(m.CMD_MAP_EIGHT)
        counts.append(losses(model))

        # rst_n while the power manager has not answered a POWER_DOWN, whose fall comes late
        model.manager_follows = False
        model.simple(m.CMD_POWER_DOWN)
        model.reset()
        model.manager_follows = True
        self.assertEqual(model.state, m.PS_ON)
        model.set_power_good(False)
        model.set_power_good(True)
        counts.append(losses(model, clear=True))

        # a loss in ON with lookups running
        model.simple(m.CMD_MAP_EIGHT)
        model.lookup(ip("10.1.2.3"))
        model.set_power_good(False)
        model.lookup(ip("10.1.2.3"))
        model.set_power_good(True)
        counts.append(losses(model, clear=True))

        # three rounds of power-down, power-up and a loss in ON
        for _ in range(3):
            model.simple(m.CMD_MAP_EIGHT)
            model.simple(m.CMD_POWER_DOWN)
            model.simple(m.CMD_POWER_UP)
            model.simple(m.CMD_MAP_EIGHT)
            model.set_power_good(False)
            model.set_power_good(True)
        counts.append(losses(model, clear=True))

        # nine losses during commands of a route with copies in both halves
        model.simple(m.CMD_MAP_EIGHT)
        prefix = spread_route(model)
        for _ in range(9):
            drop_power_good_at_copy(model, 2)
            self.assertEqual(model.insert(prefix, 21, 5), m.BANK_OFF)
            model.before_copy = None
            model.set_power_good(True)
            model.simple(m.CMD_MAP_EIGHT)
        counts.append(losses(model, clear=True))
        self.assertEqual(counts, [0, 0, 1, 1, 3, 9])


# POWER GOOD LOST DURING A COMMAND
class PowerGoodLostTest(unittest.TestCase):
    def setUp(self):
        self.model = m.LpmModel()
        self.model.simple(m.CMD_MAP_EIGHT)
        self.prefix = spread_route(self.model)
        self.dests = covered(self.prefix, 21)

    def load_both_maps(self, next_hop):
        # the banks_off table is ready, as before a planned power-down
        self.assertEqual(self.model.insert(self.prefix, 21, next_hop, four_bank=True), m.INSERTED)
        self.assertEqual(self.model.insert(self.prefix, 21, next_hop), m.INSERTED)

    def answers(self):
        return {self.model.lookup(dest) for dest in self.dests}

    def test_copy_order(self):
        handled = drop_power_good_at_copy(self.model, 0)
        self.assertEqual(self.model.insert(self.prefix, 21, 3), m.INSERTED)
        halves = [target.bank >= 4 for target in handled]
        self.assertEqual(halves, sorted(halves, reverse=True))
        eight = self.model.route_targets(self.prefix, 21, False)
        self.assertEqual(handled, [t for t in eight if t.bank >= 4] + [t for t in eight if t.bank < 4])

    def test_insert(self):
        before = always_on_state(self.model)
        handled = drop_power_good_at_copy(self.model, 2)
        self.assertEqual(self.model.insert(self.prefix, 21, 9), m.BANK_OFF)
        self.assertTrue(all(target.bank >= 4 for target in handled))
        self.assertEqual(always_on_state(self.model), before)
        self.assertEqual(self.answers(), {(0, 0, 0)})
        self.model.set_power_good(True)
        self.assertEqual(self.answers(), {(0, 0, 0)})

    def test_next_hop_change(self):
        self.load_both_maps(5)
        before = always_on_state(self.model)
        drop_power_good_at_copy(self.model, 2)
        self.assertEqual(self.model.insert(self.prefix, 21, 9), m.BANK_OFF)
        self.assertEqual(always_on_state(self.model), before)
        self.assertEqual(self.answers(), {(1, 5, 21)})

    def test_delete(self):
        self.load_both_maps(5)
        before = always_on_state(self.model)
        drop_power_good_at_copy(self.model, 2)
        self.assertEqual(self.model.delete(self.prefix, 21), m.BANK_OFF)
        self.assertEqual(always_on_state(self.model), before)
        self.assertEqual(self.answers(), {(1, 5, 21)})

    def test_loss_without_a_banks_off_table(self):
        # with no banks_off table held, the route keeps only its copies in banks 0 to 3
        self.assertEqual(self.model.insert(self.prefix, 21, 5), m.INSERTED)
        self.model.set_power_good(False)
        self.assertEqual(self.answers(), {(1, 5, 21), (0, 0, 0)})
        for dest in self.dests:
            if self.model.target(3, dest, False).bank < 4:
                self.assertEqual(self.model.lookup(dest), (1, 5, 21))

    def test_loss_after_the_last_high_copy(self):
        # the command then finishes on banks 0 to 3 alone
        self.assertEqual(self.model.insert(self.prefix, 21, 5), m.INSERTED)
        high = sum(bank >= 4 for bank in copy_banks(self.model, self.prefix, 21))
        drop_power_good_at_copy(self.model, high + 1)
        self.assertEqual(self.model.insert(self.prefix, 21, 9), m.REPLACED)
        self.assertIn((1, 9, 21), self.answers())

    def test_bank_off_before_any_copy(self):
        model = self.model
        self.assertEqual(model.simple(m.CMD_POWER_DOWN), m.OK)
        prefix = find_prefix(21, lambda p: sum(b >= 4 for b in copy_banks(model, p, 21)) == 1)
        before = always_on_state(model)
        handled = drop_power_good_at_copy(model, 0)
        self.assertEqual(model.insert(prefix, 21, 1), m.BANK_OFF)
        self.assertEqual(model.delete(prefix, 21), m.BANK_OFF)
        self.assertEqual(handled, [])
        self.assertEqual(always_on_state(model), before)
        self.assertEqual(model.insert(prefix, 21, 1, four_bank=True), m.INSERTED)



# BANKS_OFF TABLE HELD
def by_procedure(model, command, four_bank_first=True):
    order = (True, False) if four_bank_first else (False, True)
    for four_bank in order:
        # software stops at the loss of power good
        if not model.power_good:
            break
        command(four_bank)


class BanksOffTableTest(unittest.TestCase):
    def setUp(self):
        self.model = m.LpmModel()
        self.model.simple(m.CMD_MAP_EIGHT)
        self.prefix = spread_route(self.model)
        self.dests = covered(self.prefix, 21)

    def load_both_maps(self, model):
        self.assertEqual(model.insert(self.prefix, 21, 5, four_bank=True), m.INSERTED)
        self.assertEqual(model.insert(self.prefix, 21, 5), m.INSERTED)

    def commands(self):
        return (("next-hop change", lambda model, four_bank: model.insert(self.prefix, 21, 9, four_bank=four_bank)),
                ("delete", lambda model, four_bank: model.delete(self.prefix, 21, four_bank=four_bank)))

    def losses(self, command, four_bank_first):
        # a loss before, at every copy of, and after the two commands
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        self.load_both_maps(model)
        handled = drop_power_good_at_copy(model, 0)
        by_procedure(model, lambda four_bank: command(model, four_bank), four_bank_first)
        total = len(handled)
        for count in range(total + 2):
            model = m.LpmModel()
            model.simple(m.CMD_MAP_EIGHT)
            self.load_both_maps(model)
            if count == 0:
                model.set_power_good(False)
            elif count <= total:
                drop_power_good_at_copy(model, count)
            by_procedure(model, lambda four_bank: command(model, four_bank), four_bank_first)
            model.set_power_good(False)
            self.assertTrue(model.map_four)
            yield count, {model.lookup(dest) for dest in self.dests}

    def test_one_answer_after_any_loss(self):
        for name, command in self.commands():
            for count, answers in self.losses(command, True):
                self.assertEqual(len(answers), 1, (name, count, answers))

    def test_eight_bank_first_leaves_two_answers(self):
        # the order the procedure avoids
        split = [(name, count) for name, command in self.commands()
                 for count, answers in self.losses(command, False) if len(answers) > 1]
        self.assertTrue(split)

    def test_four_bank_copy_in_a_victim_entry(self):
        # both maps' copies of one /24 spill, the four-bank one to the lower victim entry
        model = self.model
        prefix = find_prefix(24, lambda p: model.target(3, p, False).bank >= 4, seed=4)
        eight = model.target(3, prefix, False)
        four = model.target(3, prefix, True)
        for target, seed in ((four, 5), (eight, 6)):
            for filler in same_bucket_routes(model, target, 24, model.entries, seed):
                self.assertEqual(model.insert(filler, 24, 1), m.INSERTED)
        self.assertEqual(model.insert(prefix, 24, 5, four_bank=True), m.SPILLED)
        self.assertEqual(model.insert(prefix, 24, 5), m.SPILLED)
        owners = [e.owner for e in model.victims.entries if e.valid]
        self.assertEqual(owners, [four.owner, eight.owner])

        by_procedure(model, lambda four_bank: model.insert(prefix, 24, 9, four_bank=four_bank))
        self.assertEqual(model.lookup(prefix | 7), (1, 9, 24))
        by_procedure(model, lambda four_bank: model.delete(prefix, 24, four_bank=four_bank))
        self.assertEqual(model.lookup(prefix | 7), (0, 0, 0))
        self.assertEqual(model.victims.used(), 0)

# LONGEST MATCH AGAINST BRUTE FORCE
class LongestMatchTest(unittest.TestCase):
    def random_route(self, generator, bases):
        length = generator.choice([8, 12, 14, 16, 18, 20, 21, 22, 23, 24, 24, 24, 26, 28, 30, 32, 32])
        value = (generator.choice(bases) << 24) | generator.getrandbits(24)
        return value & ~((1 << (32 - length)) - 1) & 0xFFFFFFFF, length

    def check(self, model, routes, generator, bases, count):
        dests = [(generator.choice(bases) << 24) | generator.getrandbits(24) for _ in range(count)]
        for prefix, length in list(routes)[:count]:
            dests.append(prefix)
            dests.append(prefix | ((1 << (32 - length)) - 1))
        for dest in dests:
            self.assertEqual(model.lookup(dest), brute_force(routes, dest), hex(dest))

    def churn(self, model, generator, bases, steps, four_bank=False):
        routes = {}
        for step in range(steps):
            if routes and generator.random() < 0.3:
                key = generator.choice(sorted(routes))
                self.assertIn(model.delete(*key, four_bank=four_bank), (m.DELETED, m.MOVED))
                del routes[key]
                continue
            key = self.random_route(generator, bases)
            result = model.insert(key[0], key[1], step & 0xFFFF, four_bank=four_bank)
            if result == m.FULL:
                model.delete(*key, four_bank=four_bank)
                routes.pop(key, None)
            else:
                self.assertIn(result, (m.INSERTED, m.REPLACED, m.SPILLED))
                routes[key] = step & 0xFFFF
        return routes

    def test_random_tables(self):
        generator = random.Random(21)
        model = m.LpmModel()
        model.simple(m.CMD_MAP_EIGHT)
        bases = [10, 172, 192]
        routes = self.churn(model, generator, bases, 1500)
        self.check(model, routes, generator, bases, 1500)

    def test_random_tables_banks_off(self):
        generator = random.Random(22)
        model = m.LpmModel(entries=6, power_good=False)
        bases = [10, 100]
        routes = self.churn(model, generator, bases, 800, four_bank=True)
        self.check(model, routes, generator, bases, 800)

    def test_crowded_buckets(self):
        # few buckets, so spills, moves and refused inserts are frequent
        generator = random.Random(23)
        model = m.LpmModel(hash_function=narrow_hash)
        model.simple(m.CMD_MAP_EIGHT)
        bases = [10]
        routes = self.churn(model, generator, bases, 600)
        self.assertGreater(model.victims.used() + model.refused_inserts, 0)
        self.assertGreater(model.spilled_inserts, 16)
        self.check(model, routes, generator, bases, 600)


# ISSUE AND LATENCY
class IssueTest(unittest.TestCase):
    def test_grant_lowest_numbered(self):
        self.assertEqual(m.grant({0, 1, 2, 3, 4, 5}, [3, 3, 7, 3, 7, 9]), {0, 2, 5})
        self.assertEqual(m.grant({1, 3, 4}, [3, 3, 7, 3, 7, 9]), {1, 4})
        self.assertEqual(m.grant({0, 1, 2}, [1, 2, 3, 0, 0, 0], frozenset({2})), {0, 2})
        self.assertEqual(m.issue_schedule([3, 3, 7, 3, 7, 9]), [{0, 2, 5}, {1, 4}, {3}])

    def test_latency_without_conflict(self):
        free = find_prefix(32, lambda d: max(sub_bank_load(d)) == 1)
        records = m.IssueModel().run([free] * 20)
        self.assertEqual([r.result_edge - r.accept_edge for r in records], [11] * 20)
        self.assertEqual([r.accept_edge for r in records], list(range(1, 21)))
        self.assertEqual(m.cycles_per_lookup(records), 1.0)

    def test_conflicts_add_cycles(self):
        heavy = find_prefix(32, lambda d: max(sub_bank_load(d)) == 3)
        records = m.IssueModel().run([heavy] * 10)
        self.assertEqual([r.issue_cycles for r in records], [3] * 10)
        self.assertEqual(records[0].result_edge - records[0].accept_edge, 13)
        self.assertEqual(m.cycles_per_lookup(records), 3.0)
        self.assertEqual([r.index for r in records], list(range(10)))

    def test_reserved_sub_bank_stalls(self):
        free = find_prefix(32, lambda d: max(sub_bank_load(d)) == 1)
        blocked = m.hash_group(2, free).sub_bank_number
        model = m.IssueModel(reserved=lambda edge: frozenset({blocked}) if edge <= 6 else frozenset())
        records = model.run([free])
        self.assertEqual(records[0].issue_cycles, 4)
        self.assertEqual(records[0].result_edge, 1 + 11 + 3)

    def test_random_rate(self):
        generator = random.Random(31)
        dests = [generator.getrandbits(32) for _ in range(4000)]
        on = m.cycles_per_lookup(m.IssueModel().run(dests))
        off = m.cycles_per_lookup(m.IssueModel(map_four=True).run(dests))
        self.assertLess(on, 2.0)
        self.assertLess(off, 3.0)
        self.assertGreater(off, on)


if __name__ == "__main__":
    unittest.main()
