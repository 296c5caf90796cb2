#!/usr/bin/env python3
# ============================================================================
# check_top.py    Output links of one top-level run against the model
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

LINE_SYNC = 0x1ACFFC1D
TYPE_CHUNK = 0xC3
TYPE_PARAM = 0x5A
TRAIL_CYCLES = 18200
TRAIL_TOLERANCE = 16
PLAYED_TOLERANCE = 3
SKEW_LIMIT = 64
LATENCY_LIMIT_PS = 250.0e6
MODEL_TAIL_CYCLES = 1000
LINE_CUT_MARGIN = 50
MAX_LINE_WORDS = 2048
DETAILS = 4
LONGEST_INTERVAL = 7600 + 32 + 8
EXEMPT_KINDS = ("irregular", "reset")
RX_FIFO_DEPTH = 512
DESKEW_DEPTH = 512
PENDING_LINES = 32
OUTPUT_CHUNKS = 4
LINE_BYTES = 3840
SLICE_COUNTS = (4, 8)
LC_MODULUS = 16384


# ============================================================================
# CRCs
# ============================================================================

def crc8(data):
    value = 0
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = ((value << 1) ^ 0x07) & 0xFF if value & 0x80 else (value << 1) & 0xFF
    return value


def crc16(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) & 0xFFFF if value & 0x8000 else (value << 1) & 0xFFFF
    return value


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
    return value ^ 0xFFFFFFFF


def word_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


# ============================================================================
# Results
# ============================================================================

def results_shown(count):
    global DETAILS
    DETAILS = count


