"""Bit-exact reference model of Jackstay-RDO."""

from .block import CandidateResult, price_candidate
from .cost import COST_MAX, candidate_cost, decide_tu, sum_squares
from .quant import DQSCALE, QSCALE, dequantize, distortion, level_choices, level_error, nearest_level, quant_bits
from .rates import (REFRESH_WORDS, RateTables, escape_length, full_range_tables, level_rate, make_entry,
                    plausible_tables)
from .rdoq import (ContextWalk, Decision, choose_level, context_set, gt1_context, levels_rate, next_c1, quantize_block,
                   sig_context)
from .scan import diagonal_order, processing_positions, scan_positions
from .stream import (HEADER_FIELDS, header_word, pack_candidate_beats, pack_level_words, parse_header,
                     unpack_candidate_beats, unpack_level_words)
from .transform import (DST4, clip16, dct_matrix, forward_stages, forward_transform, inverse_stages, inverse_transform,
                        transform_matrix, uses_dst)
