#!/usr/bin/env python3
"""Writes the bench's stimulus and expected files, tests/cases/NAME.stim and NAME.exp."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rle_model import (  # noqa: E402
    COLUMNS_PER_PARTITION, IDENTITY_MAP, MIN_GAP, PARTITIONS, SELECT_ERROR_MASK, SELECT_FLUSH,
    SELECT_GAP, SELECT_GROUP_MAP, SELECT_MAP_START, Model, Stimulus, beat_tag, pack_group_map)

COMMAND = "python3 model/gen_cases.py"
MAX_RECORDS = 32768
MAX_ERRORS = 4096
MAX_BANDS = 1024
ALL_COLUMNS = 4 * COLUMNS_PER_PARTITION
ALL_ONES = (1 << 128) - 1

# Every case ends with at least MIN_GAP after its last flush, time for the last band's
# read-out and the queues, so a short tail with the link ready is enough.
DRAIN = 200


class Case:
    def __init__(self, name, seed=1, light=False, min_burst=0, figure=False, rotation=0):
        self.name = name
        self.rng = random.Random(seed)
        self.light = light
        self.min_burst = min_burst
        self.figure = figure
        self.rotation = rotation
        self.s = Stimulus()
        self.group_map = IDENTITY_MAP
        self.flush_edge = None

        # Both resets are pulsed after power-up. A simulator that starts the synchronizers
        # at 0 sees no falling reset edge otherwise, and flops behind a stopped clock gate
        # would keep their power-up values.
        self.s.link(100)
        self.s.idle(8)
        self.s.main_reset(1)
        self.s.rec_reset(1)
        self.s.idle(6)
        self.s.main_reset(0)
        self.s.rec_reset(0)
        self.s.idle(8)
        self.s.main_reset(1)
        self.s.rec_reset(1)
        self.s.idle(6)

    @property
    def edge(self):
        return self.s.cycles()

    def idle(self, n):
        self.s.idle(n)

    def idle_until(self, edge):
        """The next item is sampled at this edge."""
        assert edge > self.edge, (self.name, edge, self.edge)
        self.s.idle(edge - self.edge - 1)

    def gap(self, g):
        self.s.packet(SELECT_GAP, g)

    def group(self, group_map):
        self.s.packet(SELECT_GROUP_MAP, pack_group_map(group_map))
        self.group_map = tuple(group_map)

    def map_number(self, n):
        self.s.packet(SELECT_MAP_START, n)

    def flush(self):
        self.s.packet(SELECT_FLUSH)
        self.flush_edge = self.edge

    def error_mask(self, mask):
        self.s.packet(SELECT_ERROR_MASK, mask)

    # One error of each code. Dropped beats carry fails, so that a beat taken by mistake shows.
    def sequence_error(self, row):
        self.s.beat(row + 7, 5, ALL_ONES)

    def start_in_map(self):
        self.s.packet(SELECT_MAP_START, 0x55)

    def unknown_select(self, select):
        self.s.packet(select, ALL_ONES)

    def outside_map(self, row):
        self.s.beat(row, 9, ALL_ONES)

    def early_start(self, row):
        self.s.beat(row, 0, ALL_ONES)

    def wait_gap(self, extra=0):
        self.idle_until(self.flush_edge + MIN_GAP + extra)

    def rows(self, first, last, fails=None, **options):
        self.s.rows(first, last, fails, group_map=self.group_map, **options)

    def link(self, percent):
        self.s.link(percent)

    def rec_reset_pulse(self, cycles):
        self.s.rec_reset(0)
        self.idle(cycles)
        self.s.rec_reset(1)

    def random_fails(self, first, last, density, columns=range(ALL_COLUMNS)):
        fails = {}
        for row in range(first, last + 1):
            for column in columns:
                if self.rng.random() < density:
                    fails.setdefault(column, []).append(row)
        return fails

    def sparse_fails(self, first, last, count, columns=ALL_COLUMNS):
        fails = {}
        for _ in range(count):
            column = self.rng.randrange(columns)
            fails.setdefault(column, []).append(self.rng.randint(first, last))
        return fails

    def finish(self, folder):
        self.s.link(100)
        self.s.idle(DRAIN)
        model = Model().run(self.s)
        write_case(folder, self.name, self, model)
        return model


def merge(*fail_sets):
    out = {}
    for fails in fail_sets:
        for column, rows in fails.items():
            out.setdefault(column, []).extend(rows)
    return out


def write_case(folder, name, case, model):
    """Expected file lines, after the header line:

    T light min_burst figure rotation
                                  light: every record arrives and no overflow record comes;
                                  min_burst: handshakes that must follow in a row once
                                  link_ready rises; figure: print fail_bits_per_cycle;
                                  rotation: the first records (errors aside) that must come
                                  from partitions 0, 1, 2, 3 in turn
    M index number may_be_lost    one line per map, in the order the maps started
    R partition word index start_band lost_band
                                  one line per run or dense record, in the partition's order
    E word droppable              one line per error, in order, with count 1
    C index band beats            accepted beats of each band
    X                             end
    """
    numbers = [m.number for m in model.maps]
    assert len(numbers) == len(set(numbers)), (name, "map numbers repeat", numbers)
    for p in range(PARTITIONS):
        assert len(model.records[p]) <= MAX_RECORDS, (name, p, len(model.records[p]))
    assert len(model.errors) <= MAX_ERRORS, (name, len(model.errors))
    assert len(model.bands) <= MAX_BANDS, (name, len(model.bands))

    header = "# made by: %s --out %s (case %s)" % (COMMAND, folder, name)
    with open(os.path.join(folder, name + ".stim"), "w") as f:
        f.write(header + "\n")
        f.write("\n".join(case.s.lines()) + "\n")

    lines = [header]
    lines.append("T %d %d %d %d" % (1 if case.light else 0, case.min_burst, 1 if case.figure else 0,
                                    case.rotation))
    for m in model.maps:
        lines.append("M %d %d %d" % (m.index, m.number, 1 if m.may_be_lost else 0))
    for p in range(PARTITIONS):
        for r in model.records[p]:
            lines.append("R %d %016x %d %d %d" % (p, r.word(), r.map_index, r.start_band, r.lost_band))
    for e in model.errors:
        lines.append("E %016x %d" % (e.record().word(), 1 if e.droppable else 0))
    for b in model.bands:
        lines.append("C %d %d %d" % (b.map_index, b.number, b.beats))
    lines.append("X")
    with open(os.path.join(folder, name + ".exp"), "w") as f:
        f.write("\n".join(lines) + "\n")


# Runs

def case_workload(folder):
    """One beat every cycle for 16 bands with sparse fails and the link always ready."""
    c = Case("workload", seed=11, light=True, figure=True)
    c.map_number(0x20)
    c.gap(1)
    last = 16 * 32 - 1
    fails = merge(c.random_fails(0, last, 0.0015),
                  {column: list(range(start, start + length))
                   for column, start, length in [(3, 20, 40), (700, 100, 90), (1300, 250, 33),
                                                 (2047, 400, 120)]})
    c.rows(0, last, fails)
    c.flush()
    return c.finish(folder)


def random_case(folder, name, seed, density, dense_columns, link_low, errors, any_group_map):
    """Random maps with gap merging, dense columns, gap and group map changes."""
    c = Case(name, seed=seed)
    rng = c.rng
    c.map_number(rng.randrange(0x20, 0xC0))
    for index in range(3):
        c.gap(rng.choice([0, 1, 2, 3, 7, 15]))
        if rng.random() < 0.7:
            group_map = list(range(16))
            rng.shuffle(group_map)
            c.group(group_map)
        first = rng.randrange(0, 4000)
        bands = rng.randint(1, 3)
        last = max(first + 3, (first | 31) + 32 * (bands - 1) - rng.choice([0, 0, 7, 20]))
        fails = c.random_fails(first, last, density)
        for _ in range(dense_columns):
            column = rng.randrange(ALL_COLUMNS)
            fails.setdefault(column, []).extend(range(first, last + 1, rng.choice([2, 3, 5])))
        for _ in range(6):
            column = rng.randrange(ALL_COLUMNS)
            start = rng.randint(first, last)
            fails.setdefault(column, []).extend(range(start, min(last, start + rng.randint(1, 70)) + 1))
        c.link(rng.choice(link_low))

        # gap packets in mid-band and between beats
        row = first
        while row <= last:
            chunk = min(last, row + rng.randint(3, 25))
            c.rows(row, chunk, fails)
            if rng.random() < 0.4:
                c.gap(rng.choice([0, 1, 2, 4, 15]))
            if rng.random() < 0.3:
                c.idle(rng.randint(1, 40))
            if errors and rng.random() < 0.3:
                bad_beat = rng.randrange(16)
                c.s.beat(chunk + 2, bad_beat, rng.getrandbits(128))
            if errors and rng.random() < 0.2:
                c.s.packet(rng.randrange(4, 16), rng.getrandbits(64))
            if any_group_map and rng.random() < 0.3:
                c.s.packet(SELECT_GROUP_MAP, rng.getrandbits(64))
                c.group_map = None
                raw_rows = min(last, chunk + rng.randint(1, 4))
                for r in range(chunk + 1, raw_rows + 1):
                    for b in range(16):
                        c.s.beat(r, b, rng.getrandbits(128) & rng.getrandbits(128) & rng.getrandbits(128))
                chunk = raw_rows
                c.group(list(range(16)))
            row = chunk + 1
        c.flush()
        c.link(100)
        if errors and rng.random() < 0.7:
            c.idle(rng.randint(100, 900))
            c.s.beat(rng.randrange(1 << 19), 0)
            c.s.beat(rng.randrange(1 << 19), rng.randrange(1, 16))
        c.wait_gap(rng.choice([0, 0, 3, 200]))
    return c.finish(folder)


def case_dr1(folder):
    """Skipped row, map at row offset 31, new map too early and at exactly MIN_GAP."""
    c = Case("dr1", seed=21, light=True)
    c.map_number(0x11)
    c.gap(1)
    fails = merge(c.sparse_fails(40, 70, 300), {5: [69, 70], 1000: [64, 65, 70]})
    c.rows(40, 70, fails)
    # row 71 skipped: every beat of rows 72 and 73 is out of sequence
    c.rows(72, 73, {9: [72]})
    c.flush()

    c.idle(400)
    c.s.beat(100, 5)
    c.idle_until(c.flush_edge + MIN_GAP - 1)
    c.s.beat(126, 0)
    fails = merge(c.sparse_fails(127, 200, 300), {7: [127, 128], 600: [127], 2000: [126, 127, 160]})
    c.rows(127, 200, fails)
    c.flush()

    c.idle_until(c.flush_edge + MIN_GAP)
    fails = merge(c.sparse_fails(300, 340, 200), {1: [300, 301]})
    c.rows(300, 340, fails)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_dr2(folder):
    """One failing row across all 2,048 columns, then two failing rows in one partition."""
    c = Case("dr2", seed=22, rotation=500)
    c.map_number(0x21)
    c.rows(0, 95, {column: [10] for column in range(ALL_COLUMNS)})
    c.flush()
    c.wait_gap()
    c.rows(0, 63, {column: [5, 20] for column in range(2 * COLUMNS_PER_PARTITION, 3 * COLUMNS_PER_PARTITION)})
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_dr3(folder):
    """link_ready low for four band times, then rec_rst_n held for three bands, with heavy fails."""
    c = Case("dr3", seed=23)
    c.map_number(0x40)
    c.link(0)
    c.rows(0, 159, c.random_fails(0, 159, 0.006))
    c.link(100)
    c.flush()
    c.wait_gap()

    c.rows(0, 31, c.random_fails(0, 31, 0.006))
    c.s.rec_reset(0)
    c.rows(32, 127, c.random_fails(32, 127, 0.006))
    c.s.rec_reset(1)
    c.rows(128, 159, c.random_fails(128, 159, 0.002))
    c.flush()
    c.wait_gap()

    # A stall through 17 heavy bands of partition 0 saturates its lost count. Runs that
    # start in band 1 and are dropped in band 5 lower the waiting record's first band 3.
    c.link(0)
    fails = {column: [row for band in range(3, 20) for row in (32 * band + 4, 32 * band + 20)]
             for column in range(504)}
    fails.update({column: list(range(40, 171)) for column in range(505, 512)})
    c.rows(0, 639, fails)
    c.flush()
    c.idle(1200)
    c.link(100)
    c.wait_gap(800)
    return c.finish(folder)


def case_dr4(folder):
    """Gap changes mid-map, right after a flush and next to a band's first beat; the empty last band."""
    c = Case("dr4", seed=24, light=True)
    c.map_number(0x50)
    c.gap(2)
    c.rows(0, 50, {33: [36, 38, 40], 1100: [4, 6, 8], 1101: [4, 8]})
    c.flush()
    c.gap(0)
    c.wait_gap()

    # band 1 keeps gap 0, band 2 takes 5 from the packet just before its first beat,
    # band 3 keeps 5 although gap 0 comes right after its first beat
    fails = {600: [40, 42], 601: [66, 72], 602: [100, 104], 603: [120, 127], 1800: [10, 11, 13]}
    c.rows(0, 45, fails)
    c.gap(3)
    c.rows(46, 63, fails)
    c.gap(5)
    c.rows(64, 95, fails)
    c.rows(96, 96, fails, last_beat=0)
    c.gap(0)
    c.rows(96, 127, fails, first_beat=1)
    c.flush()
    c.wait_gap()

    # second review, case 4: flush 600 cycles after a complete band
    c.map_number(0x52)
    c.gap(0)
    c.rows(0, 31, {1500: [30, 31], 1501: [31], 20: [5, 6, 29]})
    c.idle(300)
    c.gap(15)
    c.idle(300)
    c.flush()
    c.wait_gap()

    # Runs that reach a band's first row from 1 to 16 rows back, each band pair at gap 15
    # then a smaller gap, in every partition. A gap lowered between bands ends a carried run
    # at the next band's first row when its last fail lies beyond the new gap's reach. The
    # columns stand ten apart so that three runs a column stay within the queue's guarantee.
    fails = {}
    for pair, low_gap in enumerate([1, 7, 0]):
        boundary = 32 * (2 * pair + 1)
        for k in range(16):
            for p in range(PARTITIONS):
                column = 512 * p + 160 * pair + 10 * k + p
                fails[column] = [boundary - 1 - k, boundary, boundary + 1 + low_gap + p]
    for pair, low_gap in enumerate([1, 7, 0]):
        c.gap(15)
        c.rows(64 * pair, 64 * pair + 31, fails)
        c.gap(low_gap)
        c.rows(64 * pair + 32, 64 * pair + 63, fails)

    # every gap against every distance: band 6 + g at gap g, in every partition two fails
    # d rows apart inside the band and one fail d rows before the band's end
    for g in range(16):
        base = 192 + 32 * g
        fails = {}
        for p in range(PARTITIONS):
            for d in range(1, 18):
                fails[512 * p + 8 * d + 1] = [base + 2, base + 2 + d]
            for d in range(1, 17):
                fails[512 * p + 200 + 8 * d] = [base + 32 - d]
        c.gap(g)
        c.rows(base, base + 31, fails)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_dr5(folder):
    """Each reset alone in mid-traffic; first beat after release; release in mid-row."""
    c = Case("dr5", seed=25, light=True)
    c.map_number(0x30)
    c.rows(0, 95, c.sparse_fails(0, 95, 120))
    c.flush()
    map_a_flush = c.flush_edge

    # records of map A wait in the FIFO, one offered and not taken
    c.link(0)
    c.wait_gap()
    c.rows(0, 59, c.sparse_fails(0, 59, 60))
    c.idle_until(map_a_flush + 2100)
    # runs still open at the cut must not come back in the next map
    open_at_cut = {512 * p + 50 + k: list(range(118, 136)) for p in range(PARTITIONS) for k in range(4)}
    c.rows(60, 140, merge(c.sparse_fails(60, 140, 30), open_at_cut))

    # main reset alone during map B
    c.s.main_reset(0)
    c.rows(141, 141, c.sparse_fails(141, 141, 2), last_beat=9)
    c.s.main_reset(1)
    c.s.beat(400, 3, 1)
    c.s.beat(500, 0, 1 << 7)
    c.rows(600, 600, {0: [600], 1: [600], 2: [601]}, last_beat=15)
    c.link(100)
    c.rows(601, 700, c.sparse_fails(601, 700, 150))

    # rec_rst_n alone with records waiting and one offered
    c.link(0)
    c.rows(701, 730, c.sparse_fails(701, 730, 60))
    c.s.rec_reset(0)
    c.idle(30)
    c.s.rec_reset(1)
    c.link(100)
    c.rows(731, 800, c.sparse_fails(731, 800, 60))
    c.flush()
    c.wait_gap()

    # main reset released in mid-row: the rest of the row goes without error or fail
    open_at_cut = {512 * p + 70 + k: list(range(150, 160)) for p in range(PARTITIONS) for k in range(4)}
    c.rows(0, 159, merge(c.sparse_fails(0, 159, 60), open_at_cut))
    c.rows(160, 160, {}, last_beat=3)
    c.s.main_reset(0)
    c.idle(3)
    c.s.main_reset(1)
    c.idle(2)
    c.rows(160, 160, {293: [160], 833: [160]}, first_beat=8, last_beat=10)
    c.map_number(0x60)
    c.rows(160, 160, {400: [160]}, first_beat=11)
    c.rows(161, 220, merge(c.sparse_fails(161, 220, 60), {293: [161, 162], 400: [161]}))
    c.flush()
    c.wait_gap(400)

    # test mode: a short rst_n pulse bypasses the synchronizer and ends the map at once
    c.rows(0, 40, c.sparse_fails(0, 40, 40))
    c.rows(41, 41, {}, last_beat=6)
    c.s.test_mode_reset()
    c.rows(41, 41, {32 * 8 + 3: [41], 512 + 32 * 12: [41]}, first_beat=7)
    c.map_number(0x70)
    c.rows(42, 90, merge(c.sparse_fails(42, 90, 60), {32 * 8 + 3: [42]}))

    # a rec_rst_n pulse in test mode withdraws the offered record, which comes again
    c.link(0)
    c.rows(91, 130, c.sparse_fails(91, 130, 40))
    c.s.test_mode_rec_reset()
    c.idle(20)
    c.link(100)
    c.rows(131, 160, c.sparse_fails(131, 160, 20))
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_record_reset_partial_link(folder):
    """rec_rst_n pulses of 2 to 150 cycles while heavy fails keep the FIFO filled and the link
    takes records at 30 to 70 percent, before and after each pulse."""
    c = Case("record_reset_partial_link", seed=30)
    c.map_number(0xE0)
    c.gap(1)
    last = 32 * 7 - 1
    fails = c.random_fails(0, last, 0.004)

    # Band 0's records reach the link from about row 36. From then on the link buffer is in
    # use at every pulse, so each one finds its pointers at another entry. A pulse of 2 cycles
    # still spans a rec_clk edge at the 8.0 ns clock.
    pulses = [(2, 40), (7, 60), (3, 30), (150, 70), (4, 50), (12, 35), (2, 65), (25, 45),
              (5, 55), (60, 30), (3, 70), (9, 50), (40, 40), (2, 60), (6, 35)]
    c.link(50)
    c.rows(0, 39, fails)
    row = 40
    for length, percent in pulses:
        c.rec_reset_pulse(length)
        c.link(percent)
        c.rows(row, row + 11, fails)
        row += 12
    c.rows(row, last, fails)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_dr6(folder):
    """Second review case 3 clusters, the DR-6 pattern and a DR-8 burst."""
    c = Case("dr6", seed=26, light=True, min_burst=200)
    c.map_number(0x70)
    cluster = {512 + 100 + i: [3, 10] for i in range(5)}
    cluster.update({1024 + 200 + i: [40, 50] for i in range(12)})
    c.rows(0, 63, cluster)
    c.flush()
    c.wait_gap()

    c.gap(2)
    fails = {}
    for k in range(PARTITIONS):
        fails[512 * k + 7] = [28, 29, 30, 40, 50]
        fails[512 * k + 300] = [28, 29, 30, 34, 40]
        fails[512 * k + 301] = [4, 8, 12]
        fails[512 * k + 302] = [30, 31, 35, 40, 45]
    c.rows(0, 63, fails)
    c.flush()
    c.wait_gap()

    c.gap(0)
    c.link(0)
    c.rows(0, 31, {column: [5] for column in range(0, ALL_COLUMNS) if column % COLUMNS_PER_PARTITION % 9 == 0})
    c.flush()
    c.idle(2000)
    c.link(100)
    c.wait_gap(1000)
    return c.finish(folder)


