import collections

ENTRIES = 8
WORDS = 8
BANKS = 8
SUB_BANKS = 16
BUCKETS = 256
VICTIMS = 16
PROBES = 6
SPILL_WORDS = 5
MAX_SPILL = 16
COUNTER_MAX = 0xFFFF
LOSS_MAX = 0xFF

DATA_MASK = (1 << 56) - 1
WORD_MASK = (1 << 64) - 1
SPILL_BIT = 1 << 55

# LENGTH GROUPS
GROUP_LENGTHS = ((8, 12), (13, 16), (17, 20), (21, 24), (25, 28), (29, 32))
HASH_BITS = (12, 16, 20, 24, 28, 32)


def group_of(length):
    for group, (shortest, longest) in enumerate(GROUP_LENGTHS):
        if shortest <= length <= longest:
            return group
    raise ValueError("length %d has no group" % length)


def matches(prefix, length, dest):
    if length > 32:
        return False
    return ((dest ^ prefix) & 0xFFFFFFFF) >> (32 - length) == 0


# HASHES
class Target(collections.namedtuple("Target", "bank sub_bank bucket")):
    @property
    def sub_bank_number(self):
        return self.bank * 2 + self.sub_bank

    @property
    def owner(self):
        return (self.bank << 9) | (self.sub_bank << 8) | self.bucket


# PRESENT's S-box, applied to every nibble of the hashed bits
SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)
ROUNDS = 3


def rotl12(value, amount):
    value &= 0xFFF
    return ((value << amount) | (value >> (12 - amount))) & 0xFFF


def substitute(value, nibbles):
    return sum(SBOX[(value >> (4 * i)) & 0xF] << (4 * i) for i in range(nibbles))


# WIRING BETWEEN LAYERS
# Bit j of nibble i moves to bit lane[j] of nibble (i + offset[j]) mod N, with the first
# table after layer one and the second after layer two.
FIRST_OFFSETS = ((0, 1, 2, 0), (0, 3, 3, 3), (0, 2, 2, 2), (0, 3, 3, 3), (0, 5, 0, 2), (0, 4, 5, 3))
SECOND_OFFSETS = ((0, 1, 2, 0), (0, 3, 3, 3), (0, 1, 1, 1), (0, 3, 3, 3), (0, 1, 1, 4), (0, 5, 4, 5))
FIRST_LANES = ((0, 1, 2, 3), (0, 3, 2, 1), (0, 1, 2, 3), (0, 1, 2, 3), (0, 1, 2, 3), (3, 1, 0, 2))
SECOND_LANES = ((0, 1, 2, 3), (0, 3, 2, 1), (0, 1, 2, 3), (0, 1, 2, 3), (0, 1, 2, 3), (3, 2, 1, 0))


def wiring(group, layer):
    if layer == 1:
        return FIRST_OFFSETS[group], FIRST_LANES[group]
    return SECOND_OFFSETS[group], SECOND_LANES[group]


def permute(value, group, layer):
    nibbles = HASH_BITS[group] // 4
    offsets, lanes = wiring(group, layer)
    moved = 0
    for i in range(nibbles):
        for j in range(4):
            moved |= ((value >> (4 * i + j)) & 1) << (4 * ((i + offsets[j]) % nibbles) + lanes[j])
    return moved


def mix(group, hashed):
    nibbles = HASH_BITS[group] // 4
    for layer in range(ROUNDS):
        if layer:
            hashed = permute(hashed, group, layer)
        hashed = substitute(hashed, nibbles)
    return hashed


def fold(group, mixed):
    c0 = mixed & 0xFFF
    c1 = (mixed >> 12) & 0xFFF
    c2 = (mixed >> 24) & 0xFFF
    return rotl12(c0, group) ^ rotl12(c1, (group + 5) % 12) ^ rotl12(c2, (group + 9) % 12)


def hash_code(group, dest):
    width = HASH_BITS[group]
    return fold(group, mix(group, (dest & 0xFFFFFFFF) >> (32 - width)))


def hash_group(group, dest, map_four=False):
    code = hash_code(group, dest)
    bank = code >> 9
    if map_four:
        bank &= 3
    return Target(bank, (code >> 8) & 1, code & 0xFF)


