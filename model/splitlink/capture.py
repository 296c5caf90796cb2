# ============================================================================
# capture.py    Capture read-back, recompute and expectations
# ============================================================================

import os
import zlib
from dataclasses import dataclass, field, replace

import numpy as np

from . import fields as f
from . import rs

CAPTURE_CONTROL = 0x2810
CAPTURE_ADDRESS = 0x2814
CAPTURE_DATA = 0x2818
CAPTURE_TRIGGER = 0x281C
CAPTURE_KEPT = 0x2820
CAPTURE_FLAGS = 0x2834
CAPTURE_LINE = 0x2880
CAPTURE_PICTURE = 0x2884
CAPTURE_AFFECTED = 0x2888
CAPTURE_NEXT = 0x288C

# registers of the record after CAPTURE_TRIGGER, in the order the host reads them
RECORD_REGISTERS = (("flags", CAPTURE_FLAGS), ("line", CAPTURE_LINE), ("picture", CAPTURE_PICTURE),
                    ("affected", CAPTURE_AFFECTED), ("next", CAPTURE_NEXT))

RING_ENTRIES = 2048
POST_RESET = 512
ARM = 0x1
TRIGGERED = 0x2
ON_UNCORRECTABLE = 0x4
NOW = 0x8
DONE = 0x10

# CAPTURE_TRIGGER flags
TRIGGER_NOW = 1 << 20
LANES_TAKEN = 1 << 25
STATE_TAKEN = 1 << 26
NEXT_TAKEN = 1 << 27
TRIGGER_BITS = 0x0FFFFFFF

# Entries from column 0 of the triggering block to the last entry before the
# trigger cycle. Two blocks, then the decoder's further 74 cycles and the
# capture pipeline add 75 entries in the top-level read-backs.
DECODER_ENTRIES = 2 * f.BLOCK_COLUMNS + 75

# Entries read on each side of the blocks the recompute needs. The decoder
# latency in entries varies by a few with the FIFO stalls, and the lanes'
# rings are skewed by up to 32 columns more.
EDGE_ENTRIES = 48


def control_word(post=POST_RESET, uncorrectable=True, now=False):
    """CAPTURE_CONTROL of an arm, or of TRIGGER_NOW, which rewrites POST and [2] as well."""
    return (NOW if now else ARM) | (ON_UNCORRECTABLE if uncorrectable else 0) | (post & 0x7FF) << 16


def block_tag(count, index):
    """Tag bits of an entry: [0] column 0, [2:1] block index, [3] bit 0 of the count."""
    return (index & 3) << 1 | (count & 1) << 3


def trigger_tag(record):
    """Block tag (index | count bit 0 << 2) of a CAPTURE_TRIGGER record."""
    return (record >> 8) & 3 | (record & 1) << 2


def trigger_slices(record):
    """Slice count of the extractor's current picture in a CAPTURE_TRIGGER record."""
    return (record >> 21) & 0xF


def now_alone(record):
    """A CAPTURE_TRIGGER record of TRIGGER_NOW without a decoder trigger in the same cycle."""
    return record is not None and bool(record & TRIGGER_NOW) and not (record >> 16) & 0xF


# ----------------------------------------------------------------------------
# Record registers
# ----------------------------------------------------------------------------

def line_word(lc, ln, known):
    return lc & 0x3FFF | (ln & 0xFFF) << 14 | int(known) << 26


def picture_word(pic, slices, previous, total, queuing, blanked):
    return (pic & 0xFF | (slices & 0xF) << 8 | (previous & 0xF) << 12 | (total & 0xFFF) << 16
            | int(queuing) << 28 | int(blanked) << 29)


def affected_word(lc, pic, valid):
    return lc & 0x3FFF | (pic & 0xFF) << 14 | int(valid) << 22


def next_word(lc, ps, inferred, distance):
    return lc & 0x3FFF | int(ps) << 14 | int(inferred) << 15 | min(distance, 255) << 16


