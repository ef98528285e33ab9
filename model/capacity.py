import os
import random
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lpm_model as m

SEED = 1
TRIALS = 1000
LOOKUPS = 20000
ENTRY_CHOICES = (6, 7, 8)
MAPS = (False, True)

# mixed table: share of routes per length
MIXED = {8: 0.002, 9: 0.002, 10: 0.002, 11: 0.002, 12: 0.002,
         13: 0.005, 14: 0.005, 15: 0.01, 16: 0.04,
         17: 0.02, 18: 0.02, 19: 0.03, 20: 0.05,
         21: 0.05, 22: 0.10, 23: 0.10, 24: 0.50,
         25: 0.005, 26: 0.005, 27: 0.005, 28: 0.005,
         29: 0.01, 30: 0.01, 31: 0.01, 32: 0.01}


# VECTOR HASH
# Four nibbles are substituted at a time through a 65,536-entry table.
SBOX_FOUR = np.zeros(1 << 16, dtype=np.uint64)
for place in range(4):
    SBOX_FOUR |= (np.array(m.SBOX, dtype=np.uint64)[(np.arange(1 << 16) >> (4 * place)) & 0xF]
                  << np.uint64(4 * place))


def rotl(values, amount, width):
    mask = np.uint64((1 << width) - 1)
    if amount == 0:
        return values
    return ((values << np.uint64(amount)) | (values >> np.uint64(width - amount))) & mask


def rotl12(values, amount):
    return rotl(values, amount, 12)


def substitute(values, width):
    result = np.zeros_like(values)
    for low in range(0, width, 16):
        result |= SBOX_FOUR[(values >> np.uint64(low)) & np.uint64(0xFFFF)] << np.uint64(low)
    return result & np.uint64((1 << width) - 1)


