#!/usr/bin/env python3
"""Writes the partition bench's stimulus and expected files, tests/cases/part_NAME.stim and .exp."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rle_model import (  # noqa: E402
    COLUMNS_PER_PARTITION, KIND_DENSE, LOST_COUNT_MAX, MIN_GAP, QUEUE_DEPTH, ROWS_PER_BAND,
    Band, RunEngine, band_of)

COMMAND = "python3 model/gen_part_cases.py"
ROW_MAX = 0xFFFFE
BAND_TIME = 512
MAX_RECORDS = 32768
MAX_BANDS = 1024

# A band's read-out starts at most one band time after its last write, and the engine hands its
# columns to the queue within a few tens of cycles of reading them. Stop held high from a band's
# last write over STOP_CERTAIN cycles therefore always makes it an overflow band, and stop high
# anywhere within STOP_REACH cycles of it may.
STOP_CERTAIN = 1300
STOP_REACH = 1900

# Every case ends this long after its last flush, so that the last band has reached the queue
# before the bench drains it.
DRAIN = MIN_GAP + 200


# Stimulus at the partition's ports

class PartStimulus:
    """A cycle-exact stimulus of one partition. Items, one line each:

    Z n                         n cycles without a beat or flush
    B row beat data gap map first
                                one cycle with a beat (feed_first as given)
    S n row beat data gap map   n cycles of consecutive beats from (row, beat), same data
    F gap map                   one cycle with feed_flush
    R v                         rst_n: 0 falls just after the next sampling edge, so the next
                                cycle is sampled in reset; 1 rises likewise, so the next
                                cycle is the first sampled out of reset
    T v                         stop from the next cycle on
    G run overflow order        grant rates in percent from the next cycle on; order 0 grants
                                a waiting overflow record before any run or dense record, as
                                the top's arbiter does, and order 1 mixes them at random

    Numbers are decimal, except row, data, gap and map, which are hexadecimal.
    """

    def __init__(self):
        self.items = []
        self.edge = 0

    def idle(self, n):
        if n <= 0:
            return
        if self.items and self.items[-1][0] == "Z":
            self.items[-1] = ("Z", self.items[-1][1] + n)
        else:
            self.items.append(("Z", n))
        self.edge += n

    def beat(self, row, beat, data, gap, map_number, first=0):
        self.items.append(("B", row, beat, data, gap, map_number, first))
        self.edge += 1

    def beats(self, n, row, beat, data, gap, map_number):
        if n > 0:
            self.items.append(("S", n, row, beat, data, gap, map_number))
            self.edge += n

    def flush(self, gap, map_number):
        self.items.append(("F", gap, map_number))
        self.edge += 1

    def reset(self, level):
        self.items.append(("R", level))

    def stop(self, level):
        self.items.append(("T", level))

    def grants(self, run, overflow=100, order=0):
        self.items.append(("G", run, overflow, order))

    def lines(self):
        out = []
        for item in self.items:
            kind = item[0]
            if kind == "Z":
                out.append("Z %d" % item[1])
            elif kind == "B":
                out.append("B %05x %x %08x %x %02x %d" % item[1:])
            elif kind == "S":
                out.append("S %d %05x %x %08x %x %02x" % item[1:])
            elif kind == "F":
                out.append("F %x %02x" % item[1:])
            elif kind == "G":
                out.append("G %d %d %d" % item[1:])
            else:
                out.append("%s %d" % item)
        out.append("E")
        return out


# Partition model

class PartModel:
    """Bands as the partition builds them from its feed, and the engine's records in order,
    as if none were dropped. The band's timing only serves to say where stop must or may
    make it an overflow band."""

    def __init__(self, runs_per_band=3):
        self.engine = RunEngine(0, runs_per_band)
        self.records = []
        self.bands = []
        self.maps = []
        self.edge = 0
        self.in_reset = True
        self.map_open = False
        self.open_band = None
        self.last_complete_band = None
        self.map_index = -1
        self.readout_free = 0
        self.stop = 0
        self.stop_changes = [(0, 0)]
        self.resets = []
        self.beats_accepted = 0

    def _new_band(self, number, gap, map_number, first):
        self.open_band = Band(number=number, gap=gap, map_number=map_number,
                              map_index=self.map_index, first=first)

    def _close_band(self, band):
        band.end_edge = self.edge
        band.readout = max(self.edge + 1, self.readout_free)
        self.readout_free = band.readout + BAND_TIME
        self.bands.append(band)
        self.records.extend(self.engine.process(band))

    def beat(self, row, beat, data, gap, map_number, first):
        self.edge += 1
        if self.in_reset:
            return
        assert 0 <= row <= ROW_MAX
        if first:
            assert beat == 0
            self.map_index += 1
            self.maps.append(map_number)
            self.map_open = True
            self.last_complete_band = None
            self._new_band(band_of(row), gap, map_number, True)
        assert self.map_open, "beat outside a map at edge %d" % self.edge
        if self.open_band is None or self.open_band.number != band_of(row):
            self._new_band(band_of(row), gap, map_number, False)
        band = self.open_band
        band.beats += 1
        self.beats_accepted += 1
        r = row % ROWS_PER_BAND
        while data:
            low = data & -data
            bit = low.bit_length() - 1
            data ^= low
            column = 32 * beat + bit
            band.fails[column] = band.fails.get(column, 0) | (1 << r)
        if beat == 15:
            band.valid_mask |= 1 << r
            if r == ROWS_PER_BAND - 1:
                self._close_band(band)
                self.last_complete_band = band.number
                self.open_band = None

    def flush(self, gap, map_number):
        self.edge += 1
        if self.in_reset or not self.map_open:
            return
        if self.open_band is not None and self.open_band.beats > 0:
            band = self.open_band
        else:
            band = Band(number=(self.last_complete_band + 1) & 0x7FFF, gap=gap,
                        map_number=map_number, map_index=self.map_index, first=False)
        band.last = True
        self._close_band(band)
        self.open_band = None
        self.map_open = False

    def idle(self, n):
        self.edge += n

    def reset(self, level):
        if level == 0 and not self.in_reset:
            self.resets.append(self.edge + 1)
            self.map_open = False
            self.open_band = None
            self.readout_free = 0
        self.in_reset = level == 0

    def set_stop(self, level):
        if level != self.stop:
            self.stop = level
            self.stop_changes.append((self.edge + 1, level))

    def run(self, stimulus):
        for item in stimulus.items:
            kind = item[0]
            if kind == "Z":
                self.idle(item[1])
            elif kind == "B":
                self.beat(*item[1:])
            elif kind == "S":
                n, row, beat, data, gap, map_number = item[1:]
                for _ in range(n):
                    self.beat(row, beat, data, gap, map_number, 0)
                    beat += 1
                    if beat == 16:
                        beat = 0
                        row += 1
            elif kind == "F":
                self.flush(*item[1:])
            elif kind == "R":
                self.reset(item[1])
            elif kind == "T":
                self.set_stop(item[1])
        return self

    def _stop_high(self, first, last):
        """Whether stop is high in every cycle, and in any cycle, of first..last."""
        every = True
        anywhere = False
        for k, (edge, level) in enumerate(self.stop_changes):
            end = self.stop_changes[k + 1][0] - 1 if k + 1 < len(self.stop_changes) else 1 << 40
            if end < first or edge > last:
                continue
            if level:
                anywhere = True
            else:
                every = False
        return every, anywhere

    def stop_flag(self, band):
        """2 when stop surely made the band an overflow band, 1 when it may have, else 0."""
        every, _ = self._stop_high(band.end_edge, band.readout + STOP_CERTAIN)
        _, anywhere = self._stop_high(band.end_edge, band.readout + STOP_REACH)
        cut = any(band.end_edge <= edge <= band.readout + STOP_CERTAIN for edge in self.resets)
        if every and not cut:
            return 2
        return 1 if anywhere else 0


# Cases

class PartCase:
    def __init__(self, name, seed=1, light=False, figure=False):
        self.name = name
        self.rng = random.Random(seed)
        self.light = light
        self.figure = figure
        self.s = PartStimulus()
        self.gap = 0
        self.map_number = 0
        self.flush_edge = None
        self.first = False

        # rst_n falls once after power-up, so that every flop sees a reset edge
        self.s.idle(4)
        self.s.reset(1)
        self.s.idle(4)
        self.s.reset(0)
        self.s.idle(6)
        self.s.reset(1)
        self.s.idle(4)

    @property
    def edge(self):
        return self.s.edge

    def idle(self, n):
        self.s.idle(n)

    def idle_until(self, edge):
        """The next cycle is sampled at this edge."""
        assert edge > self.edge, (self.name, edge, self.edge)
        self.s.idle(edge - self.edge - 1)

    def set_gap(self, g):
        self.gap = g

    def start_map(self, number):
        self.map_number = number & 0xFF
        self.first = True

    def flush(self):
        self.s.flush(self.gap, self.map_number)
        self.flush_edge = self.edge

    def stray_flush(self, gap, number):
        """A flush that reaches the partition with no map open."""
        self.gap = gap
        self.map_number = number
        self.flush()

    def wait_gap(self, extra=0):
        if self.flush_edge + MIN_GAP + extra > self.edge:
            self.idle_until(self.flush_edge + MIN_GAP + extra)

    def rows(self, first_row, last_row, fails=None, first_beat=0, last_beat=15):
        """Rows first_row..last_row, one beat a cycle; fails maps a column to its failing rows."""
        by_beat = {}
        for column, rows in (fails or {}).items():
            beat, bit = divmod(column, 32)
            for row in rows:
                if first_row <= row <= last_row:
                    by_beat[(row, beat)] = by_beat.get((row, beat), 0) | (1 << bit)
        row, beat = first_row, first_beat
        zeros = 0
        zero_start = None
        while (row, beat) <= (last_row, last_beat):
            data = by_beat.get((row, beat), 0)
            if data or self.first:
                if zeros:
                    self.s.beats(zeros, *zero_start, 0, self.gap, self.map_number)
                    zeros = 0
                self.s.beat(row, beat, data, self.gap, self.map_number, 1 if self.first else 0)
                self.first = False
            else:
                if zeros == 0:
                    zero_start = (row, beat)
                zeros += 1
            beat += 1
            if beat == 16:
                beat = 0
                row += 1
        if zeros:
            self.s.beats(zeros, *zero_start, 0, self.gap, self.map_number)

    def random_fails(self, first, last, density):
        fails = {}
        for row in range(first, last + 1):
            for column in range(COLUMNS_PER_PARTITION):
                if self.rng.random() < density:
                    fails.setdefault(column, []).append(row)
        return fails

    def sparse_fails(self, first, last, count):
        fails = {}
        for _ in range(count):
            column = self.rng.randrange(COLUMNS_PER_PARTITION)
            fails.setdefault(column, []).append(self.rng.randint(first, last))
        return fails

    def finish(self, folder):
        self.s.stop(0)
        self.s.grants(100, 100, 0)
        self.s.idle(DRAIN)
        model = PartModel().run(self.s)
        write_case(folder, self.name, self, model)
        return model


def merge(*fail_sets):
    out = {}
    for fails in fail_sets:
        for column, rows in fails.items():
            out.setdefault(column, []).extend(rows)
    return out


def partition_word(record):
    """The 62 bits on record_data: the link's word without its partition field."""
    word = record.word()
    return ((word >> 62) << 60) | (word & ((1 << 60) - 1))


