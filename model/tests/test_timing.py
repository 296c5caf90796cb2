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
    checks.check_mode_change(606, 1212)


def test_mode_change_to_shorter_line():
    checks.check_mode_change(1212, 606)


def test_lines_per_picture_over_whole_runs():
    checks.check_lines_between_whole_runs()


def test_source_pause_waits_for_following_line():
    checks.check_source_pause()
