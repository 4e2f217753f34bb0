"""Diagonal up-right scan over coefficient groups and within each group."""


def diagonal_order(width):
    order = []
    for diagonal in range(2 * width - 1):
        for y in range(min(diagonal, width - 1), max(0, diagonal - width + 1) - 1, -1):
            order.append((diagonal - y, y))
    return order


def scan_positions(n_log2):
    groups = diagonal_order(1 << (n_log2 - 2))
    inner = diagonal_order(4)
    return [(4 * group_x + x, 4 * group_y + y) for group_x, group_y in groups for x, y in inner]


def processing_positions(n_log2):
    return scan_positions(n_log2)[::-1]