def write_case(folder, name, case, model):
    """Expected file lines, after the header line:

    T light figure                light: every record arrives and no overflow record comes;
                                  figure: print fail_bits_per_cycle
    M index number                one line per map, in the order the maps started
    R word index start_band lost_band
                                  one line per run or dense record, in the partition's order
    C index band beats stop       each band in the order it was processed, its accepted beats,
                                  and 2 if stop surely made it an overflow band, 1 if it may
                                  have, else 0
    X                             end
    """
    assert len(model.maps) == len(set(model.maps)), (name, "map numbers repeat", model.maps)
    assert len(model.records) <= MAX_RECORDS, (name, len(model.records))
    assert len(model.bands) <= MAX_BANDS, (name, len(model.bands))
    keys = [(b.map_index, b.number) for b in model.bands]
    assert len(keys) == len(set(keys)), (name, "bands repeat")

    header = "# made by: %s --out %s (case %s)" % (COMMAND, folder, name)
    with open(os.path.join(folder, name + ".stim"), "w") as f:
        f.write(header + "\n")
        f.write("\n".join(case.s.lines()) + "\n")

    lines = [header, "T %d %d" % (1 if case.light else 0, 1 if case.figure else 0)]
    for index, number in enumerate(model.maps):
        lines.append("M %d %d" % (index, number))
    for r in model.records:
        lines.append("R %016x %d %d %d" % (partition_word(r), r.map_index, r.start_band, r.lost_band))
    for b in model.bands:
        lines.append("C %d %d %d %d" % (b.map_index, b.number, b.beats, model.stop_flag(b)))
    lines.append("X")
    with open(os.path.join(folder, name + ".exp"), "w") as f:
        f.write("\n".join(lines) + "\n")


