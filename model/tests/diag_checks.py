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


def play(pattern, writes, end, resets=(), knobs=None, events=None):
    """Played stream through the receiver and timing generator alone, without a link."""
    knobs = knobs or Knobs()
    log = []
    intervals = playback.intervals_from_writes(writes, resets)
    played = playback.Playback(pattern, intervals, knobs, end)
    receiver = Receiver(np.zeros(end + 1000, dtype=np.uint64), 44, [0] * 4, events or LinkEvents(), knobs,
                        log, played)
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
    """Lead of 48 fill blocks, passes 0 to LAST, at least 40 fill blocks between passes."""
    pattern = shortest_pattern()
    word = playback.Control.unpack(control(space=space, pattern=pattern))
    played = playback.sequence([(0, word)], 0, 2 * playback.slot_column(200))
    slots = played.slots
    assert slots[:49] == [pattern.fill] * 48 + [0]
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
    end = SWITCH + (14 + passes * 14) * f.SB_RX_CYCLES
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


def pass_lines(receiver, lines, number, interval=0):
    """Lines started from the timing events of pass NUMBER of a switch to playback."""
    run = receiver.playback.runs[interval]
    first = run.start + 2 * playback.slot_column(run.sequence.pass_starts[number])
    last = run.start + 2 * playback.slot_column(run.sequence.pass_ends[number] + 1)
    return [line for line in lines if line.event is not None and first <= line.event.pin < last]


def check_lead_after_holdoff():
    """A switch back to playback while the link is up holds the queue writes off, and the lead
    still brings the link up before block 0, so the first pass is sent whole."""
    pattern = shortest_pattern()
    off = SWITCH + 30 * f.SB_RX_CYCLES
    on = off + 5 * f.SB_RX_CYCLES
    end = on + 40 * f.SB_RX_CYCLES
    writes = [(SWITCH, control(loop=0, pattern=pattern)), (off, control(pattern=pattern, enable=0)),
              (on, control(loop=0, pattern=pattern))]
    receiver, lines, log = play(pattern, writes, end)
    ups = [time for time, message in log if message == "link up"]
    assert len(ups) == 2 and ups[1] > off + receiver_holdoff(), ups
    for interval in (0, 1):
        played = pass_lines(receiver, lines, 0, interval)
        assert len(played) == SHORTEST.total and all(line.sent for line in played), \
            "%d of %d lines of the first pass sent" % (sum(line.sent for line in played), len(played))


def receiver_holdoff():
    return 10240 * f.RX_MHZ / f.DEC_MHZ


def check_link_reset_during_playback():
    """The host's link reset takes the link down during looped playback, the passes go on, and the
    first pass after the hold-off is sent whole."""
    pattern = shortest_pattern()
    end = SWITCH + 100 * f.SB_RX_CYCLES
    events = LinkEvents()
    reset = SWITCH + 26 * f.SB_RX_CYCLES + 300
    events.force_downs.append((reset, reset + 64, "link reset"))
    receiver, lines, log = play(pattern, [(SWITCH, control(pattern=pattern))], end, events=events)
    downs = [time for time, message in log if message.startswith("link down")]
    ups = [time for time, message in log if message == "link up"]
    assert downs[0] == reset and ups[1] > reset + 64 + receiver_holdoff(), (downs, ups)
    run = receiver.playback.runs[0]
    assert len(run.sequence.pass_starts) >= 5
    sent = [number for number in range(len(run.sequence.pass_ends))
            if all(line.sent for line in pass_lines(receiver, lines, number))
            and len(pass_lines(receiver, lines, number)) == SHORTEST.total]
    cut = [number for number in range(len(run.sequence.pass_ends)) if number not in sent]
    assert sent[:3] == [0, 2, 3] and cut[0] == 1, (sent, cut)
    return sent, cut


# ----------------------------------------------------------------------------
# Capture and meters
# ----------------------------------------------------------------------------

CAPTURED = {"seed": 3, "pictures": [{"repeat": 5}],
            "channel": [{"type": "scattered", "ser": 0.002, "lanes": [1], "from": {"picture": 1, "line": 0},
                         "to": {"picture": 1, "line": 6}},
                        {"type": "codeword", "lane": 2, "codeword": 1, "errors": 12,
                         "at": {"picture": 3, "line": 3, "part": "payload", "slice": 1, "beat": 0}}]}


