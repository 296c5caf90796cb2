# ============================================================================
# timing.py    Panel timing generator, line decision and output words
# ============================================================================

from dataclasses import dataclass, field

from . import fields as f

DEFAULT_PERIOD = 606
DEFAULT_LINES = 2250
FREEWHEEL_WAIT = 16
PERIOD_RANGE = (606, 16100)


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


def line_words(line, half):
    words = [f.LINE_SYNC, f.line_word(line.ln, 0 if line.sent else 1, line.ps, half, line.pic)]
    if not line.sent:
        return words
    if line.ps:
        header = f.PacketHeader(f.TYPE_PARAM, line.state["pic"], line.descriptor.lc, 0, 0, f.PARAM_BYTES)
        words += f.beats_to_words(header.pack() + f.regenerate_parameters(line.ring, half))
    for slice_index in (2 * half, 2 * half + 1):
        chunk = line.state["chunks"].get(slice_index)
        if chunk is None:
            continue
        payload = chunk[0]
        header = f.PacketHeader(f.TYPE_CHUNK, line.state["pic"], line.descriptor.lc, line.state["ln"],
                                slice_index - 2 * half, len(payload))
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
        self.last_start = time - self.period
        self.ln = self.lines_per_picture - 1
        self.pic = 0xFF
        self.last_event = None
        self.last_ps_lc = None
        self.queue = [item for item in self.queue if item[1].arrival * (1.0 + self.knobs.due_scale) >= time]

    def run(self):
        lines = []
        resets = list(self.tx_resets)
        self.restart(0.0)
        while True:
            expected = self.last_start + self.period
            while self.queue and self.queue[0][0] <= self.last_start:
                self.queue.pop(0)
            if self.queue and self.queue[0][0] <= expected + FREEWHEEL_WAIT:
                due, event = self.queue.pop(0)
                start = due
            else:
                event = None
                start = expected
            if resets and start >= resets[0][0]:
                reset_start, reset_end = resets.pop(0)
                self.log.append((reset_start, "tx reset"))
                self.restart(reset_end)
                self.last_start = reset_end - self.period
                continue
            if start > self.end_time:
                break
            lines.append(self.start_line(start, event))
        return lines

    def start_line(self, start, event):
        if event is None:
            self.ln += 1
            ps = 0
            if self.ln >= self.lines_per_picture:
                self.ln, ps = 0, 1
        else:
            if event.ps:
                if self.last_ps_lc is not None:
                    distance = (event.lc - self.last_ps_lc) % f.LC_MODULUS
                    if 8 <= distance <= 4095:
                        self.lines_per_picture = distance
                self.last_ps_lc = event.lc
                self.ln, ps = 0, 1
            else:
                self.ln += 1
                ps = 0
            if self.last_event is not None:
                last_start, last_lc = self.last_event
                distance = (event.lc - last_lc) % f.LC_MODULUS
                if distance:
                    period = int((start - last_start) // distance)
                    if PERIOD_RANGE[0] <= period <= PERIOD_RANGE[1]:
                        self.period = period
            self.last_event = (start, event.lc)
        self.last_start = start

        line = OutputLine(start, event, self.ln & 0xFFF, ps, self.pic, False)
        if event is None:
            line.reason = "freewheel"
        else:
            descriptor = self.tables.read(start, event.lc)
            if descriptor is None:
                line.reason = "descriptor does not hold LC %d" % event.lc
            else:
                state = descriptor.state(start)
                ring = self.tables.read_ring(start, state["pic"])
                line.descriptor, line.state = descriptor, state
                if state["blank"]:
                    line.reason = "BLANK"
                elif not state["complete"]:
                    line.reason = "not COMPLETE"
                elif ring is None:
                    line.reason = "ring tag does not hold PIC %d" % state["pic"]
                else:
                    line.sent = True
                    line.ring = ring
                    if state["ln"] != line.ln:
                        self.log.append((start, "LN %d of LC %d differs from the generator's %d"
                                         % (state["ln"], event.lc, line.ln)))
                    line.ln = self.ln = state["ln"]
        if ps:
            self.pic = line.state["pic"] if line.sent else (self.pic + 1) & 0xFF
        line.pic = self.pic
        return line