@dataclass
class CaptureRecord:
    """CAPTURE_TRIGGER and the record registers as read, None where a register was not read."""
    trigger: int = None
    flags: int = None
    line: int = None
    picture: int = None
    affected: int = None
    next: int = None

    @classmethod
    def from_values(cls, values):
        return cls(**{name: values.get(name) for name in ("trigger",) + tuple(n for n, _ in RECORD_REGISTERS)})

    def bit(self, mask):
        return self.trigger is not None and bool(self.trigger & mask)

    @property
    def state_taken(self):
        return self.bit(STATE_TAKEN)

    @property
    def next_taken(self):
        return self.bit(NEXT_TAKEN) and self.next is not None

    # extractor state at the start of the bad block
    @property
    def slices(self):
        if not self.state_taken:
            return None
        if self.picture is not None:
            return (self.picture >> 8) & 0xF
        return trigger_slices(self.trigger)

    @property
    def previous_slices(self):
        return (self.picture >> 12) & 0xF if self.state_taken and self.picture is not None else None

    @property
    def pic(self):
        return self.picture & 0xFF

    @property
    def total(self):
        return (self.picture >> 16) & 0xFFF

    @property
    def blanked(self):
        return bool(self.picture >> 29 & 1)

    @property
    def line_known(self):
        return self.state_taken and self.line is not None and bool(self.line >> 26 & 1)

    @property
    def newest_lc(self):
        return self.line & 0x3FFF

    @property
    def newest_ln(self):
        return (self.line >> 14) & 0xFFF

    @property
    def affected_line(self):
        """(LC, PIC) of CAPTURE_AFFECTED, or None."""
        if not self.state_taken or self.affected is None or not self.affected >> 22 & 1:
            return None
        return self.affected & 0x3FFF, (self.affected >> 14) & 0xFF

    @property
    def next_start(self):
        """(LC, PS, inferred, blocks after the bad block) of CAPTURE_NEXT, or None."""
        if not self.next_taken:
            return None
        value = self.next
        return value & 0x3FFF, value >> 14 & 1, value >> 15 & 1, (value >> 16) & 0xFF


def read_window(post, before, after, anchor=DECODER_ENTRIES):
    """First entry and count of each lane's read-back holding BEFORE blocks before the bad
    block, the bad block and AFTER blocks after it. ANCHOR counts the entries from column 0 of
    the bad block to the last entry before the trigger cycle."""
    bad_column = RING_ENTRIES - post - anchor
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
    received: list = None     # per lane, (255, 4) symbols as read back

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
                                 [item[2] for item in decoded], found))
    return out


def column_digest(symbols):
    """CRC-32 of one lane's 255 decoder input columns, each word low byte first."""
    return zlib.crc32(np.ascontiguousarray(symbols, dtype=np.uint8).tobytes())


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
    lost: bool = False        # its start was inferred from TOTAL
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
    """Line state of the chunk extractor, rebuilt from the kept blocks. Parsing starts at the FHB
    beat of the first complete block, as after link-up, and a line seen only in part is taken to
    have had its earlier slices accepted. The picture current when the kept blocks begin takes the
    slice count given, the others their own from their parameter packets."""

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
        self.starts = 0
        self.starts_open = False

    def next_pic(self):
        return (self.last_pic + 1) & 0xFF if self.last_pic is not None else -1

    # line starts
    def line_start(self, word):
        picture = self.picture
        if word.ps:
            self.starts += 1
            self.picture = Picture(word.lc, self.next_pic(), started=True)
        elif not picture.lost:
            total = picture.total if picture.total is not None else self.last_total
            ln = picture.ln(word.lc)
            if ln is not None and total is not None:
                if continued_past_total(ln, total):
                    self.starts += 1
                    self.picture = Picture(None, self.next_pic(), lost=True, blanked=True)
            elif self.newest is not None and (word.lc - self.newest.lc) % f.LC_MODULUS > 1:
                self.starts_open = True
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

    # record of the extractor state at the bad block
    def take_record(self, record, decision):
        """Fill in from the record what the kept blocks do not give, and list where the two
        differ. A PIC, an LN and a TOTAL are taken only from a picture with a slice count, because
        only a clean parameter set gives them."""
        if not record.state_taken:
            return
        picture = self.picture
        problems, used = decision.problems, decision.used
        if record.line_known:
            if self.newest is None:
                filling = self.filling
                same = filling is not None and filling.lc == record.newest_lc
                self.newest = filling if same else Line(record.newest_lc, picture,
                                                        blank=picture.blanked or picture.blank_rest)
                used.append("newest line LC %d" % record.newest_lc)
            elif self.newest.lc != record.newest_lc:
                problems.append("CAPTURE_LINE holds LC %d, the kept blocks LC %d as the newest line"
                                % (record.newest_lc, self.newest.lc))
        elif record.line is not None and self.newest is not None:
            problems.append("CAPTURE_LINE holds no line start, the kept blocks LC %d" % self.newest.lc)

        # the current picture
        slices = record.slices
        if picture.started or picture.lost:
            own = picture.slices if picture.clean else 0
            if own != slices:
                problems.append("CAPTURE_PICTURE gives the current picture %d slices, the kept blocks %d"
                                % (slices, own))
        if record.picture is not None and record.trigger is not None and slices != trigger_slices(record.trigger):
            problems.append("CAPTURE_TRIGGER gives %d slices, CAPTURE_PICTURE %d"
                            % (trigger_slices(record.trigger), slices))
        if record.picture is None or not slices:
            return
        if picture.pic < 0:
            picture.pic = record.pic
            used.append("PIC %d" % record.pic)
        elif picture.pic != record.pic:
            problems.append("CAPTURE_PICTURE holds PIC %d, the kept blocks %d" % (record.pic, picture.pic))
        if record.line_known and self.newest is not None and self.newest.picture is picture:
            if picture.first_lc is None:
                picture.first_lc = (record.newest_lc - record.newest_ln) % f.LC_MODULUS
                used.append("LN %d" % record.newest_ln)
            elif picture.ln(record.newest_lc) != record.newest_ln:
                problems.append("CAPTURE_LINE holds LN %d, the kept blocks %d"
                                % (record.newest_ln, picture.ln(record.newest_lc)))
        if picture.total is None:
            picture.total = record.total
            used.append("TOTAL %d" % record.total)
            if self.last_total is None:
                self.last_total = record.total
        elif picture.total & 0xFFF != record.total:
            problems.append("CAPTURE_PICTURE holds TOTAL %d, the kept blocks %d" % (record.total, picture.total))
        blanked = picture.blanked or picture.blank_rest
        if record.blanked and not blanked:
            picture.blank_rest = True
            for line in (self.filling, self.newest):
                if line is not None and line.picture is picture:
                    line.blank = True
            used.append("picture blanked from an earlier line")
        elif blanked and not record.blanked:
            problems.append("CAPTURE_PICTURE shows the current picture not blanked, the kept blocks blank it")


