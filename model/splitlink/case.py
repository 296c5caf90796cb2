# ============================================================================
# case.py    Scenario files: source, channel, receiver and outputs
# ============================================================================

import difflib
import json
from dataclasses import dataclass, field

import numpy as np

from . import fields as f
from . import rs
from . import source as src
from . import timing
from . import transmit
from .receive import Knobs, LinkEvents, Receiver

DOMAIN_MHZ = {"rx": f.RX_MHZ, "dec": f.DEC_MHZ, "tx": f.RX_MHZ, "ctl": f.CTL_MHZ}
TX_RESET_MARGIN = 64
DEFAULT_REGISTERS = {0x300C: "period", 0x3010: "lines_per_picture"}
OUTAGE_REACH = 4000


class CaseError(Exception):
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
        for _ in range(repeat):
            out.append(src.PictureSpec(
                width=int(merged.get("width", 256)),
                height=int(merged.get("height", 6)),
                total=int(merged.get("total", 8)),
                slices=int(merged.get("slices", 4)),
                chunk_min=int(chunk[0]), chunk_max=int(chunk[1]),
                line_period=float(merged.get("line_period", 303.0)),
                pause_lines_after=int(merged.get("pause_lines_after", 0)),
                corrupt_pcrc=bool(merged.get("corrupt_pcrc", False)),
                bpp=int(merged.get("bpp", 128)),
                spread=bool(merged.get("spread", False)),
                lag=int(merged.get("lag", 0))))
    return out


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
    case.source = src.build_source(pictures, case.rng, lead, tail, int(spec.get("first_lc", 0)),
                                   int(spec.get("first_pic", 0)))

    for item in spec.get("channel", []):
        if item["type"] == "sync_in_payload":
            block, column = resolve_column(case, item["at"])
            src.plant_sync(case.source, block, column, int(item["lane"]))

    first_count = int(spec.get("first_count", 0))
    case.first_count = first_count
    case.lane_symbols = [transmit.lane_symbols(case.source.beats, lane, first_count).copy()
                         for lane in range(f.LANES)]
    case.events = LinkEvents()
    case.startup = int(spec.get("startup_cycles", 1000))
    case.events.rx_resets.append((0, case.startup))
    apply_symbol_errors(case)
    make_pins(case)
    make_host(case)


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
                   and p.slice == int(position.get("slice", 0))]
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


def column_cycle(case, block, column):
    return 2 * src.column_of_block(block, column) - case.origin


def resolve_cycle(case, position):
    if "us" in position:
        return float(position["us"]) * f.RX_MHZ
    if "cycle" in position:
        return float(position["cycle"])
    block, column = resolve_column(case, position)
    return column_cycle(case, block, column) + 2 * float(position.get("offset_columns", 0)) \
        + float(position.get("offset_cycles", 0))


def symbol_index(block, column, codeword):
    superblock, index = divmod(block, f.BLOCKS)
    return superblock * f.SB_SYMBOLS + f.HEADER_SYMBOLS + index * f.BLOCK_SYMBOLS + 4 * column + codeword


def cycle_symbol(case, cycle):
    return int(2 * (cycle + case.origin))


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
            superblock = int(item["superblock"]) if "superblock" in item else \
                resolve_column(case, item["at"])[0] // f.BLOCKS
            for lane in item.get("lanes", [item.get("lane", 0)]):
                base = superblock * f.SB_SYMBOLS
                for symbol in item.get("symbols", []):
                    case.lane_symbols[lane][base + int(symbol)] ^= error_values(rng, 1)[0]
                flips = int(item.get("sync_bits", 0))
                for bit in rng.choice(32, flips, replace=False):
                    case.lane_symbols[lane][base + int(bit) // 8] ^= np.uint8(1 << (int(bit) % 8))
        elif kind in ("sync_in_payload", "clock_stop", "bit_slip"):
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
                at = int(4 * resolve_cycle(case, item["at"])) + skew
                if int(item.get("direction", 1)) > 0:
                    nibbles = np.concatenate([nibbles[:at], nibbles[at:at + 1], nibbles[at:]])
                else:
                    nibbles = np.concatenate([nibbles[:at], nibbles[at + 1:]])
        streams.append(nibbles)
    total = int(2 * case.source.end_column - case.origin) - 8
    streams = [stream[:4 * total] for stream in streams]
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
        elif kind in ("read", "write"):
            action = HostAction(kind, address=parse_number(item["address"]),
                                data=parse_number(item.get("data", item.get("expect", 0))),
                                mask=parse_number(item.get("mask", 0xFFFFFFFF)))
            if "after_reset" in item:
                action.after_reset = item["after_reset"]
            else:
                action.cycle = int(round(resolve_cycle(case, item["at"])))
            case.host.append(action)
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
    ]


def run_once(case, knobs):
    log = []
    receiver = Receiver(case.cycles, case.origin, case.skews, case.events, knobs, log)
    extractor = receiver.run()
    end_time = len(case.cycles) - 1000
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
    return classify(case.runs, outages)
