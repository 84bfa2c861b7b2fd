from collections import deque
from dataclasses import dataclass, field

from arith import dequantize, lane_add, requantize, reset_seed


@dataclass
class Way:
    row: int = 0
    valid: bool = False
    dirty: bool = False
    counter: int = 0


@dataclass
class Entry:
    row: int
    gradients: deque = field(default_factory=deque)
    installed: bool = False
    requested: bool = False
    slot: int = -1
    marked: bool = False
    order: int = 0


@dataclass
class WriteBack:
    row: int
    exponent: int
    payload: list
    step: int


class Stall(Exception):
    pass


class SliceModel:
    # one step is one lookup and one row window; each lookup sees the state that its
    # predecessor wrote, and an eviction reads its row in the step of the deciding lookup

    def __init__(self, lanes=8, sets=128, ways=4, entries=16, buffer=64, fill_latency=100,
                 writeback_delay=0, hbm=None, fill_queue=2):
        self.lanes = lanes
        self.sets = sets
        self.ways = ways
        self.entry_limit = entries
        self.buffer_limit = buffer
        self.fill_latency = fill_latency
        self.writeback_delay = writeback_delay
        self.fill_queue_depth = fill_queue
        self.hbm = dict(hbm or {})

        self.tags = [[Way() for _ in range(ways)] for _ in range(sets)]
        self.rows = {}
        self.entries = []
        self.parked = 0
        self.lfsr = [reset_seed(lane) for lane in range(lanes)]

        self.pending = deque()
        self.in_flight = []
        self.fill_in = deque()
        self.requests = 0
        self.step = 0

        self.flush_busy = False
        self.flush_done = False
        self.walk = None
        self.mark_lookups = deque()
        self.since_flush = 0
        self.flush_tail = None

        self.flush_done_step = None
        self.writebacks = []
        self.request_log = []
        self.accept_log = []
        self.stats = dict(updates=0, hits=0, misses=0, miss_requests=0, fills=0,
                          fill_drops=0, writebacks=0, refused=0)

    # set state

    def set_of(self, row):
        return row % self.sets

    def find(self, row):
        for way, state in enumerate(self.tags[self.set_of(row)]):
            if state.valid and state.row == row:
                return way
        return None

    def slot(self, row, way):
        return self.set_of(row) * self.ways + way

    def entry_for(self, row):
        for entry in self.entries:
            if entry.row == row:
                return entry
        return None

    def hit(self, row, way, gradient):
        ways = self.tags[self.set_of(row)]
        if ways[way].counter == 255:
            for state in ways:
                state.counter >>= 1
        ways[way].counter += 1
        ways[way].dirty = True
        slot = self.slot(row, way)
        self.rows[slot] = [lane_add(weight, delta) for weight, delta in zip(self.rows[slot], gradient)]

    def eligible(self, set_index):
        busy = {entry.slot for entry in self.entries if entry.installed}
        return [way for way in range(self.ways) if set_index * self.ways + way not in busy]

    def victim(self, set_index):
        ways = self.tags[set_index]
        candidates = self.eligible(set_index)
        for way in candidates:
            if not ways[way].valid:
                return way
        if not candidates:
            return None
        return min(candidates, key=lambda way: (ways[way].counter, way))

    def write_back(self, row, slot):
        exponent, payload, self.lfsr = requantize(self.rows[slot], self.lfsr, self.lanes)
        self.pending.append(WriteBack(row, exponent, payload, self.step))

    def set_seed(self, lane, value):
        self.lfsr[lane] = value if value else reset_seed(lane)

    # lookups

    def promote(self, fill_row, exponent, payload):
        entry = self.entry_for(fill_row)
        set_index = self.set_of(fill_row)
        way = self.victim(set_index)
        old = self.tags[set_index][way]
        slot = set_index * self.ways + way
        if old.valid and old.dirty:
            self.write_back(old.row, slot)
        self.tags[set_index][way] = Way(fill_row, True, True, 1)
        first = entry.gradients.popleft()
        self.parked -= 1
        values = [dequantize(code, exponent) for code in payload]
        self.rows[slot] = [lane_add(weight, delta) for weight, delta in zip(values, first)]
        entry.installed = True
        entry.slot = slot
        entry.order = self.step
        self.stats["fills"] += 1
        self.close_if_done(entry)

    def replay(self, entry):
        gradient = entry.gradients.popleft()
        self.parked -= 1
        self.hit(entry.row, entry.slot % self.ways, gradient)
        self.close_if_done(entry)

    def close_if_done(self, entry):
        if entry.gradients:
            return
        self.entries.remove(entry)
        if entry.marked:
            self.mark_lookups.append(entry.row)

    def update(self, row, gradient):
        entry = self.entry_for(row)
        if entry is not None and entry.installed:
            raise Stall
        way = self.find(row)
        if way is not None:
            self.hit(row, way, gradient)
            self.stats["hits"] += 1
        elif entry is not None:
            if self.parked == self.buffer_limit:
                raise Stall
            entry.gradients.append(list(gradient))
            self.parked += 1
            self.stats["misses"] += 1
        else:
            if len(self.entries) == self.entry_limit or self.parked == self.buffer_limit:
                raise Stall
            self.entries.append(Entry(row, deque([list(gradient)])))
            self.parked += 1
            self.stats["misses"] += 1
        self.stats["updates"] += 1

    def flush_set(self, set_index, only_row=None):
        open_rows = {entry.row for entry in self.entries}
        for way, state in enumerate(self.tags[set_index]):
            if not (state.valid and state.dirty) or state.row in open_rows:
                continue
            if only_row is not None and state.row != only_row:
                continue
            self.write_back(state.row, set_index * self.ways + way)
            state.dirty = False

    def flush_work(self):
        return self.flush_busy and (self.walk is not None and self.walk < self.sets or bool(self.mark_lookups))

    def flush_step(self):
        if self.walk is not None and self.walk < self.sets:
            self.flush_set(self.walk)
            self.walk += 1
        else:
            row = self.mark_lookups.popleft()
            self.flush_set(self.set_of(row), only_row=row)
        self.since_flush = 0

    def start_flush(self):
        if self.flush_busy:
            return
        self.flush_busy = True
        self.flush_done = False
        self.walk = 0
        for entry in self.entries:
            entry.marked = True

    # links

    def latency(self):
        if callable(self.fill_latency):
            return self.fill_latency(self.requests)
        return self.fill_latency

    def links(self):
        if self.pending and self.pending[0].step + self.writeback_delay <= self.step:
            done = self.pending.popleft()
            self.hbm[done.row] = (done.exponent, list(done.payload))
            self.writebacks.append((done.row, done.exponent, list(done.payload)))
            self.accept_log.append((self.step, done.row))
            self.stats["writebacks"] += 1

        owed = {item.row for item in self.pending}
        for entry in self.entries:
            if not entry.requested and entry.row not in owed:
                entry.requested = True
                exponent, payload = self.hbm.get(entry.row, (0, [0] * 16))
                self.in_flight.append((self.step + self.latency(), self.requests, entry.row, exponent, list(payload)))
                self.requests += 1
                self.request_log.append((self.step, entry.row))
                self.stats["miss_requests"] += 1
                break

        self.in_flight.sort()
        while self.in_flight and self.in_flight[0][0] <= self.step and len(self.fill_in) < self.fill_queue_depth:
            self.fill_in.append(self.in_flight.pop(0)[2:])

        while self.fill_in:
            entry = self.entry_for(self.fill_in[0][0])
            if entry is not None and not entry.installed:
                break
            self.fill_in.popleft()
            self.stats["fill_drops"] += 1

    def finish_flush(self):
        if not self.flush_busy or self.flush_work() or any(entry.marked for entry in self.entries):
            return
        if self.flush_tail is None:
            self.flush_tail = len(self.writebacks) + len(self.pending)
        if len(self.writebacks) >= self.flush_tail:
            self.flush_busy = False
            self.flush_done = True
            self.flush_tail = None
            self.flush_done_step = self.step

    # one step

    def stream_events(self, stream):
        while stream and stream[0][0] in ("flush", "seed"):
            event = stream.popleft()
            if event[0] == "flush":
                self.start_flush()
            else:
                self.set_seed(event[1], event[2])
        if stream and stream[0][0] == "wait":
            _, count = stream.popleft()
            if count > 1:
                stream.appendleft(("wait", count - 1))
            return False
        return bool(stream)

    def lookup(self, stream):
        offered = self.stream_events(stream)
        if self.flush_work() and self.since_flush >= 3:
            self.flush_step()
            return
        self.since_flush += 1

        if self.fill_in:
            row, exponent, payload = self.fill_in[0]
            if self.eligible(self.set_of(row)):
                self.fill_in.popleft()
                self.promote(row, exponent, payload)
                return
            self.stats["refused"] += 1

        installed = [entry for entry in self.entries if entry.installed]
        if installed:
            self.replay(min(installed, key=lambda entry: entry.order))
            return

        if offered:
            _, row, gradient = stream[0]
            try:
                self.update(row, gradient)
                stream.popleft()
                return
            except Stall:
                pass

        if self.flush_work():
            self.flush_step()

    def busy(self, stream):
        return bool(stream or self.entries or self.pending or self.in_flight or self.fill_in or self.flush_busy)

    def run(self, events, limit=1_000_000):
        stream = deque(events)
        while self.busy(stream):
            if self.step >= limit:
                raise RuntimeError("no progress after %d steps" % limit)
            self.links()
            self.lookup(stream)
            self.finish_flush()
            self.step += 1
        return self.writebacks

    # views

    def contents(self):
        result = {}
        for set_index, ways in enumerate(self.tags):
            for way, state in enumerate(ways):
                if state.valid:
                    slot = set_index * self.ways + way
                    result[slot] = (state.row, list(self.rows[slot]), state.dirty, state.counter)
        return result

    def newest(self, row):
        way = self.find(row)
        if way is not None:
            return list(self.rows[self.slot(row, way)])
        exponent, payload = self.hbm.get(row, (0, [0] * 16))
        return [dequantize(code, exponent) for code in payload]
