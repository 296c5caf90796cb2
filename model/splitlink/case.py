# ============================================================================
# case.py    Scenario files: source, channel, receiver and outputs
# ============================================================================

import difflib
import json
from dataclasses import dataclass, field

import numpy as np

from . import capture as capture_model
from . import fields as f
from . import meters
from . import playback
from . import rs
from . import source as src
from . import timing
from . import transmit
from .receive import Knobs, LinkEvents, Receiver

DOMAIN_MHZ = {"rx": f.RX_MHZ, "dec": f.DEC_MHZ, "tx": f.RX_MHZ, "ctl": f.CTL_MHZ, "link": f.RX_MHZ}
TX_RESET_MARGIN = 64
DEFAULT_REGISTERS = {0x300C: "period", 0x3010: "lines_per_picture"}
OUTAGE_REACH = 4000
ARRIVAL_SPREAD = 300
HOLDOFF_SPREAD = (-200.0, 400.0)
STATUS_DONE = 0x80
PINS = ("host_irq_n", "link_up", "blank_active", "picture_sync")


class CaseError(ValueError):
    pass


@dataclass
class HostAction:
    kind: str
    cycle: float = None
    domain: str = None
    cycles: int = 0
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    after_reset: str = None
    words: list = None
    name: str = None
    count: int = 0
    predicted: bool = False
    status: int = STATUS_DONE


@dataclass
class Run:
    knobs: Knobs
    receiver: Receiver
    lines: list
    log: list


@dataclass
class Case:
    spec: dict
    path: str = ""
    rng: np.random.Generator = None
    source: object = None
    origin: int = 0
    skews: list = field(default_factory=lambda: [0, 0, 0, 0])
    lane_symbols: list = None
    cycles: np.ndarray = None
    startup: int = 1000
    events: LinkEvents = None
    host: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    drift_ppm: float = 0.0
    pauses: list = field(default_factory=list)     # (pin cycle, rx cycles) of each transmitter pause
    pattern: object = None
    space: int = playback.MIN_SPACE
    load_end: float = None
    playback_writes: list = field(default_factory=list)
    intervals: list = field(default_factory=list)
    diag_actions: list = field(default_factory=list)
    diag: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

def load(path):
    with open(path) as handle:
        spec = json.load(handle)
    case = Case(spec, path)
    build(case)
    return case


def from_spec(spec):
    case = Case(spec, "")
    build(case)
    return case


def picture_specs(spec):
    defaults = dict(spec.get("defaults", {}))
    out = []
    for entry in spec["pictures"]:
        merged = dict(defaults)
        merged.update(entry)
        repeat = int(merged.pop("repeat", 1))
        chunk = merged.pop("chunk", [48, 200])
        for number in range(repeat):
            out.append(src.PictureSpec(
                first_lc=merged.get("first_lc") if number == 0 else None,
                first_pic=merged.get("first_pic") if number == 0 else None,
                width=int(merged.get("width", 256)),
                height=int(merged.get("height", 6)),
                total=int(merged.get("total", 8)),
                slices=int(merged.get("slices", 4)),
                chunk_min=int(chunk[0]), chunk_max=int(chunk[1]),
                line_period=merged.get("line_period", f.SHORTEST_LINE_COLUMNS),
                pause_lines_after=src.exact_columns(merged.get("pause_lines_after", 0)),
                corrupt_pcrc=bool(merged.get("corrupt_pcrc", False)),
                bpp=int(merged.get("bpp", 128)),
                spread=bool(merged.get("spread", False)),
                packed=bool(merged.get("packed", False)),
                lag=int(merged.get("lag", 0)),
                slices_field=optional_number(merged.get("slices_field")),
                chunk_field=optional_number(merged.get("chunk_field")),
                swidth_field=optional_number(merged.get("swidth_field")),
                omit_parameter=bool(merged.get("omit_parameter", False)),
                chunk_overrides=[(int(item["line"]), int(item["slice"]), int(item["length"]))
                                 for item in merged.get("chunk_overrides", [])],
                extra_chunks=[(int(item["line"]), int(item["after"]), int(item["slice"]), int(item["length"]))
                              for item in merged.get("extra_chunks", [])]))
    return out


def optional_number(value):
    return None if value is None else int(value)


def vary_parameters(specs, rng):
    """Parameter change on every picture: width and bits per pixel move."""
    for spec in specs:
        spec.width = int(rng.choice([128, 256, 384, 512]))
        spec.bpp = int(rng.integers(64, 256))


def build(case):
    spec = case.spec
    case.rng = np.random.default_rng(int(spec.get("seed", 1)))
    case.drift_ppm = float(spec.get("drift_ppm", 0.0))
    case.origin = int(spec.get("origin_cycles", 44))
    case.skews = [int(value) for value in spec.get("lane_skew_bits", [0, 0, 0, 0])]
    pictures = picture_specs(spec)
    if spec.get("vary_parameters"):
        vary_parameters(pictures, case.rng)
    lead = int(spec.get("lead_superblocks", 4)) * f.SB_COLUMNS + int(spec.get("lead_extra_columns", 300))
    tail = int(spec.get("tail_superblocks", 10)) * f.SB_COLUMNS
    try:
        case.source = src.build_source(pictures, case.rng, lead, tail, int(spec.get("first_lc", 0)),
                                       int(spec.get("first_pic", 0)))
    except ValueError as error:
        raise CaseError(str(error)) from error

    for item in spec.get("channel", []):
        if item["type"] == "sync_in_payload":
            block, column = resolve_column(case, item["at"])
            src.plant_sync(case.source, block, column, int(item["lane"]))
        elif item["type"] == "packet_hcrc":
            src.break_header_check(case.source, *resolve_column(case, item["at"]))

    first_count = int(spec.get("first_count", 0))
    case.first_count = first_count
    jumps = [(event_superblock(case, item), int(item["by"])) for item in spec.get("channel", [])
             if item["type"] == "count_jump"]
    case.lane_symbols = [transmit.lane_symbols(case.source.beats, lane, first_count, jumps).copy()
                         for lane in range(f.LANES)]
    case.events = LinkEvents()
    case.startup = int(spec.get("startup_cycles", 1000))
    case.events.rx_resets.append((0, case.startup))
    build_playback(case)
    capture_pause(case)
    apply_symbol_errors(case)
    make_pins(case)
    make_host(case)
    if case.pattern is not None:
        resets = [action.cycle for action in case.host if action.kind == "reset" and action.domain == "dec"]
        case.intervals = playback.intervals_from_writes(case.playback_writes, resets)


