from collections import deque

from .core import CTRL, RUNNING, SECTORS, TIME_BASE


class LinkDriver:
    """Feeds queued singles into the sector links and records what leaves the merge and the port."""

    def __init__(self, core, record_merge=True):
        self.core = core
        self.queues = [deque() for _ in range(SECTORS)]
        self.record_merge = record_merge
        self.events = []
        self.merged = []
        self.accepted = 0

    def send(self, link, single):
        self.queues[link].append(single)

    def start(self, time_base=0, limit=2000):
        self.core.write(TIME_BASE, time_base)
        self.core.write(CTRL, 1)
        for _ in range(limit):
            if self.core.state == RUNNING:
                return
            self.step()
        raise AssertionError("lanes did not start")

    def step(self):
        core = self.core
        offers = [queue[0] if queue else None for queue in self.queues]
        accepted, event = core.step(offers)
        for link, flag in enumerate(accepted):
            if flag:
                self.queues[link].popleft()
                self.accepted += 1
        if event is not None:
            self.events.append((core.cycle - 1, event))
        if self.record_merge:
            single, tick = core.merge_out
            if tick is not None:
                self.merged.append(("tick", tick))
            if single is not None:
                self.merged.append(("single", single))
        return accepted

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def pending(self):
        return sum(len(queue) for queue in self.queues)
