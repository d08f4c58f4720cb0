from collections import deque

from .tokens import KEY_LSB, KEY_MASK, KIND_LSB, MARKER, SINGLE, SINGLE_MASK, key_newest, token_le

FIFO_DEPTH = 64
NEARLY_FULL_MARGIN = 4


class FifoOverflow(AssertionError):
    pass


class LaneMerge:
    def __init__(self, lanes=2, depth=FIFO_DEPTH, nearly_full_margin=NEARLY_FULL_MARGIN,
                 overflow_is_error=True):
        self.lanes = lanes
        self.depth = depth
        self.threshold = depth - nearly_full_margin
        self.overflow_is_error = overflow_is_error
        self.fifos = [deque() for _ in range(lanes)]
        self.overflows = 0
        self.largest = [0] * lanes

    def nearly_full(self, lane):
        return len(self.fifos[lane]) >= self.threshold

    def held(self):
        return sum(1 for fifo in self.fifos for token in fifo if token >> KIND_LSB == SINGLE)

    def flush(self):
        held = self.held()
        for fifo in self.fifos:
            fifo.clear()
        return held

    def cycle(self, arrivals):
        """Pop from the heads, then push this cycle's lane tokens; return (single or None, tick key or None)."""
        single, tick = self._pop() if self.lanes == 2 else self._pop_single_lane()
        for lane, token in enumerate(arrivals):
            if token is not None:
                self._push(lane, token)
        return single, tick

    # POP

    def _pop_single_lane(self):
        fifo = self.fifos[0]
        if not fifo:
            return None, None
        token = fifo.popleft()
        if token >> KIND_LSB == MARKER:
            return None, (token >> KEY_LSB) & KEY_MASK
        return token & SINGLE_MASK, None

    def _pop(self):
        first, second = self.fifos
        if not first or not second:
            return None, None

        # marker retirement
        heads = (first[0], second[0])
        retire = [
            heads[lane] >> KIND_LSB == MARKER and token_le(heads[lane], heads[1 - lane])
            for lane in (0, 1)
        ]
        tick = None
        for lane in (0, 1):
            if retire[lane]:
                key = (heads[lane] >> KEY_LSB) & KEY_MASK
                tick = key if tick is None else key_newest(tick, key)

        # single output
        candidates = []
        for lane in (0, 1):
            fifo = self.fifos[lane]
            position = 1 if retire[lane] else 0
            candidates.append(fifo[position] if len(fifo) > position else None)
        single = None
        if candidates[0] is not None and candidates[1] is not None:
            lane = 0 if token_le(candidates[0], candidates[1]) else 1
            if candidates[lane] >> KIND_LSB == SINGLE:
                single = (lane, candidates[lane])

        for lane in (0, 1):
            if retire[lane]:
                self.fifos[lane].popleft()
        if single is None:
            return None, tick
        self.fifos[single[0]].popleft()
        return single[1] & SINGLE_MASK, tick

    # PUSH

    def _push(self, lane, token):
        fifo = self.fifos[lane]
        if token >> KIND_LSB == MARKER and fifo and fifo[-1] >> KIND_LSB == MARKER:
            fifo[-1] = token
            return
        if len(fifo) >= self.depth:
            self.overflows += 1
            if self.overflow_is_error:
                raise FifoOverflow(f"lane {lane} merge FIFO full when a token arrived")
            return
        fifo.append(token)
        if len(fifo) > self.largest[lane]:
            self.largest[lane] = len(fifo)
