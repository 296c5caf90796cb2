# ============================================================================
# meters.py    Decoder verdicts, rate meters and histograms
# ============================================================================

import math
from dataclasses import dataclass

from . import fields as f
from .receive import PLAYED_BASE

METER_WINDOW = 0x2830
METER_NUMBER = 0x2840
METER_STRIDE = 0x10
HISTOGRAM_CLEAR = 0x28A0
HISTOGRAM = 0x2900
HISTOGRAM_STRIDE = 0x40
HISTOGRAM_BINS = 10
WINDOW_RESET = 1 << 26
MIN_WINDOW = 256

# A verdict reaches the counters at an unknown but fixed distance from the pin time of
# column 254 of the block two blocks later, and a host access takes effect within its
# SPI frame, so counts near a window edge, a clear or a read are not certain.
EDGE_CYCLES = 1000
RX_PER_DEC = f.RX_MHZ / f.DEC_MHZ

# A link-down flushes the decoders and the rest of every deframer's super-block, and a held
# cause may flush them again when it ends. A block is lost when its super-block header came
# before the flush and its column 254 leaves after it. The flush lands within FLUSH_MARGIN of
# the model's time of the cause, so a block that close to it on either side is doubtful.
FLUSH_MARGIN = 600

DECODER_COUNTERS = {"codewords": 0x2004, "corrected": 0x2008, "uncorrectable": 0x200C}
COUNTER_STRIDE = 0x40


@dataclass
class Verdict:
    time: float
    lane: int
    block: int
    flags: list               # uncorrectable flag of codewords 0 to 3
    corrected: list           # symbols corrected in codewords 0 to 3
    doubtful: bool = False    # a flush near it may have discarded the block

    def bins(self):
        return [9 if failed else count for failed, count in zip(self.flags, self.corrected)]


def flushes(receiver):
    """(time, kind) of every flush of the decoders: "down" at each link-down, "switch" at a
    switch of playback, whose stream starts only after the flush, and "maybe" where a link-down
    has no cause of its own or a held cause ends."""
    out = []
    for time, message in receiver.log:
        if not message.startswith("link down: "):
            continue
        cause = message[len("link down: "):]
        if cause.startswith("playback"):
            out.append((time, "switch"))
        else:
            out.append((time, "maybe" if cause == "missing data" else "down"))
    events = receiver.events
    ends = [end for _, end, cause in events.force_downs if cause != "dec reset"]
    ends += [start + length for start, length in events.stops + events.rx_resets]
    return out + [(end, "maybe") for end in ends]


def flush_fate(header, time, flush_list):
    """"lost", "doubtful" or None for a block whose super-block header reached the pins at
    HEADER and whose verdict lies at TIME."""
    fate = None
    for when, kind in flush_list:
        if kind == "switch":
            if header >= when or time < when - FLUSH_MARGIN:
                continue
            if time > when + FLUSH_MARGIN:
                return "lost"
            fate = "doubtful"
            continue
        if header > when + FLUSH_MARGIN or time < when - FLUSH_MARGIN:
            continue
        if kind == "down" and header < when - FLUSH_MARGIN and time > when + FLUSH_MARGIN:
            return "lost"
        fate = "doubtful"
    return fate


def verdicts(receiver, dec_resets=()):
    """Every block that a decoder finished, with the time of its column 254 leaving. Blocks
    that a flush discarded are left out, and those it may have discarded are marked."""
    out = []
    played = receiver.playback
    flush_list = flushes(receiver)
    for (lane, block), decoded in receiver.decoded.items():
        index = block // f.BLOCKS
        if index not in receiver.lanes[lane]:
            continue
        start = receiver.superblock_cycle(index)
        if index >= PLAYED_BASE:
            if start >= played.run_of(index).off:
                continue
        elif played is not None and played.on_at(start) is not None:
            continue
        time = receiver.column_cycle(block + 2, f.BLOCK_COLUMNS - 1)
        if any(first <= time <= last + 3 * f.SB_RX_CYCLES for first, last in dec_resets):
            continue
        fate = flush_fate(start, time, flush_list)
        if fate == "lost":
            continue
        out.append(Verdict(time, lane, block, [bool(flag) for flag in decoded.uncorrectable],
                           [int(count) for count in decoded.corrected], fate == "doubtful"))
    out.sort(key=lambda item: (item.time, item.lane))
    return out


def near(verdict, time):
    return abs(verdict.time - time) <= EDGE_CYCLES


# ----------------------------------------------------------------------------
# Rate meters
# ----------------------------------------------------------------------------

@dataclass
class MeterSet:
    window: int
    codewords: int
    corrected: int
    uncorrectable: int
    slack: int
    doubtful: bool


def window_rx(length):
    return max(int(length), MIN_WINDOW) * RX_PER_DEC


def meter_set(items, lane, start, length, read):
    """Counts of the window published last before READ, for windows of LENGTH dec cycles from
    START (rx cycles)."""
    span = window_rx(length)
    number = int(math.floor((read - start) / span))
    doubtful = abs(read - (start + number * span)) <= EDGE_CYCLES or \
        abs(read - (start + (number + 1) * span)) <= EDGE_CYCLES
    if number <= 0:
        return MeterSet(0, 0, 0, 0, 0, doubtful)
    first, last = start + (number - 1) * span, start + number * span
    inside = [item for item in items if item.lane == lane and first <= item.time < last]
    edges = [item for item in items if item.lane == lane and (near(item, first) or near(item, last)
                                                               or item.doubtful and first <= item.time < last)]
    doubtful = doubtful or any(any(item.flags) or any(item.corrected) for item in edges)
    return MeterSet(number, 4 * len(inside), sum(c for item in inside for c, bad in zip(item.corrected, item.flags)
                                                 if not bad),
                    sum(sum(item.flags) for item in inside), 4 * len(edges), doubtful)


# ----------------------------------------------------------------------------
# Histograms
# ----------------------------------------------------------------------------

def histogram(items, lane, clear, read):
    """Bins of one lane counted from CLEAR to READ, and the slack of each bin."""
    counts = [0] * HISTOGRAM_BINS
    slack = [0] * HISTOGRAM_BINS
    for item in items:
        if item.lane != lane:
            continue
        edge = near(item, clear) or near(item, read) or item.doubtful and clear < item.time < read
        if clear < item.time < read or edge:
            for value in item.bins():
                if edge:
                    slack[value] += 1
                if clear < item.time < read:
                    counts[value] += 1
    return counts, slack


# ----------------------------------------------------------------------------
# Decoder counters
# ----------------------------------------------------------------------------

def counter_address(register, lane):
    return DECODER_COUNTERS[register] + COUNTER_STRIDE * lane


def counter(items, lane, register, clear, read):
    """(count, slack, doubtful) of the decoder counter REGISTER of one lane from CLEAR to READ.
    Only the codeword count takes a slack, so a corrected or flagged codeword in doubt makes
    the read doubtful."""
    inside = [item for item in items if item.lane == lane and clear < item.time < read]
    edges = [item for item in items if item.lane == lane and (near(item, clear) or near(item, read)
                                                               or item.doubtful and clear < item.time < read)]
    doubtful = any(any(item.flags) or any(item.corrected) for item in edges)
    if register == "codewords":
        return 4 * len(inside), 4 * len(edges), False
    if register == "corrected":
        count = sum(c for item in inside for c, bad in zip(item.corrected, item.flags) if not bad)
    else:
        count = sum(sum(item.flags) for item in inside)
    return count, 0, doubtful
