"""Reference model of Ornans-RLE, beat by beat and aware of clk cycles."""

from dataclasses import dataclass, field

ROWS_PER_BAND = 32
BEATS_PER_ROW = 16
PARTITIONS = 4
COLUMNS_PER_PARTITION = 512
PACKET_ROW = 0xFFFFF
MIN_GAP = 1100
QUEUE_DEPTH = 16
LOST_COUNT_MAX = 16383
ERROR_COUNT_MAX = 65535

KIND_RUN = 0
KIND_DENSE = 1
KIND_OVERFLOW = 2
KIND_ERROR = 3

ERROR_SEQUENCE = 1
ERROR_OUTSIDE_MAP = 2
ERROR_EARLY_START = 3
ERROR_START_IN_MAP = 4
ERROR_SELECT = 5

SELECT_GROUP_MAP = 0
SELECT_GAP = 1
SELECT_MAP_START = 2
SELECT_FLUSH = 3
SELECT_ERROR_MASK = 4

# Errors this close before a main reset may still sit in the holding register
# when the reset clears it, so the bench accepts their loss.
RESET_ERROR_WINDOW = 64

# A map that ended this close before a main reset may still have records in the
# partitions' pipeline, so they may be lost with the reset.
RESET_MAP_WINDOW = 2000

IDENTITY_MAP = tuple(range(16))


def band_of(row):
    return row >> 5


def descramble(data, group_map):
    """Output group p takes input group group_map[p]."""
    out = 0
    for p in range(16):
        out |= ((data >> (8 * group_map[p])) & 0xFF) << (8 * p)
    return out


def scramble(physical, group_map):
    """Tester-order data that descrambles to `physical`; group_map must be a permutation."""
    if sorted(group_map) != list(range(16)):
        raise ValueError("scramble needs a permutation")
    out = 0
    for p in range(16):
        out |= ((physical >> (8 * p)) & 0xFF) << (8 * group_map[p])
    return out


def pack_group_map(group_map):
    word = 0
    for p in range(16):
        word |= (group_map[p] & 0xF) << (4 * p)
    return word


def unpack_group_map(word):
    return tuple((word >> (4 * p)) & 0xF for p in range(16))


def packet_tag(select):
    return (PACKET_ROW << 4) | (select & 0xF)


def beat_tag(row, beat):
    return ((row & 0xFFFFF) << 4) | (beat & 0xF)


# Records

@dataclass
class Record:
    kind: int
    partition: int = 0
    map_number: int = 0
    column: int = 0
    start: int = 0
    end: int = 0
    band: int = 0
    carried_valid: int = 0
    carried_start: int = 0
    code: int = 0
    row: int = 0
    beat: int = 0
    count: int = 0
    first_map: int = 0
    first_band: int = 0
    last_map: int = 0
    last_band: int = 0
    lost: int = 0
    # bookkeeping for the bench, not part of the word
    map_index: int = field(default=0, compare=False)
    start_band: int = field(default=0, compare=False)
    lost_band: int = field(default=0, compare=False)
    edge: int = field(default=0, compare=False)

    def word(self):
        kind = self.kind
        w = kind << 62
        if kind == KIND_RUN:
            w |= (self.partition & 3) << 60
            w |= (self.map_number & 0xFF) << 52
            w |= (self.column & 0x1FF) << 43
            w |= (self.start & 0xFFFFF) << 23
            w |= (self.end & 0xFFFFF) << 3
        elif kind == KIND_DENSE:
            w |= (self.partition & 3) << 60
            w |= (self.map_number & 0xFF) << 52
            w |= (self.column & 0x1FF) << 43
            w |= (self.band & 0x7FFF) << 28
            w |= (self.carried_valid & 1) << 27
            w |= (self.carried_start & 0xFFFFF) << 7
        elif kind == KIND_OVERFLOW:
            w |= (self.partition & 3) << 60
            w |= (self.first_map & 0xFF) << 52
            w |= (self.first_band & 0x7FFF) << 37
            w |= (self.last_map & 0xFF) << 29
            w |= (self.last_band & 0x7FFF) << 14
            w |= self.lost & 0x3FFF
        else:
            w |= (self.map_number & 0xFF) << 52
            w |= (self.code & 0xF) << 48
            w |= (self.row & 0xFFFFF) << 28
            w |= (self.beat & 0xF) << 24
            w |= self.count & 0xFFFF
        return w

    @property
    def physical_column(self):
        return COLUMNS_PER_PARTITION * self.partition + self.column


