KEY_BITS = 34
KEY_MASK = (1 << KEY_BITS) - 1
KEY_HALF = 1 << (KEY_BITS - 1)
FINE_BITS = 9
COARSE_BITS = 25
COARSE_MASK = (1 << COARSE_BITS) - 1
FINE_BINS_PER_NS = 64

KEY_LSB = 26
ENERGY_LSB = 16
CRYSTAL_LSB = 5
SINGLE_MASK = (1 << 60) - 1

EMPTY = 0
MARKER = 1
SINGLE = 2
KIND_LSB = 60

MODULES = 32
TOF_MIN = -64
TOF_MAX = 63


# SINGLES

def make_single(key, energy=500, crystal=0, module=0):
    return ((key & KEY_MASK) << KEY_LSB) | ((energy & 0x3FF) << ENERGY_LSB) \
        | ((crystal & 0x7FF) << CRYSTAL_LSB) | (module & 0x1F)


def single_key(single):
    return (single >> KEY_LSB) & KEY_MASK


def single_energy(single):
    return (single >> ENERGY_LSB) & 0x3FF


def single_module(single):
    return single & 0x1F


def key_from_ns(ns):
    return round(ns * FINE_BINS_PER_NS) & KEY_MASK


def key_from_cycle(cycle, fine=0):
    return (((cycle & COARSE_MASK) << FINE_BITS) | fine) & KEY_MASK


# KEY ORDER

def key_before(a, b):
    difference = (b - a) & KEY_MASK
    return 0 < difference < KEY_HALF


def key_at_or_before(a, b):
    return ((b - a) & KEY_MASK) < KEY_HALF


def key_newest(a, b):
    return a if key_before(b, a) else b


def signed_key_difference(a, b):
    difference = (a - b) & KEY_MASK
    return difference - (1 << KEY_BITS) if difference >= KEY_HALF else difference


# TOKENS

def make_marker(key):
    return (MARKER << KIND_LSB) | ((key & KEY_MASK) << KEY_LSB)


def make_token(single):
    return (SINGLE << KIND_LSB) | (single & SINGLE_MASK)


def token_kind(token):
    kind = token >> KIND_LSB
    return kind if kind in (MARKER, SINGLE) else EMPTY


def token_key(token):
    return (token >> KEY_LSB) & KEY_MASK


def token_le(a, b):
    kind_a = a >> KIND_LSB
    if kind_a != MARKER and kind_a != SINGLE:
        return True
    kind_b = b >> KIND_LSB
    if kind_b != MARKER and kind_b != SINGLE:
        return False
    return ((((b >> KEY_LSB) & KEY_MASK) - ((a >> KEY_LSB) & KEY_MASK)) & KEY_MASK) < KEY_HALF


# RING AND EVENTS

def ring_separation(a, b):
    distance = abs(a - b)
    return min(distance, MODULES - distance)


def tof_bins(first, second, shift):
    difference = signed_key_difference(single_key(second), single_key(first)) >> shift
    return max(TOF_MIN, min(TOF_MAX, difference))


def make_event(first, second, shift, delayed=0):
    tof = tof_bins(first, second, shift) & 0x7F
    return (delayed << 127) | (tof << 120) | ((second & SINGLE_MASK) << 60) | (first & SINGLE_MASK)


def event_fields(event):
    tof = (event >> 120) & 0x7F
    if tof >= 64:
        tof -= 128
    return {
        "first": event & SINGLE_MASK,
        "second": (event >> 60) & SINGLE_MASK,
        "tof": tof,
        "delayed": event >> 127,
    }
