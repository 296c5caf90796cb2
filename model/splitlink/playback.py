# ============================================================================
# playback.py    Playback pattern, memory image and played stream
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from . import fields as f
from . import rs
from . import source as src
from . import transmit
from .receive import PLAYED_BASE, LaneSuperblock, decode_blocks, deframe

PLAYBACK_CONTROL = 0x2800
PLAYBACK_ADDRESS = 0x2804
PLAYBACK_DATA = 0x2808
PLAYBACK_STATUS = 0x280C

MEMORY_BLOCKS = 16
BLOCK_ENTRIES = 256
LANE_ENTRIES = MEMORY_BLOCKS * BLOCK_ENTRIES
LEAD_BLOCKS = 48
MIN_SPACE = 40
CONTROL_RESET = 0x00280000

# nominal switch after the write is issued: bridge crossing, then the flush
SPI_BIT_CYCLES = 14
SWITCH_LATENCY = 40
START_LATENCY = 64


class PatternError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Pattern and memory image
# ----------------------------------------------------------------------------

@dataclass
class Pattern:
    source: src.Source
    last: int
    fill: int
    memory: np.ndarray        # (lanes, 16 blocks, 256 entries) of 32-bit columns
    errors: list = field(default_factory=list)

    def blocks(self):
        return list(range(self.last + 1)) + [self.fill]


def words_of_codewords(codewords):
    """(blocks, 4, 255) codeword symbols -> (blocks, 255) 32-bit columns."""
    words = np.zeros(codewords.shape[0::2], dtype=np.uint32)
    for codeword in range(f.CODEWORDS):
        words |= codewords[:, codeword, :].astype(np.uint32) << np.uint32(8 * codeword)
    return words


def columns_of_words(words):
    """(255,) 32-bit columns -> (255, 4) symbols, codeword k in column k."""
    words = np.asarray(words, dtype=np.uint32)
    return np.stack([(words >> np.uint32(8 * k)) & np.uint32(0xFF) for k in range(f.CODEWORDS)],
                    axis=1).astype(np.uint8)


def fill_beats():
    beats = np.full((1, f.DATA_COLUMNS, f.BEAT_BYTES), f.GAP_BYTE, dtype=np.uint8)
    beats[0, 0, :] = 0
    return beats


def used_blocks(source):
    last = max(line.block for line in source.lines)
    for packet in source.packets:
        last = max(last, packet.positions[-1][0])
    return last + 1


def build_pattern(pictures, rng, fill=15, first_lc=0, first_pic=0):
    """Pictures laid out from column 0 of block 0, with the fill block at FILL."""
    source = src.build_source(pictures, rng, f.HEADER_COLUMNS, 0, first_lc, first_pic)
    count = used_blocks(source)
    if not 0 <= fill < MEMORY_BLOCKS:
        raise PatternError("fill block %d outside the memory" % fill)
    if count > fill:
        raise PatternError("pattern needs blocks 0 to %d, which reach the fill block %d"
                           % (count - 1, fill))
    memory = np.zeros((f.LANES, MEMORY_BLOCKS, BLOCK_ENTRIES), dtype=np.uint32)
    for lane in range(f.LANES):
        words = words_of_codewords(transmit.lane_codewords(source.beats[:count], lane))
        memory[lane, :count, :rs.N] = words
        memory[lane, fill, :rs.N] = words_of_codewords(transmit.lane_codewords(fill_beats(), lane))[0]
    return Pattern(source, count - 1, fill, memory)


def plant_errors(pattern, lane, block, codeword, errors, rng):
    """Symbol errors in one codeword of the memory image; more than eight are redrawn until
    the decoder flags the codeword."""
    words = pattern.memory[lane, block, :rs.N]
    clean = columns_of_words(words)[:, codeword]
    for _ in range(100):
        columns = rng.choice(rs.N, errors, replace=False)
        values = rng.integers(1, 256, errors)
        received = clean.copy()
        received[columns] ^= values.astype(np.uint8)
        verdict = rs.decode(received)[1]
        if (verdict is None) == (errors > rs.T):
            break
    else:
        raise PatternError("no pattern of %d errors found" % errors)
    for column, value in zip(columns, values):
        words[int(column)] ^= np.uint32(int(value) << (8 * codeword))
    pattern.errors.append((lane, block, codeword, errors))


def load_runs(pattern):
    """(address, words) of every contiguous stretch of the memory that the pattern uses."""
    runs = []
    for lane in range(f.LANES):
        blocks = sorted(pattern.blocks())
        start = blocks[0]
        for index, block in enumerate(blocks):
            if index + 1 < len(blocks) and blocks[index + 1] == block + 1:
                continue
            words = pattern.memory[lane, start:block + 1, :].reshape(-1)
            runs.append((lane * LANE_ENTRIES + start * BLOCK_ENTRIES, [int(word) for word in words]))
            if index + 1 < len(blocks):
                start = blocks[index + 1]
    return runs


