#!/usr/bin/env python3
"""Record and bank statistics of a stimulus file, for the partition bench or the top bench."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rle_model import (  # noqa: E402
    COLUMNS_PER_PARTITION, KIND_DENSE, PARTITIONS, ROWS_PER_BAND, Model, RunEngine, Stimulus,
    descramble)
from gen_part_cases import PartModel, PartStimulus  # noqa: E402

TILES_PER_BAND = COLUMNS_PER_PARTITION // 32


def fail(message):
    sys.exit("workload_stats: " + message)


# Stimulus files

def read_items(path):
    items, kind = [], None
    with open(path) as f:
        for number, line in enumerate(f, start=1):
            line = line.split("#")[0].split()
            if not line or line[0] == "E":
                continue
            try:
                code, fields = line[0], line[1:]
                if code in ("Z", "R", "T", "M", "N", "L", "P", "Q"):
                    items.append((code, int(fields[0])))
                elif code == "G":
                    items.append((code,) + tuple(int(x) for x in fields))
                elif code == "F":
                    items.append((code, int(fields[0], 16), int(fields[1], 16)))
                elif code == "B" and len(fields) == 6:
                    row, beat, data, gap, map_number, first = fields
                    items.append((code, int(row, 16), int(beat, 16), int(data, 16), int(gap, 16),
                                  int(map_number, 16), int(first)))
                    kind = "part"
                elif code == "S" and len(fields) == 6:
                    n, row, beat, data, gap, map_number = fields
                    items.append((code, int(n), int(row, 16), int(beat, 16), int(data, 16),
                                  int(gap, 16), int(map_number, 16)))
                    kind = "part"
                elif code == "B" and len(fields) == 2:
                    items.append((code, int(fields[0], 16), int(fields[1], 16)))
                    kind = "top"
                elif code == "S" and len(fields) == 3:
                    items.append((code, int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
                    kind = "top"
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail("%s line %d: cannot read '%s'" % (path, number, " ".join(line)))
    if kind is None:
        fail("%s holds no beat" % path)
    return kind, items


# Counting

class Counts:
    def __init__(self):
        self.pairs = 0
        self.fail = 0
        self.open_in = 0
        self.open_at_edge = 0
        self.open_in_gap = 0
        self.open_out = 0
        self.dense = 0
        self.needs = 0
        self.words = 0
        self.zero_words = 0
        self.tiles = 0
        self.zero_tiles = 0


class CountingEngine(RunEngine):
    def __init__(self, partition, runs_per_band, counts):
        super().__init__(partition, runs_per_band)
        self.counts = counts

    def process(self, band):
        incoming = {} if band.first else dict(self.open_runs)
        records = super().process(band)
        c = self.counts
        base = COLUMNS_PER_PARTITION * self.partition
        band_start = band.number * ROWS_PER_BAND
        dense = {r.column for r in records if r.kind == KIND_DENSE}
        busy_tiles = set()
        for column in range(COLUMNS_PER_PARTITION):
            bits = band.fails.get(base + column, 0) & band.valid_mask
            state = incoming.get(column)
            c.pairs += 1
            c.fail += bool(bits)
            c.open_in += state is not None
            if state is not None:
                if state[1] == band_start - 1:
                    c.open_at_edge += 1
                else:
                    c.open_in_gap += 1
            c.open_out += column in self.open_runs
            c.dense += column in dense
            c.needs += bool(bits) or state is not None or column in dense
            if bits:
                busy_tiles.add(column // 32)
        c.tiles += TILES_PER_BAND
        c.zero_tiles += TILES_PER_BAND - len(busy_tiles)
        return records


def count_part(items, runs_per_band):
    counts = Counts()
    model = PartModel(runs_per_band)
    model.engine = CountingEngine(0, runs_per_band, counts)
    beat = model.beat

    def counted_beat(row, beat_number, data, gap, map_number, first):
        before = model.beats_accepted
        beat(row, beat_number, data, gap, map_number, first)
        if model.beats_accepted > before:
            counts.words += 1
            counts.zero_words += data == 0

    model.beat = counted_beat
    stimulus = PartStimulus()
    stimulus.items = items
    model.run(stimulus)
    return [counts]


def count_top(items, runs_per_band):
    counts = [Counts() for _ in range(PARTITIONS)]
    model = Model(runs_per_band)
    model.engines = [CountingEngine(p, runs_per_band, counts[p]) for p in range(PARTITIONS)]
    accept = model._accept

    def counted_accept(row, beat, data):
        physical = descramble(data, model.group_map)
        for p in range(PARTITIONS):
            counts[p].words += 1
            counts[p].zero_words += (physical >> (32 * p)) & 0xFFFFFFFF == 0
        accept(row, beat, data)

    model._accept = counted_accept
    stimulus = Stimulus()
    stimulus.items = items
    model.run(stimulus)
    return counts


# Report

def share(part, whole):
    return "%6d of %7d  %6.2f %%" % (part, whole, 100.0 * part / whole if whole else 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus", help="a .stim file of tests/cases")
    parser.add_argument("--runs-per-band", type=int, default=3)
    args = parser.parse_args()
    if not os.path.isfile(args.stimulus):
        fail("missing stimulus %s" % args.stimulus)
    kind, items = read_items(args.stimulus)
    per_partition = (count_part if kind == "part" else count_top)(items, args.runs_per_band)
    total = Counts()
    for c in per_partition:
        for key, value in vars(c).items():
            setattr(total, key, getattr(total, key) + value)
    t = total
    print("%s (%s bench, %d partition(s))" % (args.stimulus, kind, len(per_partition)))
    print("(column, band) pairs                 %7d" % t.pairs)
    print("  fail in the column's tile          %s" % share(t.fail, t.pairs))
    print("  open run carried in                %s" % share(t.open_in, t.pairs))
    print("    last fail on the band's edge row %s" % share(t.open_at_edge, t.pairs))
    print("    in its gap, may still merge      %s" % share(t.open_in_gap, t.pairs))
    print("  open run carried out               %s" % share(t.open_out, t.pairs))
    print("  dense                              %s" % share(t.dense, t.pairs))
    print("  overflow                           not modelled, the stimulus sets no stop")
    print("  needs its record (any of the above) %s" % share(t.needs, t.pairs))
    print("bank words written                   %7d" % t.words)
    print("  zero                               %s" % share(t.zero_words, t.words))
    print("32 x 32 tiles                        %7d" % t.tiles)
    print("  all zero                           %s" % share(t.zero_tiles, t.tiles))


if __name__ == "__main__":
    main()
