# ============================================================================
# checks.py    Model checks shared by the tests and planted faults
# ============================================================================

import zlib

import numpy as np

from splitlink import case as scenario
from splitlink import crc, fields, receive, rs, timing, transmit, vectors
from splitlink import source as src
from splitlink.receive import UNLOCK, Extractor, Knobs, LaneBlock, LaneSuperblock, QueueTables, TimingEvent

FREEWHEEL_WINDOW = 32
MAX_WAIT = 7600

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
            assert bool(words[1] >> 13 & 1) == (words[1] & 0xFFF == 0)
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


def check_rule_three_unclean():
    """Rule 3 in a picture without a clean parameter set continues the line numbers from the TOTAL
    of the last clean set: each lost start after such a picture is inferred, counted in PICTURES
    and BLANKED_PICTURES and numbered one after the unclean picture, and the next picture is sent."""
    unclean = [3, 6, 9, 12]
    pictures = [{"repeat": 3}]
    for _ in unclean:
        pictures += [{"corrupt_pcrc": True}, {"repeat": 2}]
    spec = {"seed": 26, "pictures": pictures + [{}], "channel": [
        {"type": "codeword", "lane": lane, "codeword": 0, "at": {"picture": index + 1, "line": 0, "part": "timing"}}
        for index in unclean for lane in range(fields.LANES)]}
    case, expected = run_case(spec)
    extractor = case.runs[0].receiver.extractor
    starts = {start.lc: start for start in extractor.line_starts}
    for index in unclean:
        lost = case.source.pictures[index + 1].first_lc
        assert lost not in starts and starts[lost + 1].inferred, index
        assert not any(lines_of_picture(case, expected, index).values())
        assert not any(lines_of_picture(case, expected, index + 1).values())
        assert all(lines_of_picture(case, expected, index + 2).values())
        inside = extractor.line_starts[extractor.line_starts.index(starts[lost + 1]) + 1].time
        assert extractor.pic_at(inside) == (case.source.pictures[index + 1].pic, True), index
    first = case.source.lines[case.source.pictures[3].first_line]
    cleared = case.runs[0].receiver.release_cycle(first.block) - 100
    assert len([time for time in extractor.picture_times if time > cleared]) == 13
    assert len([time for time in extractor.blanked_times if time > cleared]) == 8
    return extractor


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
# Queue write hold-off
# ----------------------------------------------------------------------------

HOLDOFF = receive.HOLDOFF_CYCLES
SUPERBLOCK = fields.SB_RX_CYCLES
HOLDOFF_PICTURES = {"seed": 28, "defaults": {"total": 12, "height": 10}, "pictures": [{"repeat": 9}]}


def link_changes(case):
    """(time, "up" or "down") of every link state change of the nominal run."""
    return [(time, message.split(":")[0].split()[1]) for time, message in case.runs[0].log
            if message.startswith("link up") or message.startswith("link down")]


def queue_writes(case):
    """Times of every descriptor, chunk and ring entry write of the nominal run."""
    tables = case.runs[0].receiver.tables
    times = []
    for entries in tables.slots.values():
        for time, descriptor in entries:
            times.append(time)
            times += [when for when, _, _ in descriptor.history]
            times += [chunk[2] for chunk in descriptor.chunks.values()]
    times += [time for entries in tables.ring.values() for time, _, _ in entries]
    return sorted(times)


def up_after(case, time):
    return next(when for when, state in link_changes(case) if state == "up" and when > time)


def check_holdoff_after_link_down():
    """After a clock stop the link comes up at the first header after the hold-off, nothing is
    written into the queues before, and the next clean picture is sent."""
    spec = dict(HOLDOFF_PICTURES, channel=[{"type": "clock_stop", "duration_us": 10,
                                             "at": {"picture": 1, "line": 3, "part": "start"}}])
    case, expected = run_case(spec)
    down = next(when for when, state in link_changes(case) if state == "down")
    up = up_after(case, down)
    assert HOLDOFF < up - down <= HOLDOFF + SUPERBLOCK + 16, up - down
    assert not [time for time in queue_writes(case) if down < time < up]
    sent = [index for index in range(9) if all(lines_of_picture(case, expected, index).values())]
    assert sent[-1] == 8 and any(case.source.lines[case.source.pictures[index].first_line].column * 2 > up
                                 for index in sent)
    return up - down


def dec_reset(at, cycles):
    return {"type": "reset", "domain": "dec", "cycles": cycles, "at": at}


