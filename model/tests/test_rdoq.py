import random

import pytest

from rdo_model import (ContextWalk, RateTables, choose_level, context_set, escape_length, forward_transform,
                       gt1_context, level_choices, level_rate, levels_rate, make_entry, nearest_level, next_c1,
                       plausible_tables, quant_bits, quantize_block, sig_context)
from rdo_model.quant import distortion


def test_nearest_level_by_hand():
    # qp 22, 8x8: q = 16384, qbits = 21, so a = 300 gives 300 / 128 = 2.34 steps
    bits = quant_bits(22, 3)
    assert bits == 21
    assert nearest_level(300 * 16384, bits) == 2
    assert nearest_level(320 * 16384, bits) == 3
    assert nearest_level(63 * 16384, bits) == 0


def test_level_choices():
    assert level_choices(0) == (0,)
    assert level_choices(1) == (0, 1)
    assert level_choices(5) == (0, 4, 5)


def test_escape_length():
    assert [escape_length(v) for v in (0, 1, 2, 3, 6, 7, 14, 15)] == [1, 3, 3, 5, 5, 7, 7, 9]


def test_level_rate_by_hand():
    sig = [make_entry(100, 200)] * 64
    gt1 = [make_entry(10, 20)] * 64
    tables = RateTables(sig, gt1)
    assert level_rate(tables, 0, 5, 5) == 100
    assert level_rate(tables, -1, 5, 5) == 200 + 10 + 256
    assert level_rate(tables, 2, 5, 5) == 200 + 20 + 256 + 256
    assert level_rate(tables, 4, 5, 5) == 200 + 20 + 256 + 256 * 3


def test_equal_cost_takes_the_smaller_level():
    # With no distortion weight, J(0) = sig bin0 and J(1) = sig bin1 + gt1 bin0 + 256.
    gt1 = RateTables([0] * 64, [make_entry(0, 0)] * 64).gt1
    tie = RateTables([make_entry(300, 44)] * 64, gt1)
    cheaper_one = RateTables([make_entry(301, 44)] * 64, gt1)
    scaled = 1 << 20
    assert choose_level(scaled, 20, 0, tie, 0, 0) == (1, 0)
    assert choose_level(scaled, 20, 0, cheaper_one, 0, 0) == (1, 1)


def test_c1_state():
    sequence = [1, 1, 1, 1, 0, 2, 1]
    states = [1]
    for magnitude in sequence:
        states.append(next_c1(states[-1], magnitude))
    assert states == [1, 2, 3, 3, 3, 3, 0, 0]
    assert next_c1(1, 0) == 1
    assert next_c1(2, 1) == 3


def test_context_set():
    assert context_set(0, 1, chroma=False) == 0
    assert context_set(0, 0, chroma=False) == 1
    assert context_set(3, 2, chroma=False) == 2
    assert context_set(3, 0, chroma=False) == 3
    assert context_set(3, 0, chroma=True) == 3
    assert context_set(3, 0, chroma=True, chroma_base_zero=True) == 1
    assert context_set(3, 0, chroma=False, chroma_base_zero=True) == 3
    assert gt1_context(True, 3, 2) == 30


def test_sig_context_by_hand():
    assert [sig_context(x, y, 2, False, 0, 0) for y in range(4) for x in range(4)] == \
        [0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8]
    assert sig_context(1, 0, 2, True, 0, 0) == 28
    assert sig_context(0, 0, 3, False, 1, 1) == 0
    assert sig_context(1, 1, 3, False, 0, 0) == 1 + 9
    assert sig_context(5, 1, 3, False, 0, 1) == 1 + 3 + 9
    assert sig_context(6, 1, 3, False, 1, 0) == 1 + 3 + 9
    assert sig_context(6, 2, 3, False, 1, 0) == 0 + 3 + 9
    assert sig_context(1, 0, 4, True, 1, 0) == 27 + 2 + 12
    assert sig_context(9, 3, 5, False, 1, 1) == 2 + 3 + 21
    assert sig_context(3, 1, 5, True, 0, 0) == 27 + 0 + 12


