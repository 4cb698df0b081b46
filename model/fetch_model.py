import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from deint_model import BACKWARD, FORWARD, Descriptor, load_case, run_field_detail, take_side  # noqa: E402

CURRENT = 2
BEAT_WORDS = 4
TILE_LINES = 4
HALF_ENTRIES = 64
HALVES = 2
SLOT_COUNT = HALVES * HALF_ENTRIES
MAX_BURST_BEATS = 4
PAGE_BYTES = 4096
BEAT_BYTES = 16
TRACKER_DEPTH = 72
MB_CYCLES = 128
HELD_MBS = 3  # the MBs whose locks overlap: search, fill and fetch
CONTEXT_COUNT = 4


# WINDOWS

@dataclass(frozen=True)
class Window:
    kind: int
    words: tuple   # clamped words, distinct, ascending
    lines: tuple   # clamped lines, distinct, ascending

    def beats(self):
        return sorted({w // BEAT_WORDS for w in self.words})

    def tiles(self):
        rows = sorted({y // TILE_LINES for y in self.lines})
        return [(self.kind, col, row) for row in rows for col in self.beats()]

    def line_mask(self, row):
        mask = 0
        for y in self.lines:
            if y // TILE_LINES == row:
                mask |= 1 << (y % TILE_LINES)
        return mask


def clamped(first, count, last):
    return tuple(sorted({min(max(v, 0), last) for v in range(first, first + count)}))


def reference_window(desc, mx, my, kind, vector):
    vx, vy = vector
    first_word = 8 * mx + (vx >> 2) - 1
    first_line = 8 * my + (vy >> 1) - 1
    # A top field's MC lines reach one line past the search window.
    lines = 11 if desc.parity == 0 else 10
    return Window(kind, clamped(first_word, 10, desc.words - 1), clamped(first_line, lines, desc.lines - 1))


def current_window(desc, mx, my):
    lines = 9 if desc.parity == 0 else 8
    return Window(CURRENT, clamped(8 * mx - 1, 10, desc.words - 1), clamped(8 * my, lines, desc.lines - 1))


def mb_windows(desc, mx, my, back, fwd):
    """Windows of one MB in lookup order: current, backward, forward."""
    return (current_window(desc, mx, my),
            reference_window(desc, mx, my, BACKWARD, back),
            reference_window(desc, mx, my, FORWARD, fwd))


# BURSTS

@dataclass(frozen=True)
class Burst:
    addr: int
    beats: int


def check_burst(burst):
    if not 1 <= burst.beats <= MAX_BURST_BEATS:
        raise ValueError(f"burst at 0x{burst.addr:08x} has {burst.beats} beats")
    if burst.addr % BEAT_BYTES:
        raise ValueError(f"burst at 0x{burst.addr:08x} is not beat aligned")
    if burst.addr % PAGE_BYTES + BEAT_BYTES * burst.beats > PAGE_BYTES:
        raise ValueError(f"burst at 0x{burst.addr:08x} of {burst.beats} beats crosses 4 KB")


def row_bursts(line_addr, columns):
    """Bursts for the missing beat columns of one line: runs of neighbours, cut at 4 KB."""
    bursts = []
    run = []
    for col in sorted(columns):
        addr = line_addr + BEAT_BYTES * col
        if run and (col != run[-1] + 1 or addr % PAGE_BYTES == 0 or len(run) == MAX_BURST_BEATS):
            bursts.append(Burst(line_addr + BEAT_BYTES * run[0], len(run)))
            run = []
        run.append(col)
    if run:
        bursts.append(Burst(line_addr + BEAT_BYTES * run[0], len(run)))
    for burst in bursts:
        check_burst(burst)
    return bursts


# TAG STORE

@dataclass
class Entry:
    tile: tuple = None
    requested: int = 0          # line mask
    holders: set = field(default_factory=set)
    requesters: dict = field(default_factory=dict)   # line to the MB that requested it


class TagStore:
    """Two halves of 64 entries, chosen by the low bit of the beat column."""

    def __init__(self):
        self.halves = [[Entry() for _ in range(HALF_ENTRIES)] for _ in range(HALVES)]
        self.pointers = [0] * HALVES

    def lookup(self, tile, mask, holder):
        """Lock the tile's entry for holder and return the lines that must be fetched."""
        missing, allocated, _ = self.lookup_detail(tile, mask, holder)
        return missing, allocated

    def lookup_detail(self, tile, mask, holder):
        """As lookup, and also the MBs that had requested the named lines that the entry holds."""
        half = self.halves[tile[1] % HALVES]
        for entry in half:
            if entry.tile == tile:
                entry.holders.add(holder)
                missing = mask & ~entry.requested
                earlier = {entry.requesters[y] for y in range(TILE_LINES) if (mask & ~missing) >> y & 1}
                entry.requested |= mask
                entry.requesters.update({y: holder for y in range(TILE_LINES) if missing >> y & 1})
                return missing, False, earlier
        index = self.victim(tile[1] % HALVES)
        half[index] = Entry(tile, mask, {holder}, {y: holder for y in range(TILE_LINES) if mask >> y & 1})
        return mask, True, set()

    def victim(self, h):
        half = self.halves[h]
        for step in range(HALF_ENTRIES):
            index = (self.pointers[h] + step) % HALF_ENTRIES
            if not half[index].holders:
                self.pointers[h] = (index + 1) % HALF_ENTRIES
                return index
        raise RuntimeError(f"no free entry in half {h}")

    def release(self, holder, kinds=None):
        for half in self.halves:
            for entry in half:
                if kinds is None or (entry.tile and entry.tile[0] in kinds):
                    entry.holders.discard(holder)

    def held(self):
        return [sum(1 for entry in half if entry.holders) for half in self.halves]


# FIELD

@dataclass
class MbFetch:
    beats: int = 0
    bursts: int = 0
    lookups: int = 0
    allocations: int = 0
    page_cuts: int = 0
    held: tuple = (0, 0)
    demand: tuple = (0, 0)      # slots held if the unchosen reference two MBs ahead were still locked
    waited: bool = False
    issued: list = field(default_factory=list)   # (kind, line, beat column, beats) of each burst


def fetch_field(desc, sides, held_mbs=HELD_MBS, store=TagStore):
    """Beats, bursts and slots of every MB of a field, with held_mbs MBs holding locks."""
    tags = store()
    bases = {BACKWARD: desc.back_base, FORWARD: desc.fwd_base, CURRENT: desc.cur_base}
    out = []
    for index, side in enumerate(sides):
        my, mx = divmod(index, desc.width)
        if index >= held_mbs:
            tags.release(index - held_mbs)
        mb = MbFetch()
        for window in mb_windows(desc, mx, my, side.back, side.fwd):
            rows = sorted({y // TILE_LINES for y in window.lines})
            for row in rows:
                mask = window.line_mask(row)
                missing = {}
                for tile in [t for t in window.tiles() if t[2] == row]:
                    lines, allocated = tags.lookup(tile, mask, index)
                    mb.lookups += 1
                    mb.allocations += allocated
                    missing[tile[1]] = lines
                for y in range(TILE_LINES):
                    columns = [col for col, lines in missing.items() if lines >> y & 1]
                    if not columns:
                        continue
                    line_addr = bases[window.kind] + (TILE_LINES * row + y) * desc.stride
                    bursts = row_bursts(line_addr, columns)
                    runs = len(row_bursts(0, columns))
                    mb.issued += [(window.kind, TILE_LINES * row + y, (burst.addr - line_addr) // BEAT_BYTES,
                                   burst.beats) for burst in bursts]
                    mb.bursts += len(bursts)
                    mb.page_cuts += len(bursts) - runs
                    mb.beats += len(columns)
        mb.held = tuple(tags.held())
        out.append(mb)
    return out


def alone_bursts(desc, sides, store=TagStore):
    """Bursts of every MB when each is fetched only after the MB before has released all its tiles.

    Each miss then sees only the locks of its own MB, so every replaced entry
    follows from the replacement pointers alone.
    """
    return [mb.issued for mb in fetch_field(desc, sides, held_mbs=1, store=store)]


# FOUR CONTEXTS

def tiles_by_half(windows):
    tiles = set()
    for window in windows:
        tiles.update(window.tiles())
    return tuple(sum(1 for tile in tiles if tile[1] % HALVES == h) for h in range(HALVES))


def fetch_contexts(desc, sides, kept, search_release=True):
    """Slots of every MB with four contexts in flight and the search's partial releases.

    When MB n is fetched, MB n - 4 has left, MB n - 3 holds its current window
    and the reference in kept, and MBs n - 2 and n - 1 hold all three
    windows. The search of MB n - 2 releases its other reference at the
    latest moment, when MB n finds no victim in a half, and the fetch waits
    for it there. Without search_release that reference stays locked until
    MB n - 2 leaves.
    """
    tags = TagStore()
    windows = [mb_windows(desc, index % desc.width, index // desc.width, side.back, side.fwd)
               for index, side in enumerate(sides)]
    out = []
    for index, side in enumerate(sides):
        if index >= CONTEXT_COUNT:
            tags.release(index - CONTEXT_COUNT)
        if index >= 3:
            tags.release(index - 3, {1 - kept[index - 3]})
        pending = None
        if index >= 2 and search_release:
            pending = (index - 2, 1 - kept[index - 2])

        held = [windows[index - 3][0], windows[index - 3][1 + kept[index - 3]]] if index >= 3 else []
        held += [w for older in windows[max(0, index - 2):index + 1] for w in older]
        mb = MbFetch(demand=tiles_by_half(held))

        for window in windows[index]:
            for row in sorted({y // TILE_LINES for y in window.lines}):
                mask = window.line_mask(row)
                for tile in [t for t in window.tiles() if t[2] == row]:
                    try:
                        _, allocated = tags.lookup(tile, mask, index)
                    except RuntimeError:
                        if pending is None:
                            raise
                        tags.release(pending[0], {pending[1]})
                        pending = None
                        mb.waited = True
                        _, allocated = tags.lookup(tile, mask, index)
                    mb.lookups += 1
                    mb.allocations += allocated
        mb.held = tuple(tags.held())
        out.append(mb)
    return out


# LOOKUP STATES

@dataclass
class MbStates:
    misses: int = 0
    hits: int = 0               # every named line already requested
    partial_hits: int = 0       # some named lines missing, only those fetched
    partial_lines: int = 0
    hits_on: set = field(default_factory=set)   # older MBs whose lines were hit
    full_hit_windows: tuple = ()                # kinds whose lookups all hit with nothing missing
    cut_runs: int = 0           # runs of neighbouring beats split at a page start
    bursts: int = 0


def lookup_states(desc, sides, held_mbs=HELD_MBS):
    """Each MB's misses, hits and partial hits, the older MBs it hits, and its bursts cut at 4 KB."""
    tags = TagStore()
    bases = {BACKWARD: desc.back_base, FORWARD: desc.fwd_base, CURRENT: desc.cur_base}
    out = []
    for index, side in enumerate(sides):
        my, mx = divmod(index, desc.width)
        if index >= held_mbs:
            tags.release(index - held_mbs)
        mb = MbStates()
        full_hits = []
        for window in mb_windows(desc, mx, my, side.back, side.fwd):
            fetched = 0
            for row in sorted({y // TILE_LINES for y in window.lines}):
                mask = window.line_mask(row)
                missing = {}
                for tile in [t for t in window.tiles() if t[2] == row]:
                    lines, allocated, earlier = tags.lookup_detail(tile, mask, index)
                    mb.hits_on |= earlier - {index}
                    if allocated:
                        mb.misses += 1
                    elif lines:
                        mb.partial_hits += 1
                        mb.partial_lines += bin(lines).count("1")
                    else:
                        mb.hits += 1
                    missing[tile[1]] = lines
                    fetched |= lines
                for y in range(TILE_LINES):
                    columns = [col for col, lines in missing.items() if lines >> y & 1]
                    if columns:
                        bursts = row_bursts(bases[window.kind] + (TILE_LINES * row + y) * desc.stride, columns)
                        mb.bursts += len(bursts)
                        mb.cut_runs += len(bursts) - len(row_bursts(0, columns))
            if not fetched:
                full_hits.append(window.kind)
        mb.full_hit_windows = tuple(full_hits)
        out.append(mb)
    return out


def mark_gap(mbs):
    """Most bursts entered between two marks of one context and kind."""
    return max((sum(mb.bursts for mb in mbs[index - CONTEXT_COUNT + 1:index + 1])
                for index in range(CONTEXT_COUNT, len(mbs))), default=0)


# WORST ALIGNMENTS

def worst_mb(parity):
    """Beats and tiles of an MB away from the edges whose windows reuse nothing, by alignment."""
    desc = Descriptor.from_registers(0, 0x100000, 0x200000, 32 * 120, 120 | (68 << 8) | (parity << 16))
    table = []
    for word_phase in range(4):
        for line_phase in range(4):
            # W0 = 8 mx + (vx >> 2) - 1 and L0 = 8 my + (vy >> 1) - 1 at MB (60, 30)
            vx = 4 * (word_phase + 1 - 4 * ((word_phase + 1) // 4))
            vy = 2 * (line_phase + 1 - 4 * ((line_phase + 1) // 4))
            ref = reference_window(desc, 60, 30, BACKWARD, (vx, vy))
            table.append((ref.words[0] % 4, ref.lines[0] % 4, len(ref.beats()) * len(ref.lines), len(ref.tiles())))
    current = current_window(desc, 60, 30)
    new_current = 2 * len(current.lines)
    return table, len(current.beats()) * len(current.lines), new_current, len(current.tiles())


def page_stride_mb(parity=0, mx=60, my=30):
    """Bursts of an MB that reuses nothing, with a 4096-byte stride and a page start inside every window.

    With this stride every line of a field starts at the same page offset, so
    a window that spans the page start of its field cuts every row there.
    """
    vx, vy = 4 * 4, 2 * 3       # W0 mod 4 = 3, L0 mod 4 = 2 at MB (60, 30)
    first_word = 8 * mx + (vx >> 2) - 1
    page = 0x100_0000
    # Page starts at the current window's last beat and in the middle of the reference windows.
    cur_base = page - 4 * (8 * mx + 8)
    ref_base = page - 4 * (4 * (first_word // 4 + 2))
    desc = Descriptor.from_registers(ref_base + 2 * page, ref_base + 4 * page, cur_base + 6 * page, 4096,
                                     120 | (68 << 8) | (parity << 16))
    bases = {BACKWARD: desc.back_base, FORWARD: desc.fwd_base, CURRENT: desc.cur_base}
    mb = MbFetch()
    for window in mb_windows(desc, mx, my, (vx, vy), (vx, vy)):
        columns = window.beats()
        if window.kind == CURRENT:
            columns = columns[-2:]      # the MB to the left brought the others
        for y in window.lines:
            bursts = row_bursts(bases[window.kind] + y * desc.stride, columns)
            mb.bursts += len(bursts)
            mb.page_cuts += len(bursts) - len(row_bursts(0, columns))
            mb.beats += len(columns)
    return mb


def latency_covered(beats, bursts):
    return TRACKER_DEPTH * MB_CYCLES / bursts - beats / bursts


# READ PORT

def read_cycles(desc, first_word, first_line, width, rows):
    """Read-port cycles of one window request, packed in beats across row ends.

    Word w of line y lies in bank (w + 2y) mod 4. After clamping, a beat can
    hold two different words of one bank, and each extra word takes a cycle.
    """
    words = [(min(max(first_word + i, 0), desc.words - 1), min(max(first_line + r, 0), desc.lines - 1))
             for r in range(rows) for i in range(width)]
    cycles = 0
    for first in range(0, len(words), BEAT_WORDS):
        banks = {}
        for w, y in words[first:first + BEAT_WORDS]:
            banks.setdefault((w + 2 * y) % BEAT_WORDS, set()).add((w, y))
        cycles += max(len(bank) for bank in banks.values())
    return cycles


def current_read_cycles(desc, mx, my):
    """Cycles of the current block and the current lines, which no vector moves."""
    return (read_cycles(desc, 8 * mx, 8 * my, 8, 8)
            + read_cycles(desc, 8 * mx - 1, 8 * my, 10, 9 if desc.parity == 0 else 8))


def mb_read_cycles(desc, mx, my, back, fwd, chosen=BACKWARD):
    """Read-port cycles of one MB's five requests, with the MC lines at the coded vector."""
    step = 1 if desc.parity == 0 else -1
    mc_vx, mc_vy = (back, fwd)[chosen]
    cycles = current_read_cycles(desc, mx, my)
    cycles += read_cycles(desc, 8 * mx + (mc_vx >> 2) - 1, 8 * my + ((mc_vy + step) >> 1), 10, 9)
    for vx, vy in (back, fwd):
        cycles += read_cycles(desc, 8 * mx + (vx >> 2) - 1, 8 * my + (vy >> 1) - 1, 10, 10)
    return cycles


def worst_read_cycles(desc, mx, my):
    """Most read-port cycles of an MB over every vector, both references alike."""
    step = 1 if desc.parity == 0 else -1
    fixed = current_read_cycles(desc, mx, my)
    worst_window, worst_pair = 0, 0
    for quarter in range(-128, 128):
        first_word = 8 * mx + quarter - 1
        for vy in range(-256, 256):
            window = read_cycles(desc, first_word, 8 * my + (vy >> 1) - 1, 10, 10)
            mc = read_cycles(desc, first_word, 8 * my + ((vy + step) >> 1), 10, 9)
            worst_window = max(worst_window, window)
            worst_pair = max(worst_pair, window + mc)
    return fixed + worst_window + worst_pair


def edge_rows_field(desc, rows=16, vy=255):
    """Mean and most read-port cycles with vy on the last rows and zero vectors elsewhere."""
    cycles = []
    for my in range(desc.height):
        vector = (0, vy if my >= desc.height - rows else 0)
        cycles += [mb_read_cycles(desc, mx, my, vector, vector) for mx in range(desc.width)]
    return sum(cycles) / len(cycles), max(cycles)


# MAIN

def summary(desc, mbs):
    steady = [mb for index, mb in enumerate(mbs) if index % desc.width]
    beats = sum(mb.beats for mb in steady) / max(1, len(steady))
    bursts = sum(mb.bursts for mb in steady) / max(1, len(steady))
    latency = latency_covered(beats, bursts) if bursts else float("inf")
    return {
        "mbs": len(mbs),
        "beats_per_mb": beats,
        "beats_per_mb_max": max(mb.beats for mb in mbs),
        "bursts_per_mb": bursts,
        "bursts_per_mb_max": max(mb.bursts for mb in mbs),
        "lookups_per_mb_max": max(mb.lookups for mb in mbs),
        "page_cuts": sum(mb.page_cuts for mb in mbs),
        "held_max": max(max(mb.held) for mb in mbs),
        "mark_gap_max": mark_gap(mbs),
        "latency_covered": latency,
    }


def context_summary(mbs):
    return {
        "demand_max": max(max(mb.demand) for mb in mbs),
        "held_max": max(max(mb.held) for mb in mbs),
        "slot_margin": HALF_ENTRIES - max(max(mb.held) for mb in mbs),
        "waits": sum(mb.waited for mb in mbs),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count the beats, bursts and tile slots of the window cache fetch.")
    parser.add_argument("cases", nargs="*", help="case folders holding desc.hex and side.hex")
    parser.add_argument("--worst", action="store_true", help="print the beats of each window alignment")
    parser.add_argument("--read-port", action="store_true",
                        help="print read-port cycles of clamped MBs in a 1080i field (takes minutes)")
    parser.add_argument("--states", action="store_true",
                        help="also print each MB's misses, hits, partial hits and page cuts")
    parser.add_argument("--contexts", action="store_true",
                        help="also replay four contexts with the references that the reference model chooses")
    args = parser.parse_args(argv)

    if args.worst:
        for parity in (0, 1):
            table, current, new_current, current_tiles = worst_mb(parity)
            print(f"{'top' if parity == 0 else 'bottom'} field: current window {current} beats, "
                  f"{new_current} new after the MB to its left, {current_tiles} tiles")
            for word_phase, line_phase, beats, tiles in table:
                print(f"  W0 mod 4 = {word_phase}  L0 mod 4 = {line_phase}  reference window {beats:2d} beats, {tiles:2d} tiles")
            mb = page_stride_mb(parity)
            print(f"  stride 4096 with a page start in every window: {mb.beats} beats, {mb.bursts} bursts, "
                  f"{mb.page_cuts} page cuts, latency covered {latency_covered(mb.beats, mb.bursts):.2f}")

    if args.read_port:
        for parity in (0, 1):
            desc = Descriptor.from_registers(0, 0x100000, 0x200000, 4096, 120 | (68 << 8) | (parity << 16))
            mean, most = edge_rows_field(desc)
            print(f"{'top' if parity == 0 else 'bottom'} field: vy +255 on the last 16 MB rows, "
                  f"mean {mean:.2f}, most {most} read-port cycles per MB")
            for mx, my in ((0, 0), (60, 67), (119, 30), (1, 1)):
                print(f"  MB ({mx}, {my}) over every vector: {worst_read_cycles(desc, mx, my)} cycles")

    for folder in args.cases:
        image, desc, side_beats = load_case(folder)
        sides, _ = take_side(side_beats, desc.mb_count)
        figures = summary(desc, fetch_field(desc, sides))
        if args.contexts:
            results, _ = run_field_detail(image, desc, side_beats)
            kept = [result.chosen for result in results]
            figures.update({f"contexts_{key}": value
                            for key, value in context_summary(fetch_contexts(desc, sides, kept)).items()})
        print(f"{Path(folder).name}: " + ", ".join(
            f"{key} {value:.2f}" if isinstance(value, float) else f"{key} {value}" for key, value in figures.items()))
        if args.states:
            for index, mb in enumerate(lookup_states(desc, sides)):
                print(f"  MB {index}: {mb.misses} misses, {mb.hits} hits, {mb.partial_hits} partial hits "
                      f"({mb.partial_lines} lines), hits on MBs {sorted(mb.hits_on)}, "
                      f"windows of only hits {list(mb.full_hit_windows)}, {mb.bursts} bursts, {mb.cut_runs} cut at 4 KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