def permute(values, group, layer):
    width = m.HASH_BITS[group]
    offsets, lanes = m.wiring(group, layer)
    lane = sum(1 << (4 * i) for i in range(width // 4))
    moved = np.zeros_like(values)
    for j in range(4):
        turned = rotl(values & np.uint64(lane << j), 4 * (offsets[j] % (width // 4)), width)
        if lanes[j] >= j:
            moved |= turned << np.uint64(lanes[j] - j)
        else:
            moved |= turned >> np.uint64(j - lanes[j])
    return moved


def fold(group, mixed):
    c0 = mixed & np.uint64(0xFFF)
    c1 = (mixed >> np.uint64(12)) & np.uint64(0xFFF)
    c2 = (mixed >> np.uint64(24)) & np.uint64(0xFFF)
    return rotl12(c0, group) ^ rotl12(c1, (group + 5) % 12) ^ rotl12(c2, (group + 9) % 12)


def hash_codes(group, dests, map_four=False):
    width = m.HASH_BITS[group]
    mixed = dests.astype(np.uint64) >> np.uint64(32 - width)
    for layer in range(m.ROUNDS):
        if layer:
            mixed = permute(mixed, group, layer)
        mixed = substitute(mixed, width)
    codes = fold(group, mixed)
    if map_four:
        codes &= np.uint64(0x7FF)
    return codes.astype(np.int64)


def xor_codes(group, dests):
    # the linear hash that this one replaced, for comparison
    return fold(group, dests.astype(np.uint64) >> np.uint64(32 - m.HASH_BITS[group])).astype(np.int64)


DRAWN = np.random.default_rng(SEED + 1)


def drawn_codes(group, dests):
    # buckets drawn at random, the reference for a hash
    return DRAWN.integers(0, 4096, size=len(dests))


def check_vector_hash(generator):
    dests = np.array([generator.getrandbits(32) for _ in range(500)], dtype=np.uint64)
    for group in range(m.PROBES):
        for map_four in (False, True):
            codes = hash_codes(group, dests, map_four=map_four)
            for dest, code in zip(dests[:50], codes[:50]):
                target = m.hash_group(group, int(dest), map_four)
                assert code == target.owner, (group, hex(int(dest)))


# TABLE SHAPES
def unique_values(rng, bits, count):
    return rng.choice(1 << bits, size=count, replace=False).astype(np.int64)


def random_24(rng, count):
    return unique_values(rng, 24, count) << 8, np.full(count, 24)


def clustered_24(rng, count):
    # whole /22s, one after another
    blocks = unique_values(rng, 22, (count + 3) // 4)
    prefixes = ((blocks[:, None] << 10) | (np.arange(4) << 8)).ravel()
    return prefixes[:count], np.full(count, 24)


def host_pools(rng, count):
    # whole /26 pools of 64 host routes, one after another
    blocks = unique_values(rng, 26, (count + 63) // 64)
    prefixes = ((blocks[:, None] << 6) | np.arange(64)).ravel()
    return prefixes[:count], np.full(count, 32)


def strided_hosts(rng, count):
    # x.y.z.1 for every z of whole /16s
    blocks = unique_values(rng, 16, (count + 255) // 256)
    prefixes = ((blocks[:, None] << 16) | (np.arange(256) << 8) | 1).ravel()
    return prefixes[:count], np.full(count, 32)


def second_octet(rng, count):
    # a.z.b.0/24 for every z, with a and b fixed per block
    blocks = unique_values(rng, 16, (count + 255) // 256)
    first = blocks >> 8
    third = blocks & 0xFF
    prefixes = ((first[:, None] << 24) | (np.arange(256) << 16) | (third[:, None] << 8)).ravel()
    return prefixes[:count], np.full(count, 24)


def mixed(rng, count):
    lengths = np.array(sorted(MIXED))
    shares = np.array([MIXED[length] for length in lengths])
    chosen = rng.choice(lengths, size=int(count * 1.1) + 16, p=shares / shares.sum())
    values = rng.integers(0, 1 << 32, size=len(chosen), dtype=np.int64)
    prefixes = (values >> (32 - chosen)) << (32 - chosen)
    keys = prefixes * 64 + chosen
    _, first = np.unique(keys, return_index=True)
    keep = np.sort(first)[:count]
    return prefixes[keep], chosen[keep]


SHAPES = (("random /24", random_24), ("clustered /24 (full /22s)", clustered_24),
          ("dense /32 host pools", host_pools), ("strided /32 hosts", strided_hosts),
          ("second-octet /24", second_octet), ("mixed", mixed))


# COPIES AND TARGETS
GROUP_OF_LENGTH = np.array([0] * 8 + [m.group_of(length) for length in range(8, 33)])


def expand(prefixes, lengths):
    widths = np.array(m.HASH_BITS)[GROUP_OF_LENGTH[lengths]]
    counts = np.where(widths > lengths, 1 << np.maximum(widths - lengths, 0), 1)
    route = np.repeat(np.arange(len(prefixes)), counts)
    starts = np.cumsum(counts) - counts
    index = np.arange(len(route)) - np.repeat(starts, counts)
    shift = 32 - widths[route]
    dests = prefixes[route] | (index << shift)
    return route, dests, lengths[route]


def targets(dests, lengths, codes_of):
    codes = np.empty(len(dests), dtype=np.int64)
    groups = GROUP_OF_LENGTH[lengths]
    for group in range(m.PROBES):
        chosen = groups == group
        if chosen.any():
            codes[chosen] = codes_of(group, dests[chosen])
    return codes


def one_per_bucket(route, codes):
    # two copies of one route in one bucket share its entry
    _, first = np.unique(route * 4096 + codes, return_index=True)
    keep = np.sort(first)
    return route[keep], codes[keep]


def rank_in_bucket(codes):
    order = np.argsort(codes.astype(np.uint16), kind="stable")
    ordered = codes[order]
    starts = np.r_[0, np.flatnonzero(ordered[1:] != ordered[:-1]) + 1]
    sizes = np.diff(np.r_[starts, len(codes)])
    ranks = np.empty(len(codes), dtype=np.int64)
    ranks[order] = np.arange(len(codes)) - np.repeat(starts, sizes)
    return ranks


def first_refusal(route, ranks, entries):
    spilled = np.cumsum(ranks >= entries)
    over = np.flatnonzero(spilled > m.VICTIMS)
    if len(over) == 0:
        return None
    refused = int(route[over[0]])
    return refused + 1, int(np.searchsorted(route, refused, side="right"))


def refusals(route, codes, map_four):
    if map_four:
        codes = codes & 0x7FF
    if route[-1] + 1 < len(route):
        route, codes = one_per_bucket(route, codes)
    ranks = rank_in_bucket(codes)
    return [first_refusal(route, ranks, entries) for entries in ENTRY_CHOICES], len(route)


def capacity(shape, codes_of, rng, trials):
    # each trial's table is loaded under both maps
    routes = {(map_four, entries): [] for map_four in MAPS for entries in ENTRY_CHOICES}
    stored = {key: [] for key in routes}
    copies_per_route = []
    for _ in range(trials):
        pool = 4096 * 3
        while True:
            prefixes, lengths = shape(rng, pool)
            route, dests, copy_lengths = expand(prefixes, lengths)
            codes = targets(dests, copy_lengths, codes_of)
            points = {}
            for map_four in MAPS:
                points[map_four], stored_copies = refusals(route, codes, map_four)
                if not map_four:
                    copies_per_route.append(stored_copies / len(prefixes))
            if all(None not in values for values in points.values()):
                break
            copies_per_route.pop()
            pool *= 2
        for map_four in MAPS:
            for entries, (route_count, entry_count) in zip(ENTRY_CHOICES, points[map_four]):
                routes[map_four, entries].append(route_count)
                stored[map_four, entries].append(entry_count)

    def quantile(values):
        return int(np.quantile(values, 0.01, method="inverted_cdf"))

    return ({key: quantile(values) for key, values in routes.items()},
            {key: quantile(values) for key, values in stored.items()},
            float(np.mean(copies_per_route)))


# THROUGHPUT
def throughput(generator):
    dests = [generator.getrandbits(32) for _ in range(LOOKUPS)]
    on = m.cycles_per_lookup(m.IssueModel(map_four=False).run(dests))
    off = m.cycles_per_lookup(m.IssueModel(map_four=True).run(dests))
    return on, off


def main():
    start = time.time()
    generator = random.Random(SEED)
    rng = np.random.default_rng(SEED)
    check_vector_hash(generator)

    on, off = throughput(generator)
    print("Cycles per lookup, %d random destinations, seed %d" % (LOOKUPS, SEED))
    print("  all banks on  %.3f  (target 2.0)" % on)
    print("  banks_off     %.3f  (target 3.0)" % off)
    print("  The issue rate does not depend on ENTRIES.")
    print()

    print("Routes at which 1%% of %d trials have refused an insert (16 victim entries), seed %d"
          % (TRIALS, SEED))
    header = "%-30s %7s" % ("table", "copies")
    for mode in ("on", "off"):
        for entries in ENTRY_CHOICES:
            header += " %8s" % ("%s E=%d" % (mode, entries))
    print(header)
    cases = [(name, shape, hash_codes) for name, shape in SHAPES]
    cases.append(("random /24, buckets drawn", random_24, drawn_codes))
    cases.append(("clustered /24, XOR hash", clustered_24, xor_codes))
    cases.append(("dense /32 host pools, XOR hash", host_pools, xor_codes))
    for name, shape, codes_of in cases:
        routes, entries, copies = capacity(shape, codes_of, rng, TRIALS)
        rows = [(name, "%.2f" % copies, routes)]
        if copies > 1.0:
            rows.append(("  the same, in entries", "", entries))
        for label, copies_text, points in rows:
            line = "%-30s %7s" % (label, copies_text)
            for map_four in MAPS:
                for count in ENTRY_CHOICES:
                    line += " %8d" % points[map_four, count]
            print(line)
    print()
    print("Run time %.0f s." % (time.time() - start))


if __name__ == "__main__":
    main()
