import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from budgie_model.arbiter import LaneArbiter, SectorSkid  # noqa: E402
from budgie_model.merge import FifoOverflow, LaneMerge  # noqa: E402
from budgie_model.tokens import (MARKER, SINGLE, make_marker, make_single, make_token,  # noqa: E402
                                 token_key, token_kind)


def single(key, crystal=0):
    return make_single(key, crystal=crystal)


# LANE MERGE

def test_merge_waits_for_a_head_from_every_lane():
    merge = LaneMerge()
    merge.cycle([make_token(single(10)), None])
    for _ in range(5):
        assert merge.cycle([None, None]) == (None, None)
    merge.cycle([None, make_token(single(20))])
    assert merge.cycle([None, None]) == (single(10), None)


def test_merge_outputs_the_earlier_head_and_lane_zero_on_ties():
    merge = LaneMerge()
    arrivals = [
        [make_token(single(30, crystal=1)), make_token(single(30, crystal=2))],
        [make_token(single(40)), make_token(single(35))],
        [None, None],
        [None, None],
        [None, None],
    ]
    outputs = [merge.cycle(tokens)[0] for tokens in arrivals]
    assert outputs == [None, single(30, crystal=1), single(30, crystal=2), single(35), None]


def test_marker_retires_without_spending_the_output_cycle():
    merge = LaneMerge()
    merge.fifos[0].extend([make_marker(5), make_token(single(7))])
    merge.fifos[1].append(make_token(single(10)))
    assert merge.cycle([None, None]) == (single(7), 5)
    assert merge.cycle([None, None]) == (None, None)


def test_marker_equal_to_the_other_head_retires_too():
    merge = LaneMerge()
    merge.cycle([make_marker(10), make_marker(10)])
    assert merge.cycle([None, None]) == (None, 10)
    assert merge.fifos[0] == merge.fifos[1] == type(merge.fifos[0])()


def test_newer_marker_replaces_a_marker_at_the_tail():
    merge = LaneMerge()
    merge.cycle([make_marker(5), None])
    merge.cycle([make_marker(9), None])
    assert list(merge.fifos[0]) == [make_marker(9)]
    merge.cycle([make_token(single(12)), None])
    merge.cycle([make_marker(14), None])
    merge.cycle([make_marker(16), None])
    assert list(merge.fifos[0]) == [make_marker(9), make_token(single(12)), make_marker(16)]


def test_nearly_full_and_overflow():
    merge = LaneMerge(depth=8, nearly_full_margin=4)
    for key in range(3):
        merge.cycle([make_token(single(key)), None])
    assert not merge.nearly_full(0)
    merge.cycle([make_token(single(3)), None])
    assert merge.nearly_full(0)
    for key in range(4, 8):
        merge.cycle([make_token(single(key)), None])
    with pytest.raises(FifoOverflow):
        merge.cycle([make_token(single(8)), None])


def test_single_lane_merge_passes_heads_and_turns_markers_into_ticks():
    merge = LaneMerge(lanes=1)
    outputs = [merge.cycle(tokens) for tokens in ([make_marker(3)], [make_token(single(4))], [None])]
    assert outputs == [(None, None), (None, 3), (single(4), None)]


# ARBITER

def skids_holding(entries):
    skids = [SectorSkid() for _ in range(8)]
    for sector, value in entries.items():
        skids[sector].entries.append(value)
    return skids


def test_arbiter_picks_round_robin_after_the_last_pick():
    skids = skids_holding({1: single(100), 4: single(101), 6: single(102)})
    arbiter = LaneArbiter(range(8))
    arbiter.last_pick = 4
    token, sector, late = arbiter.slot(skids, 0, 0, False)
    assert (sector, late, token_kind(token)) == (6, False, SINGLE)
    token, sector, late = arbiter.slot(skids, 0, 0, False)
    assert sector == 1


def test_arbiter_replaces_a_late_single_by_a_marker():
    skids = skids_holding({2: single(50)})
    arbiter = LaneArbiter(range(8))
    token, sector, late = arbiter.slot(skids, 77 << 9, 60, True)
    assert (sector, late, token_kind(token), token_key(token)) == (2, True, MARKER, 77 << 9)


def test_arbiter_sends_a_marker_when_no_sector_holds_a_single():
    arbiter = LaneArbiter(range(8))
    token, sector, late = arbiter.slot(skids_holding({}), 12 << 9, 0, False)
    assert (sector, late, token_kind(token), token_key(token)) == (None, False, MARKER, 12 << 9)
