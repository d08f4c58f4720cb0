from .arbiter import LaneArbiter, SectorSkid
from .heap import HEAP_LEVELS, INIT_CYCLES, HeapLane
from .merge import FIFO_DEPTH, NEARLY_FULL_MARGIN, LaneMerge
from .tokens import COARSE_MASK, FINE_BITS, KIND_LSB, SINGLE
from .window import CoincidenceWindow, Settings

SECTORS = 16
FLUSH_CYCLES = 2
COUNTER_MAX = 0xFFFFFFFF
ID_CODE = 0xBC01
REVISION = 0

STOPPED = "stopped"
FLUSH = "flush"
INIT = "init"
RUNNING = "running"

# REGISTER MAP
ID = 0x00
CTRL = 0x04
TIME_BASE = 0x08
LAG = 0x0C
WINDOW = 0x10
ENERGY = 0x14
SEPARATION = 0x18
TOF_SHIFT = 0x1C
DELAY_OFFSET = 0x20
COUNTERS = {
    0x40: "SINGLES_IN",
    0x44: "LATE_LANE0",
    0x48: "LATE_LANE1",
    0x4C: "ENERGY_REJECT",
    0x50: "WINDOW_OVERFLOW",
    0x54: "MULTIPLES",
    0x58: "EVENTS",
    0x5C: "EVENT_DROPS",
    0x60: "FLUSHED",
    0x64: "DELAYED_EVENTS",
    0x68: "DELAYED_DROPS",
}
COUNTER_ADDRESS = {name: address for address, name in COUNTERS.items()}
LAG_RESET = 32

OKAY = "OKAY"
SLVERR = "SLVERR"


