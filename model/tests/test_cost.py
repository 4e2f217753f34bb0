from collections import namedtuple
import random

from rdo_model import (COST_MAX, candidate_cost, clip16, decide_tu, dequantize, inverse_transform, levels_rate,
                       plausible_tables, price_candidate, unpack_level_words)

Priced = namedtuple("Priced", "cost candidate")


def test_dequantize_by_hand():
    # (level * 16 * 64 << 0) + 16 >> 5 at qp 4, 4x4
    assert dequantize(1, 4, 2) == 32
    assert dequantize(-1, 4, 2) == -32
    # (3 * 16 * 64 << 1) + 32 >> 6 at qp 10, 8x8
    assert dequantize(3, 10, 3) == 96
    assert dequantize(5, 0, 5) == 13
    assert dequantize(20000, 51, 2) == 32767
    assert dequantize(-20000, 51, 2) == -32768


def test_cost_by_hand():
    assert candidate_cost(1000, 2560, 256) == 1010
    assert candidate_cost(1000, 2559, 256) == 1009
    assert candidate_cost(0, 3, 0xFFFFFF) == 767
    assert candidate_cost(COST_MAX - 9, 2560, 256) == COST_MAX
    assert candidate_cost(COST_MAX - 10, 2560, 256) == COST_MAX
    assert candidate_cost(COST_MAX - 11, 2560, 256) == COST_MAX - 1


def test_decision_and_ties():
    assert decide_tu([Priced(9, 0), Priced(7, 1), Priced(7, 2), Priced(8, 3)]) == 1
    assert decide_tu([Priced(7, 2), Priced(7, 1), Priced(9, 0)]) == 1
    assert decide_tu([Priced(5, 0)]) == 0
    assert decide_tu([Priced(COST_MAX, 3), Priced(COST_MAX, 0)]) == 1


def test_zero_residual_costs_only_rate():
    tables = plausible_tables(4)
    header = {"chroma": 0, "qp": 30, "intra": 0}
    result = price_candidate([[0] * 8 for _ in range(8)], header, tables, 5000, 1024, True)
    rate = levels_rate(result.levels, False, tables)
    assert result.sse == 0
    assert result.rate_total == rate
    assert result.cost == (5000 * rate) >> 16
    assert result.level_words == [0] * 16


def test_candidate_chain_is_consistent():
    rng = random.Random(2)
    tables = plausible_tables(2)
    for size, chroma, intra in ((4, 0, 1), (8, 1, 0), (16, 0, 0)):
        residual = [[rng.randint(-90, 90) for _ in range(size)] for _ in range(size)]
        header = {"chroma": chroma, "qp": 24, "intra": intra, "cand": 3}
        result = price_candidate(residual, header, tables, 3000, 1024, True)
        error = [[clip16(c - d) for c, d in zip(coeff_row, dequant_row)]
                 for coeff_row, dequant_row in zip(result.coeffs, result.dequantized)]
        assert result.error == error
        assert result.eps == inverse_transform(error, size == 4 and intra and not chroma)
        assert result.sse == sum(v * v for row in result.eps for v in row)
        assert unpack_level_words(result.level_words) == result.levels_processing_order
        assert result.candidate == 3
        # without quantization the SSE is only transform rounding
        assert result.sse < sum(v * v for row in residual for v in row)


def test_chroma_base_rule_changes_chroma_only():
    rng = random.Random(6)
    tables = plausible_tables(6)
    residual = [[rng.randint(-200, 200) for _ in range(16)] for _ in range(16)]
    costs = {}
    for chroma in (0, 1):
        for base_zero in (False, True):
            header = {"chroma": chroma, "qp": 12, "intra": 0}
            costs[chroma, base_zero] = price_candidate(residual, header, tables, 4000, 1024, True, base_zero).cost
    assert costs[0, False] == costs[0, True]
    assert costs[1, False] != costs[1, True]
