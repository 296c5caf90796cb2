# ============================================================================
# test_codes.py    Reed-Solomon, CRC and scrambler tests
# ============================================================================

import math

import checks

TRIALS_BEYOND = 250


def test_crc_check_values():
    checks.check_crc_values()


def test_encoder_against_slow_syndromes():
    checks.check_encoder()


def test_zero_to_eight_errors_corrected():
    checks.check_correction()


def test_nine_to_twelve_errors(capsys):
    outcome = checks.beyond_limit(TRIALS_BEYOND)
    total = outcome["detected"] + outcome["miscorrected"]
    expected = 1.0 / math.factorial(8)
    with capsys.disabled():
        print("\n9..12 errors: %d patterns, %d detected, %d miscorrected (expected rate about %.1e)"
              % (total, outcome["detected"], outcome["miscorrected"], expected))
    assert total == 4 * TRIALS_BEYOND
    assert outcome["miscorrected"] <= 3


def test_scrambler_sequence():
    checks.check_scrambler()


def test_scrambler_period_is_maximal():
    assert checks.lfsr_period_is_maximal()


def test_wire_order():
    checks.check_wire_order()