def copies(prefix, length):
    width = HASH_BITS[group_of(length)]
    if length >= width:
        return [prefix]
    return [prefix | (index << (32 - width)) for index in range(1 << (width - length))]


# SEC-DED (64,56) HSIAO CODE
COLUMNS = [value for value in range(256) if bin(value).count("1") == 3]
CHECK_MASKS = [sum(1 << j for j, column in enumerate(COLUMNS) if column >> k & 1) for k in range(8)]
COLUMN_BIT = {column: j for j, column in enumerate(COLUMNS)}

CLEAN, CORRECTED, UNCORRECTABLE = 0, 1, 2


def check_bits(data):
    return sum((bin(data & mask).count("1") & 1) << k for k, mask in enumerate(CHECK_MASKS))


def encode(data):
    data &= DATA_MASK
    return (check_bits(data) << 56) | data


def decode(word):
    data = word & DATA_MASK
    syndrome = (word >> 56) ^ check_bits(data)
    if syndrome == 0:
        return data, syndrome, CLEAN
    if syndrome in COLUMN_BIT:
        return data ^ (1 << COLUMN_BIT[syndrome]), syndrome, CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, syndrome, CORRECTED
    return data, syndrome, UNCORRECTABLE


# ENTRY WORD
class Entry(collections.namedtuple("Entry", "valid length prefix next_hop spill")):
    def pack(self):
        return ((self.valid & 1)
                | (self.length & 0x3F) << 1
                | (self.prefix & 0xFFFFFFFF) << 7
                | (self.next_hop & 0xFFFF) << 39
                | (self.spill & 1) << 55)

    @classmethod
    def unpack(cls, data):
        return cls(data & 1, (data >> 1) & 0x3F, (data >> 7) & 0xFFFFFFFF,
                   (data >> 39) & 0xFFFF, (data >> 55) & 1)


def spill_count(datas):
    return sum(((datas[i] >> 55) & 1) << i for i in range(SPILL_WORDS))


def with_spill_count(datas, count):
    updated = list(datas)
    for i in range(SPILL_WORDS):
        updated[i] = (updated[i] & ~SPILL_BIT) | (((count >> i) & 1) << 55)
    return updated


def row_to_macros(row):
    bits = sum(word << (64 * i) for i, word in enumerate(row))
    return [(bits >> (128 * m)) & ((1 << 128) - 1) for m in range(4)]


# PARTITION OPERATIONS AND STATUS
OP_LOOKUP, OP_INSERT, OP_DELETE, OP_SPILL_DEC, OP_READ, OP_WRITE, OP_FLIP = range(7)

(ST_OK, ST_INSERTED, ST_REPLACED, ST_SPILLED, ST_DELETED, ST_MOVED,
 ST_NOT_FOUND_OR_FULL, ST_UNCORRECTABLE) = range(8)

Hit = collections.namedtuple("Hit", "length next_hop")
ProbeResult = collections.namedtuple("ProbeResult", "hit corrected uncorrectable")


