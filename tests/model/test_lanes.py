import random

import pytest

from model import lanes

REPAIRS = [0] + [0x20 | lane for lane in range(16)]
WIDTHS = (0, 1, 2, 3)


def _repair(lower, upper):
    return lower | upper << 6


def test_repair_shifts_toward_the_spare():
    repair = _repair(0x20 | 5, 0x20 | 9)
    lower = [lanes.physical_lane(0, index, repair) for index in range(16)]
    upper = [lanes.physical_lane(1, index, repair) for index in range(16)]
    assert lower == [0, 1, 2, 3, 4] + list(range(6, 16)) + [32]
    assert upper == list(range(16, 25)) + list(range(26, 32)) + [33]
    assert [lanes.physical_lane(0, index, 5) for index in range(16)] == list(range(16))


@pytest.mark.parametrize("width", WIDTHS)
def test_map_round_trip_every_repair(width):
    rng = random.Random(width)
    for lower in REPAIRS:
        for upper in REPAIRS:
            repair = _repair(lower, upper)
            beat = rng.randbytes(32)
            parts = lanes.beat_to_words(beat, width, repair)
            assert len(parts) == (1 if width in (0, 3) else 2)
            used = lanes.used_lanes(width, repair)
            assert len(used) == (32 if width in (0, 3) else 16)
            words = []
            for part in parts:
                assert set(part) == used
                word = [rng.randrange(256) for _ in range(lanes.LANES)]
                for lane, value in part.items():
                    word[lane] = value
                words.append(word)
            assert lanes.words_to_beat(words, width, repair) == beat


def test_failed_lane_is_never_read():
    for failed in range(16):
        used = lanes.used_lanes(0, _repair(0x20 | failed, 0x20 | failed))
        assert failed not in used
        assert 16 + failed not in used
        assert {32, 33} <= used


def test_half_width_word_order():
    beat = bytes(range(32))
    first, second = lanes.beat_to_words(beat, 2, 0)
    assert first == {16 + index: index for index in range(16)}
    assert second == {16 + index: 16 + index for index in range(16)}
    first, _ = lanes.beat_to_words(beat, 1, 0x20 | 0)
    assert first[1] == 0 and first[32] == 15


def test_select_field_and_clamp():
    selects = [lane % 32 for lane in range(36)]
    field = lanes.field_from_selects(selects)
    assert (field >> 5 * 3) & 0x1F == 3
    assert lanes.selects_from_field(field) == [min(value, 16) for value in selects]


def test_deskew_round_trip():
    rng = random.Random(7)
    for _ in range(4):
        delays = [rng.randrange(17) for _ in range(lanes.LANES)]
        logical = [rng.randrange(1 << 288) for _ in range(40)]
        physical = lanes.apply_skew(logical, [(0, delays)])
        assert len(physical) == len(logical) + 2
        unit = lanes.Deskew(delays)
        out = [lanes.pack_word(unit.push(word)) for word in physical]
        assert out[2:] == logical


def test_deskew_window_definition():
    # out[k] = W[k + s], W[7:0] the oldest of three words
    unit = lanes.Deskew([0, 8, 16, 3] + [0] * 32)
    for byte in (0x11, 0x22, 0x33):
        out = unit.push(lanes.pack_word([byte] * lanes.LANES))
    assert out[0] == 0x11
    assert out[1] == 0x22
    assert out[2] == 0x33
    assert out[3] == ((0x332211 >> 3) & 0xFF)


def test_skew_delays_later_lanes():
    logical = [lanes.pack_word([0xFF] + [0] * 35)]
    physical = lanes.apply_skew(logical, [(0, [12] + [0] * 35)])
    stream = sum(lanes.unpack_word(word)[0] << (8 * index) for index, word in enumerate(physical))
    assert stream == 0xFF << 12
