# ============================================================================
# receive.py    Lane receivers, decoders, merge and chunk extractor
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import fields as f
from . import rs
from . import transmit

# receiver indices from here on belong to a played stream
PLAYED_BASE = 1 << 20

SYNC_MATCH_BITS = 4
UNLOCK_MISSES = 4
CONSECUTIVE_LIMIT = 16

# queue write hold-off
HOLDOFF_DEC_CYCLES = 10240
HOLDOFF_CYCLES = HOLDOFF_DEC_CYCLES * f.RX_MHZ / f.DEC_MHZ


@dataclass
class Knobs:
    """Figures that the model cannot know exactly, varied to find tolerant lines."""
    hunt_delay_cycles: int = 64
    use_locking_superblock: bool = False
    up_extra_superblocks: int = 0
    up_margin_cycles: int = 16
    down_shift_cycles: float = 0.0
    due_scale: float = 0.0
    due_jitter: int = 0
    arrival_shift: float = 0.0
    playback_start_cycles: float = 0.0
    holdoff_shift_cycles: float = 0.0


@dataclass
class LinkEvents:
    stops: list = field(default_factory=list)          # (cycle, cycles)
    rx_resets: list = field(default_factory=list)      # (cycle, rx cycles)
    force_downs: list = field(default_factory=list)    # (start, end, cause)
    tx_resets: list = field(default_factory=list)      # (start, end)


# ----------------------------------------------------------------------------
# Lane receiver
# ----------------------------------------------------------------------------

@dataclass
class LaneSuperblock:
    lane: int
    position: int
    header: np.ndarray
    columns: np.ndarray       # (1022, 4) descrambled, header columns in clear
    full_columns: int
    sync_miss: bool
    count: int = 0
    header_error: bool = False
    dropped: bool = False
    adopted: bool = False


@dataclass
class LockSegment:
    lane: int
    lock: int
    unlock: int
    cause: str
    superblocks: list = field(default_factory=list)


def receive_windows(total_nibbles, events, knobs):
    """Intervals in bit times where the rx domain runs with a clock, and hunt start of each."""
    shift = knobs.down_shift_cycles
    gaps = [(cycle, cycle + length) for cycle, length in events.stops]
    gaps += [(int(cycle + shift) if cycle else 0, int(cycle + shift + length) if cycle else length)
             for cycle, length in events.rx_resets]
    gaps.sort()
    windows = []
    start = 0
    hunt = knobs.hunt_delay_cycles
    for gap_start, gap_end in gaps:
        if gap_start > start:
            windows.append((4 * start, 4 * gap_start, 4 * (start + hunt)))
        start = max(start, gap_end)
        hunt = knobs.hunt_delay_cycles
    if 4 * start < total_nibbles:
        windows.append((4 * start, total_nibbles, 4 * (start + hunt)))
    return windows


def sync_distance(nibbles, position):
    window = nibbles[position:position + 8] ^ transmit.SYNC_NIBBLES
    return int(sum(bin(int(value)).count("1") for value in window))


def superblock_columns(nibbles, position, lane, end):
    length = min(f.SB_BIT_TIMES, end - position)
    length -= length % 8
    chunk = np.zeros(f.SB_BIT_TIMES, dtype=np.uint8)
    chunk[:length] = nibbles[position:position + length]
    symbols = transmit.nibbles_to_symbols(chunk)
    body = symbols[f.HEADER_SYMBOLS:] ^ f.scramble_sequence(lane)
    columns = np.concatenate([symbols[:f.HEADER_SYMBOLS], body]).reshape(f.SB_COLUMNS, 4)
    return symbols[:f.HEADER_SYMBOLS].copy(), columns, length // 8