class SubBank:
    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.rows = None

    def sweep(self):
        self.rows = [[0] * WORDS for _ in range(BUCKETS)]

    def power_off(self):
        self.rows = None

    def _decoded(self, bucket):
        return [decode(word) for word in self.rows[bucket]]

    def _read_for_write(self, bucket, skip_slot=None):
        decoded = self._decoded(bucket)
        for slot in range(self.entries):
            if slot != skip_slot and decoded[slot][2] == UNCORRECTABLE:
                return None
        return [data for data, _, _ in decoded]

    def _write(self, bucket, datas):
        self.rows[bucket] = [encode(datas[i]) if i < self.entries else 0 for i in range(WORDS)]

    # lookup probe
    def lookup(self, bucket, key):
        best = None
        corrected = False
        uncorrectable = False
        for data, _, state in self._decoded(bucket)[:self.entries]:
            if state == UNCORRECTABLE:
                uncorrectable = True
                continue
            if state == CORRECTED:
                corrected = True
            entry = Entry.unpack(data)
            if not entry.valid or not matches(entry.prefix, entry.length, key):
                continue
            if best is None or entry.length > best.length:
                best = Hit(entry.length, entry.next_hop)
        return ProbeResult(best, corrected, uncorrectable)

    # read-modify-write operations
    def insert(self, bucket, prefix, length, next_hop, may_spill):
        datas = self._read_for_write(bucket)
        if datas is None:
            return ST_UNCORRECTABLE
        entries = [Entry.unpack(data) for data in datas[:self.entries]]
        for slot, entry in enumerate(entries):
            if entry.valid and entry.prefix == prefix and entry.length == length:
                datas[slot] = entry._replace(next_hop=next_hop).pack()
                self._write(bucket, datas)
                return ST_REPLACED
        for slot, entry in enumerate(entries):
            if not entry.valid:
                datas[slot] = Entry(1, length, prefix, next_hop, entry.spill).pack()
                self._write(bucket, datas)
                return ST_INSERTED
        count = spill_count(datas)
        if may_spill and count < MAX_SPILL:
            self._write(bucket, with_spill_count(datas, count + 1))
            return ST_SPILLED
        return ST_NOT_FOUND_OR_FULL

    def delete(self, bucket, prefix, length, move_data=0):
        datas = self._read_for_write(bucket)
        if datas is None:
            return ST_UNCORRECTABLE
        for slot in range(self.entries):
            entry = Entry.unpack(datas[slot])
            if entry.valid and entry.prefix == prefix and entry.length == length:
                break
        else:
            return ST_NOT_FOUND_OR_FULL
        datas[slot] &= SPILL_BIT
        count = spill_count(datas)
        status = ST_DELETED
        if count and move_data & 1:
            datas[slot] |= move_data & DATA_MASK & ~SPILL_BIT
            datas = with_spill_count(datas, count - 1)
            status = ST_MOVED
        self._write(bucket, datas)
        return status

    def spill_dec(self, bucket):
        datas = self._read_for_write(bucket)
        if datas is None:
            return ST_UNCORRECTABLE
        count = spill_count(datas)
        self._write(bucket, with_spill_count(datas, max(count - 1, 0)))
        return ST_OK

    def read(self, bucket, slot):
        data, syndrome, state = decode(self.rows[bucket][slot])
        status = ST_UNCORRECTABLE if state == UNCORRECTABLE else ST_OK
        return status, (syndrome << 56) | data

    def write(self, bucket, slot, data):
        datas = self._read_for_write(bucket, skip_slot=slot)
        if datas is None:
            return ST_UNCORRECTABLE
        datas[slot] = data & DATA_MASK
        self._write(bucket, datas)
        return ST_OK

    def flip(self, bucket, slot, mask):
        self.rows[bucket][slot] ^= mask & WORD_MASK
        return ST_OK


class Bank:
    def __init__(self, number, entries=ENTRIES):
        self.number = number
        self.sub_banks = [SubBank(entries), SubBank(entries)]

    @property
    def powered(self):
        return self.sub_banks[0].rows is not None

    def sweep(self):
        for sub_bank in self.sub_banks:
            sub_bank.sweep()

    def power_off(self):
        for sub_bank in self.sub_banks:
            sub_bank.power_off()

    def lookup(self, probes, key):
        # both sub-banks answer in one cycle, ties go to sub-bank 0
        best = None
        corrected = False
        uncorrectable = False
        for sub_bank, bucket in sorted(probes):
            result = self.sub_banks[sub_bank].lookup(bucket, key)
            corrected |= result.corrected
            uncorrectable |= result.uncorrectable
            if result.hit and (best is None or result.hit.length > best.length):
                best = result.hit
        return ProbeResult(best, corrected, uncorrectable)


# VICTIM TABLE
class VictimEntry(collections.namedtuple("VictimEntry", "valid prefix length next_hop owner")):
    pass


EMPTY_VICTIM = VictimEntry(0, 0, 0, 0, 0)


