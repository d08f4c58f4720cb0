import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from budgie_model.heap import HeapLane, ReplaceTopHeap  # noqa: E402
from budgie_model.tokens import (EMPTY, KEY_MASK, MARKER, SINGLE, key_at_or_before,  # noqa: E402
                                 make_marker, make_single, make_token, token_key, token_kind,
                                 token_le)


def single_token(key, crystal=0):
    return make_token(make_single(key, crystal=crystal))


# TOKEN ORDER

def test_empty_is_before_everything_and_kind_is_ignored():
    marker = make_marker(100)
    single = single_token(100)
    assert token_le(EMPTY, marker) and not token_le(marker, EMPTY)
    assert token_le(EMPTY, EMPTY)
    assert token_le(marker, single) and token_le(single, marker)
    assert token_le(3 << 60, single) and not token_le(single, 3 << 60)


def test_keys_compare_across_the_wrap():
    near_end = KEY_MASK - 5
    assert token_le(single_token(near_end), single_token(3))
    assert not token_le(single_token(3), single_token(near_end))
    assert key_at_or_before(near_end, near_end)


# REPLACE-TOP HEAP

def test_new_token_at_or_before_root_passes_straight_through():
    heap = ReplaceTopHeap(levels=2)
    heap.nodes = [single_token(10), single_token(20), single_token(30)]
    before = list(heap.nodes)
    emitted, passed = heap.replace_top(single_token(10, crystal=7))
    assert passed and emitted == single_token(10, crystal=7)
    assert heap.nodes == before


def test_equal_children_promote_the_left_one():
    heap = ReplaceTopHeap(levels=2)
    left = single_token(20, crystal=1)
    right = single_token(20, crystal=2)
    heap.nodes = [single_token(10), left, right]
    emitted, passed = heap.replace_top(single_token(40))
    assert not passed and emitted == single_token(10)
    assert heap.nodes == [left, single_token(40), right]


def test_token_stays_when_at_or_before_both_children():
    heap = ReplaceTopHeap(levels=2)
    heap.nodes = [single_token(10), single_token(20), single_token(30)]
    heap.replace_top(single_token(20, crystal=5))
    assert heap.nodes == [single_token(20, crystal=5), single_token(20), single_token(30)]


def test_sorts_any_stream_whose_disorder_fits_the_capacity():
    generator = random.Random(5)
    lane = HeapLane(levels=5)
    capacity = 31
    keys = list(range(0, 4000, 3))
    shuffled = sorted(keys, key=lambda key: key + generator.uniform(0, 3 * capacity - 3))
    outputs = []
    for index, key in enumerate(shuffled):
        emitted = lane.take(single_token(key, crystal=index & 0x7FF))
        if emitted is not None:
            outputs.append(token_key(emitted))
    for step in range(capacity):
        emitted = lane.take(make_marker(100000 + step))
        if emitted is not None and token_kind(emitted) == SINGLE:
            outputs.append(token_key(emitted))
    assert lane.late_drops == 0
    assert outputs == keys


def test_fresh_lane_drops_its_empty_tokens_first():
    lane = HeapLane(levels=3)
    outputs = [lane.take(single_token(key)) for key in range(7)]
    assert outputs == [None] * 7
    assert lane.held == 7
    assert token_key(lane.take(single_token(100))) == 0


# OUTPUT LATE CHECK

def test_single_older_than_last_output_is_dropped_and_counted():
    lane = HeapLane(levels=1)
    lane.take(single_token(50))
    assert token_key(lane.take(single_token(60))) == 50
    assert lane.take(single_token(40)) is None
    assert lane.late_drops == 1
    assert lane.last_key == 50


def test_old_marker_is_dropped_silently_and_last_key_only_moves_forward():
    lane = HeapLane(levels=1)
    lane.take(make_marker(500))
    assert token_kind(lane.take(make_marker(400))) == MARKER
    assert lane.last_key == 400
    assert lane.take(make_marker(300)) is None
    assert lane.late_drops == 0
    assert lane.last_key == 400
    assert token_key(lane.take(make_marker(600))) == 500
    assert lane.last_key == 500


def test_held_counts_singles_inside_the_heap():
    lane = HeapLane(levels=2)
    for key in (30, 10, 20):
        lane.take(single_token(key))
    assert lane.held == 3
    lane.take(make_marker(5))
    assert lane.held == 3
    lane.take(make_marker(40))
    assert lane.held == 2
    assert lane.heap.count_kind(SINGLE) == lane.held
