"""Bit-exact reference model of the bp_search decision stream."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

VECTORS = 128
PARTITIONS = 4
BLOCK_PIXELS = 16
GROUP_COLUMNS = 8
WINDOW_COLUMNS = 136
WINDOW_LEFT = 64

COMPONENT_MASK = 0x7FF
CONST_COMPONENT = 1024
LAMBDA_ENTRIES = 16

LINE_BLOCKS_MIN = 16
LINE_BLOCKS_MAX = 256
LINE_BLOCKS_FIELD_MAX = 511
FRAME_ROWS_FIELD_MAX = 2047


# pixels

def pack_pixel(y, co, cg):
    return (y << 22) | (co << 11) | cg


def unpack_pixel(word):
    return ((word >> 22) & COMPONENT_MASK, (word >> 11) & COMPONENT_MASK, word & COMPONENT_MASK)


CONST_PIXEL = (CONST_COMPONENT, CONST_COMPONENT, CONST_COMPONENT)
CONST_PIX = pack_pixel(*CONST_PIXEL)


# costs

def bits(v):
    offset = v - 64
    code = 2 * offset - 1 if offset > 0 else -2 * offset
    return 2 * ((code + 1).bit_length() - 1) + 1


BITS = tuple(bits(v) for v in range(VECTORS))


def clamp_geometry(line_blocks, frame_rows):
    line_blocks = min(max(line_blocks, LINE_BLOCKS_MIN), LINE_BLOCKS_MAX)
    return line_blocks, max(frame_rows, 1)


def lambda_table(words):
    return [(words[index // 4] >> (8 * (index % 4))) & 0xFF for index in range(LAMBDA_ENTRIES)]


def lambda_words(table):
    return [sum(table[4 * word + index] << (8 * index) for index in range(4)) for word in range(4)]


# ID at 0x028: block code, the base layers' release as two BCD digits, metal revision
ID_BLOCK_CODE = 0x4250


def id_word(base_release, metal_revision):
    major, minor = base_release
    if not (0 <= major <= 9 and 0 <= minor <= 9 and 0 <= metal_revision <= 0xFF):
        raise ValueError(f"no ID for release {major}.{minor}, metal revision {metal_revision}")
    return ID_BLOCK_CODE << 16 | (major << 4 | minor) << 8 | metal_revision


def partition_sads(current, window):
    """SAD of each partition at each vector, as sads[p][v].

    current[l][x] and window[l][w] are (Y, Co, Cg) tuples, with window
    column w at pixel column X - 64 + w.
    """
    differences = [
        [[abs(a[0] - b[0]) + abs(a[1] - b[1]) + abs(a[2] - b[2]) for b in window[line]] for a in current[line]]
        for line in range(2)
    ]
    sads = []
    for p in range(PARTITIONS):
        left = 2 * p
        right = left + 1
        sads.append([
            a + b + c + d
            for a, b, c, d in zip(
                differences[0][left][left:left + VECTORS],
                differences[0][right][right:right + VECTORS],
                differences[1][left][left:left + VECTORS],
                differences[1][right][right:right + VECTORS],
            )
        ])
    return sads


def best(costs):
    """Lowest cost, ties to the lower vector."""
    vector = min(range(VECTORS), key=lambda v: (costs[v], v))
    return vector, costs[vector]


@dataclass(frozen=True)
class PairChoice:
    shared: bool
    vec_left: int
    vec_right: int
    bits: int
    cost: int


def merge(cost_left, vec_left, cost_right, vec_right, cost_shared, vec_shared, lam):
    separate = cost_left + cost_right + lam
    shared = cost_shared + lam
    if shared <= separate:
        return PairChoice(True, vec_shared, vec_shared, BITS[vec_shared] + 1, shared)
    return PairChoice(False, vec_left, vec_right, BITS[vec_left] + BITS[vec_right] + 1, separate)


@dataclass(frozen=True)
class BlockResult:
    sads: list
    partitions: tuple
    shared: tuple
    choices: tuple


def search(current, window, lam):
    """Running bests and pair choices of one block."""
    sads = partition_sads(current, window)
    signal = [lam * BITS[v] for v in range(VECTORS)]

    partitions = tuple(best([s + c for s, c in zip(sads[p], signal)]) for p in range(PARTITIONS))
    shared = tuple(
        best([a + b + c for a, b, c in zip(sads[2 * pair], sads[2 * pair + 1], signal)]) for pair in range(2)
    )

    choices = []
    for pair in range(2):
        vec_left, cost_left = partitions[2 * pair]
        vec_right, cost_right = partitions[2 * pair + 1]
        vec_shared, cost_shared = shared[pair]
        choices.append(merge(cost_left, vec_left, cost_right, vec_right, cost_shared, vec_shared, lam))
    return BlockResult(sads, partitions, shared, tuple(choices))


# decision beat

BEAT_FIELDS = (
    ("cost", 0, 16),
    ("bits", 16, 5),
    ("vec_right", 21, 7),
    ("vec_left", 28, 7),
    ("shared", 35, 1),
    ("pair", 36, 1),
    ("parity_err", 37, 1),
    ("qp", 38, 4),
    ("col", 42, 8),
    ("row", 50, 11),
    ("frame_odd", 61, 1),
    ("row_end", 62, 1),
    ("frame_end", 63, 1),
)


def pack_beat(**fields):
    word = 0
    for name, low, width in BEAT_FIELDS:
        value = int(fields[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"beat field {name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack_beat(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in BEAT_FIELDS}


def format_beat(word):
    fields = unpack_beat(word)
    return f"{word:016x} " + " ".join(f"{name}={value}" for name, value in fields.items())


# frames and line buffer

@dataclass
class Frame:
    line_blocks: int
    frame_rows: int
    lambda_words: tuple
    nblocks: int
    restart: bool

    def geometry(self):
        return clamp_geometry(self.line_blocks, self.frame_rows)

    def full_blocks(self):
        line_blocks, frame_rows = self.geometry()
        return line_blocks * frame_rows


def loaded_groups(col, line_blocks):
    """Groups of the row above that the window read of block col loads."""
    if col == 0:
        return range(min(GROUP_COLUMNS + 1, line_blocks))
    if col + GROUP_COLUMNS < line_blocks:
        return range(col + GROUP_COLUMNS, col + GROUP_COLUMNS + 1)
    return range(0)


def window_for(row_above, x0, line_pixels):
    """Both reference lines for the block at pixel column x0."""
    window = []
    for line in range(2):
        pixels = []
        for column in range(x0 - WINDOW_LEFT, x0 - WINDOW_LEFT + WINDOW_COLUMNS):
            if row_above is None or column < 0 or column >= line_pixels:
                pixels.append(CONST_PIXEL)
            else:
                pixels.append(row_above[line][column])
        window.append(pixels)
    return window


def block_lines(words):
    return [[unpack_pixel(word) for word in words[line * 8:line * 8 + 8]] for line in range(2)]


def check_frames(frames):
    for index, frame in enumerate(frames):
        if not 0 <= frame.line_blocks <= LINE_BLOCKS_FIELD_MAX:
            raise ValueError(f"frame {index}: LINE_BLOCKS {frame.line_blocks} does not fit its field")
        if not 0 <= frame.frame_rows <= FRAME_ROWS_FIELD_MAX:
            raise ValueError(f"frame {index}: FRAME_ROWS {frame.frame_rows} does not fit its field")
        if not 0 <= frame.nblocks <= frame.full_blocks():
            raise ValueError(f"frame {index}: NBLOCKS {frame.nblocks} outside 0 to {frame.full_blocks()}")
        if index == 0 and not frame.restart:
            raise ValueError("frame 0 must have RESTART set")
        # An abandoned frame clears ENABLE, so the next frame restarts.
        if index > 0 and frames[index - 1].nblocks < frames[index - 1].full_blocks() and not frame.restart:
            raise ValueError(f"frame {index} follows an abandoned frame without RESTART")


def run(frames, qps, pixels, recs, parities, trace=None):
    """Every decision beat of a case, in output order.

    A list given as trace receives (frame, row, col, lambda, BlockResult)
    for every block.
    """
    check_frames(frames)
    total = sum(frame.nblocks for frame in frames)
    if len(qps) != total or len(parities) != total:
        raise ValueError(f"{total} blocks, but {len(qps)} QP and {len(parities)} parity entries")
    if len(pixels) != BLOCK_PIXELS * total or len(recs) != BLOCK_PIXELS * total:
        raise ValueError(f"{total} blocks, but {len(pixels)} pixels and {len(recs)} write-back pixels")
    if any(not 0 <= qp < LAMBDA_ENTRIES for qp in qps):
        raise ValueError("QP outside 0 to 15")

    beats = []
    block = 0
    frame_count = 0
    for frame_index, frame in enumerate(frames):
        if frame.restart:
            frame_count = 0
        line_blocks, frame_rows = frame.geometry()
        line_pixels = GROUP_COLUMNS * line_blocks
        lambdas = lambda_table(frame.lambda_words)

        row_above = None
        corrupted_above = set()
        row_written = None
        corrupted_written = set()
        for index in range(frame.nblocks):
            row, col = divmod(index, line_blocks)

            # new row: the one written last becomes the reference
            if col == 0:
                if row > 0:
                    row_above = row_written
                    corrupted_above = corrupted_written
                row_written = [[None] * line_pixels, [None] * line_pixels]
                corrupted_written = set()

            qp = qps[block]
            lam = lambdas[qp]
            current = block_lines(pixels[BLOCK_PIXELS * block:BLOCK_PIXELS * (block + 1)])
            window = window_for(row_above, GROUP_COLUMNS * col, line_pixels)
            result = search(current, window, lam)
            if trace is not None:
                trace.append((frame_index, row, col, lam, result))

            parity_err = any(group in corrupted_above for group in loaded_groups(col, line_blocks))
            for pair, choice in enumerate(result.choices):
                beats.append(pack_beat(
                    cost=choice.cost,
                    bits=choice.bits,
                    vec_right=choice.vec_right,
                    vec_left=choice.vec_left,
                    shared=choice.shared,
                    pair=pair,
                    parity_err=parity_err,
                    qp=qp,
                    col=col,
                    row=row,
                    frame_odd=frame_count % 2,
                    row_end=col == line_blocks - 1,
                    frame_end=index == line_blocks * frame_rows - 1,
                ))

            # write-back of this block
            if parities[block]:
                corrupted_written.add(col)
            written = block_lines(recs[BLOCK_PIXELS * block:BLOCK_PIXELS * (block + 1)])
            for line in range(2):
                row_written[line][GROUP_COLUMNS * col:GROUP_COLUMNS * col + 8] = written[line]

            block += 1
        frame_count += 1
    return beats


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        values.append(int(text, 16))
    return values


@dataclass
class Case:
    frames: list
    qps: list
    pixels: list
    recs: list
    parities: list


def parse_frames(words):
    count = words[0]
    if len(words) != 1 + 8 * count:
        raise ValueError(f"frames.hex holds {len(words)} words for {count} frames")
    frames = []
    for index in range(count):
        entry = words[1 + 8 * index:9 + 8 * index]
        frames.append(Frame(entry[0], entry[1], tuple(entry[2:6]), entry[6], bool(entry[7])))
    return frames


def load_case(folder):
    folder = Path(folder)
    return Case(
        frames=parse_frames(read_hex(folder / "frames.hex")),
        qps=read_hex(folder / "qp.hex"),
        pixels=read_hex(folder / "pix.hex"),
        recs=read_hex(folder / "rec.hex"),
        parities=read_hex(folder / "par.hex"),
    )


def run_case(case):
    return run(case.frames, case.qps, case.pixels, case.recs, case.parities)


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the bp_search model on test cases and compare with their dec.hex.")
    parser.add_argument("cases", nargs="+", type=Path, help="case folders, such as tests/cases/sustained")
    parser.add_argument("--show", type=int, default=0, metavar="N", help="print the first N beats of each case, decoded")
    parser.add_argument("--decode", action="store_true", help="treat the arguments as beat words in hex and decode them")
    arguments = parser.parse_args(argv)

    if arguments.decode:
        for word in arguments.cases:
            print(format_beat(int(str(word), 16)))
        return 0

    failed = 0
    for folder in arguments.cases:
        beats = run_case(load_case(folder))
        expected_path = folder / "dec.hex"
        status = "no dec.hex"
        if expected_path.exists():
            expected = read_hex(expected_path)
            mismatches = [index for index, (a, b) in enumerate(zip(beats, expected)) if a != b]
            if len(expected) != len(beats):
                mismatches.append(min(len(beats), len(expected)))
            if mismatches:
                failed += 1
                first = mismatches[0]
                status = f"MISMATCH at beat {first} of {len(beats)}"
                if first < len(beats) and first < len(expected):
                    status += f"\n  model    {format_beat(beats[first])}\n  dec.hex  {format_beat(expected[first])}"
            else:
                status = "match"
        print(f"{folder}: {len(beats) // 2} blocks, {len(beats)} beats, {status}")
        for word in beats[:arguments.show]:
            print("  " + format_beat(word))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