# ----------------------------------------------------------------------------
# Recompute
# ----------------------------------------------------------------------------

@dataclass
class Recomputed:
    blocks: list = field(default_factory=list)
    bad_tag: int = None
    trigger: int = None
    record: object = None
    first_affected: tuple = None      # (LC, PIC), PIC -1 when unknown
    whole_picture: tuple = None       # (rule, LC of its first started line)
    undetermined: list = field(default_factory=list)
    problems: list = field(default_factory=list)    # record and kept blocks disagree
    notes: list = field(default_factory=list)


def picture_start_lost(replay, newest, lc_next, headers):
    """Whether a picture started among the lines from NEWEST to LC_NEXT, both excluded, as
    (by the line numbers continued from TOTAL, by the first chunk header after the bad block
    that names a later line), each None when it cannot tell."""
    picture = newest.picture
    total = picture.total if picture.total is not None else replay.last_total
    ln = picture.ln(lc_next)
    by_total = continued_past_total(ln, total) if ln is not None and total is not None else None
    by_headers = None
    skipped = (lc_next - newest.lc - 1) % f.LC_MODULUS
    for header in headers:
        ahead = (header.lc - newest.lc) % f.LC_MODULUS
        if not 0 < ahead < f.LC_MODULUS // 2:
            continue
        start = (header.lc - header.ln) % f.LC_MODULUS
        by_headers = 0 < (start - newest.lc) % f.LC_MODULUS <= skipped
        break
    return by_total, by_headers


def whole_picture_lost(replay, newest, lc_next):
    """The line numbers continued from TOTAL pass a whole picture, so the extractor keeps no
    current picture and the specification leaves the inferred flag open."""
    picture = newest.picture
    total = picture.total if picture.total is not None else replay.last_total
    ln = picture.ln(lc_next)
    return ln is not None and total is not None and ln - total >= total


@dataclass
class Decision:
    first_affected: tuple = None
    whole_picture: tuple = None
    undetermined: list = field(default_factory=list)
    problems: list = field(default_factory=list)
    used: list = field(default_factory=list)
    starts: int = 0                   # picture starts in the kept blocks before the bad block
    starts_open: bool = False         # a lost line start there that may have been a picture start

    @property
    def outcome(self):
        return self.first_affected, self.whole_picture, tuple(self.undetermined)


def next_line_start(blocks, target):
    """(LC, PS, blocks after the bad block) of the first recovered line start after bad block
    TARGET in the kept blocks, or None."""
    for offset, later in enumerate(blocks[target + 1:], 1):
        word = timing_word(later)
        if word is not None and word.ls:
            return word.lc, word.ps, offset
    return None


