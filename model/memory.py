"""Sparse byte-addressed memory behind the memory-fabric ports."""

BEAT_MASK = (1 << 128) - 1


class Memory:
    """Beats of 16 bytes keyed by byte address; unwritten beats read as fill."""

    def __init__(self, fill=0):
        self.beats = {}
        self.fill = fill & BEAT_MASK

    def read_beats(self, address, count):
        base = address >> 4
        return [self.beats.get((base + i) & 0x0FFF_FFFF, self.fill) for i in range(count)]

    def write_beats(self, address, beats, strobe=0xFFFF):
        base = address >> 4
        for i, data in enumerate(beats):
            key = (base + i) & 0x0FFF_FFFF
            old = self.beats.get(key, self.fill)
            mask = sum(0xFF << (8 * j) for j in range(16) if strobe >> j & 1)
            self.beats[key] = (old & ~mask | data & mask) & BEAT_MASK

    def read_byte(self, address):
        return (self.read_beats(address & ~15, 1)[0] >> (8 * (address & 15))) & 0xFF

    def write_byte(self, address, value):
        self.write_beats(address & ~15, [(value & 0xFF) << (8 * (address & 15))], 1 << (address & 15))
