# ============================================================================
# now_checks.py    Checks of captures triggered by TRIGGER_NOW
# ============================================================================

from splitlink import capture
from splitlink import case as scenario
from splitlink import fields as f

# A write placed this far after the release of a block lies half-way between
# the extractor's starts of the next two blocks.
MIDWAY = capture.EXTRACT_LAG + f.BLOCK_COLUMNS

EIGHT = {"slices": 8, "width": 512, "chunk": [40, 100]}


def now_spec(seed, defaults=None, trigger=(2, 3), hosts=(), post=256, before=2, after=1):
    """Pictures of eight lines, the capture armed in picture 1 and triggered by the host right
    after the block that carries line TRIGGER[1] of picture TRIGGER[0]."""
    picture, line = trigger
    return {"seed": seed, "bulk_transfers": True, "defaults": dict(defaults or {}), "pictures": [{"repeat": 6}],
            "host": [{"type": "capture_arm", "post": post, "at": {"picture": 1, "line": 0, "part": "start"}},
                     {"type": "capture_now", "at": {"picture": picture, "line": line, "part": "release",
                                                    "offset_cycles": MIDWAY}},
                     {"type": "capture_read", "name": "now", "blocks_before": before, "blocks_after": after,
                      "stop_clock": False, "at": {"picture": picture + 1, "line": 6, "part": "start"}}]
            + list(hosts)}


def simulate(spec):
    """A fresh run, so that a fault planted in the model reaches it."""
    case = scenario.from_spec(spec)
    try:
        expected = scenario.simulate(case, vary=False)
    except scenario.CaseError as error:
        raise AssertionError("case refused: %s" % error)
    return case, expected


def records(case, name="now"):
    """capture_expect tokens of capture NAME."""
    return [line.split()[2:] for line in case.diag if line.startswith("capture_expect %s " % name)]


def register(tokens, name):
    found = [(int(item[1], 0), int(item[2], 0)) for item in tokens if item[0] == name]
    assert len(found) == 1, (name, tokens)
    return found[0]


def source_line(case, picture, line):
    return case.source.lines[case.source.pictures[picture].first_line + line]


def anchor_of(case):
    """Block that the capture_now of CASE names as the first block the extractor starts after it."""
    item = next(item for item in case.diag_actions if item["type"] == "capture_now")
    return capture.now_anchor(case.runs[0].receiver, item["cycle"])[0]


def recomputed(case, tokens, **changes):
    """Recompute and comparison of the model's own read-back with its record, one register
    changed by CHANGES."""
    run = case.runs[0]
    block = anchor_of(case)
    entries = capture.model_entries(run.receiver, block - 2, block + 1)
    values = {name: register(tokens, name)[0] for name in capture.REGISTER_BITS}
    values.update(changes)
    record = capture.CaptureRecord.from_values(values)
    result = capture.recompute(entries, record=record, anchor=capture.anchor_tag(tokens))
    return result, capture.compare(result, tokens)


def check_record(slices=4, seed=61):
    """The record of a host trigger half a block after the release of the block of line 3 of
    picture 2: the state at the start of the next block, with line 3 the newest line, no lane
    report, and the next line start as the first source line after that block."""
    case, expected = simulate(now_spec(seed, EIGHT if slices == 8 else {}))
    assert not expected.warnings, expected.warnings
    tokens = records(case)
    line = source_line(case, 2, 3)
    block = anchor_of(case)
    assert block == line.block + 1, (block, line.block)
    following = next(item for item in case.source.lines if item.block > block)

    trigger, _ = register(tokens, "trigger")
    assert trigger == (capture.TRIGGER_NOW | capture.LANES_TAKEN | capture.STATE_TAKEN | capture.NEXT_TAKEN
                       | slices << 21), hex(trigger)
    assert register(tokens, "flags") == (0, 0xFFFFF)
    assert register(tokens, "line")[0] == capture.line_word(line.lc, 3, True)
    value, mask = register(tokens, "picture")
    pic = case.source.pictures[2].pic
    assert value & mask == capture.picture_word(pic, slices, slices, 8, True, False), hex(value)
    assert register(tokens, "next")[0] == capture.next_word(following.lc, 0, 0, following.block - block)

    # the read-back: every block bit-exact, the anchor named, no blanking decision
    kinds = [item[0] for item in tokens]
    assert kinds.count("digest") == kinds.count("block") == 4 and kinds.count("anchor") == 1, kinds
    assert "first_affected" not in kinds and "whole_picture" not in kinds, kinds
    result, problems = recomputed(case, tokens)
    assert not problems and not result.problems, problems
    return tokens


