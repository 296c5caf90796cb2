# ============================================================================
# checks.py    Model checks shared by the tests and planted faults
# ============================================================================

import zlib

import numpy as np

from splitlink import case as scenario
from splitlink import crc, fields, rs, timing, transmit
from splitlink.receive import QueueTables, TimingEvent

# ----------------------------------------------------------------------------
# Independent arithmetic
# ----------------------------------------------------------------------------


def slow_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def slow_syndromes(word):
    out = []
    root = 1
    for _ in range(16):
        value = 0
        for symbol in word:
            value = slow_multiply(value, root) ^ int(symbol)
        out.append(value)
        root = slow_multiply(root, 2)
    return out


def slow_scrambler(lane, count):
    bits = []
    state = [(0x7FFFFF ^ (lane << 20)) >> index & 1 for index in range(23)]
    for _ in range(8 * count):
        bit = state[22] ^ state[17]
        state = [bit] + state[:22]
        bits.append(bit)
    return [int("".join(map(str, bits[8 * k:8 * k + 8])), 2) for k in range(count)]


# ----------------------------------------------------------------------------
# Codes and checks
# ----------------------------------------------------------------------------

def check_crc_values():
    message = b"123456789"
    assert crc.crc16(message) == 0x29B1
    assert crc.crc32(message) == 0xCBF43926
    assert crc.crc8(message) == 0xF4
    rng = np.random.default_rng(1)
    for _ in range(20):
        data = bytes(rng.integers(0, 256, 37, dtype=np.uint8))
        assert crc.crc32(data) == zlib.crc32(data)


def check_encoder(trials=100):
    rng = np.random.default_rng(2)
    data = rng.integers(0, 256, (trials, rs.K))
    words = rs.encode_array(data)
    for row in range(trials):
        assert list(words[row, :rs.K]) == list(data[row])
        assert not any(slow_syndromes(words[row]))
        assert rs.syndromes(words[row]) == slow_syndromes(words[row])
    assert list(words[0]) == rs.encode(data[0])


def check_correction(trials=40):
    """Every pattern of 0 to 8 errors is corrected exactly."""
    rng = np.random.default_rng(3)
    for errors in range(9):
        for _ in range(trials):
            word = rs.encode(rng.integers(0, 256, rs.K))
            received = list(word)
            for position in rng.choice(rs.N, errors, replace=False):
                received[position] ^= int(rng.integers(1, 256))
            corrected, count = rs.decode(received)
            assert count == errors, "decoder reported %r for %d errors" % (count, errors)
            assert corrected == word
            assert not any(slow_syndromes(corrected))


def beyond_limit(trials=60):
    """Patterns of 9 to 12 errors: each is detected or miscorrected into a codeword."""
    rng = np.random.default_rng(4)
    outcome = {"detected": 0, "miscorrected": 0}
    for errors in range(9, 13):
        for _ in range(trials):
            word = rs.encode(rng.integers(0, 256, rs.K))
            received = list(word)
            for position in rng.choice(rs.N, errors, replace=False):
                received[position] ^= int(rng.integers(1, 256))
            corrected, count = rs.decode(received)
            if count is None:
                assert corrected == received
                outcome["detected"] += 1
            else:
                assert not any(slow_syndromes(corrected)), "corrected word is not a codeword"
                assert corrected != word
                outcome["miscorrected"] += 1
    return outcome


def check_scrambler():
    for lane in range(4):
        assert list(fields.scrambler_bytes(lane, 64)) == slow_scrambler(lane, 64)
    sequences = [fields.scramble_sequence(lane) for lane in range(4)]
    for lane in range(4):
        ones = np.unpackbits(sequences[lane]).mean()
        assert 0.45 < ones < 0.55
        for other in range(lane):
            assert not np.array_equal(sequences[lane], sequences[other])


def binary_connection(bits):
    """Berlekamp-Massey over GF(2): shortest recurrence of a bit sequence."""
    connection, previous = [1], [1]
    length, shift = 0, 1
    for step, bit in enumerate(bits):
        discrepancy = bit
        for index in range(1, length + 1):
            discrepancy ^= connection[index] & bits[step - index] if index < len(connection) else 0
        if discrepancy:
            update = connection + [0] * max(0, len(previous) + shift - len(connection))
            for index, value in enumerate(previous):
                update[index + shift] ^= value
            if 2 * length <= step:
                previous, length, shift = connection, step + 1 - length, 1
            else:
                shift += 1
            connection = update
        else:
            shift += 1
    return connection[:length + 1], length


