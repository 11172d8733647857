"""Behavioural model of the depth codec at its ports, in serialization order."""

from model import depth_format as df

SLICES = 8
WAYS = 32

READ_HITS = 0
READ_MISSES = 1
TILE_WRITES = 2
ONE_PLANE_WRITE_BACKS = 3
TWO_PLANE_WRITE_BACKS = 4
RAW_WRITE_BACKS = 5
MODE_CACHE_MISSES = 6
DECODE_ERRORS = 7

MODE_COUNTER = {
    df.ONE_PLANE: ONE_PLANE_WRITE_BACKS,
    df.TWO_PLANES: TWO_PLANE_WRITE_BACKS,
    df.RAW: RAW_WRITE_BACKS,
}

# counters that depend on the replacement policy once a slice overflows
POLICY_COUNTERS = (
    READ_HITS,
    READ_MISSES,
    ONE_PLANE_WRITE_BACKS,
    TWO_PLANE_WRITE_BACKS,
    RAW_WRITE_BACKS,
    MODE_CACHE_MISSES,
    DECODE_ERRORS,
)


def split(tile_address):
    return tile_address & 7, tile_address >> 3


class Slice:
    def __init__(self):
        self.lines = {}
        self.mode_cache = {}
        self.counters = [0] * 8
        self.overflowed = False

    def clear(self):
        self.lines.clear()
        self.mode_cache.clear()


class DepthCodec:
    def __init__(self, memory, depth_base=0, mode_base=0):
        self.memory = memory
        self.depth_base = depth_base
        self.mode_base = mode_base
        self.slices = [Slice() for _ in range(SLICES)]

    # addresses
    def slot_address(self, tile_address):
        return (self.depth_base + tile_address * 256) & df.MASK

    def mode_address(self, tile_address):
        number, local = split(tile_address)
        entry = self.mode_base + ((local >> 4) * SLICES + number) * 16
        return (entry + (local & 15)) & df.MASK

    # depth-test transfers
    def write(self, tile_address, tile):
        number, local = split(tile_address)
        unit = self.slices[number]
        unit.counters[TILE_WRITES] += 1
        self._allocate(unit, local)
        unit.lines[local] = {"data": [[p & df.MASK for p in row] for row in tile], "dirty": True}

    def read(self, tile_address):
        number, local = split(tile_address)
        unit = self.slices[number]
        if local in unit.lines:
            unit.counters[READ_HITS] += 1
            return [list(row) for row in unit.lines[local]["data"]]

        unit.counters[READ_MISSES] += 1
        mode = self._lookup_mode(unit, tile_address) & 3
        if mode == df.RESERVED:
            unit.counters[DECODE_ERRORS] += 1
        beats = self.memory.read_beats(self.slot_address(tile_address), df.BEATS[mode])
        tile = df.decode(mode, beats)
        self._allocate(unit, local)
        unit.lines[local] = {"data": tile, "dirty": False}
        return [list(row) for row in tile]

    # commands
    def flush(self):
        for number, unit in enumerate(self.slices):
            for local in sorted(unit.lines):
                line = unit.lines[local]
                if line["dirty"]:
                    self._write_back(unit, (local << 3) | number, line["data"])
                    line["dirty"] = False

    def invalidate(self):
        for unit in self.slices:
            unit.clear()

    def core_reset(self):
        self.depth_base = 0
        self.mode_base = 0
        for unit in self.slices:
            unit.clear()
            unit.counters = [0] * 8
            unit.overflowed = False

    def counter(self, number, index):
        unit = self.slices[number]
        if unit.overflowed and index in POLICY_COUNTERS:
            return None
        return unit.counters[index] & df.MASK

    # internals
    def _allocate(self, unit, local):
        # The replacement policy is left open, so we never evict. Once a slice
        # holds more than its ways, counters that depend on evictions are unknown.
        if local not in unit.lines and len(unit.lines) >= WAYS:
            unit.overflowed = True

    def _lookup_mode(self, unit, tile_address):
        _, local = split(tile_address)
        index = (local >> 4) & 0xFF
        tag = local >> 12
        word = unit.mode_cache.get(index)
        if word is None or word["tag"] != tag:
            unit.counters[MODE_CACHE_MISSES] += 1
            entry = self.mode_address(tile_address) & ~15
            data = self.memory.read_beats(entry, 1)[0]
            word = {"tag": tag, "modes": [(data >> (8 * j)) & 3 for j in range(16)]}
            unit.mode_cache[index] = word
        return word["modes"][local & 15]

    def _write_back(self, unit, tile_address, tile):
        mode, bits, count = df.encode(tile)
        unit.counters[MODE_COUNTER[mode]] += 1
        self.memory.write_beats(self.slot_address(tile_address), df.to_beats(bits, count))
        self.memory.write_byte(self.mode_address(tile_address), mode)

        # mode update in place, never allocating
        _, local = split(tile_address)
        word = unit.mode_cache.get((local >> 4) & 0xFF)
        if word is not None and word["tag"] == local >> 12:
            word["modes"][local & 15] = mode
