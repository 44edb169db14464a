import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import CASES  # noqa: E402
from rle_model import (  # noqa: E402
    ERROR_EARLY_START, ERROR_OUTSIDE_MAP, ERROR_SELECT, ERROR_SEQUENCE, ERROR_START_IN_MAP,
    KIND_DENSE, KIND_ERROR, KIND_OVERFLOW, KIND_RUN, MIN_GAP, PACKET_ROW, SELECT_FLUSH,
    SELECT_ERROR_MASK, SELECT_GAP, SELECT_GROUP_MAP, SELECT_MAP_START, Model, Record, Stimulus,
    decode, explain_errors, pack_group_map)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def start():
    s = Stimulus()
    s.idle(4)
    s.main_reset(1)
    s.rec_reset(1)
    s.idle(4)
    return s


def run_map(fails, last_row=31, gap=0, runs_per_band=2, flush_delay=0, first_row=0):
    s = start()
    s.packet(SELECT_GAP, gap)
    s.rows(first_row, last_row, fails)
    s.idle(flush_delay)
    s.packet(SELECT_FLUSH)
    return Model(runs_per_band).run(s)


def runs(model, partition=0):
    out = []
    for r in model.records[partition]:
        if r.kind == KIND_RUN:
            out.append((r.column, r.start, r.end))
        else:
            out.append(("dense", r.column, r.band, r.carried_valid, r.carried_start))
    return out


def bits(*fields):
    text = "".join(format(value, "0%db" % width) for value, width in fields)
    assert len(text) == 64
    return int(text, 2)


# gap merging

def test_gap_zero():
    m = run_map({5: [4, 5, 7], 600: [10]}, gap=0)
    assert runs(m, 0) == [(5, 4, 5), (5, 7, 7)]
    assert runs(m, 1) == [(88, 10, 10)]
    assert m.errors == []


def test_gap_two():
    m = run_map({3: [4, 6, 8], 9: [4, 8]}, gap=2)
    assert runs(m) == [(3, 4, 8), (9, 4, 4), (9, 8, 8)]


def test_gap_fifteen_across_bands():
    m = run_map({0: [0, 16], 1: [0, 17]}, last_row=63, gap=15)
    # column 1 closes (0, 0) at row 16 in band 0; the rest close in band 1
    assert runs(m) == [(1, 0, 0), (0, 0, 16), (1, 17, 17)]
    lost_bands = [(r.start_band, r.lost_band) for r in m.records[0]]
    assert lost_bands == [(0, 0), (0, 1), (0, 1)]


def test_lowered_gap_closes_carried_run_at_band_start():
    s = start()
    s.packet(SELECT_GAP, 15)
    s.rows(0, 31, {6: [20], 7: [25]})
    s.packet(SELECT_GAP, 0)
    s.rows(32, 63, {6: [32], 7: [40]})
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    # row 32 is 12 rows after 20 at gap 0, so the run ends there although row 32 fails
    assert runs(m) == [(6, 20, 20), (6, 32, 32), (7, 25, 25), (7, 40, 40)]


# dense records, DR-6 pattern

DR6_FAILS = {40: [28, 29, 30, 34, 40], 41: [2, 10]}


def test_dense_runs_per_band_three():
    m = run_map(DR6_FAILS, last_row=63, gap=2, runs_per_band=3)
    assert runs(m) == [(41, 2, 2), (41, 10, 10), (40, 28, 30), (40, 34, 34), (40, 40, 40)]


def test_dense_runs_per_band_two():
    m = run_map(DR6_FAILS, last_row=63, gap=2, runs_per_band=2)
    assert runs(m) == [(41, 2, 2), (41, 10, 10), ("dense", 40, 1, 1, 28)]
    assert (m.records[0][2].start_band, m.records[0][2].lost_band) == (0, 1)


def test_dense_runs_per_band_one():
    m = run_map(DR6_FAILS, last_row=63, gap=2, runs_per_band=1)
    assert runs(m) == [("dense", 41, 0, 0, 0), ("dense", 40, 1, 1, 28)]


# empty last band (second review, case 4)

