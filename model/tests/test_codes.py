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


# ---------------------------------------------------------------- register length
def word_with_syndromes(target):
    """Return a received word whose 16 syndromes are target, using only the
    parity positions, by Gaussian elimination over GF(2^8)."""
    from splitlink import rs

    rows = []
    for i in range(16):
        row = [rs.EXP[(i * (254 - position)) % 255] for position in range(239, 255)]
        rows.append(row + [target[i]])
    for column in range(16):
        pivot = next(r for r in range(column, 16) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rs.gf_div(1, rows[column][column])
        rows[column] = [rs.gf_mul(scale, value) for value in rows[column]]
        for r in range(16):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ rs.gf_mul(factor, b) for a, b in zip(rows[r], rows[column])]
    word = [0] * 255
    for index, position in enumerate(range(239, 255)):
        word[position] = rows[index][16]
    return word


def test_locator_degree_is_register_length():
    from splitlink import rs

    # S0 = 0 and Si = a X^i give a register length of 2 for a polynomial of
    # degree 1 with one root, which is not a correctable word.
    value = 7
    target = [0] + [rs.gf_mul(value, rs.EXP[(i * 5) % 255]) for i in range(1, 16)]
    word = word_with_syndromes(target)
    assert rs.syndromes(word) == target
    detail = rs.decode_detail(word)
    assert detail["length"] == 2
    assert detail["errors"] is None
