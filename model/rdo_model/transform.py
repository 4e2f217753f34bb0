"""Integer DCT and DST of the HEVC standard, forward and inverse."""

# First 16 columns of the 32-point matrix; the rest follow from even or odd symmetry
DCT32_HALF = (
    (64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64),
    (90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4),
    (90, 87, 80, 70, 57, 43, 25, 9, -9, -25, -43, -57, -70, -80, -87, -90),
    (90, 82, 67, 46, 22, -4, -31, -54, -73, -85, -90, -88, -78, -61, -38, -13),
    (89, 75, 50, 18, -18, -50, -75, -89, -89, -75, -50, -18, 18, 50, 75, 89),
    (88, 67, 31, -13, -54, -82, -90, -78, -46, -4, 38, 73, 90, 85, 61, 22),
    (87, 57, 9, -43, -80, -90, -70, -25, 25, 70, 90, 80, 43, -9, -57, -87),
    (85, 46, -13, -67, -90, -73, -22, 38, 82, 88, 54, -4, -61, -90, -78, -31),
    (83, 36, -36, -83, -83, -36, 36, 83, 83, 36, -36, -83, -83, -36, 36, 83),
    (82, 22, -54, -90, -61, 13, 78, 85, 31, -46, -90, -67, 4, 73, 88, 38),
    (80, 9, -70, -87, -25, 57, 90, 43, -43, -90, -57, 25, 87, 70, -9, -80),
    (78, -4, -82, -73, 13, 85, 67, -22, -88, -61, 31, 90, 54, -38, -90, -46),
    (75, -18, -89, -50, 50, 89, 18, -75, -75, 18, 89, 50, -50, -89, -18, 75),
    (73, -31, -90, -22, 78, 67, -38, -90, -13, 82, 61, -46, -88, -4, 85, 54),
    (70, -43, -87, 9, 90, 25, -80, -57, 57, 80, -25, -90, -9, 87, 43, -70),
    (67, -54, -78, 38, 85, -22, -90, 4, 90, 13, -88, -31, 82, 46, -73, -61),
    (64, -64, -64, 64, 64, -64, -64, 64, 64, -64, -64, 64, 64, -64, -64, 64),
    (61, -73, -46, 82, 31, -88, -13, 90, -4, -90, 22, 85, -38, -78, 54, 67),
    (57, -80, -25, 90, -9, -87, 43, 70, -70, -43, 87, 9, -90, 25, 80, -57),
    (54, -85, -4, 88, -46, -61, 82, 13, -90, 38, 67, -78, -22, 90, -31, -73),
    (50, -89, 18, 75, -75, -18, 89, -50, -50, 89, -18, -75, 75, 18, -89, 50),
    (46, -90, 38, 54, -90, 31, 61, -88, 22, 67, -85, 13, 73, -82, 4, 78),
    (43, -90, 57, 25, -87, 70, 9, -80, 80, -9, -70, 87, -25, -57, 90, -43),
    (38, -88, 73, -4, -67, 90, -46, -31, 85, -78, 13, 61, -90, 54, 22, -82),
    (36, -83, 83, -36, -36, 83, -83, 36, 36, -83, 83, -36, -36, 83, -83, 36),
    (31, -78, 90, -61, 4, 54, -88, 82, -38, -22, 73, -90, 67, -13, -46, 85),
    (25, -70, 90, -80, 43, 9, -57, 87, -87, 57, -9, -43, 80, -90, 70, -25),
    (22, -61, 85, -90, 73, -38, -4, 46, -78, 90, -82, 54, -13, -31, 67, -88),
    (18, -50, 75, -89, 89, -75, 50, -18, -18, 50, -75, 89, -89, 75, -50, 18),
    (13, -38, 61, -78, 88, -90, 85, -73, 54, -31, 4, 22, -46, 67, -82, 90),
    (9, -25, 43, -57, 70, -80, 87, -90, 90, -87, 80, -70, 57, -43, 25, -9),
    (4, -13, 22, -31, 38, -46, 54, -61, 67, -73, 78, -82, 85, -88, 90, -90),
)

DST4 = (
    (29, 55, 74, 84),
    (74, 74, 0, -74),
    (84, -29, -74, 55),
    (55, -84, 74, -29),
)

SIZES = (4, 8, 16, 32)


def dct32_entry(k, j):
    if j < 16:
        return DCT32_HALF[k][j]
    mirrored = DCT32_HALF[k][31 - j]
    return mirrored if k % 2 == 0 else -mirrored


def dct_matrix(size):
    if size not in SIZES:
        raise ValueError(f"no {size}-point transform")
    step = 32 // size
    return [[dct32_entry(k * step, j) for j in range(size)] for k in range(size)]


def transform_matrix(size, dst):
    if dst:
        if size != 4:
            raise ValueError("the DST exists only for 4x4")
        return [list(row) for row in DST4]
    return dct_matrix(size)


def uses_dst(size, intra, chroma):
    return bool(intra) and not chroma and size == 4


def clip16(value):
    return max(-32768, min(32767, value))


def log2_size(size):
    if size not in SIZES:
        raise ValueError(f"unsupported TU size {size}")
    return size.bit_length() - 1


def forward_stages(residual, intra, chroma):
    size = len(residual)
    n_log2 = log2_size(size)
    matrix = transform_matrix(size, uses_dst(size, intra, chroma))
    shift1 = n_log2 - 1
    shift2 = n_log2 + 6

    # rows
    tmp = [[(sum(matrix[k][j] * residual[y][j] for j in range(size)) + (1 << (shift1 - 1))) >> shift1
            for k in range(size)]
           for y in range(size)]

    # columns
    coeffs = [[(sum(matrix[k][j] * tmp[j][x] for j in range(size)) + (1 << (shift2 - 1))) >> shift2
               for x in range(size)]
              for k in range(size)]
    return tmp, coeffs


def forward_transform(residual, intra, chroma):
    return forward_stages(residual, intra, chroma)[1]


def inverse_stages(coeff_error, dst):
    size = len(coeff_error)
    log2_size(size)
    matrix = transform_matrix(size, dst)

    # columns
    t2 = [[clip16((sum(matrix[k][y] * coeff_error[k][x] for k in range(size)) + 64) >> 7)
           for x in range(size)]
          for y in range(size)]

    # rows
    eps = [[clip16((sum(matrix[k][x] * t2[y][k] for k in range(size)) + 2048) >> 12)
            for x in range(size)]
           for y in range(size)]
    return t2, eps


def inverse_transform(coeff_error, dst):
    return inverse_stages(coeff_error, dst)[1]