def walk_contexts(levels, chroma, chroma_base_zero=False):
    size = len(levels)
    walk = ContextWalk(size.bit_length() - 1, chroma, chroma_base_zero)
    contexts = {}
    for scan_index in reversed(range(size * size)):
        x, y, sig, gt1 = walk.contexts(scan_index)
        contexts[(x, y)] = (sig, gt1)
        walk.decide(scan_index, abs(levels[y][x]))
    return contexts


def test_group_ending_on_level_two():
    # 8x8: group (1,1) ends at (4,4) with a 2, so group (1,0) starts at (7,3) with ctxSet 3.
    levels = [[0] * 8 for _ in range(8)]
    levels[4][4] = 2
    levels[3][7] = 1
    assert walk_contexts(levels, False)[(7, 3)] == (0 + 3 + 9, 4 * 3 + 1)
    assert walk_contexts(levels, True)[(7, 3)][1] == 16 + 4 * 3 + 1
    assert walk_contexts(levels, True, chroma_base_zero=True)[(7, 3)][1] == 16 + 4 * 1 + 1
    levels[4][4] = 1
    assert walk_contexts(levels, False)[(7, 3)][1] == 4 * 2 + 1


def test_group_coded_only_by_its_last_decision():
    # Group (1,1), coded only at (4,4), is the lower neighbour of (1,0) and the right one of (0,1).
    levels = [[0] * 8 for _ in range(8)]
    levels[4][4] = 1
    contexts = walk_contexts(levels, False)
    assert contexts[(4, 3)][0] == 2 + 3 + 9
    assert contexts[(5, 3)][0] == 1 + 3 + 9
    assert contexts[(0, 5)][0] == 1 + 3 + 9
    assert contexts[(0, 6)][0] == 0 + 3 + 9
    levels[4][4] = 0
    assert walk_contexts(levels, False)[(4, 3)][0] == 0 + 3 + 9


def random_block(rng, size, spread):
    residual = [[max(-256, min(255, int(rng.gauss(0, spread)))) for _ in range(size)] for _ in range(size)]
    return forward_transform(residual, intra=False, chroma=False)


@pytest.mark.parametrize("size", [4, 8, 16])
@pytest.mark.parametrize("chroma", [False, True])
def test_rdoq_takes_the_cheapest_level(size, chroma):
    rng = random.Random(size + chroma)
    tables = plausible_tables(size)
    weight = 4096
    for qp in (4, 27, 40):
        coeffs = random_block(rng, size, 80)
        levels, decisions = quantize_block(coeffs, qp, chroma, tables, weight, rdoq_en=True)
        bits = quant_bits(qp, size.bit_length() - 1)
        for decision in decisions:
            coefficient = coeffs[decision.y][decision.x]
            scaled = abs(coefficient) * [26214, 23302, 20560, 18396, 16384, 14564][qp % 6]
            costs = {level: distortion(scaled, level, bits, weight)
                     + level_rate(tables, level, decision.sig_context, decision.gt1_context)
                     for level in level_choices(decision.nearest)}
            best = min(costs.values())
            assert abs(decision.level) == min(level for level, cost in costs.items() if cost == best)
            assert decision.level * coefficient >= 0
        total = sum(decision.rate for decision in decisions)
        assert total == levels_rate(levels, chroma, tables)


def test_rdoq_changes_levels_and_disabled_rounds():
    rng = random.Random(9)
    tables = plausible_tables(9)
    coeffs = random_block(rng, 8, 100)
    plain, _ = quantize_block(coeffs, 22, False, tables, 1024, rdoq_en=False)
    chosen, _ = quantize_block(coeffs, 22, False, tables, 1024, rdoq_en=True)
    expected = [[(1 if c > 0 else -1) * ((abs(c) * 16384 + (1 << 20)) >> 21) for c in row] for row in coeffs]
    assert plain == expected
    assert chosen != plain
    assert all(abs(c) <= abs(p) for c_row, p_row in zip(chosen, plain) for c, p in zip(c_row, p_row))
