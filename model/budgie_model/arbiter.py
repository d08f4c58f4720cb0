from .tokens import key_before, make_marker, make_token, single_key

SKID_ENTRIES = 2


class SectorSkid:
    def __init__(self):
        self.entries = []
        self.ready = False

    def head(self):
        return self.entries[0] if self.entries else None

    def end_cycle(self, transfer, taken, accept_next):
        if taken:
            self.entries.pop(0)
        if transfer is not None:
            assert len(self.entries) < SKID_ENTRIES, "transfer into a full skid buffer"
            self.entries.append(transfer)
        self.ready = accept_next and len(self.entries) < SKID_ENTRIES

    def flush(self):
        held = len(self.entries)
        self.entries = []
        return held


class LaneArbiter:
    def __init__(self, sectors):
        self.sectors = list(sectors)
        self.last_pick = len(self.sectors) - 1

    def reset(self):
        self.last_pick = len(self.sectors) - 1

    def slot(self, skids, marker_key, last_key, last_key_valid):
        """Return (token, sector taken or None, True when a late single was dropped)."""
        count = len(self.sectors)
        for step in range(1, count + 1):
            index = (self.last_pick + step) % count
            sector = self.sectors[index]
            single = skids[sector].head()
            if single is None:
                continue
            self.last_pick = index
            if last_key_valid and key_before(single_key(single), last_key):
                return make_marker(marker_key), sector, True
            return make_token(single), sector, False
        return make_marker(marker_key), None, False