def check_holdoff_after_dec_reset():
    """A dec reset while the link is up, or while a hold-off runs, holds the queue writes off until
    HOLDOFF after the reset ends."""
    reset_dec_cycles = 2000
    length = reset_dec_cycles * fields.RX_MHZ / fields.DEC_MHZ
    spec = dict(HOLDOFF_PICTURES, host=[dec_reset({"picture": 1, "line": 3, "part": "release",
                                                   "offset_cycles": 250}, reset_dec_cycles)])
    case, _ = run_case(spec)
    start = case.events.force_downs[0][0]
    down = next(when for when, state in link_changes(case) if state == "down")
    up = up_after(case, down)
    assert down == start
    assert HOLDOFF < up - (start + length) <= HOLDOFF + SUPERBLOCK + 16, up - start
    assert not [time for time in queue_writes(case) if down < time < up]

    # a dec reset inside the hold-off of a clock stop starts it again
    spec = dict(HOLDOFF_PICTURES, channel=[{"type": "clock_stop", "duration_us": 10,
                                             "at": {"picture": 1, "line": 3, "part": "start"}}],
                host=[dec_reset({"picture": 2, "line": 6, "part": "start"}, 750)])
    case, _ = run_case(spec)
    down = next(when for when, state in link_changes(case) if state == "down")
    start, end, _ = case.events.force_downs[0]
    assert down + 4 * SUPERBLOCK < start < down + HOLDOFF
    up = up_after(case, down)
    assert HOLDOFF < up - end <= HOLDOFF + SUPERBLOCK + 16, (up - end)


def check_no_holdoff_at_power_up():
    """The link comes up without a hold-off after power-up, also after a dec reset while it has
    never been up."""
    case, _ = run_case(dict(HOLDOFF_PICTURES, pictures=[{"repeat": 3}]))
    up = link_changes(case)[0]
    assert up[1] == "up" and up[0] < case.startup + 4 * SUPERBLOCK, up
    spec = dict(HOLDOFF_PICTURES, pictures=[{"repeat": 3}],
                host=[dec_reset({"cycle": case.startup + 1500}, 750)])
    case, _ = run_case(spec)
    end = case.events.force_downs[0][1]
    up = link_changes(case)[0]
    assert up[1] == "up" and end < up[0] < end + 4 * SUPERBLOCK, (up, end)


def check_transmitter_pauses():
    """Two transmitter pauses: the pin stream stops for each and resumes where it stopped."""
    case = scenario.from_spec({"seed": 5, "pictures": [{"repeat": 2}]})
    plain = case.cycles.copy()
    case.pauses = [(20000, 4088), (40000, 6132)]
    scenario.make_pins(case)
    cycles = case.cycles
    assert len(cycles) == len(plain) + 4088 + 6132
    assert np.array_equal(cycles[:20000], plain[:20000]) and not cycles[20000:24088].any()
    assert np.array_equal(cycles[24088:40000], plain[20000:35912]) and not cycles[40000:46132].any()
    assert np.array_equal(cycles[46132:], plain[35912:])
    for source, pin in ((100, 100), (20000, 20000), (30000, 34088), (35912, 40000), (50000, 60220)):
        assert scenario.pin_cycle(case, source) == pin
        assert scenario.source_cycle(case, pin) == source
    assert scenario.source_cycle(case, 42000) == 35912


# ----------------------------------------------------------------------------
# Panel timing generator
# ----------------------------------------------------------------------------

class StubKnobs:
    due_scale = 0.0
    due_jitter = 0
    arrival_shift = 0.0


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
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 23 * period)
    driven = [line for line in lines if line.event is not None]
    assert len(driven) == 18
    index = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 8)
    assert lines[index + 1].event is None and lines[index + 2].event is None
    assert lines[index + 1].start == lines[index].start + period + FREEWHEEL_WINDOW
    assert lines[index + 2].start == lines[index].start + 2 * period + FREEWHEEL_WINDOW
    assert lines[index + 3].event.lc == 11
    assert lines[index + 3].start == lines[index].start + 3 * period
    assert [line.ln for line in lines[index:index + 4]] == [0, 1, 2, 3]
    tail = lines[-3:]
    assert all(line.event is None for line in tail)
    assert tail[1].start - tail[0].start == period


def delayed(event, cycles):
    return TimingEvent(event.arrival + cycles, event.pin + cycles, event.lc, event.ps, event.col,
                       event.block_index)


def check_late_event_inside_window():
    """After a missing line an event up to 32 cycles late starts its own line, and a late
    following line is waited for."""
    period = 606
    events = make_events(list(range(0, 12)), 1000, period)
    events[6] = delayed(events[6], 30)
    events[9] = delayed(events[9], 200)
    del events[5]
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 11 * period)
    first = next(n for n, line in enumerate(lines) if line.event is not None)
    lcs = [line.event.lc if line.event else None for line in lines[first:first + 12]]
    assert lcs == [0, 1, 2, 3, 4, None] + list(range(6, 12))
    assert lines[first + 6].start == lines[first + 4].start + 2 * period + 30
    assert lines[first + 9].start == lines[first + 8].start + period + 200
    assert all(line.start == line.event.pin + fields.TRAIL_CYCLES for line in lines[first:first + 12]
               if line.event is not None)


