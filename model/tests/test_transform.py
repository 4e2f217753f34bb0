import random

import pytest

from rdo_model import dct_matrix, forward_stages, forward_transform, inverse_transform, transform_matrix

# HEVC 4- and 8-point DCT and the 4x4 DST
DCT4 = [
    [64, 64, 64, 64],
    [83, 36, -36, -83],
    [64, -64, -64, 64],
    [36, -83, 83, -36],
]

DCT8 = [
    [64, 64, 64, 64, 64, 64, 64, 64],
    [89, 75, 50, 18, -18, -50, -75, -89],
    [83, 36, -36, -83, -83, -36, 36, 83],
    [75, -18, -89, -50, 50, 89, 18, -75],
    [64, -64, -64, 64, 64, -64, -64, 64],
    [50, -89, 18, 75, -75, -18, 89, -50],
    [36, -83, 83, -36, -36, 83, -83, 36],
    [18, -50, 75, -89, 89, -75, 50, -18],
]

DST = [
    [29, 55, 74, 84],
    [74, 74, 0, -74],
    [84, -29, -74, 55],
    [55, -84, 74, -29],
]

CASES = [(4, False), (4, True), (8, False), (16, False), (32, False)]


def test_small_matrices_are_standard():
    assert dct_matrix(4) == DCT4
    assert dct_matrix(8) == DCT8
    assert transform_matrix(4, True) == DST


@pytest.mark.parametrize("size", [16, 32])
def test_large_matrices_are_nearly_orthogonal(size):
    # Rows have norm near 64 * sqrt(N) and their dot products stay far below it.
    matrix = dct_matrix(size)
    norm = 64 * 64 * size
    for k in range(size):
        for other in range(size):
            dot = sum(a * b for a, b in zip(matrix[k], matrix[other]))
            if k == other:
                assert abs(dot - norm) < norm // 100
            else:
                assert abs(dot) < norm // 200


@pytest.mark.parametrize("size", [4, 8, 16, 32])
@pytest.mark.parametrize("value", [37, -256, 255])
def test_flat_block_is_dc_only(size, value):
    coeffs = forward_transform([[value] * size for _ in range(size)], intra=False, chroma=False)
    assert coeffs[0][0] == 128 * value
    assert all(coeffs[k][x] == 0 for k in range(size) for x in range(size) if (k, x) != (0, 0))


def test_impulse_4x4_by_hand():
    # tmp row 0 is 32 * T[k][0] = 2048, 2656, 2048, 1152 and C[k][x] = (T[k][0] * tmp[x] + 128) >> 8
    residual = [[0] * 4 for _ in range(4)]
    residual[0][0] = 64
    coeffs = forward_transform(residual, intra=False, chroma=False)
    assert coeffs[0] == [512, 664, 512, 288]
    assert coeffs[1][1] == 861
    assert coeffs[3][2] == 288


def test_dst_only_for_intra_luma_4x4():
    residual = [[(3 * x - 2 * y) for x in range(4)] for y in range(4)]
    dct = forward_transform(residual, intra=False, chroma=False)
    assert forward_transform(residual, intra=True, chroma=True) == dct
    assert forward_transform(residual, intra=True, chroma=False) != dct


@pytest.mark.parametrize("size,dst", CASES)
def test_round_trip_within_rounding(size, dst):
    rng = random.Random(size * 2 + dst)
    bound = max(1, size // 4)
    for _ in range(20 if size < 32 else 4):
        residual = [[rng.randint(-256, 255) for _ in range(size)] for _ in range(size)]
        eps = inverse_transform(forward_transform(residual, intra=dst, chroma=False), dst)
        assert max(abs(eps[y][x] - residual[y][x]) for y in range(size) for x in range(size)) <= bound


@pytest.mark.parametrize("size,dst", CASES)
def test_extreme_residuals_fit_16_bits(size, dst):
    # The largest |C[k][x]| comes from residual signs that match T[k][y] * T[x][j].
    matrix = transform_matrix(size, dst)
    rows = range(size) if size <= 8 else (0, 1, 2, size - 1)
    low, high = 0, 0
    for k in rows:
        for x in rows:
            for sign in (1, -1):
                residual = [[255 if sign * matrix[k][y] * matrix[x][j] >= 0 else -256 for j in range(size)]
                            for y in range(size)]
                tmp, coeffs = forward_stages(residual, intra=dst, chroma=False)
                values = [v for row in tmp + coeffs for v in row]
                low, high = min(low, *values), max(high, *values)
    assert -32768 <= low and high <= 32767
    assert low < -30000 and high > 28000
