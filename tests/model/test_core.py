import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from budgie_model import BudgieCore  # noqa: E402
from budgie_model.core import (COUNTER_ADDRESS, CTRL, DELAY_OFFSET, ENERGY, FLUSH, ID, INIT, LAG,  # noqa: E402
                               RUNNING, SEPARATION, SLVERR, STOPPED, TIME_BASE, WINDOW)
from budgie_model.drive import LinkDriver  # noqa: E402
from budgie_model.tokens import (FINE_BITS, event_fields, make_single, single_key,  # noqa: E402
                                 single_module)

HEAP_DELAY_CYCLES = 2 * 2047
NS = 64


def started(time_base=100000, lanes=2, registers=None):
    core = BudgieCore(lanes=lanes)
    for address, value in (registers or {}).items():
        core.write(address, value)
    driver = LinkDriver(core)
    driver.start(time_base)
    return core, driver


def tick_grid(driver, core):
    """Run until markers leave the heaps and return a marker key that is still inside them."""
    driver.run(HEAP_DELAY_CYCLES + 400)
    ticks = [value for kind, value in driver.merged if kind == "tick"]
    assert ticks, "no marker reached the window"
    coarse = core.time_base - 200
    if (coarse - (ticks[-1] >> FINE_BITS)) % 2:
        coarse -= 1
    return coarse << FINE_BITS


def segment(driver, first_key, last_key):
    items = []
    for kind, value in driver.merged:
        key = single_key(value) if kind == "single" else value
        if first_key <= key <= last_key:
            items.append((kind, key))
    return items


def pair_modules(event):
    fields = event_fields(event)
    return single_module(fields["first"]), single_module(fields["second"])


# DESIGN REVIEW R1

def test_r1_through_the_core_tick_between_partners():
    core, driver = started(registers={WINDOW: 256, SEPARATION: 8})
    grid = tick_grid(driver, core)
    a_key = grid - 288
    b_key = a_key + 3 * NS
    c_key = a_key + 416
    driver.send(0, make_single(a_key, module=0))
    driver.send(1, make_single(b_key, module=16))
    driver.send(2, make_single(c_key, module=1))
    driver.run(HEAP_DELAY_CYCLES + 600)
    assert segment(driver, a_key, c_key) == [
        ("single", a_key), ("single", b_key), ("tick", grid), ("single", c_key)]
    assert driver.events == []
    assert core.counter("MULTIPLES") == 1
    assert core.counter("EVENTS") == 0


def test_r1_through_the_core_single_failing_separation():
    core, driver = started(registers={WINDOW: 256, SEPARATION: 8})
    grid = tick_grid(driver, core)
    a_key = grid + 1 * NS
    keys = [a_key, a_key + 192, a_key + 288, a_key + 416]
    for link, (key, module) in enumerate(zip(keys, (0, 16, 20, 1))):
        driver.send(8 + link if link % 2 else link, make_single(key, module=module))
    driver.run(HEAP_DELAY_CYCLES + 600)
    assert segment(driver, keys[0], keys[-1]) == [("single", key) for key in keys]
    assert driver.events == []
    assert core.counter("MULTIPLES") == 2


# SIMULTANEOUS CLOSE

def test_four_pairs_closing_together_through_the_core():
    core, driver = started(registers={WINDOW: 256, SEPARATION: 13})
    grid = tick_grid(driver, core)
    group = [(0.0, 0), (0.1, 16), (0.2, 4), (0.3, 20), (0.4, 8), (0.5, 24), (0.6, 12), (0.9, 28)]
    for index, (ns, module) in enumerate(group):
        link = index if index < 4 else 4 + index
        driver.send(link, make_single(grid + 2 * NS + round(ns * NS), module=module))
    driver.send(5, make_single(grid + 22 * NS + 58, module=2))
    driver.run(HEAP_DELAY_CYCLES + 600)
    assert [pair_modules(event) for _, event in driver.events] == [(0, 16), (4, 20), (8, 24)]
    cycles = [cycle for cycle, _ in driver.events]
    assert cycles == [cycles[0], cycles[0] + 1, cycles[0] + 2]
    assert core.counter("EVENTS") == 3
    assert core.counter("EVENT_DROPS") == 1


# LATE SECTOR