class VictimTable:
    def __init__(self):
        self.entries = [EMPTY_VICTIM] * VICTIMS

    def clear(self, index=None):
        if index is None:
            self.entries = [EMPTY_VICTIM] * VICTIMS
        else:
            self.entries[index] = EMPTY_VICTIM

    def find(self, prefix, length, owner):
        for index, entry in enumerate(self.entries):
            if entry.valid and (entry.prefix, entry.length, entry.owner) == (prefix, length, owner):
                return index
        return None

    def first_free(self):
        for index, entry in enumerate(self.entries):
            if not entry.valid:
                return index
        return None

    def first_owned(self, owner):
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.owner == owner:
                return index
        return None

    def clear_banks(self, banks):
        for index, entry in enumerate(self.entries):
            if entry.valid and (entry.owner >> 9) in banks:
                self.entries[index] = EMPTY_VICTIM

    def lookup(self, key):
        best = None
        for entry in self.entries:
            if entry.valid and matches(entry.prefix, entry.length, key):
                if best is None or entry.length > best.length:
                    best = Hit(entry.length, entry.next_hop)
        return best

    def used(self):
        return sum(entry.valid for entry in self.entries)


# ISSUE ARBITRATION
def grant(pending, sub_banks, reserved=frozenset()):
    granted = set()
    for probe in sorted(pending):
        if sub_banks[probe] in reserved:
            continue
        if any(other < probe and sub_banks[other] == sub_banks[probe] for other in pending):
            continue
        granted.add(probe)
    return granted


def issue_schedule(sub_banks):
    pending = set(range(len(sub_banks)))
    schedule = []
    while pending:
        granted = grant(pending, sub_banks)
        schedule.append(granted)
        pending -= granted
    return schedule


# COMMANDS AND RESULTS
(CMD_NOP, CMD_INSERT, CMD_DELETE, CMD_ENTRY_READ, CMD_ENTRY_WRITE, CMD_FLIP, CMD_VICTIM_READ,
 CMD_VICTIM_WRITE, CMD_MAP_EIGHT, CMD_MAP_FOUR, CMD_POWER_DOWN, CMD_POWER_UP, CMD_COUNTERS) = range(13)

FLAG_FOUR_BANK = 1 << 4
FLAG_COPY_REMOVAL = 1 << 5
FLAG_CLEAR = 1 << 6

(OK, INSERTED, REPLACED, SPILLED, DELETED, MOVED, NOT_FOUND, FULL, UNCORRECTABLE_RESULT,
 BANK_OFF, REFUSED, RESET, BAD_COMMAND) = range(13)

STATUS_TO_INSERT_RESULT = {ST_INSERTED: INSERTED, ST_REPLACED: REPLACED, ST_SPILLED: SPILLED,
                           ST_NOT_FOUND_OR_FULL: FULL, ST_UNCORRECTABLE: UNCORRECTABLE_RESULT}
STATUS_TO_DELETE_RESULT = {ST_DELETED: DELETED, ST_MOVED: MOVED, ST_NOT_FOUND_OR_FULL: NOT_FOUND,
                           ST_UNCORRECTABLE: UNCORRECTABLE_RESULT}
STATUS_TO_RESULT = {ST_OK: OK, ST_UNCORRECTABLE: UNCORRECTABLE_RESULT}

# POWER STATES
(PS_OFF, PS_UP_WAIT_GOOD, PS_UP_RESET, PS_UP_SWEEP, PS_ON, PS_DOWN_MAP, PS_DOWN_WAIT_GOOD) = range(7)

# a fall of power good in these states is an unrequested loss of the rail
POWERED_STATES = (PS_UP_RESET, PS_UP_SWEEP, PS_ON, PS_DOWN_MAP)
# the reset of banks 4 to 7 is asserted in these
RESET_STATES = (PS_OFF, PS_UP_WAIT_GOOD, PS_UP_RESET, PS_DOWN_WAIT_GOOD)

LookupResult = collections.namedtuple("LookupResult", "hit next_hop length")


def location(bank=0, sub_bank=0, bucket=0, slot=0):
    return (bank << 13) | (sub_bank << 12) | (bucket << 4) | slot


def route_word(length, next_hop=0):
    return ((next_hop & 0xFFFF) << 16) | (length & 0x3F)