def check_next(record, kept, blocks, target, decision):
    """CAPTURE_NEXT against the first line start after the bad block that the kept blocks hold."""
    taken = record.next_start
    if taken is None or kept is None:
        return
    lc, ps, distance = kept
    if (taken[0], taken[1]) != (lc, ps):
        decision.problems.append("CAPTURE_NEXT holds LC %d PS %d, the kept blocks LC %d PS %d"
                                 % (taken[0], taken[1], lc, ps))
    elif taken[3] != distance and (blocks[target + distance].tag - blocks[target].tag) % 8 == distance % 8:
        decision.problems.append("CAPTURE_NEXT counts %d blocks after the bad block, the kept blocks %d"
                                 % (taken[3], distance))


def check_affected(record, line, decision, filling_known):
    taken = record.affected_line
    if taken is None or line is None:
        return
    if taken[0] != line.lc:
        if not filling_known:
            decision.undetermined.append("CAPTURE_AFFECTED names LC %d, a line being filled whose chunks lie "
                                         "before the kept blocks" % taken[0])
        else:
            decision.problems.append("CAPTURE_AFFECTED holds LC %d, the recompute LC %d" % (taken[0], line.lc))
    elif line.picture.pic >= 0 and line.picture.slices and taken[1] != line.picture.pic:
        decision.problems.append("CAPTURE_AFFECTED holds PIC %d, the recompute PIC %d"
                                 % (taken[1], line.picture.pic))


def replay_decision(blocks, target, slices, record=None, decide=True):
    """Blanking rules 1 to 3 for bad block TARGET, the first kept picture having SLICES. Without
    DECIDE the record's state and next line start are compared at block TARGET and nothing is
    decided, as for a capture triggered by TRIGGER_NOW alone."""
    decision = Decision()
    replay = Replay(slices)
    for block in blocks[:target]:
        word = timing_word(block)
        if block.bad:
            replay.bad_block(word)
        else:
            replay.good_block(block, word)
    decision.starts, decision.starts_open = replay.starts, replay.starts_open
    record = record or CaptureRecord()
    replay.take_record(record, decision)
    kept_next = next_line_start(blocks, target)
    check_next(record, kept_next, blocks, target, decision)

    # rules 1 and 2
    block = blocks[target]
    word = timing_word(block)
    line = replay.first_affected()
    no_line = record.state_taken and record.line is not None and not record.line_known
    if not decide:
        check_affected(record, line, decision, replay.filling is not None)
        return decision
    if line is None and not no_line:
        decision.undetermined.append("no line started before the bad block in the kept blocks or the record")
    elif line is not None:
        decision.first_affected = (line.lc, line.picture.pic)
        check_affected(record, line, decision, replay.filling is not None)
    newest = replay.newest
    replay.bad_block(word)
    if word is not None:
        if word.ls and word.ps:
            decision.whole_picture = (2, word.lc)
        return decision

    # rule 3, from the next recovered line start and the chunk headers after the bad block
    if newest is None:
        if not no_line:
            decision.undetermined.append("timing word lost with no line started before it")
        return decision
    replay.chunk_headers = []
    for later in blocks[target + 1:]:
        word = timing_word(later)
        if later.bad:
            replay.bad_block(word)
        else:
            replay.good_block(later, word)
    taken = record.next_start
    if kept_next is None and taken is not None:
        kept_next = taken[:2] + (taken[3],)
        decision.used.append("next line start LC %d" % taken[0])
    if kept_next is None:
        decision.undetermined.append("no recovered line start after the bad block in the kept blocks or "
                                     "the record")
        return decision
    lc_next, ps_next, _ = kept_next
    if ps_next or (lc_next - newest.lc) % f.LC_MODULUS == 1:
        lost = False
    else:
        by_total, by_headers = picture_start_lost(replay, newest, lc_next, replay.chunk_headers)
        lost = by_total if by_total is not None else by_headers
        if by_headers is not None and by_total not in (None, by_headers):
            decision.problems.append("the line numbers continued from TOTAL %s a picture start before LC %d, "
                                     "the chunk headers after the bad block %s"
                                     % ("place" if by_total else "place no", lc_next,
                                        "do" if by_headers else "do not"))
    if lost is None:
        decision.undetermined.append("neither TOTAL nor a later chunk header places LC %d" % lc_next)
    elif lost:
        decision.whole_picture = (3, lc_next)
    if taken is not None and lost is not None and taken[0] == lc_next \
            and not whole_picture_lost(replay, newest, lc_next) and taken[2] != int(lost):
        decision.problems.append("CAPTURE_NEXT %s LC %d as a picture start inferred from TOTAL, the recompute "
                                 "%s" % ("takes" if taken[2] else "does not take", lc_next,
                                         "does" if lost else "does not"))
    return decision