def case_dr11(folder):
    """Out-of-sequence beats while every partition has records queued, and merged errors."""
    c = Case("dr11", seed=27)
    c.map_number(0x80)
    c.rows(0, 70, {column: [40] for column in range(ALL_COLUMNS)}, last_beat=4)
    c.s.beat(70, 4)
    c.rows(70, 70, {}, first_beat=5, last_beat=9)
    c.s.packet(9)
    c.map_number(0x99)
    c.rows(70, 80, {}, first_beat=10)
    c.s.beat(200, 0)
    c.rows(81, 95, {})
    c.flush()

    # an early start that the stalled FIFO makes into merged error records
    c.link(0)
    c.idle(200)
    c.rows(1000, 1000, {})
    c.idle(300)
    c.rows(1001, 1003, {})
    c.link(100)
    c.wait_gap()
    return c.finish(folder)


def case_review(folder):
    """Second review: case 1 (every column fails for 208 rows) and case 5 (losses in two stalled
    maps, and a stall that ends while the next map's first band is in the engine)."""
    c = Case("review", seed=28, rotation=500)
    c.map_number(0x90)
    c.s.beats(208 * 16, 0, 0, ALL_ONES)
    c.flush()
    c.idle(1200)

    c.link(0)
    c.rows(0, 63, {column: [10] for column in range(ALL_COLUMNS)})
    c.flush()
    c.wait_gap()
    c.rows(0, 63, {column: [20] for column in range(ALL_COLUMNS)})
    c.flush()
    c.idle(1500)
    c.link(100)
    c.wait_gap(2000)

    # Every partition's overflow record waits with its last band in the stalled map (band 3,
    # empty) when the next map's band 0 enters the engine. The link comes back 160 cycles after
    # that band's last beat, about column 115, so the records go out in mid-band and must still
    # end at band 3 of the old map. Band 0 then makes new records, which end in the new map.
    c.link(0)
    c.rows(0, 95, {column: [10] for column in range(ALL_COLUMNS)})
    c.flush()
    c.wait_gap()
    c.rows(0, 31, {column: [4] for column in range(0, ALL_COLUMNS, 64)})
    c.rows(32, 41)
    c.link(100)
    c.rows(42, 47)
    c.flush()
    c.wait_gap()
    error_mask_cases(c)
    return c.finish(folder)