def case_workload(folder):
    """One beat every cycle for 16 bands with sparse fails, every grant given at once."""
    c = PartCase("part_workload", seed=11, light=True, figure=True)
    c.start_map(0x20)
    c.set_gap(1)
    last = 16 * ROWS_PER_BAND - 1
    fails = merge(c.random_fails(0, last, 0.0015),
                  {column: list(range(start, start + length))
                   for column, start, length in [(3, 20, 40), (300, 100, 90), (450, 250, 33),
                                                 (511, 400, 111)]})
    c.rows(0, last, fails)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def random_case(folder, name, seed, density, dense_columns, resets):
    """Random maps with gap merging, dense columns, gap changes, grant rates and stop."""
    c = PartCase(name, seed=seed)
    rng = c.rng
    number = rng.randrange(0x00, 0x100)
    for index in range(4):
        c.start_map(number + index)
        c.set_gap(rng.choice([0, 1, 2, 3, 7, 15]))
        c.s.grants(rng.choice([100, 70, 40, 10]), rng.choice([100, 50, 5]), rng.randrange(2))
        first = rng.choice([rng.randrange(0, 4000), rng.randrange(ROW_MAX - 200, ROW_MAX - 100)])
        bands = rng.randint(1, 3)
        last = max(first + 3, (first | 31) + 32 * (bands - 1) - rng.choice([0, 0, 7, 20]))
        fails = c.random_fails(first, last, density)
        for _ in range(dense_columns):
            column = rng.randrange(COLUMNS_PER_PARTITION)
            fails.setdefault(column, []).extend(range(first, last + 1, rng.choice([2, 3, 5])))
        for _ in range(6):
            column = rng.randrange(COLUMNS_PER_PARTITION)
            start = rng.randint(first, last)
            fails.setdefault(column, []).extend(range(start, min(last, start + rng.randint(1, 70)) + 1))

        row = first
        cut = False
        while row <= last:
            chunk = min(last, row + rng.randint(3, 25))
            c.rows(row, chunk, fails)
            if rng.random() < 0.4:
                c.set_gap(rng.choice([0, 1, 2, 4, 15]))
            if rng.random() < 0.3:
                c.idle(rng.randint(1, 40))
            if rng.random() < 0.25:
                c.s.stop(1)
                c.idle(rng.randint(1, 60))
                c.s.stop(0)
            if rng.random() < 0.2:
                c.s.grants(rng.choice([100, 50, 20, 0]), rng.choice([100, 50, 0]), rng.randrange(2))
            if resets and rng.random() < 0.12:
                # reset in mid-map; the next map starts in the first cycle out of reset
                c.s.reset(0)
                c.idle(rng.randint(1, 30))
                c.s.reset(1)
                cut = True
                break
            row = chunk + 1
        if cut:
            continue
        c.flush()
        c.s.grants(100, 100, rng.randrange(2))
        c.wait_gap(rng.choice([0, 0, 3, 200]))
    return c.finish(folder)


