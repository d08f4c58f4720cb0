import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from budgie_model.tokens import event_fields, key_from_ns, make_single, single_key, single_module  # noqa: E402
from budgie_model.window import EVENT_BOUND, EVENT_LATENCY, CoincidenceWindow, Settings  # noqa: E402

ORIGIN_NS = 1000.0


class WindowBench:
    def __init__(self, **settings):
        self.window = CoincidenceWindow(Settings(**settings))
        self.now = 0
        self.events = []
        self.totals = dict.fromkeys(
            ("energy_reject", "window_overflow", "multiples", "events", "event_drops"), 0)

    def feed(self, single=None, tick=None):
        event, counts = self.window.cycle(self.now, single, tick)
        if event is not None:
            self.events.append((self.now, event))
        for name in self.totals:
            self.totals[name] += getattr(counts, name)
        self.now += 1
        return self.now - 1

    def idle(self, cycles=10):
        for _ in range(cycles):
            self.feed()


def at(ns, module, energy=500):
    return make_single(key_from_ns(ORIGIN_NS + ns), energy=energy, module=module)


def tick_at(ns):
    return key_from_ns(ORIGIN_NS + ns)


def pair_modules(event):
    fields = event_fields(event)
    return single_module(fields["first"]), single_module(fields["second"])


# DESIGN REVIEW R1

def test_r1_tick_between_partners_gives_one_multiple_and_no_event():
    bench = WindowBench(window_bins=256, separation=8)
    bench.feed(at(0.0, 0))
    bench.feed(at(3.0, 16))
    bench.feed(tick=tick_at(4.5))
    bench.feed(at(6.5, 1))
    bench.feed(at(26.5, 8))
    bench.idle()
    assert bench.events == []
    assert bench.totals["multiples"] == 1
    assert bench.totals["event_drops"] == 0


def test_r1_single_failing_separation_with_b_instead_of_the_tick():
    bench = WindowBench(window_bins=256, separation=8)
    bench.feed(at(0.0, 0))
    bench.feed(at(3.0, 16))
    bench.feed(at(4.5, 20))
    bench.feed(at(6.5, 1))
    bench.feed(at(26.5, 8))
    bench.idle()
    assert bench.events == []
    # B has A and C, C has B and X
    assert bench.totals["multiples"] == 2


def test_r1_single_failing_separation_with_c_instead_of_the_tick():
    bench = WindowBench(window_bins=256, separation=8)
    bench.feed(at(0.0, 0))
    bench.feed(at(3.0, 16))
    bench.feed(at(4.5, 4))
    bench.feed(at(6.5, 1))
    bench.feed(at(26.5, 8))
    bench.idle()
    assert bench.events == []
    assert bench.totals["multiples"] == 1


def test_earlier_member_waits_for_the_later_close():
    bench = WindowBench(window_bins=256, separation=8)
    bench.feed(at(0.0, 0))
    bench.feed(at(3.0, 16))
    bench.feed(tick=tick_at(4.5))
    bench.idle(10)
    assert bench.events == []
    assert bench.window.held() == 2
    close = bench.feed(tick=tick_at(7.5))
    bench.idle()
    assert [cycle for cycle, _ in bench.events] == [close + EVENT_LATENCY]
    assert pair_modules(bench.events[0][1]) == (0, 16)
    assert bench.window.held() == 0


# SIMULTANEOUS CLOSE

def test_four_pairs_closing_together_send_three_and_drop_one():
    bench = WindowBench(window_bins=256, separation=13)
    for ns, module in ((0.0, 0), (0.1, 16), (0.2, 4), (0.3, 20), (0.4, 8), (0.5, 24), (0.6, 12), (0.9, 28)):
        bench.feed(at(ns, module))
    close = bench.feed(at(20.9, 2))
    bench.idle()
    assert [cycle for cycle, _ in bench.events] == [close + 4, close + 5, close + 6]
    assert [pair_modules(event) for _, event in bench.events] == [(0, 16), (4, 20), (8, 24)]
    assert bench.totals["events"] == 3
    assert bench.totals["event_drops"] == 1
    assert all(cycle - close <= EVENT_BOUND for cycle, _ in bench.events)


def test_later_close_never_overtakes_an_earlier_one():
    bench = WindowBench(window_bins=256, separation=13)
    for ns, module in ((0.0, 0), (0.1, 16), (0.2, 4), (0.3, 20)):
        bench.feed(at(ns, module))
    first_close = bench.feed(at(20.0, 2))
    bench.feed(at(20.5, 18))
    second_close = bench.feed(at(40.0, 6))
    bench.idle()
    assert [cycle for cycle, _ in bench.events] == [first_close + 4, first_close + 5, second_close + 4]


# EVENT FORMAT

def test_event_puts_lower_module_first_and_shifts_the_tof():
    bench = WindowBench(window_bins=256, separation=8, tof_shift=4)
    earlier = at(0.0, 20)
    later = at(2.0, 3)
    bench.feed(earlier)
    bench.feed(later)
    bench.feed(at(30.0, 9))
    bench.idle()
    fields = event_fields(bench.events[0][1])
    assert fields["first"] == later and fields["second"] == earlier
    assert fields["tof"] == -128 >> 4
    assert fields["delayed"] == 0


def test_tof_saturates():
    bench = WindowBench(window_bins=4095, separation=8, tof_shift=0)
    bench.feed(at(0.0, 1))
    bench.feed(at(50.0, 17))
    bench.feed(at(200.0, 5))
    bench.idle()
    assert event_fields(bench.events[0][1])["tof"] == 63


# ENERGY, EVICTION, FLUSH

def test_rejected_single_is_counted_stays_out_and_still_closes():
    bench = WindowBench(window_bins=256, separation=8, energy_low=100, energy_high=800)
    bench.feed(at(0.0, 0))
    bench.feed(at(1.0, 16, energy=900))
    bench.feed(at(3.0, 16))
    assert bench.window.held() == 2
    close = bench.feed(at(20.0, 5, energy=50))
    bench.idle()
    assert bench.totals["energy_reject"] == 2
    assert [cycle for cycle, _ in bench.events] == [close + EVENT_LATENCY]
    assert bench.window.held() == 0


def test_full_window_evicts_the_oldest_and_voids_its_partner():
    bench = WindowBench(window_bins=256, separation=16)
    bench.feed(at(0.0, 0))
    bench.feed(at(0.2, 16))
    for index in range(14):
        bench.feed(at(0.4 + 0.2 * index, 1 + index % 3))
    assert bench.window.held() == 16
    bench.feed(at(3.5, 2))
    assert bench.totals["window_overflow"] == 1
    bench.feed(at(30.0, 2))
    bench.idle()
    assert bench.events == []
    assert bench.totals["multiples"] == 0
    assert bench.window.held() == 1


def test_flush_empties_the_window_and_forgets_its_time():
    bench = WindowBench(window_bins=256, separation=8)
    bench.feed(at(0.0, 0))
    bench.feed(at(1.0, 16))
    assert bench.window.flush() == 2
    assert bench.window.time is None
    bench.feed(at(-5000.0, 3))
    assert bench.window.held() == 1
    held = [entry for entry in bench.window.slots if entry is not None]
    assert single_key(held[0].single) == key_from_ns(ORIGIN_NS - 5000.0)