def check_period_between_events():
    """Neither a freewheeled start nor a gap in the line counts enters the line period."""
    period = 640
    events = make_events(list(range(0, 12)), 1000, period)
    events = [event for event in events if event.lc not in (9, 10)]
    events[-1] = delayed(events[-1], 20)
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 16 * period)
    index = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 11)
    tail = lines[index:]
    assert all(line.event is None for line in tail[1:]) and len(tail) >= 4
    assert tail[1].start - tail[0].start == period + FREEWHEEL_WINDOW
    assert all(later.start - earlier.start == period for earlier, later in zip(tail[1:], tail[2:]))


def picture_lengths(lines):
    starts = [index for index, line in enumerate(lines) if line.ps] + [len(lines)]
    return [later - earlier for earlier, later in zip(starts, starts[1:])]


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
    steps = [later.start - earlier.start for earlier, later in zip(lines[last:first], freewheel)]
    assert steps == [period + FREEWHEEL_WINDOW] + [period] * (len(steps) - 1)
    assert freewheel[0].ps == 1 and freewheel[0].ln == 0
    assert freewheel[0].pic == (lines[last].pic + 1) & 0xFF
    assert 0 < lines[first].start - freewheel[-1].start < period
    assert lines[first].start == resume + fields.TRAIL_CYCLES
    assert lines[first].ln == freewheel[-1].ln + 1 and lines[first].ps == 0

    # the extra freewheeled line puts LN one ahead, so LC 31 wraps before the source's start
    by_lc = {line.event.lc: line for line in lines[first:] if line.event is not None}
    assert by_lc[31].ps == 1 and by_lc[31].ln == 0
    assert by_lc[32].ps == 1 and by_lc[32].ln == 0 and by_lc[33].ln == 1
    assert max(picture_lengths(lines[1:])) <= 8
    pics = [line.pic for line in lines if line.ps]
    assert all(later == (earlier + 1) & 0xFF for earlier, later in zip(pics, pics[1:]))


def check_tx_reset_defaults():
    events = make_events(list(range(0, 40)), 1000, 700)
    reset = (1000 + fields.TRAIL_CYCLES + 10 * 700 + 300, 1000 + fields.TRAIL_CYCLES + 10 * 700 + 364)
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 40 * 700, [reset])
    after = [line for line in lines if line.start >= reset[1]]
    assert after[0].start == reset[1] + FREEWHEEL_WINDOW and after[0].event is None
    assert (after[0].ps, after[0].ln, after[0].pic) == (1, 0, 0)
    assert after[1].start - after[0].start == 597
    assert all(line.event is None for line in after if line.start < reset[1] + 16000)

    # the default period gives way to the source's at the first due event
    driven = [index for index, line in enumerate(after) if line.event is not None]
    assert [after[index].event.lc for index in driven] == [37, 38, 39]
    assert driven == list(range(driven[0], driven[0] + 3))
    assert all(after[index].start == after[index].event.pin + fields.TRAIL_CYCLES for index in driven)


def check_mode_change(first_period, second_period):
    """Two pictures at each line period, all lines event-driven at their due times."""
    events = make_events(list(range(0, 16)), 1000, first_period)
    second = 1000 + 16 * first_period
    events += make_events(list(range(16, 32)), second, second_period)
    lines = generator_lines(events, second + fields.TRAIL_CYCLES + 18 * second_period)
    first = next(n for n, line in enumerate(lines) if line.event is not None)
    driven = lines[first:first + 32]
    assert [line.event.lc if line.event else None for line in driven] == list(range(32))
    assert all(line.start == line.event.pin + fields.TRAIL_CYCLES for line in driven)
    assert [(line.ps, line.ln) for line in driven] == [(int(lc % 8 == 0), lc % 8) for lc in range(32)]
    pics = [line.pic for line in driven if line.ps]
    assert all(later == (earlier + 1) & 0xFF for earlier, later in zip(pics, pics[1:]))

    # freewheeling after the last event keeps the new period
    tail = lines[first + 32:]
    assert tail and all(line.event is None for line in tail)
    assert tail[0].start - driven[-1].start == second_period + FREEWHEEL_WINDOW
    assert all(later.start - earlier.start == second_period for earlier, later in zip(tail, tail[1:]))
    return lines


def check_lines_between_whole_runs():
    """A lost picture start leaves lines per picture as it was."""
    events = make_events([lc for lc in range(0, 24) if lc != 8], 1000, 606)
    lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 60 * 606)
    last = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 23)
    tail = lines[last + 1:]
    assert len(tail) >= 30 and all(line.event is None for line in tail)
    assert not any(line.ps for line in tail[:30])
    assert [line.ln for line in tail[:3]] == [8, 9, 10]