_SIMULATED = {}


def simulated(spec, key):
    """A case run once per session, so that a planted fault reaches only the code under test."""
    from splitlink import case as scenario
    if key not in _SIMULATED:
        case = scenario.from_spec(spec)
        scenario.simulate(case, vary=False)
        _SIMULATED[key] = (case, case.runs[0])
    return _SIMULATED[key]


def simulated_capture():
    return simulated(CAPTURED, "payload")


def bad_blocks(run):
    return [int(message.split()[2]) for _, message in run.log
            if message.startswith("bad block ") and "blanks LC" in message]


def check_recompute_finds_uncorrectable():
    """The recompute decodes the captured blocks, flags the planted codeword and finds the
    model's first affected line."""
    from splitlink import capture
    case, run = simulated_capture()
    blocks = bad_blocks(run)
    assert blocks, "no bad block in the case"
    block = blocks[0]
    entries = capture.model_entries(run.receiver, block - 3, block)
    entries = {lane: items[17:] for lane, items in entries.items()}
    result = capture.recompute(entries)
    flagged = [item for item in result.blocks if item.bad]
    assert len(flagged) == 1 and flagged[0].flags == [0, 0, 2, 0], [item.flags for item in result.blocks]
    assert len(result.blocks) == 3
    first, whole = capture.live_decision(run.receiver, block)
    assert result.first_affected == first and first is not None and first[1] >= 0, result.first_affected
    assert result.whole_picture is None and whole is None
    return result


# Pictures of 12 lines, 10 of them active, and a bad block in the block that
# carries the start of picture 3. In RULE2 lanes 0 and 1 fail, so the timing
# word comes from lane 2. In RULE3 every lane fails in a different codeword,
# so the word is lost, and in RULE3_INSIDE the same happens to line 5 of
# picture 2.
RULE_PICTURES = {"defaults": {"total": 12, "height": 10}, "pictures": [{"repeat": 6}]}
PICTURE_START = {"picture": 3, "line": 0, "part": "timing"}
RULE2 = dict(RULE_PICTURES, seed=31, channel=[
    {"type": "codeword", "lane": 0, "codeword": 2, "errors": 12, "at": PICTURE_START},
    {"type": "codeword", "lane": 1, "codeword": 0, "errors": 12, "at": PICTURE_START}])
RULE3 = dict(RULE_PICTURES, seed=32, channel=[
    {"type": "codeword", "lane": lane, "codeword": codeword, "errors": 12, "at": PICTURE_START}
    for lane, codeword in enumerate([0, 3, 1, 2])])
RULE3_INSIDE = dict(RULE_PICTURES, seed=33, channel=[
    dict(item, at={"picture": 2, "line": 5, "part": "timing"}) for item in RULE3["channel"]])
RULE_SPECS = {"rule2": RULE2, "rule3": RULE3, "rule3_inside": RULE3_INSIDE}


def model_record(receiver, block, read_time=1e18):
    """The record that the receive model expects for a trigger on BLOCK, read at READ_TIME."""
    from splitlink import capture
    values, _, _ = capture.expected_record(receiver, block, read_time)
    return capture.CaptureRecord.from_values(values)


def trigger_record(receiver, block):
    """CAPTURE_TRIGGER alone of a trigger on BLOCK."""
    return model_record(receiver, block).trigger


def rule_capture(name, before=4, after=2):
    """Recompute of a rule case from BEFORE blocks before its bad block to AFTER blocks after
    it, with the model's own decision and the source's picture starts."""
    from splitlink import capture
    case, run = simulated(RULE_SPECS[name], name)
    blocks = bad_blocks(run)
    assert len(blocks) == 1, blocks
    block = blocks[0]
    entries = capture.model_entries(run.receiver, block - before, block + after)
    result = capture.recompute(entries, trigger_record(run.receiver, block))
    return case, result, capture.live_decision(run.receiver, block)


def source_line(case, picture, line):
    return case.source.lines[case.source.pictures[picture].first_line + line]


