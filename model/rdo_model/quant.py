"""Scalar quantization, level choices and dequantization."""

from .transform import clip16

QSCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DQSCALE = (40, 45, 51, 57, 64, 72)
ERROR_LIMIT = 4095
QP_MAX = 51


def quant_bits(qp, n_log2):
    return 21 + qp // 6 - n_log2


def scaled_magnitude(coefficient, qp):
    return abs(coefficient) * QSCALE[qp % 6]


def nearest_level(scaled, bits):
    return (scaled + (1 << (bits - 1))) >> bits


def level_error(scaled, level, bits):
    return min(abs(scaled - (level << bits)) >> (bits - 7), ERROR_LIMIT)


def distortion(scaled, level, bits, weight):
    error = level_error(scaled, level, bits)
    return (error * error * weight) >> 16


def level_choices(nearest):
    if nearest == 0:
        return (0,)
    if nearest == 1:
        return (0, 1)
    return (0, nearest - 1, nearest)


def dequantize(level, qp, n_log2):
    scaled = (level * 16 * DQSCALE[qp % 6]) << (qp // 6)
    return clip16((scaled + (1 << (n_log2 + 2))) >> (n_log2 + 3))