def paused_lines(pause, period=597):
    """LC 0 to 15 one period apart, LC 16 due PAUSE cycles after LC 15, LC 17 to 23 one period
    apart again; every event arrives 100 cycles after its line starts at the pins."""
    events = make_events(list(range(0, 16)), 1000, period)
    resume = events[-1].pin + pause
    events += make_events(list(range(16, 24)), resume, period)
    lines = generator_lines(events, resume + fields.TRAIL_CYCLES + 8 * period)
    last = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 15)
    following = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 16)
    return lines, last, following, resume + fields.TRAIL_CYCLES


def check_wait_for_following_line(pause=5000):
    """Rule 2: a queued following line due within MAX_WAIT of the last start is waited for."""
    lines, last, following, due = paused_lines(pause)
    assert following == last + 1, "%d freewheeled lines in the pause" % (following - last - 1)
    assert lines[following].start == due
    assert lines[following].start - lines[last].start == pause
    assert timing.interval_rule(lines[last], lines[following])[0] == "mode"
    assert not timing.length_faults(lines)
    return lines[following].start - lines[last].start


def check_wait_limit():
    """Rule 2 capped: a blank line MAX_WAIT after the last start, freewheeled lines one period
    apart from it, no wait after a freewheeled line, and the returning event at its due time."""
    period = 597
    pause = MAX_WAIT + 1500
    lines, last, following, due = paused_lines(pause, period)
    start = lines[last].start
    pause_lines = lines[last + 1:following]
    assert [line.start - start for line in pause_lines] == [MAX_WAIT, MAX_WAIT + period, MAX_WAIT + 2 * period]
    assert all(line.event is None and not line.sent for line in pause_lines)
    assert lines[following].start == due
    kinds = [timing.interval_rule(line, later)[0] for line, later in zip(lines[last:following + 1],
                                                                          lines[last + 1:following + 2])]
    assert kinds == ["mode", "period", "period", "irregular", "period"]
    assert not timing.length_faults(lines)


def check_pause_in_columns():
    """A pause given as a fraction of a line period: 3,808 columns after 300-column lines put the
    next picture's event 16 tx cycles after the freewheeled line that follows the blank line at
    the longest wait."""
    spec = {"seed": 3, "defaults": {"line_period": 300},
            "pictures": [{"pause_lines_after": "7616/600"}, {}]}
    case, expected = run_case(spec)
    starts = [line.column for line in case.source.lines]
    assert starts[8] - starts[7] == 300 + 3808
    lines = expected.lines
    following = next(n for n, line in enumerate(lines) if line.event is not None and line.event.lc == 8)
    cut, blank, last = lines[following - 1], lines[following - 2], lines[following - 3]
    assert [cut.how, blank.how, last.how] == ["freewheel", "wait limit", "event"]
    assert blank.start - last.start == MAX_WAIT
    assert cut.start - blank.start == 600
    assert lines[following].start - cut.start == 16
    assert timing.interval_rule(cut, lines[following])[0] == "irregular"


def check_pause_beyond_trail():
    """Rule 3: a following line whose event has not arrived by the window end is not waited
    for, so the pause is freewheeled and the event returns at its due time."""
    period = 597
    pause = 56 * period
    lines, last, following, due = paused_lines(pause, period)
    pause_lines = lines[last + 1:following]
    steps = [later.start - earlier.start for earlier, later in zip(lines[last:following], pause_lines)]
    assert steps == [period + FREEWHEEL_WINDOW] + [period] * (len(steps) - 1)
    assert all(line.event is None for line in pause_lines)
    assert 0 < lines[following].start - pause_lines[-1].start <= period + FREEWHEEL_WINDOW
    assert lines[following].start == due
    assert not timing.length_faults(lines)


def check_length_rule_flags_long_line():
    """An output line as long as a pause beyond MAX_WAIT breaks the output line length rule."""
    lines, last, following, _ = paused_lines(5000)
    assert not timing.length_faults(lines)
    later = lines[following:]
    for line in later:
        line.start += 4000
    faults = timing.length_faults(lines)
    assert len(faults) == 1 and "(mode)" in faults[0], faults
    lines, last, following, _ = paused_lines(MAX_WAIT + 1500)
    lines[last + 1].start += FREEWHEEL_WINDOW
    assert len(timing.length_faults(lines)) == 2


