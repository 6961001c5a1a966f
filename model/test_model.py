"""Unit tests of the bp_search model."""

import filecmp
import random
from pathlib import Path

import pytest

import bp_model as model
import gen_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CONST = model.CONST_PIXEL


def flat_window(pixel=CONST):
    return [[pixel] * model.WINDOW_COLUMNS for _ in range(2)]


def flat_block(pixel):
    return [[pixel] * 8 for _ in range(2)]


def textured_window(seed):
    rng = random.Random(seed)
    return [[tuple(rng.randint(100, 1900) for _ in range(3)) for _ in range(model.WINDOW_COLUMNS)] for _ in range(2)]


def copy_partition(current, window, p, v, bump=0):
    """Places partition p's pixels at vector v of the window, with bump added to the first Y."""
    for line in range(2):
        for dx in range(2):
            current[line][2 * p + dx] = window[line][2 * p + dx + v]
    y, co, cg = current[0][2 * p]
    current[0][2 * p] = (y + bump, co, cg)


def one_frame(line_blocks, frame_rows, lam, nblocks=None, restart=True):
    table = [lam] * model.LAMBDA_ENTRIES
    line_blocks_clamped, frame_rows_clamped = model.clamp_geometry(line_blocks, frame_rows)
    blocks = nblocks if nblocks is not None else line_blocks_clamped * frame_rows_clamped
    return model.Frame(line_blocks, frame_rows, tuple(model.lambda_words(table)), blocks, restart)


def flat_stream(blocks, value):
    return [model.pack_pixel(value, value, value)] * (model.BLOCK_PIXELS * blocks)


# vector length

@pytest.mark.parametrize("v, expected", [(64, 1), (0, 15), (127, 13), (63, 3), (65, 3), (62, 5), (66, 5), (61, 5), (60, 7), (68, 7)])
def test_bits_values(v, expected):
    assert model.bits(v) == expected


def test_bits_range():
    assert min(model.BITS) == 1
    assert max(model.BITS) == 15
    assert model.BITS.count(15) == 1
    assert all(length % 2 == 1 for length in model.BITS)


# registers and formats

def test_lambda_register_layout():
    table = list(range(0x10, 0x20))
    words = model.lambda_words(table)
    assert words[0] == 0x13121110
    assert words[3] == 0x1F1E1D1C
    assert model.lambda_table(words) == table


@pytest.mark.parametrize("release, revision, word", [((1, 5), 1, 0x42501501), ((1, 5), 2, 0x42501502), ((1, 7), 0, 0x42501700)])
def test_id_word(release, revision, word):
    assert model.id_word(release, revision) == word


def test_id_word_range():
    with pytest.raises(ValueError):
        model.id_word((1, 10), 1)


@pytest.mark.parametrize("raw, clamped", [((16, 1), (16, 1)), ((5, 0), (16, 1)), ((0, 3), (16, 3)), ((301, 2), (256, 2)), ((511, 2047), (256, 2047)), ((200, 2), (200, 2))])
def test_clamp_geometry(raw, clamped):
    assert model.clamp_geometry(*raw) == clamped


def test_pixel_packing():
    assert model.CONST_PIX == 0x100200400
    assert model.pack_pixel(0x7FF, 0, 1) == 0x1FFC00001
    assert model.unpack_pixel(model.pack_pixel(1, 2, 3)) == (1, 2, 3)


@pytest.mark.parametrize("name, mask", [
    ("cost", 0x000000000000FFFF), ("bits", 0x00000000001F0000), ("vec_right", 0x000000000FE00000),
    ("vec_left", 0x00000007F0000000), ("shared", 0x0000000800000000), ("pair", 0x0000001000000000),
    ("parity_err", 0x0000002000000000), ("qp", 0x000003C000000000), ("col", 0x0003FC0000000000),
    ("row", 0x1FFC000000000000), ("frame_odd", 0x2000000000000000), ("row_end", 0x4000000000000000),
    ("frame_end", 0x8000000000000000),
])
def test_beat_field_positions(name, mask):
    fields = {field: 0 for field, low, width in model.BEAT_FIELDS}
    width = next(width for field, low, width in model.BEAT_FIELDS if field == name)
    fields[name] = (1 << width) - 1
    word = model.pack_beat(**fields)
    assert word == mask
    assert model.unpack_beat(word) == fields


def test_beat_field_overflow():
    fields = {field: 0 for field, low, width in model.BEAT_FIELDS}
    fields["cost"] = 1 << 16
    with pytest.raises(ValueError):
        model.pack_beat(**fields)


# single blocks

def test_constant_reference():
    # every candidate sees SAD 12 * 24 = 288, so v = 64 wins on bits
    result = model.search(flat_block((1000, 1000, 1000)), flat_window(), 10)
    assert result.partitions == ((64, 298),) * 4
    assert result.shared == ((64, 586),) * 2
    assert result.choices[0] == model.PairChoice(True, 64, 64, 2, 596)