def test_empty_last_band_closes_carried_run():
    m = run_map({7: [30, 31]}, last_row=31, gap=0, flush_delay=600)
    assert [(b.number, b.last, b.valid_mask) for b in m.bands] == [(0, False, 0xFFFFFFFF), (1, True, 0)]
    assert runs(m) == [(7, 30, 31)]
    assert (m.records[0][0].start_band, m.records[0][0].lost_band) == (0, 1)


def test_flush_cut_row_reads_as_pass():
    s = start()
    s.rows(0, 5, {2: [3, 5]}, last_beat=7)
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    assert [(b.number, b.last, b.valid_mask) for b in m.bands] == [(0, True, 0x1F)]
    assert runs(m) == [(2, 3, 3)]


def test_first_band_masks_rows_before_start():
    m = run_map({4: [20, 21, 40]}, first_row=21, last_row=47)
    assert m.bands[0].valid_mask == 0xFFE00000
    assert runs(m) == [(4, 21, 21), (4, 40, 40)]


# resets

def test_reset_mid_row_drops_until_beat_zero():
    s = start()
    s.packet(SELECT_MAP_START, 5)
    s.rows(0, 3, {3: [0, 1, 2]}, last_beat=6)
    s.main_reset(0)
    s.beats(4, 3, 7)
    s.main_reset(1)
    s.idle(2)
    s.beat(3, 11)
    s.beat(3, 12, 1 << 1)
    s.beats(3, 3, 13)
    s.rows(4, 31, {385: [10]})
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    # stale fails of row 3 come before the next beat 0 and vanish without an error
    assert [(x.number, x.start_row, x.ended_by, x.may_be_lost) for x in m.maps] == [
        (5, 0, "reset", True), (0, 4, "flush", False)]
    assert runs(m) == [(385, 10, 10)]
    assert m.records[0][0].map_number == 0
    assert m.errors == []


def test_reset_release_timing():
    s = start()
    s.main_reset(0)
    s.idle(3)
    s.main_reset(1)
    s.beat(100, 0, 1)
    s.beat(101, 0, 1)
    s.rows(102, 102, {0: [102]})
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    assert [x.start_row for x in m.maps] == [102]
    assert runs(m) == [(0, 102, 102)]


def test_test_mode_reset_pulse_takes_the_next_beat():
    s = start()
    s.packet(SELECT_MAP_START, 9)
    s.rows(0, 2, {3: [0, 1]}, last_beat=5)
    s.test_mode_reset()
    s.beat(2, 6)
    s.beat(3, 0, 1 << 4)
    s.beats(15, 3, 1)
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    # no blind cycles after a pulse that bypasses the synchronizer
    assert [(x.number, x.start_row, x.ended_by) for x in m.maps] == [(9, 0, "reset"), (0, 3, "flush")]
    assert runs(m) == [(4, 3, 3)]


# map numbers and errors

def test_map_numbers_and_errors():
    s = start()
    s.packet(SELECT_MAP_START, 0x42)
    s.rows(0, 0, {1: [0]})
    s.packet(SELECT_FLUSH)
    s.idle(MIN_GAP - 1)
    s.rows(32, 32, {1: [32]})
    s.packet(SELECT_MAP_START, 0x10)
    s.packet(SELECT_FLUSH)
    s.packet(7)
    s.packet(SELECT_MAP_START, 0x10)
    m = Model().run(s)
    assert [(r.map_number, r.start) for r in m.records[0]] == [(0x42, 0), (0x43, 32)]
    errors = [(e.code, e.row, e.beat, e.map_number) for e in m.errors]
    assert errors == [(ERROR_START_IN_MAP, PACKET_ROW, 2, 0x43), (ERROR_SELECT, PACKET_ROW, 7, 0x44)]


def test_minimum_gap_and_sequence_errors():
    s = start()
    s.rows(0, 0)
    s.packet(SELECT_FLUSH)
    s.idle(MIN_GAP - 3)
    s.beat(40, 3)
    s.beat(40, 0)
    s.beat(41, 0)
    s.beat(41, 2)
    s.beat(42, 0)
    s.beats(15, 41, 1)
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    errors = [(e.code, e.row, e.beat, e.map_number) for e in m.errors]
    assert errors == [(ERROR_OUTSIDE_MAP, 40, 3, 1), (ERROR_EARLY_START, 40, 0, 1),
                      (ERROR_SEQUENCE, 41, 2, 1), (ERROR_SEQUENCE, 42, 0, 1)]
    assert [(x.start_row, x.number) for x in m.maps] == [(0, 0), (41, 1)]
    assert m.errors[1].edge - m.maps[0].end_edge == MIN_GAP - 1
    assert m.maps[1].start_edge - m.maps[0].end_edge == MIN_GAP


