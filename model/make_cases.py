import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deint_model import (  # noqa: E402
    Descriptor, Image, Side, encode_side, run_field_detail,
)
from fetch_model import alone_bursts  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"
MARGIN = 24  # scene border in pixels and frame lines, covers every reference shift
RECENT_WINDOWS = 6  # windows of one reference that a page_start window keeps clear of


# PICTURES

def rectangles(rng, rows, cols, count):
    out = []
    for _ in range(count):
        height, width = rng.integers(4, max(5, rows // 2)), rng.integers(6, max(7, cols // 3))
        top, left = rng.integers(0, rows - height), rng.integers(0, cols - width)
        out.append((top, left, height, width))
    return out


def make_scene(rng, rows, cols):
    """Luma (rows x cols) and Cb, Cr (rows x cols/2) of a frame with structure."""
    y, x = np.mgrid[0:rows, 0:cols].astype(np.float64)

    # gradients
    luma = 30 + rng.uniform(80, 150) * x / cols + rng.uniform(-40, 60) * y / rows

    # texture
    for _ in range(2):
        fx, fy = rng.uniform(0.08, 0.6, 2)
        luma += rng.uniform(6, 16) * np.sin(fx * x + fy * y + rng.uniform(0, 2 * np.pi))
    blocks = rng.integers(-10, 11, size=(rows // 5 + 1, cols // 5 + 1))
    luma += np.kron(blocks, np.ones((5, 5)))[:rows, :cols]

    # edges
    boxes = rectangles(rng, rows, cols, 6)
    for top, left, height, width in boxes:
        luma[top:top + height, left:left + width] += rng.choice([-1, 1]) * rng.uniform(35, 90)
    angle = rng.uniform(0, np.pi)
    luma += 55 * (x * np.cos(angle) + y * np.sin(angle) > rng.uniform(0.3, 0.7) * (rows + cols) / 2)

    # saturated patches, so rounding meets 0 and 255
    for value in (0, 255):
        top, left, height, width = rectangles(rng, rows, cols, 1)[0]
        luma[top:top + height // 2, left:left + width // 2] = value

    # chroma at pair resolution, sharing the luma edges
    half = cols // 2
    cy, cx = np.mgrid[0:rows, 0:half].astype(np.float64)
    chroma = []
    for _ in range(2):
        plane = 128 + rng.uniform(-70, 70) * (cx / half - 0.5) + rng.uniform(-40, 40) * (cy / rows - 0.5)
        plane += rng.uniform(4, 12) * np.sin(rng.uniform(0.1, 0.8) * cx + rng.uniform(0.1, 0.5) * cy)
        for top, left, height, width in boxes:
            plane[top:top + height, left // 2:(left + width) // 2] += rng.uniform(-60, 60)
        chroma.append(plane)

    return tuple(np.clip(np.floor(plane + 0.5), 0, 255).astype(np.int32) for plane in (luma, *chroma))


def sample_field(scene, rng, parity, shift, lines, words):
    """Field of one parity, shifted by (pixels, frame lines), with its own noise."""
    luma, cb, cr = scene
    tx, ty = shift
    rows = MARGIN + ty + parity + 2 * np.arange(lines)
    left = MARGIN + tx
    out = np.empty((lines, words, 4), dtype=np.int32)
    out[:, :, 0] = luma[rows][:, left:left + 2 * words:2]
    out[:, :, 2] = luma[rows][:, left + 1:left + 2 * words:2]
    out[:, :, 1] = cb[rows][:, left // 2:left // 2 + words]
    out[:, :, 3] = cr[rows][:, left // 2:left // 2 + words]
    out += rng.integers(-2, 3, size=out.shape)
    return np.clip(out, 0, 255)


def true_vector(shift, parity):
    """Vector that maps the current field onto a reference sampled with this shift."""
    tx, ty = shift
    return -2 * tx, 2 * parity - 1 - ty


# VECTORS

def clamp_vector(vx, vy):
    return int(np.clip(vx, -512, 511)), int(np.clip(vy, -256, 255))


def frame_energy(rng):
    frame = int(rng.random() < 0.3)
    energy = int(rng.integers(0, 4096)) if rng.random() < 0.2 else int(rng.integers(0, 700))
    return frame, energy


def smooth_vectors(case, rng, truths):
    phases = rng.uniform(0, 2 * np.pi, 4)
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        vectors = []
        for r, (tx, ty) in enumerate(truths):
            if r == 0 and case.zero_back:
                vectors.append((0, 0))
                continue
            dx = round(2 * np.sin(0.3 * mx + 0.8 * my + phases[2 * r]))
            dy = round(1.5 * np.sin(0.2 * mx + 1.1 * my + phases[2 * r + 1]))
            vectors.append(clamp_vector(tx + dx, ty + dy))
        out.append((vectors[0], vectors[1], 0))
    return out


def random_vectors(case, rng, truths):
    out = []
    for _ in range(case.width * case.height):
        vectors = []
        for tx, ty in truths:
            if rng.random() < 0.5:
                vectors.append((int(rng.integers(-512, 512)), int(rng.integers(-256, 256))))
            else:
                vectors.append(clamp_vector(tx + rng.integers(-40, 41), ty + rng.integers(-20, 21)))
        out.append((vectors[0], vectors[1], int(rng.integers(0, 4096))))
    return out


DIRECTIONS = ((-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, 1), (1, -1), (-1, 1))


def edge_vector(case, rng, mx, my, direction, large):
    sx, sy = direction
    if sx == 0:
        vx = int(rng.integers(-3, 4))
    elif large:
        vx = 511 if sx > 0 else -512
    elif sx < 0:
        vx = -32 * mx - int(rng.integers(2, 24))
    else:
        vx = 32 * (case.width - 1 - mx) + int(rng.integers(2, 24))
    if sy == 0:
        vy = int(rng.integers(-3, 4))
    elif large:
        vy = 255 if sy > 0 else -256
    elif sy < 0:
        vy = -16 * my - int(rng.integers(2, 12))
    else:
        vy = 16 * (case.height - 1 - my) + int(rng.integers(2, 12))
    return clamp_vector(vx, vy)


def edge_vectors(case, rng, truths):
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        back = edge_vector(case, rng, mx, my, DIRECTIONS[index % 8], (index // 8 + index) % 2 == 0)
        fwd = edge_vector(case, rng, mx, my, DIRECTIONS[(index + 3) % 8], (index // 8 + index) % 2 == 1)
        out.append((back, fwd, 0))
    return out


def window_tiles(case, mx, my, vector):
    """Tiles of a reference window, clamped to the picture."""
    vx, vy = vector
    w0, l0 = 8 * mx + (vx >> 2) - 1, 8 * my + (vy >> 1) - 1
    words = np.clip(np.arange(w0, w0 + 10), 0, 8 * case.width - 1)
    lines = np.clip(np.arange(l0, l0 + 10), 0, 8 * case.height - 1)
    return {(int(c), int(r)) for c in set(words // 8) for r in set(lines // 4)}


def row_vertical(case, my):
    """Vertical vector in multiples of 4 lines that keeps a window's 4 tile rows inside."""
    for n in (1, -1, 2, -2, 0):
        l0 = 8 * my + 4 * n - 1
        if 0 <= l0 and l0 + 9 <= 8 * case.height - 1:
            return 8 * n
    raise ValueError(f"{case.name}: no vertical vector keeps 4 tile rows inside")


def scattered_vectors(case, rng, truths):
    # Window columns c-1 to c+1 for six centres taken least recently used first, so a
    # window shares no tile with the four before it. A centre more than 15 MBs away is
    # out of the vector range and is passed over.
    order = [1, 8, 15, 4, 11, 18]
    if max(order) + 1 >= case.width:
        raise ValueError(f"{case.name}: scattered windows need a picture 20 MBs wide")
    queues = [list(order), order[3:] + order[:3]]
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        vy = row_vertical(case, my)
        vectors = []
        for queue in queues:
            centre = next(c for c in queue if -16 <= c - mx <= 15)
            queue.remove(centre)
            queue.append(centre)
            vectors.append((32 * (centre - mx), vy))
        out.append((vectors[0], vectors[1], 0))
    return out


def pressure_vectors(case, rng, truths):
    history = ([], [])
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        vectors = []
        for r in range(2):
            for _ in range(1000):
                centre = int(rng.integers(1, case.width - 1))
                if not -16 <= centre - mx <= 15:
                    continue
                vector = (32 * (centre - mx) + int(rng.integers(0, 4)),
                          row_vertical(case, my) + int(rng.integers(0, 2)))
                tiles = window_tiles(case, mx, my, vector)
                if all(tiles.isdisjoint(older) for older in history[r][-2:]):
                    break
            else:
                raise ValueError(f"{case.name}: no vector keeps MB {index} clear of its neighbours")
            history[r].append(tiles)
            vectors.append(vector)
        out.append((vectors[0], vectors[1], 0))
    return out


def window_vector(mx, my, first_word, first_line):
    """Vector whose reference window starts at this word and line (W0, L0)."""
    return 4 * (first_word + 1 - 8 * mx), 2 * (first_line + 1 - 8 * my)


def listed_vectors(case, windows):
    """Vectors of the listed windows by MB, zero vectors for the other MBs."""
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        back, fwd = windows.get(index, ((8 * mx - 1, 8 * my - 1),) * 2)
        out.append((window_vector(mx, my, *back), window_vector(mx, my, *fwd), 0))
    return out


def fill_wait_vectors(case, rng, truths):
    # MB 0 takes 27 tiles: six current, a backward window of 3 x 3 and a
    # forward one of 3 x 4 whose last row holds only the eleventh line. MB 1
    # adds three current tiles, so the 31st tile of the field is the top right
    # one of MB 1's backward window: words 24 to 31 of lines 0 to 3, beside a
    # tile that MB 0 holds. Between MB 0's last searched tile and that one the
    # bus carries six tiles that neither search needs, so MB 1's search
    # reaches those lines while the tile is still filling.
    return listed_vectors(case, {0: ((7, 0), (15, 2)), 1: ((22, 0), (15, 2))})


def tag_capacity_vectors(case, rng, truths):
    # MBs 0 to 3 bring exactly 64 tiles (30, 27, 3 and 4), the last one the
    # top left tile of MB 3's backward window. The rest of that window comes
    # from MBs 0 and 1 and MB 3's forward window is MB 0's, so right after the
    # 64th tile MB 3 looks up MB 0's first backward and forward tiles, the
    # oldest that no MB in flight holds. MB 1 holds MB 0's current tiles until
    # well after that.
    return listed_vectors(case, {
        0: ((31, 7), (7, 3)),
        1: ((7, 11), (31, 3)),
        2: ((7, 11), (31, 3)),
        3: ((23, 7), (7, 3)),
    })


def hit_in_flight_vectors(case, rng, truths):
    # MB 1's backward and forward windows are MB 0's, so every lookup of both
    # hits lines that MB 0 requested a few cycles before and that are still in
    # flight at the field start. Neither window has a burst of its own, and
    # MB 1 keeps the backward reference only if it waited for them.
    return listed_vectors(case, {0: ((7, 0), (15, 2)), 1: ((7, 0), (15, 2))})


def partial_hit_vectors(case, rng, truths):
    # MB 1's windows overlap MB 0's in the same beat columns, two lines lower
    # (backward) and two lines higher (forward). The tile rows where they
    # meet hit for the lines that MB 0 requested and fetch only the lines
    # that it did not (line 11 of the backward field, lines 0 and 1 of the
    # forward field).
    return listed_vectors(case, {0: ((7, 0), (15, 2)), 1: ((7, 2), (15, 0))})


def bottom_vectors(case, rng, truths):
    # Both windows of every MB lie below the picture, so each reference window
    # is clamped to the last line. W0 mod 4 = 3 is the worst alignment.
    return [((int(rng.integers(0, 4)), 255), (int(rng.integers(0, 4)), 255), 0)
            for _ in range(case.width * case.height)]


def page_start_vectors(case, rng, truths):
    # Both windows span word 8, where every field line meets its page start.
    # Each lies at a random height inside the picture, clear of the tile rows
    # of the last RECENT_WINDOWS windows of its reference, so that no line is
    # fetched twice and every row of a window is cut at the page start.
    lines = 8 * case.height
    recent = ([], [])
    out = []
    for index in range(case.width * case.height):
        my, mx = divmod(index, case.width)
        vectors = []
        for r in range(2):
            vx = 4 * (8 - 8 * mx) - 16 + int(rng.integers(0, 7))
            low, high = max(0, 8 * my - 129), min(lines - 11, 8 * my + 126)
            for _ in range(1000):
                first_line = int(rng.integers(low, high + 1))
                rows = set(range(first_line // 4, (first_line + 10) // 4 + 1))
                if all(rows.isdisjoint(older) for older in recent[r][-RECENT_WINDOWS:]):
                    break
            else:
                raise ValueError(f"{case.name}: no height keeps MB {index} clear of its neighbours")
            recent[r].append(rows)
            vectors.append((vx, window_vector(mx, my, 0, first_line)[1]))
        out.append((vectors[0], vectors[1], 0))
    return out


VECTOR_KINDS = {
    "smooth": smooth_vectors,
    "random": random_vectors,
    "edges": edge_vectors,
    "scattered": scattered_vectors,
    "pressure": pressure_vectors,
    "fill_wait": fill_wait_vectors,
    "tag_capacity": tag_capacity_vectors,
    "bottom": bottom_vectors,
    "hit_in_flight": hit_in_flight_vectors,
    "partial_hit": partial_hit_vectors,
    "page_start": page_start_vectors,
}


# CASES

@dataclass
class Case:
    name: str
    width: int
    height: int
    parity: int
    vectors: str
    seed: int
    mem_base: int
    stride: int = 0
    order: str = "bfc"          # field order in the image
    back_shift: tuple = (0, 0)  # reference shift in pixels and frame lines
    fwd_shift: tuple = (0, 0)
    zero_back: bool = False
    offsets: tuple = ()         # field offsets inside one stride, instead of stacking
    info_vectors: str = ""
    levels: tuple = ()          # flat current, backward and forward fields instead of the scene
    residual: bool = True       # False gives every MB zero energy
    alone: bool = False         # also write the bursts of each MB fetched on its own
    side: tuple = ()            # frame and energy of every MB instead of random ones
    page_word: int = -1         # word of every field line where a page starts, instead of three words
    zero_fill: bool = False     # zeros between the fields instead of random bytes

    @property
    def row_stride(self):
        return self.stride or 32 * self.width


CASES = [
    Case("workload_top", 30, 2, 0, "smooth", 101, 0x0010_0000, back_shift=(0, 0), fwd_shift=(-1, -4),
         zero_back=True),
    Case("workload_bottom", 30, 2, 1, "smooth", 102, 0x0020_0000, back_shift=(0, 0), fwd_shift=(1, -2),
         zero_back=True, order="cbf"),
    Case("random_top", 8, 3, 0, "random", 201, 0x8F3A_1C00, stride=32 * 8 + 64, back_shift=(3, 2),
         fwd_shift=(-5, -3)),
    Case("random_bottom", 8, 3, 1, "random", 202, 0x4000_0E00, stride=32 * 8 + 96, back_shift=(-2, -3),
         fwd_shift=(4, 5), order="fcb"),
    Case("edges", 4, 3, 0, "edges", 301, 0x0003_2000, stride=32 * 4 + 32, back_shift=(1, 1), fwd_shift=(-1, -1)),
    Case("scattered", 20, 2, 0, "scattered", 401, 0x0140_0000, back_shift=(0, -1), fwd_shift=(2, 1)),
    Case("pages", 12, 2, 1, "smooth", 501, 0x0033_0E60, stride=3840, back_shift=(2, 3), fwd_shift=(-3, -1),
         offsets=(0, 1312, 2624)),
    Case("tiny", 1, 1, 1, "random", 601, 0x0000_1000, back_shift=(1, 2), fwd_shift=(0, -2)),
    Case("pair", 2, 1, 0, "smooth", 602, 0x0000_2000, back_shift=(-1, 1), fwd_shift=(2, -3)),
    Case("pressure", 16, 2, 0, "pressure", 701, 0x00A0_0000, back_shift=(1, -1), fwd_shift=(-2, 1),
         info_vectors="scattered", alone=True),
    # The backward field equals the current one and the forward field is one
    # level above, so MB 1 keeps the backward reference only if every sample
    # that its search reads has arrived.
    Case("fill_wait", 4, 2, 0, "fill_wait", 801, 0x00C0_0000, levels=(96, 96, 97), residual=False),
    Case("tag_capacity", 6, 3, 0, "tag_capacity", 802, 0x00D0_0000, alone=True),
    # Bottom fields one and two MBs wide, so the line store clamps both ends
    # of a row in one MB and then in two.
    Case("single_column", 1, 3, 1, "edges", 311, 0x00E0_0000, stride=64, back_shift=(1, -1), fwd_shift=(-1, 1)),
    Case("double_column", 2, 3, 1, "edges", 312, 0x00E1_0000, stride=96, back_shift=(-1, 1), fwd_shift=(1, -1)),
    # A 4096-byte stride puts every line of a field at the same page offset.
    # Each field gets its own pages and meets the page start at its own word.
    Case("pages_4096", 12, 2, 0, "smooth", 502, 0x0060_0EC0, stride=4096, back_shift=(1, -2), fwd_shift=(-2, 3),
         offsets=(0, 16 * 4096 + 128, 32 * 4096 + 256)),
    Case("bottom_rows_top", 30, 2, 0, "bottom", 901, 0x0070_0000, back_shift=(0, 1), fwd_shift=(1, -1)),
    Case("bottom_rows_bottom", 30, 2, 1, "bottom", 902, 0x0080_0000, back_shift=(1, 0), fwd_shift=(-1, 2)),
    # Cases for the beat-wide tile cache, each checked against its state by
    # the fetch count model (model tests). fill_wait and tag_capacity were
    # drawn for whole tiles; with beat tiles tag_capacity fills no half.
    Case("hit_in_flight", 4, 2, 0, "hit_in_flight", 803, 0x00C4_0000, levels=(96, 96, 97), residual=False),
    Case("partial_hit", 4, 2, 0, "partial_hit", 804, 0x00C8_0000, levels=(96, 96, 97), residual=False),
    # Pressure vectors on a 12-MB row, where the fetch waits for a release
    # in a full tag half in 16 of the 24 MBs.
    Case("half_wait", 12, 2, 0, "pressure", 711, 0x00B0_0000, back_shift=(1, -1), fwd_shift=(-2, 1), alone=True),
    # Scattered vectors at a 4096-byte stride. Each field meets its page start
    # in the middle of the 4-beat runs of one scattered centre (MB 8 for the
    # backward field, MB 4 for the forward field) and in the current window
    # of MB 9.
    Case("page_cut_4096", 20, 2, 0, "scattered", 402, 0x0090_0E00, stride=4096, back_shift=(0, -1),
         fwd_shift=(2, 1), offsets=(0, 16 * 4096 + 0x100, 32 * 4096 + 0xC0)),
    # Every field line starts 32 bytes below a page, so each row of the
    # windows, which all span word 8, is cut there. With no window reused a
    # top-field MB takes up to 62 bursts. The fields lie back to back in a
    # 6.7 MB image whose space between the lines is zeros, to keep the stored
    # file compressible.
    Case("page_start_4096", 2, 68, 0, "page_start", 403, 0x0100_0FE0, stride=4096, back_shift=(1, -1),
         fwd_shift=(-1, 2), offsets=(0, 544 * 4096, 2 * 544 * 4096), side=(0, 10), page_word=8, zero_fill=True),
]


def layout(case, rng, lines):
    """Field bases and the image, with random filler between the fields."""
    row_bytes = 32 * case.width
    span = (lines - 1) * case.row_stride + row_bytes
    if case.offsets:
        bases = {kind: case.mem_base + offset for kind, offset in zip("bfc", case.offsets)}
        end = max(bases.values()) + span - case.mem_base
    else:
        bases = {}
        cursor = case.mem_base + 32
        for kind in case.order:
            bases[kind] = cursor
            cursor += (span + 31) // 32 * 32 + 64
        end = cursor - case.mem_base
    size = (end + 15) // 16 * 16
    if case.zero_fill:
        return bases, bytearray(size)
    return bases, bytearray(rng.integers(0, 256, size=size, dtype=np.uint8).tobytes())


def place_field(image, mem_base, base, stride, words):
    for line, row in enumerate(words):
        start = base - mem_base + line * stride
        image[start:start + row.size] = row.astype(np.uint8).tobytes()


def page_crossings(bases, stride, lines, row_bytes):
    """Word positions of 4 KB boundaries that fall inside a field line."""
    found = []
    for kind, base in sorted(bases.items()):
        for line in range(lines):
            start = base + line * stride
            boundary = (start // 4096 + 1) * 4096
            if boundary < start + row_bytes:
                found.append(f"{kind}{line}:{(boundary - start) // 4}")
    return found


def build(case):
    rng = np.random.Generator(np.random.PCG64(case.seed))
    lines, words = 8 * case.height, 8 * case.width

    # pictures
    scene = make_scene(rng, 2 * lines + 2 * MARGIN, 2 * words + 2 * MARGIN)
    fields = {
        "c": sample_field(scene, rng, case.parity, (0, 0), lines, words),
        "b": sample_field(scene, rng, 1 - case.parity, case.back_shift, lines, words),
        "f": sample_field(scene, rng, 1 - case.parity, case.fwd_shift, lines, words),
    }
    truths = (true_vector(case.back_shift, case.parity), true_vector(case.fwd_shift, case.parity))
    if case.levels:
        fields = {kind: np.full((lines, words, 4), level, dtype=np.int32) for kind, level in zip("cbf", case.levels)}

    # memory image
    bases, image = layout(case, rng, lines)
    for kind, base in bases.items():
        place_field(image, case.mem_base, base, case.row_stride, fields[kind])
    fmt = case.width | (case.height << 8) | (case.parity << 16)
    desc = Descriptor.from_registers(bases["b"], bases["f"], bases["c"], case.row_stride, fmt)
    if desc.registers() != (bases["b"], bases["f"], bases["c"], case.row_stride, fmt):
        raise ValueError(f"{case.name}: descriptor does not survive its registers")

    # side information
    side_beats = []
    sides = []
    for index, (back, fwd, reserved) in enumerate(VECTOR_KINDS[case.vectors](case, rng, truths)):
        frame, energy = case.side or frame_energy(rng)
        if not case.residual:
            energy = 0
        side = Side(back=back, fwd=fwd, frame=frame, energy=energy, first=int(index == 0))
        side_beats.append(encode_side(side, reserved))
        sides.append(side)

    # expected stream
    results, skipped = run_field_detail(Image(case.mem_base, image), desc, side_beats)
    if skipped:
        raise ValueError(f"{case.name}: side beats were skipped")
    beats = [beat for result in results for beat in result.beats]

    header = f"// generated by {GENERATOR}, case {case.name}\n"
    mem_words = len(image) // 16
    desc_words = list(desc.registers()) + [case.mem_base, mem_words, desc.mb_count]
    info = {
        "generated_by": GENERATOR,
        "name": case.name,
        "width": case.width,
        "height": case.height,
        "parity": case.parity,
        "vectors": case.info_vectors or case.vectors,
        "seed": case.seed,
        "stride": case.row_stride,
        "mb_count": desc.mb_count,
        "beats": len(beats),
        "mem_words": mem_words,
        "forward_chosen": sum(result.chosen for result in results),
        "refined": sum(result.best[result.chosen] != 0 for result in results),
    }
    if case.page_word >= 0:
        crossings = page_crossings(bases, case.row_stride, lines, 32 * case.width)
        if len(crossings) != 3 * lines or {c.split(":")[1] for c in crossings} != {str(case.page_word)}:
            raise ValueError(f"{case.name}: a field line meets no page start at word {case.page_word}")
        info["page_crossings"] = f"{len(crossings)} lines at word {case.page_word}"
    elif case.offsets:
        crossings = page_crossings(bases, case.row_stride, lines, 32 * case.width)
        if len({c.split(":")[1] for c in crossings}) < 3:
            raise ValueError(f"{case.name}: 4 KB boundaries fall at fewer than three word positions")
        info["page_crossings"] = " ".join(crossings)

    files = {
        "desc.hex": header + "".join(f"{value:08x}\n" for value in desc_words),
        "mem.hex": header + "".join(
            f"{int.from_bytes(image[16 * k:16 * k + 16], 'little'):032x}\n" for k in range(mem_words)),
        "side.hex": header + "".join(f"{beat:016x}\n" for beat in side_beats),
        "expect.hex": header + "".join(f"{beat:016x}\n" for beat in beats),
        "info.txt": "".join(f"{key} {value}\n" for key, value in info.items()),
    }

    # Bursts of each MB with no older MB holding tiles: MB in bits 47:32,
    # then kind, field line, beat column and beats.
    if case.alone:
        bursts = [(index, *burst) for index, mb in enumerate(alone_bursts(desc, sides)) for burst in mb]
        files["bursts.hex"] = header + "".join(
            f"{mb:04x}{kind:02x}{line:03x}{column:02x}{beats:x}\n" for mb, kind, line, column, beats in bursts)
        info["alone_bursts"] = len(bursts)
        files["info.txt"] = "".join(f"{key} {value}\n" for key, value in info.items())
    return files


# MAIN

def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the model.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--dir", default=str(CASES_DIR), help="cases folder (default tests/cases)")
    args = parser.parse_args(argv)
    folder = Path(args.dir)

    generated = {}
    for case in CASES:
        for name, text in build(case).items():
            generated[Path(case.name) / name] = text

    if not args.check:
        for path, text in generated.items():
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text(text)
        print(f"wrote {len(generated)} files for {len(CASES)} cases under {folder}")
        return 0

    problems = []
    for path, text in generated.items():
        target = folder / path
        if not target.exists():
            problems.append(f"missing {target}")
        elif target.read_text() != text:
            problems.append(f"differs {target}")
    if folder.is_dir():
        for target in sorted(folder.rglob("*")):
            if target.is_file() and target.relative_to(folder) not in generated:
                problems.append(f"not generated {target}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} of {len(generated)} files out of date, run {GENERATOR}")
        return 1
    print(f"PASS: {len(generated)} files of {len(CASES)} cases match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