def ext_register(rdata_ext):
    # RDATA_EXT as read on the bus: loss count, victim valid and owner
    return ((rdata_ext >> 13) & 0xFF) << 24 | ((rdata_ext >> 12) & 1) << 16 | (rdata_ext & 0xFFF)


def pick(default, statuses, precedence):
    for status in precedence:
        if status in statuses:
            return status
    return default


class LpmModel:
    def __init__(self, entries=ENTRIES, power_good=True, hash_function=hash_group):
        self.entries = entries
        self.hash_function = hash_function
        self.before_copy = None
        self.during_clear = None
        self.hold = set()
        self.manager_follows = True
        self.answer = (0, 0, 0)
        self.banks = [Bank(number, entries) for number in range(BANKS)]
        self.victims = VictimTable()
        self.reset(power_good)

    # RESET AND POWER
    def reset(self, power_good=True):
        self.victims.clear()
        self.corrected = 0
        self.uncorrectable = 0
        self.refused_inserts = 0
        self.spilled_inserts = 0
        self.rail_losses = 0
        self.map_four = True
        self.down_blocked = False
        self.off_request = False
        self.power_good = power_good
        for bank in self.banks[:4]:
            bank.sweep()
        self._enter(PS_OFF)
        self._run()

    # SEQUENCER
    # The steps follow one another at once, except in a state that a test holds, and the power
    # manager answers a request at once unless manager_follows is cleared.
    def _enter(self, state):
        self.state = state
        if state != PS_ON:
            self.map_four = True
        if state in RESET_STATES:
            self.victims.clear_banks(range(4, 8))
        if state == PS_OFF:
            for bank in self.banks[4:]:
                bank.power_off()
        if state == PS_UP_SWEEP:
            for bank in self.banks[4:]:
                bank.sweep()
        if state == PS_DOWN_WAIT_GOOD:
            self.off_request = True

    def _next_state(self):
        if self.state == PS_OFF and self.power_good and not self.off_request:
            return PS_UP_RESET
        if self.state == PS_UP_WAIT_GOOD and self.power_good:
            return PS_UP_RESET
        if self.state == PS_DOWN_WAIT_GOOD and not self.power_good:
            return PS_OFF
        steps = {PS_UP_RESET: PS_UP_SWEEP, PS_UP_SWEEP: PS_ON, PS_DOWN_MAP: PS_DOWN_WAIT_GOOD}
        return steps.get(self.state, self.state)

    def _run(self):
        while self.state not in self.hold:
            following = self._next_state()
            if following == self.state:
                break
            self._enter(following)

    def release(self):
        self.hold = set()
        self._run()

    def set_power_good(self, level):
        self.power_good = level
        if not level and self.state in POWERED_STATES:
            self.rail_losses = min(self.rail_losses + 1, LOSS_MAX)
            self._enter(PS_OFF)
        self._run()

    # AHB SIDE
    # hresetn alone clears the result and read-data registers and leaves the core alone.
    def fabric_reset(self):
        self.answer = (0, 0, 0)

    @property
    def rdata_ext_register(self):
        return ext_register(self.answer[2])

    @property
    def banks_on(self):
        return self.state == PS_ON

    def bank_on(self, bank):
        return bank < 4 or self.banks_on

    def _bank_in_reset(self, bank):
        return bank >= 4 and self.state in RESET_STATES

    # TARGETS
    def target(self, group, dest, map_four):
        return self.hash_function(group, dest, map_four)

    def route_targets(self, prefix, length, map_four):
        group = group_of(length)
        return [self.target(group, copy, map_four) for copy in copies(prefix, length)]

    def command_targets(self, prefix, length, map_four):
        # Copies in banks 4 to 7 go first, so a loss of power good ends the command before
        # any always-on row has changed.
        targets = self.route_targets(prefix, length, map_four)
        return [t for t in targets if t.bank >= 4] + [t for t in targets if t.bank < 4]

    def removal_targets(self, prefix, length):
        group = group_of(length)
        eight = [self.target(group, copy, False) for copy in copies(prefix, length)]
        four = [self.target(group, copy, True) for copy in copies(prefix, length)]
        live = set(eight)
        return [old for new, old in zip(eight, four) if new.bank >= 4 and old not in live]

    def sub_bank(self, target):
        return self.banks[target.bank].sub_banks[target.sub_bank]

    def _copy_allowed(self, target):
        # A test can drop power good here, between two copies of one command.
        if self.before_copy is not None:
            self.before_copy(self, target)
        return self.bank_on(target.bank)

    # LOOKUP
    def probe_targets(self, dest, map_four=None):
        if map_four is None:
            map_four = self.map_four
        return [self.target(group, dest, map_four) for group in range(PROBES)]

    def lookup(self, dest, map_four=None):
        targets = self.probe_targets(dest, map_four)
        schedule = issue_schedule([t.sub_bank_number for t in targets])
        # Equal lengths go to the lower bank over all issue cycles, then to the earlier cycle.
        best = None
        best_bank = None
        for granted in schedule:
            for bank in range(BANKS):
                probes = [(targets[p].sub_bank, targets[p].bucket) for p in sorted(granted)
                          if targets[p].bank == bank]
                if not probes:
                    continue
                result = self.banks[bank].lookup(probes, dest)
                if result.corrected:
                    self.corrected = min(self.corrected + 1, COUNTER_MAX)
                if result.uncorrectable:
                    self.uncorrectable = min(self.uncorrectable + 1, COUNTER_MAX)
                if result.hit and (best is None or result.hit.length > best.length
                                   or (result.hit.length == best.length and bank < best_bank)):
                    best = result.hit
                    best_bank = bank
        victim = self.victims.lookup(dest)
        if victim and (best is None or victim.length > best.length):
            best = victim
        if best is None:
            return LookupResult(0, 0, 0)
        return LookupResult(1, best.next_hop, best.length)

    # COMMAND INTERFACE
    def command(self, cmd, prefix=0, route=0, location=0, data=0):
        opcode = cmd & 0xF
        four_bank = bool(cmd & FLAG_FOUR_BANK)
        copy_removal = bool(cmd & FLAG_COPY_REMOVAL)
        clear = bool(cmd & FLAG_CLEAR)
        length = route & 0x3F
        next_hop = (route >> 16) & 0xFFFF
        slot = location & 0x7
        target = Target((location >> 13) & 7, (location >> 12) & 1, (location >> 4) & 0xFF)
        rdata = 0
        rdata_ext = 0

        if opcode == CMD_NOP:
            result = OK
        elif opcode == CMD_INSERT:
            result = self._insert(prefix, length, next_hop, four_bank)
        elif opcode == CMD_DELETE:
            result = self._delete(prefix, length, four_bank, copy_removal)
        elif opcode in (CMD_ENTRY_READ, CMD_ENTRY_WRITE, CMD_FLIP):
            result, rdata = self._entry(opcode, target, slot, data)
        elif opcode == CMD_VICTIM_READ:
            entry = self.victims.entries[location & 0xF]
            rdata = ((entry.next_hop << 16 | entry.length) << 32) | entry.prefix
            rdata_ext = (entry.valid << 12) | entry.owner
            result = OK
        elif opcode == CMD_VICTIM_WRITE:
            self.victims.entries[location & 0xF] = VictimEntry(
                (data >> 16) & 1, prefix, length, next_hop, data & 0xFFF)
            self.victims.clear_banks([b for b in range(BANKS) if self._bank_in_reset(b)])
            result = OK
        elif opcode == CMD_MAP_EIGHT:
            result = REFUSED
            if self.banks_on:
                self.map_four = False
                self.down_blocked = False
                result = OK
        elif opcode == CMD_MAP_FOUR:
            self.map_four = True
            self.down_blocked = False
            result = OK
        elif opcode == CMD_POWER_DOWN:
            result = REFUSED
            if self.state == PS_ON and not self.down_blocked:
                self._enter(PS_DOWN_MAP)
                self._run()
                if self.state == PS_DOWN_WAIT_GOOD and self.manager_follows:
                    self.set_power_good(False)
                result = OK
        elif opcode == CMD_POWER_UP:
            result = REFUSED
            if self.state == PS_OFF:
                self.off_request = False
                self._enter(PS_UP_WAIT_GOOD)
                self._run()
                if self.state == PS_UP_WAIT_GOOD and self.manager_follows:
                    self.set_power_good(True)
                result = OK
        elif opcode == CMD_COUNTERS:
            rdata = ((self.refused_inserts << 16 | self.spilled_inserts) << 32
                     | self.uncorrectable << 16 | self.corrected)
            rdata_ext = self.rail_losses << 13
            if clear:
                self.corrected = self.uncorrectable = 0
                self.refused_inserts = self.spilled_inserts = 0
                self.rail_losses = 0
                # an event in the cycle of the clear is kept
                if self.during_clear is not None:
                    self.during_clear(self)
            result = OK
        else:
            result = BAD_COMMAND
        self.answer = (result, rdata, rdata_ext)
        return result, rdata, rdata_ext

    def _route_error(self, prefix, length):
        if length < 8 or length > 32:
            return BAD_COMMAND
        if prefix & ((1 << (32 - length)) - 1):
            return BAD_COMMAND
        return None

    def _insert(self, prefix, length, next_hop, four_bank):
        error = self._route_error(prefix, length)
        if error is not None:
            return error
        targets = self.command_targets(prefix, length, four_bank)
        if not all(self.bank_on(t.bank) for t in targets):
            return BANK_OFF

        outcomes = []
        for target in targets:
            if not self._copy_allowed(target):
                return BANK_OFF
            index = self.victims.find(prefix, length, target.owner)
            if index is not None:
                self.victims.entries[index] = self.victims.entries[index]._replace(next_hop=next_hop)
                outcomes.append(REPLACED)
                continue
            free = self.victims.first_free()
            status = self.sub_bank(target).insert(target.bucket, prefix, length, next_hop,
                                                  may_spill=free is not None)
            outcome = STATUS_TO_INSERT_RESULT[status]
            outcomes.append(outcome)
            if outcome == SPILLED:
                self.victims.entries[free] = VictimEntry(1, prefix, length, next_hop, target.owner)
                self.spilled_inserts = min(self.spilled_inserts + 1, COUNTER_MAX)
            if outcome in (FULL, UNCORRECTABLE_RESULT):
                break

        result = pick(REPLACED, outcomes, (FULL, UNCORRECTABLE_RESULT, SPILLED, INSERTED))
        if result == FULL:
            self.refused_inserts = min(self.refused_inserts + 1, COUNTER_MAX)
            if four_bank:
                self.down_blocked = True
        return result

    def _delete(self, prefix, length, four_bank, copy_removal):
        error = self._route_error(prefix, length)
        if error is not None:
            return error
        if copy_removal and not four_bank:
            return BAD_COMMAND
        if copy_removal:
            targets = self.removal_targets(prefix, length)
        else:
            targets = self.command_targets(prefix, length, four_bank)
        if not all(self.bank_on(t.bank) for t in targets):
            return BANK_OFF

        outcomes = []
        for target in targets:
            if not self._copy_allowed(target):
                return BANK_OFF
            sub_bank = self.sub_bank(target)
            index = self.victims.find(prefix, length, target.owner)
            if index is not None:
                status = sub_bank.spill_dec(target.bucket)
                outcome = DELETED if status == ST_OK else UNCORRECTABLE_RESULT
                if outcome == DELETED:
                    self.victims.clear(index)
            else:
                move = self.victims.first_owned(target.owner)
                move_data = 0
                if move is not None:
                    victim = self.victims.entries[move]
                    move_data = Entry(1, victim.length, victim.prefix, victim.next_hop, 0).pack()
                status = sub_bank.delete(target.bucket, prefix, length, move_data)
                outcome = STATUS_TO_DELETE_RESULT[status]
                if outcome == MOVED:
                    self.victims.clear(move)
            outcomes.append(outcome)
            if outcome == UNCORRECTABLE_RESULT:
                break
        return pick(NOT_FOUND, outcomes, (UNCORRECTABLE_RESULT, MOVED, DELETED))

    def _entry(self, opcode, target, slot, data):
        if not self.bank_on(target.bank):
            return BANK_OFF, 0
        if slot >= self.entries:
            return BAD_COMMAND, 0
        sub_bank = self.sub_bank(target)
        if opcode == CMD_ENTRY_READ:
            status, rdata = sub_bank.read(target.bucket, slot)
            return STATUS_TO_RESULT[status], rdata
        if opcode == CMD_ENTRY_WRITE:
            return STATUS_TO_RESULT[sub_bank.write(target.bucket, slot, data)], 0
        return STATUS_TO_RESULT[sub_bank.flip(target.bucket, slot, data)], 0

    # CONVENIENCE
    def insert(self, prefix, length, next_hop, four_bank=False):
        cmd = CMD_INSERT | (FLAG_FOUR_BANK if four_bank else 0)
        return self.command(cmd, prefix, route_word(length, next_hop))[0]

    def delete(self, prefix, length, four_bank=False, copy_removal=False):
        cmd = (CMD_DELETE | (FLAG_FOUR_BANK if four_bank else 0)
               | (FLAG_COPY_REMOVAL if copy_removal else 0))
        return self.command(cmd, prefix, route_word(length))[0]

    def simple(self, opcode, **arguments):
        return self.command(opcode, **arguments)[0]

    def bucket_entries(self, target):
        rows = self.sub_bank(target).rows[target.bucket][:self.entries]
        return [Entry.unpack(decode(word)[0]) for word in rows]

    def bucket_spill(self, target):
        return spill_count([decode(word)[0] for word in self.sub_bank(target).rows[target.bucket]])