def check_rule2_picture_start():
    """A bad block whose recovered timing word starts picture 3 blanks that picture entirely,
    and the last line of picture 2 is the first affected line."""
    case, result, live = rule_capture("rule2")
    start = source_line(case, 3, 0)
    last = source_line(case, 2, 11)
    assert live == ((last.lc, case.source.pictures[2].pic), (2, start.lc)), live
    found = (result.first_affected, result.whole_picture)
    assert found == live, found
    assert not result.undetermined, result.undetermined
    return result


def check_rule3_lost_start(before=4, after=2):
    """A bad block that loses the timing word of picture 3's start: line 1 of picture 3 continues
    the line numbers of picture 2 at TOTAL, so picture 3 is blanked from it."""
    case, result, live = rule_capture("rule3", before, after)
    following = source_line(case, 3, 1)
    last = source_line(case, 2, 11)
    assert live == ((last.lc, case.source.pictures[2].pic), (3, following.lc)), live
    found = (result.first_affected, result.whole_picture)
    assert found == live, found
    assert not result.undetermined, result.undetermined
    return result


def check_rule3_from_total(before=16):
    """The same lost picture start, recomputed from TOTAL when the start of picture 2 and its
    parameter packet lie in the blocks read back. This needs more blocks than a ring keeps."""
    case, result, live = rule_capture("rule3", before=before)
    block = bad_blocks(simulated(RULE3, "rule3")[1])[0]
    assert source_line(case, 2, 0).block >= block - before
    found = (result.first_affected, result.whole_picture)
    assert found == live, found
    return result


def check_rule3_inside_picture():
    """A timing word lost inside a picture blanks the rest of it by rule 1 and no further
    picture."""
    case, result, live = rule_capture("rule3_inside")
    assert live[1] is None and live[0][0] in (source_line(case, 2, 4).lc, source_line(case, 2, 3).lc), live
    found = (result.first_affected, result.whole_picture)
    assert found == live, found
    assert not result.undetermined, result.undetermined
    return result


def check_rule3_needs_next_line_start():
    """Without the block of the next recovered line start the recompute does not guess rule 3,
    and the comparison reports it."""
    from splitlink import capture
    case, result, live = rule_capture("rule3", after=0)
    assert result.whole_picture is None and result.undetermined, result.undetermined
    records = ["first_affected %d %d" % live[0], "whole_picture %d %d" % live[1]]
    problems = capture.compare(result, [record.split() for record in records])
    assert any("not recomputed" in problem for problem in problems), problems
    return problems


def check_rule1_needs_picture_header():
    """With the last chunk header of picture 2 outside the kept blocks, the PIC of its last line
    is not recomputed, and the comparison reports the difference."""
    from splitlink import capture
    case, result, live = rule_capture("rule2", before=3)
    assert result.first_affected == (live[0][0], -1), result.first_affected
    problems = capture.compare(result, [("first_affected %d %d" % live[0]).split()])
    assert problems, "unknown PIC not reported"
    return problems


def check_trigger_record_checked():
    """A CAPTURE_TRIGGER whose flags differ from the recomputed bad block is reported."""
    from splitlink import capture
    case, run = simulated(RULE2, "rule2")
    block = bad_blocks(run)[0]
    entries = capture.model_entries(run.receiver, block - 1, block)
    record = trigger_record(run.receiver, block)
    assert not capture.compare(capture.recompute(entries, record), [])
    problems = capture.compare(capture.recompute(entries, record ^ 0x1000), [])
    assert problems, "flags of the trigger record not compared"
    return problems


# ----------------------------------------------------------------------------
# Record of the extractor state (release 2.1)
# ----------------------------------------------------------------------------

# Three conditions that the kept blocks alone cannot recompute. LONG loses the
# start of picture 2 in every lane at lines of 1,500 columns, so neither the
# newest line start before the bad block nor the next one after it is kept,
# and lane 0, the lowest failing lane, is skewed late. GAP has a bad block in
# one lane deep in a gap-only stretch, so no packet header is kept. START has
# a bad block right after the start of an eight-slice picture that follows a
# four-slice one, before any chunk of the new picture.
FOUR_LANES_LOST = [(0, 1), (1, 0), (2, 3), (3, 2)]
LONG = {"seed": 41, "lane_skew_bits": [40, 0, 8, 0],
        "defaults": {"total": 8, "height": 8, "line_period": 1500, "lag": 600}, "pictures": [{"repeat": 3}],
        "channel": [{"type": "codeword", "lane": lane, "codeword": codeword, "errors": 12,
                     "at": {"picture": 2, "line": 0, "part": "timing"}} for lane, codeword in FOUR_LANES_LOST]}