# ----------------------------------------------------------------------------
# Playback pattern and load
# ----------------------------------------------------------------------------

PLAYBACK_START_SPREAD = 200
BUS_STATUS = 0x001C
BUS_ERROR_MASK = 0xFFFF0000
HOST_START = 3100
FRAME_MARGIN = 28

# SPI frame times in rx cycles: issue of the access after spi_cs_n falls, and bus busy
WRITE_ISSUE = 56 * playback.SPI_BIT_CYCLES
READ_ISSUE = 24 * playback.SPI_BIT_CYCLES
FRAME_BUSY = 1141


def write_repeat_busy(words):
    return 357 + 448 * words


def read_repeat_busy(words):
    return 581 + 448 * words


# A bulk record moves its words at once in the testbench, and the bus is left
# free for one frame after it so that the records keep their order.
BULK_BUSY = FRAME_BUSY + FRAME_MARGIN


def bulk_transfers(case):
    return bool(case.spec.get("bulk_transfers", False))


class Bus:
    """Back-to-back SPI frames from a start time, each one's CYCLE as the testbench takes it."""

    def __init__(self, case, start):
        self.case = case
        self.free = start

    def write(self, address, data):
        self.case.host.append(HostAction("write", self.free + WRITE_ISSUE, address=address, data=data))
        self.free += FRAME_BUSY + FRAME_MARGIN
        return self.free - FRAME_BUSY - FRAME_MARGIN + WRITE_ISSUE

    def read(self, address, expect=0, mask=0xFFFFFFFF):
        self.case.host.append(HostAction("read", self.free + READ_ISSUE, address=address, data=expect,
                                         mask=mask))
        self.free += FRAME_BUSY + FRAME_MARGIN

    def read_log(self, address, name):
        self.case.host.append(HostAction("read_log", self.free + READ_ISSUE, address=address, name=name))
        self.free += FRAME_BUSY + FRAME_MARGIN
        return self.free - FRAME_BUSY - FRAME_MARGIN + READ_ISSUE

    def write_repeat(self, address, words):
        self.case.host.append(HostAction("write_repeat", self.free, address=address, words=list(words),
                                         count=len(words)))
        self.free += write_repeat_busy(len(words)) + FRAME_MARGIN
        self.read(BUS_STATUS, 0, BUS_ERROR_MASK)

    def read_repeat(self, address, count, name):
        self.case.host.append(HostAction("read_repeat", self.free, address=address, count=count, name=name))
        self.free += read_repeat_busy(count) + FRAME_MARGIN
        self.read(BUS_STATUS, 0, BUS_ERROR_MASK)

    def write_bulk(self, address, entry, words):
        self.case.host.append(HostAction("write_bulk", self.free, address=address, data=entry,
                                         words=list(words), count=len(words)))
        self.free += BULK_BUSY

    def read_bulk(self, address, entry, count, name):
        self.case.host.append(HostAction("read_bulk", self.free, address=address, data=entry, count=count,
                                         name=name))
        self.free += BULK_BUSY


def build_playback(case):
    spec = case.spec.get("playback")
    if spec is None:
        return
    if case.drift_ppm:
        raise CaseError("a playback case needs drift_ppm 0")
    pattern = dict(spec.get("pattern", {}))
    pattern.setdefault("repeat", 1)
    pictures = picture_specs({"pictures": [pattern]})
    case.pattern = playback.build_pattern(pictures, case.rng, int(spec.get("fill_block", 15)),
                                          int(spec.get("first_lc", 0)), int(spec.get("first_pic", 0)))
    for item in spec.get("errors", []):
        playback.plant_errors(case.pattern, int(item["lane"]), int(item["block"]),
                              int(item.get("codeword", 0)), int(item.get("errors", 12)), case.rng)
    case.space = int(spec.get("space", playback.MIN_SPACE))

    # load, one address write per stretch and a BUS_STATUS read after each frame
    start = int(round(resolve_cycle(case, spec.get("load_at", {"cycle": case.startup + HOST_START}))))
    bus = Bus(case, start)
    frame_words = int(spec.get("frame_words", playback.BLOCK_ENTRIES))
    for address, words in playback.load_runs(case.pattern):
        if bulk_transfers(case):
            bus.write_bulk(playback.PLAYBACK_DATA, address, words)
            continue
        bus.write(playback.PLAYBACK_ADDRESS, address)
        for first in range(0, len(words), frame_words):
            bus.write_repeat(playback.PLAYBACK_DATA, words[first:first + frame_words])
    cycle = case.load_end = bus.free
    case.notes.append("playback load: %d words from rx cycle %d to %d"
                      % (sum(len(words) for _, words in playback.load_runs(case.pattern)), start, cycle))

    # The transmitter pauses while the forwarded clock is stopped for the load, so the
    # link source needs no beats for it.
    if spec.get("stop_clock", True):
        extra = float(spec.get("stop_after_load_us", 10)) * f.RX_MHZ
        length = int(np.ceil((cycle + extra - start) / f.SB_RX_CYCLES)) * f.SB_RX_CYCLES
        add_pause(case, start, length)


def add_pause(case, start, length):
    """The forwarded clock stops and the transmitter pauses, so the stream resumes where it stopped."""
    if case.pauses and start < sum(case.pauses[-1]):
        raise CaseError("pause at rx cycle %d starts before the pause at %d has ended"
                        % (start, case.pauses[-1][0]))
    case.pauses.append((start, length))
    case.events.stops.append((start, length))


def playback_control(case, item, enable):
    last = case.playback_writes[-1][1] if case.playback_writes else playback.CONTROL_RESET
    control = playback.Control.unpack(last)
    control.enable = enable
    if enable:
        control.loop = int(bool(item.get("loop", False)))
        control.last = int(item.get("last", case.pattern.last))
        control.fill = int(item.get("fill", case.pattern.fill))
        control.space = int(item.get("space", case.space))
    return control.word()


def played_cycle(case, position):
    """Nominal time of a column of a pass of the latest switch to playback."""
    intervals = playback.intervals_from_writes(case.playback_writes)
    if not intervals:
        raise CaseError("position %r needs playback switched on before it" % position)
    interval = intervals[-1]
    start = interval.start(Knobs())
    wanted = int(position["pass"])
    limit = start + 2 * playback.slot_column((wanted + 2) * (playback.MEMORY_BLOCKS + 256) + 8)
    played = playback.sequence(interval.writes, start, limit)
    if wanted >= len(played.pass_starts):
        raise CaseError("pass %d is not played" % wanted)
    slot = played.pass_starts[wanted] + int(position.get("block", 0))
    return start + 2 * playback.slot_column(slot, int(position.get("column", 0))) \
        + float(position.get("offset_cycles", 0))