def test_sector_restarting_fifty_ms_behind_does_not_stop_its_lane():
    core, driver = started(registers={LAG: 32})
    generator = random.Random(3)
    restart = 6000
    behind = 50_000_000 // 8
    late_sector = 3
    late_accepted = 0
    healthy_sent = []
    for cycle in range(restart + 12000):
        link = cycle % 16
        coarse = core.time_base - 40 - generator.randrange(8)
        if link == late_sector and cycle >= restart:
            coarse -= behind
        single = make_single((coarse << FINE_BITS) | generator.getrandbits(9), module=2 * link,
                             energy=generator.randrange(1024))
        driver.send(link, single)
        if link != late_sector or cycle < restart:
            healthy_sent.append(single)
        accepted = driver.step()
        if accepted[late_sector] and cycle >= restart:
            late_accepted += 1

    assert driver.pending() <= 16
    merged = [value for kind, value in driver.merged if kind == "single"]
    keys = [single_key(value) for value in merged]
    assert keys == sorted(keys)
    old_enough = set(healthy_sent[:-2 * HEAP_DELAY_CYCLES])
    assert old_enough <= set(merged)
    assert all(single_key(value) > single_key(healthy_sent[0]) for value in merged
               if single_module(value) == 2 * late_sector and value not in healthy_sent)
    assert late_accepted > 700
    assert core.counter("LATE_LANE0") == late_accepted - len(core.skids[late_sector].entries)
    assert core.counter("LATE_LANE1") == 0
    assert core.counter("SINGLES_IN") == driver.accepted


# SORTING AND MERGE

def test_disordered_links_come_out_sorted_complete_and_once():
    core, driver = started(registers={ENERGY: 1023})
    generator = random.Random(21)
    sent = []
    for cycle in range(16000):
        link = cycle % 16
        coarse = core.time_base - 40 - generator.randrange(1500)
        single = make_single((coarse << FINE_BITS) | generator.getrandbits(9),
                             crystal=cycle & 0x7FF, module=2 * link + (cycle >> 4) % 2)
        driver.send(link, single)
        sent.append(single)
        driver.step()
    merged = [value for kind, value in driver.merged if kind == "single"]
    keys = [single_key(value) for value in merged]
    assert keys == sorted(keys)
    assert len(set(merged)) == len(merged)
    assert set(merged) <= set(sent)
    late = core.counter("LATE_LANE0") + core.counter("LATE_LANE1")
    assert late == 0
    before_window = core.held_singles() - (core.merge_out[0] is not None)
    assert len(merged) + before_window == core.counter("SINGLES_IN") == driver.accepted
    assert len(merged) > 9000


# TIME BASE LOAD

def test_time_base_load_to_an_earlier_time_flushes_and_counts_everything():
    core, driver = started(time_base=2_000_000, registers={ENERGY: 1023})
    generator = random.Random(9)
    for cycle in range(7000):
        link = cycle % 16
        coarse = core.time_base - 30 - generator.randrange(500)
        driver.send(link, make_single(coarse << FINE_BITS, module=2 * link))
        driver.step()
    core.write(TIME_BASE, 1_000_000)
    driver.step()
    assert core.state == FLUSH
    held = core.held_singles()
    assert held > 3000
    while core.state == FLUSH:
        assert not any(skid.ready for skid in core.skids)
        driver.step()
    assert core.held_singles() == 0
    assert core.counter("FLUSHED") == held
    in_count = core.counter("SINGLES_IN")
    gone = core.counter("LATE_LANE0") + core.counter("LATE_LANE1") + core.counter("ENERGY_REJECT")
    assert core.counter("FLUSHED") == in_count - gone
    assert core.state == INIT
    assert core.read(CTRL)[0] == 0b1011

    while core.state != RUNNING:
        driver.step()
    assert core.time_base < 1_001_000
    late_before = core.counter("LATE_LANE0") + core.counter("LATE_LANE1")
    rejected_before = core.counter("ENERGY_REJECT")
    sent = 0
    for cycle in range(6000):
        link = cycle % 16
        if cycle < 1600:
            driver.send(link, make_single((core.time_base - 30) << FINE_BITS, module=2 * link))
            sent += 1
        driver.step()
    assert core.counter("LATE_LANE0") + core.counter("LATE_LANE1") == late_before
    assert core.counter("ENERGY_REJECT") - rejected_before == sent
    assert core.counter("FLUSHED") == in_count - gone


# RUN CONTROL AND REGISTERS