def error_mask_cases(c):
    """Release 1.3: each code masked alone and unmasked alone, masked errors that move the ingress
    as unmasked ones do, the mask cleared by a main reset, and a waiting record through mask
    changes."""
    masks = [0x00] + [1 << k for k in range(5)] + [0x1F ^ (1 << k) for k in range(5)] + [0x1F]

    # codes 1, 4 and 5 in a map, a row between masks
    c.map_number(0xA0)
    c.gap(0)
    last = len(masks)
    fails = merge(c.sparse_fails(0, last, 120), {40: list(range(0, last + 1))})
    c.rows(0, 0, fails)
    for index, mask in enumerate(masks):
        c.error_mask(mask)
        c.sequence_error(index)
        c.start_in_map()
        c.unknown_select(5 + index % 11)
        c.rows(index + 1, index + 1, fails)
    c.flush()

    # codes 2 and 3 between maps
    for index, mask in enumerate(masks):
        c.error_mask(mask)
        c.outside_map(900 + index)
        c.early_start(900 + index)

    # Masked, a whole early row is dropped and the map starts at exactly MIN_GAP. Masked
    # sequence errors in mid-row leave the expected tag alone.
    c.rows(950, 950, {column: [950] for column in range(ALL_COLUMNS)})
    c.idle_until(c.flush_edge + MIN_GAP - 1)
    c.early_start(951)
    fails = merge(c.sparse_fails(960, 1000, 150), {41: list(range(960, 1001))})
    c.rows(960, 962, fails, last_beat=6)
    c.s.beat(962, 9, ALL_ONES)
    c.s.beat(962, 6, ALL_ONES)
    c.s.beat(963, 0, ALL_ONES)
    c.rows(962, 1000, fails, first_beat=7)
    c.start_in_map()
    c.flush()
    c.wait_gap()

    # A main reset in a masked map clears the mask. Mask packets in the two edges after the
    # release are ignored, so the next map's errors are reported.
    c.map_number(0xB0)
    c.error_mask(0x1F)
    fails = c.sparse_fails(0, 70, 100)
    c.rows(0, 50, fails)
    c.sequence_error(50)
    c.unknown_select(12)
    c.rows(51, 70, fails, last_beat=3)
    c.s.main_reset(0)
    c.idle(3)
    c.s.main_reset(1)
    c.error_mask(0x1F)
    c.error_mask(0x1F)
    fails = c.sparse_fails(300, 340, 100)
    c.rows(300, 310, fails)
    c.sequence_error(310)
    c.unknown_select(11)
    c.start_in_map()
    c.rows(311, 340, fails, last_beat=3)

    # a mask packet at the first edge after a reset is taken
    c.s.main_reset(0)
    c.idle(3)
    c.s.main_reset(1)
    c.idle(2)
    c.error_mask(0x0E)
    c.map_number(0xB8)
    fails = c.sparse_fails(400, 430, 100)
    c.rows(400, 410, fails)
    c.sequence_error(410)
    c.start_in_map()
    c.unknown_select(14)
    c.rows(411, 430, fails)
    c.flush()
    c.outside_map(500)
    c.early_start(500)
    c.error_mask(0x00)
    c.outside_map(501)
    c.wait_gap()

    # With the FIFO full the error record waits. Masked errors between unmasked ones add
    # nothing to its count, and a mask that takes in the record's own code leaves it as it is.
    # At the mask's edges the errors alternate with the packets in consecutive cycles. The
    # overflow records take the FIFO's last entry at the end of band 0's engine pass, about
    # row 67, so the errors come after row 79.
    c.map_number(0xC0)
    c.link(0)
    c.rows(0, 79, {column: [10] for column in range(ALL_COLUMNS)})
    for _ in range(3):
        c.sequence_error(80)
    c.error_mask(0x01)
    for _ in range(3):
        c.sequence_error(80)
    c.unknown_select(6)
    c.start_in_map()
    c.error_mask(0x19)
    c.sequence_error(80)
    c.start_in_map()
    c.unknown_select(13)
    c.error_mask(0x00)
    c.sequence_error(80)
    c.error_mask(0x01)
    c.sequence_error(80)
    c.error_mask(0x00)
    c.sequence_error(80)
    c.rows(80, 95, {column: [90] for column in range(0, ALL_COLUMNS, 32)})
    c.flush()
    c.error_mask(0x06)
    c.outside_map(500)
    c.early_start(500)
    c.error_mask(0x02)
    c.outside_map(501)
    c.early_start(501)
    c.error_mask(0x1F)
    c.outside_map(502)
    c.idle(600)
    c.link(100)
    c.wait_gap()