# ----------------------------------------------------------------------------
# Capture, meters and histograms
# ----------------------------------------------------------------------------

DIAG_ACTIONS = ("capture_arm", "capture_now", "capture_read", "meter_window", "meter_read",
                "histogram_clear", "histogram_read", "counter_read")
DIAG_LATENCY = playback.SWITCH_LATENCY


def diag_action(case, item):
    """Writes go into the host script at once; reads are planned after the nominal run."""
    kind = item["type"]
    cycle = int(round(resolve_cycle(case, item["at"])))
    action = dict(item, cycle=cycle)
    if kind == "capture_arm":
        data = capture_model.control_word(int(item.get("post", capture_model.POST_RESET)),
                                          bool(item.get("uncorrectable", True)))
        case.host.append(HostAction("write", cycle, address=capture_model.CAPTURE_CONTROL, data=data))
    elif kind == "capture_now":
        # TRIGGER_NOW rewrites POST and [2], so the write repeats those of the arm.
        arm = last_arm(case, cycle)
        if arm is None:
            raise CaseError("capture_now at %d without an earlier capture_arm" % cycle)
        data = capture_model.control_word(int(arm.get("post", capture_model.POST_RESET)),
                                          bool(arm.get("uncorrectable", True)), now=True)
        case.host.append(HostAction("write", cycle, address=capture_model.CAPTURE_CONTROL, data=data))
    elif kind == "meter_window":
        case.host.append(HostAction("write", cycle, address=meters.METER_WINDOW, data=int(item["cycles"])))
    elif kind == "histogram_clear":
        lanes = item.get("lanes", [0, 1, 2, 3])
        data = sum(1 << lane for lane in lanes)
        case.host.append(HostAction("write", cycle, address=meters.HISTOGRAM_CLEAR, data=data))
    case.diag_actions.append(action)


def last_arm(case, cycle):
    arms = [item for item in case.diag_actions if item["type"] == "capture_arm" and item["cycle"] < cycle]
    return max(arms, key=lambda item: item["cycle"], default=None)


def dec_resets(case):
    return [(start, end) for start, end, cause in case.events.force_downs if cause == "dec reset"]


def meter_start(case, time):
    """Start and length of the windows running at TIME: from the last dec reset or window write."""
    start, length = case.startup, meters.WINDOW_RESET
    changes = [(end, meters.WINDOW_RESET) for _, end in dec_resets(case)]
    changes += [(item["cycle"] + DIAG_LATENCY, int(item["cycles"])) for item in case.diag_actions
                if item["type"] == "meter_window"]
    for when, value in sorted(changes):
        if when <= time:
            start, length = when, value
    return start, length


def clear_time(case, lane, time):
    clears = [end for _, end in dec_resets(case)]
    clears += [item["cycle"] + DIAG_LATENCY for item in case.diag_actions
               if item["type"] == "histogram_clear" and lane in item.get("lanes", [0, 1, 2, 3])]
    return max([when for when in clears if when <= time], default=case.startup)


def counter_clear_time(case, address, time):
    """Last clear of a decoder counter before TIME: a write to it or the end of a dec reset."""
    clears = [end for _, end in dec_resets(case)]
    clears += [action.cycle + DIAG_LATENCY for action in case.host
               if action.kind == "write" and action.address == address and action.cycle is not None]
    return max([when for when in clears if when <= time], default=case.startup)


def capture_entries(post, action, anchor=capture_model.DECODER_ENTRIES):
    """First entry and count of each lane's read-back: blocks_before blocks, the bad block and
    blocks_after blocks."""
    try:
        return capture_model.read_window(post, int(action.get("blocks_before", 1)),
                                         int(action.get("blocks_after", 0)), anchor)
    except ValueError as error:
        raise CaseError("capture_read: %s" % error)


def capture_read_cycles(case, action):
    count = f.BLOCK_COLUMNS * (int(action.get("blocks_before", 1)) + int(action.get("blocks_after", 0)) + 1) \
        + 2 * capture_model.EDGE_ENTRIES
    lanes = len(action.get("lanes", [0, 1, 2, 3]))
    lane_cycles = FRAME_BUSY + read_repeat_busy(2 * count) + FRAME_BUSY + 3 * FRAME_MARGIN
    if bulk_transfers(case):
        lane_cycles = BULK_BUSY
    registers = 3 + f.LANES + len(capture_model.RECORD_REGISTERS)
    return lanes * lane_cycles + registers * (FRAME_BUSY + FRAME_MARGIN)


def capture_pause(case):
    """The transmitter pauses with the clock stopped while a capture is read back."""
    for item in case.spec.get("host", []):
        if item["type"] == "capture_read" and item.get("stop_clock", True):
            start = int(round(resolve_cycle(case, item["at"])))
            length = capture_read_cycles(case, item) \
                + int(float(item.get("stop_after_us", 10)) * f.RX_MHZ)
            length = int(np.ceil(length / f.SB_RX_CYCLES)) * f.SB_RX_CYCLES
            add_pause(case, start, length)


def capture_trigger(case, run, arm, warnings):
    """First block with an uncorrectable codeword leaving the decoders after the arm."""
    if not bool(arm.get("uncorrectable", True)):
        return None, None
    arm = arm["cycle"]
    receiver = run.receiver
    for item in meters.verdicts(receiver, dec_resets(case)):
        leave = receiver.column_cycle(item.block + 2, 0)
        if any(item.flags) and leave > arm + DIAG_LATENCY + meters.EDGE_CYCLES:
            if item.doubtful:
                warnings.append("bad block %d of lane %d lies so near a flush of the decoders that it may "
                                "not trigger the capture" % (item.block, item.lane))
            return item.block, leave
    return None, None