def check_period_range():
    """Line periods of 580 to 7,600 tx cycles are measured, others leave the last one."""
    for period in (580, 590, 7600):
        events = make_events(list(range(0, 12)), 1000, period)
        lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 15 * period)
        driven = [line for line in lines if line.event is not None]
        assert len(driven) == 12 and all(line.start == line.event.pin + fields.TRAIL_CYCLES for line in driven)
        assert all(later.start - earlier.start == period for earlier, later in zip(driven, driven[1:]))
        tail = lines[lines.index(driven[-1]):]
        assert tail[1].start - tail[0].start == period + FREEWHEEL_WINDOW, (period, tail[1].start - tail[0].start)
    for period in (579, 7601):
        events = make_events(list(range(0, 12)), 1000, period)
        lines = generator_lines(events, 1000 + fields.TRAIL_CYCLES + 15 * period)
        assert all(line.period == timing.DEFAULT_PERIOD for line in lines), period


# ----------------------------------------------------------------------------
# Source order
# ----------------------------------------------------------------------------

FULL_RATE = {"width": 3840, "height": 15, "total": 16, "chunk_min": 960, "chunk_max": 960, "lag": 90}


def build(pictures, seed=1):
    return src.build_source(pictures, np.random.default_rng(seed), 4 * fields.SB_COLUMNS + 300,
                            4 * fields.SB_COLUMNS)


def full_rate_source(pictures=2, seed=1, **changes):
    spec = src.PictureSpec(**dict(FULL_RATE, **changes))
    return build([spec] * pictures, seed)


def linear(position):
    block, beat = position
    return block * fields.PACKET_BEATS + beat - 1


def schedule_faults(source, reach=2):
    """Breaches of the source order rules, chunks ending before the start of line L + reach."""
    faults = []
    starts = [line.block * fields.PACKET_BEATS for line in source.lines]
    order = sorted(source.packets, key=lambda packet: linear(packet.positions[0]))
    last_chunk = None
    seen_parameter = set()
    for packet in order:
        line = source.lines[packet.line]
        first, last = linear(packet.positions[0]), linear(packet.positions[-1])
        name = "line %d %s" % (line.index, "parameter" if packet.kind == fields.TYPE_PARAM
                                 else "slice %d" % packet.slice)
        if last - first + 1 != len(packet.positions):
            faults.append("%s: beats not consecutive" % name)
        if first < starts[line.index]:
            faults.append("%s: starts before its timing beat" % name)
        if packet.kind == fields.TYPE_PARAM:
            seen_parameter.add(line.picture)
            continue
        if line.index + reach < len(starts) and last >= starts[line.index + reach]:
            faults.append("%s: ends after the timing beat of line %d" % (name, line.index + reach))
        if packet.slice == 0 and line.index + 1 < len(starts) and first >= starts[line.index + 1]:
            faults.append("%s: starts after the timing beat of line %d" % (name, line.index + 1))
        if line.picture not in seen_parameter:
            faults.append("%s: before the parameter packet of its picture" % name)
        key = (line.index, packet.slice)
        if last_chunk is not None and key <= last_chunk:
            faults.append("%s: out of order" % name)
        last_chunk = key

    # one chunk per slice on every active line
    for line in source.lines:
        spec = source.pictures[line.picture].spec
        slices = sorted(packet.slice for packet in source.packets
                        if packet.line == line.index and packet.kind == fields.TYPE_CHUNK)
        if slices != (list(range(spec.slices)) if line.ln < spec.height else []):
            faults.append("line %d carries slices %r" % (line.index, slices))
    return faults


def runs_past_next_line(source, part=-1):
    """Chunks whose last beat (or header, part 0) follows the next line's timing beat."""
    starts = [line.block * fields.PACKET_BEATS for line in source.lines]
    return [packet for packet in source.packets if packet.kind == fields.TYPE_CHUNK
            and packet.line + 1 < len(starts) and linear(packet.positions[part]) >= starts[packet.line + 1]]


def check_full_rate_schedule():
    try:
        source = full_rate_source()
    except src.ScheduleError as error:
        raise AssertionError("full rate not scheduled: %s" % error)
    assert not schedule_faults(source), schedule_faults(source)[:3]
    assert runs_past_next_line(source, part=0)
    assert schedule_faults(source, reach=1)
    chunk_bytes = sum(len(packet.payload) for packet in source.packets if packet.kind == fields.TYPE_CHUNK)
    assert chunk_bytes == 2 * 15 * 4 * 960

    # four 960-byte chunks per shortest line are 7.2 Gb/s
    columns = (source.lines[-1].column - source.lines[0].column) / (len(source.lines) - 1)
    rate = 8 * 4 * 960 * 70e6 / columns
    assert abs(rate - 7.2e9) < 0.01e9, rate
    return len(runs_past_next_line(source)), len(runs_past_next_line(source, part=0))