class BudgieCore:
    def __init__(self, lanes=2, fifo_depth=FIFO_DEPTH, nearly_full_margin=NEARLY_FULL_MARGIN,
                 heap_levels=HEAP_LEVELS, init_cycles=INIT_CYCLES, with_window=True,
                 overflow_is_error=True):
        assert lanes in (1, 2)
        self.lanes = lanes
        self.fifo_depth = fifo_depth
        self.nearly_full_margin = nearly_full_margin
        self.heap_levels = heap_levels
        self.init_cycles = init_cycles
        self.with_window = with_window
        self.overflow_is_error = overflow_is_error
        self.settings = Settings()
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.cycle = 0
        self.time_base = 0
        self.time_valid = False
        self.run = False
        self.lag = LAG_RESET
        self.state = STOPPED
        self.lanes_initialised = False
        self.init_remaining = 0
        self.flush_remaining = 0
        self.slot_phase = True
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.pending_writes = []

        per_lane = SECTORS // self.lanes
        self.skids = [SectorSkid() for _ in range(SECTORS)]
        self.arbiters = [LaneArbiter(range(lane * per_lane, (lane + 1) * per_lane))
                         for lane in range(self.lanes)]
        self.heaps = [HeapLane(self.heap_levels) for _ in range(self.lanes)]
        self.merge = LaneMerge(self.lanes, self.fifo_depth, self.nearly_full_margin,
                               self.overflow_is_error)
        self.window = CoincidenceWindow(self.settings)
        self.lane_out = [None] * self.lanes
        self.merge_out = (None, None)
        self.skipped_slots = [0] * self.lanes

    def cfg_reset(self):
        fresh = Settings()
        for name in vars(fresh):
            setattr(self.settings, name, getattr(fresh, name))

    # REGISTER ACCESS

    def write(self, address, value):
        if address in (CTRL, TIME_BASE, LAG) or address in COUNTERS:
            self.pending_writes.append((address, value & 0xFFFFFFFF))
            return OKAY
        if address == WINDOW:
            self.settings.window_bins = value & 0xFFF
        elif address == ENERGY:
            self.settings.energy_low = value & 0x3FF
            self.settings.energy_high = (value >> 16) & 0x3FF
        elif address == SEPARATION:
            self.settings.separation = value & 0x1F
        elif address == TOF_SHIFT:
            self.settings.tof_shift = value & 0xF
        elif address not in (ID, DELAY_OFFSET):
            return SLVERR
        return OKAY

    def read(self, address):
        settings = self.settings
        if address == ID:
            return (ID_CODE << 16) | (REVISION << 8) | self.lanes, OKAY
        if address == CTRL:
            lanes_ready = self.lanes_initialised and self.state == RUNNING
            return (int(self.run) | (int(self.time_valid) << 1) | (int(lanes_ready) << 2)
                    | (int(self.state == INIT) << 3)), OKAY
        if address == TIME_BASE:
            return self.time_base, OKAY
        if address == LAG:
            return self.lag, OKAY
        if address == WINDOW:
            return settings.window_bins, OKAY
        if address == ENERGY:
            return settings.energy_low | (settings.energy_high << 16), OKAY
        if address == SEPARATION:
            return settings.separation, OKAY
        if address == TOF_SHIFT:
            return settings.tof_shift, OKAY
        if address == DELAY_OFFSET:
            return 0, OKAY
        if address in COUNTERS:
            return self.counters[COUNTERS[address]], OKAY
        return 0, SLVERR

    def counter(self, name):
        return self.counters[name]

    def marker_key(self):
        return ((self.time_base - self.lag) & COARSE_MASK) << FINE_BITS

    def held_singles(self):
        in_lanes = sum(heap.held for heap in self.heaps)
        in_lanes += sum(1 for token in self.lane_out if token is not None and token >> KIND_LSB == SINGLE)
        in_merge = self.merge.held() + (1 if self.merge_out[0] is not None else 0)
        in_skids = sum(len(skid.entries) for skid in self.skids)
        return in_skids + in_lanes + in_merge + self.window.held()

    # CYCLE

    def step(self, offers=None):
        """Run one clk_core cycle; offers[k] is the single on sector link k or None.

        Register writes made before the call act at the end of this cycle.
        Return (accepted flags per link, event on the east port or None).
        """
        increments = dict.fromkeys(self.counters, 0)
        state = self.state
        running = state == RUNNING

        # sector links
        offers = offers or [None] * SECTORS
        accepted = [offer is not None and skid.ready for offer, skid in zip(offers, self.skids)]
        increments["SINGLES_IN"] += sum(accepted)

        # lane slots
        taken = [False] * SECTORS
        lane_out = [None] * self.lanes
        if running and self.slot_phase:
            marker_key = self.marker_key()
            for lane in range(self.lanes):
                if self.merge.nearly_full(lane):
                    self.skipped_slots[lane] += 1
                    continue
                heap = self.heaps[lane]
                token, sector, late = self.arbiters[lane].slot(
                    self.skids, marker_key, heap.last_key, heap.last_key_valid)
                if sector is not None:
                    taken[sector] = True
                late_before = heap.late_drops
                lane_out[lane] = heap.take(token)
                late_count = int(late) + heap.late_drops - late_before
                increments["LATE_LANE%d" % lane] += late_count

        # merge and window
        event = None
        if state != FLUSH:
            merge_out = self.merge.cycle(self.lane_out)
            if self.with_window:
                single, tick = self.merge_out
                event, counts = self.window.cycle(self.cycle, single, tick)
                for name in counts.__slots__:
                    increments[name.upper()] += getattr(counts, name)
            self.merge_out = merge_out
            self.lane_out = lane_out

        # run control
        clears, load = self._apply_writes()
        if state == INIT:
            self.init_remaining -= 1
            self.lanes_initialised = self.init_remaining == 0
        if state == FLUSH:
            self.flush_remaining -= 1
        next_state = self._next_state(load)

        # skid buffers
        for link, skid in enumerate(self.skids):
            skid.end_cycle(offers[link] if accepted[link] else None, taken[link],
                           next_state == RUNNING)

        if state == FLUSH:
            increments["FLUSHED"] += self._flush()
        self._update_counters(increments, clears)

        if running:
            self.slot_phase = not self.slot_phase
        if next_state == INIT and state != INIT:
            self._start_init()
        self.state = next_state
        self.time_base = load if load is not None else (self.time_base + 1) & COARSE_MASK
        self.cycle += 1
        return accepted, event

    # RUN CONTROL

    def _apply_writes(self):
        clears = set()
        load = None
        for address, value in self.pending_writes:
            if address == CTRL:
                self.run = bool(value & 1)
            elif address == TIME_BASE:
                load = value & COARSE_MASK
            elif address == LAG:
                self.lag = value & 0x7F
            else:
                clears.add(COUNTERS[address])
        self.pending_writes = []
        return clears, load

    def _next_state(self, load):
        if load is not None:
            self.time_valid = True
            self.lanes_initialised = False
            self.flush_remaining = FLUSH_CYCLES
            return FLUSH
        if self.state == FLUSH and self.flush_remaining > 0:
            return FLUSH
        if self.state == INIT and not self.lanes_initialised:
            return INIT
        if self.run and self.time_valid:
            return RUNNING if self.lanes_initialised else INIT
        return STOPPED

    def _start_init(self):
        self.init_remaining = self.init_cycles
        for heap in self.heaps:
            heap.initialise()
        self.slot_phase = True

    def _flush(self):
        held = self.held_singles()
        for skid in self.skids:
            skid.flush()
        for heap in self.heaps:
            heap.initialise()
        for arbiter in self.arbiters:
            arbiter.reset()
        self.merge.flush()
        self.window.flush()
        self.lane_out = [None] * self.lanes
        self.merge_out = (None, None)
        return held

    def _update_counters(self, increments, clears):
        for name, value in increments.items():
            if name in clears:
                self.counters[name] = 0
            elif value:
                self.counters[name] = min(COUNTER_MAX, self.counters[name] + value)