def test_group_map_applies_from_next_beat():
    s = start()
    reverse = [15 - p for p in range(16)]
    s.beat(0, 0, 1)
    s.packet(SELECT_GROUP_MAP, pack_group_map(reverse))
    s.beat(0, 1, 1)
    s.beats(14, 0, 2)
    s.packet(SELECT_FLUSH)
    m = Model().run(s)
    # input bit 0 lands on column 0 before the packet and on bit 120 (partition 3, bit 24) after
    assert runs(m, 0) == [(0, 0, 0)]
    assert runs(m, 3) == [(32 + 24, 0, 0)]


def test_error_records_merge_consecutive_errors():
    s = start()
    s.rows(0, 0)
    s.packet(SELECT_FLUSH)
    s.idle(MIN_GAP - 200)
    s.rows(7, 7)
    m = Model().run(s)
    # a map start 200 cycles early: error 3 for beat 0, error 2 for beats 1 to 15
    assert [(e.code, e.beat) for e in m.errors] == [(3, 0)] + [(2, b) for b in range(1, 16)]

    def error(code, beat, count):
        return Record(kind=KIND_ERROR, code=code, row=7, beat=beat, map_number=1, count=count)

    assert explain_errors(m.errors, [error(3, 0, 16)]) is None
    assert explain_errors(m.errors, [error(3, 0, 1), error(2, 1, 15)]) is None
    assert explain_errors(m.errors, [error(3, 0, 2), error(2, 2, 3), error(2, 5, 11)]) is None
    assert explain_errors(m.errors, [error(3, 0, 15)]) == "error 15 is in no record"
    assert explain_errors(m.errors, [error(2, 1, 16)]) == "record 0 does not start with error 0"
    assert explain_errors(m.errors, [error(3, 0, 2), error(2, 3, 14)]) == "record 1 does not start with error 2"
    assert explain_errors(m.errors, [error(3, 0, 17)]) == "record 0 counts 17 errors, 16 are left"


# error mask

def one_of_each_error(s, row):
    """Errors 1, 4 and 5 in the open map, then a flush and errors 2 and 3."""
    s.beat(row + 7, 5)
    s.packet(SELECT_MAP_START, 0x55)
    s.packet(9)
    s.packet(SELECT_FLUSH)
    s.beat(row + 8, 3)
    s.beat(row + 8, 0)


def test_error_mask_bit_per_code():
    for mask in range(32):
        s = start()
        s.packet(SELECT_ERROR_MASK, mask)
        s.rows(0, 0)
        one_of_each_error(s, 0)
        m = Model().run(s)
        codes = [e.code for e in m.errors]
        assert codes == [c for c in (1, 4, 5, 2, 3) if not mask >> (c - 1) & 1], mask


def test_select_four_is_no_error():
    s = start()
    s.packet(SELECT_ERROR_MASK, 0)
    s.rows(0, 0)
    s.packet(SELECT_ERROR_MASK, 0x20)
    s.packet(4, 0xFFFFFFE0)
    s.packet(5)
    s.packet(15)
    m = Model().run(s)
    # bits above 4 are ignored, so selects 5 and 15 are still reported
    assert [(e.code, e.beat) for e in m.errors] == [(ERROR_SELECT, 5), (ERROR_SELECT, 15)]


