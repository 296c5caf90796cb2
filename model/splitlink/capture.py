# ============================================================================
# capture.py    Capture read-back, recompute and expectations
# ============================================================================

import os
from dataclasses import dataclass, field

import numpy as np

from . import fields as f
from . import rs

CAPTURE_CONTROL = 0x2810
CAPTURE_ADDRESS = 0x2814
CAPTURE_DATA = 0x2818
CAPTURE_TRIGGER = 0x281C
CAPTURE_KEPT = 0x2820

RING_ENTRIES = 2048
POST_RESET = 512
ARM = 0x1
TRIGGERED = 0x2
ON_UNCORRECTABLE = 0x4
DONE = 0x10

# Entries from column 0 of the triggering block to the last entry before the
# trigger cycle. Two blocks, then the decoder's further 74 cycles and the
# capture pipeline add 75 entries in the top-level read-backs.
DECODER_ENTRIES = 2 * f.BLOCK_COLUMNS + 75

# Entries read on each side of the blocks the recompute needs. The decoder
# latency in entries varies by a few with the FIFO stalls, and the lanes'
# rings are skewed by up to 32 columns more.
EDGE_ENTRIES = 48


def control_word(post=POST_RESET, uncorrectable=True):
    return ARM | (ON_UNCORRECTABLE if uncorrectable else 0) | (post & 0x7FF) << 16


def block_tag(count, index):
    """Tag bits of an entry: [0] column 0, [2:1] block index, [3] bit 0 of the count."""
    return (index & 3) << 1 | (count & 1) << 3


def trigger_tag(record):
    """Block tag (index | count bit 0 << 2) of a CAPTURE_TRIGGER record."""
    return (record >> 8) & 3 | (record & 1) << 2


def read_window(post, before, after):
    """First entry and count of each lane's read-back holding BEFORE blocks before the bad
    block, the bad block and AFTER blocks after it."""
    bad_column = RING_ENTRIES - post - DECODER_ENTRIES
    first = bad_column - f.BLOCK_COLUMNS * before - EDGE_ENTRIES
    end = bad_column + f.BLOCK_COLUMNS * (after + 1) + EDGE_ENTRIES
    if first < 0:
        raise ValueError("POST %d keeps fewer than %d blocks before the bad block" % (post, before))
    if end > RING_ENTRIES:
        raise ValueError("POST %d keeps fewer than %d blocks after the bad block" % (post, after))
    return first, end - first


# ----------------------------------------------------------------------------
# Captured blocks
# ----------------------------------------------------------------------------

@dataclass
class CapturedBlock:
    tag: int                  # block index | count bit 0 << 2, 0 to 7
    flags: list               # per lane, bit k set for an uncorrectable codeword k
    corrected: list           # per lane, symbols corrected in codewords 0 to 3
    columns: list             # per lane, (255, 4) corrected symbols

    @property
    def bad(self):
        return any(self.flags)


def usable_entries(entries, kept):
    """Entries written since the arm: the older ones can predate a dec reset."""
    if kept is None or kept >= RING_ENTRIES:
        return entries
    oldest = RING_ENTRIES - kept
    return [entry for entry in entries if (entry[1] >> 16) & 0x7FF >= oldest]


def lane_blocks(entries):
    """Complete blocks of one lane's entries, as (tag, (255, 4) symbols) in ring order."""
    out = []
    index = 0
    while index < len(entries):
        column, tag = entries[index]
        if not tag & 1:
            index += 1
            continue
        block = entries[index:index + rs.N]
        if len(block) == rs.N and not any(item[1] & 1 for item in block[1:]):
            words = np.array([item[0] for item in block], dtype=np.uint32)
            symbols = np.stack([(words >> np.uint32(8 * k)) & np.uint32(0xFF) for k in range(4)],
                               axis=1).astype(np.uint8)
            out.append(((tag >> 1) & 7, symbols))
            index += rs.N
        else:
            index += 1
    return out


def decode_lane_block(symbols):
    columns = symbols.copy()
    flags, corrected = 0, []
    for codeword in range(f.CODEWORDS):
        word, errors = rs.decode(symbols[:, codeword])
        if errors is None:
            flags |= 1 << codeword
            corrected.append(0)
        else:
            columns[:, codeword] = word
            corrected.append(errors)
    return flags, corrected, columns


