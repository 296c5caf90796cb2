# ============================================================================
# test_timing.py    Panel timing generator tests
# ============================================================================

import checks


def test_freewheel_on_missing_events():
    checks.check_freewheel()


def test_rephase_after_outage():
    checks.check_rephase()


def test_defaults_after_tx_reset():
    checks.check_tx_reset_defaults()


def test_late_event_inside_window():
    checks.check_late_event_inside_window()


def test_period_measured_between_events():
    checks.check_period_between_events()


def test_mode_change_to_longer_line():
    checks.check_mode_change(597, 1212)


def test_mode_change_to_shorter_line():
    checks.check_mode_change(1212, 597)


def test_mode_change_to_longest_line():
    checks.check_mode_change(597, 7560)


def test_lines_per_picture_over_whole_runs():
    checks.check_lines_between_whole_runs()


def test_period_range():
    checks.check_period_range()


def test_pause_within_wait_limit():
    assert checks.check_wait_for_following_line(5000) == 5000
    assert checks.check_wait_for_following_line(checks.MAX_WAIT) == checks.MAX_WAIT


def test_pause_beyond_wait_limit():
    checks.check_wait_limit()


def test_pause_in_columns():
    checks.check_pause_in_columns()


def test_pause_beyond_trail():
    checks.check_pause_beyond_trail()


def test_length_rule_flags_long_line():
    checks.check_length_rule_flags_long_line()