def test_pause_keeps_contents_and_holds_the_links():
    core, driver = started()
    for cycle in range(800):
        driver.send(cycle % 16, make_single((core.time_base - 20) << FINE_BITS, module=1))
        driver.step()
    core.write(CTRL, 0)
    driver.step()
    held = core.held_singles()
    queued = driver.pending()
    driver.run(300)
    assert core.state == STOPPED
    assert not any(skid.ready for skid in core.skids)
    assert core.held_singles() == held
    assert driver.pending() == queued
    core.write(CTRL, 1)
    driver.run(400)
    assert core.state == RUNNING
    assert driver.pending() == 0
    assert core.counter("FLUSHED") == 0


def test_lanes_start_only_after_a_time_base_load_and_run():
    core = BudgieCore()
    driver = LinkDriver(core)
    core.write(CTRL, 1)
    driver.run(50)
    assert core.state == STOPPED
    assert core.read(CTRL)[0] == 0b0001
    core.write(TIME_BASE, 5)
    driver.run(5)
    assert core.state == INIT
    assert core.read(CTRL)[0] == 0b1011
    driver.run(600)
    assert core.read(CTRL)[0] == 0b0111


def test_counter_clear_wins_over_an_increment_in_the_same_cycle():
    core, driver = started()
    driver.send(0, make_single(core.time_base << FINE_BITS))
    driver.send(1, make_single(core.time_base << FINE_BITS))
    core.write(COUNTER_ADDRESS["SINGLES_IN"], 0)
    driver.step()
    assert driver.accepted == 2
    assert core.counter("SINGLES_IN") == 0
    core.counters["SINGLES_IN"] = 0xFFFFFFFE
    for link in range(3):
        driver.send(link, make_single(core.time_base << FINE_BITS))
    driver.step()
    assert core.counter("SINGLES_IN") == 0xFFFFFFFF


def test_register_map_edges():
    core = BudgieCore(lanes=1)
    assert core.read(ID) == (0xBC010001, "OKAY")
    assert core.write(0x3C, 1) == SLVERR
    assert core.read(0x3C) == (0, SLVERR)
    assert core.write(DELAY_OFFSET, 1000) == "OKAY"
    assert core.read(DELAY_OFFSET)[0] == 0
    core.write(LAG, 0x1FF)
    core.step()
    assert core.read(LAG)[0] == 0x7F
    assert core.read(COUNTER_ADDRESS["LATE_LANE1"])[0] == 0


def test_single_lane_core_sends_a_pair():
    core, driver = started(lanes=1, registers={WINDOW: 256, SEPARATION: 8})
    base = (core.time_base - 10) << FINE_BITS
    driver.send(3, make_single(base, module=2))
    driver.send(12, make_single(base + 100, module=18))
    driver.run(HEAP_DELAY_CYCLES * 2 + 400)
    assert [pair_modules(event) for _, event in driver.events] == [(2, 18)]


def test_links_transfer_only_while_running():
    core, driver = started()
    generator = random.Random(11)
    transfers_outside = 0
    for cycle in range(4000):
        if generator.random() < 0.004:
            core.write(CTRL, generator.getrandbits(1))
        if generator.random() < 0.001:
            core.write(TIME_BASE, generator.getrandbits(25))
        driver.send(cycle % 16, make_single((core.time_base - 20) << FINE_BITS, module=3))
        state = core.state
        if any(driver.step()) and state != RUNNING:
            transfers_outside += 1
    assert transfers_outside == 0
    assert driver.accepted > 1000


def test_cfg_reset_alone_restores_settings_and_keeps_traffic():
    core, driver = started(registers={WINDOW: 100, SEPARATION: 3})
    for cycle in range(600):
        driver.send(cycle % 16, make_single((core.time_base - 20) << FINE_BITS, module=cycle % 32))
        driver.step()
    before = core.counter("SINGLES_IN")
    held = core.held_singles()
    core.cfg_reset()
    assert core.read(WINDOW)[0] == 256
    assert core.read(SEPARATION)[0] == 8
    assert core.state == RUNNING
    assert core.held_singles() == held
    for cycle in range(200):
        driver.send(cycle % 16, make_single((core.time_base - 20) << FINE_BITS, module=cycle % 32))
        driver.step()
    assert core.counter("SINGLES_IN") == before + 200
    assert core.counter("FLUSHED") == 0