GAP = {"seed": 42, "defaults": {"total": 16, "height": 3}, "pictures": [{"repeat": 3}],
       "channel": [{"type": "codeword", "lane": 2, "codeword": 1, "errors": 12,
                    "at": {"picture": 1, "line": 10, "part": "timing", "block_offset": 1}}]}
START = {"seed": 43, "defaults": {"total": 8, "height": 8}, "pictures": [
    {"repeat": 2},
    {"slices": 8, "width": 512, "chunk": [40, 100], "lag": 229, "packed": True, "line_period": 600},
    {}],
    "channel": [{"type": "codeword", "lane": 1, "codeword": 2, "errors": 12,
                 "at": {"picture": 2, "line": 0, "part": "header", "slice": 0}}]}

# LOST_START loses the start of picture 2 in every lane, and a second bad
# block in one lane falls inside picture 2, whose start is inferred from TOTAL.
# Picture 0 has eight slices, pictures 1 and 2 four.
LOST_START = {"seed": 44, "defaults": {"total": 12, "height": 10}, "pictures": [
    {"slices": 8, "width": 512, "chunk": [40, 100]}, {"repeat": 3}],
    "channel": [{"type": "codeword", "lane": lane, "codeword": codeword, "errors": 12,
                 "at": {"picture": 2, "line": 0, "part": "timing"}} for lane, codeword in FOUR_LANES_LOST]
    + [{"type": "codeword", "lane": 1, "codeword": 0, "errors": 12,
        "at": {"picture": 2, "line": 7, "part": "payload", "slice": 1, "beat": 2}}]}
RECORD_SPECS = {"long": LONG, "gap": GAP, "start": START, "lost_start": LOST_START}


def record_capture(name, before=4, after=2, fresh=False):
    """Recompute of the last bad block of a record case with the whole record and with
    CAPTURE_TRIGGER alone, and the receive model's decision and record. FRESH runs the case again,
    so that a fault planted in the receive model reaches it."""
    from splitlink import capture
    from splitlink import case as scenario
    if fresh:
        case = scenario.from_spec(RECORD_SPECS[name])
        scenario.simulate(case, vary=False)
        run = case.runs[0]
    else:
        case, run = simulated(RECORD_SPECS[name], "record " + name)
    block = bad_blocks(run)[-1]
    entries = capture.model_entries(run.receiver, block - before, block + after)
    record = model_record(run.receiver, block)
    full = capture.recompute(entries, record=record)
    alone = capture.recompute(entries, record.trigger)
    return case, run, block, record, full, alone, capture.live_decision(run.receiver, block)


def decided(result, live=None):
    """The recompute's decision, with the PIC left out where the model leaves it open."""
    first = result.first_affected
    if live is not None and live[0] is not None and live[0][1] is None and first is not None:
        first = (first[0], None)
    return first, result.whole_picture


def check_rule3_long_line():
    """At lines of 1,500 columns the recompute takes the newest line start, TOTAL and the next
    recovered line start from the record and applies rule 3; CAPTURE_TRIGGER alone cannot."""
    case, run, block, record, full, alone, live = record_capture("long")
    following = source_line(case, 2, 1)
    assert live == ((source_line(case, 1, 7).lc, case.source.pictures[1].pic), (3, following.lc)), live
    assert decided(full, live) == live and not full.undetermined and not full.problems, full
    assert alone.undetermined and decided(alone) != live, alone
    lc, ps, inferred, distance = record.next_start
    assert (lc, ps, inferred, distance) == (following.lc, 0, 1, following.block - block), record.next_start
    return full


def check_gap_stretch():
    """Deep in a gap-only stretch the kept blocks hold no packet header, and the PIC of the
    first affected line comes from CAPTURE_PICTURE."""
    case, run, block, record, full, alone, live = record_capture("gap")
    assert live[0][1] == case.source.pictures[1].pic and live[1] is None, live
    assert decided(full, live) == live and not full.undetermined and not full.problems, full
    assert alone.first_affected == (live[0][0], -1), alone.first_affected
    assert record.pic == live[0][1] and record.newest_ln == 10, (record.pic, record.newest_ln)
    return full