def decode(word):
    kind = (word >> 62) & 3
    r = Record(kind=kind)
    if kind == KIND_RUN:
        r.partition = (word >> 60) & 3
        r.map_number = (word >> 52) & 0xFF
        r.column = (word >> 43) & 0x1FF
        r.start = (word >> 23) & 0xFFFFF
        r.end = (word >> 3) & 0xFFFFF
    elif kind == KIND_DENSE:
        r.partition = (word >> 60) & 3
        r.map_number = (word >> 52) & 0xFF
        r.column = (word >> 43) & 0x1FF
        r.band = (word >> 28) & 0x7FFF
        r.carried_valid = (word >> 27) & 1
        r.carried_start = (word >> 7) & 0xFFFFF
    elif kind == KIND_OVERFLOW:
        r.partition = (word >> 60) & 3
        r.first_map = (word >> 52) & 0xFF
        r.first_band = (word >> 37) & 0x7FFF
        r.last_map = (word >> 29) & 0xFF
        r.last_band = (word >> 14) & 0x7FFF
        r.lost = word & 0x3FFF
    else:
        r.map_number = (word >> 52) & 0xFF
        r.code = (word >> 48) & 0xF
        r.row = (word >> 28) & 0xFFFFF
        r.beat = (word >> 24) & 0xF
        r.count = word & 0xFFFF
    return r


# Bands and the run engine

@dataclass
class Band:
    number: int
    gap: int
    map_number: int
    map_index: int
    first: bool
    last: bool = False
    valid_mask: int = 0
    beats: int = 0
    # physical column -> fail bits of the band, bit r = row r of the band
    fails: dict = field(default_factory=dict)


@dataclass
class MapInfo:
    index: int
    number: int
    start_row: int
    start_edge: int
    end_edge: int = -1
    ended_by: str = ""
    may_be_lost: bool = False


class RunEngine:
    """Sequential run rules of one partition, one band at a time."""

    def __init__(self, partition, runs_per_band):
        self.partition = partition
        self.runs_per_band = runs_per_band
        # column -> [start, last] of its open run
        self.open_runs = {}

    def process(self, band):
        if band.first:
            self.open_runs = {}
        base = COLUMNS_PER_PARTITION * self.partition
        columns = set(self.open_runs)
        for physical, bits in band.fails.items():
            if base <= physical < base + COLUMNS_PER_PARTITION and bits & band.valid_mask:
                columns.add(physical - base)
        records = []
        band_start = band.number * ROWS_PER_BAND
        for column in sorted(columns):
            bits = band.fails.get(base + column, 0) & band.valid_mask
            state = self.open_runs.get(column)
            carried = state[0] if state is not None else None
            closed = []
            is_open = state is not None
            start, last = (state[0], state[1]) if is_open else (0, 0)
            for r in range(ROWS_PER_BAND):
                x = band_start + r
                f = (bits >> r) & 1
                # A gap lowered since the run's last fail leaves it beyond reach: it closes
                # at the band's first row whatever that row holds.
                if is_open and r == 0 and x - last > band.gap + 1:
                    closed.append((start, last))
                    is_open = False
                if is_open and not f and x - last == band.gap + 1:
                    closed.append((start, last))
                    is_open = False
                if f:
                    if is_open:
                        last = x
                    else:
                        is_open = True
                        start = x
                        last = x
            if band.last and is_open:
                closed.append((start, last))
                is_open = False
            if is_open:
                self.open_runs[column] = (start, last)
            else:
                self.open_runs.pop(column, None)
            if not closed:
                continue
            if len(closed) <= self.runs_per_band:
                for run_start, run_end in closed:
                    records.append(Record(
                        kind=KIND_RUN, partition=self.partition, map_number=band.map_number,
                        column=column, start=run_start, end=run_end,
                        map_index=band.map_index, start_band=band_of(run_start),
                        lost_band=band.number))
            else:
                carried_valid = carried is not None and closed[0][0] == carried
                records.append(Record(
                    kind=KIND_DENSE, partition=self.partition, map_number=band.map_number,
                    column=column, band=band.number,
                    carried_valid=1 if carried_valid else 0,
                    carried_start=carried if carried_valid else 0,
                    map_index=band.map_index,
                    start_band=band_of(carried) if carried_valid else band.number,
                    lost_band=band.number))
        return records