def lane_receive(nibbles, lane, windows, hunt_delay):
    nibbles = np.asarray(nibbles, dtype=np.uint8)
    count = len(nibbles) - 8
    exact = np.ones(max(count, 0), dtype=bool)
    for index in range(8):
        exact &= nibbles[index:index + count] == transmit.SYNC_NIBBLES[index]
    matches = np.flatnonzero(exact)

    segments = []
    for start, end, hunt_from in windows:
        position = hunt_from
        while True:
            found = None
            candidates = matches[(matches >= position + f.SB_BIT_TIMES) & (matches + 8 <= end)]
            for candidate in candidates:
                if exact[candidate - f.SB_BIT_TIMES]:
                    found = int(candidate)
                    break
            if found is None:
                break
            segment = LockSegment(lane, found, end, "window end")
            misses = 0
            header = found
            while header + 8 <= end:
                distance = sync_distance(nibbles, header)
                miss = distance > SYNC_MATCH_BITS
                misses = misses + 1 if miss else 0
                if misses == UNLOCK_MISSES:
                    segment.unlock = header
                    segment.cause = "sync misses"
                    break
                symbols, columns, full = superblock_columns(nibbles, header, lane, end)
                segment.superblocks.append(LaneSuperblock(lane, header, symbols, columns, full, miss))
                header += f.SB_BIT_TIMES
            segments.append(segment)
            if segment.cause != "sync misses":
                break
            position = segment.unlock + 4 * hunt_delay
    entries = []
    for segment in segments:
        entries += segment.superblocks + [UNLOCK]
    deframe(entries, lane)
    return segments


# ----------------------------------------------------------------------------
# Deframer
# ----------------------------------------------------------------------------

# A clock stop or rx reset ends a lock segment without an unlock entry, but the
# FIFO reset that comes with it returns the deframer to the same state.
UNLOCK = "unlock"


def deframe(entries, lane):
    """Header check and count of each super-block record, in FIFO order."""
    count = None
    candidate = None
    for record in entries:
        if record is UNLOCK:
            count = candidate = None
            continue
        lane_field, received, ok = f.header_fields(record.header)
        valid = ok and lane_field == lane

        # dropped until the first valid header
        if count is None:
            record.dropped = not valid
            if valid:
                count = received
                record.count = count
            continue

        # flywheel count, adopted after two agreeing jumps
        expected = (count + 1) & 0xFF
        record.header_error = not valid or received != expected
        if valid and received != expected and candidate is not None \
                and received == (candidate + 1) & 0xFF:
            count = received
            record.adopted = True
            candidate = None
        else:
            count = expected
            candidate = received if valid and received != expected else None
        record.count = count


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class LaneBlock:
    columns: np.ndarray       # (255, 4) corrected
    uncorrectable: list
    corrected: list


def decode_blocks(columns_list):
    """Decode a list of (255, 4) column arrays; returns LaneBlocks in the same order."""
    if not columns_list:
        return []
    codewords = np.stack([columns.T for columns in columns_list]).reshape(-1, rs.N)
    syndromes = rs.syndromes_array(codewords)
    dirty = np.flatnonzero(syndromes.any(axis=1))
    corrected = codewords.astype(np.uint8).copy()
    counts = np.zeros(len(codewords), dtype=np.int32)
    failed = np.zeros(len(codewords), dtype=bool)
    for index in dirty:
        word, errors = rs.decode(codewords[index])
        if errors is None:
            failed[index] = True
        else:
            corrected[index] = word
            counts[index] = errors
    out = []
    for number in range(len(columns_list)):
        rows = slice(4 * number, 4 * number + 4)
        out.append(LaneBlock(corrected[rows].T.copy(), list(failed[rows]), list(counts[rows])))
    return out


# ----------------------------------------------------------------------------
# Queue tables
# ----------------------------------------------------------------------------

QUEUE_CHUNKS = 4

@dataclass
class Descriptor:
    lc: int
    pic: int
    ln: int
    ps: int
    start: float
    picture: object = None
    history: list = field(default_factory=list)
    chunks: dict = field(default_factory=dict)
    blank: int = 0
    complete: int = 0
    slices: int = 0

    def set(self, time, name, value):
        self.history.append((time, name, value))
        if name in ("blank", "complete"):
            setattr(self, name, value)

    def state(self, time):
        state = {"pic": self.pic, "ln": self.ln, "blank": 0, "complete": 0}
        for when, name, value in self.history:
            if when <= time:
                state[name] = value
        state["chunks"] = {index: chunk for index, chunk in self.chunks.items() if chunk[2] <= time}
        state["slices"] = self.slices
        state["lengths"] = queue_lengths(state["chunks"], self.slices)
        return state


def queue_lengths(chunks, slices):
    """Chunk lengths of both queue descriptors: length k of queue h belongs to slice h * n/2 + k,
    and zero marks a chunk not expected or not arrived."""
    lengths = [[0] * QUEUE_CHUNKS for _ in range(2)]
    for slice_index, chunk in chunks.items():
        queue, k = f.steer(slice_index, slices)
        lengths[queue][k] = len(chunk[0])
    return lengths


