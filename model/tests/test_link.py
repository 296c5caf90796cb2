# ============================================================================
# test_link.py    Framing round trip, blanking and link-state tests
# ============================================================================

import checks
from splitlink import case as scenario

ROUND_TRIP = {"seed": 31, "lane_skew_bits": [0, 2, 5, 7], "pictures": [{"repeat": 3}],
              "channel": [{"type": "scattered", "ser": 0.003, "from": {"picture": 0, "line": 0},
                           "to": {"picture": 1, "line": 0}},
                          {"type": "burst", "lane": 3, "length": 32,
                           "at": {"picture": 1, "line": 2, "part": "header", "slice": 2}}]}


FULL_RATE = {"seed": 32, "defaults": {"width": 3840, "height": 15, "total": 16, "chunk": [960, 960],
                          "lag": 90},
             "pictures": [{"repeat": 1}],
             "channel": [{"type": "scattered", "ser": 0.002, "from": {"picture": 0, "line": 2},
                          "to": {"picture": 0, "line": 6}},
                         {"type": "burst", "lanes": [1, 2], "length": 32,
                          "at": {"picture": 0, "line": 9, "part": "payload", "slice": 1, "beat": 20}}]}


def round_trip(spec):
    case = scenario.from_spec(spec)
    expected = scenario.simulate(case, vary=False)
    return checks.check_round_trip(case, expected), expected


def test_clean_round_trip():
    spec = {"seed": 30, "pictures": [{"repeat": 3}]}
    count, expected = round_trip(spec)
    assert count == 3 * 6 * 4
    assert sum(line.sent for line in expected.lines) == 24


def test_round_trip_with_correctable_errors():
    count, _ = round_trip(ROUND_TRIP)
    assert count == 3 * 6 * 4


def test_full_rate_round_trip():
    count, expected = round_trip(FULL_RATE)
    assert count == 15 * 4
    assert sum(line.sent for line in expected.lines) == 16


def test_rule_one_current_line_and_rest_of_picture():
    checks.check_rule_one()


def test_rule_two_picture_start_in_bad_block():
    checks.check_rule_two()


def test_rule_three_lost_picture_start():
    checks.check_rule_three()


def test_rule_three_without_clean_set():
    checks.check_rule_three_unclean()


def test_rule_four_parameter_packet():
    checks.check_rule_four()


def test_link_down_on_clock_loss():
    checks.check_clock_loss()


def test_link_down_on_consecutive_uncorrectable():
    checks.check_consecutive_uncorrectable()


def test_complete_lines_sent_after_link_down():
    checks.check_complete_lines_survive()


def test_holdoff_after_link_down():
    assert checks.check_holdoff_after_link_down() > checks.HOLDOFF


def test_holdoff_after_dec_reset():
    checks.check_holdoff_after_dec_reset()


def test_no_holdoff_at_power_up():
    checks.check_no_holdoff_at_power_up()


def test_several_transmitter_pauses():
    checks.check_transmitter_pauses()


def test_uncorrectable_run_inside_block():
    import os
    from splitlink import case as case_model
    from splitlink.receive import Knobs
    path = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "uncorrectable_run.json")
    scenario = case_model.load(path)
    case_model.build(scenario)
    run = case_model.run_once(scenario, Knobs())
    downs = [time for time, text in run.log if text == "link down: 16 consecutive uncorrectable codewords"]

    # 15 codewords from codeword 1 of block 41 keep the link up, and the
    # run from block 121 reaches 16 at codeword 0 of block 125
    assert downs == [run.receiver.release_cycle(125)]


# ----------------------------------------------------------------------------
# Rule 3 with the last clean TOTAL
# ----------------------------------------------------------------------------

def test_rule_three_needs_a_skipped_line():
    """A picture without a clean set that runs past the last clean TOTAL on consecutive line
    counts infers no picture start. A count that skips lines past it does."""
    from types import SimpleNamespace
    from splitlink.receive import Extractor, QueueTables

    extractor = Extractor(QueueTables(), [])
    extractor.last_total = 8
    extractor.previous_pic = 4
    time = 0.0

    def start(lc, ps=False):
        nonlocal time
        time += 600.0
        extractor.line_start(time, SimpleNamespace(lc=lc, ps=ps, col=0), 0, time)

    start(100, ps=True)
    for lc in range(101, 112):
        start(lc)
    assert not any(item.inferred for item in extractor.line_starts)
    assert extractor.newest.ln == 11

    start(100 + 30)
    assert extractor.line_starts[-1].inferred
