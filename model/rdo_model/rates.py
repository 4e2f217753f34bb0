"""Rate tables, their refresh burst and the rate of one level."""

import math
import random

TABLE_ENTRIES = 64
ENTRY_BITS = 28
BIN_BITS = 14
BIN_MASK = (1 << BIN_BITS) - 1
REFRESH_WORDS = 1 + 2 * TABLE_ENTRIES
REFRESH_HEADER = 1 << 31
ONE_BIT = 256


def make_entry(bin0, bin1):
    if not (0 <= bin0 <= BIN_MASK and 0 <= bin1 <= BIN_MASK):
        raise ValueError("bin cost out of range")
    return bin0 | (bin1 << BIN_BITS)


def entry_bin(entry, value):
    return (entry >> (BIN_BITS if value else 0)) & BIN_MASK


class RateTables:

    def __init__(self, sig, gt1):
        for name, table in (("sig", sig), ("gt1", gt1)):
            if len(table) != TABLE_ENTRIES:
                raise ValueError(f"{name} needs {TABLE_ENTRIES} entries")
            if any(not 0 <= entry < (1 << ENTRY_BITS) for entry in table):
                raise ValueError(f"{name} entry wider than {ENTRY_BITS} bits")
        self.sig = list(sig)
        self.gt1 = list(gt1)

    def sig_bits(self, context, value):
        return entry_bin(self.sig[context], value)

    def gt1_bits(self, context, value):
        return entry_bin(self.gt1[context], value)

    def burst(self):
        words = [(REFRESH_HEADER, 0)]
        words += [(entry, 0) for entry in self.sig + self.gt1]
        words[-1] = (words[-1][0], 1)
        return words

    @classmethod
    def from_burst(cls, words):
        if len(words) != REFRESH_WORDS:
            raise ValueError(f"a refresh has {REFRESH_WORDS} words")
        if not words[0][0] >> 31 or any(data >> 31 for data, _ in words[1:]):
            raise ValueError("header flag misplaced")
        if [last for _, last in words] != [0] * (REFRESH_WORDS - 1) + [1]:
            raise ValueError("last flag misplaced")
        entries = [data & ((1 << ENTRY_BITS) - 1) for data, _ in words[1:]]
        return cls(entries[:TABLE_ENTRIES], entries[TABLE_ENTRIES:])

    def __eq__(self, other):
        return isinstance(other, RateTables) and self.sig == other.sig and self.gt1 == other.gt1


def escape_length(value):
    return 2 * ((value + 1).bit_length() - 1) + 1


def level_rate(tables, level, sig_context, gt1_context):
    magnitude = abs(level)
    if magnitude == 0:
        return tables.sig_bits(sig_context, 0)
    rate = tables.sig_bits(sig_context, 1) + tables.gt1_bits(gt1_context, magnitude > 1) + ONE_BIT
    if magnitude >= 2:
        rate += ONE_BIT * escape_length(magnitude - 2)
    return rate


def plausible_entry(rng, low=13, high=3072):
    # Draw the cheaper bin's cost and take the other from 1 - p, so each entry is a real bit pair.
    cheap = 2.0 ** rng.uniform(-11.7, 0.6)
    dear = -math.log2(1.0 - 2.0 ** -cheap)
    bins = [min(high, max(low, round(cost * ONE_BIT))) for cost in (cheap, dear)]
    if rng.random() < 0.5:
        bins.reverse()
    return make_entry(*bins)


def plausible_tables(seed):
    rng = random.Random(seed)
    sig = [plausible_entry(rng) for _ in range(TABLE_ENTRIES)]
    gt1 = [plausible_entry(rng) for _ in range(TABLE_ENTRIES)]
    return RateTables(sig, gt1)


def full_range_tables(seed):
    rng = random.Random(seed)
    sig = [make_entry(rng.randrange(BIN_MASK + 1), rng.randrange(BIN_MASK + 1)) for _ in range(TABLE_ENTRIES)]
    gt1 = [make_entry(rng.randrange(BIN_MASK + 1), rng.randrange(BIN_MASK + 1)) for _ in range(TABLE_ENTRIES)]
    return RateTables(sig, gt1)
