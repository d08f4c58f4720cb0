#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from budgie_model import BudgieCore  # noqa: E402
from budgie_model.core import CTRL, LAG, RUNNING, SECTORS, TIME_BASE  # noqa: E402
from budgie_model.tokens import key_from_cycle, make_single  # noqa: E402

DEPTHS = (16, 32, 48, 64, 96)
BUSY_LAGS = (32, 64, 127)
DISORDERS = (1000, 2000, 4000)
IDLE_LAGS = (32, 64, 80, 96, 112, 127)
LINK_PERIOD = 16
FULL_RATE = 1000.0


class Sources:
    """Each busy link offers one single every 16 cycles, its timestamp up to `disorder` cycles old."""

    def __init__(self, busy_links, disorder, seed):
        self.busy_links = busy_links
        self.disorder = disorder
        self.random = random.Random(seed)
        self.queues = [deque() for _ in range(SECTORS)]

    def produce(self, time_base, started):
        link = started % LINK_PERIOD
        if link not in self.busy_links:
            return
        age = self.random.randint(0, self.disorder)
        key = key_from_cycle(time_base - age, self.random.getrandbits(9))
        module = 2 * link + self.random.getrandbits(1)
        single = make_single(key, self.random.randrange(1024), self.random.getrandbits(11), module)
        self.queues[link].append(single)

    def offers(self):
        return [queue[0] if queue else None for queue in self.queues]

    def consume(self, accepted):
        for link, flag in enumerate(accepted):
            if flag:
                self.queues[link].popleft()


def simulate(case):
    name, depth, lag, disorder, cycles, settle = case
    busy_links = set(range(SECTORS)) if name == "busy" else set(range(SECTORS // 2))
    core = BudgieCore(fifo_depth=depth, with_window=False, overflow_is_error=False)
    sources = Sources(busy_links, disorder, seed=depth * 1000003 + lag * 101 + disorder)
    core.write(LAG, lag)
    core.write(TIME_BASE, 0)
    core.write(CTRL, 1)

    started = None
    accepted_in_window = 0
    largest = 0
    for cycle in range(cycles):
        if started is None and core.state == RUNNING:
            started = 0
        if started is not None:
            sources.produce(core.time_base, started)
            started += 1
        accepted, _ = core.step(sources.offers())
        sources.consume(accepted)
        if cycle >= settle:
            accepted_in_window += sum(accepted)
            largest = max(largest, *(len(fifo) for fifo in core.merge.fifos))

    losses = core.merge.overflows + core.counters["LATE_LANE0"] + core.counters["LATE_LANE1"]
    return {
        "case": name,
        "depth": depth,
        "lag": lag,
        "disorder": disorder,
        "per_kcycle": FULL_RATE * accepted_in_window / (cycles - settle),
        "largest": largest,
        "losses": losses,
        "skips": sum(core.skipped_slots),
    }


def print_rows(title, rows):
    print(title)
    print(f"{'depth':>5} {'lag':>4} {'disorder':>8} {'singles/kcycle':>14} {'largest FIFO':>12} "
          f"{'losses':>6} {'skipped slots':>13}")
    for row in rows:
        print(f"{row['depth']:>5} {row['lag']:>4} {row['disorder']:>8} {row['per_kcycle']:>14.1f} "
              f"{row['largest']:>12} {row['losses']:>6} {row['skips']:>13}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=120000)
    parser.add_argument("--settle", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--idle-disorder", type=int, default=0)
    arguments = parser.parse_args()

    cases = [("busy", depth, lag, disorder, arguments.cycles, arguments.settle)
             for depth in DEPTHS for lag in BUSY_LAGS for disorder in DISORDERS]
    cases += [("half_idle", depth, lag, arguments.idle_disorder, arguments.cycles, arguments.settle)
              for depth in DEPTHS for lag in IDLE_LAGS]
    with Pool(arguments.jobs) as pool:
        results = pool.map(simulate, cases)

    busy = [row for row in results if row["case"] == "busy"]
    idle = [row for row in results if row["case"] == "half_idle"]

    # SUMMARY PER DEPTH
    largest_idle_lag = max(IDLE_LAGS)
    print("Merge FIFO sizing, 16 links at one single per 16 cycles each "
          f"({arguments.cycles - arguments.settle} cycles after {arguments.settle} settling cycles)")
    print(f"{'depth':>5} | {'busy: worst singles/kcycle':>26} {'largest FIFO':>12} {'losses':>6} | "
          f"{'half idle, lag ' + str(largest_idle_lag) + ': singles/kcycle':>32} {'largest FIFO':>12} "
          f"{'losses':>6}")
    for depth in DEPTHS:
        rows = [row for row in busy if row["depth"] == depth]
        idle_row = next(row for row in idle if row["depth"] == depth and row["lag"] == largest_idle_lag)
        print(f"{depth:>5} | {min(row['per_kcycle'] for row in rows):>26.1f} "
              f"{max(row['largest'] for row in rows):>12} {sum(row['losses'] for row in rows):>6} | "
              f"{idle_row['per_kcycle']:>32.1f} {idle_row['largest']:>12} {idle_row['losses']:>6}")
    print()

    print_rows("Busy links, every lag and disorder", busy)
    print_rows(f"Lane 1 idle, disorder {arguments.idle_disorder}", idle)

    # CHOICE
    def full_rate(rows, rate):
        return all(row["per_kcycle"] >= rate - 0.5 and row["losses"] == 0 for row in rows)

    chosen = next((depth for depth in DEPTHS
                   if full_rate([row for row in busy if row["depth"] == depth], FULL_RATE)), None)
    if chosen is None:
        print("No depth reaches the full rate with busy links")
        return 1
    covered = [row["lag"] for row in idle
               if row["depth"] == chosen and full_rate([row], FULL_RATE / 2) and row["skips"] == 0]
    largest_lag = max(covered) if covered else None
    print(f"FIFO_DEPTH {chosen}")
    print(f"nearly_full at {chosen - 4} entries")
    print(f"largest LAG covered {largest_lag}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
