"""Bit-exact encoder and decoder of the depth codec's tile formats.

A tile is a list of eight rows, each a list of eight pixels (ints, taken
modulo 2**32). Compressed data is one int, bit i of which is bit i % 128 of
beat i // 128::

    from model import depth_format as df

    tile = [[1000 + 3 * c + 5 * r for c in range(8)] for r in range(8)]
    mode, bits, count = df.encode(tile)      # (df.ONE_PLANE, ..., 2)
    beats = df.to_beats(bits, count)         # 128-bit ints, beat 0 first
    assert df.decode(mode, beats) == tile

``encode_one_plane`` and ``encode_two_planes`` give one form alone (None when
it does not fit), ``row_to_int`` and ``int_to_row`` convert a row to and from
its 256-bit beat, and ``from_beats`` joins beats back into one int.
"""

MASK = 0xFFFF_FFFF

RAW = 0
ONE_PLANE = 1
TWO_PLANES = 2
RESERVED = 3

BEATS = {RAW: 16, ONE_PLANE: 2, TWO_PLANES: 3, RESERVED: 16}

# stored residuals in raster order, exact pixels skipped
ONE_PLANE_PIXELS = (
    [(0, c) for c in range(2, 8)]
    + [(1, c) for c in range(1, 8)]
    + [(r, c) for r in range(2, 8) for c in range(8)]
)
TWO_PLANE_PIXELS = (
    [(0, c) for c in range(2, 6)]
    + [(1, c) for c in range(1, 7)]
    + [(r, c) for r in range(2, 8) for c in range(8)]
)

BREAK_RANGE = [(2, 6), (1, 7)] + [(0, 8)] * 6


# beats and rows
def row_to_int(row):
    return sum((pixel & MASK) << (32 * c) for c, pixel in enumerate(row))


def int_to_row(value):
    return [(value >> (32 * c)) & MASK for c in range(8)]


def to_beats(bits, count):
    return [(bits >> (128 * i)) & ((1 << 128) - 1) for i in range(count)]


def from_beats(beats):
    return sum(beat << (128 * i) for i, beat in enumerate(beats))


def fits(residual):
    return residual & MASK in (0, 1, MASK)


def _field(bits, low, width):
    return (bits >> low) & ((1 << width) - 1)


def _signed_code(code):
    return code - 4 if code & 2 else code


# plane prediction, in the plane's own column order
def _predict(params, history, row, r, c):
    anchor, dx, dy = params
    if r == 0:
        if c == 0:
            return anchor
        if c == 1:
            return (anchor + dx) & MASK
        return (2 * row[c - 1] - row[c - 2]) & MASK
    if r == 1:
        if c == 0:
            return (anchor + dy) & MASK
        return (row[c - 1] + history[0][c] - history[0][c - 1]) & MASK
    return (2 * history[r - 1][c] - history[r - 2][c]) & MASK


def _encode_row(params, history, r, depth, owned):
    """Plane values of row r when the plane owns columns below `owned`.

    Returns the row's values and the residual of every owned pixel.
    """
    row = []
    residuals = []
    for c in range(8):
        prediction = _predict(params, history, row, r, c)
        if c < owned:
            residuals.append((depth[c] - prediction) & MASK)
            row.append(depth[c] & MASK)
        else:
            residuals.append(None)
            row.append(prediction)
    return row, residuals


def _decode_row(params, history, r, residuals):
    row = []
    for c in range(8):
        row.append((_predict(params, history, row, r, c) + residuals[c]) & MASK)
    return row


def _plane_params(tile):
    anchor = tile[0][0] & MASK
    return anchor, (tile[0][1] - anchor) & MASK, (tile[1][0] - anchor) & MASK


def _mirror(tile):
    return [list(reversed(row)) for row in tile]


def _pack_residuals(bits, low, codes):
    for i, code in enumerate(codes):
        bits |= (code & 3) << (low + 2 * i)
    return bits


# encoder
def encode_one_plane(tile):
    """One-plane bits of the tile, or None if some residual does not fit."""
    params = _plane_params(tile)
    history = []
    residual = {}
    for r in range(8):
        row, residuals = _encode_row(params, history, r, tile[r], 8)
        history.append(row)
        for c in range(8):
            residual[r, c] = residuals[c]
    codes = [residual[pixel] for pixel in ONE_PLANE_PIXELS]
    if not all(fits(e) for e in codes):
        return None
    bits = params[0] | params[1] << 32 | params[2] << 64
    return _pack_residuals(bits, 96, codes)


