import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import deint_model as dm  # noqa: E402
import fetch_model as fm  # noqa: E402


# HAND-MADE FIELDS

def one_mb_desc(parity=0, width=1, height=1):
    fmt = width | (height << 8) | (parity << 16)
    return dm.Descriptor.from_registers(0x1000, 0x2000, 0x3000, 32 * width, fmt)


def numbered_field(lines=8, words=8):
    """Luma of pixel p on line y is 10y + p, Cb of word w is 100 + 10y + w, Cr is 200 + y."""
    field = np.zeros((lines, words, 4), dtype=np.int32)
    for y in range(lines):
        for w in range(words):
            field[y, w] = (10 * y + 2 * w, 100 + 10 * y + w, 10 * y + 2 * w + 1, 200 + y)
    return field


def flat_field(value=100):
    return np.full((8, 8, 4), value, dtype=np.int32)


def side(back=(0, 0), fwd=(0, 0), frame=1, energy=0):
    return dm.Side(back=back, fwd=fwd, frame=frame, energy=energy, first=1)


# CANDIDATES AND TIES

def test_candidate_order():
    assert dm.CANDIDATES == ((0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def test_flat_picture_keeps_candidate_zero():
    cur = flat_field()
    sads = dm.candidate_sads(dm.current_luma(cur, 0, 0), flat_field(), 0, 0, (5, -3))
    assert sads == [0] * 9
    assert dm.best_candidate(sads) == 0


def test_tie_takes_lowest_candidate():
    # Reference lines are flat across, so the three dy = -1 candidates tie at SAD 0.
    ref = np.zeros((8, 8, 4), dtype=np.int32)
    for y in range(8):
        ref[y, :, 0] = ref[y, :, 2] = 10 * y
    cur = np.zeros((8, 8, 4), dtype=np.int32)
    for j in range(1, 8):
        cur[j, :, 0] = cur[j, :, 2] = (10 * (j - 1) + 10 * j + 1) >> 1
    sads = dm.candidate_sads(dm.current_luma(cur, 0, 0), ref, 0, 0, (0, 0))
    assert sads[1] == sads[2] == sads[3] == 0
    assert min(sads[0], sads[4], sads[5], sads[6], sads[7], sads[8]) > 0
    assert dm.best_candidate(sads) == 1
    assert dm.best_candidate([7, 3, 3, 9, 3, 3, 3, 3, 3]) == 1
    assert dm.best_candidate([4, 5, 6, 7, 8, 9, 9, 9, 2]) == 8


def test_backward_wins_equal_references():
    assert dm.choose_reference(100, 100) == dm.BACKWARD
    assert dm.choose_reference(100, 99) == dm.FORWARD
    assert dm.choose_reference(99, 100) == dm.BACKWARD
    field = numbered_field()
    result = dm.process_mb(field, (field, field), one_mb_desc(), 0, 0, side((2, 0), (2, 0)))
    assert result.chosen == dm.BACKWARD


# HALF-PEL ROUNDING

def corner_field(a, b, c, d):
    field = np.zeros((8, 8, 4), dtype=np.int32)
    field[0, 0, 0], field[0, 0, 2] = a, b
    field[1, 0, 0], field[1, 0, 2] = c, d
    return field


def test_rounding_of_each_half_pel_case():
    field = corner_field(10, 13, 20, 27)
    assert dm.predict_luma(field, 0, 0, 0, 0)[0, 0] == 10
    assert dm.predict_luma(field, 0, 0, 1, 0)[0, 0] == 12    # 11.5
    assert dm.predict_luma(field, 0, 0, 0, 1)[0, 0] == 15    # 15.5
    assert dm.predict_luma(field, 0, 0, 1, 1)[0, 0] == 18    # 17.5
    assert dm.predict_luma(corner_field(10, 11, 10, 10), 0, 0, 1, 1)[0, 0] == 10   # 10.25
    assert dm.predict_luma(corner_field(10, 11, 11, 11), 0, 0, 1, 1)[0, 0] == 11   # 10.75
    assert dm.predict_luma(corner_field(255, 255, 255, 255), 0, 0, 1, 1)[0, 0] == 255


def test_chroma_uses_half_of_the_luma_vector():
    field = numbered_field()
    field[0, 1, 1] = 111    # Cb of word 1, so 100 and 111 average to 105.5
    assert dm.predict_words(field, 0, 0, 2, 0)[0, 0, 1] == 106
    assert dm.predict_words(field, 0, 0, 1, 0)[0, 0, 1] == 100
    assert dm.predict_words(field, 0, 0, 3, 0)[0, 0, 1] == 106
    # -1 >> 1 is -1, so word 0 reads the clamped pair (0, 0) and word 1 the pair (0, 1)
    assert dm.predict_words(field, 0, 0, -1, 0)[0, 0, 1] == 100
    assert dm.predict_words(field, 0, 0, -1, 0)[0, 1, 1] == 106
    # vertical half line, Cr of lines 0 and 1 is 200 and 201
    assert dm.predict_words(field, 0, 0, 0, 1)[0, 0, 3] == 201


# EDGE CLAMPING

def test_clamping_at_words():
    field = numbered_field()
    # pixel -1 is odd, so it reads byte 2 of the clamped word 0, which is pixel 1
    assert dm.predict_luma(field, 0, 0, -2, 0)[0, 0] == 1
    assert dm.predict_luma(field, 0, 0, -4, 0)[0, 0] == 0
    assert dm.predict_luma(field, 0, 0, -4, 0)[0, 1] == 1
    # pixel 16 is word 8, clamped to word 7, byte 0, which is pixel 14
    assert dm.predict_luma(field, 0, 0, 2, 0)[0, 15] == 14
    assert dm.predict_luma(field, 0, 0, 4, 0)[0, 15] == 15
    assert dm.predict_luma(field, 0, 0, 1, 0)[0, 15] == 15   # pixels 15 and 16 (= 14): 14.5
    assert dm.predict_luma(field, 0, 0, -512, 0)[3, 7] == 31


def test_clamping_at_lines():
    field = numbered_field()
    assert dm.predict_luma(field, 0, 0, 0, -2)[0, 5] == 5
    assert dm.predict_luma(field, 0, 0, 0, -1)[0, 5] == 5
    assert dm.predict_luma(field, 0, 0, 0, 2)[7, 5] == 75
    assert dm.predict_luma(field, 0, 0, 0, 1)[7, 5] == 75
    assert dm.predict_luma(field, 0, 0, 0, 1)[6, 5] == 70    # 65 and 75
    assert dm.predict_luma(field, 0, 0, 0, 255)[0, 0] == 70


# INTRA ESTIMATE

def test_direction_rule():
    assert dm.direction(5, 5, 5) == 0
    assert dm.direction(9, 5, 5) == 0
    assert dm.direction(5, 5, 9) == 0
    assert dm.direction(4, 5, 4) == -1
    assert dm.direction(4, 5, 6) == -1
    assert dm.direction(6, 5, 4) == 1
    assert dm.direction(9, 5, 0) == 1


def intra_lines(above, below):
    cur = np.zeros((8, 8, 4), dtype=np.int32)
    cur[0, :, 0] = above
    cur[1, :, 0] = below
    return dm.intra_words(cur, one_mb_desc(parity=0), 0, 0)[0, :, 0]


def test_intra_follows_the_edge():
    # word 3: diff(-1) = |100 - 101|, diff(0) = |50 - 200|, diff(1) = |0 - 0|
    above = [0, 0, 100, 50, 0, 0, 0, 0]
    below = [0, 0, 0, 200, 101, 0, 0, 0]
    assert intra_lines(above, below)[3] == 0
    # with diff(1) raised above diff(-1), the estimate is (100 + 101 + 1) >> 1
    below[2] = 9
    assert intra_lines(above, below)[3] == 101
    # word 0 reads its own word for d = -1, word 7 for d = 1
    above = [10, 60, 0, 0, 0, 0, 22, 20]
    below = [70, 11, 0, 0, 0, 0, 90, 21]
    assert intra_lines(above, below)[0] == 11     # diff(-1) = |10 - 11| is the least
    assert intra_lines(above, below)[7] == 21     # diff(0) ties diff(-1) and wins


# BLEND

def test_blend_weight():
    assert dm.blend_weight(100, 20, 0, 0) == 10
    assert dm.blend(100, 20, 0, 0) == 50            # (600 + 200 + 8) >> 4
    assert dm.blend_weight(100, 20, 448, 0) == 16   # 7 + 10, limited to 16
    assert dm.blend(100, 20, 448, 0) == 20
    assert dm.blend(100, 20, 448, 1) == 50          # frame MBs ignore the energy
    assert dm.blend_weight(20, 100, 4095, 0) == 16
    assert dm.blend(1, 0, 0, 0) == 1                # k = 0, (16 + 8) >> 4
    assert dm.blend(9, 0, 0, 0) == 8                # k = 1, (135 + 8) >> 4
    assert dm.blend(7, 0, 64, 0) == 7               # k = 1, (105 + 8) >> 4
    assert dm.blend(0, 255, 2000, 0) == 255


# FRAME LINE ORDER

def beat_words(beats, line):
    words = []
    for q in range(4):
        beat = beats[4 * line + q]
        words += [beat & 0xFFFFFFFF, beat >> 32]
    return words


def test_missing_line_neighbours():
    top, bottom = one_mb_desc(parity=0, height=2), one_mb_desc(parity=1, height=2)
    assert dm.missing_line_neighbours(top, 0, 0) == (0, 1)
    assert dm.missing_line_neighbours(top, 1, 6) == (14, 15)
    assert dm.missing_line_neighbours(top, 1, 7) == (15, 15)
    assert dm.missing_line_neighbours(bottom, 0, 0) == (0, 0)
    assert dm.missing_line_neighbours(bottom, 0, 1) == (0, 1)
    assert dm.missing_line_neighbours(bottom, 1, 0) == (7, 8)


def test_frame_line_order_for_both_parities():
    # Current line y holds 16y in every byte and the reference is 255, so every
    # interpolated sample takes the intra estimate, the mean of its two lines.
    cur = np.zeros((8, 8, 4), dtype=np.int32)
    for y in range(8):
        cur[y] = 16 * y
    ref = flat_field(255)
    expected = {
        0: [0, 8, 16, 24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112, 112],
        1: [0, 0, 8, 16, 24, 32, 40, 48, 56, 64, 72, 80, 88, 96, 104, 112],
    }
    for parity in (0, 1):
        beats = dm.process_mb(cur, (ref, ref), one_mb_desc(parity=parity), 0, 0, side()).beats
        assert len(beats) == 64
        for t in range(16):
            value = expected[parity][t]
            assert beat_words(beats, t) == [value * 0x01010101] * 8, (parity, t)


def test_beat_packing():
    cur = numbered_field()
    beats = dm.process_mb(cur, (cur, cur), one_mb_desc(), 0, 0, side()).beats
    # line 0, words 2 and 3: pixels 4 to 7, Cb 102 and 103, Cr 200
    assert beats[1] == 0xC8_07_67_06_C8_05_66_04


# SIDE INFORMATION

def test_side_field_positions():
    beat = (0x3FD | (0x1FE << 10) | (300 << 19) | (0x100 << 29) | (1 << 38) | (0xABC << 39)
            | (0xFFF << 51) | (1 << 63))
    decoded = dm.decode_side(beat)
    assert decoded.back == (-3, -2)
    assert decoded.fwd == (300, -256)
    assert (decoded.frame, decoded.energy, decoded.first) == (1, 0xABC, 1)
    assert dm.encode_side(decoded, reserved=0xFFF) == beat
    assert dm.decode_side(511 | (255 << 10)).back == (511, 255)
    assert dm.decode_side((0x200 << 19) | (0xFF << 29)).fwd == (-512, 255)


def test_unmarked_side_beats_are_skipped():
    marked = dm.encode_side(side((1, 1)))
    loose = dm.encode_side(dm.Side((4, 4), (0, 0), 0, 0, 0))
    sides, skipped = dm.take_side([loose, loose, marked, loose], 2)
    assert skipped == 2
    assert [s.back for s in sides] == [(1, 1), (4, 4)]


def test_read_outside_the_image_is_refused():
    image = dm.Image(0x1000, bytes(32 * 7))
    try:
        image.field(0x1000, 32, 8, 8)
    except ValueError:
        return
    raise AssertionError("a field line past the image was read")


# FETCH COUNTS

def test_worst_alignment_beats():
    table, current, new_current, current_tiles = fm.worst_mb(parity=0)
    assert max(beats for _, _, beats, _ in table) == 44
    assert max(tiles for _, _, _, tiles in table) == 16
    assert (current, new_current, current_tiles) == (36, 18, 12)
    table, current, new_current, _ = fm.worst_mb(parity=1)
    assert max(beats for _, _, beats, _ in table) == 40
    assert (current, new_current) == (32, 16)


def test_scattered_field_fits_three_mbs():
    _, desc, side_beats = dm.load_case(Path(__file__).resolve().parent.parent / "tests" / "cases" / "scattered")
    sides, _ = dm.take_side(side_beats, desc.mb_count)
    mbs = fm.fetch_field(desc, sides)
    assert max(mb.beats for index, mb in enumerate(mbs) if index % desc.width) == 106
    assert max(mb.held[0] for mb in mbs) <= fm.HALF_ENTRIES
    assert max(mb.held[1] for mb in mbs) <= fm.HALF_ENTRIES
    try:
        fm.fetch_field(desc, sides, held_mbs=4)
    except RuntimeError:
        return
    raise AssertionError("four scattered MBs fitted in 128 slots")


def scattered_choices():
    image, desc, side_beats = dm.load_case(Path(__file__).resolve().parent.parent / "tests" / "cases" / "scattered")
    sides, _ = dm.take_side(side_beats, desc.mb_count)
    results, _ = dm.run_field_detail(image, desc, side_beats)
    return desc, sides, [result.chosen for result in results]


def test_four_contexts_leave_one_slot():
    desc, sides, kept = scattered_choices()
    mbs = fm.fetch_contexts(desc, sides, kept)
    assert max(max(mb.demand) for mb in mbs) == 71
    assert max(max(mb.held) for mb in mbs) == fm.HALF_ENTRIES - 1
    assert any(mb.waited for mb in mbs)
    try:
        fm.fetch_contexts(desc, sides, kept, search_release=False)
    except RuntimeError:
        return
    raise AssertionError("four scattered MBs fitted without the search's release")


def test_old_marks_are_passed_by_the_count():
    _, desc, side_beats = dm.load_case(Path(__file__).resolve().parent.parent / "tests" / "cases" / "pressure")
    sides, _ = dm.take_side(side_beats, desc.mb_count)
    # more bursts than a 7-bit count holds between two marks of one context and kind
    assert fm.mark_gap(fm.fetch_field(desc, sides)) > 128


def test_page_stride_cuts_every_row():
    mb = fm.page_stride_mb(parity=0)
    assert (mb.beats, mb.bursts, mb.page_cuts) == (106, 62, 31)
    assert 146 < fm.latency_covered(mb.beats, mb.bursts) < 147
    mb = fm.page_stride_mb(parity=1)
    assert (mb.beats, mb.bursts) == (96, 56)


def test_clamped_reads_take_second_cycles():
    top, bottom = (dm.Descriptor.from_registers(0, 0x100000, 0x200000, 4096, 120 | (68 << 8) | (parity << 16))
                   for parity in (0, 1))
    assert fm.mb_read_cycles(top, 60, 30, (0, 0), (0, 0)) == 112
    assert fm.mb_read_cycles(bottom, 60, 30, (0, 0), (0, 0)) == 109
    assert fm.mb_read_cycles(top, 60, 67, (0, 255), (0, 255)) == 126
    assert fm.mb_read_cycles(top, 0, 0, (-24, 2), (-24, 2)) == 126
    assert fm.mb_read_cycles(bottom, 60, 67, (0, 255), (0, 255)) == 123
    assert fm.edge_rows_field(top)[1] == 126


def test_bursts_stop_at_a_page():
    bursts = fm.row_bursts(0x1000_0FE0 - 16 * 2, [0, 1, 2, 3])
    assert [(b.addr, b.beats) for b in bursts] == [(0x1000_0FC0, 4)]
    bursts = fm.row_bursts(0x1000_0FE0 - 16 * 2, [1, 2, 3, 4])
    assert [(b.addr, b.beats) for b in bursts] == [(0x1000_0FD0, 3), (0x1000_1000, 1)]
    assert [b.beats for b in fm.row_bursts(0, [0, 2, 3])] == [1, 2]


def test_burst_check_refuses_a_page_crossing():
    try:
        fm.check_burst(fm.Burst(0x1000_0FE0, 3))
    except ValueError:
        return
    raise AssertionError("a burst across 4 KB passed the check")


# TILE STATES OF THE BENCH CASES

def case_states(name):
    image, desc, side_beats = dm.load_case(Path(__file__).resolve().parent.parent / "tests" / "cases" / name)
    sides, _ = dm.take_side(side_beats, desc.mb_count)
    return image, desc, side_beats, sides, fm.lookup_states(desc, sides)


def test_hit_in_flight_case_has_windows_of_hits():
    _, _, _, _, mbs = case_states("hit_in_flight")
    assert mbs[1].full_hit_windows == (dm.BACKWARD, dm.FORWARD)
    assert mbs[1].hits_on == {0}
    assert mbs[1].partial_hits == 0


def test_partial_hit_case_fetches_missing_lines():
    _, _, _, _, mbs = case_states("partial_hit")
    assert mbs[1].partial_hits == 8
    assert mbs[1].partial_lines == 12
    assert mbs[1].hits_on == {0}


def test_half_wait_case_fills_a_half():
    image, desc, side_beats, sides, _ = case_states("half_wait")
    results, _ = dm.run_field_detail(image, desc, side_beats)
    mbs = fm.fetch_contexts(desc, sides, [result.chosen for result in results])
    assert sum(mb.waited for mb in mbs) == 16
    assert max(max(mb.demand) for mb in mbs) == 71


def test_page_cut_case_splits_runs():
    _, desc, _, _, mbs = case_states("page_cut_4096")
    assert desc.stride == 4096
    assert sum(mb.cut_runs for mb in mbs) == 171
    assert max(mb.bursts for mb in mbs) == 42


def test_page_start_case_fits_the_tracker():
    _, desc, _, sides, mbs = case_states("page_start_4096")
    found = []

    class HitStore(fm.TagStore):
        def lookup(self, tile, mask, holder):
            missing, allocated = super().lookup(tile, mask, holder)
            found.append((tile[0], missing != mask))
            return missing, allocated

    fetched = fm.fetch_field(desc, sides, store=HitStore)
    assert not any(hit for kind, hit in found if kind != fm.CURRENT)
    assert sum(mb.cut_runs for mb in mbs) == 3536
    assert max(mb.bursts for mb in fetched) == 62
    assert min(fm.latency_covered(mb.beats, mb.bursts) for mb in fetched) > 135


# ONE MB AT A TIME

class SkippingStore(fm.TagStore):
    """A victim search that passes over the given entries while it looks at or after the pointer."""

    skipped = ()

    def victim(self, h):
        half = self.halves[h]
        for index in [i for i in range(self.pointers[h], fm.HALF_ENTRIES) if i not in self.skipped] + \
                list(range(fm.HALF_ENTRIES)):
            if not half[index].holders:
                self.pointers[h] = (index + 1) % fm.HALF_ENTRIES
                return index
        raise RuntimeError(f"no free entry in half {h}")


class LateStore(SkippingStore):
    """A victim search that starts at the pointer with bit 3 set."""

    def victim(self, h):
        self.skipped = tuple(range(self.pointers[h], self.pointers[h] | 8))
        return super().victim(h)


class Skip56Store(SkippingStore):
    skipped = (56,)


def test_alone_cases_replace_entries_in_both_halves():
    for name in ("tag_capacity", "half_wait", "pressure"):
        _, desc, _, sides, _ = case_states(name)
        misses = [0, 0]

        class CountingStore(fm.TagStore):
            def victim(self, h):
                misses[h] += 1
                return super().victim(h)

        fm.fetch_field(desc, sides, held_mbs=1, store=CountingStore)
        assert min(misses) > fm.HALF_ENTRIES, (name, misses)


def test_alone_bursts_follow_the_pointer_policy():
    changed = {"late": 0, "skip56": 0}
    for name in ("tag_capacity", "half_wait", "pressure"):
        _, desc, _, sides, _ = case_states(name)
        bursts = fm.alone_bursts(desc, sides)
        changed["late"] += fm.alone_bursts(desc, sides, store=LateStore) != bursts
        changed["skip56"] += fm.alone_bursts(desc, sides, store=Skip56Store) != bursts
    assert changed == {"late": 3, "skip56": 3}


# RUNNER WITHOUT PYTEST

if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} tests pass")
    sys.exit(1 if failed else 0)
