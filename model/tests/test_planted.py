# ============================================================================
# test_planted.py    Every check fails on a planted fault
# ============================================================================

import pytest

import checks
import test_link
from splitlink import crc, fields, receive, rs, timing, transmit


def broken_crc16(data, value=0xFFFF):
    for byte in data:
        value ^= int(byte) << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1023) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
    return value


def broken_scrambler(lane, count=4080):
    state = 0x7FFFFF ^ (lane << 20)
    out = []
    for _ in range(count):
        value = 0
        for _ in range(8):
            bit = ((state >> 22) ^ (state >> 16)) & 1
            state = ((state << 1) | bit) & 0x7FFFFF
            value = (value << 1) | bit
        out.append(value)
    return receive.np.array(out, dtype=receive.np.uint8)


def lazy_decode(received):
    return [int(symbol) for symbol in received], 0


def detect_nothing(received):
    corrected, errors = ORIGINAL_DECODE(received)
    return (corrected, errors) if errors is not None else ([int(s) for s in received], 0)


ORIGINAL_DECODE = rs.decode


def bad_parity(data):
    words = ORIGINAL_ENCODE(data)
    words[:, -1] ^= 1
    return words


ORIGINAL_ENCODE = rs.encode_array


def reversed_nibbles(symbols):
    return ORIGINAL_NIBBLES(symbols)[::-1].copy()


ORIGINAL_NIBBLES = transmit.symbols_to_nibbles


def ignore_stops(total, events, knobs):
    kept = receive.LinkEvents(stops=[], rx_resets=events.rx_resets, force_downs=events.force_downs,
                              tx_resets=events.tx_resets)
    return ORIGINAL_WINDOWS(total, kept, knobs)


ORIGINAL_WINDOWS = receive.receive_windows


def never_complete(self, time):
    state = ORIGINAL_STATE(self, time)
    state["complete"] = 0
    return state


ORIGINAL_STATE = receive.Descriptor.state


def no_wrap(self, start, event):
    line = ORIGINAL_START(self, start, event)
    if event is None:
        line.ps = 0
    return line


ORIGINAL_START = timing.Generator.start_line


def round_trip_check():
    test_link.round_trip(test_link.ROUND_TRIP)


def clean_round_trip_check():
    test_link.round_trip({"seed": 30, "pictures": [{"repeat": 2}]})


def swapped_symbols(nibbles):
    return ORIGINAL_SYMBOLS(nibbles).reshape(-1, 2)[:, ::-1].reshape(-1).copy()


ORIGINAL_SYMBOLS = transmit.nibbles_to_symbols


def lfsr_check():
    assert checks.lfsr_period_is_maximal()


PLANTED = [
    ("crc16 polynomial", checks.check_crc_values, crc, "crc16", broken_crc16),
    ("parity symbol", checks.check_encoder, rs, "encode_array", bad_parity),
    ("decoder corrects nothing", checks.check_correction, rs, "decode", lazy_decode),
    ("decoder flags nothing", lambda: checks.beyond_limit(5), rs, "decode", detect_nothing),
    ("scrambler tap", checks.check_scrambler, fields, "scrambler_bytes", broken_scrambler),
    ("scrambler period", lfsr_check, fields, "scrambler_bytes", broken_scrambler),
    ("wire bit order", checks.check_wire_order, transmit, "symbols_to_nibbles", reversed_nibbles),
    ("round trip decoder", round_trip_check, rs, "decode", lazy_decode),
    ("round trip symbol order", clean_round_trip_check, transmit, "nibbles_to_symbols", swapped_symbols),
    ("rule 1 removed", checks.check_rule_one, receive.Extractor, "blank_rest", lambda *args: None),
    ("rule 2 removed", checks.check_rule_two, receive.Extractor, "blank_picture", lambda *args: None),
    ("rule 3 removed", checks.check_rule_three, receive.Extractor, "lose_picture",
     lambda self, time, picture, lc: picture),
    ("rule 4 removed", checks.check_rule_four, receive.Extractor, "blank_picture", lambda *args: None),
    ("clock stops ignored", checks.check_clock_loss, receive, "receive_windows", ignore_stops),
    ("consecutive limit", checks.check_consecutive_uncorrectable, receive, "CONSECUTIVE_LIMIT", 10000),
    ("COMPLETE never set", checks.check_complete_lines_survive, receive.Descriptor, "state", never_complete),
    ("no freewheel", checks.check_freewheel, timing, "FREEWHEEL_WAIT", 10 ** 9),
    ("no freewheel wrap", checks.check_rephase, timing.Generator, "start_line", no_wrap),
    ("tx reset default", checks.check_tx_reset_defaults, timing, "DEFAULT_PERIOD", 700),
]


@pytest.mark.parametrize("name,check,target,attribute,fault", PLANTED, ids=[item[0] for item in PLANTED])
def test_check_catches_planted_fault(monkeypatch, name, check, target, attribute, fault):
    check()
    monkeypatch.setattr(target, attribute, fault)
    fields._SCRAMBLE.clear()
    with pytest.raises(AssertionError):
        check()
    monkeypatch.undo()
    fields._SCRAMBLE.clear()