def case_gaps(folder):
    """Gap merges at every gap and distance, gap changes at band edges, and the runs-per-band
    limit with and without a carried run."""
    c = PartCase("part_gaps", seed=24, light=True)
    c.start_map(0x50)
    c.set_gap(2)
    c.rows(0, 50, {33: [36, 38, 40], 100: [4, 6, 8], 101: [4, 8]})
    c.flush()
    c.set_gap(0)
    c.wait_gap()

    # band 1 keeps gap 0, band 2 takes 5 on its first beat, band 3 keeps 5 although the gap
    # changes right after its first beat
    c.start_map(0x51)
    fails = {200: [40, 42], 201: [66, 72], 202: [100, 104], 203: [120, 127], 400: [10, 11, 13]}
    c.rows(0, 45, fails)
    c.set_gap(3)
    c.rows(46, 63, fails)
    c.set_gap(5)
    c.rows(64, 95, fails)
    c.rows(96, 96, fails, last_beat=0)
    c.set_gap(0)
    c.rows(96, 127, fails, first_beat=1)
    c.flush()
    c.wait_gap()

    # flush 600 cycles after a complete band, with another gap at the flush
    c.start_map(0x52)
    c.set_gap(0)
    c.rows(0, 31, {500: [30, 31], 501: [31], 20: [5, 6, 29]})
    c.idle(300)
    c.set_gap(15)
    c.idle(300)
    c.flush()
    c.wait_gap()

    # carried runs that reach a band's first row from 1 to 16 rows back, at gap 15 then lower
    c.start_map(0x53)
    fails = {}
    for pair, low_gap in enumerate([1, 7, 0]):
        boundary = 32 * (2 * pair + 1)
        for k in range(16):
            column = 160 * pair + 10 * k
            fails[column] = [boundary - 1 - k, boundary, boundary + 1 + low_gap]
            fails[column + 1] = [boundary - 1 - k, boundary + 2 + low_gap]
    for pair, low_gap in enumerate([1, 7, 0]):
        c.set_gap(15)
        c.rows(64 * pair, 64 * pair + 31, fails)
        c.set_gap(low_gap)
        c.rows(64 * pair + 32, 64 * pair + 63, fails)

    # every gap against every distance
    for g in range(16):
        base = 192 + 32 * g
        fails = {}
        for d in range(1, 18):
            fails[8 * d + 1] = [base + 2, base + 2 + d]
        for d in range(1, 17):
            fails[200 + 8 * d] = [base + 32 - d]
        c.set_gap(g)
        c.rows(base, base + 31, fails)
    c.flush()
    c.wait_gap()

    # columns closing 1 to 6 runs in a band, alone and behind a carried run (DR-6 pattern),
    # and a dense column with no carried run
    c.start_map(0x54)
    c.set_gap(2)
    fails = {}
    for n in range(1, 7):
        fails[40 + n] = [36 + 4 * k for k in range(n)]
        fails[80 + n] = [30, 31] + [35 + 5 * k for k in range(n - 1)]
        fails[120 + n] = [10 + 3 * k for k in range(n)] if n > 3 else [10]
    fails[7] = [28, 29, 30, 40, 50]
    fails[300] = [28, 29, 30, 34, 40]
    fails[301] = [4, 8, 12]
    fails[302] = [30, 31, 35, 40, 45]
    fails[511] = list(range(32, 64, 2))
    c.rows(0, 95, fails)
    c.flush()
    c.wait_gap()

    # a map of one row at offset 31, and a map high in the row range whose last row is cut
    c.start_map(0xFF)
    c.set_gap(1)
    c.rows(0x31F, 0x31F, {0: [0x31F], 511: [0x31F], 256: [0x31F]})
    c.flush()
    c.wait_gap()
    c.start_map(0x00)
    c.set_gap(4)
    high = ROW_MAX - 40
    c.rows(high, ROW_MAX - 1, {5: [high, high + 3, ROW_MAX - 2], 6: [ROW_MAX - 1], 480: [ROW_MAX - 9]})
    c.rows(ROW_MAX, ROW_MAX, {6: [ROW_MAX], 7: [ROW_MAX]}, last_beat=3)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_overflow(folder):
    """Grants withheld until the queue drops records: clusters, a lost count that saturates,
    and one overflow record across several stalled maps."""
    c = PartCase("part_overflow", seed=31)

    # clusters of columns closing two and three runs, grants at a fifth of the cycles
    c.start_map(0x60)
    c.s.grants(20, 100, 0)
    cluster = {100 + i: [3, 10] for i in range(14)}
    cluster.update({200 + i: [40, 50, 55] for i in range(9)})
    cluster.update({300 + i: list(range(66, 96, 2)) for i in range(20)})
    c.rows(0, 95, cluster)
    c.flush()
    c.s.grants(100, 100, 0)
    c.wait_gap()

    # no grant at all for 12 bands that each close three runs in every column: more than
    # 16,383 records are lost in one overflow record
    c.start_map(0x61)
    c.set_gap(0)
    c.s.grants(0, 0, 0)
    fails = {column: [row for band in range(12) for row in (32 * band + 3, 32 * band + 9, 32 * band + 20)]
             for column in range(COLUMNS_PER_PARTITION)}
    c.rows(0, 12 * 32 - 1, fails)
    c.flush()
    c.idle(800)
    c.s.grants(100, 100, 0)
    c.wait_gap()

    # a stall over three maps, which one overflow record takes from the first map's band 1 to
    # the third map's last band
    c.s.grants(0, 0, 0)
    for index, number in enumerate([0x62, 0x63, 0x64]):
        c.start_map(number)
        c.set_gap(3)
        fails = {column: [40, 41, 42] + [140 + 2 * k for k in range(3)] for column in range(0, 512, 3)}
        fails.update({column: [32 * index + 5, 32 * index + 15] for column in range(1, 512, 3)})
        c.rows(0, 159, fails)
        c.flush()
        c.wait_gap()

    # The waiting record is granted while the next map's first band passes the queue, about
    # column 115, and must still end at the stalled map's last band. Run grants go on under the
    # waiting record, so the new band loses nothing.
    c.start_map(0x66)
    c.s.grants(100, 0, 1)
    c.rows(0, 31, c.sparse_fails(0, 31, 30))
    c.rows(32, 41)
    c.s.grants(100, 100, 0)
    c.rows(42, 47)
    c.flush()
    c.wait_gap()

    # A waiting record made by drops in band 2 goes back to band 1 when a run that started
    # there is dropped in band 4.
    c.start_map(0x67)
    c.set_gap(15)
    c.s.grants(0, 0, 0)
    fails = {column: [70] for column in range(20)}
    fails[500] = list(range(40, 131, 15))
    c.rows(0, 159, fails)
    c.flush()
    c.idle(600)
    c.s.grants(100, 100, 0)
    c.wait_gap()

    # Drops high in the row range make a record whose first band has every upper bit set. The
    # next map's drops start at a lower band, which must not lower it, because the record's
    # first map is another one (its number differs in bit 3 alone).
    c.s.grants(0, 0, 0)
    c.start_map(0x70)
    c.set_gap(1)
    high = 0xFFF00
    c.rows(high, high + 63, {column: [high + 8] for column in range(0, 400, 10)})
    c.flush()
    c.wait_gap()
    c.start_map(0x78)
    c.rows(32, 95, {column: [40] for column in range(5, 405, 10)})
    c.flush()
    c.idle(600)
    c.s.grants(100, 100, 0)
    c.wait_gap()

    # overflow grants that come while new bands keep updating the record
    c.start_map(0x65)
    c.set_gap(0)
    c.s.grants(3, 50, 1)
    fails = {column: [row for band in range(6) for row in (32 * band + 2, 32 * band + 6)]
             for column in range(0, 512, 2)}
    c.rows(0, 6 * 32 - 1, fails)
    c.flush()
    c.s.grants(100, 100, 0)
    c.wait_gap()
    return c.finish(folder)