# ----------------------------------------------------------------------------
# Control word and sequence
# ----------------------------------------------------------------------------

@dataclass
class Control:
    enable: int = 0
    loop: int = 0
    last: int = 0
    fill: int = 0
    space: int = MIN_SPACE

    def word(self):
        return ((self.enable & 1) | (self.loop & 1) << 1 | (self.last & 0xF) << 4
                | (self.fill & 0xF) << 8 | (self.space & 0xFF) << 16)

    @classmethod
    def unpack(cls, value):
        return cls(value & 1, (value >> 1) & 1, (value >> 4) & 0xF, (value >> 8) & 0xF,
                   (value >> 16) & 0xFF)


def slot_column(slot, column=0):
    """Played column position of column J of sequence slot S, header columns included."""
    superblock, index = divmod(slot, f.BLOCKS)
    return superblock * f.SB_COLUMNS + f.HEADER_COLUMNS + index * f.BLOCK_COLUMNS + column


@dataclass
class Sequence:
    slots: list               # memory block of every played block
    pass_starts: list         # slot of block 0 of each pass
    pass_ends: list           # slot of block LAST of each pass


def sequence(writes, start, stop):
    """Blocks played from a switch at START (time of header 0) until STOP.

    WRITES are (time, Control) in time order, the first one the switch. LAST is read at
    the start of a pass, FILL at the start of a spacing, LOOP at the end of a spacing
    and on every idle block."""
    def control_at(time):
        current = writes[0][1]
        for when, control in writes:
            if when <= time:
                current = control
        return current

    control = writes[0][1]
    part, count, fill, last, block = "lead", LEAD_BLOCKS, control.fill, control.last, control.fill
    result = Sequence([], [], [])
    slot = 0
    while start + 2 * slot_column(slot) < stop:
        result.slots.append(block)
        control = control_at(start + 2 * slot_column(slot, f.BLOCK_COLUMNS - 1))
        if part in ("lead", "space"):
            if count > 1:
                count -= 1
            elif part == "lead" or control.loop:
                part, block, last = "pass", 0, control.last
                result.pass_starts.append(slot + 1)
            else:
                part = "idle"
        elif part == "pass":
            if block != last:
                block += 1
            else:
                result.pass_ends.append(slot)
                part, count, fill = "space", max(control.space, MIN_SPACE), control.fill
                block = fill
        elif control.loop:
            part, block, last = "pass", 0, control.last
            result.pass_starts.append(slot + 1)
        else:
            block = fill
        slot += 1
    return result


# ----------------------------------------------------------------------------
# Switch intervals
# ----------------------------------------------------------------------------

@dataclass
class Interval:
    """One stretch of playback from a switch on to a switch off or a dec reset."""
    on: float                 # time of the switch, link down
    off: float                # time of the switch back
    writes: list              # (time, Control) while on, the switch first
    number: int = 0

    def start(self, knobs):
        shift = knobs.down_shift_cycles
        return int(round(self.on + shift + START_LATENCY + getattr(knobs, "playback_start_cycles", 0)))


def intervals_from_writes(writes, resets=()):
    """Intervals from (time, control word) writes of PLAYBACK_CONTROL and dec reset starts."""
    events = [(time, "write", value) for time, value in writes]
    events += [(time, "reset", CONTROL_RESET) for time in resets]
    events.sort(key=lambda item: (item[0], item[1] == "write"))
    result = []
    current = None
    for time, kind, value in events:
        control = Control.unpack(value)
        if current is not None:
            if kind == "reset" or not control.enable:
                current.off = time
                result.append(current)
                current = None
            else:
                current.writes.append((time, control))
        elif kind == "write" and control.enable:
            current = Interval(time, math.inf, [(time, control)], len(result))
    if current is not None:
        result.append(current)
    return result


# ----------------------------------------------------------------------------
# Column source at the deframer inputs
# ----------------------------------------------------------------------------

@dataclass
class PlayedRun:
    interval: Interval
    start: int
    off: float
    base: int
    sequence: Sequence
    superblocks: int


