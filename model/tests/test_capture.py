# ============================================================================
# test_capture.py    Capture recompute of blanking rules 1 to 3
# ============================================================================

import pytest

import diag_checks
from splitlink import capture


# ----------------------------------------------------------------------------
# Read-back window
# ----------------------------------------------------------------------------

def test_read_window_reset_post():
    first, count = capture.read_window(capture.POST_RESET, 3, 3)
    assert first >= 0 and first + count <= capture.RING_ENTRIES
    assert count == 7 * 255 + 2 * capture.EDGE_ENTRIES


def test_read_window_refuses_blocks_not_kept():
    with pytest.raises(ValueError):
        capture.read_window(capture.POST_RESET, 4, 0)
    with pytest.raises(ValueError):
        capture.read_window(capture.POST_RESET, 0, 4)
    capture.read_window(256, 4, 2)


# ----------------------------------------------------------------------------
# Rules against the receive model
# ----------------------------------------------------------------------------

def test_rule2_picture_start():
    diag_checks.check_rule2_picture_start()


def test_rule3_lost_picture_start():
    diag_checks.check_rule3_lost_start()


def test_rule3_lost_picture_start_from_total():
    diag_checks.check_rule3_from_total()


def test_rule3_inside_picture():
    diag_checks.check_rule3_inside_picture()


def test_rule3_needs_next_line_start():
    diag_checks.check_rule3_needs_next_line_start()


def test_rule1_needs_picture_header():
    diag_checks.check_rule1_needs_picture_header()


def test_trigger_record_checked():
    diag_checks.check_trigger_record_checked()


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

def test_planted_bad_lane_word_dropped(monkeypatch):
    original = capture.timing_word
    diag_checks.rule_capture("rule2")
    monkeypatch.setattr(capture, "timing_word", lambda block: None if block.bad else original(block))
    with pytest.raises(AssertionError):
        diag_checks.check_rule2_picture_start()


def test_planted_rule3_ignored(monkeypatch):
    diag_checks.rule_capture("rule3")
    monkeypatch.setattr(capture, "picture_start_lost", lambda replay, newest, lc_next, headers: False)
    with pytest.raises(AssertionError):
        diag_checks.check_rule3_lost_start()


def test_planted_total_not_compared(monkeypatch):
    diag_checks.rule_capture("rule3", before=16)
    monkeypatch.setattr(capture, "continued_past_total", lambda ln, total: False)
    with pytest.raises(AssertionError):
        diag_checks.check_rule3_from_total()


def test_planted_picture_start_from_header(monkeypatch):
    diag_checks.rule_capture("rule3")
    original = capture.picture_start_lost

    def first_header_only(replay, newest, lc_next, headers):
        return original(replay, newest, lc_next, [header for header in headers if header.ln == 0])

    monkeypatch.setattr(capture, "picture_start_lost", first_header_only)
    with pytest.raises(AssertionError):
        diag_checks.check_rule3_lost_start()


def test_planted_filling_line_kept_when_complete(monkeypatch):
    diag_checks.rule_capture("rule2")
    monkeypatch.setattr(capture.Replay, "first_affected",
                        lambda self: self.filling if self.filling is not None else self.newest)
    with pytest.raises(AssertionError):
        diag_checks.check_rule2_picture_start()
