# ============================================================================
# source.py    Picture source and merged beat stream
# ============================================================================

import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

from . import fields as f


@dataclass
class PictureSpec:
    width: int = 256
    height: int = 6
    total: int = 8
    slices: int = 4
    chunk_min: int = 48
    chunk_max: int = 200
    line_period: object = f.SHORTEST_LINE_COLUMNS
    pause_lines_after: object = 0
    corrupt_pcrc: bool = False
    bpp: int = 8 * 16
    spread: bool = False
    packed: bool = False
    lag: int = 0
    first_lc: int = None
    first_pic: int = None
    slices_field: int = None
    chunk_field: int = None
    swidth_field: int = None
    omit_parameter: bool = False
    chunk_overrides: list = field(default_factory=list)    # (line, slice, length)
    extra_chunks: list = field(default_factory=list)       # (line, after, slice, length)


class ScheduleError(ValueError):
    pass


# chunks of line L end before the timing beat of line L + WINDOW_LINES
WINDOW_LINES = 2


@dataclass
class Picture:
    index: int
    pic: int
    first_lc: int
    spec: PictureSpec
    params: f.Parameters
    payload: bytes
    first_line: int = 0


@dataclass
class SourceLine:
    index: int
    lc: int
    picture: int
    ln: int
    ps: int
    column: int
    block: int
    col: int


@dataclass
class Packet:
    kind: int
    line: int
    slice: int
    header: f.PacketHeader
    payload: bytes
    positions: list = field(default_factory=list)
    extra: bool = False


@dataclass
class Source:
    blocks: int
    beats: np.ndarray
    timing: list
    lines: list
    pictures: list
    packets: list
    lead_columns: int
    end_column: int

    @property
    def superblocks(self):
        return self.blocks // f.BLOCKS


def exact_columns(value):
    """Line period in columns as an exact fraction, from a number or a text such as "896/3"."""
    if isinstance(value, str):
        return Fraction(value)
    return Fraction(value).limit_denominator(1000)


def block_of_column(column):
    """Return (global block, column within block) that signals a line start at column."""
    superblock, offset = divmod(column, f.SB_COLUMNS)
    if offset < f.HEADER_COLUMNS:
        return superblock * f.BLOCKS, 0
    block, col = divmod(offset - f.HEADER_COLUMNS, f.BLOCK_COLUMNS)
    return superblock * f.BLOCKS + block, col


def column_of_block(block, col=0):
    superblock, index = divmod(block, f.BLOCKS)
    return superblock * f.SB_COLUMNS + f.HEADER_COLUMNS + index * f.BLOCK_COLUMNS + col


def packet_beat_position(index):
    """Linear packet beat index -> (global block, beat 1..238)."""
    block, beat = divmod(index, f.PACKET_BEATS)
    return block, beat + 1


# ----------------------------------------------------------------------------
# Source build
# ----------------------------------------------------------------------------

def check_picture(index, spec):
    """Refuse a picture that the source order or the header format cannot carry."""
    if spec.slices not in f.SLICE_COUNTS:
        raise ValueError("picture %d: %d slices, the source sends 4 or 8" % (index, spec.slices))
    limit = f.chunk_limit(spec.slices)
    if not 1 <= spec.chunk_min <= spec.chunk_max <= limit:
        raise ValueError("picture %d: chunks of %d to %d bytes, %d slices take 1 to %d"
                         % (index, spec.chunk_min, spec.chunk_max, spec.slices, limit))
    for line, slice_index, length in spec.chunk_overrides:
        if not 0 <= line < spec.height or not 0 <= slice_index < spec.slices:
            raise ValueError("picture %d: no chunk %d on active line %d to override"
                             % (index, slice_index, line))
        if not 1 <= length <= f.MAX_CHUNK:
            raise ValueError("picture %d: chunk of %d bytes has no valid header" % (index, length))
    for line, after, slice_index, length in spec.extra_chunks:
        if not 0 <= line < spec.height or not 0 <= after < spec.slices:
            raise ValueError("picture %d: no chunk %d on active line %d to follow"
                             % (index, after, line))
        if not 0 <= slice_index < f.MAX_SLICES or not 1 <= length <= f.MAX_CHUNK:
            raise ValueError("picture %d: extra chunk SLICE %d of %d bytes has no valid header"
                             % (index, slice_index, length))