def test_constant_reference_lambda_zero():
    # all 128 candidates tie, so v = 0 wins, and separate ties shared
    result = model.search(flat_block((1000, 1000, 1000)), flat_window(), 0)
    assert result.partitions == ((0, 288),) * 4
    assert result.choices[1] == model.PairChoice(True, 0, 0, 16, 576)


def test_hand_worked_block():
    window = textured_window(1)
    current = [[None] * 8, [None] * 8]
    copy_partition(current, window, 0, 70)
    copy_partition(current, window, 1, 70)
    copy_partition(current, window, 2, 10, bump=3)
    copy_partition(current, window, 3, 100)
    lam = 4
    result = model.search(current, window, lam)

    # bits(70) = 7, bits(10) = 13, bits(100) = 13
    assert result.partitions == ((70, 28), (70, 28), (10, 3 + 52), (100, 52))
    assert result.shared[0] == (70, 28)
    assert result.choices[0] == model.PairChoice(True, 70, 70, 8, 32)
    assert result.choices[1] == model.PairChoice(False, 10, 100, 27, 55 + 52 + 4)


def test_partition_tie_goes_to_lower_vector():
    # a window of period 8 matches at every v = 4 mod 8, and 60 and 68 both cost 7 bits
    rng = random.Random(2)
    period = [gen_cases.random_pixel(rng) for _ in range(8)]
    window = [[period[w % 8] for w in range(model.WINDOW_COLUMNS)] for _ in range(2)]
    current = [[None] * 8, [None] * 8]
    for p in range(4):
        copy_partition(current, window, p, 60)
    result = model.search(current, window, 5)
    assert result.partitions == ((60, 35),) * 4
    assert result.shared == ((60, 35),) * 2


def test_merge_tie_goes_to_shared():
    lam = 4
    choice = model.merge(4, 64, 12, 63, 16, 64, lam)
    assert choice == model.PairChoice(True, 64, 64, 2, 20)
    choice = model.merge(4, 64, 12, 63, 17, 64, lam)
    assert choice == model.PairChoice(False, 64, 63, 5, 20)


def test_cost_bounds():
    # every component differs by 2047, and v = 0 has the longest code
    lam = 255
    for current_value, window_value in ((0, 2047), (2047, 0)):
        current = flat_block((current_value,) * 3)
        window = flat_window((window_value,) * 3)
        sads = model.partition_sads(current, window)
        partition = [sads[0][v] + lam * model.BITS[v] for v in range(model.VECTORS)]
        shared = [sads[0][v] + sads[1][v] + lam * model.BITS[v] + lam for v in range(model.VECTORS)]
        separate = max(partition) * 2 + lam
        assert max(partition) == partition[0] == 28389
        assert max(shared) == shared[0] == 53208
        assert separate == 57033
        assert separate < 1 << 16

        # the winner is v = 64, shared
        result = model.search(current, window, lam)
        assert result.choices[0] == model.PairChoice(True, 64, 64, 2, 24564 * 2 + 2 * lam)


# streams

def test_row_zero_and_line_ends_read_constant():
    line_blocks = 16
    frames = [one_frame(line_blocks, 2, 3)]
    blocks = 2 * line_blocks
    pixels = flat_stream(blocks, 1000)
    recs = flat_stream(blocks, 1000)
    trace = []
    model.run(frames, [0] * blocks, pixels, recs, [0] * blocks, trace)

    # row 0: SAD 288 everywhere
    assert trace[0][4].partitions[0] == (64, 288 + 3)

    # row 1, block 0: v = 64 - 2p is the first candidate wholly inside the line
    frame, row, col, lam, result = trace[line_blocks]
    assert (row, col) == (1, 0)
    assert result.sads[0][64] == 0
    assert result.sads[0][63] == 144
    assert result.sads[3][58] == 0
    assert result.sads[3][57] == 144

    # row 1, last block: columns past the line end are constant
    frame, row, col, lam, result = trace[-1]
    assert col == line_blocks - 1
    assert result.sads[0][70] == 0
    assert result.sads[0][71] == 144
    assert result.sads[0][72] == 288


def test_reference_is_row_above_of_same_frame():
    # the second frame's row 0 must not see the first frame's write-back
    frames = [one_frame(16, 1, 2), one_frame(16, 1, 2, restart=False)]
    blocks = 32
    pixels = flat_stream(blocks, 1000)
    recs = flat_stream(blocks, 1000)
    beats = model.run(frames, [0] * blocks, pixels, recs, [0] * blocks)
    assert beats[0] & 0xFFFF == beats[32] & 0xFFFF == 288 * 2 + 2 * 2