def encode_two_planes(tile, breaks=None):
    """Two-plane bits of the tile, or None if a row has no valid break.

    With `breaks` (eight columns) the search is skipped and the tile is
    described with those breaks, or None if some pixel does not fit them.
    """
    forced = breaks
    mirrored = _mirror(tile)
    params_a = _plane_params(tile)
    params_b = _plane_params(mirrored)
    history_a = []
    history_b = []
    breaks = []
    residual = {}
    for r in range(8):
        _, full_a = _encode_row(params_a, history_a, r, tile[r], 8)
        _, full_b = _encode_row(params_b, history_b, r, mirrored[r], 8)
        full_b.reverse()

        # largest valid break
        low, high = BREAK_RANGE[r]
        if forced is not None:
            low = high = forced[r]
        chosen = None
        for b in range(high, low - 1, -1):
            if all(fits(full_a[c]) for c in range(b)) and all(
                fits(full_b[c]) for c in range(b, 8)
            ):
                chosen = b
                break
        if chosen is None:
            return None
        breaks.append(chosen)

        row_a, _ = _encode_row(params_a, history_a, r, tile[r], chosen)
        row_b, _ = _encode_row(params_b, history_b, r, mirrored[r], 8 - chosen)
        history_a.append(row_a)
        history_b.append(row_b)
        for c in range(8):
            residual[r, c] = full_a[c] if c < chosen else full_b[c]

    bits = 0
    for i, value in enumerate(params_a + params_b):
        bits |= value << (32 * i)
    for r, b in enumerate(breaks):
        bits |= b << (192 + 4 * r)
    codes = [residual[pixel] for pixel in TWO_PLANE_PIXELS]
    return _pack_residuals(bits, 224, codes)


def encode_raw(tile):
    return sum(row_to_int(row) << (256 * r) for r, row in enumerate(tile))


def encode(tile):
    """(mode, bits, beats) of the first form that fits: one plane, two, raw."""
    bits = encode_one_plane(tile)
    if bits is not None:
        return ONE_PLANE, bits, BEATS[ONE_PLANE]
    bits = encode_two_planes(tile)
    if bits is not None:
        return TWO_PLANES, bits, BEATS[TWO_PLANES]
    return RAW, encode_raw(tile), BEATS[RAW]


# decoder
def _decode_one_plane(bits):
    params = (_field(bits, 0, 32), _field(bits, 32, 32), _field(bits, 64, 32))
    residual = {(r, c): 0 for r in range(8) for c in range(8)}
    for i, pixel in enumerate(ONE_PLANE_PIXELS):
        residual[pixel] = _signed_code(_field(bits, 96 + 2 * i, 2))
    history = []
    for r in range(8):
        history.append(_decode_row(params, history, r, [residual[r, c] for c in range(8)]))
    return history


def _decode_two_planes(bits):
    params_a = tuple(_field(bits, 32 * i, 32) for i in range(3))
    params_b = tuple(_field(bits, 32 * i, 32) for i in range(3, 6))
    breaks = [min(_field(bits, 192 + 4 * r, 4), 8) for r in range(8)]
    residual_a = {(r, c): 0 for r in range(8) for c in range(8)}
    residual_b = dict(residual_a)
    for i, (r, c) in enumerate(TWO_PLANE_PIXELS):
        value = _signed_code(_field(bits, 224 + 2 * i, 2))
        if c < breaks[r]:
            residual_a[r, c] = value
        else:
            residual_b[r, c] = value

    history_a = []
    history_b = []
    tile = []
    for r in range(8):
        row_a = _decode_row(params_a, history_a, r, [residual_a[r, c] for c in range(8)])
        row_b = _decode_row(params_b, history_b, r, [residual_b[r, 7 - c] for c in range(8)])
        history_a.append(row_a)
        history_b.append(row_b)
        tile.append([row_a[c] if c < breaks[r] else row_b[7 - c] for c in range(8)])
    return tile


def decode(mode, beats):
    """Tile rebuilt from the beats of one compressed tile, beat 0 first.

    Mode 3 is read as raw. Extra beats past the mode's count are ignored.
    """
    count = BEATS[mode & 3]
    if len(beats) < count:
        raise ValueError(f"mode {mode} needs {count} beats, got {len(beats)}")
    bits = from_beats(beats[:count])
    if mode == ONE_PLANE:
        return _decode_one_plane(bits)
    if mode == TWO_PLANES:
        return _decode_two_planes(bits)
    return [int_to_row(bits >> (256 * r)) for r in range(8)]