class Playback:
    """Played stream of one receive run, handed to the receiver as a column source."""

    def __init__(self, pattern, intervals, knobs, end):
        self.pattern = pattern
        self.knobs = knobs
        self.runs = []
        for interval in intervals:
            start = interval.start(knobs)
            off = interval.off + knobs.down_shift_cycles
            # two super-blocks beyond the switch back, for the blocks released after it
            stop = min(off, end) + 3 * f.SB_RX_CYCLES
            writes = [(time + knobs.down_shift_cycles, control) for time, control in interval.writes]
            played = sequence(writes, start, stop)
            superblocks = (len(played.slots) + f.BLOCKS - 1) // f.BLOCKS
            base = PLAYED_BASE * (interval.number + 1)
            self.runs.append(PlayedRun(interval, start, off, base, played, superblocks))

    # times
    def owns(self, index):
        return index >= PLAYED_BASE

    def run_of(self, index):
        return self.runs[index // PLAYED_BASE - 1]

    def superblock_cycle(self, index):
        run = self.run_of(index)
        return run.start + (index - run.base) * f.SB_RX_CYCLES

    def slot_time(self, run, slot, column=0):
        return run.start + 2 * slot_column(slot, column)

    def on_at(self, time):
        for run in self.runs:
            if run.interval.on + self.knobs.down_shift_cycles <= time < run.off:
                return run
        return None

    # records
    def block_columns(self, lane, block):
        return columns_of_words(self.pattern.memory[lane, block, :rs.N])

    def feed(self, receiver):
        """Add the played super-blocks to the receiver's lane records and decoded blocks."""
        for run in self.runs:
            slots = run.sequence.slots + [self.pattern.fill] * (4 * run.superblocks - len(run.sequence.slots))
            work, keys = [], []
            for lane in range(f.LANES):
                records = []
                for number in range(run.superblocks):
                    index = run.base + number
                    header = np.frombuffer(f.superblock_header(lane, number & 0xFF), dtype=np.uint8)
                    columns = [header.reshape(f.HEADER_COLUMNS, 4)]
                    for block_index in range(f.BLOCKS):
                        block_columns = self.block_columns(lane, slots[4 * number + block_index])
                        columns.append(block_columns)
                        work.append(block_columns)
                        keys.append((lane, index * f.BLOCKS + block_index))
                    records.append(LaneSuperblock(lane, int(4 * self.superblock_cycle(index)), header,
                                                  np.concatenate(columns), f.SB_COLUMNS, False))

                # the deframer goes on from the count it held at the switch
                held = self.held_count(receiver, lane, run)
                seed = [] if held is None else \
                    [LaneSuperblock(lane, 0, np.frombuffer(f.superblock_header(lane, held), dtype=np.uint8),
                                    None, 0, False)]
                deframe(seed + records, lane)
                taken = [record for record in records if not record.dropped]
                for number, record in enumerate(records):
                    if not record.dropped:
                        receiver.lanes[lane][run.base + number] = (record, None, record is taken[0])
                receiver.log.append((run.start, "lane %d takes the played stream" % lane))
                self.switch_back(receiver, lane, run)
            receiver.decoded.update(zip(keys, decode_blocks(work)))

    def held_count(self, receiver, lane, run):
        """Count held by the deframer at the switch, None while it holds none."""
        on = run.interval.on + self.knobs.down_shift_cycles
        last = None
        for index, (record, segment, _) in receiver.lanes[lane].items():
            if self.owns(index) or segment is None:
                continue
            if record.position / 4.0 < on <= segment.unlock / 4.0:
                if last is None or index > last[0]:
                    last = (index, record)
        if last is None:
            return None
        return last[1].count

    def switch_back(self, receiver, lane, run):
        """The first link header after the switch back meets the played count."""
        played = [number for number in range(run.superblocks)
                  if self.superblock_cycle(run.base + number) < run.off]
        if not played or math.isinf(run.off):
            return
        last = receiver.lanes[lane].get(run.base + played[-1])
        if last is None:
            return
        expected = (last[0].count + 1) & 0xFF
        later = [index for index in receiver.lanes[lane] if not self.owns(index)
                 and receiver.superblock_cycle(index) > run.off]
        if not later:
            return
        record = receiver.lanes[lane][min(later)][0]
        if record.count != expected:
            record.header_error = True
            record.count = expected

    # link state
    def link_causes(self, causes):
        """Lane causes do not count while playback is on; every switch takes the link down."""
        kept = [cause for cause in causes
                if not (cause[1].startswith("lane") and self.on_at(cause[0]) is not None)]
        for run in self.runs:
            kept.append((run.interval.on + self.knobs.down_shift_cycles, "playback on"))
            if not math.isinf(run.off):
                kept.append((run.off, "playback off"))
        return sorted(kept)

    def block_order(self, receiver, superblocks):
        """Super-blocks in the order the deframers take them."""
        order = []
        for index in range(superblocks):
            time = receiver.superblock_cycle(index)
            if self.on_at(time) is None:
                order.append((time, index))
        for run in self.runs:
            for number in range(run.superblocks):
                time = self.superblock_cycle(run.base + number)
                if time < run.off:
                    order.append((time, run.base + number))
        order.sort()
        return [f.BLOCKS * index + block for _, index in order for block in range(f.BLOCKS)]

    # played lines
    def played_interval(self, time):
        """Interval whose played stream carries a column at TIME, or None."""
        for run in self.runs:
            if run.start <= time < run.off:
                return run.interval.number
        return None