def test_beat_positions_and_flags():
    frames = [one_frame(5, 0, 1), one_frame(16, 2, 1, restart=False), one_frame(16, 1, 1, restart=True)]
    blocks = 16 + 32 + 16
    fields = [model.unpack_beat(word) for word in model.run(frames, [7] * blocks, flat_stream(blocks, 9), flat_stream(blocks, 9), [0] * blocks)]
    assert len(fields) == 2 * blocks
    assert [field["pair"] for field in fields[:4]] == [0, 1, 0, 1]
    assert all(field["qp"] == 7 for field in fields)

    # LINE_BLOCKS 5 runs as 16 and FRAME_ROWS 0 as 1
    first = fields[:32]
    assert [field["col"] for field in first[::2]] == list(range(16))
    assert [field["row_end"] for field in first[::2]] == [0] * 15 + [1]
    assert [field["frame_end"] for field in first[::2]] == [0] * 15 + [1]

    second = fields[32:96]
    assert [field["row"] for field in second[::2]] == [0] * 16 + [1] * 16
    assert sum(field["row_end"] for field in second[::2]) == 2
    assert [field["frame_end"] for field in second[::2]] == [0] * 31 + [1]

    # frame_odd counts from the last restart
    assert {field["frame_odd"] for field in first} == {0}
    assert {field["frame_odd"] for field in second} == {1}
    assert {field["frame_odd"] for field in fields[96:]} == {0}


def test_abandoned_frame_needs_restart():
    frames = [one_frame(16, 2, 1, nblocks=20), one_frame(16, 1, 1, restart=False)]
    blocks = 36
    with pytest.raises(ValueError):
        model.run(frames, [0] * blocks, flat_stream(blocks, 9), flat_stream(blocks, 9), [0] * blocks)

    frames[1].restart = True
    fields = [model.unpack_beat(word) for word in model.run(frames, [0] * blocks, flat_stream(blocks, 9), flat_stream(blocks, 9), [0] * blocks)]
    assert fields[39]["row"] == 1 and fields[39]["col"] == 3
    assert not any(field["frame_end"] for field in fields[:40])
    assert fields[40]["frame_odd"] == 0 and fields[40]["row"] == 0


@pytest.mark.parametrize("col, groups", [(0, range(0, 9)), (1, [9]), (7, [15]), (8, []), (15, [])])
def test_parity_loading_block(col, groups):
    assert list(model.loaded_groups(col, 16)) == list(groups)


def test_parity_flags():
    frames = [one_frame(16, 3, 1), one_frame(16, 2, 1, restart=False)]
    blocks = 80
    parities = [0] * blocks
    for index in (3, 8, 16 + 9, 16 + 15, 32 + 4, 48 + 2, 64 + 1):
        parities[index] = 1
    fields = [model.unpack_beat(word) for word in model.run(frames, [0] * blocks, flat_stream(blocks, 9), flat_stream(blocks, 9), parities)]
    flagged = sorted({(index // 2) for index, field in enumerate(fields) if field["parity_err"]})

    # groups 3 and 8 of row 0 load with row 1 block 0, groups 9 and 15 of row 1
    # with row 2 blocks 1 and 7; the first frame's last row flags nothing in the next
    assert flagged == [16, 32 + 1, 32 + 7, 48 + 16]
    assert all(fields[2 * block]["parity_err"] == fields[2 * block + 1]["parity_err"] for block in range(blocks))


# generated cases

def test_cases_match_model():
    folders = sorted(path for path in CASES.iterdir() if (path / "dec.hex").exists())
    assert {folder.name for folder in folders} == set(gen_cases.CASES)
    for folder in folders:
        beats = model.run_case(model.load_case(folder))
        assert beats == model.read_hex(folder / "dec.hex"), folder.name
        blocks = len(beats) // 2
        assert model.read_hex(folder / "counts.hex") == [blocks, 16 * blocks, 2 * blocks]
        assert blocks <= gen_cases.MAX_BLOCKS
        for path in folder.glob("*.hex"):
            assert path.read_text().splitlines()[0] == gen_cases.HEADER


def test_generator_reproduces_cases(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    for name in gen_cases.CASES:
        names = [path.name for path in (CASES / name).glob("*.hex")]
        match, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, names, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def tall_beats(beats, rows):
    """The beats of the tall frame as the testbench builds them from the tall case."""
    row_beats = len(beats) // 3
    expanded = []
    for row in range(rows):
        source = 0 if row == 0 else 2 if row == rows - 1 else 1
        for word in beats[row_beats * source:row_beats * (source + 1)]:
            expanded.append(word & ~(0x7FF << 50) | row << 50)
    return expanded


def test_tall_frame_from_one_row():
    case = model.load_case(CASES / "tall")
    (frame,) = case.frames
    row_blocks = frame.line_blocks
    row_pixels = model.BLOCK_PIXELS * row_blocks
    assert frame.frame_rows == 3 and frame.nblocks == 3 * row_blocks
    assert case.pixels == case.pixels[:row_pixels] * 3 and case.recs == case.recs[:row_pixels] * 3
    assert set(case.parities) == {0} and len(set(case.qps)) == 1

    rows = gen_cases.TALL_ROWS
    tall = model.Frame(row_blocks, rows, frame.lambda_words, row_blocks * rows, True)
    beats = model.run([tall], case.qps[:row_blocks] * rows, case.pixels[:row_pixels] * rows,
                      case.recs[:row_pixels] * rows, [0] * (row_blocks * rows))
    assert beats == tall_beats(model.read_hex(CASES / "tall" / "dec.hex"), rows)