def lfsr_period_is_maximal(lane=0):
    """The model's scrambler output obeys a degree-23 recurrence of period 2^23 - 1."""
    bits = [int(bit) for bit in np.unpackbits(fields.scrambler_bytes(lane, 32))]
    connection, size = binary_connection(bits)
    if size != 23:
        return False
    step = np.zeros((size, size), dtype=np.int64)
    for row in range(1, size):
        step[row, row - 1] = 1
    for index in range(1, size + 1):
        step[0, index - 1] = connection[index] if index < len(connection) else 0

    def power(matrix, exponent):
        result = np.eye(size, dtype=np.int64)
        while exponent:
            if exponent & 1:
                result = (result @ matrix) % 2
            matrix = (matrix @ matrix) % 2
            exponent >>= 1
        return result

    period = (1 << size) - 1
    identity = np.eye(size, dtype=np.int64)
    if not np.array_equal(power(step, period), identity):
        return False
    return all(not np.array_equal(power(step, period // factor), identity) for factor in (47, 178481))


def check_wire_order():
    nibbles = transmit.symbols_to_nibbles(np.array([0x08, 0x00]))
    assert list(nibbles) == [1, 0, 0, 0]
    nibbles = transmit.symbols_to_nibbles(np.array([0x00, 0x80]))
    assert list(nibbles) == [8, 0, 0, 0]
    cycles = transmit.nibbles_to_cycles([nibbles, nibbles * 0, nibbles * 0, nibbles * 0])
    assert int(cycles[0]) == 1 << 12
    header = fields.superblock_header(2, 0x81)
    assert fields.header_fields(header) == (2, 0x81, True)
    assert header[:4] == bytes([0x15, 0xC8, 0xEA, 0x3D])


# ----------------------------------------------------------------------------
# Link round trip
# ----------------------------------------------------------------------------

def source_chunks(case):
    return {(case.source.lines[packet.line].lc, packet.slice): packet.payload
            for packet in case.source.packets if packet.kind == fields.TYPE_CHUNK}


def check_round_trip(case, expected):
    chunks = source_chunks(case)
    seen = set()
    for line in expected.lines:
        for half in (0, 1):
            words = line.words[half]
            assert words[0] == fields.LINE_SYNC
            assert fields.line_word_ok(words[1])
            assert (words[1] >> 14) & 1 == half
        if not line.sent:
            continue
        for slice_index, (payload, _, _) in line.state["chunks"].items():
            assert chunks[(line.descriptor.lc, slice_index)] == payload
            seen.add((line.descriptor.lc, slice_index))
    assert seen, "no chunk was sent"
    queued_lines = {lc for lc, _ in seen}
    for lc, slice_index in chunks:
        if lc in queued_lines:
            assert (lc, slice_index) in seen
    return len(seen)


def run_case(spec):
    case = scenario.from_spec(spec)
    expected = scenario.simulate(case, vary=False)
    return case, expected


def lines_of_picture(case, expected, index):
    picture = case.source.pictures[index]
    lcs = {line.lc for line in case.source.lines if line.picture == index}
    out = {}
    for line in expected.lines:
        if line.event is not None and line.event.lc in lcs:
            out[line.event.lc - picture.first_lc] = line.sent
    return out


def check_rule_one():
    spec = {"seed": 21, "pictures": [{"repeat": 4}], "channel": [
        {"type": "codeword", "lane": 2, "codeword": 1,
         "at": {"picture": 1, "line": 4, "part": "header", "slice": 0}}]}
    case, expected = run_case(spec)
    line = case.source.lines[case.source.pictures[1].first_line + 4]
    sent = lines_of_picture(case, expected, 1)
    first_blank = min(ln for ln, flag in sent.items() if not flag)
    assert first_blank in (3, 4)
    assert all(not sent[ln] for ln in range(first_blank, 8))
    assert all(sent[ln] for ln in range(first_blank))
    assert all(lines_of_picture(case, expected, 2).values())
    return line


def check_rule_two():
    spec = {"seed": 22, "pictures": [{"repeat": 4}], "channel": [
        {"type": "codeword", "lane": 0, "codeword": 0, "at": {"picture": 2, "line": 0, "part": "timing"}}]}
    case, expected = run_case(spec)
    assert not any(lines_of_picture(case, expected, 2).values())
    assert all(lines_of_picture(case, expected, 3).values())
    assert any(message.startswith("picture") and "bad block" in message
               for _, message in case.runs[0].log)


def check_rule_three():
    spec = {"seed": 23, "pictures": [{"repeat": 4}], "channel": [
        {"type": "fade", "columns": [0, 39], "at": {"picture": 2, "line": 0, "part": "timing"}}]}
    case, expected = run_case(spec)
    assert not any(lines_of_picture(case, expected, 2).values())
    assert all(lines_of_picture(case, expected, 3).values())
    assert any("continues past TOTAL" in message for _, message in case.runs[0].log)


def check_rule_four():
    spec = {"seed": 24, "pictures": [{"repeat": 1}, {"corrupt_pcrc": True}, {"repeat": 2}]}
    case, expected = run_case(spec)
    assert all(lines_of_picture(case, expected, 0).values())
    assert not any(lines_of_picture(case, expected, 1).values())
    lcs = {line.lc for line in case.source.lines if line.picture == 1}
    reasons = [line.reason for line in expected.lines if line.event is not None and line.event.lc in lcs]
    assert reasons and all(reason == "BLANK" for reason in reasons)
    assert all(lines_of_picture(case, expected, 2).values())


def check_clock_loss():
    spec = {"seed": 25, "defaults": {"total": 12, "height": 10}, "pictures": [{"repeat": 6}],
            "channel": [{"type": "clock_stop", "duration_us": 30,
                         "at": {"picture": 1, "line": 3, "part": "header", "slice": 1}}]}
    case, expected = run_case(spec)
    log = [message for _, message in case.runs[0].log]
    assert any(message.startswith("link down") for message in log)
    before = lines_of_picture(case, expected, 1)
    assert before[0] and not before.get(3, False)
    assert not any(lines_of_picture(case, expected, 2).values())
    sent_after = [index for index in range(3, 6) if all(lines_of_picture(case, expected, index).values())]
    assert sent_after and sent_after[0] in (3, 4)
    assert all(all(lines_of_picture(case, expected, index).values()) for index in range(sent_after[0], 6))


def check_consecutive_uncorrectable():
    spec = {"seed": 26, "defaults": {"total": 12, "height": 10}, "pictures": [{"repeat": 6}],
            "channel": [{"type": "bit_slip", "lane": 1, "at": {"picture": 1, "line": 6, "part": "start"}}]}
    case, expected = run_case(spec)
    log = [message for _, message in case.runs[0].log]
    assert "link down: 16 consecutive uncorrectable codewords" in log
    assert any(message.startswith("lane 1 unlocked (sync misses)") for message in log)
    assert all(lines_of_picture(case, expected, 5).values())


def check_complete_lines_survive():
    """Lines complete before a dec reset are sent, the cut line is blank."""
    spec = {"seed": 27, "defaults": {"total": 12, "height": 10}, "pictures": [{"repeat": 6}],
            "host": [{"type": "reset", "domain": "dec", "cycles": 64,
                      "at": {"picture": 1, "line": 6, "part": "release", "offset_cycles": 250}}]}
    case, expected = run_case(spec)
    picture = lines_of_picture(case, expected, 1)
    assert all(picture[ln] for ln in range(5))
    assert not picture.get(7, False)


# ----------------------------------------------------------------------------
# Panel timing generator
# ----------------------------------------------------------------------------

class StubKnobs:
    due_scale = 0.0
    due_jitter = 0


def generator_lines(events, end, resets=()):
    tables = QueueTables()
    log = []
    generator = timing.Generator(events, tables, list(resets), StubKnobs(), end, log)
    return generator.run()


def make_events(lcs, first_pin, period, ps_every=8):
    return [TimingEvent(first_pin + index * period + 100, first_pin + index * period, lc,
                        int(lc % ps_every == 0), 0, 2)
            for index, lc in enumerate(lcs)]


def check_freewheel():
    period = 650
    events = make_events(list(range(0, 20)), 1000, period)
    events = [event for event in events if event.lc not in (9, 10)]
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 22 * period)
    driven = [line for line in lines if line.event is not None]
    assert len(driven) == 18
    index = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 8)
    assert lines[index + 1].event is None and lines[index + 2].event is None
    assert lines[index + 1].start == lines[index].start + period
    assert lines[index + 2].start == lines[index].start + 2 * period
    assert lines[index + 3].event.lc == 11
    assert [line.ln for line in lines[index:index + 4]] == [0, 1, 2, 3]
    tail = lines[-3:]
    assert all(line.event is None for line in tail)
    assert tail[1].start - tail[0].start == period


def check_rephase():
    period = 606
    events = make_events(list(range(0, 16)), 1000, period)
    resume = 1000 + 26 * period + 250
    events += make_events(list(range(26, 40)), resume, period)
    lines = generator_lines(events, resume + fields.TRAIL_CYCLES + 14 * period)
    last = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 15)
    first = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 26)
    freewheel = lines[last + 1:first]
    assert all(line.event is None and not line.sent for line in freewheel)
    assert all(later.start - earlier.start == period for earlier, later in zip(lines[last:first], freewheel))
    assert freewheel[0].ps == 1 and freewheel[0].ln == 0
    assert freewheel[0].pic == (lines[last].pic + 1) & 0xFF
    assert 0 < lines[first].start - freewheel[-1].start < period
    assert lines[first].start == resume + fields.TRAIL_CYCLES
    assert lines[first].ln == freewheel[-1].ln + 1 and lines[first].ps == 0
    picture_start = next(line for line in lines[first:] if line.event.lc == 32)
    assert picture_start.ps == 1 and picture_start.ln == 0


def check_tx_reset_defaults():
    events = make_events(list(range(0, 40)), 1000, 700)
    reset = (1000 + fields.TRAIL_CYCLES + 10 * 700 + 300, 1000 + fields.TRAIL_CYCLES + 10 * 700 + 364)
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 40 * 700, [reset])
    after = [line for line in lines if line.start >= reset[1]]
    assert after[0].start == reset[1] and after[0].event is None
    assert after[1].start - after[0].start == 606
    assert all(line.event is None for line in after if line.start < reset[1] + 16000)