def check_shortest_line():
    """Lines of 896/3 columns (4.267 us) are accepted and start 298 or 299 columns apart; shorter
    ones are refused."""
    try:
        source = build([src.PictureSpec(line_period="896/3", total=30), src.PictureSpec(total=30)])
    except ValueError as error:
        raise AssertionError("shortest line refused: %s" % error)
    steps = {later.column - earlier.column for earlier, later in zip(source.lines, source.lines[1:])}
    assert steps == {298, 299}, steps
    assert source.lines[-1].column - source.lines[0].column == 59 * 896 // 3
    for period in (298.5, "895/3"):
        try:
            build([src.PictureSpec(line_period=period)])
        except ValueError:
            continue
        raise AssertionError("line period %s accepted" % period)


def check_gap_only_lines_keep_starts():
    """Lines HEIGHT to TOTAL-1 carry no chunk but keep their line starts, so every output line
    keeps the line period."""
    source = build([src.PictureSpec(height=6, total=20), src.PictureSpec()], seed=6)
    assert not schedule_faults(source), schedule_faults(source)[:3]
    starts = [line.column for line in source.lines]
    assert max(later - earlier for earlier, later in zip(starts, starts[1:])) <= 299
    _, lines, _ = extract(source)
    driven = [line for line in lines if line.event is not None]
    assert len(driven) == 28 and all(line.sent for line in driven)
    assert all(timing.interval_rule(line, later)[0] == "period" for line, later in zip(driven, driven[1:]))
    assert not timing.length_faults(lines)


def check_overfull_line_fails():
    """Eight slices of 960 bytes on a line need 488 packet beats, which two line periods of
    4.267 us do not bring."""
    overfull = [(line, slice_index, 960) for line in range(15) for slice_index in range(8)]
    spec = src.PictureSpec(**dict(FULL_RATE, slices=8, chunk_min=480, chunk_max=480, chunk_overrides=overfull))
    try:
        build([spec])
    except src.ScheduleError as error:
        assert "packet beats" in str(error)
    else:
        raise AssertionError("an overfull line was scheduled")


# ----------------------------------------------------------------------------
# Extractor fed from source beats
# ----------------------------------------------------------------------------

def pin_cycle(block, column):
    return 2.0 * src.column_of_block(block, column)


def extract(source, bad_blocks=()):
    """Extractor and panel timing fed straight from the merged beats, all lanes aligned."""
    tables = QueueTables()
    log = []
    extractor = Extractor(tables, log)
    extractor.up(0.0)
    for block in range(source.blocks):
        lanes = []
        for lane in range(fields.LANES):
            columns = np.zeros((rs.N, fields.CODEWORDS), dtype=np.uint8)
            columns[:fields.DATA_COLUMNS] = source.beats[block, :, 4 * lane:4 * lane + 4]
            failed = [block in bad_blocks and lane == 0] + [False] * 3
            lanes.append(LaneBlock(columns, failed, [0] * 4))
        extractor.block(pin_cycle(block + 2, fields.BLOCK_COLUMNS), block, lanes, pin_cycle)
    end = pin_cycle(source.blocks, 0) + fields.TRAIL_CYCLES
    lines = timing.Generator(extractor.events, tables, [], Knobs(), end, log).run()
    return extractor, lines, log


def outcome(source, lines):
    """Sent flag of every source line that got an output line, by (picture, LN)."""
    by_lc = {line.lc: line for line in source.lines}
    out = {}
    for line in lines:
        if line.event is not None and line.event.lc in by_lc:
            origin = by_lc[line.event.lc]
            out[(origin.picture, origin.ln)] = line.sent
    return out


def rewrite_packet(source, packet, header=None, payload=None):
    header = packet.header if header is None else header
    payload = packet.payload if payload is None else payload
    size = len(packet.positions)
    padded = header.pack() + bytes(payload).ljust((size - 1) * fields.BEAT_BYTES, b"\0")
    for number, (block, beat) in enumerate(packet.positions):
        chunk = padded[number * fields.BEAT_BYTES:(number + 1) * fields.BEAT_BYTES]
        source.beats[block, beat, :] = np.frombuffer(chunk, dtype=np.uint8)
    packet.header, packet.payload = header, bytes(payload)


def check_full_rate_extraction():
    source = full_rate_source()
    extractor, lines, _ = extract(source)
    sent = outcome(source, lines)
    assert len(sent) == 32 and all(sent.values())
    assert extractor.chunks_queued == 2 * 15 * 4 and extractor.packet_errors == 0


def relayout(source, packets, block):
    """Move packets, in order, to consecutive packet beats from beat 1 of block; FHB follows."""
    for packet in packets:
        for old_block, beat in packet.positions:
            source.beats[old_block, beat, :] = fields.GAP_BYTE
    cursor = block * fields.PACKET_BEATS
    for packet in packets:
        positions = [src.packet_beat_position(cursor + number) for number in range(len(packet.positions))]
        packet.positions = positions
        rewrite_packet(source, packet)
        cursor += len(positions)
    for word in source.timing:
        word.fhb = 0
    for packet in source.packets:
        first_block, beat = packet.positions[0]
        word = source.timing[first_block]
        word.fhb = beat if word.fhb == 0 else min(word.fhb, beat)
    src.write_timing_beats(source)


