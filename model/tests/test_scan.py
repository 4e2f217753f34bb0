import pytest

from rdo_model import processing_positions, scan_positions

SCAN4 = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
         (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]


def test_4x4_scan():
    assert scan_positions(2) == SCAN4


def test_8x8_scan_by_group():
    order = scan_positions(3)
    group_corners = [(0, 0), (0, 4), (4, 0), (4, 4)]
    for group, (x0, y0) in enumerate(group_corners):
        assert order[16 * group:16 * group + 16] == [(x0 + x, y0 + y) for x, y in SCAN4]


def test_16x16_group_order():
    corners = [scan_positions(4)[16 * group] for group in range(16)]
    assert corners[:6] == [(0, 0), (0, 4), (4, 0), (0, 8), (4, 4), (8, 0)]
    assert corners[-1] == (12, 12)


@pytest.mark.parametrize("n_log2", [2, 3, 4, 5])
def test_scan_visits_every_position_once(n_log2):
    size = 1 << n_log2
    assert sorted(scan_positions(n_log2)) == [(x, y) for x in range(size) for y in range(size)]


def test_processing_starts_at_the_last_position():
    order = processing_positions(3)
    assert order[0] == (7, 7)
    assert order[1] == (7, 6)
    assert order[-1] == (0, 0)
