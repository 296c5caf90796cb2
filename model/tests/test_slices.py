# ============================================================================
# test_slices.py    Four- and eight-slice pictures
# ============================================================================

import slice_checks


# ----------------------------------------------------------------------------
# Receive rules
# ----------------------------------------------------------------------------

def test_header_validity():
    slice_checks.check_header_validity()


def test_clean_parameter_sets():
    slice_checks.check_clean_sets()


def test_refusals():
    slice_checks.check_refusals()


def test_descriptor_lengths():
    slice_checks.check_descriptor_lengths()


def test_regeneration():
    slice_checks.check_regeneration()


def test_slice_change_at_full_rate():
    slice_checks.check_slice_change()


def test_lost_parameter_at_change():
    slice_checks.check_lost_parameter_at_change()


# ----------------------------------------------------------------------------
# Source, capture, registers and budgets
# ----------------------------------------------------------------------------

def test_eight_slice_schedule():
    slice_checks.check_eight_slice_schedule()


def test_source_keys():
    slice_checks.check_source_keys()


def test_capture_slice_count():
    slice_checks.check_capture_slice_count()


def test_eight_slice_trigger():
    slice_checks.check_eight_slice_trigger()


def test_register_values():
    slice_checks.check_register_values()


def test_budgets_at_four_and_eight_slices(capsys):
    differences = slice_checks.check_budgets()
    with capsys.disabled():
        for row, slices, stated, model in differences:
            print("\nbudget table, %s at %d slices: %s stated, %s from the model" % (row, slices, stated, model))


def test_change_cases_leave_no_slack():
    """In the change cases the first picture of each new slice count has its slice 0 right behind
    its parameter packet, with no gap beat."""
    for name in ("change_four_eight", "change_eight_four"):
        slack = slice_checks.parameter_slack(name)
        changes = [gap for (before, _), (slices, gap) in zip(slack, slack[1:]) if slices != before]
        assert changes and changes == [0] * len(changes), (name, slack)
