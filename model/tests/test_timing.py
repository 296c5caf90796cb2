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