# Stimulus

class Stimulus:
    """A cycle-exact stimulus. Items, each one line of the .stim file:

    Z n             n cycles without a beat
    B tag data      one cycle with a beat or packet
    S n tag data    n cycles of consecutive beats from tag, all with the same data
    M v             rst_n from the next cycle on
    N v             rec_rst_n from the next clk cycle on
    L pct           link_ready high in pct percent of rec_clk cycles from now on
    P 0             in the next cycle, before its sampling edge, a short rst_n pulse with
                    test_mode at 1, so the reset bypasses its synchronizer
    Q 0             likewise a short rec_rst_n pulse at the next rec_clk cycle
    """

    def __init__(self):
        self.items = []

    def idle(self, n):
        if n > 0:
            if self.items and self.items[-1][0] == "Z":
                self.items[-1] = ("Z", self.items[-1][1] + n)
            else:
                self.items.append(("Z", n))

    def beat(self, row, beat, data=0):
        self.items.append(("B", beat_tag(row, beat), data))

    def beats(self, n, row, beat=0, data=0):
        if n > 0:
            self.items.append(("S", n, beat_tag(row, beat), data))

    def rows(self, first_row, last_row, fails=None, group_map=IDENTITY_MAP, last_beat=15,
             first_beat=0):
        """Rows first_row..last_row, one beat a cycle; fails maps a physical column to its
        failing rows. The first row starts at first_beat and the last stops after last_beat."""
        by_row = {}
        for column, rows in (fails or {}).items():
            k, rest = divmod(column, COLUMNS_PER_PARTITION)
            beat, bit = divmod(rest, 32)
            for row in rows:
                if first_row <= row <= last_row:
                    by_row.setdefault((row, beat), 0)
                    by_row[(row, beat)] |= 1 << (32 * k + bit)
        row, beat = first_row, first_beat
        zeros = 0
        zero_start = None
        while (row, beat) <= (last_row, last_beat):
            physical = by_row.get((row, beat), 0)
            if physical:
                if zeros:
                    self.beats(zeros, *zero_start)
                    zeros = 0
                self.beat(row, beat, scramble(physical, group_map))
            else:
                if zeros == 0:
                    zero_start = (row, beat)
                zeros += 1
            beat += 1
            if beat == 16:
                beat = 0
                row += 1
        if zeros:
            self.beats(zeros, *zero_start)

    def packet(self, select, data=0):
        self.items.append(("B", packet_tag(select), data))

    def main_reset(self, level):
        self.items.append(("M", level))

    def rec_reset(self, level):
        self.items.append(("N", level))

    def link(self, percent):
        self.items.append(("L", percent))

    def test_mode_reset(self):
        self.items.append(("P", 0))

    def test_mode_rec_reset(self):
        self.items.append(("Q", 0))

    def cycles(self):
        n = 0
        for item in self.items:
            if item[0] == "Z" or item[0] == "S":
                n += item[1]
            elif item[0] == "B":
                n += 1
        return n

    def lines(self):
        out = []
        for item in self.items:
            if item[0] == "Z":
                out.append("Z %d" % item[1])
            elif item[0] == "B":
                out.append("B %06x %032x" % (item[1], item[2]))
            elif item[0] == "S":
                out.append("S %d %06x %032x" % (item[1], item[2], item[3]))
            else:
                out.append("%s %d" % item)
        out.append("E")
        return out


# Model

@dataclass
class ErrorEvent:
    code: int
    row: int
    beat: int
    map_number: int
    edge: int
    droppable: bool = False

    def record(self):
        return Record(kind=KIND_ERROR, map_number=self.map_number, code=self.code,
                      row=self.row, beat=self.beat, count=1, edge=self.edge)


