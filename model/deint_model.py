import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

MB_WORDS = 8
MB_LINES = 8
BEATS_PER_MB = 64
MAX_WIDTH = 120
MAX_HEIGHT = 68

CANDIDATES = ((0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
BACKWARD = 0
FORWARD = 1


# DESCRIPTOR

@dataclass(frozen=True)
class Descriptor:
    back_base: int
    fwd_base: int
    cur_base: int
    stride: int
    width: int
    height: int
    parity: int

    @classmethod
    def from_registers(cls, back_base, fwd_base, cur_base, stride, fmt):
        desc = cls(
            back_base=back_base & 0xFFFFFFE0,
            fwd_base=fwd_base & 0xFFFFFFE0,
            cur_base=cur_base & 0xFFFFFFE0,
            stride=stride & 0xFFE0,
            width=fmt & 0x7F,
            height=(fmt >> 8) & 0x7F,
            parity=(fmt >> 16) & 1,
        )
        if not 1 <= desc.width <= MAX_WIDTH or not 1 <= desc.height <= MAX_HEIGHT:
            raise ValueError(f"picture of {desc.width} x {desc.height} MBs is out of range")
        if desc.stride < 32 * desc.width:
            raise ValueError(f"stride {desc.stride} is below 32 x width")
        return desc

    def registers(self):
        fmt = self.width | (self.height << 8) | (self.parity << 16)
        return (self.back_base, self.fwd_base, self.cur_base, self.stride, fmt)

    @property
    def words(self):
        return MB_WORDS * self.width

    @property
    def lines(self):
        return MB_LINES * self.height

    @property
    def mb_count(self):
        return self.width * self.height


# SIDE INFORMATION

@dataclass(frozen=True)
class Side:
    back: tuple
    fwd: tuple
    frame: int
    energy: int
    first: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_side(beat):
    return Side(
        back=(signed(beat, 10), signed(beat >> 10, 9)),
        fwd=(signed(beat >> 19, 10), signed(beat >> 29, 9)),
        frame=(beat >> 38) & 1,
        energy=(beat >> 39) & 0xFFF,
        first=(beat >> 63) & 1,
    )


def encode_side(side, reserved=0):
    for x, y in (side.back, side.fwd):
        if not -512 <= x <= 511 or not -256 <= y <= 255:
            raise ValueError(f"vector ({x}, {y}) does not fit the side beat")
    beat = side.back[0] & 0x3FF
    beat |= (side.back[1] & 0x1FF) << 10
    beat |= (side.fwd[0] & 0x3FF) << 19
    beat |= (side.fwd[1] & 0x1FF) << 29
    beat |= (side.frame & 1) << 38
    beat |= (side.energy & 0xFFF) << 39
    beat |= (reserved & 0xFFF) << 51
    beat |= (side.first & 1) << 63
    return beat


def take_side(beats, count):
    skipped = 0
    while skipped < len(beats) and not (beats[skipped] >> 63) & 1:
        skipped += 1
    taken = beats[skipped:skipped + count]
    if len(taken) < count:
        raise ValueError(f"field needs {count} side beats after the marked one, got {len(taken)}")
    return [decode_side(beat) for beat in taken], skipped


# MEMORY

class Image:
    def __init__(self, base, data):
        if base % 16:
            raise ValueError("image base must be a multiple of 16")
        self.base = base
        self.data = bytes(data)

    def field(self, base, stride, words, lines):
        """Words of a field as an int array [line, word, byte]."""
        out = np.empty((lines, words * 4), dtype=np.int32)
        for line in range(lines):
            start = base + line * stride - self.base
            end = start + 4 * words
            if start < 0 or end > len(self.data):
                raise ValueError(f"field line at 0x{base + line * stride:08x} lies outside the image")
            out[line] = np.frombuffer(self.data, dtype=np.uint8, count=4 * words, offset=start)
        return out.reshape(lines, words, 4)


# HALF-PEL PREDICTION

def interpolate(a, b, c, d, fx, fy):
    return np.where(
        fx == 0,
        np.where(fy == 0, a, (a + c + 1) >> 1),
        np.where(fy == 0, (a + b + 1) >> 1, (a + b + c + d + 2) >> 2),
    )


def component(field, word, line, byte):
    lines, words, _ = field.shape
    return field[np.clip(line, 0, lines - 1), np.clip(word, 0, words - 1), byte]


def luma(field, pixel, line):
    # The word is clamped, not the pixel, so pixel -1 reads the odd pixel of word 0.
    return component(field, pixel >> 1, line, 2 * (pixel & 1))


def predict_luma(field, mx, my, hx, hy):
    i = np.arange(16)[None, :]
    j = np.arange(8)[:, None]
    x = 32 * mx + 2 * i + hx
    y = 16 * my + 2 * j + hy
    px, fx, py, fy = x >> 1, x & 1, y >> 1, y & 1
    a = luma(field, px, py)
    b = luma(field, px + 1, py)
    c = luma(field, px, py + 1)
    d = luma(field, px + 1, py + 1)
    return interpolate(a, b, c, d, fx, fy)


def predict_words(field, mx, my, hx, hy):
    """MC words of the MB's eight rows as an int array [row, word, byte]."""
    y_pred = predict_luma(field, mx, my, hx, hy)
    u = np.arange(8)[None, :]
    j = np.arange(8)[:, None]
    xc = 2 * (8 * mx + u) + (hx >> 1)
    y = 16 * my + 2 * j + hy
    pw, fc, py, fy = xc >> 1, xc & 1, y >> 1, y & 1
    out = np.empty((8, 8, 4), dtype=np.int64)
    out[:, :, 0] = y_pred[:, 0::2]
    out[:, :, 2] = y_pred[:, 1::2]
    for byte in (1, 3):
        a = component(field, pw, py, byte)
        b = component(field, pw + 1, py, byte)
        c = component(field, pw, py + 1, byte)
        d = component(field, pw + 1, py + 1, byte)
        out[:, :, byte] = interpolate(a, b, c, d, fc, fy)
    return out


# REFINEMENT SEARCH

def current_luma(cur, mx, my):
    block = cur[8 * my:8 * my + 8, 8 * mx:8 * mx + 8]
    out = np.empty((8, 16), dtype=np.int64)
    out[:, 0::2] = block[:, :, 0]
    out[:, 1::2] = block[:, :, 2]
    return out


def candidate_sads(cur_block, field, mx, my, vector):
    vx, vy = vector
    return [int(np.abs(cur_block - predict_luma(field, mx, my, vx + dx, vy + dy)).sum())
            for dx, dy in CANDIDATES]


def best_candidate(sads):
    best = 0
    for k in range(1, len(sads)):
        if sads[k] < sads[best]:
            best = k
    return best


def choose_reference(back_sad, fwd_sad):
    return FORWARD if fwd_sad < back_sad else BACKWARD


# INTRA ESTIMATE

def missing_line_neighbours(desc, my, m):
    if desc.parity == 0:
        a, b = 8 * my + m, 8 * my + m + 1
    else:
        a, b = 8 * my + m - 1, 8 * my + m
    last = desc.lines - 1
    return min(max(a, 0), last), min(max(b, 0), last)


def direction(diff_left, diff_zero, diff_right):
    return np.where(
        (diff_zero <= diff_left) & (diff_zero <= diff_right),
        0,
        np.where(diff_left <= diff_right, -1, 1),
    )


def intra_words(cur, desc, mx, my):
    """Intra estimate of the MB's eight missing lines as an int array [m, word, byte]."""
    words = np.arange(8 * mx, 8 * mx + 8)
    last = desc.words - 1
    out = np.empty((8, 8, 4), dtype=np.int64)
    for m in range(8):
        line_a, line_b = missing_line_neighbours(desc, my, m)
        above = {d: cur[line_a, np.clip(words + d, 0, last)].astype(np.int64) for d in (-1, 0, 1)}
        below = {d: cur[line_b, np.clip(words + d, 0, last)].astype(np.int64) for d in (-1, 0, 1)}
        diffs = {d: np.abs(above[d] - below[-d]) for d in (-1, 0, 1)}
        pick = direction(diffs[-1], diffs[0], diffs[1])
        estimate = {d: (above[d] + below[-d] + 1) >> 1 for d in (-1, 0, 1)}
        out[m] = np.where(pick == 0, estimate[0], np.where(pick < 0, estimate[-1], estimate[1]))
    return out


# BLEND

def blend_weight(mc, intra, energy, frame):
    diff = np.abs(np.asarray(mc, dtype=np.int64) - intra)
    return np.minimum(16, (0 if frame else energy >> 6) + (diff >> 3))


def blend(mc, intra, energy, frame):
    mc = np.asarray(mc, dtype=np.int64)
    intra = np.asarray(intra, dtype=np.int64)
    k = blend_weight(mc, intra, energy, frame)
    return (mc * (16 - k) + intra * k + 8) >> 4


# FRAME MB

def pack_word(word_bytes):
    b = [int(v) for v in word_bytes]
    return b[0] | (b[1] << 8) | (b[2] << 16) | (b[3] << 24)


def frame_beats(frame_lines):
    beats = []
    for line in frame_lines:
        words = [pack_word(line[w]) for w in range(8)]
        for q in range(4):
            beats.append(words[2 * q] | (words[2 * q + 1] << 32))
    return beats


@dataclass
class MbResult:
    mx: int
    my: int
    side: Side
    sads: tuple
    best: tuple
    chosen: int
    vector: tuple
    beats: list


def process_mb(cur, refs, desc, mx, my, side):
    cur_block = current_luma(cur, mx, my)

    # search
    sads = tuple(candidate_sads(cur_block, refs[r], mx, my, v) for r, v in ((0, side.back), (1, side.fwd)))
    best = tuple(best_candidate(s) for s in sads)
    chosen = choose_reference(sads[0][best[0]], sads[1][best[1]])
    vx, vy = (side.back, side.fwd)[chosen]
    dx, dy = CANDIDATES[best[chosen]]
    hx, hy = vx + dx, vy + dy

    # missing lines
    # The search matched the current lines, and a missing line lies one frame
    # line below them in a top field and one above in a bottom field.
    offset = 1 if desc.parity == 0 else -1
    mc = predict_words(refs[chosen], mx, my, hx, hy + offset)
    intra = intra_words(cur, desc, mx, my)
    interpolated = blend(mc, intra, side.energy, side.frame)

    # frame lines
    lines = []
    for t in range(16):
        if t % 2 == desc.parity:
            lines.append(cur[8 * my + t // 2, 8 * mx:8 * mx + 8])
        else:
            lines.append(interpolated[t >> 1])
    return MbResult(mx, my, side, sads, best, chosen, (hx, hy), frame_beats(lines))


def run_field_detail(image, desc, side_beats):
    sides, skipped = take_side(side_beats, desc.mb_count)
    cur = image.field(desc.cur_base, desc.stride, desc.words, desc.lines)
    refs = (image.field(desc.back_base, desc.stride, desc.words, desc.lines),
            image.field(desc.fwd_base, desc.stride, desc.words, desc.lines))
    results = []
    for index, side in enumerate(sides):
        my, mx = divmod(index, desc.width)
        results.append(process_mb(cur, refs, desc, mx, my, side))
    return results, skipped


def run_field(image, desc, side_beats):
    results, _ = run_field_detail(image, desc, side_beats)
    return [beat for result in results for beat in result.beats]


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    desc_words = read_hex(folder / "desc.hex")
    if len(desc_words) != 8:
        raise ValueError(f"{folder / 'desc.hex'} holds {len(desc_words)} words, not 8")
    back, fwd, cur, stride, fmt, mem_base, mem_words, mb_count = desc_words
    desc = Descriptor.from_registers(back, fwd, cur, stride, fmt)
    if mb_count != desc.mb_count:
        raise ValueError(f"MB_COUNT {mb_count} disagrees with FORMAT ({desc.mb_count} MBs)")
    mem = read_hex(folder / "mem.hex")
    if len(mem) != mem_words:
        raise ValueError(f"mem.hex holds {len(mem)} words, MEM_WORDS is {mem_words}")
    data = b"".join(word.to_bytes(16, "little") for word in mem)
    return Image(mem_base, data), desc, read_hex(folder / "side.hex")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the deinterlacer model on a case folder.")
    parser.add_argument("case", help="case folder holding desc.hex, mem.hex and side.hex")
    parser.add_argument("--out", help="write the output beats to this file")
    parser.add_argument("--trace", action="store_true", help="print the search result of every MB")
    args = parser.parse_args(argv)

    image, desc, side_beats = load_case(args.case)
    results, skipped = run_field_detail(image, desc, side_beats)
    beats = [beat for result in results for beat in result.beats]
    if skipped:
        print(f"skipped {skipped} unmarked side beats")

    if args.trace:
        for r in results:
            print(f"mb {r.mx:3d} {r.my:2d}  back {r.side.back} k{r.best[0]} sad {r.sads[0][r.best[0]]:5d}"
                  f"  fwd {r.side.fwd} k{r.best[1]} sad {r.sads[1][r.best[1]]:5d}"
                  f"  chosen {'fwd' if r.chosen else 'back'} {r.vector}")

    if args.out:
        Path(args.out).write_text("".join(f"{beat:016x}\n" for beat in beats))

    expect_path = Path(args.case) / "expect.hex"
    if not expect_path.exists():
        print(f"{len(beats)} beats, no expect.hex to compare")
        return 0
    expect = read_hex(expect_path)
    if len(expect) != len(beats):
        print(f"FAIL: model gives {len(beats)} beats, expect.hex holds {len(expect)}")
        return 1
    wrong = [n for n, (got, want) in enumerate(zip(beats, expect)) if got != want]
    for n in wrong[:10]:
        print(f"beat {n} (MB {n // BEATS_PER_MB}, beat {n % BEATS_PER_MB}): model {beats[n]:016x} expect {expect[n]:016x}")
    if wrong:
        print(f"FAIL: {len(wrong)} of {len(beats)} beats differ")
        return 1
    print(f"PASS: {len(beats)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
