#!/usr/bin/env python3
"""Tiles for the tile encoder unit testbench, with the mode and bits that the
reference model (model/depth_format.py) gives for each.

Every record is ten 384-bit words: the mode, rows 0 to 7, and the compressed
bits (zero for raw tiles). The tiles of the model's encode case files come
first, in file order, then the random tiles of this seed.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import depth_format as df  # noqa: E402

MASK = df.MASK


# planes
def rounded_plane(anchor, step_x, step_y, denominator):
    def depth(r, c):
        numerator = anchor * denominator + step_x * c + step_y * r
        return ((numerator + denominator // 2) // denominator) & MASK
    return depth


def random_plane(rng, anchor=None):
    denominator = rng.choice([1, 1, 2, 3, 5, 16, 100, 1 << 12, 1 << 20])
    span = rng.choice([2, 8, 1000, 1 << 16, 1 << 24, 1 << 31, 1 << 40])
    if anchor is None:
        anchor = rng.randrange(1 << 32)
    return rounded_plane(anchor, rng.randrange(-span, span), rng.randrange(-span, span), denominator)


def plane_tile(plane):
    return [[plane(r, c) for c in range(8)] for r in range(8)]


def split_tile(plane_a, plane_b, breaks):
    return [[plane_a(r, c) if c < breaks[r] else plane_b(r, c) for c in range(8)] for r in range(8)]


# breaks
def random_breaks(rng):
    return [rng.randint(low, high) for low, high in df.BREAK_RANGE]


def edge_breaks(rng):
    """Breaks that move by at most a column or two a row, like a triangle edge."""
    breaks = [rng.randint(2, 6)]
    for r in range(1, 8):
        low, high = df.BREAK_RANGE[r]
        breaks.append(min(high, max(low, breaks[-1] + rng.choice([-2, -1, 0, 0, 1, 2]))))
    return breaks


def limit_breaks(rng):
    return [rng.choice([low, high]) for low, high in df.BREAK_RANGE]


# tile sets
def plane_tiles(rng, count):
    tiles = [
        [[1000 + 3 * c + 5 * r for c in range(8)] for r in range(8)],
        [[0] * 8 for _ in range(8)],
        [[MASK] * 8 for _ in range(8)],
    ]
    while len(tiles) < count:
        tiles.append(plane_tile(random_plane(rng)))
    return tiles


def two_plane_tiles(rng, count):
    tiles = []
    makers = [random_breaks, edge_breaks, edge_breaks, limit_breaks]
    while len(tiles) < count:
        breaks = rng.choice(makers)(rng)
        kind = rng.random()
        if kind < 0.4:
            span = rng.choice([16, 1 << 12, 1 << 31])
            plane_a = rounded_plane(rng.randrange(1 << 32), rng.randrange(-span, span), rng.randrange(-span, span), 1)
            plane_b = rounded_plane(rng.randrange(1 << 32), rng.randrange(-span, span), rng.randrange(-span, span), 1)
        elif kind < 0.7:
            anchor = rng.randrange(1 << 32)
            plane_a = rounded_plane(anchor, rng.randrange(-64, 64), rng.randrange(-64, 64), 4)
            plane_b = rounded_plane((anchor + rng.randrange(-3, 4)) & MASK,
                                    rng.randrange(-64, 64), rng.randrange(-64, 64), 4)
        else:
            plane_a = random_plane(rng)
            plane_b = random_plane(rng)
        tiles.append(split_tile(plane_a, plane_b, breaks))
    return tiles


def wrap_tiles(rng, count):
    tiles = []
    anchors = [MASK, MASK - 1, MASK - 5, 0, 1, 1 << 31, (1 << 31) - 1, (1 << 31) + 1]
    while len(tiles) < count:
        anchor = rng.choice(anchors)
        step = rng.choice([1, -1, 3, -7, 1 << 30, -(1 << 31), (1 << 31) - 1, 1 << 29])
        plane_a = rounded_plane(anchor, step, rng.choice([1, -1, step, -step]), rng.choice([1, 2, 3]))
        if rng.random() < 0.5:
            tiles.append(plane_tile(plane_a))
        else:
            plane_b = rounded_plane(rng.choice(anchors), -step, rng.randrange(-9, 9), 1)
            tiles.append(split_tile(plane_a, plane_b, rng.choice([edge_breaks, limit_breaks])(rng)))
    return tiles


def residual_tiles(rng, count):
    """Tiles decoded from random fitting residuals, so that every stored code is -1, 0 or +1."""
    tiles = []
    while len(tiles) < count:
        if rng.random() < 0.5:
            bits = rng.getrandbits(96)
            for i in range(61):
                bits |= rng.choice([0, 0, 1, 3]) << (96 + 2 * i)
            tiles.append(df.decode(df.ONE_PLANE, df.to_beats(bits, 2)))
        else:
            bits = rng.getrandbits(192)
            for r, b in enumerate(rng.choice([random_breaks, edge_breaks, limit_breaks])(rng)):
                bits |= b << (192 + 4 * r)
            for i in range(58):
                bits |= rng.choice([0, 0, 1, 3]) << (224 + 2 * i)
            tiles.append(df.decode(df.TWO_PLANES, df.to_beats(bits, 3)))
    return tiles


def disturbed_tiles(rng, count):
    """A fitting tile with one pixel moved, so one residual sits just outside or inside the range."""
    tiles = []
    while len(tiles) < count:
        if rng.random() < 0.5:
            tile = plane_tile(random_plane(rng))
        else:
            tile = split_tile(random_plane(rng), random_plane(rng), edge_breaks(rng))
        r, c = rng.randrange(8), rng.randrange(8)
        delta = rng.choice([1, -1, 2, -2, 3, -3, 1 << 31, (1 << 31) - 1, -(1 << 31) + 1])
        tile[r][c] = (tile[r][c] + delta) & MASK
        tiles.append(tile)
    return tiles


def raw_tiles(rng, count):
    tiles = []
    while len(tiles) < count:
        tiles.append([[rng.randrange(1 << 32) for _ in range(8)] for _ in range(8)])
    return tiles


def coverage_tiles(rng, chosen):
    """Two-plane tiles until every break of every row has been chosen by the search."""
    wanted = {(r, b) for r, (low, high) in enumerate(df.BREAK_RANGE) for b in range(low, high + 1)}
    tiles = []
    for _ in range(100000):
        missing = wanted - chosen
        if not missing:
            return tiles
        row, column = rng.choice(sorted(missing))
        breaks = edge_breaks(rng)
        breaks[row] = column
        anchor = rng.randrange(1 << 32)
        plane_a = rounded_plane(anchor, rng.randrange(-99, 99), rng.randrange(-99, 99), rng.choice([1, 4]))
        plane_b = rounded_plane(rng.randrange(1 << 32), rng.randrange(-99, 99), rng.randrange(-99, 99), 1)
        tile = split_tile(plane_a, plane_b, breaks)
        mode, bits, _ = df.encode(tile)
        if mode == df.TWO_PLANES and (row, column) in chosen_breaks(bits):
            tiles.append(tile)
            chosen |= chosen_breaks(bits)
    raise RuntimeError(f"breaks never chosen: {sorted(wanted - chosen)}")


def chosen_breaks(bits):
    return {(r, (bits >> (192 + 4 * r)) & 15) for r in range(8)}


def case_tiles(folder):
    """Tiles of every encode case file, with the mode and bits the file gives."""
    records = []
    paths = sorted(folder.glob("encode_*.hex"))
    if not paths:
        raise SystemExit(f"no encode case files in {folder}")
    for path in paths:
        words = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
        for i in range(words[0]):
            header, *rest = words[1 + 33 * i : 34 + 33 * i]
            tile = [df.int_to_row(rest[2 * r] | rest[2 * r + 1] << 128) for r in range(8)]
            mode, count = header & 3, (header >> 8) & 0xFF
            bits = df.from_beats(rest[16 : 16 + count])
            if df.encode(tile) != (mode, bits, count):
                raise SystemExit(f"{path.name} record {i} is not what the model encodes")
            records.append((tile, mode, 0 if mode == df.RAW else bits))
        print(f"{words[0]} tiles from {path.name}")
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--cases", type=pathlib.Path, required=True, help="folder of the model's case files")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    tiles = (plane_tiles(rng, 300) + two_plane_tiles(rng, 900) + wrap_tiles(rng, 200)
             + residual_tiles(rng, 400) + disturbed_tiles(rng, 400) + raw_tiles(rng, 100))
    chosen = set()
    for tile in tiles:
        mode, bits, _ = df.encode(tile)
        if mode == df.TWO_PLANES:
            chosen |= chosen_breaks(bits)
    tiles += coverage_tiles(rng, chosen)
    rng.shuffle(tiles)

    records = case_tiles(args.cases)
    for tile in tiles:
        mode, bits, _ = df.encode(tile)
        records.append((tile, mode, 0 if mode == df.RAW else bits))

    lines = ["// tile encoder vectors, generated by tests/unit/encoder/make_vectors.py"]
    counts = {df.RAW: 0, df.ONE_PLANE: 0, df.TWO_PLANES: 0}
    lines.append(f"{len(records):096x}")
    for tile, mode, bits in records:
        counts[mode] += 1
        lines.append(f"{mode:096x}")
        lines.extend(f"{df.row_to_int(row):096x}" for row in tile)
        lines.append(f"{bits:096x}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(records)} tiles: {counts[df.ONE_PLANE]} one-plane, "
          f"{counts[df.TWO_PLANES]} two-plane, {counts[df.RAW]} raw")


if __name__ == "__main__":
    main()