def matched_blocks(entries_by_lane):
    """Blocks complete in every lane, matched by tag in ring order. A lane's rings are skewed by
    less than a block, so its match lies within one block of the same place."""
    per_lane = [lane_blocks(entries_by_lane[lane]) for lane in range(f.LANES)]
    cursors = [0] * f.LANES
    out = []
    for tag, symbols in per_lane[0]:
        found = [symbols]
        for lane in range(1, f.LANES):
            blocks = per_lane[lane]
            match = next((index for index in range(cursors[lane], min(cursors[lane] + 2, len(blocks)))
                          if blocks[index][0] == tag), None)
            if match is None:
                break
            found.append(blocks[match][1])
            cursors[lane] = match + 1
        if len(found) < f.LANES:
            continue
        decoded = [decode_lane_block(item) for item in found]
        out.append(CapturedBlock(tag, [item[0] for item in decoded], [item[1] for item in decoded],
                                 [item[2] for item in decoded]))
    return out


def timing_word(block):
    """Timing word of the lowest lane whose four codewords are correctable, or None."""
    for lane in range(f.LANES):
        if not block.flags[lane]:
            column = block.columns[lane][0]
            return f.TimingWord.unpack(int(sum(int(column[k]) << (8 * k) for k in range(4))))
    return None


def continued_past_total(ln, total):
    return ln >= total


# ----------------------------------------------------------------------------
# Extractor replay
# ----------------------------------------------------------------------------

@dataclass
class Picture:
    first_lc: int = None      # None while its start is not in the kept blocks
    pic: int = -1             # -1 while unknown
    total: int = None
    started: bool = False     # its picture start lies in the kept blocks
    parameters: bool = False
    clean: bool = False
    chunk_seen: bool = False
    blanked: bool = False
    blank_rest: bool = False
    slices: int = 0

    def ln(self, lc):
        return None if self.first_lc is None else (lc - self.first_lc) % f.LC_MODULUS


@dataclass
class Line:
    lc: int
    picture: Picture
    next_slice: int = 0
    complete: bool = False
    blank: bool = False
    slices: int = 0


