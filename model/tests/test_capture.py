# ============================================================================
# test_capture.py    Capture recompute of blanking rules 1 to 3
# ============================================================================

import pytest

import diag_checks
import now_checks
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
# Record of the extractor state
# ----------------------------------------------------------------------------

def test_rule3_at_long_line_from_record():
    diag_checks.check_rule3_long_line()


def test_gap_stretch_from_record():
    diag_checks.check_gap_stretch()


def test_first_kept_picture_from_previous_count():
    diag_checks.check_kept_start_slices()


def test_trigger_lane_under_skew():
    diag_checks.check_lane_rule()


def test_record_checked_against_kept_blocks():
    diag_checks.check_record_disagreement()


def test_lost_start_slice_counts():
    diag_checks.check_lost_start_record()


def test_whole_loss_slice_counts():
    diag_checks.check_whole_loss_record()


def test_record_fields_packed():
    record = capture.CaptureRecord(
        trigger=capture.STATE_TAKEN | capture.NEXT_TAKEN | 8 << 21, line=capture.line_word(0x3ABC, 0x9F1, True),
        picture=capture.picture_word(0xC3, 8, 4, 0xFFF, True, False),
        affected=capture.affected_word(0x1234, 0x5A, True), next=capture.next_word(0x2345, 1, 0, 300))
    assert (record.newest_lc, record.newest_ln, record.line_known) == (0x3ABC, 0x9F1, True)
    assert (record.pic, record.slices, record.previous_slices, record.total) == (0xC3, 8, 4, 0xFFF)
    assert record.picture >> 28 == 1 and not record.blanked
    assert record.affected_line == (0x1234, 0x5A)
    assert record.next_start == (0x2345, 1, 0, 255)
    assert capture.CaptureRecord(trigger=8 << 21, next=1).next_start is None
    assert capture.CaptureRecord(trigger=8 << 21).slices is None


# ----------------------------------------------------------------------------
# Host trigger (TRIGGER_NOW)
# ----------------------------------------------------------------------------

def test_now_control_word():
    assert capture.control_word(256, False, now=True) == 0x01000008
    assert capture.control_word(1024, True, now=True) == 0x0400000C
    assert capture.now_alone(capture.TRIGGER_NOW | capture.LANES_TAKEN)
    assert not capture.now_alone(capture.TRIGGER_NOW | 1 << 17)


def test_now_read_window_follows_anchor():
    first, count = capture.read_window(256, 3, 2, 824)
    assert first == capture.RING_ENTRIES - 256 - 824 - 3 * 255 - capture.EDGE_ENTRIES
    with pytest.raises(ValueError):
        capture.read_window(256, 4, 0, 824)
    with pytest.raises(ValueError):
        capture.read_window(256, 0, 3, 632)


def test_now_record_four_slices():
    now_checks.check_record(4)


def test_now_record_eight_slices():
    now_checks.check_record(8, seed=64)


def test_now_link_down():
    now_checks.check_link_down()


def test_now_state_without_next():
    now_checks.check_next_lost()


def test_now_record_compared():
    now_checks.check_record_compared()


def test_now_refusals():
    now_checks.check_refusals()


def test_now_arm_without_decoder_trigger():
    now_checks.check_arm_without_decoder_trigger()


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
    monkeypatch.setattr(capture, "picture_start_lost", lambda replay, newest, lc_next, headers: (False, False))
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