def case_stop(folder):
    """Stop held through whole bands and raised in mid-band, with and without drops, and
    overflow records granted under stop."""
    c = PartCase("part_stop", seed=32)

    # stop through two complete bands and the empty last band: no record is lost, and the
    # bands come back in a record whose count is 0
    c.start_map(0x70)
    c.set_gap(1)
    c.s.stop(1)
    c.rows(0, 63, c.sparse_fails(0, 63, 10))
    c.flush()
    c.idle(2 * STOP_CERTAIN)
    c.s.stop(0)
    c.wait_gap()

    # stop raised for a few hundred cycles in mid-band, twice
    c.start_map(0x71)
    c.rows(0, 40, c.sparse_fails(0, 40, 80))
    c.s.stop(1)
    c.rows(41, 60, c.sparse_fails(41, 60, 80))
    c.s.stop(0)
    c.rows(61, 100, c.sparse_fails(61, 100, 80))
    c.s.stop(1)
    c.idle(150)
    c.s.stop(0)
    c.rows(101, 127, c.sparse_fails(101, 127, 80))
    c.flush()
    c.wait_gap()

    # a heavy band under stop: the queue fills, its drops and the stop bands share records,
    # and the overflow record is granted while stop stays high
    c.start_map(0x72)
    c.set_gap(0)
    c.s.stop(1)
    c.s.grants(100, 60, 0)
    c.rows(0, 95, {column: [4, 12, 20] for column in range(0, 512, 4)})
    c.flush()
    c.idle(1500)
    c.s.stop(0)
    c.wait_gap()

    # stop toggling every few cycles through a band with many records
    c.start_map(0x73)
    fails = {column: [10 + column % 7, 20] for column in range(512)}
    last = None
    for row in range(0, 32):
        c.rows(row, row, fails)
        level = c.rng.randrange(2)
        if level != last:
            c.s.stop(level)
            last = level
    c.s.stop(0)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_reset(folder):
    """rst_n alone in mid-traffic, an access in the first cycle after each release, and
    flushes that reach the partition with no map open."""
    c = PartCase("part_reset", seed=33)

    # a map with records queued and an overflow record waiting when rst_n falls in mid-row;
    # beats and a flush during reset go nowhere
    c.start_map(0x80)
    c.set_gap(1)
    c.s.grants(5, 0, 0)
    c.rows(0, 95, merge(c.sparse_fails(0, 95, 200), {column: [40, 44, 48] for column in range(0, 512, 3)}))
    c.rows(96, 110, {column: [100, 105] for column in range(0, 512, 5)})
    c.rows(111, 111, {9: [111]}, last_beat=6)
    c.s.reset(0)
    c.rows(111, 112, {9: [111, 112], 10: [112]}, first_beat=7)
    c.flush()
    c.idle(5)
    c.s.reset(1)

    # the first cycle out of reset carries a new map's first beat
    c.s.grants(100, 100, 0)
    c.start_map(0x81)
    c.set_gap(0)
    c.rows(200, 263, merge(c.sparse_fails(200, 263, 60), {9: [200, 201], 10: [200]}))
    c.flush()
    c.wait_gap()

    # reset for one cycle while a band is read out and records leave
    c.start_map(0x82)
    c.s.grants(50, 100, 1)
    c.rows(0, 31, {column: [5, 6] for column in range(512)})
    c.rows(32, 40, c.sparse_fails(32, 40, 20))
    c.idle(1)
    c.s.reset(0)
    c.idle(1)
    c.s.reset(1)
    c.s.grants(100, 100, 0)
    c.start_map(0x83)
    c.rows(40, 100, merge(c.sparse_fails(40, 100, 60), {column: [40] for column in range(0, 512, 16)}))
    c.flush()
    c.wait_gap()

    # reset in the cycle after a flush, while the empty last band waits; then a stray flush
    # in the first cycle out of reset
    c.start_map(0x84)
    c.rows(0, 63, c.sparse_fails(0, 63, 80))
    c.flush()
    c.s.reset(0)
    c.idle(2)
    c.s.reset(1)
    c.stray_flush(3, 0xE0)
    c.idle(20)

    # resets at two points of a band's read-out while every other column carries an open run,
    # each followed by a map in the first cycle after the release
    for number, delay in [(0x87, 250), (0x89, 37)]:
        c.start_map(number)
        c.set_gap(3)
        c.rows(0, 63, {column: [29, 30, 31, 33] for column in range(0, 512, 2)})
        c.idle(delay)
        c.s.reset(0)
        c.idle(2)
        c.s.reset(1)
        c.start_map(number + 1)
        c.set_gap(0)
        c.rows(0, 63, merge(c.sparse_fails(0, 63, 40), {column: [0, 1] for column in range(1, 512, 64)}))
        c.flush()
        c.wait_gap()

    # Flushes with no map open are ignored. Each comes under stop with a map number that never
    # runs, so that an empty band made from one would be reported and caught.
    c.start_map(0x85)
    c.set_gap(2)
    c.rows(0, 40, c.sparse_fails(0, 40, 50))
    c.flush()
    c.s.stop(1)
    c.stray_flush(7, 0xE1)
    c.idle(300)
    c.stray_flush(1, 0xE2)
    c.idle(STOP_REACH)
    c.s.stop(0)
    c.wait_gap()

    # a last map after the stray flushes, whose records must all arrive
    c.start_map(0x86)
    c.rows(32, 127, c.sparse_fails(32, 127, 100))
    c.flush()
    c.wait_gap()
    return c.finish(folder)