class QueueTables:
    def __init__(self):
        self.slots = {}
        self.ring = {}

    def initialize(self, time, descriptor):
        self.slots.setdefault(descriptor.lc % f.SLOTS, []).append((time, descriptor))

    def read(self, time, lc):
        entries = [item for item in self.slots.get(lc % f.SLOTS, []) if item[0] <= time]
        if not entries:
            return None
        descriptor = entries[-1][1]
        if descriptor.lc != lc:
            return None
        return descriptor

    def write_ring(self, time, pic, payload):
        self.ring.setdefault(pic % f.RING_ENTRIES, []).append((time, pic, bytes(payload)))

    def read_ring(self, time, pic):
        entries = [item for item in self.ring.get(pic % f.RING_ENTRIES, []) if item[0] <= time]
        if not entries or entries[-1][1] != pic:
            return None
        return entries[-1][2]


# ----------------------------------------------------------------------------
# Chunk extractor
# ----------------------------------------------------------------------------

@dataclass
class PictureState:
    pic: int
    first_lc: int
    start: float
    known: bool = True
    whole_lost: bool = False
    clean: bool = False
    blanked: bool = False
    blank_rest: bool = False
    param_done: bool = False
    chunk_seen: bool = False
    params: object = None
    lines: list = field(default_factory=list)
    slices: int = 0


@dataclass
class TimingEvent:
    arrival: float
    pin: float
    lc: int
    ps: int
    col: int
    block_index: int


@dataclass
class BlockState:
    """Extractor state as a block starts, before any change that the block makes. A field whose
    flag is False is one that the specification leaves open there."""
    time: float
    line_known: bool
    lc: int
    ln: int
    ln_fixed: bool
    pic: int
    pic_fixed: bool
    slices: int
    previous_slices: int
    previous_fixed: bool
    total: int
    queuing: bool
    blanked: bool
    blanked_fixed: bool
    affected: tuple           # (LC, PIC, PIC fixed), None without a started line


@dataclass
class LineStart:
    block: int
    time: float
    lc: int
    ps: int
    inferred: bool
    inferred_fixed: bool = True


@dataclass
class InProgress:
    header: f.PacketHeader
    beats_left: int
    data: bytearray
    header_cycle: float
    line: object = None
    slices: int = 0


