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
