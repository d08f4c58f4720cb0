from .tokens import EMPTY, KEY_LSB, KEY_MASK, KIND_LSB, MARKER, SINGLE, key_before, token_le

HEAP_LEVELS = 11
INIT_CYCLES = 512


class ReplaceTopHeap:
    def __init__(self, levels=HEAP_LEVELS):
        self.levels = levels
        self.size = (1 << levels) - 1
        self.nodes = [EMPTY] * self.size

    def clear(self):
        self.nodes = [EMPTY] * self.size

    def replace_top(self, token):
        """Return (emitted token, True when the new token passed straight through)."""
        nodes = self.nodes
        root = nodes[0]
        if token_le(token, root):
            return token, True

        # sift down
        size = self.size
        position = 0
        while True:
            left = 2 * position + 1
            if left >= size:
                break
            left_token = nodes[left]
            right_token = nodes[left + 1]
            if token_le(token, left_token) and token_le(token, right_token):
                break
            if token_le(left_token, right_token):
                nodes[position] = left_token
                position = left
            else:
                nodes[position] = right_token
                position = left + 1
        nodes[position] = token
        return root, False

    def count_kind(self, kind):
        return sum(1 for node in self.nodes if node >> KIND_LSB == kind)


class HeapLane:
    def __init__(self, levels=HEAP_LEVELS):
        self.heap = ReplaceTopHeap(levels)
        self.last_key = 0
        self.last_key_valid = False
        self.held = 0
        self.late_drops = 0

    def initialise(self):
        self.heap.clear()
        self.last_key_valid = False
        self.held = 0

    def take(self, token):
        """Run one slot and return the token that leaves the lane, or None."""
        emitted, passed = self.heap.replace_top(token)
        kind = emitted >> KIND_LSB
        if not passed:
            if token >> KIND_LSB == SINGLE:
                self.held += 1
            if kind == SINGLE:
                self.held -= 1
        if kind != MARKER and kind != SINGLE:
            return None

        key = (emitted >> KEY_LSB) & KEY_MASK
        if self.last_key_valid and key_before(key, self.last_key):
            if kind == SINGLE:
                self.late_drops += 1
            return None
        self.last_key = key
        self.last_key_valid = True
        return emitted
