import random

import pytest

from rdo_model import (RateTables, header_word, make_entry, pack_candidate_beats, pack_level_words, parse_header,
                       plausible_tables, unpack_candidate_beats, unpack_level_words)
from rdo_model.rates import entry_bin


def test_entry_layout():
    entry = make_entry(5, 7)
    assert entry == 5 | (7 << 14)
    assert entry_bin(entry, 0) == 5
    assert entry_bin(entry, 1) == 7


def test_refresh_burst_layout():
    tables = plausible_tables(3)
    burst = tables.burst()
    assert len(burst) == 129
    assert burst[0] == (0x80000000, 0)
    assert [data for data, _ in burst[1:65]] == tables.sig
    assert [data for data, _ in burst[65:]] == tables.gt1
    assert [last for _, last in burst] == [0] * 128 + [1]
    assert all(data < (1 << 28) for data, _ in burst[1:])
    assert RateTables.from_burst(burst) == tables


def test_plausible_entries_stay_in_range():
    tables = plausible_tables(11)
    bins = [entry_bin(entry, value) for entry in tables.sig + tables.gt1 for value in (0, 1)]
    assert min(bins) >= 13 and max(bins) <= 3072
    assert min(bins) == 13 and max(bins) > 1500


def test_header_by_hand():
    word = header_word(size=1, chroma=1, qp=37, intra=0, cand=5, last=1, sop=1, tag=0xA5)
    assert word == 0xA5D52D
    assert parse_header(word) == {"size": 1, "chroma": 1, "qp": 37, "intra": 0, "cand": 5, "last": 1,
                                  "sop": 1, "tag": 0xA5}


def test_beat_layout_by_hand():
    residual = [[0] * 4 for _ in range(4)]
    residual[0][1] = -1
    residual[1][0] = 255
    residual[3][3] = -256
    beats = pack_candidate_beats(residual, chroma=0, qp=0, intra=1, cand=0, last=1, tag=7)
    assert len(beats) == 2
    assert beats[0][0] == (0xFFFF << 16) | (255 << 64)
    assert beats[1][0] == 0xFF00 << 112
    assert beats[0][1] & (1 << 15) and not beats[1][1] & (1 << 15)


@pytest.mark.parametrize("size", [4, 8, 16, 32])
@pytest.mark.parametrize("junk", [False, True])
def test_beats_round_trip(size, junk):
    rng = random.Random(size)
    residual = [[rng.randint(-256, 255) for _ in range(size)] for _ in range(size)]
    beats = pack_candidate_beats(residual, chroma=1, qp=51, intra=0, cand=15, last=0, tag=200,
                                 junk=random.Random(1) if junk else None)
    assert len(beats) == size * size // 8
    assert all(data < (1 << 128) and header < (1 << 24) for data, header in beats)
    assert sum(header >> 15 & 1 for _, header in beats) == 1
    unpacked, fields = unpack_candidate_beats(beats)
    assert unpacked == residual
    assert fields == {"size": size.bit_length() - 3, "chroma": 1, "qp": 51, "intra": 0, "cand": 15, "last": 0,
                      "sop": 1, "tag": 200}


def test_level_words_by_hand():
    words = pack_level_words([1, -1, 2, -3, 0, 0, 0, 32767])
    assert words == [0xFFFD0002FFFF0001, 0x7FFF000000000000]
    assert unpack_level_words(words) == [1, -1, 2, -3, 0, 0, 0, 32767]