class Replay:
    """Line state of the chunk extractor, rebuilt from the kept blocks alone. Parsing starts at
    the FHB beat of the first complete block, as after link-up, and a line seen only in part
    is taken to have had its earlier slices accepted. The picture current when the kept blocks
    begin takes the slice count given, the others their own from their parameter packets."""

    def __init__(self, slices=0):
        self.first_picture = self.picture = Picture(slices=slices)
        self.newest = None
        self.filling = None
        self.joined = False
        self.last_pic = None
        self.last_total = None
        self.packet = None
        self.hunting = True
        self.chunk_headers = []

    # line starts
    def line_start(self, word):
        if word.ps:
            pic = (self.last_pic + 1) & 0xFF if self.last_pic is not None else -1
            self.picture = Picture(word.lc, pic, started=True)
        else:
            picture = self.picture
            total = picture.total if picture.total is not None else self.last_total
            ln = picture.ln(word.lc)
            if ln is not None and total is not None and continued_past_total(ln, total):
                self.picture = Picture(None, picture.pic, blanked=True)
        picture = self.picture
        self.newest = Line(word.lc, picture, blank=picture.blanked or picture.blank_rest)

    def first_affected(self):
        filling = self.filling
        if filling is not None and not filling.complete and not filling.blank:
            return filling
        return self.newest

    def bad_block(self, word):
        self.packet = None
        self.hunting = True
        line = self.first_affected()
        if line is not None:
            line.blank = True
            line.picture.blank_rest = True
            if self.newest is not None and self.newest.picture is line.picture:
                self.newest.blank = True
        if word is not None and word.ls:
            self.line_start(word)
            if word.ps:
                self.picture.blanked = True
            self.newest.blank = True

    # packets
    def good_block(self, block, word):
        if word.ls:
            self.line_start(word)
        start = 1
        if self.hunting:
            if word.fhb == 0 or word.fhb > f.PACKET_BEATS:
                return
            start, self.hunting = word.fhb, False
        for beat in range(start, f.DATA_COLUMNS):
            data = bytes(int(symbol) for lane in range(f.LANES) for symbol in block.columns[lane][beat])
            if self.packet is not None:
                self.packet[1] += data
                self.packet[2] -= 1
                if self.packet[2] == 0:
                    self.finish()
                continue
            if data == f.GAP_BEAT:
                continue
            header = f.parse_header(data)
            if header is None:
                self.hunting = True
                return
            line = None
            if header.kind == f.TYPE_CHUNK:
                self.chunk_headers.append(header)
                self.chunk_header(header)
                line = self.accept(header)
            self.packet = [header, b"", f.payload_beats(header.length), line]

    def chunk_header(self, header):
        picture = self.picture
        if picture.pic < 0 and not picture.started:
            picture.pic = header.pic
        if header.pic == picture.pic and not picture.blanked:
            if picture.first_lc is None:
                picture.first_lc = (header.lc - header.ln) % f.LC_MODULUS
            if self.last_pic is None:
                self.last_pic = header.pic
        if picture.started and not picture.chunk_seen:
            picture.chunk_seen = True
            if not picture.clean:
                picture.blanked = True

    def accept(self, header):
        line = self.accepted_line(header)
        if line is not None:
            line.slices = self.picture.slices
        return line

    def accepted_line(self, header):
        picture = self.picture
        if picture.blanked or (picture.started and not picture.clean) or header.pic != picture.pic:
            return None
        if not (header.slice < picture.slices and header.length <= f.chunk_limit(picture.slices)):
            return None
        filling, newest = self.filling, self.newest
        if filling is not None and header.lc == filling.lc and header.slice == filling.next_slice:
            return filling
        if newest is not None and newest is not filling and header.lc == newest.lc and header.slice == 0:
            self.filling = newest
            return newest

        # first chunk of the capture, inside a line whose earlier slices are not kept
        if not self.joined and filling is None:
            self.joined = True
            line = newest if newest is not None and newest.lc == header.lc else Line(header.lc, picture)
            line.next_slice = header.slice
            self.filling = line
            return line
        return None

    def finish(self):
        header, payload, _, line = self.packet
        self.packet = None
        picture = self.picture
        if header.kind == f.TYPE_PARAM:
            if not picture.started or picture.parameters or header.lc != picture.first_lc:
                return
            picture.parameters = True
            picture.pic = self.last_pic = header.pic
            parameters, ok = f.parse_parameters(payload[:f.PARAM_BYTES])
            if f.parameters_clean(parameters, ok):
                picture.clean = True
                picture.slices = parameters.slices
                picture.total = self.last_total = parameters.total
            return
        if line is None:
            return
        self.joined = True
        line.next_slice += 1
        if line.next_slice == line.slices:
            line.complete = True


# ----------------------------------------------------------------------------
# Recompute
# ----------------------------------------------------------------------------

@dataclass
class Recomputed:
    blocks: list = field(default_factory=list)
    bad_tag: int = None
    trigger: int = None
    first_affected: tuple = None      # (LC, PIC), PIC -1 when unknown
    whole_picture: tuple = None       # (rule, LC of its first started line)
    undetermined: list = field(default_factory=list)
    notes: list = field(default_factory=list)


def picture_start_lost(replay, newest, lc_next, headers):
    """Whether a picture started among the lines from NEWEST to LC_NEXT, both excluded, by the
    line numbers continued from TOTAL, or else by a chunk header after the bad block; None when
    the kept blocks cannot tell."""
    picture = newest.picture
    total = picture.total if picture.total is not None else replay.last_total
    ln = picture.ln(lc_next)
    if ln is not None and total is not None:
        return continued_past_total(ln, total)
    skipped = (lc_next - newest.lc - 1) % f.LC_MODULUS
    for header in headers:
        ahead = (header.lc - newest.lc) % f.LC_MODULUS
        if not 0 < ahead < f.LC_MODULUS // 2:
            continue
        start = (header.lc - header.ln) % f.LC_MODULUS
        return 0 < (start - newest.lc) % f.LC_MODULUS <= skipped
    return None