def check_link_down():
    """A host link reset six lines before the trigger, whose write hold-off keeps the link down
    at the first block after it, so neither the state nor the next line start is taken. The
    link-down lies before the blocks read back, because its flush cuts the block being deframed."""
    reset = {"type": "reset", "domain": "link", "cycles": 1500, "at": {"picture": 1, "line": 5, "part": "start"}}
    case, expected = simulate(now_spec(62, hosts=[reset]))
    assert not expected.warnings, expected.warnings
    receiver = case.runs[0].receiver
    read = receiver.release_cycle(source_line(case, 3, 6).block)
    assert not capture.link_up_at(receiver, read), "link up at the read"
    tokens = records(case)
    assert register(tokens, "trigger")[0] == capture.TRIGGER_NOW | capture.LANES_TAKEN
    for name in ("flags", "line", "picture", "affected", "next"):
        assert register(tokens, name)[0] == 0, (name, tokens)
    assert [item[0] for item in tokens].count("digest") == 4
    result, problems = recomputed(case, tokens)
    assert not problems, problems
    return tokens


def check_next_lost():
    """Lines of 1,500 columns and a host link reset two blocks after the trigger: the state is
    taken at the block after the line start, and the link goes down before the next line start,
    so NEXT_TAKEN stays 0."""
    reset = {"type": "reset", "domain": "link", "cycles": 4000,
             "at": {"picture": 2, "line": 3, "part": "release", "block_offset": 2, "offset_cycles": MIDWAY}}
    spec = now_spec(63, {"line_period": 1500, "lag": 300}, hosts=[reset])
    spec["host"][2]["at"] = {"picture": 3, "line": 1, "part": "start"}
    case, expected = simulate(spec)
    assert not expected.warnings, expected.warnings
    tokens = records(case)
    line = source_line(case, 2, 3)
    trigger, _ = register(tokens, "trigger")
    assert trigger == capture.TRIGGER_NOW | capture.LANES_TAKEN | capture.STATE_TAKEN | 4 << 21, hex(trigger)
    assert register(tokens, "line")[0] == capture.line_word(line.lc, 3, True)
    assert register(tokens, "next")[0] == 0
    assert source_line(case, 2, 4).block > anchor_of(case) + 2
    result, problems = recomputed(case, tokens)
    assert not problems, problems
    return tokens


def check_record_compared():
    """The recompute of a host-triggered capture reports a record that disagrees with the kept
    blocks, and a read-back column that differs from the model's decoder input."""
    case, _ = simulate(now_spec(61))
    tokens = records(case)
    changes = [{"line": register(tokens, "line")[0] + 1}, {"next": register(tokens, "next")[0] + (1 << 16)},
               {"flags": 0x10000}, {"trigger": register(tokens, "trigger")[0] | 5}]
    found = [recomputed(case, tokens, **change)[1] for change in changes]
    altered = [list(item) for item in tokens]
    digest = next(item for item in altered if item[0] == "digest")
    digest[3] = "%08x" % (int(digest[3], 16) ^ 1)
    result, _ = recomputed(case, tokens)
    found.append(capture.compare(result, altered))
    assert all(found), found
    return found


def check_refusals():
    """A host trigger next to a block start, or behind a busy bus, is refused, and so is one whose
    read-back holds a link-down."""
    spec = now_spec(61)
    spec["host"][1]["at"]["offset_cycles"] = capture.EXTRACT_LAG + 10
    _, expected = simulate(spec)
    near = [item for item in expected.warnings if "extractor's start" in item]
    spec = now_spec(61)
    spec["host"].append({"type": "read", "address": "0x0000", "expect": "0x4653504c",
                         "at": dict(spec["host"][1]["at"], offset_cycles=MIDWAY - 600)})
    _, expected = simulate(spec)
    late = [item for item in expected.warnings if "late" in item]
    reset = {"type": "reset", "domain": "link", "cycles": 1500,
             "at": {"picture": 2, "line": 3, "part": "release", "offset_cycles": -1500}}
    cut = None
    try:
        simulate(now_spec(62, hosts=[reset]))
    except AssertionError as error:
        cut = str(error)
    assert near and late and cut and "link goes down" in cut, (near, late, cut)
    return near, late, cut


def check_arm_without_decoder_trigger(seed=61):
    """An arm with the decoder trigger off is not triggered by an uncorrectable codeword that
    leaves the decoders between the arm and the host trigger."""
    spec = now_spec(seed)
    spec["host"][0]["uncorrectable"] = False
    spec["channel"] = [{"type": "codeword", "lane": 2, "codeword": 1, "errors": 12,
                        "at": {"picture": 2, "line": 1, "part": "payload", "slice": 1, "beat": 3}}]
    case, _ = simulate(spec)
    trigger, _ = register(records(case), "trigger")
    assert trigger & capture.TRIGGER_NOW and not (trigger >> 16) & 0xF, hex(trigger)