def check_kept_start_slices():
    """With one picture start in the kept blocks before the bad block, the first kept picture
    takes the slice count of the picture before the current one, CAPTURE_PICTURE[15:12]."""
    case, run, block, record, full, alone, live = record_capture("start")
    assert (record.slices, record.previous_slices) == (8, 4), (record.slices, record.previous_slices)
    assert decided(full, live) == live and not full.undetermined and not full.problems, full
    assert alone.undetermined, alone
    return full


def check_lane_rule():
    """With lane 0 skewed late every lane still fails, and the record names lane 0 with its own
    flags; a record of the lanes that reported first is reported as wrong."""
    from splitlink import capture
    case, run, block, record, full, alone, live = record_capture("long")
    flags = [(record.flags >> (4 * lane)) & 0xF for lane in range(f.LANES)]
    assert (record.trigger >> 10) & 3 == 0 and (record.trigger >> 16) & 0xF == 0xF, hex(record.trigger)
    assert (record.trigger >> 12) & 0xF == flags[0] and all(flags), flags
    assert not capture.trigger_problems(full)
    early = record.trigger & ~0xFFC00 | 1 << 10 | flags[1] << 12 | 0xE << 16
    result = capture.recompute(capture.model_entries(run.receiver, block - 4, block + 2),
                               record=capture.CaptureRecord(early, record.flags, record.line, record.picture,
                                                            record.affected, record.next))
    problems = capture.trigger_problems(result)
    assert len(problems) == 2, problems
    return problems


def check_record_disagreement():
    """A record whose LN, PIC or next line start differs from the kept blocks is reported,
    even where the decision does not change."""
    from splitlink import capture
    case, run, block, record, full, alone, live = record_capture("long")
    entries = capture.model_entries(run.receiver, block - 4, block + 2)
    altered = {"line": record.line ^ 1 << 14, "picture": record.picture ^ 1}
    found = []
    for name, value in altered.items():
        changed = capture.CaptureRecord(**dict(record.__dict__, **{name: value}))
        found.append(capture.compare(capture.recompute(entries, record=changed), []))
    case, run, block, record, full, alone, live = record_capture("gap")
    entries = capture.model_entries(run.receiver, block - 4, block + 2)
    changed = capture.CaptureRecord(**dict(record.__dict__, next=record.next + 1))
    found.append(capture.compare(capture.recompute(entries, record=changed), []))
    assert all(found), found
    return found


def check_lost_start_record():
    """After a picture start lost in every lane, the picture inferred from TOTAL has no slice
    count: EXTRACT_STATUS[7:4] and CAPTURE_TRIGGER[24:21] read 0, CAPTURE_PICTURE[15:12] holds
    the four slices of the picture before it and [29] the blanked picture."""
    from splitlink import capture
    case, run, block, record, full, alone, live = record_capture("lost_start", before=2, after=1, fresh=True)
    extractor = run.receiver.extractor
    inside = run.receiver.release_cycle(source_line(case, 2, 6).block)
    assert extractor.slices_at(inside) == 0, extractor.slice_history
    assert capture.trigger_slices(record.trigger) == 0 and record.previous_slices == 4, hex(record.picture)
    assert record.blanked and record.total == 0 and not record.picture >> 28 & 1, hex(record.picture)
    assert decided(full, live) == live and not full.undetermined and not full.problems, full
    return record


def whole_loss_spec():
    """Pictures of eight lines: every line start of picture 2 and the start of picture 3 lost,
    one codeword a lane in each block so that the link stays up, and a bad block in one lane
    later in picture 3."""
    from splitlink import case as scenario
    spec = {"seed": 45, "defaults": {"total": 8, "height": 6}, "pictures": [
        {"slices": 8, "width": 512, "chunk": [40, 100]}, {"repeat": 2}, {"slices": 8, "width": 512, "chunk": [40, 100],
                                                                          "repeat": 2}]}
    source = scenario.from_spec(spec).source
    first = source.lines[source.pictures[2].first_line].block
    last = source.lines[source.pictures[3].first_line].block
    spec["channel"] = [{"type": "codeword", "lane": lane, "codeword": codeword, "errors": 12,
                        "at": {"picture": 2, "line": 0, "part": "timing", "block_offset": offset}}
                       for offset in range(last - first + 1) for lane, codeword in [(0, 1), (1, 2), (2, 1), (3, 2)]]
    spec["channel"].append({"type": "codeword", "lane": 2, "codeword": 3, "errors": 12,
                            "at": {"picture": 3, "line": 5, "part": "payload", "slice": 2, "beat": 1}})
    return spec


