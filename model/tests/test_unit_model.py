from model import depth_format as df
from model import unit_model as um
from model.memory import Memory


def ramp(anchor):
    return [[anchor + 3 * c + 5 * r for c in range(8)] for r in range(8)]


def noise(seed):
    return [[(seed * 2654435761 + r * 977 + c * c * 131071) & df.MASK for c in range(8)] for r in range(8)]


def test_addresses():
    unit = um.DepthCodec(Memory(), depth_base=0x1000_0000, mode_base=0x2000_0000)
    assert unit.slot_address(0x123) == 0x1001_2300
    # slice 3, local 36: group 2, byte 4
    assert unit.mode_address(0x123) == 0x2000_0000 + (2 * 8 + 3) * 16 + 4


def test_flush_writes_slots_and_mode_bytes():
    memory = Memory(fill=(1 << 128) - 1)
    unit = um.DepthCodec(memory, depth_base=0x100, mode_base=0x8000)
    unit.write(9, ramp(10))
    unit.write(17, noise(1))
    unit.flush()
    assert memory.read_byte(unit.mode_address(9)) == df.ONE_PLANE
    assert memory.read_byte(unit.mode_address(17)) == df.RAW
    assert df.from_beats(memory.read_beats(unit.slot_address(9), 2)) == df.encode(ramp(10))[1]
    assert memory.read_beats(unit.slot_address(9) + 32, 1) == [(1 << 128) - 1]
    assert unit.counter(1, um.ONE_PLANE_WRITE_BACKS) == 1
    assert unit.counter(1, um.RAW_WRITE_BACKS) == 1

    # a second flush has nothing dirty
    unit.flush()
    assert unit.counter(1, um.ONE_PLANE_WRITE_BACKS) == 1


def test_read_miss_decodes_memory():
    memory = Memory()
    unit = um.DepthCodec(memory)
    unit.write(4, ramp(7))
    unit.flush()
    unit.invalidate()
    assert unit.read(4) == ramp(7)
    assert unit.read(4) == ramp(7)
    assert [unit.counter(4, i) for i in (um.READ_HITS, um.READ_MISSES, um.MODE_CACHE_MISSES)] == [1, 1, 1]


def test_reserved_mode_counts_decode_error():
    memory = Memory()
    unit = um.DepthCodec(memory)
    memory.write_byte(unit.mode_address(2), 0xFF)
    tile = noise(3)
    memory.write_beats(unit.slot_address(2), df.to_beats(df.encode_raw(tile), 16))
    assert unit.read(2) == tile
    assert unit.counter(2, um.DECODE_ERRORS) == 1


def test_mode_cache_updated_in_place():
    memory = Memory()
    unit = um.DepthCodec(memory)
    unit.read(0)
    unit.write(8, noise(4))
    unit.flush()
    unit.read(16)
    assert unit.counter(0, um.MODE_CACHE_MISSES) == 1
    assert unit.slices[0].mode_cache[0]["modes"][1] == df.RAW


def test_core_reset_loses_dirty_tiles():
    memory = Memory()
    unit = um.DepthCodec(memory)
    unit.write(5, noise(5))
    unit.core_reset()
    assert unit.read(5) == [[0] * 8 for _ in range(8)]
    assert unit.counter(5, um.TILE_WRITES) == 0


def test_overflow_hides_policy_counters():
    unit = um.DepthCodec(Memory())
    for local in range(33):
        unit.write(local << 3, ramp(local))
    assert unit.counter(0, um.TILE_WRITES) == 33
    assert unit.counter(0, um.READ_HITS) is None
    assert unit.read(0) == ramp(0)
