# ============================================================================
# test_source.py    Source order, extractor rules and deframer tests
# ============================================================================

import checks


def test_full_rate_schedule(capsys):
    ends, headers = checks.check_full_rate_schedule()
    with capsys.disabled():
        print("\nfull rate: 120 chunks of 960 bytes, %d end and %d start after the next line's timing beat"
              % (ends, headers))


def test_shortest_line():
    checks.check_shortest_line()


def test_gap_only_lines_keep_line_starts():
    checks.check_gap_only_lines_keep_starts()


def test_overfull_line_fails_loudly():
    checks.check_overfull_line_fails()


def test_full_rate_lines_complete():
    checks.check_full_rate_extraction()


def test_rule_one_oldest_open_line():
    checks.check_rule_one_oldest_open_line()


def test_rule_one_line_being_filled():
    checks.check_rule_one_line_being_filled()


def test_rule_four_first_valid_header():
    checks.check_rule_four_first_valid_header()


def test_parameter_packet_line_count():
    checks.check_parameter_line_count()


def test_parameter_set_slices():
    checks.check_parameter_slices()


def test_blank_first_line_blanks_picture():
    checks.check_blank_first_line_blanks_picture()


def test_output_line_room():
    checks.check_line_room()


def test_deframer_resync():
    checks.check_deframer()


def test_count_jump_adopted():
    checks.check_count_jump()


def test_group_counts_jump():
    import numpy as np
    from splitlink import source as src
    pictures = [src.PictureSpec(height=6, total=8), src.PictureSpec(height=6, total=8),
                src.PictureSpec(height=6, total=8, first_lc=9000, first_pic=200),
                src.PictureSpec(height=6, total=8)]
    source = src.build_source(pictures, np.random.default_rng(3))
    assert [picture.first_lc for picture in source.pictures] == [0, 8, 9000, 9008]
    assert [picture.pic for picture in source.pictures] == [0, 1, 200, 201]