def case_high_band_loss(folder):
    """Partition 3 loses records in bands whose number has bit 8 set: a cluster in band 256 that
    overflows its queue with the link ready, then bands 300 to 303 under stop with the link
    stalled. Every overflow record of partition 3 then ends at such a band."""
    c = Case("high_band_loss", seed=29)

    # 24 adjacent columns closing three runs each, far beyond the six that pass without loss
    c.map_number(0xD0)
    c.gap(0)
    cluster = {3 * COLUMNS_PER_PARTITION + 100 + i: [8195, 8204, 8217] for i in range(24)}
    c.rows(8192, 8255, cluster)
    c.flush()
    c.wait_gap()

    # Every column fails once in band 300, which fills the stalled FIFO, and bands 301 and 302
    # and the empty band 303 pass the engine under stop.
    c.map_number(0xD1)
    c.link(0)
    c.rows(9600, 9631, {column: [9610] for column in range(ALL_COLUMNS)})
    c.rows(9632, 9695, {column: [9650] for column in range(3 * COLUMNS_PER_PARTITION, ALL_COLUMNS, 4)})
    c.flush()
    c.idle(1500)
    c.link(100)
    c.wait_gap(1000)
    return c.finish(folder)


def case_fifo_last_entry(folder):
    """Overflow records take the stalled FIFO's last entry and no more. In each map every partition
    closes a run in every column from column start on, so run records fill the empty FIFO one a
    cycle to 255 at about the time that the band's overflow records are made. The start steps by 2
    from 240 to 270, and in the maps that start at 252 to 258 the overflow records meet the last run
    grants. A reset of rec_clk alone with the link still stalled then makes the read side fetch the
    oldest record again from the FIFO entry that a 257th record would overwrite."""
    c = Case("fifo_last_entry", seed=30)
    c.gap(0)
    for index, start in enumerate(range(240, 271, 2)):
        c.map_number(0xE0 + index)
        c.link(0)
        fails = {column: [10] for column in range(ALL_COLUMNS) if column % COLUMNS_PER_PARTITION >= start}
        c.rows(0, 31, fails)
        c.flush()

        # rec_rst_n held in even maps, pulsed in test mode in odd ones
        c.idle(800)
        if index % 2:
            c.s.test_mode_rec_reset()
        else:
            c.rec_reset_pulse(30)
        c.idle(20)
        c.link(100)
        c.wait_gap(400)
    return c.finish(folder)


CASES = {
    "workload": case_workload,
    "random_1": lambda folder: random_case(folder, "random_1", 1, density=0.002, dense_columns=4,
                                           link_low=[100, 80, 60], errors=False, any_group_map=False),
    "random_2": lambda folder: random_case(folder, "random_2", 2, density=0.006, dense_columns=40,
                                           link_low=[20, 40, 60], errors=False, any_group_map=False),
    "random_3": lambda folder: random_case(folder, "random_3", 3, density=0.003, dense_columns=10,
                                           link_low=[30, 70, 100], errors=True, any_group_map=True),
    "dr1": case_dr1,
    "dr2": case_dr2,
    "dr3": case_dr3,
    "dr4": case_dr4,
    "dr5": case_dr5,
    "record_reset_partial_link": case_record_reset_partial_link,
    "dr6": case_dr6,
    "dr11": case_dr11,
    "review": case_review,
    "high_band_loss": case_high_band_loss,
    "fifo_last_entry": case_fifo_last_entry,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        model = CASES[name](args.out)
        counts = [len(r) for r in model.records]
        print("%-9s cycles %6d  records %s  errors %d  maps %d" % (
            name, model.edge, counts, len(model.errors), len(model.maps)))


if __name__ == "__main__":
    main()