def plan_diagnostics(case, run, warnings):
    """Host reads of the capture, meters and histograms, and the diag.txt records."""
    receiver = run.receiver
    items = meters.verdicts(receiver, dec_resets(case))
    arm = None
    bus = Bus(case, 0)
    for action in case.diag_actions:
        kind = action["type"]
        if kind in ("capture_arm", "meter_window", "histogram_clear"):
            if kind == "capture_arm":
                arm = action
            continue
        if action["cycle"] < bus.free:
            warnings.append("%s at %d starts while the frames of an earlier read run until %d"
                            % (kind, action["cycle"], bus.free))
        bus.free = max(bus.free, action["cycle"])
        name = action.get("name", kind.split("_")[0])
        lanes = action.get("lanes", [0, 1, 2, 3])
        if kind == "capture_read":
            plan_capture(case, run, arm, action, bus, name, lanes, warnings)
        elif kind == "meter_read":
            for lane in lanes:
                base = meters.METER_NUMBER + meters.METER_STRIDE * lane
                read = bus.read_log(base, name)
                for offset in (4, 8, 12):
                    bus.read_log(base + offset, name)
                start, length = meter_start(case, read)
                result = meters.meter_set(items, lane, start, length, read)
                if result.doubtful:
                    warnings.append("meter read %s of lane %d lies near a window edge" % (name, lane))
                case.diag.append("meter %d %s %d %d %d %d %d" % (lane, name, result.codewords, result.corrected,
                                                                 result.uncorrectable, result.slack, result.window))
        elif kind == "counter_read":
            register = action.get("register", "codewords")
            if register not in meters.DECODER_COUNTERS:
                raise CaseError("counter_read of unknown register %r" % register)
            for lane in lanes:
                address = meters.counter_address(register, lane)
                read = bus.read_log(address, name)
                count, slack, doubtful = meters.counter(items, lane, register,
                                                        counter_clear_time(case, address, read), read)
                if doubtful:
                    warnings.append("%s read %s of lane %d lies near a corrected or flagged codeword"
                                    % (register, name, lane))
                case.diag.append("counter %d %s %s %d %d" % (lane, register, name, count, slack))
        elif kind == "histogram_read":
            bins = action.get("bins", list(range(meters.HISTOGRAM_BINS)))
            for lane in lanes:
                reads = [bus.read_log(meters.HISTOGRAM + meters.HISTOGRAM_STRIDE * lane + 4 * number, name)
                         for number in bins]
                for number, read in zip(bins, reads):
                    counts, slack = meters.histogram(items, lane, clear_time(case, lane, read), read)
                    case.diag.append("histogram %d %d %s %d %d" % (lane, number, name, counts[number],
                                                                  slack[number]))


def first_now(case, arm, action):
    """First capture_now after ARM and before the capture_read ACTION."""
    nows = [item for item in case.diag_actions
            if item["type"] == "capture_now" and arm["cycle"] < item["cycle"] < action["cycle"]]
    return min(nows, key=lambda item: item["cycle"], default=None)


def plan_capture(case, run, arm, action, bus, name, lanes, warnings):
    receiver = run.receiver
    if arm is None:
        raise CaseError("capture_read without capture_arm")
    block, leave = capture_trigger(case, run, arm, warnings)
    now = first_now(case, arm, action)
    if now is not None and block is not None:
        report = leave + 2 * (capture_model.DECODER_ENTRIES - 2 * f.BLOCK_COLUMNS) - capture_model.RING_LEAD
        if abs(report - now["cycle"]) < meters.EDGE_CYCLES:
            warnings.append("capture %s: capture_now at %d lies within %d rx cycles of the decoder trigger on "
                            "block %d" % (name, now["cycle"], meters.EDGE_CYCLES, block))
        if report < now["cycle"]:
            now = None
    if block is None and now is None:
        raise CaseError("no uncorrectable codeword after the capture is armed")
    post = int(arm.get("post", capture_model.POST_RESET))
    before = int(action.get("blocks_before", 1))
    after = int(action.get("blocks_after", 0))
    anchor = capture_model.DECODER_ENTRIES
    if now is None:
        done = leave + 2 * post * 15 / 14.0 + meters.EDGE_CYCLES
        written = (leave - arm["cycle"] - DIAG_LATENCY) / 2.0 * (f.SB_COLUMNS - f.HEADER_COLUMNS) / f.SB_COLUMNS
    else:
        block, anchor = plan_now(case, run, arm, now, action, name, warnings)
        done = now["cycle"] + DIAG_LATENCY + 2 * post * 15 / 14.0 + meters.EDGE_CYCLES
        written = (now["cycle"] - arm["cycle"]) / 2.0 * (f.SB_COLUMNS - f.HEADER_COLUMNS) / f.SB_COLUMNS
    if action["cycle"] < done:
        raise CaseError("capture_read at %d before the capture is done (%d)" % (action["cycle"], done))

    # The entries older than the arm are left out of the recompute, so the ring must have taken
    # the blocks before the bad block after the arm.
    needed = anchor + f.BLOCK_COLUMNS * before + capture_model.EDGE_ENTRIES
    if written < needed:
        raise CaseError("capture %s: about %d entries are written between the arm and the trigger, the "
                        "read-back of %d blocks before the bad block needs %d" % (name, written, before, needed))
    first, count = capture_entries(post, action, anchor)
    for lane in lanes:
        if bulk_transfers(case):
            bus.read_bulk(capture_model.CAPTURE_DATA, lane << 11 | first, 2 * count, "%s%d" % (name, lane))
            continue
        bus.write(capture_model.CAPTURE_ADDRESS, lane << 11 | first)
        bus.read_repeat(capture_model.CAPTURE_DATA, 2 * count, "%s%d" % (name, lane))
    bus.read(capture_model.CAPTURE_CONTROL, capture_model.TRIGGERED | capture_model.DONE,
             capture_model.ARM | capture_model.TRIGGERED | capture_model.DONE)
    read_time = bus.read_log(capture_model.CAPTURE_TRIGGER, name)
    for lane in range(f.LANES):
        bus.read_log(capture_model.CAPTURE_KEPT + 4 * lane, name)
    for _, address in capture_model.RECORD_REGISTERS:
        bus.read_log(address, name)

    # the model's own decision and record, which its recompute of the read-back blocks must give again
    trigger = None if now is None else now["cycle"]
    try:
        records, record, doubts = capture_model.expectations(receiver, block, before, after, read_time, trigger)
        entries = capture_model.model_entries(receiver, block - before, block + after)
    except ValueError as error:
        raise CaseError("capture %s: %s" % (name, error))
    except KeyError:
        raise CaseError("capture %s: a block read back is not received in every lane" % name)
    warnings += ["capture %s: %s" % (name, doubt) for doubt in doubts]
    for other in case.runs[1:]:
        values, masks, _ = capture_model.expected_record(other.receiver, block, read_time, trigger)
        for register, mask in masks.items():
            if values[register] & mask != getattr(record, register) & mask:
                warnings.append("capture %s: %s differs between the receive runs (%r)"
                                % (name, capture_model.REGISTER_NAMES[register], other.knobs))
    tokens = [record.split() for record in records]
    result = capture_model.recompute(entries, record=record, anchor=capture_model.anchor_tag(tokens))
    problems = capture_model.compare(result, tokens)
    if problems:
        raise CaseError("capture %s: the read-back blocks do not recompute the model's decision: %s"
                        % (name, "; ".join(problems)))
    case.notes += ["capture %s: %s" % (name, note) for note in result.notes]
    case.diag.append("capture %s" % name)
    case.diag += ["capture_expect %s %s" % (name, record) for record in records]


