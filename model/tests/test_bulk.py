# ============================================================================
# test_bulk.py    Bulk records against the SPI frames they replace
# ============================================================================

import copy

import pytest

from splitlink import capture as capture_model
from splitlink import case as scenario
from splitlink import fields as f
from splitlink import playback

LOAD_SPEC = {
    "pictures": [],
    "tail_superblocks": 4,
    "playback": {"pattern": {"height": 6, "total": 8}},
    "host": [],
}

CAPTURE_SPEC = {
    "seed": 7,
    "defaults": {"total": 12, "height": 10},
    "pictures": [{"repeat": 5}],
    "channel": [{"type": "codeword", "lane": 1, "codeword": 2, "errors": 12,
                 "at": {"picture": 2, "line": 4, "part": "payload", "slice": 1, "beat": 3}}],
    "host": [{"type": "capture_arm", "post": 256, "at": {"picture": 1, "line": 6, "part": "start"}},
             {"type": "capture_read", "lanes": [1, 3],
              "at": {"picture": 4, "line": 11, "part": "release", "offset_cycles": 2500}}],
}


def both_ways(spec):
    cases = []
    for bulk in (False, True):
        changed = copy.deepcopy(spec)
        changed["bulk_transfers"] = bulk
        cases.append(scenario.from_spec(changed))
    return cases


@pytest.fixture(scope="module")
def loads():
    return both_ways(LOAD_SPEC)


@pytest.fixture(scope="module")
def captures():
    cases = both_ways(CAPTURE_SPEC)
    return cases, [scenario.simulate(case, vary=False) for case in cases]


# ----------------------------------------------------------------------------
# Playback load
# ----------------------------------------------------------------------------

def frame_runs(case):
    """(entry, words) of each PLAYBACK_ADDRESS write and the repeat frames after it."""
    runs = []
    for action in case.host:
        if action.kind == "write" and action.address == playback.PLAYBACK_ADDRESS:
            runs.append((action.data, []))
        elif action.kind == "write_repeat":
            assert action.address == playback.PLAYBACK_DATA
            runs[-1][1].extend(action.words)
    return runs


def bulk_runs(case):
    return [(action.data, list(action.words)) for action in case.host if action.kind == "write_bulk"]


def test_bulk_load_carries_the_frames_words(loads):
    frames, bulk = loads
    assert not [action for action in bulk.host if action.kind in ("write_repeat", "read")]
    assert all(action.address == playback.PLAYBACK_DATA for action in bulk.host if action.kind == "write_bulk")
    assert bulk_runs(bulk) == frame_runs(frames)
    assert sum(len(words) for _, words in bulk_runs(bulk)) == 10240


def test_bulk_load_shortens_the_stop(loads):
    frames, bulk = loads
    start = scenario.HOST_START + frames.startup
    assert frames.load_end - start > 4_000_000
    assert bulk.load_end - start == 8 * scenario.BULK_BUSY
    assert bulk.pauses[0][1] < frames.pauses[0][1] // 100
    assert bulk.pauses[0][1] % f.SB_RX_CYCLES == 0


# ----------------------------------------------------------------------------
# Capture read-back
# ----------------------------------------------------------------------------

def test_bulk_read_back_takes_the_frames_entries(captures):
    (frames, bulk), expected = captures
    assert not any(result.warnings for result in expected)

    addresses = [action.data for action in frames.host
                 if action.kind == "write" and action.address == capture_model.CAPTURE_ADDRESS]
    repeats = [(action.name, action.count) for action in frames.host if action.kind == "read_repeat"]
    reads = [action for action in bulk.host if action.kind == "read_bulk"]
    assert [action.data for action in reads] == addresses
    assert [(action.name, action.count) for action in reads] == repeats
    assert all(action.address == capture_model.CAPTURE_DATA for action in reads)
    assert [action.data >> 11 for action in reads] == [1, 3]


def test_bulk_read_back_gives_the_same_expectations(captures):
    (frames, bulk), expected = captures
    assert frames.diag == bulk.diag
    assert len(frames.diag) > 2
    sent = [[line.words for line in result.lines if line.sent] for result in expected]
    assert sent[0] == sent[1]
    assert bulk.pauses[0][1] < frames.pauses[0][1] // 10