def case_patterns(folder):
    """Random fail patterns of one to six runs in a third of the columns, at every gap, so that
    runs start and end at every row offset."""
    c = PartCase("part_patterns", seed=35, light=True)
    rng = c.rng
    c.start_map(0x90)
    for band in range(16):
        base = 32 * band
        c.set_gap(rng.choice([0, 0, 1, 2, 3, 5, 15]))
        fails = {}
        for column in range(band % 3, COLUMNS_PER_PARTITION, 3):
            runs = rng.choice([0, 1, 1, 2, 2, 3, 3, 4, 6])
            rows = set()
            for _ in range(runs):
                start = rng.randrange(32)
                rows.update(range(start, min(32, start + rng.randint(1, 4))))
            fails[column] = [base + r for r in sorted(rows)]
        c.rows(base, base + 31, fails)
    c.flush()
    c.wait_gap()
    return c.finish(folder)


# Cases for gated record and bank accesses. A partition that reads and writes a column's record
# only when the column fails in the band or still needs its record, and that skips zero words in
# its banks, must give the same records as one that touches every column and word. Each section
# below sets up one situation in which a wrong access condition changes a record.

def reset_in_band(c):
    """rst_n falls while the engine is in the middle of a band with open runs and gap tails, so
    the record macros keep open records of two bands. The next map starts in the first cycle
    out of reset without a fail in those columns, and its second band fails at row 0 in some of
    them, which must not join the old records."""
    c.start_map(0xA0)
    c.set_gap(4)
    fails = {}
    for column in range(0, 512, 4):
        fails[column] = [29, 30, 31]
        fails[column + 1] = [27]
        fails[column + 2] = [10]
    for column in range(0, 512, 8):
        fails[column] += [32, 33, 61, 62, 63]
        fails[column + 1] += [32]
    c.rows(0, 63, fails)

    # the reset comes when band 1 is written back up to about column 210
    c.rows(64, 79, {column: [70] for column in range(3, 512, 16)})
    c.s.reset(0)
    c.idle(2)
    c.s.reset(1)

    c.start_map(0xA1)
    fails = {column: [5, 6] for column in range(3, 512, 4)}
    for column in range(0, 512, 16):
        for offset in (0, 1, 4, 5):
            fails[column + offset] = [32]
    for column in range(2, 512, 8):
        fails[column] = [61, 62, 63]
        fails[column + 4] = [59]
    c.rows(0, 63, fails)
    c.flush()
    c.wait_gap()


