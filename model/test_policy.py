import random
import struct

from arith import dequantize, lane_add, requantize, reset_seed
from slice_model import Entry, SliceModel, Way


def bf16(value):
    return struct.unpack("<I", struct.pack("<f", value))[0] >> 16


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def gradient(value):
    return [bf16(value)] * 16


def update(row, value):
    return ("update", row, gradient(value))


def small_slice(**options):
    settings = dict(sets=1, ways=2, entries=3, buffer=6, fill_latency=20)
    settings.update(options)
    return SliceModel(**settings)


def load_set(model, ways):
    model.tags[0] = [Way(row, valid, dirty, counter) for row, valid, dirty, counter in ways]
    for way in range(model.ways):
        model.rows[way] = [0] * 16


# counters

def test_counter_halving():
    model = SliceModel(sets=1, ways=4, entries=4, buffer=8)
    load_set(model, [(0, True, False, 255), (1, True, False, 10), (2, True, True, 7), (3, True, False, 0)])
    model.update(0, gradient(1.0))
    assert [way.counter for way in model.tags[0]] == [128, 5, 3, 0]
    assert model.tags[0][0].dirty
    model.update(1, gradient(1.0))
    assert [way.counter for way in model.tags[0]] == [128, 6, 3, 0]


def test_counter_reaches_255_before_halving():
    model = SliceModel(sets=1, ways=4, entries=4, buffer=8)
    load_set(model, [(0, True, False, 254), (1, True, False, 9), (2, False, False, 0), (3, False, False, 0)])
    model.update(0, gradient(1.0))
    assert [way.counter for way in model.tags[0]] == [255, 9, 0, 0]
    model.update(0, gradient(1.0))
    assert [way.counter for way in model.tags[0]] == [128, 4, 0, 0]


# victim choice

def test_victim_invalid_first():
    model = SliceModel(sets=1, ways=4, entries=4, buffer=8)
    load_set(model, [(0, True, True, 5), (1, False, False, 0), (2, False, False, 0), (3, True, False, 0)])
    assert model.victim(0) == 1


def test_victim_least_used_lowest_on_tie():
    model = SliceModel(sets=1, ways=4, entries=4, buffer=8)
    load_set(model, [(0, True, True, 3), (1, True, False, 1), (2, True, True, 1), (3, True, False, 2)])
    assert model.victim(0) == 1


def test_victim_skips_replaying_slot():
    model = SliceModel(sets=1, ways=4, entries=4, buffer=8)
    load_set(model, [(0, True, True, 3), (1, True, False, 1), (2, True, True, 1), (3, True, False, 2)])
    model.entries.append(Entry(1, installed=True, slot=1, gradients=[gradient(1.0)]))
    assert model.victim(0) == 2
    model.entries.append(Entry(2, installed=True, slot=2, gradients=[gradient(1.0)]))
    assert model.victim(0) == 3


def test_victim_none_when_all_replaying():
    model = small_slice()
    load_set(model, [(0, True, True, 1), (1, True, True, 1)])
    model.entries.append(Entry(0, installed=True, slot=0, gradients=[gradient(1.0)]))
    model.entries.append(Entry(1, installed=True, slot=1, gradients=[gradient(1.0)]))
    assert model.victim(0) is None


# misses, replay, write-backs

def test_refused_promote_waits_for_replay():
    model = small_slice(fill_latency=lambda index: 30 - index)
    events = [update(0, 1.0), update(1, 1.0), update(2, 1.0), update(0, 2.0), update(1, 2.0), update(2, 2.0)]
    model.run(events)
    assert model.stats["fills"] == 3
    assert model.stats["refused"] > 0
    for row in (0, 1, 2):
        assert model.newest(row) == [fp32(3.0)] * 16
    assert model.stats["writebacks"] == 1


def test_replay_keeps_stream_order():
    forward = small_slice()
    forward.run([update(0, 2.0 ** 24), update(0, 1.0), update(0, 1.0)])
    assert forward.newest(0) == [0x4B800000] * 16

    backward = small_slice()
    backward.run([update(0, 1.0), update(0, 1.0), update(0, 2.0 ** 24)])
    assert backward.newest(0) == [0x4B800001] * 16


def test_stream_update_follows_replays():
    model = small_slice(fill_latency=5)
    model.run([update(0, 1.0), update(0, 1.0), update(0, 1.0), ("wait", 5), update(0, 2.0 ** 24), update(0, 1.0)])
    assert model.stats["updates"] == 5
    assert model.newest(0) == [0x4B800002] * 16


def test_miss_request_waits_for_writeback():
    model = SliceModel(sets=1, ways=1, entries=2, buffer=4, fill_latency=4, writeback_delay=40)
    model.run([update(0, 1.0), ("wait", 10), update(1, 1.0), ("wait", 10), update(0, 1.0)])
    accepted = dict((row, step) for step, row in model.accept_log)
    requests = [(step, row) for step, row in model.request_log if row == 0]
    assert len(requests) == 2
    assert requests[1][0] >= accepted[0]
    assert model.newest(0) == [fp32(2.0)] * 16


