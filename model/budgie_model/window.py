from .tokens import (KEY_HALF, KEY_MASK, key_newest, make_event, ring_separation,
                     single_energy, single_key, single_module)

WINDOW_ENTRIES = 16
EVENT_LATENCY = 4
EVENT_BOUND = 6

OPEN = "open"
WAITING = "waiting"
PAIRED = "paired"


class Settings:
    def __init__(self, window_bins=256, energy_low=0, energy_high=1023, separation=8, tof_shift=4):
        self.window_bins = window_bins
        self.energy_low = energy_low
        self.energy_high = energy_high
        self.separation = separation
        self.tof_shift = tof_shift


class Entry:
    __slots__ = ("single", "key", "module", "count", "first", "state", "voided", "order")

    def __init__(self, single, order):
        self.single = single
        self.key = single_key(single)
        self.module = single_module(single)
        self.count = 0
        self.first = None
        self.state = OPEN
        self.voided = False
        self.order = order


class CycleCounts:
    __slots__ = ("energy_reject", "window_overflow", "multiples", "events", "event_drops")

    def __init__(self):
        self.energy_reject = 0
        self.window_overflow = 0
        self.multiples = 0
        self.events = 0
        self.event_drops = 0


class CoincidenceWindow:
    def __init__(self, settings=None, entries=WINDOW_ENTRIES):
        self.settings = settings or Settings()
        self.size = entries
        self.slots = [None] * entries
        self.time = None
        self.next_index = 0
        self.order = 0
        self.scheduled = []
        self.last_port = None

    def held(self):
        return sum(1 for entry in self.slots if entry is not None)

    def flush(self):
        held = self.held()
        self.slots = [None] * self.size
        self.time = None
        self.next_index = 0
        self.scheduled = []
        return held

    def cycle(self, now, single=None, tick=None):
        """One cycle with the merge outputs of this cycle; return (event at the port or None, counts)."""
        counts = CycleCounts()
        slots = self.slots
        width = self.settings.window_bins
        start_free = [index for index in range(self.size) if slots[index] is None]

        # port
        event = None
        sent = []
        if self.scheduled and self.scheduled[0][0] == now:
            _, event, members = self.scheduled.pop(0)
            counts.events += 1
            sent = members

        # window time
        accepted = None
        keys = [key for key in (tick,) if key is not None]
        if single is not None:
            keys.append(single_key(single))
            energy = single_energy(single)
            if self.settings.energy_low <= energy <= self.settings.energy_high:
                accepted = single
            else:
                counts.energy_reject += 1
        for key in keys:
            self.time = key if self.time is None else key_newest(self.time, key)

        # eviction
        evicted = None
        if accepted is not None and not start_free:
            candidates = [index for index in range(self.size) if slots[index].state != PAIRED]
            evicted = min(candidates, key=lambda index: slots[index].order)
            counts.window_overflow += 1
            self._void_dependents(evicted)
            slots[evicted] = None

        # decisions
        due = []
        if self.time is not None:
            for index, entry in enumerate(slots):
                if entry is None or entry.state != OPEN:
                    continue
                distance = (self.time - entry.key) & KEY_MASK
                if width < distance < KEY_HALF:
                    due.append(index)
        self._decide(now, due, counts)

        # new single
        if accepted is not None:
            self._enter(accepted, start_free, evicted, due)

        for index in sent:
            slots[index] = None
        return event, counts

    def _enter(self, single, start_free, evicted, due):
        slots = self.slots
        key = single_key(single)
        module = single_module(single)
        width = self.settings.window_bins
        separation = self.settings.separation

        partners = []
        for index, entry in enumerate(slots):
            if entry is None or entry.state != OPEN or index in due:
                continue
            if ((key - entry.key) & KEY_MASK) <= width and ring_separation(module, entry.module) >= separation:
                partners.append(index)

        index = evicted
        if index is None:
            ring = [(self.next_index + step) % self.size for step in range(self.size)]
            index = next(candidate for candidate in ring if candidate in start_free)
        self.next_index = (index + 1) % self.size
        entry = Entry(single, self.order)
        self.order += 1
        for partner in partners:
            other = slots[partner]
            if other.count == 0:
                other.first = index
            other.count = min(2, other.count + 1)
        if partners:
            entry.count = min(2, len(partners))
            entry.first = min(partners, key=lambda partner: slots[partner].order)
        slots[index] = entry

    def _decide(self, now, due, counts):
        slots = self.slots
        freed = []
        multiples = []
        waiting = []
        pairs = []
        for index in due:
            entry = slots[index]
            if entry.count >= 2:
                counts.multiples += 1
                multiples.append(index)
                freed.append(index)
            elif entry.count == 0 or entry.voided:
                freed.append(index)
            else:
                partner = slots[entry.first]
                if partner.order > entry.order:
                    waiting.append(index)
                elif partner.count == 1 and not partner.voided:
                    pairs.append((entry.first, index))
                else:
                    freed.append(index)

        for index in waiting:
            slots[index].state = WAITING
        for index in multiples:
            self._void_dependents(index)
        for index in freed:
            slots[index] = None

        # events of this close, later member's key order
        pairs.sort(key=lambda pair: (self._key_rank(slots[pair[1]].key), slots[pair[1]].order))
        for earlier, later in pairs:
            port = now + EVENT_LATENCY
            if self.last_port is not None and self.last_port >= port:
                port = self.last_port + 1
            if port > now + EVENT_BOUND:
                counts.event_drops += 1
                slots[earlier] = None
                slots[later] = None
                continue
            self.last_port = port
            slots[earlier].state = PAIRED
            slots[later].state = PAIRED
            self.scheduled.append((port, self._event(slots[earlier], slots[later]), (earlier, later)))

    def _key_rank(self, key):
        return (key - self.time) & KEY_MASK

    def _void_dependents(self, index):
        slots = self.slots
        for other_index, other in enumerate(slots):
            if other is None or other_index == index or other.state == PAIRED:
                continue
            if other.count == 1 and other.first == index:
                other.voided = True
                if other.state == WAITING:
                    slots[other_index] = None

    def _event(self, earlier, later):
        first, second = earlier, later
        if later.module < earlier.module:
            first, second = later, earlier
        return make_event(first.single, second.single, self.settings.tof_shift)