def trigger_slices(record):
    """Slice count of the extractor's current picture in a CAPTURE_TRIGGER record."""
    return (record >> 21) & 0xF


@dataclass
class Decision:
    first_affected: tuple = None
    whole_picture: tuple = None
    undetermined: list = field(default_factory=list)
    first_current: bool = False       # the first kept picture is current at the bad block
    current_slices: int = None        # own count of the current picture when it starts in the kept blocks

    @property
    def outcome(self):
        return self.first_affected, self.whole_picture, tuple(self.undetermined)


def replay_decision(blocks, target, slices):
    """Blanking rules 1 to 3 for bad block TARGET, the first kept picture having SLICES."""
    decision = Decision()
    replay = Replay(slices)
    for block in blocks[:target]:
        word = timing_word(block)
        if block.bad:
            replay.bad_block(word)
        else:
            replay.good_block(block, word)
    decision.first_current = replay.picture is replay.first_picture
    if replay.picture.started and replay.picture.clean:
        decision.current_slices = replay.picture.slices

    # rules 1 and 2
    block = blocks[target]
    word = timing_word(block)
    line = replay.first_affected()
    if line is None:
        decision.undetermined.append("no line started in the kept blocks before the bad block")
    else:
        decision.first_affected = (line.lc, line.picture.pic)
    newest = replay.newest
    replay.bad_block(word)
    if word is not None:
        if word.ls and word.ps:
            decision.whole_picture = (2, word.lc)
        return decision

    # rule 3, from the next recovered line start and the chunk headers after the bad block
    if newest is None:
        decision.undetermined.append("timing word lost with no line started before it")
        return decision
    replay.chunk_headers = []
    lc_next = None
    for later in blocks[target + 1:]:
        word = timing_word(later)
        if word is not None and word.ls and lc_next is None:
            lc_next = word.lc
        if later.bad:
            replay.bad_block(word)
        else:
            replay.good_block(later, word)
    if lc_next is None:
        decision.undetermined.append("no recovered line start after the bad block")
        return decision
    if (lc_next - newest.lc) % f.LC_MODULUS == 1:
        return decision
    lost = picture_start_lost(replay, newest, lc_next, replay.chunk_headers)
    if lost is None:
        decision.undetermined.append("neither TOTAL nor a later chunk header places LC %d" % lc_next)
    elif lost:
        decision.whole_picture = (3, lc_next)
    return decision


def recompute(entries_by_lane, trigger=None, kept=None):
    """Decode every complete block of a capture and redo blanking rules 1 to 3 for its bad
    block, the one that CAPTURE_TRIGGER names or else the first.

    ENTRIES_BY_LANE maps each lane to its entries, oldest first, as (column word, tag word).
    KEPT holds the CAPTURE_KEPT count of each lane. The slice count of CAPTURE_TRIGGER belongs
    to the picture current at the trigger. When another picture starts in the kept blocks
    before the bad block, or no record is given, the first kept picture is replayed with four
    and with eight slices, and a decision that differs between them is not recomputed."""
    if kept is not None:
        entries_by_lane = {lane: usable_entries(entries_by_lane[lane], kept[lane]) for lane in range(f.LANES)}
    result = Recomputed(matched_blocks(entries_by_lane), trigger=trigger)
    target = None
    for position, block in enumerate(result.blocks):
        if block.bad and (trigger is None or not (trigger >> 16) & 0xF or block.tag == trigger_tag(trigger)):
            target = position
            break
    if target is None:
        result.notes.append("no bad block among the complete blocks")
        return result
    result.bad_tag = result.blocks[target].tag

    slices = trigger_slices(trigger) if trigger is not None else f.SLICE_COUNTS[0]
    decision = replay_decision(result.blocks, target, slices)
    if trigger is None or not decision.first_current:
        others = [replay_decision(result.blocks, target, count) for count in f.SLICE_COUNTS]
        if any(other.outcome != decision.outcome for other in others):
            decision.undetermined.append("the decision depends on the slice count of the first kept "
                                         "picture, which the kept blocks do not give")
    if trigger is not None and decision.current_slices not in (None, slices):
        result.notes.append("CAPTURE_TRIGGER gives %d slices, the kept parameter packet of the current "
                            "picture %d" % (slices, decision.current_slices))
    result.first_affected = decision.first_affected
    result.whole_picture = decision.whole_picture
    result.undetermined += decision.undetermined
    return result