def first_slices(record, decision):
    """Slice count of the first kept picture from the record: the current one's when no picture
    starts in the kept blocks before the bad block, the previous one's when exactly one does."""
    if not record.state_taken or decision.starts_open:
        return None
    if decision.starts == 0:
        return record.slices
    if decision.starts == 1:
        return record.previous_slices
    return None


def recompute(entries_by_lane, trigger=None, kept=None, record=None, anchor=None):
    """Decode every complete block of a capture and redo blanking rules 1 to 3 for its bad
    block, the one that CAPTURE_TRIGGER names or else the first.

    ENTRIES_BY_LANE maps each lane to its entries, oldest first, as (column word, tag word).
    KEPT holds the CAPTURE_KEPT count of each lane, RECORD the registers of the record. The kept
    blocks are used first and the record where they cannot tell. When the record does not give
    the slice count of the first kept picture either, it is replayed with four and with eight
    slices, and a decision that differs between them is not recomputed.

    A record of TRIGGER_NOW alone names no block, so ANCHOR gives the tag of the block at which
    the state was taken. The record is then compared with the kept blocks up to that block and
    nothing is decided."""
    record = replace(record or CaptureRecord(), **({} if trigger is None else {"trigger": trigger}))
    trigger = record.trigger
    now = now_alone(trigger)
    if kept is not None:
        entries_by_lane = {lane: usable_entries(entries_by_lane[lane], kept[lane]) for lane in range(f.LANES)}
    result = Recomputed(matched_blocks(entries_by_lane), trigger=trigger, record=record)
    target = None
    for position, block in enumerate(result.blocks):
        if now:
            if block.tag == anchor:
                target = position
                break
        elif block.bad and (trigger is None or not (trigger >> 16) & 0xF or block.tag == trigger_tag(trigger)):
            target = position
            break
    if target is None and now:
        result.problems.append("the anchor block of the TRIGGER_NOW capture (tag %s) is not complete in the "
                               "capture" % anchor)
        return result
    if target is None:
        result.notes.append("no bad block among the complete blocks")
        return result
    result.bad_tag = result.blocks[target].tag

    probe = replay_decision(result.blocks, target, 0, decide=not now)
    slices = first_slices(record, probe)
    if slices is None:
        decisions = [replay_decision(result.blocks, target, count, record, not now) for count in f.SLICE_COUNTS]
        decision = decisions[0]
        if any(other.outcome != decision.outcome for other in decisions[1:]):
            decision.undetermined.append(
                "the decision depends on the slice count of the first kept picture, which neither the kept "
                "blocks nor the record give (%d picture starts before the bad block%s)"
                % (decision.starts, ", one of them uncertain" if decision.starts_open else ""))
        decision.problems = [problem for problem in decision.problems
                             if all(problem in other.problems for other in decisions[1:])]
    else:
        decision = replay_decision(result.blocks, target, slices, record, not now)
        decision.used.insert(0, "%d slices of the first kept picture" % slices)
    result.first_affected = decision.first_affected
    result.whole_picture = decision.whole_picture
    result.undetermined += decision.undetermined
    result.problems += decision.problems
    if decision.used:
        result.notes.append("taken from the record: %s" % ", ".join(decision.used))
    if now:
        result.notes += ["not compared: %s" % reason for reason in decision.undetermined]
    return result


def trigger_problems(result):
    """Differences between the lane fields of the record and the recomputed bad block."""
    record = result.record
    value = result.trigger
    if now_alone(value):
        problems = []
        if value & 0xFFFF:
            problems.append("CAPTURE_TRIGGER 0x%07x names a block or lane after TRIGGER_NOW alone" % value)
        if not value & LANES_TAKEN:
            problems.append("CAPTURE_TRIGGER shows LANES_TAKEN clear after TRIGGER_NOW alone")
        if record is not None and record.flags:
            problems.append("CAPTURE_FLAGS 0x%05x after TRIGGER_NOW alone" % record.flags)
        return problems
    if value is None:
        return []
    block = next((item for item in result.blocks if item.tag == result.bad_tag), None)
    if block is None:
        return ["CAPTURE_TRIGGER names tag %d, which is not a complete bad block" % trigger_tag(value)]
    lanes = (value >> 16) & 0xF
    lowest = (value >> 10) & 3
    failing = [lane for lane in range(f.LANES) if block.flags[lane]]
    problems = []
    if lanes != sum(1 << lane for lane in failing):
        problems.append("CAPTURE_TRIGGER lanes 0x%x, recomputed flags %s" % (lanes, block.flags))
    if failing and (lowest != failing[0] or (value >> 12) & 0xF != block.flags[failing[0]]):
        problems.append("CAPTURE_TRIGGER lane %d flags 0x%x, recomputed %s"
                        % (lowest, (value >> 12) & 0xF, block.flags))
    if not value & LANES_TAKEN:
        problems.append("CAPTURE_TRIGGER shows a lane report not taken")
    if record is not None and record.flags is not None:
        flags = [(record.flags >> (4 * lane)) & 0xF for lane in range(f.LANES)]
        if flags != block.flags or (record.flags >> 16) & 0xF != 0xF:
            problems.append("CAPTURE_FLAGS 0x%05x, recomputed flags %s" % (record.flags, block.flags))
    return problems


