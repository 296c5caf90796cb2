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


@dataclass
class Verdict:
    time: float
    lane: int
    block: int
    flags: list               # uncorrectable flag of codewords 0 to 3
    corrected: list           # symbols corrected in codewords 0 to 3

    def bins(self):
        return [9 if failed else count for failed, count in zip(self.flags, self.corrected)]


def verdicts(receiver, dec_resets=()):
    """Every block that a decoder finished, with the time of its column 254 leaving."""
    out = []
    played = receiver.playback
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
        out.append(Verdict(time, lane, block, [bool(flag) for flag in decoded.uncorrectable],
                           [int(count) for count in decoded.corrected]))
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
    edges = [item for item in items if item.lane == lane and (near(item, first) or near(item, last))]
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
        edge = near(item, clear) or near(item, read)
        if clear < item.time < read or edge:
            for value in item.bins():
                if edge:
                    slack[value] += 1
                if clear < item.time < read:
                    counts[value] += 1
    return counts, slack