def map_start_after_open_runs(c):
    """The map before ended with runs open and gap tails pending in its last full band, which
    the empty last band closed. This map starts in mid-band without a fail in those columns,
    and its second band fails them at row 0, where an old record would still be near, and at
    row 6, where it would not."""
    c.start_map(0xA2)
    c.set_gap(4)
    c.rows(40, 63, {column: [45] for column in range(3, 512, 4)})
    fails = {}
    for column in range(2, 512, 16):
        fails[column] = [64]
        fails[column + 4] = [64]
        fails[column + 8] = [70]
    c.rows(64, 79, fails)
    c.flush()
    c.wait_gap()


def gap_change_between_maps(c):
    """The same columns at gap 15 after a map at gap 4, then at gap 0. A column fails d rows
    before the band edge, alone or with a fail 16 or 17 rows later, so whether its run is still
    open at the edge and joins the next fail depends on the gap alone."""
    fails = {}
    for d in range(16):
        fails[16 * d] = [31 - d]
        fails[16 * d + 1] = [31 - d, 47 - d]
        fails[16 * d + 2] = [31 - d, 48 - d]
    for number, gap in [(0xA3, 15), (0xA4, 0)]:
        c.start_map(number)
        c.set_gap(gap)
        c.rows(16, 48, fails)
        c.flush()
        c.wait_gap()


def row_31_endings(c):
    """Runs that end in row 31 and in rows 31 - gap to 30 at gap 3, each followed by a band
    without a fail in its column, a fail at row 0 or 1, or fails that end at that band's row 31
    again. Runs ending at row 27 close inside their band, and one run goes on from row 0 to the
    next band's row 31."""
    c.start_map(0xB0)
    c.set_gap(3)
    fails = {}
    column = 0
    for end in (31, 30, 29, 28, 27):
        for follow in range(5):
            rows = [end] if follow < 4 else [end - 2, end - 1, end]
            if follow == 1:
                rows += [32]
            elif follow == 2:
                rows += [32, 33, 34, 45, 48, 63]
            elif follow == 3:
                rows += [33]
            fails[column] = rows
            column += 7
    fails[300] = list(range(0, 32))
    fails[301] = list(range(0, 32)) + [32]
    fails[302] = list(range(0, 64, 3))
    c.rows(0, 70, fails)
    c.flush()
    c.wait_gap()


def dense_columns(c):
    """Dense columns at gap 0: with and without a carried run, followed by bands without a fail
    or with a fail at the next band's row 0, with the last run open at the band end, dense in
    two bands in a row, and dense in the last band by its closing run."""
    c.start_map(0xB1)
    c.set_gap(0)
    fails = {
        10: [30, 31, 32, 36, 40, 44],
        20: [30, 31, 32, 36, 40, 44, 64],
        30: [34, 38, 42, 46, 62, 63],
        40: [30, 31, 32, 36, 40, 44, 62, 63, 64],
        50: [34, 38, 42, 46, 62, 63, 64, 68, 72, 76],
        60: [66, 70, 74, 84, 85],
        70: [2, 4, 6, 8, 10],
        71: [2, 4, 6, 8, 10, 64],
        80: [2, 4, 6, 8, 30, 31],
        90: [2, 4, 6, 8, 30, 31, 32, 33],
    }
    c.rows(0, 85, fails)
    c.flush()
    c.wait_gap()


def sparse_words(c):
    """Bank words that go from nonzero to zero: tiles 8 to 15 never fail, band 2 has no fail at
    all, tile 4 holds one nonzero word in one band, and words are nonzero in one band and zero
    in the same bank two bands later, or zero in the other bank while the first is still read."""
    c.start_map(0xB2)
    c.set_gap(0)
    fails = {column: [5] for column in range(32, 64)}
    fails.update({column: [20, 21] for column in range(96, 104)})
    fails[137] = [49]
    fails[71] = [32]
    fails[227] = [1, 33]
    fails[2] = [0, 31, 32, 63]
    c.rows(0, 95, fails)
    c.flush()


def tile_flag_edges(c):
    """Carried runs in columns 0, 1, 3, 4 and 31 of a tile, alone or together, in every second
    tile, so that both neighbours of each such tile hold no open run. E0 and E3 find the flag of
    columns 0 to 3 in bit 1 of the flag register while E4 is still in the tile before, and the
    others in bit 0, so a wrong bit reads an empty neighbour's flag and drops the carried run.
    Bands follow back to back or after pauses of 1 to 5 cycles, which move the point at which E4
    has finished tile 15 against E0 and E3 in tile 0. Half of the carried runs take another fail
    at the band's row 0 and half close by themselves."""
    c.wait_gap()
    c.start_map(0xB3)
    c.set_gap(0)
    subsets = [(0, 1, 3, 4, 31), (0,), (1,), (3,), (4,), (31,), (0, 31), (3, 4)]
    pauses = [0, 1, 2, 3, 4, 5, 0]
    carried = {}
    for band in range(1, len(pauses) + 1):
        parity = 1 if band == len(pauses) else 0
        for j in range(8):
            tile = 2 * j + parity
            for offset in subsets[(j + band) % 8]:
                carried.setdefault(band, []).append(32 * tile + offset)
    for band in range(len(pauses) + 1):
        fails = {}
        for column in carried.get(band + 1, []):
            fails.setdefault(column, []).append(32 * band + 31)
        for column in carried.get(band, []):
            if (column + band) % 2:
                fails.setdefault(column, []).append(32 * band)
        if band > 0:
            c.idle(pauses[band - 1])
        c.rows(32 * band, 32 * band + 31, fails)
    c.flush()


