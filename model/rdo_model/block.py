"""Pricing of one candidate, from residual to cost and level words."""

from dataclasses import dataclass, field

from .cost import candidate_cost, sum_squares
from .quant import QP_MAX, dequantize
from .rdoq import quantize_block
from .stream import RESIDUAL_MAX, RESIDUAL_MIN, pack_level_words
from .transform import clip16, forward_transform, inverse_transform, log2_size, uses_dst


@dataclass
class CandidateResult:
    candidate: int
    coeffs: list
    levels: list
    levels_processing_order: list
    rate_total: int
    sse: int
    cost: int
    level_words: list
    dequantized: list = field(repr=False)
    error: list = field(repr=False)
    eps: list = field(repr=False)
    decisions: list = field(repr=False)


def price_candidate(residual, header, tables, lam, weight, rdoq_en, chroma_base_zero=False):
    size = len(residual)
    n_log2 = log2_size(size)
    if any(len(row) != size for row in residual):
        raise ValueError("residual must be square")
    if any(not RESIDUAL_MIN <= value <= RESIDUAL_MAX for row in residual for value in row):
        raise ValueError("residual outside -256 to 255")
    if "size" in header and header["size"] != n_log2 - 2:
        raise ValueError("size field does not match the residual")
    chroma = bool(header["chroma"])
    qp = header["qp"]
    if not 0 <= qp <= QP_MAX:
        raise ValueError(f"qp {qp} outside 0 to {QP_MAX}")
    if not 0 <= weight < (1 << 16):
        raise ValueError("weight is 16 bits")
    dst = uses_dst(size, header.get("intra", 0), chroma)

    coeffs = forward_transform(residual, header.get("intra", 0), chroma)
    levels, decisions = quantize_block(coeffs, qp, chroma, tables, weight, rdoq_en, chroma_base_zero)

    dequantized = [[dequantize(level, qp, n_log2) for level in row] for row in levels]
    error = [[clip16(c - d) for c, d in zip(coeff_row, dequant_row)]
             for coeff_row, dequant_row in zip(coeffs, dequantized)]
    eps = inverse_transform(error, dst)
    sse = sum_squares(eps)

    rate_total = sum(decision.rate for decision in decisions)
    in_order = [decision.level for decision in decisions]
    return CandidateResult(
        candidate=header.get("cand", 0),
        coeffs=coeffs,
        levels=levels,
        levels_processing_order=in_order,
        rate_total=rate_total,
        sse=sse,
        cost=candidate_cost(sse, rate_total, lam),
        level_words=pack_level_words(in_order),
        dequantized=dequantized,
        error=error,
        eps=eps,
        decisions=decisions,
    )
