# ============================================================================
# timing.py    Panel timing generator, line decision and output words
# ============================================================================

from dataclasses import dataclass, field

from . import fields as f

DEFAULT_PERIOD = 597
DEFAULT_LINES = 2250
FREEWHEEL_WAIT = 32
MAX_WAIT = 7600
PERIOD_RANGE = (580, 7600)
LINES_RANGE = (8, 4095)
ELAPSED_LIMIT = (1 << 20) - 1


@dataclass
class OutputLine:
    start: float
    event: object
    ln: int
    ps: int
    pic: int
    sent: bool
    descriptor: object = None
    state: dict = None
    ring: bytes = None
    reason: str = ""
    words: list = field(default_factory=list)
    how: str = ""
    period: int = 0


# ----------------------------------------------------------------------------
# Output line length rule
# ----------------------------------------------------------------------------

LENGTH_TOLERANCE = 8


def interval_rule(line, following):
    """(kind, lowest, highest) of the time from the start of line to the start of following, in
    tx cycles; lowest and highest are -1 where the interval is exempt."""
    if following is None:
        return "last", -1, -1
    if following.how == "restart":
        return "reset", -1, -1
    if line.event is None and following.event is not None:
        return "irregular", -1, -1
    period = line.period
    interval = following.start - line.start
    if line.event is None or (following.event is not None and abs(interval - period) <= LENGTH_TOLERANCE):
        return "period", period - LENGTH_TOLERANCE, period + LENGTH_TOLERANCE
    if following.event is None and abs(interval - period - FREEWHEEL_WAIT) < 0.5:
        late = period + FREEWHEEL_WAIT
        return "late", late - LENGTH_TOLERANCE, late + LENGTH_TOLERANCE
    return "mode", PERIOD_RANGE[0] - LENGTH_TOLERANCE, MAX_WAIT + LENGTH_TOLERANCE


def length_faults(lines):
    """Intervals between line starts that break their own rule."""
    faults = []
    for line, following in zip(lines, lines[1:]):
        kind, lowest, highest = interval_rule(line, following)
        interval = following.start - line.start
        if lowest >= 0 and not lowest <= interval <= highest:
            faults.append("output line at %d lasts %.1f tx cycles, outside %d to %d (%s)"
                          % (line.start, interval, lowest, highest, kind))
    return faults


def line_words(line, half):
    words = [f.LINE_SYNC, f.line_word(line.ln, 0 if line.sent else 1, line.ps, half, line.pic)]
    if not line.sent:
        return words
    if line.ps:
        header = f.PacketHeader(f.TYPE_PARAM, line.state["pic"], line.descriptor.lc, 0, 0, f.PARAM_BYTES)
        words += f.beats_to_words(header.pack() + f.regenerate_parameters(line.ring, half))
    for k, slice_index in enumerate(f.queue_slices(half, line.state["slices"])):
        if not line.state["lengths"][half][k]:
            continue
        payload = line.state["chunks"][slice_index][0]
        header = f.PacketHeader(f.TYPE_CHUNK, line.state["pic"], line.descriptor.lc, line.state["ln"],
                                k, len(payload))
        padded = payload.ljust(f.payload_beats(len(payload)) * f.BEAT_BYTES, b"\0")
        words += f.beats_to_words(header.pack() + padded)
    return words