def explain_errors(events, records):
    """Whether error records explain a list of error events under the holding register's
    rules: each record carries the fields of the first event it takes and counts that
    event and the ones after it, so records split the events into consecutive groups.
    Droppable events (cut by a main reset) may go missing, and after a saturated count
    any number of events may have been absorbed. Returns None, or what does not fit."""
    position = 0
    saturated = False
    for record in records:
        key = (record.code, record.row, record.beat, record.map_number)
        start = position
        while position < len(events):
            e = events[position]
            if (e.code, e.row, e.beat, e.map_number) == key:
                break
            if not (e.droppable or saturated):
                break
            position += 1
        if position >= len(events):
            return "record %d has no error left to stand for" % records.index(record)
        e = events[position]
        if (e.code, e.row, e.beat, e.map_number) != key:
            return "record %d does not start with error %d" % (records.index(record), start)
        if record.count == 0 or position + record.count > len(events):
            return "record %d counts %d errors, %d are left" % (
                records.index(record), record.count, len(events) - position)
        position += record.count
        saturated = record.count == ERROR_COUNT_MAX
    for e in events[position:]:
        if not (e.droppable or saturated):
            return "error %d is in no record" % events.index(e)
    return None


class Model:
    """Takes a cycle-exact stimulus and predicts each partition's run and dense records, in
    order, as if none were dropped, and the ingress errors one by one. Drops depend on the
    arbitration's timing, so the bench accounts for them with the overflow records."""

    SYNC = "SYNC"
    IDLE = "IDLE"
    MAP = "MAP"

    def __init__(self, runs_per_band=3):
        self.runs_per_band = runs_per_band
        self.engines = [RunEngine(p, runs_per_band) for p in range(PARTITIONS)]
        self.records = [[] for _ in range(PARTITIONS)]
        self.errors = []
        self.maps = []
        self.bands = []
        self.edge = 0
        self.rst_history = [0, 0, 0]
        self.beats_accepted = 0
        self.first_beat_edge = None
        self.last_beat_edge = None
        self._reset_ingress()

    # ingress state

    def _reset_ingress(self):
        self.state = self.SYNC
        self.group_map = IDENTITY_MAP
        self.gap = 0
        self.error_mask = 0
        self.next_map = 0
        self.flush_edge = None
        self.open_map = None
        self.expected = None
        self.open_band = None
        self.last_complete_band = None

    def _in_reset(self):
        return 0 in self.rst_history

    def _error(self, code, row, beat):
        if self.error_mask >> (code - 1) & 1:
            return
        number = self.open_map.number if self.state == self.MAP else self.next_map
        self.errors.append(ErrorEvent(code, row, beat, number, self.edge))

    # per cycle

    def cycle(self, valid, tag=0, data=0, rst_n=1, pulse=False):
        self.edge += 1
        previous = self.rst_history[-1]
        self.rst_history = self.rst_history[1:] + [rst_n]
        if (previous == 1 and rst_n == 0) or pulse:
            self._main_reset()
        if not valid or self._in_reset():
            return
        row = tag >> 4
        beat = tag & 0xF
        if row == PACKET_ROW:
            self._packet(beat, data)
        else:
            self._beat(row, beat, data)

    def _main_reset(self):
        if self.state == self.MAP:
            self.open_map.end_edge = self.edge
            self.open_map.ended_by = "reset"
        for m in self.maps:
            if m.ended_by == "reset" or (m.end_edge >= 0 and self.edge - m.end_edge < RESET_MAP_WINDOW):
                m.may_be_lost = True
        for e in self.errors:
            if self.edge - e.edge < RESET_ERROR_WINDOW:
                e.droppable = True
        # the band in progress never reaches the engine
        self.open_band = None
        self._reset_ingress()

    def _packet(self, select, data):
        if select == SELECT_GROUP_MAP:
            self.group_map = unpack_group_map(data & ((1 << 64) - 1))
        elif select == SELECT_GAP:
            self.gap = data & 0xF
        elif select == SELECT_MAP_START:
            if self.state == self.MAP:
                self._error(ERROR_START_IN_MAP, PACKET_ROW, select)
            else:
                self.next_map = data & 0xFF
        elif select == SELECT_FLUSH:
            if self.state == self.MAP:
                self._flush()
        elif select == SELECT_ERROR_MASK:
            self.error_mask = data & 0x1F
        else:
            self._error(ERROR_SELECT, PACKET_ROW, select)

    def _beat(self, row, beat, data):
        if self.state == self.SYNC:
            if beat != 0:
                return
            self._start_map(row)
        elif self.state == self.IDLE:
            if beat != 0:
                self._error(ERROR_OUTSIDE_MAP, row, beat)
                return
            if self.edge - self.flush_edge < MIN_GAP:
                self._error(ERROR_EARLY_START, row, beat)
                return
            self._start_map(row)
        elif (row, beat) != self.expected:
            self._error(ERROR_SEQUENCE, row, beat)
            return
        self._accept(row, beat, data)

    def _start_map(self, row):
        m = MapInfo(index=len(self.maps), number=self.next_map, start_row=row, start_edge=self.edge)
        self.maps.append(m)
        self.open_map = m
        self.next_map = (self.next_map + 1) & 0xFF
        self.state = self.MAP
        self.expected = (row, 0)
        self.last_complete_band = None
        self._new_band(band_of(row), first=True)

    def _new_band(self, number, first):
        self.open_band = Band(number=number, gap=self.gap, map_number=self.open_map.number,
                              map_index=self.open_map.index, first=first)

    def _accept(self, row, beat, data):
        if self.open_band is None or self.open_band.number != band_of(row):
            self._new_band(band_of(row), first=False)
        band = self.open_band
        band.beats += 1
        self.beats_accepted += 1
        if self.first_beat_edge is None:
            self.first_beat_edge = self.edge
        self.last_beat_edge = self.edge
        physical = descramble(data, self.group_map)
        r = row & 31
        while physical:
            low = physical & -physical
            i = low.bit_length() - 1
            physical ^= low
            k, bit = divmod(i, 32)
            column = COLUMNS_PER_PARTITION * k + 32 * beat + bit
            band.fails[column] = band.fails.get(column, 0) | (1 << r)
        if beat == 15:
            band.valid_mask |= 1 << r
            self.expected = (row + 1, 0)
            if r == 31:
                self._close_band(band)
                self.last_complete_band = band.number
                self.open_band = None
        else:
            self.expected = (row, beat + 1)

    def _close_band(self, band):
        self.bands.append(band)
        for engine in self.engines:
            records = engine.process(band)
            self.records[engine.partition].extend(records)

    def _flush(self):
        m = self.open_map
        if self.open_band is not None and self.open_band.beats > 0:
            band = self.open_band
        else:
            band = Band(number=(self.last_complete_band + 1) & 0x7FFF, gap=self.gap,
                        map_number=m.number, map_index=m.index, first=False)
        band.last = True
        self._close_band(band)
        self.open_band = None
        m.end_edge = self.edge
        m.ended_by = "flush"
        self.state = self.IDLE
        self.flush_edge = self.edge
        self.open_map = None

    # whole stimulus

    def run(self, stimulus):
        rst_n = 0
        pulse = False
        for item in stimulus.items:
            kind = item[0]
            if kind == "Z":
                n = item[1]
                # idle cycles only matter for reset timing and the gap count
                if rst_n == 1 and 0 not in self.rst_history and n > 3 and not pulse:
                    self.edge += n
                else:
                    for _ in range(n):
                        self.cycle(0, rst_n=rst_n, pulse=pulse)
                        pulse = False
            elif kind == "B":
                self.cycle(1, item[1], item[2], rst_n, pulse)
                pulse = False
            elif kind == "S":
                n, tag, data = item[1], item[2], item[3]
                row, beat = tag >> 4, tag & 0xF
                for _ in range(n):
                    self.cycle(1, beat_tag(row, beat), data, rst_n, pulse)
                    pulse = False
                    beat += 1
                    if beat == 16:
                        beat = 0
                        row += 1
            elif kind == "M":
                rst_n = item[1]
            elif kind == "P":
                pulse = True
        return self