class Extractor:
    def __init__(self, tables, log):
        self.tables = tables
        self.log = log
        self.events = []
        self.link_up = False
        self.waiting_clean = True
        self.hunting = True
        self.packet = None
        self.picture = None
        self.newest = None
        self.filling = None
        self.last_lc = None
        self.last_ln = None
        self.last_total = None
        self.next_slice = 0
        self.pic_number = None
        self.previous_slices = 0
        self.packet_errors = 0
        self.error_times = []
        self.chunks_queued = 0
        self.bad_blocks = 0
        self.slice_history = [(-1e18, 0)]
        self.pic_history = [(-1e18, 0, False)]
        self.picture_times = []
        self.blanked_times = []
        self.block_states = {}
        self.line_starts = []
        self.down_times = []

    def forget_lines(self, time):
        self.packet = None
        self.picture = None
        self.newest = None
        self.filling = None
        self.next_slice = 0
        self.previous_slices = 0
        self.slice_count(time, 0)

    # slice count of the current picture
    def slice_count(self, time, slices):
        if self.slice_history[-1][1] != slices:
            self.slice_history.append((time, slices))

    def slices_at(self, time):
        value = None
        for when, slices in self.slice_history:
            if when > time:
                break
            value = slices
        return value

    def slice_changes(self, first, last):
        return [when for when, _ in self.slice_history if first <= when <= last]

    # picture number: the previous one plus one from a picture start, recovered or inferred,
    # until the picture's parameter packet is taken, then the packet's PIC
    def number_picture(self, time, pic, fixed):
        self.pic_number = pic
        if self.pic_history[-1][1:] != (pic, fixed):
            self.pic_history.append((time, pic, fixed))

    def pic_fixed(self):
        return self.pic_history[-1][2]

    def pic_at(self, time):
        """(PIC, fixed) of the extractor at time."""
        value = None
        for when, pic, fixed in self.pic_history:
            if when > time:
                break
            value = (pic, fixed)
        return value

    def pic_changes(self, first, last):
        return [when for when, _, _ in self.pic_history if first <= when <= last]

    def new_picture(self, time):
        """A picture starts, recovered or inferred: the count so far becomes the previous one."""
        self.previous_slices = self.slice_history[-1][1]
        self.slice_count(time, 0)

    # capture record
    def block_state(self, time):
        picture = self.picture
        newest = self.newest
        known = picture is not None and picture.known
        clean = known and picture.clean
        # an inferred picture takes the number after the last one, which is known when that was
        inferred = picture is not None and not picture.known and not picture.whole_lost
        affected = self.first_affected()
        if affected is not None:
            owner = affected.picture
            affected = (affected.lc, owner.pic if owner is not None else 0,
                        owner is not None and owner.known and owner.clean)
        return BlockState(
            time=time, line_known=newest is not None,
            lc=newest.lc if newest else 0, ln=newest.ln if newest else 0,
            ln_fixed=newest is not None and newest.picture is not None and not newest.picture.whole_lost,
            pic=picture.pic if picture else 0, pic_fixed=clean or (inferred and self.pic_fixed()),
            slices=self.slice_history[-1][1], previous_slices=self.previous_slices,
            previous_fixed=picture is None or not picture.whole_lost,
            total=picture.params.total & 0xFFF if clean else 0, queuing=self.queuing(),
            blanked=picture is not None and (picture.blanked or picture.blank_rest),
            blanked_fixed=picture is not None and not picture.whole_lost, affected=affected)

    def packet_error(self, time):
        self.packet_errors += 1
        self.error_times.append(time)

    def queuing(self):
        """The current picture is being queued."""
        picture = self.picture
        return (picture is not None and picture.known and picture.clean and not self.waiting_clean
                and not picture.blanked and not picture.blank_rest)

    # link state
    def up(self, time):
        self.link_up = True
        self.waiting_clean = True
        self.hunting = True
        self.forget_lines(time)
        self.number_picture(time, self.pic_number, False)
        self.last_lc = None
        self.log.append((time, "link up"))

    def down(self, time, cause):
        self.link_up = False
        self.down_times.append(time)
        self.forget_lines(time)
        self.log.append((time, "link down: %s" % cause))

    # line starts
    def line_start(self, time, word, block, pin):
        lc, ps = word.lc, word.ps
        self.events.append(TimingEvent(time, pin, lc, ps, word.col, block % f.BLOCKS))
        start = LineStart(block, time, lc, ps, False)
        self.line_starts.append(start)
        picture = self.picture
        if ps:
            picture = PictureState(self.next_pic(), lc, time)
            self.new_picture(time)
            self.number_picture(time, picture.pic, self.pic_fixed())
            self.picture_times.append(time)
            ln = 0
        elif picture is None:
            ln = 0
        else:
            step = (lc - self.last_lc) % f.LC_MODULUS
            ln = self.last_ln + step
            total = picture.params.total if picture.params else self.last_total
            # Only a line count that skips lines can carry a lost picture start. The line numbers
            # of an inferred picture run on from its start, so a start lost inside it is inferred
            # from the last clean TOTAL too. Past a whole picture they are no longer known.
            if not picture.whole_lost and total is not None and ln >= total and step != 1:
                whole = ln - total >= total
                picture = self.lose_picture(time, picture, lc, whole)
                picture.whole_lost = whole
                start.inferred = True
                start.inferred_fixed = not picture.whole_lost
                if not whole:
                    ln -= total
        self.picture = picture
        self.last_lc, self.last_ln = lc, ln
        descriptor = Descriptor(lc, picture.pic if picture else 0, ln & 0xFFF, ps, time, picture)
        self.tables.initialize(time, descriptor)
        self.newest = descriptor
        if picture is None or picture.blanked or picture.blank_rest:
            descriptor.set(time, "blank", 1)
        else:
            picture.lines.append(descriptor)
            if picture.params and ln >= picture.params.height:
                descriptor.set(time, "complete", 1)

    # blanking
    def first_affected(self):
        # A line closed incomplete by a chunk lost in a good block is left to
        # its own line decision, so it never pulls the blanking back into an
        # older picture.
        filling = self.filling
        if filling is not None and not filling.complete and not filling.blank:
            return filling
        return self.newest

    def blank_rest(self, time, number):
        line = self.first_affected()
        if line is None:
            return
        line.set(time, "blank", 1)
        picture = line.picture
        if picture is not None:
            if not (picture.blanked or picture.blank_rest):
                self.blanked_times.append(time)
            picture.blank_rest = True
            for descriptor in picture.lines:
                if descriptor.start >= line.start:
                    descriptor.set(time, "blank", 1)
        self.log.append((time, "bad block %d blanks LC %d and the rest of its picture" % (number, line.lc)))

    def next_pic(self):
        return (self.pic_number + 1) & 0xFF if self.pic_number is not None else 0

    def lose_picture(self, time, picture, lc, whole):
        """A picture start inferred from TOTAL starts a blanked picture with the next number. Past
        a whole picture the extractor keeps no current picture and the number stays."""
        self.log.append((time, "LC %d continues past TOTAL, picture start lost" % lc))
        self.new_picture(time)
        if whole:
            return PictureState(picture.pic, lc, time, known=False, blanked=True)
        lost = PictureState(self.next_pic(), lc, time, known=False, blanked=True)
        self.number_picture(time, lost.pic, self.pic_fixed())
        self.picture_times.append(time)
        self.blanked_times.append(time)
        return lost

    def blank_picture(self, time, picture, reason):
        if picture is None:
            return
        if not (picture.blanked or picture.blank_rest):
            self.blanked_times.append(time)
        picture.blanked = True
        for descriptor in picture.lines:
            descriptor.set(time, "blank", 1)
        self.log.append((time, "picture %d blanked: %s" % (picture.pic, reason)))

    # blocks
    def block(self, time, number, lanes, pins):
        self.block_states[number] = self.block_state(time)
        bad = any(any(lane.uncorrectable) for lane in lanes)
        word = None
        for lane in lanes:
            if not any(lane.uncorrectable):
                value = int(sum(int(lane.columns[0, k]) << (8 * k) for k in range(4)))
                word = f.TimingWord.unpack(value)
                break

        if bad:
            self.bad_blocks += 1
            self.packet = None
            self.hunting = True
            self.blank_rest(time, number)
            if word is None:
                self.log.append((time, "bad block %d: timing word lost" % number))

        if word is not None and word.ls:
            self.line_start(time, word, number, pins(number, word.col))
            if bad and word.ps:
                self.blank_picture(time, self.picture, "picture start in bad block")
            elif bad:
                self.newest.set(time, "blank", 1)

        if bad:
            return

        beats = np.zeros((f.DATA_COLUMNS, f.BEAT_BYTES), dtype=np.uint8)
        for lane_index, lane in enumerate(lanes):
            beats[:, 4 * lane_index:4 * lane_index + 4] = lane.columns[:f.DATA_COLUMNS, :]
        start = 1
        if self.hunting:
            if word is None or word.fhb == 0 or word.fhb > f.PACKET_BEATS:
                return
            start = word.fhb
            self.hunting = False
        for beat in range(start, f.DATA_COLUMNS):
            data = bytes(beats[beat])
            if self.packet is not None:
                self.packet.data += data
                self.packet.beats_left -= 1
                if self.packet.beats_left == 0:
                    self.finish(time)
                continue
            if data == f.GAP_BEAT:
                continue
            header = f.parse_header(data)
            if header is None:
                self.packet_error(time)
                self.hunting = True
                self.log.append((time, "header error in block %d beat %d" % (number, beat)))
                return
            self.packet = InProgress(header, f.payload_beats(header.length), bytearray(),
                                     pins(number, beat))
            if header.kind == f.TYPE_CHUNK:
                self.chunk_header(time, header)
                queuing = self.queuing()
                self.packet.line = self.accept(header)
                self.packet.slices = self.picture.slices if self.packet.line is not None else 0
                if queuing and self.packet.line is None:
                    self.packet_error(time)

    def chunk_header(self, time, header):
        picture = self.picture
        if picture is None or not picture.known or picture.chunk_seen:
            return
        picture.chunk_seen = True
        if not picture.clean and not picture.blanked:
            self.blank_picture(time, picture, "no clean parameter packet before its first chunk")

    def accept(self, header):
        """Line that a chunk header is accepted for, or None. A refused chunk leaves every line,
        the line being filled and the next slice expected as they were."""
        picture = self.picture
        if picture is None or not picture.known or not picture.clean or self.waiting_clean \
                or header.pic != picture.pic:
            return None
        if not self.fits(header, picture.slices):
            return None
        filling, newest = self.filling, self.newest
        if filling is not None and header.lc == filling.lc and header.slice == self.next_slice:
            return filling
        if newest is not None and newest is not filling and header.lc == newest.lc and header.slice == 0:
            self.filling = newest
            self.next_slice = 0
            return newest
        return None

    def fits(self, header, slices):
        return header.slice < slices and header.length <= f.chunk_limit(slices)

    def parameter_accepted(self, picture, header):
        return (picture is not None and picture.known and not picture.param_done
                and header.lc == picture.first_lc)

    def finish(self, time):
        packet, self.packet = self.packet, None
        header = packet.header
        payload = bytes(packet.data[:header.length])
        picture = self.picture
        if header.kind == f.TYPE_PARAM:
            if not self.parameter_accepted(picture, header):
                return
            picture.param_done = True
            params, ok = f.parse_parameters(payload)
            clean = f.parameters_clean(params, ok)
            self.number_picture(time, header.pic, clean or (self.pic_fixed() and header.pic == picture.pic))
            picture.pic = header.pic
            for descriptor in picture.lines:
                descriptor.set(time, "pic", header.pic)
            if clean:
                picture.params = params
                picture.clean = True
                picture.slices = params.slices
                self.slice_count(time, params.slices)
                self.last_total = params.total
                self.tables.write_ring(time, header.pic, payload)
                if self.waiting_clean:
                    self.log.append((time, "clean picture %d" % header.pic))
                self.waiting_clean = False
            elif ok:
                self.log.append((time, "parameter set of picture %d %s"
                                 % (header.pic, ", ".join(f.parameter_faults(params, ok)))))
            else:
                self.log.append((time, "parameter packet of picture %d fails PCRC" % header.pic))
            return

        line = packet.line
        if line is None:
            return
        line.chunks[header.slice] = (payload, packet.header_cycle, time)
        line.slices = packet.slices
        self.next_slice += 1
        self.chunks_queued += 1
        if self.next_slice == packet.slices:
            line.set(time, "complete", 1)