class Generator:
    def __init__(self, events, tables, tx_resets, knobs, end_time, log,
                 default_period=None, default_lines=None):
        self.tables = tables
        self.knobs = knobs
        self.end_time = end_time
        self.log = log
        self.tx_resets = sorted(tx_resets)
        self.default_period = DEFAULT_PERIOD if default_period is None else default_period
        self.default_lines = DEFAULT_LINES if default_lines is None else default_lines
        self.default_writes = []
        self.queue = []
        for number, event in enumerate(events):
            due = (event.pin + f.TRAIL_CYCLES) * (1.0 + knobs.due_scale)
            due += knobs.due_jitter if number % 2 else -knobs.due_jitter
            self.queue.append((due, event))
        self.queue.sort(key=lambda item: item[0])

    def restart(self, time):
        self.period = self.default_period
        self.lines_per_picture = self.default_lines
        for when, name, value in self.default_writes:
            if when <= time:
                setattr(self, name, value)
        self.expected = time
        self.last_start = time - self.period
        self.ln = 0
        self.pic = 0xFF
        self.picture_open = False
        self.picture_sent = False
        self.phased = False
        self.last_event = None
        self.last_driven = False
        self.last_ps_lc = None
        self.whole_run = False
        self.starts_since_ps = 0
        self.queue = [item for item in self.queue
                      if (item[1].arrival + self.knobs.arrival_shift) * (1.0 + self.knobs.due_scale) >= time]

    def arrived(self, time):
        """Event at the head of the queue by time, or None while the queue is empty."""
        if not self.queue:
            return None
        event = self.queue[0][1]
        arrival = (event.arrival + self.knobs.arrival_shift) * (1.0 + self.knobs.due_scale)
        return event if arrival <= time else None

    def follows_last(self, event):
        return self.last_event is not None and event.lc == (self.last_event[1] + 1) % f.LC_MODULUS

    def run(self):
        lines = []
        resets = list(self.tx_resets)
        self.restart(0.0)
        restarted = True
        while True:
            while self.queue and self.queue[0][0] <= self.last_start:
                self.queue.pop(0)

            # due in the window, the following line waited for up to MAX_WAIT, or freewheel
            window_end = self.expected + FREEWHEEL_WAIT
            head = self.arrived(window_end)
            if self.queue and self.queue[0][0] <= window_end:
                start, event = self.queue.pop(0)
                how = "event"
            elif head is not None and self.last_driven and self.follows_last(head):
                limit = max(self.last_start + MAX_WAIT, window_end)
                if self.queue[0][0] <= limit:
                    start, event = self.queue.pop(0)
                    how = "waited"
                else:
                    start, event = limit, None
                    how = "wait limit"
            else:
                start, event = window_end, None
                how = "freewheel"
            if resets and start >= resets[0][0]:
                reset_start, reset_end = resets.pop(0)
                self.log.append((reset_start, "tx reset"))
                self.restart(reset_end)
                restarted = True
                continue
            if start > self.end_time:
                break
            line = self.start_line(start, event)
            line.how = "restart" if restarted else how
            line.period = self.period
            lines.append(line)
            restarted = False

            # freewheeled lines follow one period apart
            if event is None:
                self.expected = start - FREEWHEEL_WAIT + self.period
            else:
                self.expected = start + self.period
        return lines

    def measure(self, start, event):
        follows = self.follows_last(event) and start - self.last_event[0] < ELAPSED_LIMIT
        if follows:
            period = int(start - self.last_event[0])
            if PERIOD_RANGE[0] <= period <= PERIOD_RANGE[1]:
                self.period = period

        # lines per picture over an unbroken run of line counts from the last picture start
        if event.ps:
            whole = self.whole_run and follows and self.starts_since_ps < LINES_RANGE[1] + 1
            distance = (event.lc - self.last_ps_lc) % f.LC_MODULUS if whole else 0
            if LINES_RANGE[0] <= distance <= LINES_RANGE[1]:
                self.lines_per_picture = distance
            self.last_ps_lc = event.lc
            self.starts_since_ps = 0
            self.whole_run = True
        else:
            self.whole_run = self.whole_run and follows
        self.last_event = (start, event.lc)

    def start_line(self, start, event):
        if event is not None:
            self.measure(start, event)
        if event is None or not event.ps:
            self.starts_since_ps += 1
        self.last_start = start
        self.last_driven = event is not None

        # output picture and line number
        first = self.starts_picture(event)
        self.ln = 0 if first else self.ln + 1
        self.picture_open = True
        if event is None:
            self.phased = False
        elif event.ps:
            self.phased = True

        line = OutputLine(start, event, self.ln, int(first), self.pic, False)
        if event is None:
            line.reason = "freewheel"
        else:
            self.decide(line, event)
        if first:
            self.pic = line.state["pic"] if line.sent else (self.pic + 1) & 0xFF
            self.picture_sent = line.sent
        line.pic = self.pic
        return line

    def starts_picture(self, event):
        if not self.picture_open or (event is not None and event.ps):
            return True
        wraps = self.ln + 1 >= self.lines_per_picture
        return wraps and (event is None or not self.phased)

    def decide(self, line, event):
        descriptor = self.tables.read(line.start, event.lc)
        if descriptor is None:
            line.reason = "descriptor does not hold LC %d" % event.lc
            return
        state = descriptor.state(line.start)
        ring = self.tables.read_ring(line.start, state["pic"])
        line.descriptor, line.state = descriptor, state
        if state["blank"]:
            line.reason = "BLANK"
        elif not state["complete"]:
            line.reason = "not COMPLETE"
        elif ring is None:
            line.reason = "ring tag does not hold PIC %d" % state["pic"]
        elif line.ps and not (descriptor.ps and state["ln"] == 0):
            line.reason = "output picture starts at LN %d" % state["ln"]
        elif not line.ps and not self.picture_sent:
            line.reason = "first line of the output picture was blanked"
        elif state["ln"] != line.ln:
            line.reason = "descriptor LN %d differs from line LN %d" % (state["ln"], line.ln)
        else:
            line.sent = True
            line.ring = ring
