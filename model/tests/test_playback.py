# ============================================================================
# test_playback.py    Playback pattern, played stream and their planted faults
# ============================================================================

import numpy as np
import pytest

import diag_checks
from splitlink import playback, transmit


def test_pattern_round_trip():
    assert diag_checks.check_pattern_round_trip() == 6 * 4


def test_memory_image():
    diag_checks.check_memory_image()


def test_sequence_spacing():
    assert diag_checks.check_sequence(40)[0] == 40
    assert diag_checks.check_sequence(45)[0] == 45


def test_spacing_below_40_is_raised():
    assert diag_checks.check_sequence(10)[0] == 40


def test_looped_passes_keep_every_line():
    assert diag_checks.check_loop_keeps_lines() >= 24


def test_short_spacing_raised_keeps_every_line():
    assert diag_checks.check_loop_keeps_lines(space=0) >= 24


def test_switch_back_and_dec_reset():
    diag_checks.check_switch_back()
    diag_checks.check_switch_back(resets=True)


def test_lead_after_holdoff():
    diag_checks.check_lead_after_holdoff()


def test_link_reset_during_playback():
    diag_checks.check_link_reset_during_playback()


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def test_planted_spacing_not_raised(monkeypatch):
    monkeypatch.setattr(playback, "MIN_SPACE", 4)
    with pytest.raises(AssertionError):
        diag_checks.check_sequence(10)
    with pytest.raises(AssertionError):
        diag_checks.check_loop_keeps_lines(space=4)


def test_planted_parity_lost(monkeypatch):
    original = transmit.lane_codewords

    def broken(beats, lane):
        words = original(beats, lane)
        words[:, :, -1] ^= 1
        return words

    monkeypatch.setattr(transmit, "lane_codewords", broken)
    with pytest.raises(AssertionError):
        diag_checks.check_memory_image()


def test_planted_lead_missing(monkeypatch):
    monkeypatch.setattr(playback, "LEAD_BLOCKS", 1)
    with pytest.raises(AssertionError):
        diag_checks.check_sequence(40)
    with pytest.raises(AssertionError):
        diag_checks.check_pattern_round_trip()


def test_planted_lead_of_eight(monkeypatch):
    monkeypatch.setattr(playback, "LEAD_BLOCKS", 8)
    with pytest.raises(AssertionError):
        diag_checks.check_lead_after_holdoff()


def test_planted_link_reset_ignored(monkeypatch):
    from splitlink import receive
    monkeypatch.setattr(playback.Playback, "link_causes",
                        lambda self, causes: ORIGINAL_CAUSES(self, [cause for cause in causes
                                                                    if cause[1] != "link reset"]))
    with pytest.raises(AssertionError):
        diag_checks.check_link_reset_during_playback()
    monkeypatch.undo()
    monkeypatch.setattr(receive, "HOLDOFF_CYCLES", 0)
    with pytest.raises(AssertionError):
        diag_checks.check_link_reset_during_playback()


ORIGINAL_CAUSES = playback.Playback.link_causes


def test_planted_header_lane(monkeypatch):
    original = playback.f.superblock_header
    monkeypatch.setattr(playback.f, "superblock_header", lambda lane, count: original(lane ^ 1, count))
    with pytest.raises(AssertionError):
        diag_checks.check_pattern_round_trip()


def test_planted_switch_ignored(monkeypatch):
    monkeypatch.setattr(playback.Playback, "link_causes", lambda self, causes: sorted(causes))
    with pytest.raises(AssertionError):
        diag_checks.check_switch_back()


# ----------------------------------------------------------------------------
# Capture and meters
# ----------------------------------------------------------------------------

def test_recompute_finds_uncorrectable():
    diag_checks.check_recompute_finds_uncorrectable()


def test_meter_windows_add_up():
    diag_checks.check_meter_windows_add_up()


def test_planted_recompute_skips_decoding(monkeypatch):
    from splitlink import capture
    monkeypatch.setattr(capture, "decode_lane_block", lambda symbols: (0, [0] * 4, symbols.copy()))
    with pytest.raises(AssertionError):
        diag_checks.check_recompute_finds_uncorrectable()


def test_planted_recompute_picture(monkeypatch):
    from splitlink import capture
    original = capture.f.parse_header

    def shifted(beat):
        header = original(beat)
        if header is not None:
            header.pic = (header.pic + 1) & 0xFF
        return header

    diag_checks.simulated_capture()
    monkeypatch.setattr(capture.f, "parse_header", shifted)
    with pytest.raises(AssertionError):
        diag_checks.check_recompute_finds_uncorrectable()


def test_planted_meter_loses_block(monkeypatch):
    from splitlink import meters
    original = meters.verdicts
    diag_checks.simulated_capture()
    monkeypatch.setattr(meters, "verdicts", lambda receiver, resets=(): original(receiver, resets)[::2])
    with pytest.raises(AssertionError):
        diag_checks.check_meter_windows_add_up()


# ----------------------------------------------------------------------------
# Decoders through a held link-down cause
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("domain", ["link", "tx"])
def test_held_cause_verdicts(domain):
    diag_checks.check_held_cause_verdicts(domain)


def test_planted_flush_ignored(monkeypatch):
    from splitlink import meters
    diag_checks.simulated(diag_checks.held_spec("link"), "held link")
    monkeypatch.setattr(meters, "flush_fate", lambda header, time, flush_list: None)
    with pytest.raises(AssertionError):
        diag_checks.check_held_cause_verdicts("link")


def test_planted_flush_held(monkeypatch):
    from splitlink import meters
    case, run = diag_checks.simulated(diag_checks.held_spec("link"), "held link")
    original = meters.flush_fate
    held = [(start, end) for start, end, _ in run.receiver.events.force_downs]

    def held_flush(header, time, flush_list):
        if any(start < header < end or start < time < end for start, end in held):
            return "lost"
        return original(header, time, flush_list)

    monkeypatch.setattr(meters, "flush_fate", held_flush)
    with pytest.raises(AssertionError):
        diag_checks.check_held_cause_verdicts("link")
