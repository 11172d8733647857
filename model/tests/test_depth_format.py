import random

import pytest

from model import depth_format as df
from model.make_cases import describable, random_rounded_plane, rounded_plane, two_plane_tile


def ramp(anchor=1000, step_x=3, step_y=5):
    return [[(anchor + step_x * c + step_y * r) & df.MASK for c in range(8)] for r in range(8)]


def field(bits, low, width):
    return (bits >> low) & ((1 << width) - 1)


def test_specification_example():
    mode, bits, count = df.encode(ramp())
    assert (mode, count) == (df.ONE_PLANE, 2)
    assert bits == 1000 | 3 << 32 | 5 << 64
    assert df.decode(mode, df.to_beats(bits, count)) == ramp()


def test_row_and_beat_layout():
    row = [0x1111_0000 + c for c in range(8)]
    value = df.row_to_int(row)
    assert field(value, 32 * 5, 32) == row[5]
    assert df.int_to_row(value) == row
    beats = df.to_beats(value, 2)
    assert beats[0] == value & ((1 << 128) - 1)
    assert df.from_beats(beats) == value


def test_raw_rows_travel_as_two_beats():
    tile = [[r * 8 + c for c in range(8)] for r in range(8)]
    tile[1][1] = df.MASK
    mode, bits, count = df.encode(tile)
    assert (mode, count) == (df.RAW, 16)
    beats = df.to_beats(bits, count)
    assert beats[2] == df.row_to_int(tile[1]) & ((1 << 128) - 1)
    assert beats[3] == df.row_to_int(tile[1]) >> 128
    assert df.decode(df.RESERVED, beats) == tile


def test_rounded_planes_fit_one_plane():
    rng = random.Random(1)
    for _ in range(300):
        plane = random_rounded_plane(rng)
        tile = [[plane(r, c) for c in range(8)] for r in range(8)]
        mode, bits, count = df.encode(tile)
        assert mode == df.ONE_PLANE
        assert bits >> 218 == 0
        assert df.decode(mode, df.to_beats(bits, count)) == tile


def test_encoder_never_writes_code_two():
    rng = random.Random(2)
    for _ in range(200):
        plane = random_rounded_plane(rng)
        bits = df.encode_one_plane([[plane(r, c) for c in range(8)] for r in range(8)])
        assert all(field(bits, 96 + 2 * i, 2) != 2 for i in range(61))


def test_code_two_reads_as_minus_two():
    bits = 1000 | 3 << 32 | 5 << 64 | 2 << 96
    tile = df.decode(df.ONE_PLANE, df.to_beats(bits, 2))
    assert tile[0][2] == 1000 + 6 - 2
    assert tile[0][3] == 1000 + 9 - 4


def test_two_planes_round_trip_and_ranges():
    rng = random.Random(3)
    found = 0
    for _ in range(2000):
        breaks = [rng.randint(low, high) for low, high in df.BREAK_RANGE]
        plane_a = random_rounded_plane(rng)
        plane_b = random_rounded_plane(rng)
        tile = two_plane_tile(plane_a, plane_b, breaks)
        mode, bits, count = df.encode(tile)
        assert df.decode(mode, df.to_beats(bits, count)) == tile
        if mode == df.TWO_PLANES:
            found += 1
            assert bits >> 340 == 0
            for r, (low, high) in enumerate(df.BREAK_RANGE):
                assert low <= field(bits, 192 + 4 * r, 4) <= high
    assert found > 200


def test_largest_break_is_taken():
    bits = df.encode_two_planes(ramp())
    assert [field(bits, 192 + 4 * r, 4) for r in range(8)] == [6, 7, 8, 8, 8, 8, 8, 8]


def test_break_in_row_seven():
    plane_a = rounded_plane(10, 3, 7, 1)
    plane_b = rounded_plane(1 << 31, -5, 11, 1)
    tile = two_plane_tile(plane_a, plane_b, [6, 7, 8, 8, 8, 8, 8, 3])
    mode, bits, _ = df.encode(tile)
    assert mode == df.TWO_PLANES
    assert field(bits, 192 + 28, 4) == 3


def test_out_of_range_breaks_clamp_to_eight():
    rng = random.Random(4)
    bits = rng.getrandbits(340)
    for r in range(8):
        bits &= ~(15 << (192 + 4 * r))
    eight = bits | sum(8 << (192 + 4 * r) for r in range(8))
    fifteen = bits | sum(15 << (192 + 4 * r) for r in range(8))
    assert df.decode(df.TWO_PLANES, df.to_beats(eight, 3)) == df.decode(
        df.TWO_PLANES, df.to_beats(fifteen, 3)
    )


def test_break_zero_in_row_zero_gives_row_to_plane_b():
    params = [100, 0, 0, 7, 0, 0]
    bits = sum(value << (32 * i) for i, value in enumerate(params))
    bits |= sum(b << (192 + 4 * r) for r, b in enumerate([0, 4, 4, 4, 4, 4, 4, 4]))
    tile = df.decode(df.TWO_PLANES, df.to_beats(bits, 3))
    assert tile[0] == [7] * 8
    assert tile[1] == [100] * 4 + [7] * 4


def test_unused_bits_are_ignored():
    one = df.encode_one_plane(ramp())
    assert df.decode(df.ONE_PLANE, df.to_beats(one | (1 << 255), 2)) == ramp()
    two = df.encode_two_planes(ramp())
    assert df.decode(df.TWO_PLANES, df.to_beats(two | (1 << 383), 3)) == ramp()


def test_wrapping_values():
    tile = ramp(df.MASK - 2, 1, -1)
    mode, bits, count = df.encode(tile)
    assert mode == df.ONE_PLANE
    assert df.decode(mode, df.to_beats(bits, count)) == tile


def test_forced_breaks():
    tile = ramp()
    assert df.encode_two_planes(tile, [2, 1, 0, 0, 0, 0, 0, 0]) is not None
    bad = [row[:] for row in tile]
    bad[4][4] += 2
    assert df.encode_two_planes(bad, [2, 1, 0, 0, 0, 0, 0, 0]) is None


def test_greedy_search_can_miss():
    rng = random.Random(5)
    for _ in range(200000):
        anchor = rng.randrange(1 << 32)
        plane_a = rounded_plane(anchor, rng.randrange(-40, 40), rng.randrange(-40, 40), 4)
        plane_b = rounded_plane((anchor + 1) & df.MASK, rng.randrange(-40, 40), rng.randrange(-40, 40), 4)
        breaks = [rng.randint(low, high) for low, high in df.BREAK_RANGE]
        tile = two_plane_tile(plane_a, plane_b, breaks)
        if df.encode(tile)[0] == df.RAW and describable(tile):
            return
    pytest.fail("no tile found that the greedy search misses")


def test_decode_needs_enough_beats():
    with pytest.raises(ValueError):
        df.decode(df.TWO_PLANES, [0, 0])