def check_whole_loss_record():
    """Line starts that pass a whole picture leave the extractor without a current picture:
    EXTRACT_STATUS[7:4] and CAPTURE_TRIGGER[24:21] read 0 until the next picture start, and the
    fields that the specification leaves open there are outside the masks."""
    from splitlink import capture
    from splitlink import case as scenario
    case = scenario.from_spec(whole_loss_spec())
    scenario.simulate(case, vary=False)
    run = case.runs[0]
    receiver = run.receiver
    block = bad_blocks(run)[-1]
    inside = receiver.release_cycle(source_line(case, 3, 6).block)
    assert receiver.extractor.slices_at(inside) == 0, receiver.extractor.slice_history
    assert any("continues past TOTAL" in message for _, message in run.log)
    values, masks, _ = capture.expected_record(receiver, block, 1e18)
    assert capture.trigger_slices(values["trigger"]) == 0 and values["trigger"] & capture.STATE_TAKEN
    assert values["picture"] & masks["picture"] == 0, hex(values["picture"])
    assert masks["picture"] & (capture.FIELD_PREVIOUS | capture.FIELD_BLANKED | capture.FIELD_PIC) == 0
    assert masks["picture"] & 0xF << 8, hex(masks["picture"])
    return values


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


# ----------------------------------------------------------------------------
# Decoders through a held link-down cause
# ----------------------------------------------------------------------------

# 8-line pictures with a link reset or tx reset held for 100 us from just after
# the start of picture 3, and lane 0 CODEWORDS read near the end of the hold.
HELD_AT = {"picture": 3, "line": 0, "part": "start", "offset_cycles": 202}
HELD_CYCLES = 14000
HELD_READ = 12000


def held_spec(domain):
    read_at = dict(HELD_AT, offset_cycles=HELD_AT["offset_cycles"] + HELD_READ)
    return {"seed": 3001, "defaults": {"total": 8, "height": 6}, "pictures": [{"repeat": 10}],
            "host": [{"type": "reset", "domain": domain, "cycles": HELD_CYCLES, "at": HELD_AT},
                     {"type": "counter_read", "name": "held", "lanes": [0], "at": read_at}]}


def check_held_cause_verdicts(domain):
    """A held link reset or tx reset flushes the decoders at the link-down, and the blocks in
    them and the rest of each deframer's super-block are lost. Every block that enters after
    the flush is counted while the cause is still held, and lane 0 CODEWORDS is expected with
    them."""
    from splitlink import meters
    case, run = simulated(held_spec(domain), "held " + domain)
    receiver = run.receiver
    down = receiver.extractor.down_times[0]
    items = {(item.lane, item.block): item for item in meters.verdicts(receiver)}
    margin = meters.FLUSH_MARGIN
    for lane in range(f.LANES):
        lost = later = 0
        for (number, block) in receiver.decoded:
            if number != lane:
                continue
            header = receiver.superblock_cycle(block // f.BLOCKS)
            time = receiver.column_cycle(block + 2, f.BLOCK_COLUMNS - 1)
            item = items.get((lane, block))
            if header < down - margin and time > down + margin:
                assert item is None, "block %d of lane %d counted across the flush" % (block, lane)
                lost += 1
            elif header > down + margin and time < down + HELD_CYCLES - margin:
                assert item is not None and not item.doubtful, "block %d of lane %d not counted" % (block, lane)
                later += 1
        assert 2 <= lost <= 6 and later >= 20, (lane, lost, later)

    record = [line.split() for line in case.diag if line.startswith("counter 0 codewords held ")][0]
    read = [action.cycle for action in case.host if action.kind == "read_log"][0]
    counted = [item for item in items.values() if item.lane == 0 and case.startup < item.time < read]
    assert int(record[4]) == 4 * len(counted) and 0 < int(record[5]) <= 32, record
    return lost, later