# ----------------------------------------------------------------------------
# Link and merge
# ----------------------------------------------------------------------------

class Receiver:
    """Receive side of the link from pin cycles to timing events and queue tables."""

    def __init__(self, cycles, origin, skews, events, knobs, log=None, playback=None):
        self.cycles = cycles
        self.origin = origin
        self.skews = skews
        self.events = events
        self.knobs = knobs
        self.log = [] if log is None else log
        self.tables = QueueTables()
        self.extractor = Extractor(self.tables, self.log)
        self.segments = []
        self.playback = playback

    # pin times
    def superblock_cycle(self, index):
        if self.playback is not None and self.playback.owns(index):
            return self.playback.superblock_cycle(index)
        return index * f.SB_RX_CYCLES - self.origin + max(self.skews) / 4.0

    def column_cycle(self, block, column):
        index, block_index = divmod(block, f.BLOCKS)
        return self.superblock_cycle(index) + 2 * (f.HEADER_COLUMNS + block_index * f.BLOCK_COLUMNS + column)

    def release_cycle(self, block):
        return self.column_cycle(block + 2, f.BLOCK_COLUMNS)

    def run_lanes(self):
        total = 4 * len(self.cycles)
        windows = receive_windows(total, self.events, self.knobs)
        lanes = {}
        for lane in range(f.LANES):
            nibbles = transmit.cycles_to_nibbles(self.cycles, lane)
            segments = lane_receive(nibbles, lane, windows, self.knobs.hunt_delay_cycles)
            self.segments.extend(segments)
            records = {}
            for segment in segments:
                self.log.append((segment.lock / 4.0, "lane %d locked" % lane))
                self.log.append((segment.unlock / 4.0, "lane %d unlocked (%s)" % (lane, segment.cause)))
                for number, record in enumerate(segment.superblocks):
                    index = int(round((record.position / 4.0 - self.superblock_cycle(0)) / f.SB_RX_CYCLES))
                    if record.dropped:
                        self.log.append((record.position / 4.0, "lane %d super-block %d dropped before "
                                         "the first valid header" % (lane, index)))
                        continue
                    if record.header_error:
                        self.log.append((record.position / 4.0, "lane %d super-block %d header error"
                                         % (lane, index)))
                    if record.adopted:
                        self.log.append((record.position / 4.0, "lane %d adopts super-block count %d"
                                         % (lane, record.count)))
                    records[index] = (record, segment, number == 0)
            lanes[lane] = records
        self.lanes = lanes

        work = []
        keys = []
        for lane, records in lanes.items():
            for index, (record, _, _) in records.items():
                for block_index in range(f.BLOCKS):
                    first = f.HEADER_COLUMNS + block_index * f.BLOCK_COLUMNS
                    if record.full_columns >= first + f.BLOCK_COLUMNS:
                        work.append(record.columns[first:first + f.BLOCK_COLUMNS])
                        keys.append((lane, index * f.BLOCKS + block_index))
        self.decoded = dict(zip(keys, decode_blocks(work)))
        if self.playback is not None:
            self.playback.feed(self)

    def lane_block(self, lane, block):
        return self.decoded.get((lane, block))

    def down_causes(self):
        causes = []
        for segment in self.segments:
            causes.append((segment.unlock / 4.0, "lane %d unlocked" % segment.lane))
        for start, end, cause in self.events.force_downs:
            causes.append((start + self.knobs.down_shift_cycles, cause))
        if self.playback is not None:
            causes = self.playback.link_causes(causes)
        return sorted(causes)

    def forced(self, time):
        for start, end, _ in self.events.force_downs:
            shift = self.knobs.down_shift_cycles
            if start + shift <= time <= end + shift + self.knobs.up_margin_cycles:
                return True
        return False

    def holdoff_end(self, down_time):
        """End of the queue write hold-off after the link left the up state at down_time. A dec
        reset that starts before the hold-off ends restarts it from the end of the reset."""
        end = down_time + HOLDOFF_CYCLES + self.knobs.holdoff_shift_cycles
        shift = self.knobs.down_shift_cycles
        for start, stop, cause in sorted(self.events.force_downs):
            if cause == "dec reset" and down_time <= start + shift < end:
                end = max(end, stop + shift + HOLDOFF_CYCLES + self.knobs.holdoff_shift_cycles)
        return end

    def can_come_up(self, index, down_time, holdoff_end=-1e18):
        header = self.superblock_cycle(index)
        if header <= max(down_time, holdoff_end) + self.knobs.up_margin_cycles or self.forced(header):
            return False
        for lane in range(f.LANES):
            entry = self.lanes[lane].get(index)
            if entry is None:
                return False
            _, _, locking = entry
            if locking and not self.knobs.use_locking_superblock:
                return False
        return True

    def run(self):
        self.run_lanes()
        extractor = self.extractor
        causes = self.down_causes()
        superblocks = max(max([key for key in records if key < PLAYED_BASE], default=-1) + 1
                          for records in self.lanes.values())
        order = range(superblocks * f.BLOCKS)
        if self.playback is not None:
            order = self.playback.block_order(self, superblocks)
        down_time = holdoff = -1e18
        waiting_from = None
        last_time = -1e18
        consecutive = [0] * f.LANES
        for block in order:
            index = block // f.BLOCKS
            if not extractor.link_up:
                if block % f.BLOCKS:
                    continue
                if not self.can_come_up(index, down_time, holdoff):
                    continue
                if waiting_from is None:
                    waiting_from = index
                if index < waiting_from + self.knobs.up_extra_superblocks:
                    continue
                waiting_from = None
                last_time = self.superblock_cycle(index)
                extractor.up(last_time)
                consecutive = [0] * f.LANES
            release = self.release_cycle(block)
            pending = [cause for cause in causes if last_time < cause[0] <= release]
            lanes = [self.lane_block(lane, number) for lane in range(f.LANES)
                     for number in (block, block + 1, block + 2)]
            if pending or any(item is None for item in lanes):
                when = pending[0][0] if pending else release
                cause = pending[0][1] if pending else "missing data"
                extractor.down(when, cause)
                down_time = when
                holdoff = self.holdoff_end(when)
                self.log.append((when, "queue writes held off until %d" % holdoff))
                continue
            current = [self.lane_block(lane, block) for lane in range(f.LANES)]
            extractor.block(release, block, current, self.column_cycle)
            last_time = release
            # a run can reach the limit inside a block and end there
            tripped = False
            for lane_index, lane in enumerate(current):
                for failed in lane.uncorrectable:
                    consecutive[lane_index] = consecutive[lane_index] + 1 if failed else 0
                    tripped = tripped or consecutive[lane_index] >= CONSECUTIVE_LIMIT
            if tripped:
                extractor.down(release, "16 consecutive uncorrectable codewords")
                down_time = release
                holdoff = self.holdoff_end(release)
                self.log.append((release, "queue writes held off until %d" % holdoff))
        return extractor