class Results:
    def __init__(self, case):
        self.case = case
        self.passed = 0
        self.failed = 0
        self.kinds = {}

    def check(self, condition, kind, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        shown = self.kinds.get(kind, 0)
        if shown < DETAILS:
            print("FAIL %s %s: %s" % (self.case, kind, message))
        self.kinds[kind] = shown + 1
        return False

    def summary(self):
        for kind, count in sorted(self.kinds.items()):
            if count > DETAILS:
                print("FAIL %s %s: %d failures, first %d shown" % (self.case, kind, count, DETAILS))
        print("%s: %d passed, %d failed" % (self.case, self.passed, self.failed))


# ============================================================================
# Expected lines
# ============================================================================

class ExpectedLine:
    def __init__(self, fields):
        self.index = int(fields[1])
        self.sent = fields[2] == "sent"
        self.check = fields[3]
        self.start = int(fields[4])
        self.lc = int(fields[5])
        self.length = int(fields[6])
        self.chunk_count = int(fields[7])
        self.further = fields[8:]
        self.chunks = []
        self.words = []
        self.played = None


def read_expected(path):
    lines = []
    runs = {}
    played = []
    header = {}
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "line":
                lines.append(ExpectedLine(fields))
            elif fields[0] == "chunk":
                lines[-1].chunks.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "run":
                runs[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "played":
                played.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "end":
                break
            elif fields[0] in ("link", "lines"):
                header[fields[0]] = int(fields[1])
            elif lines:
                lines[-1].words.append(int(fields[0], 16))
            else:
                raise ValueError("%s: unexpected line %r" % (path, text))
    for line in lines:
        if len(line.words) != line.length or len(line.chunks) != line.chunk_count:
            raise ValueError("%s: line %d has %d words and %d chunks, header says %d and %d"
                             % (path, line.index, len(line.words), len(line.chunks),
                                line.length, line.chunk_count))
    if header.get("lines") != len(lines):
        raise ValueError("%s: %d lines, header says %s" % (path, len(lines), header.get("lines")))
    for first, count in played:
        if count < 1 or first < 0 or first + count > len(lines):
            raise ValueError("%s: played record %d %d outside the lines" % (path, first, count))
        for line in lines[first:first + count]:
            if line.played is not None:
                raise ValueError("%s: line %d is in two played records" % (path, line.index))
            line.played = first
    return header.get("link"), lines, runs


# ============================================================================
# Captured link
# ============================================================================

class Capture:
    """Bit samples of one link: edge index to the bits of that clock period."""

    def __init__(self, path):
        self.samples = {}
        self.anchors = []
        self.gaps = []
        self.end = None
        self.link = None
        with open(path) as handle:
            for text in handle:
                fields = text.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "link":
                    self.link = int(fields[1])
                elif fields[0] == "mark":
                    self.anchors.append((int(fields[1]), float(fields[2])))
                elif fields[0] == "gap":
                    self.gaps.append(int(fields[1]))
                    self.anchors.append((int(fields[1]), float(fields[2])))
                elif fields[0] == "end":
                    self.end = float(fields[1])
                else:
                    edge = int(fields[0])
                    self.samples[edge] = int(fields[2], 16)
                    self.anchors.append((edge, float(fields[1])))
        self.anchors.sort()
        self.period = self.measure_period()

    def measure_period(self):
        slopes = []
        gaps = set(self.gaps)
        for (first, first_time), (second, second_time) in zip(self.anchors, self.anchors[1:]):
            if second - first >= 256 and not any(first < gap <= second for gap in gaps):
                slopes.append((second_time - first_time) / (second - first))
        slopes.sort()
        return slopes[len(slopes) // 2] if slopes else None

    def time(self, edge):
        """Time of the rising edge that starts clock period edge."""
        low, high = 0, len(self.anchors) - 1
        if high < 0:
            return None
        while low < high:
            middle = (low + high + 1) // 2
            if self.anchors[middle][0] <= edge:
                low = middle
            else:
                high = middle - 1
        anchor, anchor_time = self.anchors[low]
        return anchor_time + (edge - anchor) * self.period

    def word(self, edge):
        """Word made of clock periods edge and edge + 1."""
        first = self.samples.get(edge, 0)
        second = self.samples.get(edge + 1, 0)
        value = 0
        for pair in range(8):
            nibble = ((first >> (8 + pair)) & 1) << 3 | ((first >> pair) & 1) << 2 \
                | ((second >> (8 + pair)) & 1) << 1 | ((second >> pair) & 1)
            value |= nibble << (4 * pair)
        return value


class ReceivedLine:
    def __init__(self, link, edge, time):
        self.link = link
        self.edge = edge
        self.start = time
        self.words = []
        self.packets = []
        self.errors = []
        self.line_word = None

    @property
    def blank(self):
        return self.line_word is not None and bool(self.line_word >> 12 & 1)

    @property
    def ps(self):
        return self.line_word is not None and bool(self.line_word >> 13 & 1)


def frame_lines(capture, link):
    """Cut the captured stream into lines at each LINE_SYNC between lines."""
    lines = []
    strays = []
    edges = sorted(capture.samples)
    consumed = -1
    for edge in edges:
        if edge <= consumed:
            continue
        if capture.word(edge - 1) == LINE_SYNC and edge - 1 > consumed:
            start = edge - 1
        elif capture.word(edge) == LINE_SYNC:
            start = edge
        else:
            strays.append((capture.time(edge), capture.samples[edge]))
            consumed = edge
            continue
        line = ReceivedLine(link, start, capture.time(start))
        consumed = parse_line(capture, line, start)
        lines.append(line)
    return lines, strays


def parse_line(capture, line, start):
    """Read the words of one line from its LINE_SYNC; return the last edge used."""
    edge = start

    def take():
        nonlocal edge
        value = capture.word(edge)
        line.words.append(value)
        edge += 2
        return value

    take()
    line.line_word = take()
    if line.blank:
        return edge - 1
    while len(line.words) < MAX_LINE_WORDS:
        value = capture.word(edge)
        if value == 0:
            break
        if value == LINE_SYNC:
            line.errors.append("LINE_SYNC inside the line at word %d" % len(line.words))
            break
        kind = value >> 24
        if kind not in (TYPE_CHUNK, TYPE_PARAM):
            line.errors.append("word %d: %08x is no packet header" % (len(line.words), value))
            take()
            break
        first = len(line.words)
        header = [take() for _ in range(4)]
        length = header[2] >> 16
        if not 1 <= length <= 960:
            line.errors.append("word %d: packet length %d" % (first, length))
            break
        payload = [take() for _ in range(4 * ((length + 15) // 16))]
        end_time = capture.time(edge - 2)
        line.packets.append((first, header, payload, end_time + 2 * capture.period))
    return edge - 1


# ============================================================================
# Line checks
# ============================================================================

def format_errors(line, link):
    errors = list(line.errors)
    if not line.words or line.words[0] != LINE_SYNC:
        errors.append("no LINE_SYNC")
        return errors
    word = line.line_word
    body = [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    if crc8(body) != word >> 24:
        errors.append("line word %08x fails its CRC-8" % word)
    if word & 0x8000:
        errors.append("line word %08x has bit 15 set" % word)
    if (word >> 14) & 1 != link:
        errors.append("line word %08x has HALF %d" % (word, (word >> 14) & 1))

    # LN 0 comes only with PS, so an idle word read as the line word fails
    if bool(word >> 13 & 1) != (word & 0xFFF == 0):
        errors.append("line word %08x has LN %d %s PS" % (word, word & 0xFFF, "with" if word >> 13 & 1 else "without"))
    if line.blank and len(line.words) != 2:
        errors.append("blank line with %d words" % len(line.words))
    last_slice = -1
    for number, (first, header, payload, _) in enumerate(line.packets):
        data = word_bytes(header)
        if crc16(data[:14]) != int.from_bytes(data[14:16], "big"):
            errors.append("packet at word %d fails its HCRC" % first)
        if data[0] == TYPE_PARAM:
            if number != 0 or not line.ps:
                errors.append("parameter packet at word %d outside a picture's first line" % first)
            body = word_bytes(payload)[:128]
            if crc32(body[:124]) != int.from_bytes(body[124:128], "big"):
                errors.append("parameter packet at word %d fails its PCRC" % first)
            elif body[7] != link:
                errors.append("parameter packet at word %d has HALF %d" % (first, body[7]))
        else:
            if data[6] <= last_slice or data[6] >= OUTPUT_CHUNKS:
                errors.append("chunk at word %d has slice %d" % (first, data[6]))
            last_slice = data[6]
    if line.ps and not line.blank and (not line.packets or word_bytes(line.packets[0][1])[0] != TYPE_PARAM):
        errors.append("first line of a sent picture without a parameter packet")
    return errors


def trimmed(words):
    """Words up to the last non-idle one, as the expected lines are written."""
    end = len(words)
    while end > 2 and words[end - 1] == 0:
        end -= 1
    return words[:end]


def first_difference(expected, received):
    for index in range(max(len(expected), len(received))):
        want = expected[index] if index < len(expected) else None
        got = received[index] if index < len(received) else None
        if want != got:
            return index, want, got
    return None


def show(value):
    return "none" if value is None else "%08x" % value


def cut_short(line):
    """A freewheeled line that an event ends, which may leave the pins whole or not at all."""
    return line.check == "exact" and line.lc < 0 and not line.sent and line.further[:1] == ["irregular"]


class Checker:
    def __init__(self, case, results, origin, fclk_period, cycles):
        self.case = case
        self.results = results
        self.origin = origin
        self.rx_period = 2.0 * fclk_period
        self.cycles = cycles
        self.cut = ({}, {})

    def source_time(self, cycle):
        return self.origin + cycle * self.rx_period

    def check_format(self, line, link, where):
        errors = format_errors(line, link)
        self.results.check(not errors, "format", "link %d %s at %.3f us: %s"
                           % (link, where, line.start / 1e6, "; ".join(errors)))

    def check_exact(self, expected, line, link, capture):
        where = "expected line %d" % expected.index
        self.check_format(line, link, where)
        difference = first_difference(expected.words, trimmed(line.words))
        if difference is not None:
            index, want, got = difference
            self.results.check(False, "exact", "link %d %s (received at %.3f us), word %d: expected %s got %s"
                               % (link, where, line.start / 1e6, index, show(want), show(got)))
            return False
        self.results.check(True, "exact", "")
        if expected.played is not None:
            return True
        tx_period = 2.0 * capture.period
        if expected.start >= 0:
            delay = (line.start - self.source_time(expected.start)) / tx_period
            self.results.check(abs(delay - TRAIL_CYCLES) <= TRAIL_TOLERANCE, "timing",
                               "link %d %s starts %.1f tx cycles after its source line, expected %d +/- %d"
                               % (link, where, delay, TRAIL_CYCLES, TRAIL_TOLERANCE))
        chunks = [packet for packet in line.packets if word_bytes(packet[1])[0] == TYPE_CHUNK]
        for slice_index, cycle in expected.chunks:
            match = [packet for packet in chunks
                     if word_bytes(packet[1])[6] == slice_index - link * len(expected.chunks)]
            if not self.results.check(len(match) == 1, "latency", "link %d %s: chunk of slice %d not found"
                                      % (link, where, slice_index)):
                continue
            latency = match[0][3] - self.source_time(cycle)
            self.results.check(0.0 < latency < LATENCY_LIMIT_PS, "latency",
                               "link %d %s slice %d: pin-to-pin latency %.2f us, limit 250 us"
                               % (link, where, slice_index, latency / 1e6))
        return True

    def check_tolerant(self, line, link, where):
        self.check_format(line, link, where)
        self.results.check(line.blank, "tolerant", "link %d %s at %.3f us is sent, expected a blank line"
                           % (link, where, line.start / 1e6))

    def compare(self, link, expected, runs, received, capture):
        cut = self.source_time(self.cycles - MODEL_TAIL_CYCLES) + LINE_CUT_MARGIN * 2.0 * capture.period
        received = [line for line in received if line.start < cut]
        for line in received:
            line.expected = None
            line.span = None
            line.cut_after = False
        position = 0
        index = 0
        exact_seen = 0
        matched = []
        while index < len(expected):
            if index in runs:
                count, slack = runs[index]
                following = index + count
                if following >= len(expected):
                    taken = len(received) - position
                    if slack >= 0:
                        self.results.check(abs(taken - count) <= slack, "tolerant",
                                           "link %d final run at expected line %d: %d lines, expected %d +/- %d"
                                           % (link, index, taken, count, slack))
                else:
                    taken = self.run_length(expected[following], count, slack, received, position, capture)
                    self.results.check(slack < 0 or abs(taken - count) <= slack, "tolerant",
                                       "link %d run at expected line %d: %d lines, expected %d +/- %d"
                                       % (link, index, taken, count, slack))
                # The exact line before a run follows the run's rules, also
                # when no received line falls in the run.
                if position > 0 and received[position - 1].span is None:
                    received[position - 1].span = (index, count)
                for offset in range(taken):
                    self.check_tolerant(received[position + offset], link,
                                        "run at expected line %d, line %d of it" % (index, offset))
                    received[position + offset].expected = expected[run_line(index, count, offset, taken,
                                                                             len(expected))]
                    received[position + offset].span = (index, count)
                position += taken
                index = following
                continue

            line = expected[index]
            if line.check != "exact":
                raise ValueError("expected line %d is tolerant outside every run" % index)
            if position >= len(received):
                self.results.check(False, "exact", "link %d expected line %d: no line received" % (link, index))
                index += 1
                continue
            # A cut-short line that did not leave the pins is passed over
            # when the received line is the one after it.
            if cut_short(line):
                words = trimmed(received[position].words)
                following = index + 1
                if words != line.words and (following in runs or following == len(expected)
                                            or words == expected[following].words):
                    if position > 0:
                        received[position - 1].cut_after = True
                    self.cut[link][index] = "not sent"
                    index += 1
                    continue
                self.cut[link][index] = "whole" if words == line.words else "broken"
            exact_seen += 1
            received[position].expected = line
            if self.check_exact(line, received[position], link, capture) and line.played is not None:
                matched.append((line, received[position]))
            position += 1
            index += 1
        self.results.check(exact_seen > 0 or not any(line.check == "exact" for line in expected), "exact",
                           "link %d: no exact line compared" % link)
        self.check_played(link, matched, capture)
        return received

    def check_played(self, link, matched, capture):
        """Spacing of consecutive exact played lines, since their START has no pin reference."""
        tx_period = 2.0 * capture.period
        previous = None
        for line, received in matched:
            if line.start < 0:
                continue
            if previous is not None and previous[0].played == line.played:
                spacing = (received.start - previous[1].start) / tx_period
                wanted = line.start - previous[0].start
                self.results.check(abs(spacing - wanted) <= PLAYED_TOLERANCE, "played",
                                   "link %d expected lines %d to %d: %.1f tx cycles apart, expected %d +/- %d"
                                   % (link, previous[0].index, line.index, spacing, wanted, PLAYED_TOLERANCE))
            previous = (line, received)

    def run_length(self, anchor, count, slack, received, position, capture):
        """Received lines taken by a tolerant run, found by the exact line after it."""
        remaining = len(received) - position
        lengths = sorted(range(remaining), key=lambda n: (slack >= 0 and abs(n - count) > slack, abs(n - count)))
        for length in lengths:
            if trimmed(received[position + length].words) == anchor.words:
                return length
        if anchor.start >= 0 and anchor.played is None and remaining:
            due = self.source_time(anchor.start) + TRAIL_CYCLES * 2.0 * capture.period
            return min(range(remaining), key=lambda n: abs(received[position + n].start - due))
        return min(count, remaining)


def run_line(first, count, offset, taken, total):
    """Expected line of a received line in a tolerant run of another length: the last lines
    correspond, and extra lines take the rule of the freewheeled line before the last."""
    last = first + count - 1
    if offset == taken - 1:
        index = last
    elif offset < count - 1:
        index = first + offset
    else:
        index = max(last - 1, first)
    return min(max(index, 0), total - 1)


def check_cut_short(results, case, cut):
    """Both links send a cut-short line or neither does."""
    for index in sorted(set(cut[0]) & set(cut[1])):
        results.check(cut[0][index] == cut[1][index], "cut short",
                      "expected line %d, cut short by an event, is %s on link 0 and %s on link 1"
                      % (index, cut[0][index], cut[1][index]))
    for link in (0, 1):
        states = list(cut[link].values())
        print("%s cut-short lines: link %d %d whole, %d not sent, %d broken"
              % (case, link, states.count("whole"), states.count("not sent"), states.count("broken")))


def check_skew(results, lines, periods):
    starts = [[line.start for line in lines[link] if line.ps and not line.errors] for link in (0, 1)]
    tx_period = 2.0 * periods[0]
    for link in (0, 1):
        other = starts[1 - link]
        for time in starts[link]:
            nearest = min((abs(time - partner) for partner in other), default=None)
            results.check(nearest is not None and nearest / tx_period <= SKEW_LIMIT, "skew",
                          "picture start on link %d at %.3f us: nearest on link %d %s tx cycles away, limit %d"
                          % (link, time / 1e6, 1 - link,
                             "none" if nearest is None else "%.1f" % (nearest / tx_period), SKEW_LIMIT))


def list_lines(received, link, checker, capture):
    for number, line in enumerate(received):
        word = line.line_word or 0
        cycle = (line.start - checker.origin) / checker.rx_period
        print("link %d line %4d  %9.3f us  rx cycle %9.1f  ln %4d pic %3d %s%s  words %4d  packets %d%s"
              % (link, number, line.start / 1e6, cycle - TRAIL_CYCLES, word & 0xFFF, (word >> 16) & 0xFF,
                 "blank" if line.blank else "sent ", " ps" if line.ps else "   ", len(trimmed(line.words)),
                 len(line.packets), "  " + "; ".join(line.errors) if line.errors else ""))


# ============================================================================
# Line length
# ============================================================================
# Every interval between consecutive line starts at the pins, in tx cycles,
# must lie in the range that the expected line gives for the interval to the
# next line, unless that line is exempt. Every interval must also stay within
# the longest line period plus the freewheel window and the line-start
# jitter, except across a tx reset, during which no line starts.

def tx_resets(path, checker):
    resets = []
    if not os.path.exists(path):
        return resets
    for fields in read_records(path):
        if fields[0] == "reset" and fields[2] == "tx":
            start = checker.source_time(float(fields[1]))
            resets.append((start, start + int(fields[3]) * checker.rx_period))
    return resets


def interval_rule(line):
    """NEXT, LOW and HIGH of an expected line, or None when the file gives none."""
    if len(line.further) < 3:
        return None
    return line.further[0], int(line.further[1]), int(line.further[2])


def span_rules(expected, span, known):
    """Rules of a tolerant run's lines and the line before it, each rule once. A run of freewheeled
    lines can be thousands of lines long, so each run's rules are gathered only once."""
    if span not in known:
        first, count = span
        rules = (interval_rule(candidate) for candidate in expected[max(first - 1, 0):first + count])
        known[span] = list(dict.fromkeys(rules))
    return known[span]


def check_line_lengths(results, link, received, expected, capture, resets):
    """An interval next to a tolerant run may follow the rule of any line of the run, because the
    run's timing is uncertain, and one interval per run may break them all where the run holds an
    irregular line (the return of events after freewheeling) or a line cut by a tx reset. Lines
    taken as the last expected line lie beyond the end of the model's run and are not checked."""
    tx_period = 2.0 * capture.period
    intervals = []
    exempt = 0
    spans_used = set()
    known = {}
    for line, following in zip(received, received[1:]):
        # Sample times are whole picoseconds and the tx period is not, so a
        # whole number of cycles can come out a ten-thousandth short.
        length = round((following.start - line.start) / tx_period, 2)
        where = "link %d line at %.3f us" % (link, line.start / 1e6)
        if any(line.start <= end and start <= following.start for start, end in resets):
            exempt += 1
            continue
        intervals.append(length)
        results.check(length <= LONGEST_INTERVAL, "line length", "%s lasts %.1f tx cycles, longest allowed %d"
                      % (where, length, LONGEST_INTERVAL))
        if line.expected is None:
            continue
        if line.cut_after:
            exempt += 1
            continue
        span = line.span or following.span
        rules = [interval_rule(line.expected)]
        if span is not None:
            rules += span_rules(expected, span, known)
        if not results.check(None not in rules, "line length", "%s: expected line %d gives no allowed interval"
                             % (where, line.expected.index)):
            continue
        ranges = [(lowest, highest, kind) for kind, lowest, highest in rules if lowest >= 0]
        if (span is None and not ranges) or rules[0][0] == "last":
            exempt += 1
            continue
        if any(lowest <= length <= highest for lowest, highest, _ in ranges):
            results.check(True, "line length", "")
            continue
        if span is not None and span not in spans_used and any(kind in EXEMPT_KINDS for kind, _, _ in rules):
            spans_used.add(span)
            exempt += 1
            continue
        allowed = ", ".join("%s %d to %d" % (kind, lowest, highest) for lowest, highest, kind in sorted(set(ranges)))
        results.check(False, "line length", "%s (expected line %d) lasts %.1f tx cycles, allowed %s"
                      % (where, line.expected.index, length, allowed or "none"))
    return intervals, exempt


# ============================================================================
# Rates
# ============================================================================
# The chunk payload of each sent picture at the pins, over the pin time from
# its first line start to the start of the line after its last line.

def chunk_bytes(line):
    return sum(int.from_bytes(word_bytes(header)[8:10], "big") for _, header, _, _ in line.packets
               if word_bytes(header)[0] == TYPE_CHUNK)


def payload_rate(received):
    """Bytes and seconds of sent pictures, and of their lines with chunks."""
    totals = [0, 0.0, 0, 0.0, 0]
    picture_start = None
    picture_bytes = 0
    for line, following in zip(received, received[1:]):
        if line.ps:
            picture_start = None if line.blank else line.start
            picture_bytes = 0
        if picture_start is None:
            continue
        size = chunk_bytes(line)
        picture_bytes += size
        if size:
            totals[2] += size
            totals[3] += (following.start - line.start) / 1e12
            totals[4] += 1
        if following.ps:
            totals[0] += picture_bytes
            totals[1] += (following.start - picture_start) / 1e12
            picture_start = None
    return totals


def report_rates(case, received):
    totals = [payload_rate(lines) for lines in received]
    pictures = sum(1 for line in received[0] if line.ps and not line.blank)
    picture_rate = sum(8.0 * total[0] / total[1] for total in totals if total[1] > 0)
    line_rate = sum(8.0 * total[2] / total[3] for total in totals if total[3] > 0)
    print("%s rates: chunk payload %.3f Gb/s over the sent pictures, %.3f Gb/s over their %d lines with "
          "chunks (%d sent pictures at the pins)"
          % (case, picture_rate / 1e9, line_rate / 1e9, totals[0][4], pictures))


# ============================================================================
# Slice counts
# ============================================================================
# Every sent line below HEIGHT carries chunks 0 to SLICES / 2 - 1 of its
# output picture, in that order and none above 3,840 / SLICES bytes, and a
# line from HEIGHT on carries none, as the picture's regenerated parameter
# packet gives SLICES / 2, HEIGHT and the width of the half.

def line_packets(words):
    """(header bytes, payload bytes) of each packet after the line word."""
    packets = []
    index = 2
    while index + 4 <= len(words):
        header = word_bytes(words[index:index + 4])
        beats = (int.from_bytes(header[8:10], "big") + 15) // 16
        packets.append((header, word_bytes(words[index + 4:index + 4 + 4 * beats])))
        index += 4 + 4 * beats
    return packets


def picture_chunks(lines):
    """Sent output pictures of each chunk count, and the lines that break their picture's count.
    LINES holds (where, words) of every line of one link in order."""
    pictures = {}
    problems = []
    chunks = height = None
    for where, words in lines:
        if len(words) < 2:
            continue
        word = words[1]
        first, blank, number = word >> 13 & 1, word >> 12 & 1, word & 0xFFF
        if first:
            chunks = None
        if blank:
            continue
        packets = line_packets(words)
        if first and packets and packets[0][0][0] == TYPE_PARAM:
            body = packets.pop(0)[1]
            chunks, height = body[6], int.from_bytes(body[2:4], "big")
            width, half_width = int.from_bytes(body[0:2], "big"), int.from_bytes(body[8:10], "big")
            pictures[chunks] = pictures.get(chunks, 0) + 1
            if chunks not in (count // 2 for count in SLICE_COUNTS) or width != half_width * chunks:
                problems.append("%s: parameter packet with SLICES %d, WIDTH %d and SWIDTH %d"
                                % (where, chunks, width, half_width))
        if chunks is None:
            continue
        found = [(header[6], int.from_bytes(header[8:10], "big")) for header, _ in packets if header[0] == TYPE_CHUNK]
        wanted = list(range(chunks)) if number < height else []
        if [slice_index for slice_index, _ in found] != wanted:
            problems.append("%s (LN %d): chunks of SLICE %s, its picture gives SLICES %d and HEIGHT %d"
                            % (where, number, [slice_index for slice_index, _ in found], chunks, height))
        elif any(length > LINE_BYTES // (2 * chunks) for _, length in found):
            problems.append("%s (LN %d): chunk of %d bytes in a picture of SLICES %d"
                            % (where, number, max(length for _, length in found), chunks))
    return pictures, problems


def check_slices(results, case, expected, received):
    counts = []
    for link in (0, 1):
        model_lines = [("link %d expected line %d" % (link, line.index), line.words)
                       for line in expected[link] if line.check == "exact" and line.sent]
        _, problems = picture_chunks(model_lines)
        for problem in problems:
            results.check(False, "slices", "model: " + problem)
        pins = [("link %d line at %.3f us" % (link, line.start / 1e6), trimmed(line.words))
                for line in received[link] if not line.errors]
        pictures, problems = picture_chunks(pins)
        for problem in problems:
            results.check(False, "slices", problem)
        results.check(True, "slices", "")
        counts.append(pictures)
    print("%s slices: sent pictures of 2 and 4 chunks per line, link 0 %d and %d, link 1 %d and %d"
          % (case, counts[0].get(2, 0), counts[0].get(4, 0), counts[1].get(2, 0), counts[1].get(4, 0)))
    return counts


# ============================================================================
# Scenario
# ============================================================================
# What the scenario file asks of a picture fixes some lines whatever the
# model computes: a picture without a clean parameter set is blanked whole,
# a line with a chunk refused for its length stays incomplete and is
# blanked, and a chunk with a SLICE beyond the picture's count leaves its
# line as it was. Both outputs take every decision together, and a case
# with four- and eight-slice pictures must send both kinds.

def scenario_pictures(spec):
    """Picture specifications of a scenario in order, each with its first line count."""
    defaults = spec.get("defaults", {})
    count = int(spec.get("first_lc", 0))
    pictures = []
    for group in spec.get("pictures", []):
        merged = dict(defaults)
        merged.update(group)
        for number in range(int(merged.get("repeat", 1))):
            if number == 0 and merged.get("first_lc") is not None:
                count = int(merged["first_lc"])
            picture = dict(merged)
            picture["first_lc"] = count
            pictures.append(picture)
            count = (count + int(merged.get("total", 8))) % LC_MODULUS
    return pictures


def parameter_clean(picture, lost):
    slices = int(picture.get("slices", 4))
    field = int(picture.get("slices_field", slices))
    largest = int(picture.get("chunk_field", min(int(picture.get("chunk", [48, 200])[1]), 960)))
    half_width = int(picture.get("swidth_field", int(picture.get("width", 256)) // slices))
    return (not lost and not picture.get("omit_parameter") and not picture.get("corrupt_pcrc")
            and field in SLICE_COUNTS and largest <= LINE_BYTES // field and half_width * field <= LINE_BYTES)


def decided_lines(lines):
    """Line count to the decisions (sent or not) of the event-driven exact lines that carry it."""
    decisions = {}
    for line in lines:
        if line.check == "exact" and line.lc >= 0:
            decisions.setdefault(line.lc, []).append(line.sent)
    return decisions


def check_scenario(results, case, path, expected, received, sent_pictures):
    if path is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", case + ".json")
    if not os.path.exists(path):
        print("%s scenario: no scenario file, not checked" % case)
        return
    with open(path) as handle:
        spec = json.load(handle)
    pictures = scenario_pictures(spec)
    model = [decided_lines(expected[link]) for link in (0, 1)]
    pins = [{}, {}]
    for link in (0, 1):
        for line in received[link]:
            if line.expected is not None and line.expected.check == "exact" and line.expected.lc >= 0:
                pins[link].setdefault(line.expected.lc, []).append(not line.blank)

    # both outputs decide together
    for source, decisions in (("model", model), ("pins", pins)):
        for lc in sorted(set(decisions[0]) & set(decisions[1])):
            results.check(decisions[0][lc] == decisions[1][lc], "scenario",
                          "%s: LC %d sent %s on link 0, %s on link 1" % (source, lc, decisions[0][lc], decisions[1][lc]))

    def expect(lc, sent, reason):
        found = False
        for source, decisions in (("model", model), ("pins", pins)):
            for link in (0, 1):
                for decision in decisions[link].get(lc, []):
                    found = True
                    results.check(decision == sent, "scenario", "%s: LC %d on link %d is %s, but %s"
                                  % (source, lc, link, "sent" if decision else "blank", reason))
        return found

    lost = set()
    for item in spec.get("channel", []):
        at = item.get("at", {})
        if item["type"] == "packet_hcrc" and at.get("part") == "parameter":
            lost.add(int(at["picture"]))

    checked = 0
    for index, picture in enumerate(pictures):
        first, slices = picture["first_lc"], int(picture.get("slices", 4))
        height = int(picture.get("height", 6))
        if not parameter_clean(picture, index in lost):
            found = [expect((first + line) % LC_MODULUS, False, "picture %d has no clean parameter set" % index)
                     for line in range(int(picture.get("total", 8)))]
            results.check(any(found), "scenario", "no line of picture %d, which has no clean parameter set, "
                          "was decided" % index)
            checked += 1
            continue
        for item in picture.get("chunk_overrides", []):
            if int(item["length"]) > LINE_BYTES // slices:
                line = int(item["line"])
                reason = "slice %d of line %d of picture %d has LEN %d" % (int(item["slice"]), line, index,
                                                                          int(item["length"]))
                found = expect((first + line) % LC_MODULUS, False, reason + ", which is refused")
                for other in (line - 1, line + 1):
                    if 0 <= other < height:
                        found &= expect((first + other) % LC_MODULUS, True, "it is next to the line where " + reason)
                results.check(found, "scenario", "the lines around line %d of picture %d were not decided"
                              % (line, index))
                checked += 1
        for item in picture.get("extra_chunks", []):
            if int(item["slice"]) >= slices:
                line = int(item["line"])
                found = expect((first + line) % LC_MODULUS, True, "the extra chunk with SLICE %d in line %d of "
                               "picture %d is refused and changes nothing" % (int(item["slice"]), line, index))
                results.check(found, "scenario", "line %d of picture %d was not decided" % (line, index))
                checked += 1

    kinds = set(int(picture.get("slices", 4)) for picture in pictures)
    if "playback" in spec:
        kinds.add(int(spec["playback"].get("pattern", {}).get("slices", 4)))
    if len(kinds) > 1:
        for link in (0, 1):
            for count in sorted(kinds):
                results.check(sent_pictures[link].get(count // 2, 0) > 0, "scenario",
                              "link %d sent no picture of %d slices, though the scenario has some" % (link, count))
        checked += 1
    print("%s scenario: %d pictures, %d picture or line expectations, slice counts %s"
          % (case, len(pictures), checked, "/".join(str(count) for count in sorted(kinds))))


# ============================================================================
# Levels and crossing
# ============================================================================
# The testbench reads the peak levels over SPI at the end of the run, and
# the crossing monitor of the RTL runs writes crossing.txt.

LEVELS = [("fifo%d" % lane, 0x2010 + 0x40 * lane, 16, 0x3FF, RX_FIFO_DEPTH - 1) for lane in range(4)] + [
    ("deskew", 0x211C, 0, 0x3FF, DESKEW_DEPTH - 1),
    ("queue_lines", 0x3028, 0, 0x3F, PENDING_LINES)]


def check_levels(results, case, levels, reads):
    """Peaks over the run: each read restarts a peak, so earlier reads of the host script count too."""
    peaks = {}
    for name, address, shift, mask, limit in LEVELS:
        found = levels.get(name)
        if not results.check(found is not None and found[1] == STATUS_DONE, "levels",
                             "level %s %s" % (name, "not read" if found is None
                                              else "read with status %02x" % found[1])):
            continue
        peak = max((data >> shift) & mask for data in reads.get(address, []) + [found[0]])
        peaks[name] = peak
        results.check(peak <= limit, "levels", "%s peak %d, at most %d allowed" % (name, peak, limit))

    def shown(name):
        return str(peaks[name]) if name in peaks else "none"

    print("%s levels: rx to dec FIFO peak %s, deskew peak %s, queue lines %s"
          % (case, " ".join(shown("fifo%d" % lane) for lane in range(4)), shown("deskew"), shown("queue_lines")))


def check_crossing(results, case, received, monitor_off):
    path = os.path.join(received, "crossing.txt")
    if not os.path.exists(path):
        if monitor_off:
            print("%s crossing: monitor not in this build" % case)
        else:
            results.check(False, "crossing", "no crossing.txt from the crossing monitor")
        return
    summary = None
    spacing = None
    for fields in read_records(path):
        if fields[0] == "spacing_ps":
            spacing = float(fields[1])
        elif fields[0] == "violation":
            what = " ".join(fields[2:-1])
            results.check(False, "crossing", "%.3f us: %s %.3f us, limit %.1f us"
                          % (float(fields[1]) / 1e6, what, float(fields[-1]) / 1e6, (spacing or 0.0) / 1e6))
        elif fields[0] == "summary":
            summary = dict(zip(fields[1::2], fields[2::2]))
    if not results.check(summary is not None, "crossing", "crossing.txt has no summary, the run did not finish"):
        return
    results.check(int(summary["reads"]) > 0, "crossing", "crossing monitor saw no used read")

    def gap(key):
        value = float(summary[key])
        return "none" if value < 0 else "%.1f us" % (value / 1e6)

    print("%s crossing: %s writes, %s used reads, %s violations, closest read %s after a write, "
          "closest write %s after a read" % (case, summary["writes"], summary["reads"], summary["violations"],
                                           gap("after_write_ps"), gap("before_write_ps")))


def check_slots(results, case, received, monitor_off):
    """Every queue row written lies in the slot of its chunk's line or the ring entry of its
    parameter packet, as slot_monitor.sv found during the run."""
    path = os.path.join(received, "slots.txt")
    if not os.path.exists(path):
        if monitor_off:
            print("%s slots: monitor not in this build" % case)
        else:
            results.check(False, "slots", "no slots.txt from the slot monitor")
        return
    summary = None
    for fields in read_records(path):
        if fields[0] == "violation":
            results.check(False, "slots", "%.3f us: %s" % (float(fields[1]) / 1e6, " ".join(fields[2:])))
        elif fields[0] == "summary":
            summary = dict(zip(fields[1::2], fields[2::2]))
    if not results.check(summary is not None, "slots", "slots.txt has no summary, the run did not finish"):
        return
    results.check(int(summary["chunk_rows"]) > 0 and int(summary["ring_rows"]) > 0, "slots",
                  "slot monitor saw %s chunk rows and %s ring rows written"
                  % (summary["chunk_rows"], summary["ring_rows"]))
    print("%s slots: %s chunk rows, %s ring rows, %s ring tags and %s descriptors written, %s violations"
          % (case, summary["chunk_rows"], summary["ring_rows"], summary["tags"], summary["descriptors"],
             summary["violations"]))


# ============================================================================
# Diagnostics
# ============================================================================
# diag.txt holds what the model expects of the reads that the host script
# logs (read_log to reads.txt, read_repeat to NAME.txt in the run folder).

METER_BASE = 0x2840
METER_STRIDE = 0x10
HISTOGRAM_BASE = 0x2900
HISTOGRAM_STRIDE = 0x40
HISTOGRAM_BINS = 10
COUNTER_BASE = {"codewords": 0x2004, "corrected": 0x2008, "uncorrectable": 0x200C}
COUNTER_STRIDE = 0x40
STATUS_DONE = 0x80


def read_records(path):
    records = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields and not fields[0].startswith("#"):
                records.append(fields)
    return records


def host_reads(path):
    """Names and addresses of the logged reads and the read repeat frames and bulk reads of host.txt."""
    logged = []
    repeats = []
    if not os.path.exists(path):
        return logged, repeats
    for fields in read_records(path):
        if fields[0] == "read_log":
            address, name = (fields[3], fields[4]) if fields[1] == "after" else (fields[2], fields[3])
            logged.append((name, int(address, 0)))
        elif fields[0] == "read_repeat":
            repeats.append((fields[4], int(fields[3])))
        elif fields[0] == "read_bulk":
            repeats.append((fields[5], int(fields[4])))
    return logged, repeats


def read_words(path):
    return [int(fields[0], 16) for fields in read_records(path)]


class Diagnostics:
    def __init__(self, results, expected, received):
        self.results = results
        self.received = received
        self.reads = {}
        path = os.path.join(received, "reads.txt")
        self.present = os.path.exists(path)
        if self.present:
            for fields in read_records(path):
                self.reads.setdefault((fields[0], int(fields[1], 16)), []).append(
                    (int(fields[2], 16), int(fields[3], 16)))
        self.logged, self.repeats = host_reads(os.path.join(expected, "host.txt"))
        self.diag_path = os.path.join(expected, "diag.txt")

    def value(self, kind, name, address):
        """Data of the one completed read NAME at ADDRESS, or None after a failed check."""
        found = self.reads.get((name, address), [])
        if not self.results.check(len(found) == 1, kind, "read %s of %04x logged %d times, expected once"
                                  % (name, address, len(found))):
            return None
        data, status = found[0]
        if not self.results.check(status == STATUS_DONE, kind, "read %s of %04x ended with status %02x"
                                  % (name, address, status)):
            return None
        return data

    def repeat_words(self, name):
        path = os.path.join(self.received, name + ".txt")
        count = dict(self.repeats).get(name)
        if not self.results.check(os.path.exists(path), "capture", "read repeat frame %s not written" % name):
            return None
        words = read_words(path)
        if not self.results.check(count is None or len(words) == count, "capture",
                                  "read repeat frame %s holds %d words, host.txt asked for %s"
                                  % (name, len(words), count)):
            return None
        return words

    def check(self):
        if not os.path.exists(self.diag_path):
            self.results.check(not self.logged and not self.repeats, "diag",
                               "host.txt logs reads but the vectors hold no diag.txt")
            return
        if not self.results.check(self.present, "diag", "no reads.txt in the run folder"):
            return
        for name, address in self.logged:
            self.results.check((name, address) in self.reads, "diag",
                               "logged read %s of %04x missing from reads.txt" % (name, address))
        records = read_records(self.diag_path)
        checked = 0
        for fields in records:
            if fields[0] == "meter":
                self.check_meter(fields)
            elif fields[0] == "histogram":
                self.check_histogram(fields)
            elif fields[0] == "counter":
                self.check_counter(fields)
            elif fields[0] == "capture":
                self.check_capture(fields, [record for record in records if record[0] == "capture_expect"])
            elif fields[0] == "capture_expect":
                continue
            else:
                self.results.check(False, "diag", "diag.txt: unknown record %s" % fields[0])
                continue
            checked += 1
        self.results.check(checked > 0, "diag", "diag.txt holds no check")

    def check_meter(self, fields):
        lane, name = int(fields[1]), fields[2]
        codewords, corrected, uncorrectable, slack = (int(field) for field in fields[3:7])
        window = int(fields[7]) if len(fields) > 7 else None
        base = METER_BASE + METER_STRIDE * lane
        values = [self.value("meter", name, base + 4 * offset) for offset in range(4)]
        if None in values:
            return
        number, got_codewords, got_corrected, got_uncorrectable = values
        where = "meter set %s of lane %d (window %d)" % (name, lane, number)
        if window is not None:
            self.results.check(number == window, "meter", "%s: expected window %d" % (where, window))
        self.results.check(abs(got_codewords - codewords) <= slack, "meter", "%s: %d codewords, expected %d +/- %d"
                           % (where, got_codewords, codewords, slack))
        self.results.check(got_corrected == corrected, "meter", "%s: %d corrected symbols, expected %d"
                           % (where, got_corrected, corrected))
        self.results.check(got_uncorrectable == uncorrectable, "meter", "%s: %d uncorrectable codewords, expected %d"
                           % (where, got_uncorrectable, uncorrectable))

    def check_histogram(self, fields):
        lane, bin_index, name = int(fields[1]), int(fields[2]), fields[3]
        count, slack = int(fields[4]), int(fields[5])
        if not self.results.check(0 <= bin_index < HISTOGRAM_BINS, "histogram", "diag.txt: bin %d" % bin_index):
            return
        value = self.value("histogram", name, HISTOGRAM_BASE + HISTOGRAM_STRIDE * lane + 4 * bin_index)
        if value is None:
            return
        self.results.check(abs(value - count) <= slack, "histogram", "histogram %s of lane %d bin %d: %d, expected %d +/- %d"
                           % (name, lane, bin_index, value, count, slack))

    def check_counter(self, fields):
        lane, register, name = int(fields[1]), fields[2], fields[3]
        count, slack = int(fields[4]), int(fields[5])
        if not self.results.check(register in COUNTER_BASE, "counter", "diag.txt: counter %s" % register):
            return
        value = self.value("counter", name, COUNTER_BASE[register] + COUNTER_STRIDE * lane)
        if value is None:
            return
        self.results.check(abs(value - count) <= slack, "counter", "%s %s of lane %d: %d, expected %d +/- %d"
                           % (register.upper(), name, lane, value, count, slack))

    def check_capture(self, fields, expectations):
        """The model recomputes the decoding and the blanking decision from the read-back."""
        name = fields[1]
        wanted = [record[2:] for record in expectations if record[1] == name]
        if not self.results.check(any(tokens[0] == "block" for tokens in wanted), "capture",
                                  "capture %s has no block expectation in diag.txt" % name):
            return
        try:
            from splitlink import capture as capture_model
        except ImportError as error:
            self.results.check(False, "capture", "model capture recompute not importable: %s" % error)
            return
        for lane in range(4):
            if self.repeat_words("%s%d" % (name, lane)) is None:
                return
        trigger = self.value("capture", name, capture_model.CAPTURE_TRIGGER)
        kept = [self.value("capture", name, capture_model.CAPTURE_KEPT + 4 * lane) for lane in range(4)]
        values = {register: self.value("capture", name, address)
                  for register, address in capture_model.RECORD_REGISTERS}
        values["trigger"] = trigger
        record = capture_model.CaptureRecord.from_values(values)
        result = capture_model.recompute(capture_model.read_folder(self.received, name),
                                         kept=None if None in kept else kept, record=record,
                                         anchor=capture_model.anchor_tag(wanted))
        for note in result.notes:
            print("%s capture %s: %s" % (self.results.case, name, note))
        problems = capture_model.compare(result, wanted)
        for problem in problems:
            self.results.check(False, "capture", "capture %s: %s" % (name, problem))
        if not problems:
            self.results.check(True, "capture", "")


# ============================================================================
# Command
# ============================================================================

def read_testbench(path, levels=None, reads=None):
    settings = {}
    summary = None
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in ("origin_ps", "fclk_period_ps", "ref_period_ps", "cycles"):
                settings[fields[0]] = float(fields[1])
            elif fields[0] == "testbench":
                summary = (int(fields[1]), int(fields[3]))
            elif fields[0] == "level" and levels is not None:
                levels[fields[1]] = (int(fields[3], 16), int(fields[4], 16))
            elif fields[0] == "spi" and len(fields) > 6 and fields[-5] == "read" and reads is not None:
                if fields[-2] == "status" and int(fields[-1], 16) == STATUS_DONE:
                    reads.setdefault(int(fields[-4], 16), []).append(int(fields[-3], 16))
            elif fields[0] in ("crossing", "levels") and fields[1:] == ["off"]:
                settings[fields[0] + "_off"] = 1
    return settings, summary


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("expected", help="folder with lines0.txt and lines1.txt")
    parser.add_argument("received", help="folder with testbench.txt, link0.txt and link1.txt")
    parser.add_argument("--list", action="store_true", help="list the received lines")
    parser.add_argument("--details", type=int, default=DETAILS, help="failures shown of each kind")
    parser.add_argument("--scenario", help="scenario file, tests/cases/CASE.json unless given")
    args = parser.parse_args(argv)
    results_shown(args.details)
    results = Results(args.case)

    testbench_path = os.path.join(args.received, "testbench.txt")
    if not os.path.exists(testbench_path):
        results.check(False, "testbench", "no testbench.txt")
        results.summary()
        return 1
    levels = {}
    reads = {}
    settings, summary = read_testbench(testbench_path, levels, reads)
    if summary is None:
        results.check(False, "testbench", "testbench.txt has no summary, the simulation did not finish")
    else:
        results.passed += summary[0]
        results.failed += summary[1]
        if summary[1]:
            print("FAIL %s testbench: %d pin-level checks failed (testbench.txt)" % (args.case, summary[1]))
    for key in ("origin_ps", "fclk_period_ps", "cycles"):
        if key not in settings:
            results.check(False, "testbench", "testbench.txt lacks %s" % key)
            results.summary()
            return 1

    checker = Checker(args.case, results, settings["origin_ps"], settings["fclk_period_ps"], int(settings["cycles"]))
    compared = []
    expected_lines = []
    periods = []
    resets = tx_resets(os.path.join(args.expected, "host.txt"), checker)
    intervals = []
    exempt = 0
    for link in (0, 1):
        capture = Capture(os.path.join(args.received, "link%d.txt" % link))
        expected_link, expected, runs = read_expected(os.path.join(args.expected, "lines%d.txt" % link))
        expected_lines.append(expected)
        if not results.check(capture.link == link and expected_link == link and capture.end is not None
                             and capture.period is not None, "capture",
                             "link %d capture incomplete or mislabelled" % link):
            compared.append([])
            periods.append(None)
            continue
        received, strays = frame_lines(capture, link)
        if args.list:
            list_lines(received, link, checker, capture)
        for time, sample in strays:
            results.check(False, "format", "link %d: bits %04x outside any line at %.3f us" % (link, sample, time / 1e6))
        compared.append(checker.compare(link, expected, runs, received, capture))
        periods.append(capture.period)
        measured, skipped = check_line_lengths(results, link, compared[-1], expected, capture, resets)
        intervals += measured
        exempt += skipped

    if all(period is not None for period in periods):
        check_skew(results, compared, periods)
        report_rates(args.case, compared)
        sent_pictures = check_slices(results, args.case, expected_lines, compared)
        check_scenario(results, args.case, args.scenario, expected_lines, compared, sent_pictures)
    if intervals:
        print("%s line length: %d intervals from %.1f to %.1f tx cycles, %d exempt"
              % (args.case, len(intervals), min(intervals), max(intervals), exempt))
    check_cut_short(results, args.case, checker.cut)
    if "levels_off" in settings:
        print("%s levels: not read in this run" % args.case)
    else:
        check_levels(results, args.case, levels, reads)
    check_crossing(results, args.case, args.received, "crossing_off" in settings)
    check_slots(results, args.case, args.received, "crossing_off" in settings)

    Diagnostics(results, args.expected, args.received).check()

    results.check(results.passed > 0, "checks", "no check ran")
    results.summary()
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