def source_line(source, picture, ln):
    return source.lines[source.pictures[picture].first_line + ln]


def chunks_of(source, line):
    return [packet for packet in source.packets
            if packet.line == line.index and packet.kind == fields.TYPE_CHUNK]


def split_line_source():
    """Slices 2 and 3 of picture 2 line 3 follow the next line's start and a gap-only block."""
    spec = src.PictureSpec(chunk_min=100, chunk_max=120, line_period=3000.0)
    source = build([spec] * 4, seed=3)
    line = source_line(source, 2, 3)
    following = source.lines[line.index + 1]
    moved = chunks_of(source, line)[2:] + chunks_of(source, following)
    relayout(source, moved, following.block + 2)
    return source, following.block + 1


def check_rule_one_oldest_open_line():
    source, gap_block = split_line_source()
    assert not schedule_faults(source), schedule_faults(source)[:3]
    assert all(bytes(source.beats[gap_block, beat]) == fields.GAP_BEAT
               for beat in range(1, fields.DATA_COLUMNS))
    _, lines, _ = extract(source)
    assert all(outcome(source, lines).values())

    _, lines, log = extract(source, {gap_block})
    sent = outcome(source, lines)
    assert [sent[(2, ln)] for ln in range(8)] == [True] * 3 + [False] * 5
    assert all(sent[(1, ln)] for ln in range(8)) and all(sent[(3, ln)] for ln in range(8))
    assert any("blanks LC %d " % source_line(source, 2, 3).lc in message for _, message in log)


def check_rule_one_line_being_filled():
    """A line closed without its slice 0 never takes rule 1 back into its picture."""
    spec = src.PictureSpec(line_period=800.0, lag=480)
    source = build([spec] * 4, seed=9)
    lost = chunks_of(source, source_line(source, 1, 5))[0]
    src.break_header_check(source, *lost.positions[0])
    start = source_line(source, 2, 0)
    parameter = parameter_packet(source, 2)
    assert parameter.positions[0][0] == start.block + 2
    bad = start.block + 1
    assert not any(bytes(source.beats[bad, beat]) != fields.GAP_BEAT for beat in range(1, fields.DATA_COLUMNS))

    extractor, lines, log = extract(source, {bad})
    sent = outcome(source, lines)
    assert extractor.packet_errors >= 1
    assert all(sent[(0, ln)] for ln in range(8)) and all(sent[(3, ln)] for ln in range(8))
    assert [sent[(1, ln)] for ln in range(8)] == [True] * 5 + [False] + [True] * 2
    assert not any(sent[(2, ln)] for ln in range(8))
    assert any("blanks LC %d " % start.lc in message for _, message in log)


def check_rule_four_first_valid_header():
    """A valid chunk header after the picture start, ahead of the parameter packet, blanks it."""
    source = build([src.PictureSpec(height=8)] + [src.PictureSpec()] * 2, seed=5)
    last = source_line(source, 0, 7)
    start = source_line(source, 1, 0)
    moved = chunks_of(source, last)[3:] + [parameter_packet(source, 1)] + chunks_of(source, start)
    relayout(source, moved, start.block)
    assert not schedule_faults(source), schedule_faults(source)[:3]
    _, lines, log = extract(source)
    sent = outcome(source, lines)
    assert all(sent[(0, ln)] for ln in range(7)) and not sent[(0, 7)]
    assert not any(sent[(1, ln)] for ln in range(8))
    assert all(sent[(2, ln)] for ln in range(8))
    assert any("no clean parameter packet" in message for _, message in log)


def parameter_packet(source, picture):
    first = source.pictures[picture].first_line
    return next(packet for packet in source.packets
                if packet.kind == fields.TYPE_PARAM and packet.line == first)


def small_source():
    return build([src.PictureSpec()] * 3, seed=4)


def check_parameter_line_count():
    source = small_source()
    packet = parameter_packet(source, 1)
    header = fields.PacketHeader(**dict(packet.header.__dict__, lc=packet.header.lc + 1))
    rewrite_packet(source, packet, header=header)
    _, lines, _ = extract(source)
    sent = outcome(source, lines)
    assert all(sent[(0, ln)] for ln in range(8)) and all(sent[(2, ln)] for ln in range(8))
    assert not any(sent[(1, ln)] for ln in range(8))