def plan_now(case, run, arm, now, action, name, warnings):
    """(anchor block, entries from its column 0 to the trigger) of a capture triggered by
    capture_now, with the checks that keep its record and read-back predictable."""
    receiver = run.receiver
    cycle = now["cycle"]
    for start, _ in dec_resets(case):
        if arm["cycle"] <= start <= action["cycle"]:
            raise CaseError("capture %s: the dec reset at %d disarms the capture or clears its record"
                            % (name, start))
    if receiver.playback is not None and any(receiver.playback.on_at(time) is not None
                                             for time in (arm["cycle"], cycle, action["cycle"])):
        raise CaseError("capture %s: capture_now while playback is on is not modelled" % name)

    block, distance = capture_model.now_anchor(receiver, cycle)
    if distance < capture_model.NOW_MARGIN:
        warnings.append("capture %s: capture_now at %d lies within %d rx cycles of the extractor's start of "
                        "block %d or %d" % (name, cycle, capture_model.NOW_MARGIN, block - 1, block))
    for time, message in receiver.log:
        if message == "link up" and time - capture_model.NOW_MARGIN <= cycle <= \
                capture_model.extractor_start(receiver, block_of_superblock(time, receiver)) + capture_model.NOW_MARGIN:
            warnings.append("capture %s: capture_now at %d lies within the link-up at %d" % (name, cycle, time))
    entries = capture_model.anchor_entries(receiver, cycle, block)
    if max(entries) - min(entries) > capture_model.EDGE_ENTRIES // 2:
        raise CaseError("capture %s: lane skew of %s entries at the trigger" % (name, entries))

    # The rings write nothing while the forwarded clock is stopped, and the flush of a link-down
    # cuts the block being deframed, so neither may fall among the blocks read back.
    post = int(arm.get("post", capture_model.POST_RESET))
    span = (cycle - 2 * (max(entries) + f.BLOCK_COLUMNS * (int(action.get("blocks_before", 1)) + 1)),
            cycle + 2 * (post + capture_model.EDGE_ENTRIES) * f.SB_COLUMNS / float(f.SB_COLUMNS - f.HEADER_COLUMNS))
    for start, length in case.events.stops:
        if start < span[1] and start + length > span[0]:
            raise CaseError("capture %s: the forwarded clock stops at %d while the rings take the capture"
                            % (name, start))
    for other in case.runs:
        for down in other.receiver.extractor.down_times:
            if span[0] <= down <= span[1]:
                raise CaseError("capture %s: the link goes down at %d while the rings take the capture"
                                % (name, down))
    return block, int(round(sum(entries) / float(len(entries))))


def block_of_superblock(time, receiver):
    """First block of the super-block whose header lies at TIME."""
    index = int(round((time - receiver.superblock_cycle(0)) / f.SB_RX_CYCLES))
    return index * f.BLOCKS


def frame_spans(case, action):
    """(start, busy) in rx cycles of each SPI frame of a host action, at its own time."""
    if action.cycle is None:
        end = reset_end(case, action.after_reset)
        return [] if end is None else [(end, FRAME_BUSY)]
    if action.kind == "write":
        return [(action.cycle - WRITE_ISSUE, FRAME_BUSY)]
    if action.kind in ("read", "read_log"):
        return [(action.cycle - READ_ISSUE, FRAME_BUSY)]
    if action.kind == "write_repeat":
        return [(action.cycle, write_repeat_busy(action.count))]
    if action.kind == "read_repeat":
        return [(action.cycle, read_repeat_busy(action.count))]
    if action.kind == "reset":
        end = action.cycle + action.cycles * f.RX_MHZ / DOMAIN_MHZ[action.domain]
        return [(time - WRITE_ISSUE, FRAME_BUSY) for time in (action.cycle, end)]
    return []


def check_now_frames(case, warnings):
    """A TRIGGER_NOW write must start on time. The frames are run in order as the testbench runs
    them, each as soon as the previous one has ended, and a capture_now frame that starts late is
    reported."""
    nows = set(item["cycle"] - WRITE_ISSUE for item in case.diag_actions if item["type"] == "capture_now")
    free = case.startup + HOST_START
    spans = sorted(span for action in case.host for span in frame_spans(case, action))
    for start, busy in spans:
        if start in nows and start < free:
            warnings.append("capture_now at %d starts its frame %d rx cycles late, the bus is busy"
                            % (start + WRITE_ISSUE, free - start))
        free = max(free, start) + busy


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

def chunk_packet(case, position):
    source = case.source
    picture = source.pictures[int(position["picture"])]
    line = source.lines[picture.first_line + int(position.get("line", 0))]
    part = position.get("part", "start")
    if part == "parameter":
        packets = [p for p in source.packets if p.line == line.index and p.kind == f.TYPE_PARAM]
    else:
        packets = [p for p in source.packets if p.line == line.index and p.kind == f.TYPE_CHUNK
                   and p.slice == int(position.get("slice", 0)) and not p.extra]
    if not packets:
        raise CaseError("no packet at %r" % position)
    return line, packets[0]


def resolve_column(case, position):
    """Return (global block, column) of a position in the source."""
    if "block" in position:
        return int(position["block"]), int(position.get("column", 0))
    if "superblock" in position:
        return int(position["superblock"]) * f.BLOCKS + int(position.get("block_index", 0)), \
            int(position.get("column", 0))
    source = case.source
    picture = source.pictures[int(position["picture"])]
    line = source.lines[picture.first_line + int(position.get("line", 0))]
    part = position.get("part", "start")
    if part == "start":
        block, column = line.block, line.col
    elif part == "release":
        block, column = line.block + 2 + int(position.get("block_offset", 0)), f.BLOCK_COLUMNS
        return block, column
    elif part == "timing":
        block, column = line.block, 0
    else:
        _, packet = chunk_packet(case, position)
        if part in ("header", "parameter"):
            block, column = packet.positions[0]
        elif part == "payload":
            block, column = packet.positions[1 + int(position.get("beat", 0))]
        elif part == "end":
            block, column = packet.positions[-1]
        else:
            raise CaseError("unknown part %r" % part)
    block += int(position.get("block_offset", 0))
    return block, column


