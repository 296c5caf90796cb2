# ============================================================================
# diag_checks.py    Checks of the field diagnostics model
# ============================================================================

import numpy as np

from splitlink import fields as f
from splitlink import playback, rs, timing
from splitlink import source as src
from splitlink.receive import Knobs, LinkEvents, Receiver

SWITCH = 5000
SHORTEST = src.PictureSpec(height=6, total=8)


def shortest_pattern(seed=40, **options):
    rng = np.random.default_rng(seed)
    return playback.build_pattern([SHORTEST], rng, **options)


def play(pattern, writes, end, resets=(), knobs=None):
    """Played stream through the receiver and timing generator alone, without a link."""
    knobs = knobs or Knobs()
    log = []
    intervals = playback.intervals_from_writes(writes, resets)
    played = playback.Playback(pattern, intervals, knobs, end)
    receiver = Receiver(np.zeros(end + 1000, dtype=np.uint64), 44, [0] * 4, LinkEvents(), knobs, log,
                        played)
    extractor = receiver.run()
    generator = timing.Generator(extractor.events, receiver.tables, [], knobs, end, log)
    lines = generator.run()
    return receiver, lines, log


def control(loop=1, space=40, pattern=None, enable=1):
    return playback.Control(enable, loop, pattern.last, pattern.fill, space).word()


# ----------------------------------------------------------------------------
# Pattern and played stream
# ----------------------------------------------------------------------------

def check_pattern_round_trip():
    """One pass of the shortest pattern comes out as a clean picture, chunk for chunk."""
    pattern = shortest_pattern()
    assert pattern.last <= 9
    end = SWITCH + 60 * f.SB_RX_CYCLES
    _, lines, _ = play(pattern, [(SWITCH, control(loop=0, pattern=pattern))], end)
    sent = [line for line in lines if line.sent]
    assert len(sent) == SHORTEST.total
    packets = {(packet.header.lc, packet.slice): packet.payload for packet in pattern.source.packets
               if packet.kind == f.TYPE_CHUNK}
    count = 0
    for line, source_line in zip(sent, pattern.source.lines):
        assert line.event.lc == source_line.lc and line.ln == source_line.ln and line.ps == source_line.ps
        for slice_index, chunk in line.state["chunks"].items():
            assert chunk[0] == packets[(source_line.lc, slice_index)]
            count += 1
    assert count == len(packets)
    return count


def check_memory_image():
    """The image holds each block's codewords, column 255 zero, and decodes clean."""
    pattern = shortest_pattern()
    for lane in range(f.LANES):
        for block in pattern.blocks():
            columns = playback.columns_of_words(pattern.memory[lane, block, :rs.N])
            for codeword in range(f.CODEWORDS):
                assert not any(rs.syndromes(columns[:, codeword]))
            assert pattern.memory[lane, block, rs.N] == 0
        fill = playback.columns_of_words(pattern.memory[lane, pattern.fill, :rs.N])
        word = f.TimingWord.unpack(int(sum(int(fill[0, k]) << (8 * k) for k in range(4))))
        assert word.ls == 0 and word.fhb == 0
        assert all(fill[1:f.DATA_COLUMNS].reshape(-1) == f.GAP_BYTE)
    runs = playback.load_runs(pattern)
    assert sum(len(words) for _, words in runs) == f.LANES * len(pattern.blocks()) * playback.BLOCK_ENTRIES
    for address, words in runs:
        lane, rest = divmod(address, playback.LANE_ENTRIES)
        block = rest // playback.BLOCK_ENTRIES
        assert words[:rs.N] == [int(word) for word in pattern.memory[lane, block, :rs.N]]


def check_sequence(space=40):
    """Lead of eight fill blocks, passes 0 to LAST, at least 40 fill blocks between passes."""
    pattern = shortest_pattern()
    word = playback.Control.unpack(control(space=space, pattern=pattern))
    played = playback.sequence([(0, word)], 0, 2 * playback.slot_column(200))
    slots = played.slots
    assert slots[:9] == [pattern.fill] * 8 + [0]
    pass_blocks = list(range(pattern.last + 1))
    for first in played.pass_starts:
        if first + len(pass_blocks) <= len(slots):
            assert slots[first:first + len(pass_blocks)] == pass_blocks
    gaps = [second - first - len(pass_blocks) for first, second in zip(played.pass_starts, played.pass_starts[1:])]
    assert gaps and all(gap == max(space, 40) for gap in gaps)
    return gaps


def check_loop_keeps_lines(space=40, passes=3):
    """Looped passes repeat their line counts, and every line of every pass is sent."""
    pattern = shortest_pattern()
    end = SWITCH + (4 + passes * 14) * f.SB_RX_CYCLES
    receiver, lines, _ = play(pattern, [(SWITCH, control(space=space, pattern=pattern))], end)
    run = receiver.playback.runs[0]
    started = [line for line in lines if line.event is not None]
    sent = [line for line in started if line.sent]
    assert len(run.sequence.pass_ends) >= passes
    assert len(started) >= passes * SHORTEST.total
    assert len(sent) == len(started), "%d of %d played lines sent" % (len(sent), len(started))

    # a slot read for one pass must still hold that pass's line, not the next pass's copy
    for line in sent:
        assert line.descriptor.start == line.event.arrival, "slot of LC %d rewritten before its read" \
            % line.event.lc
    return len(sent)