def stop_across_bands(c):
    """stop held over two bands and released while the third is processed. The queue fills, so
    columns that close carried runs or open new ones lose their records while other runs stay
    open. One run lasts from band 0 to after the release. Columns that lose every record in band
    2 and keep a run open close it in band 3, after the release, where their records arrive. A
    second episode holds stop over a map's empty last band and the next map's first band."""
    c.start_map(0xC0)
    c.set_gap(2)
    c.s.grants(100, 50, 0)
    fails = {}
    for column in range(200, 400, 8):
        fails[column] = [30, 31]
        fails[column + 1] = [29, 32]
        fails[column + 2] = [30, 31, 32, 36, 40, 44, 50]
    for column in range(400, 512, 4):
        fails[column] = [62, 63, 64, 80, 94, 95]
        fails[column + 1] = [60, 61, 64, 65, 66, 90]
    for column in range(0, 48):
        fails.setdefault(column, []).append(40)
        fails[column] += [72]
    fails[199] = list(range(10, 150, 3))
    c.rows(0, 39, fails)
    c.s.stop(1)
    c.rows(40, 95, fails)
    c.idle(STOP_CERTAIN - 500)
    c.rows(96, 127, fails)
    c.s.stop(0)
    c.rows(128, 159, merge(fails, {column: [150, 158, 159] for column in range(3, 512, 32)}))
    c.s.stop(1)
    c.flush()
    c.wait_gap()

    c.start_map(0xC1)
    c.rows(0, 31, {column: [5] for column in range(0, 64)})
    c.idle(700)
    c.s.stop(0)
    c.rows(32, 47, {column: [32] for column in range(3, 512, 32)})
    c.flush()


def stale_open_bit(c, end_by_reset):
    """A map at gap 0 leaves columns 5 and 7 open from rows 30 and 31 of its band 0, and ends by
    a reset while its band 1 is written, or by a flush that closes them in its empty last band.
    The next map starts at row 0, in the first cycle after the release where there is one.
    Columns 5 and 7 pass through its band 0 while column 6 fails at row 31 and sets tile 0's flag,
    so band 1 reads all three. A stale open bit would send a false run for column 5, and join
    column 7's fail at row 32 to the old run."""
    first, second = (0xA5, 0xA6) if end_by_reset else (0xA7, 0xA8)
    c.start_map(first)
    c.set_gap(0)
    c.rows(0, 31, {5: [30, 31], 7: [30, 31], 300: [12]})
    if end_by_reset:
        c.rows(32, 40, {300: [33]})
        c.s.reset(0)
        c.idle(2)
        c.s.reset(1)
    else:
        c.flush()
        c.wait_gap()

    c.start_map(second)
    c.rows(0, 32, {6: [31], 7: [32], 300: [20]})
    c.flush()


def case_map_edges(folder):
    """Map starts over records that the map before left open, by a reset in mid-band or by the
    map's own end, and gap changes between maps."""
    c = PartCase("part_map_edges", seed=41, light=True)
    reset_in_band(c)
    map_start_after_open_runs(c)
    gap_change_between_maps(c)
    stale_open_bit(c, end_by_reset=True)
    c.wait_gap()
    stale_open_bit(c, end_by_reset=False)
    return c.finish(folder)


def case_band_edges(folder):
    """Runs ending at a band's last rows, dense columns and sparse bank words."""
    c = PartCase("part_band_edges", seed=42, light=True)
    row_31_endings(c)
    dense_columns(c)
    sparse_words(c)
    tile_flag_edges(c)
    return c.finish(folder)


def case_stop_records(folder):
    """Records kept through bands that stop makes overflow bands."""
    c = PartCase("part_stop_records", seed=43)
    stop_across_bands(c)
    return c.finish(folder)


CASES = {
    "part_workload": case_workload,
    "part_random_1": lambda folder: random_case(folder, "part_random_1", 1, density=0.002,
                                                dense_columns=4, resets=False),
    "part_random_2": lambda folder: random_case(folder, "part_random_2", 2, density=0.008,
                                                dense_columns=30, resets=False),
    "part_random_3": lambda folder: random_case(folder, "part_random_3", 3, density=0.004,
                                                dense_columns=10, resets=True),
    "part_gaps": case_gaps,
    "part_overflow": case_overflow,
    "part_stop": case_stop,
    "part_reset": case_reset,
    "part_patterns": case_patterns,
    "part_map_edges": case_map_edges,
    "part_band_edges": case_band_edges,
    "part_stop_records": case_stop_records,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        model = CASES[name](args.out)
        dense = sum(1 for r in model.records if r.kind == KIND_DENSE)
        flags = [model.stop_flag(b) for b in model.bands]
        print("%-14s cycles %6d  records %5d (dense %d)  maps %d  bands %d  stop must %d may %d" % (
            name, model.edge, len(model.records), dense, len(model.maps), len(model.bands),
            flags.count(2), flags.count(1)))


if __name__ == "__main__":
    main()
