#!/usr/bin/env python3
"""Write the testbench's tile cases to tests/cases/ (python3 -m model.make_cases)."""

import argparse
import pathlib
import random

from model import depth_format as df
from model.memory import Memory
from model.unit_model import DepthCodec

SEED = 20260
RECORD_WORDS = 33
DEPTH_BASE = 0x4000_0000
MODE_BASE = 0x7FF0_0000


# tile generators
def rounded_plane(anchor, step_x, step_y, denominator):
    """Rounded linear depth, the way a rasterizer interpolates one triangle."""
    def depth(r, c):
        numerator = anchor * denominator + step_x * c + step_y * r
        return ((numerator + denominator // 2) // denominator) & df.MASK
    return depth


def linear_plane(anchor, step_x, step_y):
    return lambda r, c: (anchor + step_x * c + step_y * r) & df.MASK


def random_rounded_plane(rng, anchor=None):
    denominator = rng.choice([1, 2, 3, 7, 16, 100, 1 << 12])
    span = rng.choice([4, 1000, 1 << 20, 1 << 31])
    if anchor is None:
        anchor = rng.randrange(1 << 32)
    return rounded_plane(
        anchor, rng.randrange(-span, span), rng.randrange(-span, span), denominator
    )


def two_plane_tile(plane_a, plane_b, breaks):
    return [
        [plane_a(r, c) if c < breaks[r] else plane_b(r, c) for c in range(8)]
        for r in range(8)
    ]


def random_breaks(rng):
    return [rng.randint(low, high) for low, high in df.BREAK_RANGE]


def staircase_breaks(rng):
    """Breaks that move by at most one column a row, like a triangle edge."""
    breaks = [rng.randint(2, 6)]
    for r in range(1, 8):
        low, high = df.BREAK_RANGE[r]
        breaks.append(min(high, max(low, breaks[-1] + rng.choice([-1, 0, 1]))))
    return breaks


def breaks_of(bits):
    return [(bits >> (192 + 4 * r)) & 15 for r in range(8)]


def describable(tile):
    """True if some choice of breaks, not only the greedy one, fits the tile."""
    mirrored = [list(reversed(row)) for row in tile]
    params_a = df._plane_params(tile)
    params_b = df._plane_params(mirrored)

    def search(r, history_a, history_b):
        if r == 8:
            return True
        _, full_a = df._encode_row(params_a, history_a, r, tile[r], 8)
        _, full_b = df._encode_row(params_b, history_b, r, mirrored[r], 8)
        full_b.reverse()
        low, high = df.BREAK_RANGE[r]
        for b in range(high, low - 1, -1):
            if all(df.fits(e) for e in full_a[:b]) and all(df.fits(e) for e in full_b[b:]):
                row_a, _ = df._encode_row(params_a, history_a, r, tile[r], b)
                row_b, _ = df._encode_row(params_b, history_b, r, mirrored[r], 8 - b)
                if search(r + 1, history_a + [row_a], history_b + [row_b]):
                    return True
        return False

    return search(0, [], [])


# case sets
def one_plane_cases(rng):
    tiles = [[[1000 + 3 * c + 5 * r for c in range(8)] for r in range(8)]]
    tiles.append([[0x1234_5678] * 8 for _ in range(8)])
    tiles.append([[df.MASK] * 8 for _ in range(8)])
    tiles.append([[0] * 8 for _ in range(8)])
    while len(tiles) < 64:
        plane = random_rounded_plane(rng)
        tiles.append([[plane(r, c) for c in range(8)] for r in range(8)])

    # every stored residual at -1 and +1, then random residuals
    for code in (1, 3):
        for i in range(61):
            codes = [0] * 61
            codes[i] = code
            tiles.append(df.decode(df.ONE_PLANE, df.to_beats(plane_bits(rng, codes), 2)))
    for _ in range(16):
        codes = random_codes(rng, 61, [2, 1, 0, 1])
        tiles.append(df.decode(df.ONE_PLANE, df.to_beats(plane_bits(rng, codes), 2)))
    return tiles


def plane_bits(rng, codes):
    bits = rng.getrandbits(96)
    for i, code in enumerate(codes):
        bits |= code << (96 + 2 * i)
    return bits


def two_plane_cases(rng):
    tiles = []
    seen = set()
    wanted = {(r, b) for r, (low, high) in enumerate(df.BREAK_RANGE) for b in range(low, high + 1)}

    # targeted shapes, including a break in row 7 only below rows 2 to 6
    shapes = [
        [2, 1, 0, 0, 0, 0, 0, 0],
        [6, 7, 8, 8, 8, 8, 8, 8],
        [6, 7, 8, 8, 8, 8, 8, 3],
        [6, 7, 8, 8, 8, 8, 8, 7],
        [2, 1, 0, 0, 0, 0, 0, 5],
        [3, 3, 3, 3, 3, 3, 3, 3],
        [2, 7, 1, 7, 0, 8, 2, 6],
        [4, 4, 4, 4, 4, 4, 4, 1],
        [5, 4, 3, 2, 1, 0, 0, 0],
        [2, 3, 4, 5, 6, 7, 8, 8],
    ]
    for breaks in shapes:
        for _ in range(2):
            plane_a = linear_plane(rng.randrange(1 << 32), rng.randrange(-1000, 1000), rng.randrange(-1000, 1000))
            plane_b = linear_plane(rng.randrange(1 << 32), rng.randrange(-1000, 1000), rng.randrange(-1000, 1000))
            tiles.append(two_plane_tile(plane_a, plane_b, breaks))

    # random shapes until every break of every row has been chosen
    attempts = 0
    while (wanted - seen or len(tiles) < 160) and attempts < 200000:
        attempts += 1
        breaks = random_breaks(rng) if rng.random() < 0.5 else staircase_breaks(rng)
        if rng.random() < 0.5:
            plane_a = random_rounded_plane(rng)
            plane_b = random_rounded_plane(rng)
        else:
            plane_a = linear_plane(rng.randrange(1 << 32), rng.randrange(-99, 99), rng.randrange(-99, 99))
            plane_b = linear_plane(rng.randrange(1 << 32), rng.randrange(-99, 99), rng.randrange(-99, 99))
        tile = two_plane_tile(plane_a, plane_b, breaks)
        mode, bits, _ = df.encode(tile)
        if mode != df.TWO_PLANES:
            continue
        chosen = {(r, b) for r, b in enumerate(breaks_of(bits))}
        if chosen - seen or len(tiles) < 160:
            tiles.append(tile)
            seen |= chosen
    if wanted - seen:
        raise RuntimeError(f"breaks never chosen: {sorted(wanted - seen)}")
    return tiles


def left_break_cases(rng):
    """Two-plane tiles whose breaks in rows 0 and 1 lie in columns 1 to 3."""
    tiles = [
        [[1000 + 10 * r if c < 2 else 5000 + 3 * (7 - c) + 7 * r for c in range(8)] for r in range(8)]
    ]
    if breaks_of(df.encode(tiles[0])[1])[:2] != [2, 2]:
        raise RuntimeError("the two-plane example is not coded with breaks of 2 in rows 0 and 1")

    # rising, falling, wrapping past 2^32, wrapping below 0, steep
    slopes = [
        lambda: (rng.randrange(1 << 32), rng.randrange(1, 99), rng.randrange(1, 99)),
        lambda: (rng.randrange(1 << 32), -rng.randrange(1, 99), -rng.randrange(1, 99)),
        lambda: (df.MASK - rng.randrange(8), rng.randrange(1, 40), rng.randrange(1, 40)),
        lambda: (rng.randrange(8), -rng.randrange(1, 40), rng.randrange(-40, 40)),
        lambda: (rng.randrange(1 << 32), rng.choice([1, -1]) << 30, -(1 << 31) + rng.randrange(99)),
    ]
    # Plane A owns at most three columns of rows 0 and 1, so a break of 2 in
    # row 0 or 1 in row 1 leaves it only its exact pixels there.
    for head in [(2, 1), (2, 2), (2, 3), (3, 1), (3, 2), (3, 3)]:
        for slope in slopes:
            for rounded in (False, True):
                for _ in range(1000):
                    breaks = list(head)
                    while len(breaks) < 8:
                        breaks.append(min(8, max(0, breaks[-1] + rng.choice([-1, 0, 1]))))
                    anchor, step_x, step_y = slope()
                    plane_a = (rounded_plane(anchor, 4 * step_x + rng.randrange(-2, 3), 4 * step_y, 4)
                               if rounded else linear_plane(anchor, step_x, step_y))
                    plane_b = linear_plane(*slope())
                    tile = two_plane_tile(plane_a, plane_b, breaks)
                    mode, bits, _ = df.encode(tile)
                    if mode == df.TWO_PLANES and tuple(breaks_of(bits)[:2]) == head:
                        tiles.append(tile)
                        break
                else:
                    raise RuntimeError(f"no two-plane tile with breaks {head} in rows 0 and 1")
    return tiles


def no_fit_cases(rng):
    tiles = []
    for _ in range(16):
        tiles.append([[rng.randrange(1 << 32) for _ in range(8)] for _ in range(8)])

    # one residual of two in an otherwise flat tile, at every stored pixel
    base = [[5000 + 7 * c - 11 * r for c in range(8)] for r in range(8)]
    for r, c in df.ONE_PLANE_PIXELS[::3]:
        tile = [list(row) for row in base]
        tile[r][c] = (tile[r][c] + rng.choice([2, -2, 1 << 31])) & df.MASK
        if df.encode(tile)[0] == df.RAW:
            tiles.append(tile)

    # three planes
    for _ in range(16):
        planes = [random_rounded_plane(rng) for _ in range(3)]
        tiles.append([[planes[min(2, (r + c) // 5)](r, c) for c in range(8)] for r in range(8)])

    # greedy break search misses a tile that other breaks describe
    greedy = []
    for _ in range(400000):
        if len(greedy) >= 8:
            break
        anchor = rng.randrange(1 << 32)
        plane_a = rounded_plane(anchor, rng.randrange(-40, 40), rng.randrange(-40, 40), 4)
        offset = rng.choice([1, -1, 2, -2])
        plane_b = rounded_plane((anchor + offset) & df.MASK, rng.randrange(-40, 40), rng.randrange(-40, 40), 4)
        tile = two_plane_tile(plane_a, plane_b, staircase_breaks(rng))
        if df.encode(tile)[0] == df.RAW and describable(tile):
            greedy.append(tile)
    if not greedy:
        raise RuntimeError("no tile found that the greedy search misses")
    return tiles + greedy


def wrap_cases(rng):
    tiles = []
    for anchor in (df.MASK, df.MASK - 3, 0, 1, 1 << 31, (1 << 31) - 1):
        for step_x, step_y in ((1, 1), (-1, -1), (5, -3), (-7, 2), (1 << 30, 1 << 29), (-(1 << 31), 3)):
            tiles.append([[(anchor + step_x * c + step_y * r) & df.MASK for c in range(8)] for r in range(8)])
    for _ in range(12):
        plane_a = random_rounded_plane(rng, df.MASK - rng.randrange(64))
        plane_b = random_rounded_plane(rng, rng.randrange(64))
        tiles.append(two_plane_tile(plane_a, plane_b, staircase_breaks(rng)))
    return tiles


# memory images for the decoder
def random_codes(rng, count, weights):
    return [rng.choices([0, 1, 2, 3], weights)[0] for _ in range(count)]


def compressed_bits(rng, mode, breaks=None, codes=None, junk=False):
    bits = rng.getrandbits(96 if mode == df.ONE_PLANE else 192)
    if mode == df.TWO_PLANES:
        for r, b in enumerate(breaks or random_breaks(rng)):
            bits |= b << (192 + 4 * r)
    low = 96 if mode == df.ONE_PLANE else 224
    count = 61 if mode == df.ONE_PLANE else 58
    for i, code in enumerate(codes or random_codes(rng, count, [4, 2, 1, 2])):
        bits |= code << (low + 2 * i)
    if junk:
        used = 218 if mode == df.ONE_PLANE else 340
        total = 128 * df.BEATS[mode]
        bits |= rng.getrandbits(total - used) << used
    return bits


def decode_images(rng):
    images = []

    def add(mode_byte, bits):
        images.append((mode_byte, bits))

    # what the encoder writes
    for tiles in (one_plane_cases(rng)[:8], two_plane_cases(rng)[:8], no_fit_cases(rng)[:4]):
        for tile in tiles:
            mode, bits, _ = df.encode(tile)
            add(mode, bits)

    # never-written residual code 2'b10
    add(df.ONE_PLANE, compressed_bits(rng, df.ONE_PLANE, codes=[2] * 61))
    add(df.TWO_PLANES, compressed_bits(rng, df.TWO_PLANES, codes=[2] * 58))
    for _ in range(6):
        add(df.ONE_PLANE, compressed_bits(rng, df.ONE_PLANE, codes=random_codes(rng, 61, [1, 1, 2, 1])))
        add(df.TWO_PLANES, compressed_bits(rng, df.TWO_PLANES, codes=random_codes(rng, 58, [1, 1, 2, 1])))

    # reserved mode, read as raw
    for _ in range(4):
        add(df.RESERVED, rng.getrandbits(2048))

    # breaks outside their range
    for breaks in (
        [0, 0, 9, 10, 11, 12, 13, 15],
        [1, 8, 15, 15, 15, 15, 15, 15],
        [7, 0, 8, 8, 8, 8, 8, 9],
        [8, 8, 8, 8, 8, 8, 8, 8],
        [9, 15, 0, 0, 0, 0, 0, 0],
        [15, 12, 4, 4, 4, 4, 4, 4],
    ):
        add(df.TWO_PLANES, compressed_bits(rng, df.TWO_PLANES, breaks=breaks))

    # set bits above the used ones, and mode bytes with upper bits set
    add(df.ONE_PLANE, compressed_bits(rng, df.ONE_PLANE, junk=True))
    add(df.TWO_PLANES, compressed_bits(rng, df.TWO_PLANES, junk=True))
    add(0xFC | df.ONE_PLANE, compressed_bits(rng, df.ONE_PLANE))
    add(0xA8 | df.TWO_PLANES, compressed_bits(rng, df.TWO_PLANES))
    add(0x54 | df.RAW, rng.getrandbits(2048))
    add(0xFF, rng.getrandbits(2048))

    # random patterns
    for _ in range(12):
        mode = rng.choice([df.ONE_PLANE, df.TWO_PLANES])
        add(mode, rng.getrandbits(128 * df.BEATS[mode]))
    return images


# file writing
def header(mode_byte, count, address, number, breaks=(0,) * 8):
    word = mode_byte | count << 8 | address << 16 | number << 48
    for r, b in enumerate(breaks):
        word |= b << (64 + 4 * r)
    return word


def tile_beats(tile):
    return df.to_beats(df.encode_raw(tile), 16)


def write_file(path, title, records):
    lines = [f"// {title}, generated by model/make_cases.py (format: Reference model, Test cases)"]
    lines.append(f"{len(records):032x}")
    for words in records:
        assert len(words) == RECORD_WORDS
        lines.extend(f"{word:032x}" for word in words)
    path.write_text("\n".join(lines) + "\n")


def encode_records(tiles, addresses):
    records = []
    for number, (tile, address) in enumerate(zip(tiles, addresses)):
        mode, bits, count = df.encode(tile)
        breaks = breaks_of(bits) if mode == df.TWO_PLANES else (0,) * 8
        slot = df.to_beats(bits, count) + [0] * (16 - count)
        records.append([header(mode, count, address, number, breaks)] + tile_beats(tile) + slot)
    return records


def distinct_addresses(rng, count):
    return rng.sample(range(1 << 20), count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    sets = {
        "encode_one_plane": ("one-plane tiles", one_plane_cases(rng)),
        "encode_two_planes": ("two-plane tiles", two_plane_cases(rng)),
        "encode_no_fit": ("tiles that fit no compressed form", no_fit_cases(rng)),
        "encode_wrap": ("tiles that wrap modulo 2^32", wrap_cases(rng)),
    }
    for name, (title, tiles) in sets.items():
        records = encode_records(tiles, distinct_addresses(rng, len(tiles)))
        write_file(args.out / f"{name}.hex", title, records)

    # Drawn from a generator of its own, so the other files keep their contents
    left = random.Random(SEED + 1)
    tiles = left_break_cases(left)
    records = encode_records(tiles, distinct_addresses(left, len(tiles)))
    write_file(args.out / "encode_left_breaks.hex", "two-plane tiles with breaks in columns 1 to 3 of rows 0 and 1",
               records)

    # decoder images
    images = decode_images(rng)
    records = []
    for number, ((mode_byte, bits), address) in enumerate(zip(images, distinct_addresses(rng, len(images)))):
        mode = mode_byte & 3
        count = df.BEATS[mode]
        slot = df.to_beats(bits, count) + [rng.getrandbits(128) for _ in range(16 - count)]
        tile = df.decode(mode, slot)
        breaks = breaks_of(bits) if mode == df.TWO_PLANES else (0,) * 8
        records.append([header(mode_byte, count, address, number, breaks)] + tile_beats(tile) + slot)
    write_file(args.out / "decode_images.hex", "memory images for the decoder", records)

    # flush: every tile written once, slice 5 overflowing its 32 ways
    tiles = one_plane_cases(rng)[:24] + two_plane_cases(rng)[:24] + no_fit_cases(rng)[:16]
    rng.shuffle(tiles)
    locals_of_five = rng.sample(range(1 << 17), 40)
    addresses = [(local << 3) | 5 for local in locals_of_five]
    addresses += [a for a in distinct_addresses(rng, 64) if a & 7 != 5][: len(tiles) - 40]
    unit = DepthCodec(Memory(), DEPTH_BASE, MODE_BASE)
    for address, tile in zip(addresses, tiles):
        unit.write(address, tile)
    unit.flush()
    records = []
    for number, (address, tile) in enumerate(zip(addresses, tiles)):
        mode = unit.memory.read_byte(unit.mode_address(address))
        count = df.BEATS[mode]
        slot = unit.memory.read_beats(unit.slot_address(address), count) + [0] * (16 - count)
        bits = df.from_beats(slot)
        breaks = breaks_of(bits) if mode == df.TWO_PLANES else (0,) * 8
        records.append([header(mode, count, address, number, breaks)] + tile_beats(tile) + slot)
    write_file(args.out / "flush_slots.hex", "tiles written once, then flushed", records)


if __name__ == "__main__":
    main()