def event_superblock(case, item):
    if "superblock" in item:
        return int(item["superblock"])
    return resolve_column(case, item["at"])[0] // f.BLOCKS


def column_cycle(case, block, column):
    return pin_cycle(case, 2 * src.column_of_block(block, column) - case.origin)


def pin_cycle(case, cycle):
    """Pin time of a source time: the transmitter pauses while the clock is stopped for a load
    or a read-back."""
    for stop, length in case.pauses:
        if cycle > stop:
            cycle += length
    return cycle


def source_cycle(case, cycle):
    for stop, length in reversed(case.pauses):
        if cycle >= stop + length:
            cycle -= length
        elif cycle > stop:
            cycle = stop
    return cycle


def resolve_cycle(case, position):
    if "us" in position:
        return float(position["us"]) * f.RX_MHZ
    if "cycle" in position:
        return float(position["cycle"])
    if "after_load_us" in position:
        if case.load_end is None:
            raise CaseError("after_load_us needs a playback load")
        return case.load_end + float(position["after_load_us"]) * f.RX_MHZ
    if "pass" in position:
        return played_cycle(case, position)
    block, column = resolve_column(case, position)
    return column_cycle(case, block, column) + 2 * float(position.get("offset_columns", 0)) \
        + float(position.get("offset_cycles", 0))


def symbol_index(block, column, codeword):
    superblock, index = divmod(block, f.BLOCKS)
    return superblock * f.SB_SYMBOLS + f.HEADER_SYMBOLS + index * f.BLOCK_SYMBOLS + 4 * column + codeword


def cycle_symbol(case, cycle):
    return int(2 * (source_cycle(case, cycle) + case.origin))


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def error_values(rng, count):
    return rng.integers(1, 256, count).astype(np.uint8)


def clean_codeword(case, lane, block, codeword):
    superblock, index = divmod(block, f.BLOCKS)
    start = superblock * f.SB_SYMBOLS + f.HEADER_SYMBOLS + index * f.BLOCK_SYMBOLS
    body = case.lane_symbols[lane][start:start + f.BLOCK_SYMBOLS]
    scramble = f.scramble_sequence(lane)[index * f.BLOCK_SYMBOLS:(index + 1) * f.BLOCK_SYMBOLS]
    return (body ^ scramble)[codeword::4]