def check_switch_back(resets=False):
    """A switch back, or a dec reset, ends the played stream and takes the link down."""
    pattern = shortest_pattern()
    end = SWITCH + 40 * f.SB_RX_CYCLES
    off = SWITCH + 20 * f.SB_RX_CYCLES + 700
    writes = [(SWITCH, control(pattern=pattern))]
    if not resets:
        writes.append((off, control(pattern=pattern, enable=0)))
    receiver, lines, log = play(pattern, writes, end, resets=[off] if resets else [])
    downs = [time for time, message in log if message.startswith("link down")]
    assert downs and abs(downs[0] - off) < 1, downs
    assert all(line.event.arrival <= off for line in lines if line.event is not None)
    played = receiver.playback.runs[0]
    assert played.off == off
    return len(downs)


# ----------------------------------------------------------------------------
# Capture and meters
# ----------------------------------------------------------------------------

CAPTURED = {"seed": 3, "pictures": [{"repeat": 5}],
            "channel": [{"type": "scattered", "ser": 0.002, "lanes": [1], "from": {"picture": 1, "line": 0},
                         "to": {"picture": 1, "line": 6}},
                        {"type": "codeword", "lane": 2, "codeword": 1, "errors": 12,
                         "at": {"picture": 3, "line": 3, "part": "payload", "slice": 1, "beat": 0}}]}


_SIMULATED = []


def simulated_capture():
    """The capture case, run once per session so that a planted fault reaches only the code
    under test."""
    from splitlink import case as scenario
    if not _SIMULATED:
        case = scenario.from_spec(CAPTURED)
        scenario.simulate(case, vary=False)
        _SIMULATED.append((case, case.runs[0]))
    return _SIMULATED[0]


def ring_entries(run, last_block, blocks):
    """Entries of every lane's ring for BLOCKS blocks up to LAST_BLOCK, as the host reads them."""
    receiver = run.receiver
    entries = {}
    for lane in range(f.LANES):
        items = []
        for block in range(last_block - blocks + 1, last_block + 1):
            record = receiver.lanes[lane][block // f.BLOCKS][0]
            first = f.HEADER_COLUMNS + (block % f.BLOCKS) * f.BLOCK_COLUMNS
            columns = record.columns[first:first + f.BLOCK_COLUMNS]
            tag = capture_model_tag(record.count, block % f.BLOCKS)
            for column in range(f.BLOCK_COLUMNS):
                word = int(sum(int(columns[column, k]) << (8 * k) for k in range(4)))
                items.append((word, tag | int(column == 0) | lane << 27))
        entries[lane] = items[17:]
    return entries


def capture_model_tag(count, index):
    from splitlink import capture
    return capture.block_tag(count, index)


def check_recompute_finds_uncorrectable():
    """The recompute decodes the captured blocks, flags the planted codeword and finds the
    model's first affected line."""
    from splitlink import capture
    case, run = simulated_capture()
    bad = [(time, message) for time, message in run.log if message.startswith("bad block")]
    assert bad, "no bad block in the case"
    time, message = bad[0]
    block, lc = int(message.split()[2]), int(message.split()[5])
    result = capture.recompute(ring_entries(run, block, 4))
    flagged = [item for item in result.blocks if item.bad]
    assert len(flagged) == 1 and flagged[0].flags == [0, 0, 2, 0], [item.flags for item in result.blocks]
    assert len(result.blocks) == 3
    descriptor = run.receiver.tables.read(time, lc)
    assert result.first_affected == (lc, descriptor.state(time)["pic"]), result.first_affected
    return result


def check_meter_windows_add_up():
    """Back-to-back windows add up to the verdicts of the whole stretch, and the corrected
    symbols to those of the decoded blocks."""
    from splitlink import meters
    case, run = simulated_capture()
    items = meters.verdicts(run.receiver)
    start, length = 2000, 4096
    span = meters.window_rx(length)
    total = [0, 0, 0]
    windows = int((len(run.receiver.cycles) - 8000 - start) // span)
    for number in range(1, windows + 1):
        for lane in range(f.LANES):
            result = meters.meter_set(items, lane, start, length, start + number * span + 1500)
            assert result.window == number
            total[0] += result.codewords
            total[1] += result.corrected
            total[2] += result.uncorrectable
    inside = [item for item in items if start <= item.time < start + windows * span]
    receiver = run.receiver
    decoded = [key for key in receiver.decoded
               if start <= receiver.column_cycle(key[1] + 2, f.BLOCK_COLUMNS - 1) < start + windows * span]
    assert total[0] == 4 * len(decoded)
    assert total[1] == sum(c for item in inside for c, bad in zip(item.corrected, item.flags) if not bad)
    assert total[1] > 0 and total[2] == 1
    counts, _ = meters.histogram(items, 1, start, start + windows * span)
    assert sum(counts) == 4 * len([item for item in inside if item.lane == 1])
    assert sum(number * count for number, count in enumerate(counts[:9])) == \
        sum(sum(item.corrected) for item in inside if item.lane == 1)
    return total
