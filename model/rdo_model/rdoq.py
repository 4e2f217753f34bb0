"""RDOQ level decisions with their contexts and rate."""

from dataclasses import dataclass

from .quant import distortion, level_choices, nearest_level, quant_bits, scaled_magnitude
from .rates import level_rate
from .scan import scan_positions

MAP4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8)
CHROMA_SIG_OFFSET = 27
CHROMA_GT1_OFFSET = 16


@dataclass(frozen=True)
class Decision:
    index: int
    x: int
    y: int
    sig_context: int
    gt1_context: int
    nearest: int
    level: int
    rate: int


def sig_context(x, y, n_log2, chroma, right, below):
    if n_log2 == 2:
        sig = MAP4[4 * y + x]
    elif x == 0 and y == 0:
        sig = 0
    else:
        xp, yp = x & 3, y & 3
        pattern = int(right) + 2 * int(below)
        if pattern == 0:
            sig = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
        elif pattern == 1:
            sig = 2 if yp == 0 else 1 if yp == 1 else 0
        elif pattern == 2:
            sig = 2 if xp == 0 else 1 if xp == 1 else 0
        else:
            sig = 2
        if chroma:
            sig += 9 if n_log2 == 3 else 12
        else:
            if (x >> 2, y >> 2) != (0, 0):
                sig += 3
            sig += 9 if n_log2 == 3 else 21
    return CHROMA_SIG_OFFSET + sig if chroma else sig


def next_c1(c1, magnitude):
    if magnitude > 1:
        return 0
    if magnitude == 1 and c1 in (1, 2):
        return c1 + 1
    return c1


def context_set(group, c1_prev, chroma, chroma_base_zero=False):
    base = 2 if group > 0 and not (chroma and chroma_base_zero) else 0
    return base + (1 if c1_prev == 0 else 0)


def gt1_context(chroma, ctx_set, c1):
    return (CHROMA_GT1_OFFSET if chroma else 0) + 4 * ctx_set + c1


def choose_level(scaled, bits, weight, tables, sig_ctx, gt1_ctx):
    nearest = nearest_level(scaled, bits)
    best = None
    for level in level_choices(nearest):
        cost = distortion(scaled, level, bits, weight) + level_rate(tables, level, sig_ctx, gt1_ctx)
        if best is None or cost < best[0]:
            best = (cost, level)
    return nearest, best[1]


class ContextWalk:
    """Context state of one TU, fed one decided level at a time in processing order."""

    def __init__(self, n_log2, chroma, chroma_base_zero=False):
        self.n_log2 = n_log2
        self.chroma = bool(chroma)
        self.chroma_base_zero = chroma_base_zero
        self.groups = 1 << (n_log2 - 2)
        self.coded = [[False] * self.groups for _ in range(self.groups)]
        self.order = scan_positions(n_log2)
        self.c1 = 1
        self.c1_prev = 1
        self.ctx_set = 0

    def contexts(self, scan_index):
        group, position = divmod(scan_index, 16)
        if position == 15:
            self.ctx_set = context_set(group, self.c1_prev, self.chroma, self.chroma_base_zero)
            self.c1 = 1
        x, y = self.order[scan_index]
        group_x, group_y = x >> 2, y >> 2
        right = group_x + 1 < self.groups and self.coded[group_y][group_x + 1]
        below = group_y + 1 < self.groups and self.coded[group_y + 1][group_x]
        sig = sig_context(x, y, self.n_log2, self.chroma, right, below)
        return x, y, sig, gt1_context(self.chroma, self.ctx_set, self.c1)

    def decide(self, scan_index, magnitude):
        x, y = self.order[scan_index]
        if magnitude:
            self.coded[y >> 2][x >> 2] = True
        self.c1 = next_c1(self.c1, magnitude)
        if scan_index % 16 == 0:
            self.c1_prev = self.c1


def quantize_block(coeffs, qp, chroma, tables, weight, rdoq_en, chroma_base_zero=False):
    size = len(coeffs)
    n_log2 = size.bit_length() - 1
    bits = quant_bits(qp, n_log2)
    walk = ContextWalk(n_log2, chroma, chroma_base_zero)
    levels = [[0] * size for _ in range(size)]
    decisions = []

    for index, scan_index in enumerate(reversed(range(size * size))):
        x, y, sig_ctx, gt1_ctx = walk.contexts(scan_index)
        coefficient = coeffs[y][x]
        scaled = scaled_magnitude(coefficient, qp)
        if rdoq_en:
            nearest, magnitude = choose_level(scaled, bits, weight, tables, sig_ctx, gt1_ctx)
        else:
            nearest = magnitude = nearest_level(scaled, bits)
        level = -magnitude if coefficient < 0 else magnitude
        levels[y][x] = level
        rate = level_rate(tables, magnitude, sig_ctx, gt1_ctx)
        decisions.append(Decision(index, x, y, sig_ctx, gt1_ctx, nearest, level, rate))
        walk.decide(scan_index, magnitude)

    return levels, decisions


def levels_rate(levels, chroma, tables, chroma_base_zero=False):
    """R_total of given levels, each priced in the contexts that the levels before it set."""
    size = len(levels)
    walk = ContextWalk(size.bit_length() - 1, chroma, chroma_base_zero)
    total = 0
    for scan_index in reversed(range(size * size)):
        x, y, sig_ctx, gt1_ctx = walk.contexts(scan_index)
        magnitude = abs(levels[y][x])
        total += level_rate(tables, magnitude, sig_ctx, gt1_ctx)
        walk.decide(scan_index, magnitude)
    return total