def apply_symbol_errors(case):
    rng = case.rng
    total = len(case.lane_symbols[0])
    for item in case.spec.get("channel", []):
        kind = item["type"]
        if kind == "scattered":
            first = cycle_symbol(case, resolve_cycle(case, item["from"]))
            last = cycle_symbol(case, resolve_cycle(case, item["to"]))
            for lane in item.get("lanes", [0, 1, 2, 3]):
                hits = np.flatnonzero(rng.random(last - first) < float(item["ser"])) + first
                hits = hits[hits < total]
                case.lane_symbols[lane][hits] ^= error_values(rng, len(hits))
                case.notes.append("scattered: lane %d, %d symbol errors" % (lane, len(hits)))
        elif kind == "burst":
            block, column = resolve_column(case, item["at"])
            start = symbol_index(block, column, int(item.get("codeword", 0)))
            length = int(item["length"])
            for lane in item.get("lanes", [item.get("lane", 0)]):
                case.lane_symbols[lane][start:start + length] ^= error_values(rng, length)
        elif kind == "codeword":
            block, _ = resolve_column(case, item["at"])
            lane = int(item["lane"])
            codeword = int(item.get("codeword", 0))
            count = int(item.get("errors", 12))
            clean = clean_codeword(case, lane, block, codeword)
            for _ in range(100):
                columns = rng.choice(f.BLOCK_COLUMNS, count, replace=False)
                values = error_values(rng, count)
                received = clean.copy()
                received[columns] ^= values
                if rs.decode(received)[1] is None:
                    break
            else:
                raise CaseError("no uncorrectable pattern found")
            for column, value in zip(columns, values):
                case.lane_symbols[lane][symbol_index(block, int(column), codeword)] ^= value
        elif kind == "fade":
            block, _ = resolve_column(case, item["at"])
            first, last = item.get("columns", [0, 39])
            for lane in item.get("lanes", [0, 1, 2, 3]):
                start = symbol_index(block, int(first), 0)
                stop = symbol_index(block, int(last), 3) + 1
                case.lane_symbols[lane][start:stop] ^= error_values(rng, stop - start)
        elif kind == "header":
            superblock = event_superblock(case, item)
            for lane in item.get("lanes", [item.get("lane", 0)]):
                base = superblock * f.SB_SYMBOLS
                for symbol in item.get("symbols", []):
                    case.lane_symbols[lane][base + int(symbol)] ^= error_values(rng, 1)[0]
                flips = int(item.get("sync_bits", 0))
                for bit in rng.choice(32, flips, replace=False):
                    case.lane_symbols[lane][base + int(bit) // 8] ^= np.uint8(1 << (int(bit) % 8))
        elif kind in ("sync_in_payload", "packet_hcrc", "count_jump", "clock_stop", "bit_slip"):
            continue
        else:
            raise CaseError("unknown channel item %r" % kind)


def make_pins(case):
    streams = []
    start = cycle_symbol(case, 0)
    for lane in range(f.LANES):
        nibbles = transmit.symbols_to_nibbles(case.lane_symbols[lane][start:])
        skew = case.skews[lane]
        nibbles = np.concatenate([np.full(skew, 0x5, dtype=np.uint8), nibbles])
        for item in case.spec.get("channel", []):
            if item["type"] == "bit_slip" and int(item["lane"]) == lane:
                at = int(4 * source_cycle(case, resolve_cycle(case, item["at"]))) + skew
                if int(item.get("direction", 1)) > 0:
                    nibbles = np.concatenate([nibbles[:at], nibbles[at:at + 1], nibbles[at:]])
                else:
                    nibbles = np.concatenate([nibbles[:at], nibbles[at + 1:]])
        streams.append(nibbles)
    total = int(2 * case.source.end_column - case.origin) - 8
    streams = [stream[:4 * total] for stream in streams]
    for stop, length in reversed(case.pauses):
        at = int(source_cycle(case, stop))
        streams = [np.concatenate([stream[:4 * at], np.zeros(4 * length, dtype=np.uint8), stream[4 * at:]])
                   for stream in streams]
        total += length
    case.cycles = transmit.nibbles_to_cycles(streams)
    for item in case.spec.get("channel", []):
        if item["type"] == "clock_stop":
            at = int(round(resolve_cycle(case, item["at"])))
            length = int(round(float(item["duration_us"]) * f.RX_MHZ))
            case.events.stops.append((at, length))


# ----------------------------------------------------------------------------
# Host actions
# ----------------------------------------------------------------------------

def parse_number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def make_host(case):
    for item in case.spec.get("host", []):
        kind = item["type"]
        if kind == "reset":
            domain = item["domain"]
            cycle = int(round(resolve_cycle(case, item["at"])))
            length = int(item.get("cycles", 64))
            rx_length = length * f.RX_MHZ / DOMAIN_MHZ[domain]
            case.host.append(HostAction("reset", cycle, domain, length))
            if domain == "rx":
                case.events.rx_resets.append((cycle, int(np.ceil(rx_length))))
            elif domain == "dec":
                case.events.force_downs.append((cycle, cycle + rx_length, "dec reset"))
            elif domain == "tx":
                case.events.force_downs.append((cycle, cycle + rx_length, "tx reset"))
                case.events.tx_resets.append((cycle, cycle + rx_length))
            elif domain == "link":
                case.events.force_downs.append((cycle, cycle + rx_length, "link reset"))
            elif domain != "ctl":
                raise CaseError("unknown reset domain %r" % domain)
        elif kind in ("playback_on", "playback_off"):
            if case.pattern is None:
                raise CaseError("%s needs a playback key" % kind)
            cycle = int(round(resolve_cycle(case, item["at"])))
            word = playback_control(case, item, int(kind == "playback_on"))
            case.host.append(HostAction("write", cycle, address=playback.PLAYBACK_CONTROL, data=word))
            case.playback_writes.append((cycle + playback.SWITCH_LATENCY, word))
        elif kind in DIAG_ACTIONS:
            diag_action(case, item)
        elif kind == "read" and item.get("expect") == "model":
            action = HostAction(kind, address=parse_number(item["address"]), predicted=True)
            if action.address not in PREDICTED_REGISTERS:
                raise CaseError("the model predicts no value of register 0x%04x" % action.address)
            if "after_reset" in item:
                action.after_reset = item["after_reset"]
            else:
                action.cycle = int(round(resolve_cycle(case, item["at"])))
            case.host.append(action)
        elif kind in ("read", "write"):
            action = HostAction(kind, address=parse_number(item["address"]),
                                data=parse_number(item.get("data", item.get("expect", 0))),
                                mask=parse_number(item.get("mask", 0xFFFFFFFF)),
                                status=parse_number(item.get("status", STATUS_DONE)))
            if "after_reset" in item:
                action.after_reset = item["after_reset"]
            else:
                action.cycle = int(round(resolve_cycle(case, item["at"])))
            case.host.append(action)
        elif kind == "pin":
            if item.get("pin") not in PINS:
                raise CaseError("pin sample of %r, not one of %s" % (item.get("pin"), ", ".join(PINS)))
            case.host.append(HostAction("pin", int(round(resolve_cycle(case, item["at"]))), name=item["pin"],
                                        data=int(item["expect"])))
        else:
            raise CaseError("unknown host item %r" % kind)


# ----------------------------------------------------------------------------
# Receive runs
# ----------------------------------------------------------------------------

def knob_sets(case):
    scale = case.drift_ppm * 1e-6
    return [
        Knobs(),
        Knobs(hunt_delay_cycles=700),
        Knobs(use_locking_superblock=True),
        Knobs(up_extra_superblocks=1),
        Knobs(down_shift_cycles=-200.0),
        Knobs(down_shift_cycles=50.0),
        Knobs(down_shift_cycles=400.0),
        Knobs(due_scale=abs(scale), due_jitter=3),
        Knobs(due_scale=-abs(scale), due_jitter=-3),
        Knobs(arrival_shift=ARRIVAL_SPREAD),
        Knobs(holdoff_shift_cycles=HOLDOFF_SPREAD[0]),
        Knobs(holdoff_shift_cycles=HOLDOFF_SPREAD[1]),
    ] + ([Knobs(playback_start_cycles=PLAYBACK_START_SPREAD)] if case.pattern is not None else [])


def run_once(case, knobs):
    log = []
    end_time = len(case.cycles) - 1000
    played = None
    if case.pattern is not None:
        played = playback.Playback(case.pattern, case.intervals, knobs, end_time)
    receiver = Receiver(case.cycles, case.origin, case.skews, case.events, knobs, log, played)
    extractor = receiver.run()
    generator = timing.Generator(extractor.events, receiver.tables, case.events.tx_resets, knobs,
                                 end_time, log)
    for action in case.host:
        if action.kind == "write" and action.cycle is not None and action.address in DEFAULT_REGISTERS:
            generator.default_writes.append((action.cycle, DEFAULT_REGISTERS[action.address], action.data))
    lines = generator.run()
    for line in lines:
        line.words = [timing.line_words(line, half) for half in (0, 1)]
    log.sort(key=lambda item: item[0])
    return Run(knobs, receiver, lines, log)


def line_key(line):
    return (line.sent, tuple(line.words[0]), tuple(line.words[1]))


@dataclass
class Expected:
    lines: list
    checks: list          # "exact" or "tolerant"
    runs: list            # (first, count, slack) of each tolerant run, slack -1 for any
    warnings: list
    played: list = field(default_factory=list)   # (first, count) of lines from each playback


def classify(runs, outages=()):
    nominal = runs[0].lines
    keys = [line_key(line) for line in nominal]
    tolerant = [False] * len(nominal)
    maps = []
    for run in runs[1:]:
        other = [line_key(line) for line in run.lines]
        matcher = difflib.SequenceMatcher(None, keys, other, autojunk=False)
        mapping = {}
        for tag, first, last, other_first, _ in matcher.get_opcodes():
            if tag == "equal":
                for offset in range(last - first):
                    mapping[first + offset] = other_first + offset
            else:
                for index in range(first, last):
                    tolerant[index] = True
                if first == last and first > 0:
                    tolerant[first - 1] = True
        maps.append((mapping, run))

    # an outage makes its blank lines tolerant, because freewheel counts and numbering around it are not fixed
    for outage in outages:
        for index, line in enumerate(nominal):
            if line.start >= outage and not line.sent:
                tolerant[index] = True
                break

    # blank lines after a tolerant line stay tolerant up to the next sent line
    for index in range(1, len(nominal)):
        if tolerant[index - 1] and not nominal[index].sent:
            tolerant[index] = True
    index = 0
    while index < len(nominal) and not nominal[index].sent:
        tolerant[index] = True
        index += 1
    last_event = max([index for index, line in enumerate(nominal) if line.event is not None], default=-1)
    for index in range(last_event + 1, len(nominal)):
        tolerant[index] = True

    warnings = []
    tolerant_runs = []
    index = 0
    while index < len(nominal):
        if not tolerant[index]:
            index += 1
            continue
        first = index
        while index < len(nominal) and tolerant[index]:
            index += 1
        count = index - first
        slack = 1
        if first == 0 or index == len(nominal):
            slack = -1
        else:
            for mapping, run in maps:
                before = mapping.get(first - 1)
                after = mapping.get(index)
                if before is None or after is None:
                    warnings.append("tolerant run at line %d has no anchor in a varied run" % first)
                    continue
                other_count = after - before - 1
                slack = max(slack, abs(other_count - count))
                for other in run.lines[before + 1:after]:
                    if other.sent:
                        warnings.append("line near %d is sent in a varied run (%r)" % (first, run.knobs))
        for line in nominal[first:index]:
            if line.sent:
                warnings.append("tolerant line %d is sent in the nominal run" % first)
        tolerant_runs.append((first, count, slack))
    checks = ["tolerant" if flag else "exact" for flag in tolerant]
    return Expected(nominal, checks, tolerant_runs, warnings)


def simulate(case, vary=True):
    sets = knob_sets(case) if vary else [Knobs()]
    case.runs = [run_once(case, knobs) for knobs in sets]
    nominal = case.runs[0]
    outages = [time + f.TRAIL_CYCLES - OUTAGE_REACH for time, message in nominal.log
               if message.startswith("link down")]
    outages += [start for start, _ in case.events.tx_resets]
    expected = classify(case.runs, outages)
    expected.played = played_lines(nominal)
    predict_registers(case, expected.warnings)
    if case.diag_actions:
        plan_diagnostics(case, nominal, expected.warnings)
        check_now_frames(case, expected.warnings)
    return expected


def played_lines(run):
    """(first, count) of the stretch of lines started from each playback's timing events."""
    source = run.receiver.playback
    if source is None:
        return []
    stretches = {}
    for index, line in enumerate(run.lines):
        if line.event is None:
            continue
        number = source.played_interval(line.event.pin)
        if number is not None:
            first, last = stretches.get(number, (index, index))
            stretches[number] = (min(first, index), max(last, index))
    return [(first, last - first + 1) for first, last in sorted(stretches.values())]


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

EXTRACT_STATUS = 0x2100
PICTURES = 0x2104
PACKET_ERRORS = 0x2110
BLANKED_PICTURES = 0x2118
PREDICTED_REGISTERS = {EXTRACT_STATUS: 0xFFF0, PICTURES: 0xFFFFFFFF, PACKET_ERRORS: 0xFFFFFFFF,
                       BLANKED_PICTURES: 0xFFFFFFFF}
SLICE_FIELD = 0xF0
PIC_FIELD = 0xFF00

# counters that the model predicts, each cleared by a write, with the extractor's times of its counts
COUNTER_TIMES = {PICTURES: "picture_times", PACKET_ERRORS: "error_times", BLANKED_PICTURES: "blanked_times"}

# The extractor acts on a block up to a block time after the model's release
# time, and a read samples its register shortly after the read's CYCLE.
CHANGE_BEFORE_READ = 1200
CHANGE_AFTER_READ = 300


def reset_end(case, domain, time=None):
    """End of the last reset of DOMAIN, before TIME when given."""
    ends = [action.cycle + action.cycles * f.RX_MHZ / DOMAIN_MHZ[domain] for action in case.host
            if action.kind == "reset" and action.domain == domain
            and (time is None or action.cycle <= time)]
    return max(ends, default=None)


def read_time(case, action):
    if action.after_reset is None:
        return action.cycle
    end = reset_end(case, action.after_reset)
    if end is None:
        raise CaseError("read after %s without a %s reset" % (action.after_reset, action.after_reset))
    return end


def near(times, time):
    return any(time - CHANGE_BEFORE_READ <= when <= time + CHANGE_AFTER_READ for when in times)


def register_value(case, run, action, time):
    """(value, mask, doubtful) of a predicted read in one receive run. The PIC of EXTRACT_STATUS
    is left out where the model does not fix it or where it changes near the read."""
    if action.after_reset == "dec":
        return 0, SLICE_FIELD if action.address == EXTRACT_STATUS else PREDICTED_REGISTERS[action.address], False
    extractor = run.receiver.extractor
    if action.address == EXTRACT_STATUS:
        slices = extractor.slices_at(time)
        changes = extractor.slice_changes(time - CHANGE_BEFORE_READ, time + CHANGE_AFTER_READ)
        pic, fixed = extractor.pic_at(time)
        mask = SLICE_FIELD
        if fixed and not extractor.pic_changes(time - CHANGE_BEFORE_READ, time + CHANGE_AFTER_READ):
            mask |= PIC_FIELD
        return (slices or 0) << 4 | ((pic or 0) << 8 & mask), mask, slices is None or bool(changes)

    # a counter counts from the last write to it, which clears it, or the end of a dec reset
    start = max([case.startup] + [other.cycle for other in case.host
                                  if other.kind == "write" and other.address == action.address
                                  and other.cycle < time])
    cleared = reset_end(case, "dec", time)
    if cleared is not None and cleared > start:
        start = cleared
    times = getattr(extractor, COUNTER_TIMES[action.address])
    count = len([when for when in times if start < when <= time])
    return count, PREDICTED_REGISTERS[action.address], near(times, start) or near(times, time)


def predict_registers(case, warnings):
    """Fill in the expected value of every read that the case leaves to the model."""
    for action in case.host:
        if not action.predicted:
            continue
        time = read_time(case, action)
        values = [register_value(case, run, action, time) for run in case.runs]
        value, mask, doubtful = values[0]
        if action.address == EXTRACT_STATUS and any(other & PIC_FIELD != value & PIC_FIELD
                                                    or not other_mask & PIC_FIELD
                                                    for other, other_mask, _ in values[1:]):
            mask &= ~PIC_FIELD
        action.data, action.mask = value & mask, mask
        if doubtful:
            warnings.append("read of 0x%04x at %d lies near a change of its value" % (action.address, time))
        if any(other & mask != value & mask for other, _, _ in values[1:]):
            warnings.append("read of 0x%04x at %d differs between the receive runs" % (action.address, time))