def new_chunk(rng, picture, line, slice_index, length, extra=False):
    payload = bytes(rng.integers(0, 256, length, dtype=np.uint8))
    header = f.PacketHeader(f.TYPE_CHUNK, picture.pic, line.lc, line.ln, slice_index, length)
    return Packet(f.TYPE_CHUNK, line.index, slice_index, header, payload, extra=extra)


def build_source(pictures, rng, lead_columns=2 * f.SB_COLUMNS, tail_columns=12 * f.SB_COLUMNS,
                 first_lc=0, first_pic=0, max_gap=6):
    lines = []
    built = []
    position = Fraction(lead_columns)
    lc = first_lc
    pic = first_pic

    # line starts
    for index, spec in enumerate(pictures):
        if spec.first_lc is not None:
            lc = spec.first_lc
        if spec.first_pic is not None:
            pic = spec.first_pic
        period = exact_columns(spec.line_period)
        if period < f.SHORTEST_LINE_COLUMNS:
            raise ValueError("picture %d: line period %s below %s columns"
                             % (index, period, f.SHORTEST_LINE_COLUMNS))
        if not 1 <= spec.height <= spec.total or not 8 <= spec.total <= 4095:
            raise ValueError("picture %d: bad HEIGHT or TOTAL" % index)
        check_picture(index, spec)
        codec = bytes(rng.integers(0, 256, 110, dtype=np.uint8))
        largest = min(spec.chunk_max, f.chunk_limit(spec.slices))
        params = f.Parameters(spec.width, spec.height, spec.total, spec.slices, 0xFF, largest,
                              spec.bpp, codec, spec.width // spec.slices)
        for name, value in (("slices", spec.slices_field), ("chunk", spec.chunk_field),
                            ("swidth", spec.swidth_field)):
            if value is not None:
                setattr(params, name, int(value))
        payload = bytearray(params.pack())
        if spec.corrupt_pcrc:
            payload[127] ^= 0x01
        picture = Picture(index, pic, lc, spec, params, bytes(payload), len(lines))
        built.append(picture)
        for ln in range(spec.total):
            column = int(math.floor(position))
            block, col = block_of_column(column)
            lines.append(SourceLine(len(lines), lc, index, ln, int(ln == 0), column, block, col))
            lc = (lc + 1) % f.LC_MODULUS
            position += period
        position += spec.pause_lines_after * period
        pic = (pic + 1) & 0xFF

    end_column = int(math.ceil(position)) + tail_columns
    superblocks = end_column // f.SB_COLUMNS + 1
    blocks = superblocks * f.BLOCKS
    for previous, line in zip(lines, lines[1:]):
        if line.block == previous.block:
            raise ValueError("two line starts in block %d" % line.block)

    beats = np.full((blocks, f.DATA_COLUMNS, f.BEAT_BYTES), f.GAP_BYTE, dtype=np.uint8)
    timing = [f.TimingWord() for _ in range(blocks)]

    # packets of each line
    packets = []
    cursor = 0
    starts = [line.block for line in lines] + [blocks, blocks]
    for number, line in enumerate(lines):
        picture = built[line.picture]
        spec = picture.spec
        own_end = starts[number + 1]
        window_end = min(starts[number + WINDOW_LINES], starts[picture.first_line + spec.total])
        cursor = max(cursor, line.block * f.PACKET_BEATS + spec.lag)
        wanted = []
        if line.ps and not spec.omit_parameter:
            header = f.PacketHeader(f.TYPE_PARAM, picture.pic, line.lc, 0, 0, f.PARAM_BYTES)
            wanted.append(Packet(f.TYPE_PARAM, line.index, 0, header, picture.payload))
        if line.ln < spec.height:
            lengths = {(item[0], item[1]): item[2] for item in spec.chunk_overrides}
            extras = {}
            for item in spec.extra_chunks:
                extras.setdefault((item[0], item[1]), []).append(item[2:])
            for slice_index in range(spec.slices):
                length = int(rng.integers(spec.chunk_min, spec.chunk_max + 1))
                length = lengths.get((line.ln, slice_index), length)
                wanted.append(new_chunk(rng, picture, line, slice_index, length))
                for extra_slice, extra_length in extras.get((line.ln, slice_index), []):
                    wanted.append(new_chunk(rng, picture, line, extra_slice, extra_length, extra=True))
        needed = sum(1 + f.payload_beats(len(packet.payload)) for packet in wanted)
        if cursor + needed > window_end * f.PACKET_BEATS:
            raise ScheduleError(
                "picture %d line %d (LC %d) needs %d packet beats from packet beat %d, but its chunks "
                "must end before the timing beat of block %d, %d beats later"
                % (line.picture, line.ln, line.lc, needed, cursor, window_end,
                   window_end * f.PACKET_BEATS - cursor))
        slack = max(0, own_end * f.PACKET_BEATS - cursor - needed)
        for remaining, packet in zip(range(len(wanted), 0, -1), wanted):
            share = min(max_gap, slack // (remaining + 1))
            gap = int(rng.integers(0, share + 1)) if share > 0 else 0
            if spec.spread:
                gap = slack // (remaining + 1)
            if spec.packed:
                gap = 0
            cursor += gap
            slack -= gap
            if packet.kind == f.TYPE_CHUNK and packet.slice == 0 and not packet.extra \
                    and cursor >= own_end * f.PACKET_BEATS:
                raise ScheduleError(
                    "picture %d line %d (LC %d): slice 0 would start at packet beat %d, after the timing "
                    "beat of the next line in block %d" % (line.picture, line.ln, line.lc, cursor, own_end))
            size = 1 + f.payload_beats(len(packet.payload))
            padded = packet.header.pack() + packet.payload.ljust((size - 1) * f.BEAT_BYTES, b"\0")
            for beat_number in range(size):
                block, beat = packet_beat_position(cursor + beat_number)
                packet.positions.append((block, beat))
                chunk = padded[beat_number * f.BEAT_BYTES:(beat_number + 1) * f.BEAT_BYTES]
                beats[block, beat, :] = np.frombuffer(chunk, dtype=np.uint8)
            first_block = packet.positions[0][0]
            if timing[first_block].fhb == 0:
                timing[first_block].fhb = packet.positions[0][1]
            cursor += size
            packets.append(packet)

    for line in lines:
        word = timing[line.block]
        word.ls, word.ps, word.col, word.lc = 1, line.ps, line.col, line.lc

    source = Source(blocks, beats, timing, lines, built, packets, lead_columns, end_column)
    write_timing_beats(source)
    return source


def write_timing_beats(source):
    for block, word in enumerate(source.timing):
        value = word.pack()
        data = [(value >> (8 * (index % 4))) & 0xFF for index in range(f.BEAT_BYTES)]
        source.beats[block, 0, :] = data


def refresh_payloads(source):
    """Re-read every packet's payload from the beat stream after planting."""
    for packet in source.packets:
        data = b"".join(bytes(source.beats[block, beat]) for block, beat in packet.positions[1:])
        packet.payload = data[:packet.header.length]


def break_header_check(source, block, beat):
    """Invert the HCRC of the packet header at (block, beat), before the link encodes it."""
    if f.parse_header(bytes(source.beats[block, beat])) is None:
        raise ValueError("no packet header at block %d beat %d" % (block, beat))
    source.beats[block, beat, 14:16] ^= 0xFF


def plant_sync(source, block, beat, lane):
    """Make the scrambled wire column of lane at (block, beat) equal the sync pattern."""
    sequence = f.scramble_sequence(lane)
    index = block % f.BLOCKS
    for codeword in range(f.CODEWORDS):
        symbol = sequence[index * f.BLOCK_SYMBOLS + 4 * beat + codeword]
        source.beats[block, beat, 4 * lane + codeword] = f.SYNC[codeword] ^ symbol
    refresh_payloads(source)