def check_parameter_slices():
    source = small_source()
    packet = parameter_packet(source, 1)
    body = bytearray(packet.payload[:124])
    body[6] = 2
    rewrite_packet(source, packet, payload=bytes(body) + crc.crc32(body).to_bytes(4, "big"))
    _, lines, log = extract(source)
    sent = outcome(source, lines)
    assert not any(sent[(1, ln)] for ln in range(8)) and all(sent[(2, ln)] for ln in range(8))
    assert any("has SLICES 2" in message for _, message in log)


# ----------------------------------------------------------------------------
# Deframer
# ----------------------------------------------------------------------------

def header_record(count, lane=1, broken=False):
    header = bytearray(fields.superblock_header(lane, count))
    if broken:
        header[7] ^= 0x40
    return LaneSuperblock(lane, 0, np.frombuffer(bytes(header), dtype=np.uint8), None, 0, False)


def deframed(pattern, lane=1):
    """Counts after the deframer, None for a dropped super-block."""
    entries = []
    for item in pattern:
        if item == "unlock":
            entries.append(UNLOCK)
        elif item == "bad":
            entries.append(header_record(0, lane, broken=True))
        elif item == "lane":
            entries.append(header_record(0, lane + 1))
        else:
            entries.append(header_record(item, lane))
    receive.deframe(entries, lane)
    records = [entry for entry in entries if entry is not UNLOCK]
    return ([None if record.dropped else record.count for record in records],
            [record.header_error for record in records if not record.dropped])


def check_deframer():
    # dropped until the first valid header after lock and after an unlock entry
    counts, errors = deframed(["bad", "lane", 10, 11, "unlock", "bad", 200, 201])
    assert counts == [None, None, 10, 11, None, 200, 201]
    assert not any(errors)

    # a lone jump is a header error and the flywheel count stays
    counts, errors = deframed([20, 21, 90, 23, "bad", 25])
    assert counts == [20, 21, 22, 23, 24, 25]
    assert errors == [False, False, True, False, True, False]

    # two consecutive valid headers that agree are adopted at the second
    counts, errors = deframed([30, 31, 70, 71, 72])
    assert counts == [30, 31, 32, 71, 72]
    assert errors == [False, False, True, True, False]

    # a failed check between two jumps breaks the pair
    counts, _ = deframed([40, 80, "bad", 82, 83])
    assert counts == [40, 41, 42, 43, 83]


COUNT_JUMP = {"seed": 33, "first_count": 250, "pictures": [{"repeat": 4}],
              "channel": [{"type": "count_jump", "by": 37,
                           "at": {"picture": 1, "line": 3, "part": "start"}}]}


def check_count_jump():
    """Every lane's count jumps: two header errors a lane, the new count adopted, no line lost."""
    case, expected = run_case(COUNT_JUMP)
    jump = scenario.event_superblock(case, COUNT_JUMP["channel"][0])
    for lane in range(fields.LANES):
        records = {index: record for index, (record, _, _) in case.runs[0].receiver.lanes[lane].items()}
        errors = sorted(index for index, record in records.items() if record.header_error)
        assert errors == [jump, jump + 1], (lane, errors)
        assert records[jump].count == (250 + jump) & 0xFF
        assert records[jump + 1].adopted and records[jump + 1].count == (250 + jump + 1 + 37) & 0xFF
        later = [records[index].count for index in sorted(records) if index > jump]
        assert all(after == (before + 1) & 0xFF for before, after in zip(later, later[1:]))
    assert check_round_trip(case, expected) == 4 * 6 * 4
    assert all(line.sent for line in expected.lines if line.event is not None)


def check_blank_first_line_blanks_picture():
    """A header error on the first line of a picture blanks the whole output picture."""
    source = small_source()
    packet = chunks_of(source, source_line(source, 1, 0))[2]
    block, beat = packet.positions[0]
    source.beats[block, beat, 14] ^= 0x01
    extractor, lines, _ = extract(source)
    sent = outcome(source, lines)
    assert extractor.packet_errors >= 1
    assert not any(sent[(1, ln)] for ln in range(8))
    assert all(sent[(0, ln)] for ln in range(8)) and all(sent[(2, ln)] for ln in range(8))


def check_line_room():
    """A sent line longer than the time to the next line start is flagged."""
    source = full_rate_source(pictures=1)
    _, lines, _ = extract(source)
    for line in lines:
        line.words = [timing.line_words(line, half) for half in (0, 1)]
    expected = scenario.Expected(lines, ["exact"] * len(lines), [], [])
    assert not vectors.check_line_room(expected)
    first = next(index for index, line in enumerate(lines) if line.sent and line.ps)
    assert len(lines[first].words[0]) == 2 + 36 + 2 * 61 * 4
    lines[first + 1].start = lines[first].start + len(lines[first].words[0]) - 1
    assert len(vectors.check_line_room(expected)) == 1