# ----------------------------------------------------------------------------
# Model side: ring entries, the receive model's decision and its record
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


# A CAPTURE_CONTROL write issued at rx cycle CYCLE reaches the capture after
# each ring has written the last column whose first bit entered the pins of
# its lane before CYCLE + RING_LEAD. The figure is taken from top-level
# read-backs, whose anchor block lay 0 to 2 entries from the model's place.
RING_LEAD = 8

# The extractor starts block b, beat 0 reaching its line-state stage, in the
# cycle that a write issued at the model's release of the block plus
# EXTRACT_LAG reaches the capture. Top-level runs placed that point 154 to 166
# rx cycles after the release, the later figure with lanes skewed by up to 24
# bit times. A TRIGGER_NOW write closer than NOW_MARGIN to it can fall on
# either side of the block start.
EXTRACT_LAG = 160
NOW_MARGIN = 64


def ring_column(receiver, cycle, lane):
    """Column number (block x 255 + column) of the last entry that the ring of LANE writes
    before a host write issued at rx cycle CYCLE reaches the capture."""
    skews = receiver.skews
    time = cycle + RING_LEAD + (max(skews) - skews[lane]) / 4.0
    index = int(np.floor((time - receiver.superblock_cycle(0)) / f.SB_RX_CYCLES))
    column = int(np.ceil((time - receiver.superblock_cycle(index)) / 2.0)) - 1 - f.HEADER_COLUMNS
    return index * f.BLOCKS * f.BLOCK_COLUMNS + column


def extractor_start(receiver, block):
    """Host cycle whose write reaches the capture as the extractor starts BLOCK."""
    return receiver.release_cycle(block) + EXTRACT_LAG


def now_anchor(receiver, cycle):
    """(anchor block, rx cycles to the nearer block start) of a TRIGGER_NOW write issued at rx
    cycle CYCLE. The anchor is the first block that the extractor starts after the trigger."""
    block = ring_column(receiver, cycle, 0) // f.BLOCK_COLUMNS - 6
    while extractor_start(receiver, block) <= cycle:
        block += 1
    distance = min(extractor_start(receiver, block) - cycle, cycle - extractor_start(receiver, block - 1))
    return block, distance


def anchor_entries(receiver, cycle, block):
    """Entries of each lane from column 0 of BLOCK to the last one before a host write issued at
    rx cycle CYCLE reaches the capture."""
    return [ring_column(receiver, cycle, lane) - block * f.BLOCK_COLUMNS + 1 for lane in range(f.LANES)]