def trigger_problems(result):
    """Differences between the CAPTURE_TRIGGER record and the recomputed bad block."""
    record = result.trigger
    if record is None or not (record >> 16) & 0xF:
        return []
    block = next((item for item in result.blocks if item.tag == result.bad_tag), None)
    if block is None:
        return ["CAPTURE_TRIGGER names tag %d, which is not a complete bad block" % trigger_tag(record)]
    lanes = (record >> 16) & 0xF
    lowest = (record >> 10) & 3
    problems = []
    if any(lanes >> lane & 1 and not block.flags[lane] for lane in range(f.LANES)):
        problems.append("CAPTURE_TRIGGER lanes 0x%x, recomputed flags %s" % (lanes, block.flags))
    if not lanes >> lowest & 1 or block.flags[lowest] != (record >> 12) & 0xF:
        problems.append("CAPTURE_TRIGGER lane %d flags 0x%x, recomputed %s"
                        % (lowest, (record >> 12) & 0xF, block.flags))
    return problems


# ----------------------------------------------------------------------------
# Model side: ring entries and the receive model's decision
# ----------------------------------------------------------------------------

def model_entries(receiver, first_block, last_block):
    """Entries of every lane's ring for blocks FIRST_BLOCK to LAST_BLOCK of a receive model run,
    as the host reads them back."""
    entries = {}
    for lane in range(f.LANES):
        items = []
        for block in range(first_block, last_block + 1):
            record = receiver.lanes[lane][block // f.BLOCKS][0]
            first = f.HEADER_COLUMNS + (block % f.BLOCKS) * f.BLOCK_COLUMNS
            columns = record.columns[first:first + f.BLOCK_COLUMNS]
            tag = block_tag(record.count, block % f.BLOCKS)
            for column in range(f.BLOCK_COLUMNS):
                word = int(sum(int(columns[column, k]) << (8 * k) for k in range(4)))
                number = len(items) & 0x7FF
                items.append((word, tag | int(column == 0) | (lane << 11 | number) << 16))
        entries[lane] = items
    return entries


def link_up_at(receiver, time):
    up = False
    for when, message in sorted(receiver.log, key=lambda item: item[0]):
        if when > time:
            break
        if message == "link up":
            up = True
        elif message.startswith("link down"):
            up = False
    return up


def live_decision(receiver, block):
    """(first affected (LC, PIC), whole picture (rule, LC)) that the receive model took for bad
    block BLOCK, read from its slot descriptors, or None with the link down."""
    release = receiver.release_cycle(block)
    if not link_up_at(receiver, release):
        return None
    descriptors = [item for entries in receiver.tables.slots.values() for _, item in entries]

    blanked = [item for item in descriptors
               if item.start < release and any(when == release and name == "blank" and value
                                                for when, name, value in item.history)]
    first = None
    if blanked:
        line = min(blanked, key=lambda item: item.start)
        first = (line.lc, line.state(release)["pic"])

    whole = None
    started = [item for item in descriptors if item.start == release]
    later = [item for item in descriptors if item.start > release]
    if started and started[0].ps and started[0].picture is not None and started[0].picture.blanked:
        whole = (2, started[0].lc)
    elif not started and later:
        line = min(later, key=lambda item: item.start)
        picture = line.picture
        if picture is not None and not picture.known and picture.first_lc == line.lc:
            whole = (3, line.lc)
    return first, whole


def trigger_slice_count(receiver, block):
    """(slice count, settled) of the extractor's current picture when bad block BLOCK triggers.
    The extractor has parsed block - 2 by then and may be inside block - 1, so a change while
    either is parsed leaves the count open."""
    extractor = receiver.extractor
    slices = extractor.slices_at(receiver.release_cycle(block - 2))
    changes = extractor.slice_changes(receiver.release_cycle(block - 3) + 1, receiver.release_cycle(block - 1))
    if slices is None:
        return 0, False
    return slices, not changes


def expectations(receiver, block, before, after):
    """capture_expect tokens of the model for bad block BLOCK and the BEFORE and AFTER blocks
    around it."""
    records = []
    for number in range(block - before, block + after + 1):
        counts = []
        flags = []
        for lane in range(f.LANES):
            decoded = receiver.decoded.get((lane, number))
            if decoded is None:
                raise ValueError("block %d of lane %d not decoded" % (number, lane))
            flags.append(sum(1 << k for k, failed in enumerate(decoded.uncorrectable) if failed))
            counts += [0 if failed else int(value) for failed, value in zip(decoded.uncorrectable,
                                                                              decoded.corrected)]
        count_bit = receiver.lanes[0][number // f.BLOCKS][0].count & 1
        tag = number % f.BLOCKS | count_bit << 2
        records.append("block %d %s %s" % (tag, " ".join("0x%x" % flag for flag in flags),
                                           " ".join(str(value) for value in counts)))
    # The capture does not hold the link state, so a block taken with the link down is only
    # decoded.
    decision = live_decision(receiver, block)
    if decision is not None:
        first, whole = decision
        records.append("first_affected %d %d" % first if first is not None else "first_affected none")
        records.append("whole_picture %d %d" % whole if whole is not None else "whole_picture none")
    return records


# ----------------------------------------------------------------------------
# Read-back files and comparison
# ----------------------------------------------------------------------------

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                words.append(int(line, 16))
    return words


def read_folder(folder, name):
    """Entries of every lane from the read repeat frames NAME0.txt to NAME3.txt of a run folder."""
    entries = {}
    for lane in range(f.LANES):
        words = read_words(os.path.join(folder, "%s%d.txt" % (name, lane)))
        entries[lane] = [(words[2 * k], words[2 * k + 1]) for k in range(len(words) // 2)]
    return entries


def compare(result, expectations):
    """Problems found between a recompute and the capture_expect records of one capture.

    Each expectation is a list of tokens after the capture name: ``block TAG FLAGS0..3
    CORRECTED...``, ``first_affected LC PIC``, ``whole_picture RULE LC`` (either one ``none``)
    or ``trigger VALUE MASK``."""
    problems = trigger_problems(result)
    blocks = {block.tag: block for block in result.blocks}
    decided = False
    for tokens in expectations:
        kind = tokens[0]
        if kind == "block":
            tag = int(tokens[1])
            flags = [int(value, 0) for value in tokens[2:6]]
            corrected = [int(value) for value in tokens[6:22]]
            block = blocks.get(tag)
            if block is None:
                problems.append("block with tag %d not complete in the capture" % tag)
                continue
            if block.flags != flags:
                problems.append("block %d: flags %s, expected %s" % (tag, block.flags, flags))
            found = [count for lane in block.corrected for count in lane]
            if found != corrected:
                problems.append("block %d: corrected %s, expected %s" % (tag, found, corrected))
        elif kind == "first_affected":
            decided = True
            wanted = None if tokens[1] == "none" else (int(tokens[1]), int(tokens[2]))
            if result.first_affected != wanted:
                problems.append("first affected line %s, expected %s" % (result.first_affected, wanted))
        elif kind == "whole_picture":
            decided = True
            wanted = None if tokens[1] == "none" else (int(tokens[1]), int(tokens[2]))
            if result.whole_picture != wanted:
                problems.append("picture blanked entirely %s, expected %s" % (result.whole_picture, wanted))
        elif kind == "trigger":
            value, mask = int(tokens[1], 0), int(tokens[2], 0)
            if result.trigger is None:
                problems.append("CAPTURE_TRIGGER not read")
            elif result.trigger & mask != value:
                problems.append("CAPTURE_TRIGGER 0x%x, expected 0x%x under mask 0x%x"
                                % (result.trigger, value, mask))
        else:
            problems.append("unknown capture_expect %s" % kind)
    if decided:
        problems += ["not recomputed: %s" % reason for reason in result.undetermined]
    return problems
