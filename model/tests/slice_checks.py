# ============================================================================
# slice_checks.py    Checks of four- and eight-slice pictures
# ============================================================================

import os
import re

import numpy as np

import diag_checks
from checks import build, chunks_of, extract, outcome, parameter_packet, relayout, source_line
from splitlink import capture, fields, rates, rs, timing, transmit
from splitlink import case as scenario
from splitlink import source as src

EIGHT = {"slices": 8, "chunk_min": 100, "chunk_max": 200}
FOUR = {"slices": 4, "chunk_min": 100, "chunk_max": 200}
FULL_EIGHT = {"width": 3840, "height": 15, "total": 16, "slices": 8, "chunk_min": 480, "chunk_max": 480,
              "lag": 90}
FULL_FOUR = dict(FULL_EIGHT, slices=4, chunk_min=960, chunk_max=960)


def picture(**values):
    return src.PictureSpec(**values)


def linear(position):
    block, beat = position
    return block * fields.PACKET_BEATS + beat - 1


# ----------------------------------------------------------------------------
# Header validity and clean parameter sets
# ----------------------------------------------------------------------------

def header_beat(kind, slice_index, length):
    return fields.PacketHeader(kind, 7, 300, 5, slice_index, length).pack()


def check_header_validity():
    """Validity never depends on the picture: chunks with SLICE 0 to 7 and LEN 1 to 960,
    parameter packets with SLICE 0 and LEN 128."""
    for slice_index in range(8):
        for length in (1, 480, 481, 960):
            header = fields.parse_header(header_beat(fields.TYPE_CHUNK, slice_index, length))
            assert header is not None and (header.slice, header.length) == (slice_index, length), \
                (slice_index, length)
    for slice_index, length in ((8, 100), (255, 100), (0, 0), (3, 961), (7, 4095)):
        assert fields.parse_header(header_beat(fields.TYPE_CHUNK, slice_index, length)) is None, \
            (slice_index, length)
    assert fields.parse_header(header_beat(fields.TYPE_PARAM, 0, 128)) is not None
    for slice_index, length in ((1, 128), (4, 128), (7, 128), (0, 127), (0, 144)):
        assert fields.parse_header(header_beat(fields.TYPE_PARAM, slice_index, length)) is None, \
            (slice_index, length)


CLEAN_SETS = [
    (3840, 4, 960, 960),
    (3840, 8, 480, 480),
    (256, 8, 200, 32),
    (256, 4, 200, 64),
]
NOT_CLEAN_SETS = [
    (3840, 6, 400, 640),
    (3840, 0, 400, 640),
    (3840, 1, 400, 640),
    (3840, 2, 400, 640),
    (3840, 16, 200, 240),
    (3840, 8, 600, 480),
    (3840, 8, 481, 480),
    (4800, 8, 480, 600),
    (3840, 8, 480, 20000),
    (3840, 4, 961, 960),
    (3844, 4, 960, 961),
]


def parameter_set(width, slices, chunk, swidth, damaged=False):
    params = fields.Parameters(width, 20, 24, slices, 0xFF, chunk, 128, bytes(110), swidth)
    payload = bytearray(params.pack())
    if damaged:
        payload[125] ^= 0x10
    return fields.parse_parameters(bytes(payload))


def check_clean_sets():
    """Clean: PCRC, SLICES 4 or 8, CHUNK at most 3,840 / SLICES, SWIDTH x SLICES at most
    3,840. Nothing else."""
    for values in CLEAN_SETS:
        assert fields.parameters_clean(*parameter_set(*values)), values
        assert not fields.parameters_clean(*parameter_set(*values, damaged=True)), values
    for values in NOT_CLEAN_SETS:
        assert not fields.parameters_clean(*parameter_set(*values)), values

    # other fields unchecked
    params, ok = parameter_set(3840, 8, 480, 480)
    params.height, params.total, params.width, params.half = 1, 4095, 1, 0
    assert fields.parameters_clean(params, ok)


# ----------------------------------------------------------------------------
# Acceptance and refusal
# ----------------------------------------------------------------------------