def test_fill_without_entry_is_dropped():
    model = small_slice()
    model.in_flight.append((0, 0, 5, 127, [1] * 16))
    model.run([("wait", 3)])
    assert model.stats["fill_drops"] == 1
    assert model.stats["fills"] == 0


def test_promote_adds_first_gradient():
    model = small_slice(hbm={7: (127, [3] * 8 + [0xFD] * 8)})
    model.run([update(7, 0.5)])
    assert model.newest(7) == [fp32(3.5)] * 8 + [fp32(-2.5)] * 8


def test_eviction_uses_chained_lfsr_states():
    model = SliceModel(sets=1, ways=1, entries=2, buffer=4, fill_latency=3)
    model.run([update(0, 0.3), ("wait", 8), update(1, 0.3), ("wait", 8), update(0, 0.3), ("wait", 8)])
    rows = [lane_add(0, bf16(0.3))] * 16
    states = [reset_seed(lane) for lane in range(8)]
    first = requantize(rows, states)
    second = requantize(rows, first[2])
    assert model.writebacks[0] == (0, first[0], first[1])
    assert model.writebacks[1] == (1, second[0], second[1])


# flush

def test_flush_writes_every_dirty_row():
    model = SliceModel(sets=4, ways=2, entries=4, buffer=8, fill_latency=3)
    rows = [0, 1, 2, 5, 6]
    events = [update(row, 1.0) for row in rows] + [("wait", 10), ("flush",)]
    model.run(events)
    assert model.flush_done
    assert sorted(row for row, _, _ in model.writebacks) == sorted(rows)
    for slot, (row, values, dirty, _) in model.contents().items():
        assert not dirty
    for row in rows:
        exponent, payload = model.hbm[row]
        assert [dequantize(code, exponent) for code in payload] == [fp32(1.0)] * 16


def test_flush_walk_in_set_order():
    model = SliceModel(sets=4, ways=2, entries=4, buffer=8, fill_latency=3)
    model.run([update(3, 1.0), update(2, 1.0), update(1, 1.0), update(0, 1.0), ("wait", 10), ("flush",)])
    assert [row for row, _, _ in model.writebacks] == [0, 1, 2, 3]


def test_flush_marks_open_entries():
    model = SliceModel(sets=4, ways=2, entries=4, buffer=8, fill_latency=60)
    model.run([update(1, 1.0), ("wait", 70), update(2, 1.0), update(1, 1.0), ("flush",)])
    assert model.flush_done
    assert [row for row, _, _ in model.writebacks] == [1, 2]
    exponent, payload = model.hbm[2]
    assert [dequantize(code, exponent) for code in payload] == [fp32(1.0)] * 16
    assert not any(dirty for _, _, dirty, _ in model.contents().values())


def test_flush_ignores_start_while_busy():
    model = SliceModel(sets=4, ways=2, entries=4, buffer=8, fill_latency=3, writeback_delay=50)
    model.run([update(0, 1.0), ("wait", 6), ("flush",), ("wait", 2), ("flush",)])
    assert [row for row, _, _ in model.writebacks] == [0]


def test_flush_gets_one_window_in_four():
    model = SliceModel(sets=128, ways=4, entries=16, buffer=64, fill_latency=3)
    warm = [update(row, 1.0) for row in range(4)] + [("wait", 10), ("flush",)]
    hits = [update(row % 4, 1.0) for row in range(2000)]
    model.run(warm + hits)
    assert model.flush_done_step is not None
    assert model.flush_done_step < 4 * 128 + 40
    assert model.stats["updates"] == 2004


def test_sums_survive_evictions_and_flush():
    generator = random.Random(11)
    model = SliceModel(sets=2, ways=2, entries=4, buffer=6,
                       fill_latency=lambda index: generator.randint(2, 40), writeback_delay=3)
    expected = {}
    events = []
    for _ in range(600):
        row = generator.randrange(10)
        values = [generator.randint(-2, 2) for _ in range(16)]
        sums = expected.setdefault(row, [0] * 16)
        for element in range(16):
            sums[element] += values[element]
        events.append(("update", row, [bf16(value) for value in values]))
        if generator.random() < 0.2:
            events.append(("wait", generator.randint(1, 30)))
    events.append(("flush",))
    model.run(events)
    assert model.flush_done
    assert model.stats["writebacks"] > 20
    assert not any(dirty for _, _, dirty, _ in model.contents().values())
    for row, sums in expected.items():
        assert model.newest(row) == [fp32(value) for value in sums], row
        exponent, payload = model.hbm[row]
        assert [dequantize(code, exponent) for code in payload] == [fp32(value) for value in sums], row