def block_digests(receiver, block):
    """column_digest of every lane's decoder input columns of BLOCK."""
    digests = []
    for lane in range(f.LANES):
        record = receiver.lanes[lane][block // f.BLOCKS][0]
        first = f.HEADER_COLUMNS + (block % f.BLOCKS) * f.BLOCK_COLUMNS
        digests.append(column_digest(record.columns[first:first + f.BLOCK_COLUMNS]))
    return digests


def now_state(receiver, block, now):
    """Extractor state at anchor block BLOCK of a TRIGGER_NOW write at NOW, or None when the link
    is down at the trigger or goes down before the block starts."""
    extractor = receiver.extractor
    state = extractor.block_states.get(block)
    if state is None or not link_up_at(receiver, now):
        return None
    if any(now <= down <= state.time + EXTRACT_LAG for down in extractor.down_times):
        return None
    return state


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
    # The PIC of a line whose picture start was lost or has no clean set is the extractor's guess.
    first = None
    if blanked:
        line = min(blanked, key=lambda item: item.start)
        known = line.picture is not None and line.picture.known and line.picture.clean
        first = (line.lc, line.state(release)["pic"] if known else None)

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


# Line starts closer than this to a read of the record, in rx cycles, leave
# NEXT_TAKEN open, because the extractor acts on a block up to a block time
# after the model's release of it.
NEXT_MARGIN = 1500

FIELD_LC = 0x3FFF
FIELD_LINE_LN = 0xFFF << 14
FIELD_PIC = 0xFF
FIELD_PREVIOUS = 0xF << 12
FIELD_BLANKED = 1 << 29
FIELD_AFFECTED_PIC = 0xFF << 14
FIELD_INFERRED = 1 << 15
REGISTER_BITS = {"trigger": TRIGGER_BITS, "flags": 0xFFFFF, "line": 0x7FFFFFF, "picture": 0x3FFFFFFF,
                 "affected": 0x7FFFFF, "next": 0xFFFFFF}
REGISTER_NAMES = {"trigger": "CAPTURE_TRIGGER", "flags": "CAPTURE_FLAGS", "line": "CAPTURE_LINE",
                  "picture": "CAPTURE_PICTURE", "affected": "CAPTURE_AFFECTED", "next": "CAPTURE_NEXT"}


def trigger_next(extractor, block, state, read_time, warnings, lag=0):
    """First line start that the extractor takes after bad block BLOCK while the link stays up,
    by READ_TIME, or None. LAG moves the extractor's block starts onto the time base of the
    link-down causes."""
    for start in extractor.line_starts:
        if start.block <= block or start.time < state.time:
            continue
        if any(state.time + lag <= down <= start.time + lag for down in extractor.down_times):
            return None
        if start.time > read_time - NEXT_MARGIN:
            if start.time < read_time + NEXT_MARGIN:
                warnings.append("line start LC %d lies within %d rx cycles of the capture record read"
                                % (start.lc, NEXT_MARGIN))
            return None
        return start
    return None


def expected_record(receiver, block, read_time, now=None):
    """(values, masks, warnings) of CAPTURE_TRIGGER and the record registers for a trigger on bad
    block BLOCK, read from READ_TIME on. A mask leaves out the fields that the specification does
    not fix at that point. NOW is the rx cycle at which a TRIGGER_NOW write whose anchor block is
    BLOCK was issued."""
    extractor = receiver.extractor
    warnings = []
    values = {"flags": 0, "line": 0, "picture": 0, "affected": 0, "next": 0}
    if now is None:
        flags = [sum(1 << k for k, failed in enumerate(receiver.decoded[(lane, block)].uncorrectable) if failed)
                 for lane in range(f.LANES)]
        failing = [lane for lane in range(f.LANES) if flags[lane]]
        lowest = failing[0]
        count = receiver.lanes[lowest][block // f.BLOCKS][0].count
        trigger = (count & 0xFF | (block % f.BLOCKS) << 8 | lowest << 10 | flags[lowest] << 12
                   | sum(1 << lane for lane in failing) << 16 | LANES_TAKEN)
        values["flags"] = sum(flag << (4 * lane) for lane, flag in enumerate(flags)) | 0xF << 16
    else:
        trigger = TRIGGER_NOW | LANES_TAKEN
    masks = dict(REGISTER_BITS)

    # The state is taken only when the extractor starts the block with the link up.
    state = extractor.block_states.get(block) if now is None else now_state(receiver, block, now)
    if state is not None:
        trigger |= STATE_TAKEN | state.slices << 21
        values["line"] = line_word(state.lc, state.ln, state.line_known)
        if not state.line_known:
            masks["line"] &= ~(FIELD_LC | FIELD_LINE_LN)
        elif not state.ln_fixed:
            masks["line"] &= ~FIELD_LINE_LN
        values["picture"] = picture_word(state.pic, state.slices, state.previous_slices, state.total,
                                         state.queuing, state.blanked)
        masks["picture"] &= ~((0 if state.pic_fixed else FIELD_PIC)
                              | (0 if state.previous_fixed else FIELD_PREVIOUS)
                              | (0 if state.blanked_fixed else FIELD_BLANKED))
        if state.affected is None:
            masks["affected"] &= ~(FIELD_LC | FIELD_AFFECTED_PIC)
        else:
            lc, pic, fixed = state.affected
            values["affected"] = affected_word(lc, pic, True)
            if not fixed:
                masks["affected"] &= ~FIELD_AFFECTED_PIC
        if abs(state.time - read_time) < NEXT_MARGIN:
            warnings.append("bad block %d reaches the extractor within %d rx cycles of the record read"
                            % (block, NEXT_MARGIN))
        start = trigger_next(extractor, block, state, read_time, warnings, 0 if now is None else EXTRACT_LAG)
        if start is not None:
            trigger |= NEXT_TAKEN
            values["next"] = next_word(start.lc, start.ps, start.inferred, start.block - block)
            if not start.inferred_fixed:
                masks["next"] &= ~FIELD_INFERRED
    values["trigger"] = trigger
    return values, masks, warnings


def expectations(receiver, block, before, after, read_time, now=None):
    """(capture_expect tokens, record values, warnings) of the model for bad block BLOCK, the
    BEFORE and AFTER blocks around it and the record read from READ_TIME on. After a TRIGGER_NOW
    write at time NOW, BLOCK is the anchor block, every block's columns are given by their digest
    and there is no blanking decision."""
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
        if now is not None:
            digests = block_digests(receiver, number)
            records.append("digest %d %s" % (tag, " ".join("%08x" % value for value in digests)))
            if number == block:
                records.append("anchor %d" % tag)
    # The capture does not hold the link state, so a block taken with the link down is only
    # decoded.
    decision = live_decision(receiver, block) if now is None else None
    if decision is not None:
        first, whole = decision
        if first is None:
            records.append("first_affected none")
        else:
            records.append("first_affected %d %s" % (first[0], "-" if first[1] is None else first[1]))
        records.append("whole_picture %d %d" % whole if whole is not None else "whole_picture none")
    values, masks, warnings = expected_record(receiver, block, read_time, now)
    for name in ("trigger",) + tuple(name for name, _ in RECORD_REGISTERS):
        records.append("%s 0x%x 0x%x" % (name, values[name] & masks[name], masks[name]))
    return records, CaptureRecord.from_values(values), warnings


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


def anchor_tag(expectations):
    """Tag of the anchor block that the capture_expect records of a TRIGGER_NOW capture name, or
    None."""
    return next((int(tokens[1]) for tokens in expectations if tokens[0] == "anchor"), None)


def compare(result, expectations):
    """Problems found between a recompute and the capture_expect records of one capture.

    Each expectation is a list of tokens after the capture name: ``block TAG FLAGS0..3
    CORRECTED...``, ``digest TAG CRC0..3``, ``anchor TAG``, ``first_affected LC PIC``,
    ``whole_picture RULE LC`` (either one ``none``) or a register of the record (``trigger``,
    ``flags``, ``line``, ``picture``, ``affected`` or ``next``) with ``VALUE MASK``."""
    problems = trigger_problems(result) + list(result.problems)
    blocks = {block.tag: block for block in result.blocks}
    record = result.record or CaptureRecord(trigger=result.trigger)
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
            wanted = None if tokens[1] == "none" else (int(tokens[1]), None if tokens[2] == "-" else int(tokens[2]))
            found = result.first_affected
            if wanted is not None and wanted[1] is None and found is not None:
                found = (found[0], None)
            if found != wanted:
                problems.append("first affected line %s, expected %s" % (result.first_affected, wanted))
        elif kind == "whole_picture":
            decided = True
            wanted = None if tokens[1] == "none" else (int(tokens[1]), int(tokens[2]))
            if result.whole_picture != wanted:
                problems.append("picture blanked entirely %s, expected %s" % (result.whole_picture, wanted))
        elif kind == "digest":
            tag = int(tokens[1])
            wanted = [int(value, 16) for value in tokens[2:6]]
            block = blocks.get(tag)
            if block is None or block.received is None:
                problems.append("block with tag %d not complete in the capture" % tag)
                continue
            found = [column_digest(symbols) for symbols in block.received]
            lanes = [lane for lane in range(f.LANES) if found[lane] != wanted[lane]]
            if lanes:
                problems.append("block %d: columns of lanes %s differ from the model's decoder input" % (tag, lanes))
        elif kind == "anchor":
            if result.bad_tag != int(tokens[1]):
                problems.append("state compared at the block with tag %s, expected the anchor block %s"
                                % (result.bad_tag, tokens[1]))
        elif kind in REGISTER_BITS:
            value, mask = int(tokens[1], 0), int(tokens[2], 0)
            found = getattr(record, kind)
            name = REGISTER_NAMES[kind]
            if found is None:
                problems.append("%s not read" % name)
            elif found & mask != value:
                problems.append("%s 0x%x, expected 0x%x under mask 0x%x" % (name, found, value, mask))
        else:
            problems.append("unknown capture_expect %s" % kind)
    if decided:
        problems += ["not recomputed: %s" % reason for reason in result.undetermined]
    return problems
