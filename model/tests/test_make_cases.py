import pathlib
import sys

from model import depth_format as df
from model import make_cases


def records(path):
    words = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    count = words[0]
    assert len(words) == 1 + count * make_cases.RECORD_WORDS
    return [words[1 + i * 33 : 34 + i * 33] for i in range(count)]


def test_generated_files_are_consistent(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases", "--out", str(tmp_path)])
    make_cases.main()
    expected = {
        "encode_one_plane": {df.ONE_PLANE},
        "encode_two_planes": {df.TWO_PLANES},
        "encode_no_fit": {df.RAW},
        "encode_left_breaks": {df.TWO_PLANES},
    }
    for path in sorted(tmp_path.glob("*.hex")):
        assert path.read_text().startswith("//")
        for record in records(path):
            mode = record[0] & 3
            count = (record[0] >> 8) & 0xFF
            tile = [df.int_to_row(df.from_beats(record[1 + 2 * r : 3 + 2 * r])) for r in range(8)]
            slot = record[17:33]
            assert count == df.BEATS[mode]
            assert df.decode(mode, slot) == tile
            if path.stem != "decode_images":
                assert df.encode(tile) == (mode, df.from_beats(slot[:count]), count)
            assert mode in expected.get(path.stem, {0, 1, 2, 3})


def test_left_breaks_cover_rows_0_and_1(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases", "--out", str(tmp_path)])
    make_cases.main()
    heads = set()
    for record in records(tmp_path / "encode_left_breaks.hex"):
        breaks = [(record[0] >> (64 + 4 * r)) & 15 for r in range(8)]
        heads.add(tuple(breaks[:2]))
    assert heads == {(b0, b1) for b0 in (2, 3) for b1 in (1, 2, 3)}

    first = records(tmp_path / "encode_left_breaks.hex")[0]
    row = df.int_to_row(df.from_beats(first[1:3]))
    assert row == [1000, 1000, 5015, 5012, 5009, 5006, 5003, 5000]
    assert (first[0] >> 64) & 0xFF == 0x22


def test_committed_cases_are_current(tmp_path, monkeypatch):
    committed = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
    monkeypatch.setattr(sys, "argv", ["make_cases", "--out", str(tmp_path)])
    make_cases.main()
    for path in sorted(tmp_path.glob("*.hex")):
        assert (committed / path.name).read_text() == path.read_text(), path.name