def refusal_source():
    """Picture 0: eight slices, chunk 5 of line 3 has 600 bytes. Picture 1: four slices, a stray
    SLICE 5 after chunk 1 of line 2 and after chunk 3 of line 4. Picture 2: eight slices, slice
    0 of line 5 has 600 bytes. Picture 3: four slices without a parameter packet, a stray SLICE 5
    on line 1. Picture 4: eight slices."""
    return build([
        picture(**EIGHT, chunk_overrides=[(3, 5, 600)]),
        picture(**FOUR, extra_chunks=[(2, 1, 5, 100), (4, 3, 5, 100)]),
        picture(**EIGHT, chunk_overrides=[(5, 0, 600)]),
        picture(**FOUR, omit_parameter=True, extra_chunks=[(1, 1, 5, 100)]),
        picture(**EIGHT),
    ], seed=11)


def descriptor_of(extractor, source, picture_index, ln):
    lc = source_line(source, picture_index, ln).lc
    return next(descriptor for entries in extractor.tables.slots.values() for _, descriptor in entries
                if descriptor.lc == lc)


def check_refusals():
    """A chunk is refused when SLICE is at or above SLICES or LEN above 3,840 / SLICES. The
    refusal is a packet error only in a picture being queued and changes no line state."""
    source = refusal_source()
    extractor, lines, _ = extract(source)
    sent = outcome(source, lines)
    blanked = sorted(key for key, value in sent.items() if not value)
    assert blanked == [(0, 3), (2, 5)] + [(3, ln) for ln in range(8)], blanked

    # oversize chunk, line left incomplete
    line = descriptor_of(extractor, source, 0, 3)
    assert sorted(line.chunks) == [0, 1, 2, 3, 4] and not line.complete
    line = descriptor_of(extractor, source, 2, 5)
    assert not line.chunks and not line.complete

    # stray slice, line left alone
    for ln in (2, 4):
        line = descriptor_of(extractor, source, 1, ln)
        assert sorted(line.chunks) == [0, 1, 2, 3] and line.complete, ln

    # errors of pictures 0 to 3
    assert extractor.packet_errors == 3 + 2 + 8, extractor.packet_errors
    return extractor.packet_errors


# ----------------------------------------------------------------------------
# Steering, descriptor lengths and regeneration
# ----------------------------------------------------------------------------

def mixed_source():
    return build([picture(**EIGHT), picture(**FOUR), picture(**EIGHT, width=1024)], seed=12)


def check_descriptor_lengths():
    """Slice s goes to queue s div (n/2) as chunk s mod (n/2); length k of queue h belongs to
    slice h x n/2 + k and is zero where no chunk is expected."""
    source = mixed_source()
    extractor, _, _ = extract(source)
    checked = 0
    for line in source.lines:
        spec = source.pictures[line.picture].spec
        if line.ln >= spec.height:
            continue
        lengths = [len(packet.payload) for packet in chunks_of(source, line)]
        half = spec.slices // 2
        wanted = [(lengths[half * queue:half * queue + half] + [0, 0, 0, 0])[:4] for queue in (0, 1)]
        descriptor = descriptor_of(extractor, source, line.picture, line.ln)
        state = descriptor.state(1e18)
        assert state["lengths"] == wanted, (line.picture, line.ln, state["lengths"], wanted)
        checked += 1
    assert checked == 3 * 6
    return checked


def output_packets(words):
    """Headers and payloads of the packets of one output line."""
    data = b"".join(word.to_bytes(4, "big") for word in words[2:])
    packets = []
    position = 0
    while position < len(data):
        header = fields.parse_header(data[position:position + 16])
        assert header is not None, "no valid header at byte %d" % position
        size = fields.payload_beats(header.length) * fields.BEAT_BYTES
        packets.append((header, data[position + 16:position + 16 + size]))
        position += 16 + size
    return packets