# CYCLE MODEL OF THE LOOKUP FRONT END
Record = collections.namedtuple("Record", "index dest accept_edge result_edge issue_cycles")

QUEUE_DEPTH = 4
CREDITS = 4
ISSUE_TO_RESULT = 8


class IssueModel:
    def __init__(self, map_four=False, hash_function=hash_group, reserved=None):
        self.map_four = map_four
        self.hash_function = hash_function
        self.reserved = reserved or (lambda edge: frozenset())

    def sub_banks(self, dest):
        return [self.hash_function(group, dest, self.map_four).sub_bank_number
                for group in range(PROBES)]

    def run(self, offers, max_edges=None):
        # offers: list of destinations, each offered as soon as the previous one is taken
        credits = CREDITS
        credit_return = 0
        s0 = None
        s1 = None
        queue = collections.deque()
        s2 = None
        pending = set()
        issue_count = 0
        accepted = {}
        records = []
        offered = 0
        edge = 0
        limit = max_edges or (len(offers) * 10 + 50)

        while len(records) < len(offers) and edge < limit:
            edge += 1

            # issue stage
            last = False
            if s2 is not None:
                granted = grant(pending, s2[2], self.reserved(edge))
                pending = pending - granted
                issue_count += 1
                last = not pending
                if last:
                    index, dest = s2[0], s2[1]
                    records.append(Record(index, dest, accepted[index], edge + ISSUE_TO_RESULT,
                                          issue_count))
            load = s2 is None or last

            # queue and hash stage
            handed = None
            if load:
                if queue:
                    handed = queue.popleft()
                    if s1 is not None:
                        queue.append(s1)
                elif s1 is not None:
                    handed = s1
            elif s1 is not None:
                queue.append(s1)
            assert len(queue) <= QUEUE_DEPTH
            if load:
                s2 = None
                if handed is not None:
                    s2 = (handed[0], handed[1], self.sub_banks(handed[1]))
                    pending = set(range(PROBES))
                    issue_count = 0

            # west end
            take = offered < len(offers) and credits > 0
            credits += credit_return - (1 if take else 0)
            credit_return = 1 if handed is not None else 0
            s1 = s0
            s0 = None
            if take:
                s0 = (offered, offers[offered])
                accepted[offered] = edge
                offered += 1
        return records


def cycles_per_lookup(records):
    ordered = sorted(records, key=lambda record: record.result_edge)
    if len(ordered) < 2:
        return float("nan")
    return (ordered[-1].result_edge - ordered[0].result_edge) / (len(ordered) - 1)