def test_masked_errors_move_state_as_unmasked():
    def run(mask):
        s = start()
        s.packet(SELECT_ERROR_MASK, mask)
        s.rows(0, 0, {3: [0]}, last_beat=4)
        s.beat(0, 9, 1 << 3)
        s.beat(1, 0, 1 << 3)
        s.rows(0, 1, {227: [0, 1]}, first_beat=5)
        s.packet(SELECT_MAP_START, 0x30)
        s.packet(SELECT_FLUSH)
        s.idle(MIN_GAP - 3)
        s.beat(40, 0, 1)
        s.beat(40, 1, 1)
        s.rows(41, 41, {0: [41]})
        s.packet(SELECT_FLUSH)
        return Model().run(s)

    plain, masked = run(0), run(0x1F)
    assert len(plain.errors) == 5 and masked.errors == []
    assert [(x.number, x.start_row) for x in masked.maps] == [(0, 0), (1, 41)]
    assert masked.records == plain.records
    assert runs(masked, 0) == [(3, 0, 0), (227, 0, 1), (0, 41, 41)]


def test_mask_applies_to_later_edges_and_waiting_record():
    s = start()
    s.rows(0, 0)
    s.beat(9, 1)
    s.packet(SELECT_ERROR_MASK, 1)
    s.beat(9, 2)
    s.packet(SELECT_ERROR_MASK, 0)
    s.beat(9, 3)
    s.packet(6)
    m = Model().run(s)
    assert [(e.code, e.beat) for e in m.errors] == [(1, 1), (1, 3), (5, 6)]

    # a record that waited through the mask keeps its fields and counts only unmasked errors
    def error(count):
        return Record(kind=KIND_ERROR, code=1, row=9, beat=1, map_number=0, count=count)

    assert explain_errors(m.errors, [error(3)]) is None
    assert explain_errors(m.errors, [error(4)]) == "record 0 counts 4 errors, 3 are left"


def test_main_reset_clears_the_mask():
    s = start()
    s.packet(SELECT_ERROR_MASK, 0x1F)
    s.rows(0, 0)
    s.beat(5, 5)
    s.main_reset(0)
    s.idle(3)
    s.main_reset(1)
    s.packet(SELECT_ERROR_MASK, 0x1F)
    s.packet(SELECT_ERROR_MASK, 0x1F)
    s.packet(SELECT_ERROR_MASK, 0x0E)
    s.rows(20, 20)
    s.beat(5, 5)
    s.packet(11)
    s.packet(SELECT_MAP_START, 0x55)
    m = Model().run(s)
    # the packets sampled in the two cycles after the release are lost, the next one is taken
    assert [(e.code, e.row, e.beat) for e in m.errors] == [(ERROR_SEQUENCE, 5, 5), (ERROR_SELECT, PACKET_ROW, 11)]


# record words

def test_record_words():
    run = Record(kind=KIND_RUN, partition=2, map_number=0x42, column=0x1AB, start=0x12345, end=0x12350)
    assert run.word() == bits((0, 2), (2, 2), (0x42, 8), (0x1AB, 9), (0x12345, 20), (0x12350, 20), (0, 3))
    dense = Record(kind=KIND_DENSE, partition=1, map_number=7, column=40, band=0x4321,
                   carried_valid=1, carried_start=0xABCDE)
    assert dense.word() == bits((1, 2), (1, 2), (7, 8), (40, 9), (0x4321, 15), (1, 1), (0xABCDE, 20), (0, 7))
    over = Record(kind=KIND_OVERFLOW, partition=3, first_map=9, first_band=3, last_map=10,
                  last_band=0x7FFE, lost=16383)
    assert over.word() == bits((2, 2), (3, 2), (9, 8), (3, 15), (10, 8), (0x7FFE, 15), (16383, 14))
    error = Record(kind=KIND_ERROR, map_number=0xFF, code=3, row=0xFFFFF, beat=2, count=65535)
    assert error.word() == bits((3, 2), (0, 2), (0xFF, 8), (3, 4), (0xFFFFF, 20), (2, 4), (0, 8), (65535, 16))
    for record in (run, dense, over, error):
        assert decode(record.word()) == record


# the committed cases, the sign-off bench's and our own, are the generator's

def test_committed_cases_are_current(tmp_path):
    for name, case in CASES.items():
        case(str(tmp_path))
        for suffix in (".stim", ".exp"):
            written = tmp_path / (name + suffix)
            committed = os.path.join(ROOT, "tests", "cases", name + suffix)
            text = written.read_text().replace(str(tmp_path), "tests/cases")
            with open(committed) as f:
                assert f.read() == text, name + suffix