def check_regeneration():
    """Output h sends slices h x n/2 to h x n/2 + n/2 - 1 as chunks with SLICE k, behind a
    parameter packet with WIDTH = SWIDTH x SLICES / 2, SLICES / 2 and HALF h."""
    source = mixed_source()
    _, lines, _ = extract(source)
    by_lc = {line.lc: line for line in source.lines}
    checked = 0
    for line in lines:
        if not line.sent:
            continue
        origin = by_lc[line.event.lc]
        spec = source.pictures[origin.picture].spec
        chunks = chunks_of(source, origin)
        active = origin.ln < spec.height
        for half in (0, 1):
            packets = output_packets(timing.line_words(line, half))
            if line.ps:
                header, payload = packets.pop(0)
                params, ok = fields.parse_parameters(payload)
                assert header.kind == fields.TYPE_PARAM and ok
                assert (params.width, params.slices, params.half, params.slice_width) == \
                    (spec.width // spec.slices * spec.slices // 2, spec.slices // 2, half,
                     spec.width // spec.slices), (params.width, params.slices, params.half)
            expected = chunks[half * spec.slices // 2:(half + 1) * spec.slices // 2]
            assert [header.slice for header, _ in packets] == list(range(spec.slices // 2 if active else 0))
            for (header, payload), packet in zip(packets, expected):
                assert header.length == len(packet.payload)
                assert payload[:header.length] == packet.payload
                assert (header.lc, header.ln, header.pic) == (origin.lc, origin.ln, packet.header.pic)
            checked += 1
    assert checked == 2 * 3 * 8
    return checked


# ----------------------------------------------------------------------------
# Changes of slice count
# ----------------------------------------------------------------------------

def change_source():
    """Full-rate pictures of four, eight, eight and four slices, each line's packets back to
    back, so the first chunk of every picture follows its parameter packet at once."""
    pictures = [picture(**dict(spec, packed=True)) for spec in (FULL_FOUR, FULL_EIGHT, FULL_EIGHT, FULL_FOUR)]
    return build(pictures, seed=13)


def check_slice_change():
    """Changes from four to eight slices and back at full rate with no slack after the parameter
    packet: every active line of every picture is sent and no chunk is refused."""
    source = change_source()
    for index in range(len(source.pictures)):
        first = source_line(source, index, 0)
        parameter = parameter_packet(source, index)
        chunk = chunks_of(source, first)[0]
        assert linear(chunk.positions[0]) == linear(parameter.positions[-1]) + 1, index
    extractor, lines, _ = extract(source)
    sent = outcome(source, lines)
    assert len(sent) == 4 * 16 and all(sent.values()), sorted(key for key, value in sent.items() if not value)
    assert extractor.packet_errors == 0 and extractor.chunks_queued == 15 * (4 + 8 + 8 + 4)
    counts = [value for _, value in extractor.slice_history[1:] if value]
    assert counts == [4, 8, 8, 4], extractor.slice_history
    return extractor.slice_history


def lost_parameter_sources():
    """Four, eight and four slices, the parameter packet of the eight-slice picture omitted,
    failing PCRC, or with a header failing HCRC."""
    pictures = [picture(**FOUR), picture(**EIGHT), picture(**FOUR)]
    omitted = build([pictures[0], picture(**EIGHT, omit_parameter=True), pictures[2]], seed=14)
    damaged = build([pictures[0], picture(**EIGHT, corrupt_pcrc=True), pictures[2]], seed=14)
    broken = build(pictures, seed=14)
    src.break_header_check(broken, *parameter_packet(broken, 1).positions[0])
    return {"omitted": omitted, "damaged": damaged, "broken": broken}


def check_lost_parameter_at_change():
    """Without its clean parameter set the eight-slice picture has no slice count, none of its
    chunks is accepted or counted, it is blanked whole and its neighbours are sent."""
    for name, source in lost_parameter_sources().items():
        extractor, lines, _ = extract(source)
        sent = outcome(source, lines)
        assert all(sent[(0, ln)] for ln in range(8)) and all(sent[(2, ln)] for ln in range(8)), name
        assert not any(sent[(1, ln)] for ln in range(8)), name
        assert extractor.chunks_queued == 2 * 6 * 4, (name, extractor.chunks_queued)
        assert extractor.packet_errors == (1 if name == "broken" else 0), (name, extractor.packet_errors)
        middle = pin_time(source_line(source, 1, 4))
        assert extractor.slices_at(middle) == 0, (name, extractor.slices_at(middle))
        assert extractor.slices_at(pin_time(source_line(source, 2, 4))) == 4, name


def pin_time(line):
    return 2.0 * src.column_of_block(line.block + 2, fields.BLOCK_COLUMNS)


# ----------------------------------------------------------------------------
# Source keys
# ----------------------------------------------------------------------------

def check_eight_slice_schedule():
    """Eight 480-byte chunks a 4.267 us line are 7.2 Gb/s and fit the source order with 248
    packet beats a line and 257 on a picture's first line."""
    from checks import schedule_faults
    source = build([picture(**FULL_EIGHT)] * 2)
    assert not schedule_faults(source), schedule_faults(source)[:3]
    beats = {}
    for packet in source.packets:
        beats[packet.line] = beats.get(packet.line, 0) + len(packet.positions)
    first_lines = {item.first_line for item in source.pictures}
    assert {value for line, value in beats.items() if line not in first_lines} == {248}
    assert {beats[line] for line in first_lines} == {257}
    columns = (source.lines[-1].column - source.lines[0].column) / (len(source.lines) - 1)
    rate = 8 * 8 * 480 * 70e6 / columns
    assert abs(rate - 7.2e9) < 0.01e9, rate
    return source


def check_source_keys():
    """Field overrides, an omitted parameter packet, chunk overrides and extra chunks reach the
    beat stream as asked, and the source refuses what it cannot carry."""
    source = build([picture(**EIGHT, slices_field=6, chunk_field=600, swidth_field=600,
                            chunk_overrides=[(2, 3, 600)], extra_chunks=[(1, 4, 7, 33)]),
                    picture(**FOUR, omit_parameter=True)], seed=15)
    params, ok = fields.parse_parameters(parameter_packet(source, 0).payload)
    assert ok and (params.slices, params.chunk, params.slice_width) == (6, 600, 600)
    assert not any(packet.kind == fields.TYPE_PARAM and packet.line == source.pictures[1].first_line
                   for packet in source.packets)
    assert len(chunks_of(source, source_line(source, 0, 2))[3].payload) == 600
    line = chunks_of(source, source_line(source, 0, 1))
    assert [packet.slice for packet in line] == [0, 1, 2, 3, 4, 7, 5, 6, 7]
    assert line[5].extra and len(line[5].payload) == 33

    # valid headers in place
    for packet in source.packets:
        header = fields.parse_header(bytes(source.beats[packet.positions[0]]))
        assert header == packet.header

    refused = [
        {"pictures": [{"slices": 8, "chunk": [100, 481]}]},
        {"pictures": [{"slices": 4, "chunk": [100, 961]}]},
        {"pictures": [{"slices": 6}]},
        {"pictures": [{"slices": 8, "chunk_overrides": [{"line": 9, "slice": 0, "length": 100}]}]},
        {"pictures": [{"slices": 8, "chunk_overrides": [{"line": 0, "slice": 8, "length": 100}]}]},
        {"pictures": [{"slices": 8, "chunk_overrides": [{"line": 0, "slice": 0, "length": 961}]}]},
        {"pictures": [{"slices": 4, "extra_chunks": [{"line": 0, "after": 0, "slice": 8, "length": 10}]}]},
        {"pictures": [{"width": 3840, "height": 15, "total": 16, "slices": 8, "chunk": [480, 480], "lag": 90,
                       "chunk_overrides": [{"line": line, "slice": slice_index, "length": 960}
                                           for line in range(15) for slice_index in range(8)]}]},
    ]
    for spec in refused:
        try:
            scenario.from_spec(dict(spec, tail_superblocks=2))
        except scenario.CaseError:
            continue
        raise AssertionError("case accepted: %r" % spec)


# ----------------------------------------------------------------------------
# Capture recompute
# ----------------------------------------------------------------------------

def split_eight_source():
    """Slices 0 to 3 of line 3 of picture 1 lie in the block before the start of line 4, and
    slices 4 to 7 in the block after it."""
    spec = picture(**dict(EIGHT, chunk_min=100, chunk_max=120, line_period=3000.0))
    source = build([spec] * 3, seed=16)
    line = source_line(source, 1, 3)
    following = source.lines[line.index + 1]
    relayout(source, chunks_of(source, line)[:4], following.block - 1)
    relayout(source, chunks_of(source, line)[4:] + chunks_of(source, following), following.block + 1)
    return source, following.block + 1


def captured_blocks(source, first, last, bad):
    """Ring entries of every lane for blocks FIRST to LAST, lane 2 failing codeword 1 of BAD."""
    entries = {}
    rng = np.random.default_rng(5)
    for lane in range(fields.LANES):
        codewords = transmit.lane_codewords(source.beats[first:last + 1], lane)
        items = []
        for offset, block in enumerate(range(first, last + 1)):
            symbols = codewords[offset].copy()
            if block == bad and lane == 2:
                for position in rng.choice(rs.N, 12, replace=False):
                    symbols[1, position] ^= int(rng.integers(1, 256))
                assert rs.decode(symbols[1])[1] is None
            tag = capture.block_tag(block // fields.BLOCKS, block % fields.BLOCKS)
            for column in range(rs.N):
                word = int(sum(int(symbols[k, column]) << (8 * k) for k in range(4)))
                items.append((word, tag | int(column == 0)))
        entries[lane] = items
    return entries


def check_capture_slice_count():
    """An eight-slice line with slices 0 to 3 before the bad block and 4 to 7 in it is the first
    affected line; with four slices it would have been complete. The recompute takes the
    count from CAPTURE_TRIGGER[24:21]."""
    source, bad = split_eight_source()
    line = source_line(source, 1, 3)
    _, _, log = extract(source, {bad})
    assert any("bad block %d blanks LC %d " % (bad, line.lc) in message for _, message in log), \
        [message for _, message in log if "bad block" in message]
    entries = captured_blocks(source, bad - 3, bad + 1, bad)
    trigger = (bad // fields.BLOCKS) & 0xFF | (bad % fields.BLOCKS) << 8 | 2 << 10 | 0x2 << 12 | 0x4 << 16
    result = capture.recompute(entries, trigger | capture.STATE_TAKEN | 8 << 21)
    assert result.first_affected == (line.lc, source.pictures[1].pic), result.first_affected
    assert not result.undetermined, result.undetermined
    other = capture.recompute(entries, trigger | capture.STATE_TAKEN | 4 << 21)
    assert other.first_affected == (line.lc + 1, source.pictures[1].pic), other.first_affected
    return result


EIGHT_CAPTURED = {"seed": 18, "defaults": {"slices": 8, "chunk": [60, 120]}, "pictures": [{"repeat": 4}],
                  "channel": [{"type": "codeword", "lane": 1, "codeword": 2, "errors": 12,
                               "at": {"picture": 2, "line": 3, "part": "payload", "slice": 5, "beat": 0}}]}


def check_eight_slice_trigger():
    """CAPTURE_TRIGGER[24:21] of a bad block in an eight-slice picture holds 8, and the
    recompute of the kept blocks with it gives the receive model's decision."""
    case = scenario.from_spec(EIGHT_CAPTURED)
    scenario.simulate(case, vary=False)
    run = case.runs[0]
    block = diag_checks.bad_blocks(run)[0]
    assert capture.trigger_slices(diag_checks.trigger_record(run.receiver, block)) == 8
    entries = capture.model_entries(run.receiver, block - 3, block + 1)
    result = capture.recompute(entries, diag_checks.trigger_record(run.receiver, block))
    live = capture.live_decision(run.receiver, block)
    assert (result.first_affected, result.whole_picture) == live and live[0] is not None, (result, live)
    assert not result.undetermined, result.undetermined
    return live


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

REGISTER_CASE = {
    "seed": 17,
    "pictures": [{"slices": 8, "chunk": [100, 200], "chunk_overrides": [{"line": 3, "slice": 5, "length": 600}]},
                 {"slices": 4, "chunk": [100, 200], "repeat": 2}],
    "host": [
        {"type": "read", "address": "0x2100", "expect": "model", "at": {"picture": 0, "line": 5, "part": "start"}},
        {"type": "read", "address": "0x2110", "expect": "model", "at": {"picture": 0, "line": 7, "part": "start"}},
        {"type": "read", "address": "0x2100", "expect": "model", "at": {"picture": 1, "line": 5, "part": "start"}},
        {"type": "read", "address": "0x2110", "expect": "model", "at": {"picture": 2, "line": 7, "part": "start"}},
    ],
}


def check_register_values():
    """EXTRACT_STATUS[7:4] follows the picture's slice count, [15:8] its PIC, and PACKET_ERRORS
    counts the refusals since it was last cleared by a write."""
    case = scenario.from_spec(REGISTER_CASE)
    expected = scenario.simulate(case, vary=False)
    reads = [(action.address, action.data, action.mask) for action in case.host if action.predicted]
    assert reads == [(0x2100, 0x80, 0xFFF0), (0x2110, 3, 0xFFFFFFFF), (0x2100, 0x140, 0xFFF0),
                     (0x2110, 3, 0xFFFFFFFF)], reads
    assert not expected.warnings, expected.warnings
    return reads


# ----------------------------------------------------------------------------
# Budgets of the specification at four and eight slices
# ----------------------------------------------------------------------------

SPECIFICATION = os.path.join(os.path.dirname(__file__), "..", "..", "doc", "specification.rst")
BUDGET_ROWS = ["Output line, bytes", "Output line send time", "Tx cycles a shortest", "Merged beats a line",
               "Pin-to-pin latency", "Row margin", "Descriptor margin", "Last read after an outage",
               "Last read of a playback", "Chunks and headers"]
NUMBER = re.compile(r"\d[\d,]*(?:\.\d+)?")


def budget_table(path=SPECIFICATION):
    """Cells of the specification's table of budgets at eight and four slices, as
    {row: (eight-slice text, four-slice text)}."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    heading = next(index for index, line in enumerate(lines)
                   if re.match(r"Quantity\s+Eight slices\s+Four slices\s*$", line))
    marks = [heading - 1, heading + 1]
    marks.append(next(index for index in range(heading + 2, len(lines)) if lines[index].startswith("=")))
    starts = [match.start() for match in re.finditer("=+", lines[marks[0]])]
    rows = {}
    current = None
    for line in lines[marks[1] + 1:marks[2]]:
        cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [len(line)])]
        label = next((name for name in BUDGET_ROWS if cells[0].startswith(name)), None)
        if label is not None:
            current = label
            rows[current] = ["", ""]
        rows[current][0] += " " + cells[1]
        rows[current][1] += " " + cells[2]
    return rows


def model_figures(budget, four=False):
    beats = [budget["beats"], budget["first_beats"]]
    return {
        "Output line, bytes": [8, 144, budget["per_output"], budget["packet_bytes"], budget["line_bytes"]],
        "Output line send time": [budget["line_words"], budget["preparation"], budget["send_cycles"],
                                   budget["send_us"]],
        "Tx cycles a shortest": [budget["line_cycles"]],
        "Merged beats a line": beats + ([] if four else [budget["available_beats"]])
        + [budget["beats_used"], budget["first_beats_used"]],
        "Pin-to-pin latency": [budget["latency_us"]],
        "Row margin": [budget["row_margin_us"]],
        "Descriptor margin": [budget["descriptor_margin_us"]],
        "Last read after an outage": [budget["outage_read_us"], budget["holdoff_margin_us"]],
        "Last read of a playback": [budget["playback_read_us"]],
        "Chunks and headers": [budget["output_gbps"]],
    }


def budget_differences(path=SPECIFICATION):
    """Figures of the budget table that the model does not give to the stated digits."""
    table = budget_table(path)
    differences = []
    for column, slices in ((0, 8), (1, 4)):
        figures = model_figures(rates.slice_budgets(slices), four=slices == 4)
        for row in BUDGET_ROWS:
            stated = NUMBER.findall(table[row][column])
            if len(stated) != len(figures[row]):
                differences.append((row, slices, " ".join(stated), figures[row]))
                continue
            for text, value in zip(stated, figures[row]):
                digits = len(text.split(".")[1]) if "." in text else 0
                if abs(float(text.replace(",", "")) - value) > 0.5 * 10 ** -digits + 1e-9:
                    differences.append((row, slices, text, round(value, digits + 2)))
    return differences


KNOWN_BUDGET_DIFFERENCES = []


def check_budgets():
    differences = budget_differences()
    assert differences == KNOWN_BUDGET_DIFFERENCES, differences
    return differences


# ----------------------------------------------------------------------------
# Slack after the parameter packet in the change cases
# ----------------------------------------------------------------------------

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def parameter_slack(name):
    """(slice count, gap beats to the next packet) of each parameter packet, in source order."""
    case = scenario.load(os.path.join(CASES, name + ".json"))
    packets = case.source.packets
    lines = {line.index: line for line in case.source.lines}
    slack = []
    for number, packet in enumerate(packets[:-1]):
        if packet.kind != fields.TYPE_PARAM:
            continue
        following = packets[number + 1]
        last_block, last_beat = packet.positions[-1]
        first_block, first_beat = following.positions[0]
        gap = (first_block * fields.PACKET_BEATS + first_beat) - (last_block * fields.PACKET_BEATS + last_beat) - 1
        slices = case.source.pictures[lines[packet.line].picture].spec.slices
        slack.append((slices, gap))
    return slack
