# ============================================================================
# fields.py    Link format constants and field packing
# ============================================================================

from dataclasses import dataclass
from fractions import Fraction

import numpy as np

from .crc import crc8, crc16, crc32

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LANES = 4
PAIRS = 4
CODEWORDS = 4
SB_SYMBOLS = 4088
SB_COLUMNS = 1022
SB_RX_CYCLES = 2044
SB_BIT_TIMES = 4 * SB_RX_CYCLES
HEADER_COLUMNS = 2
HEADER_SYMBOLS = 8
BLOCKS = 4
BLOCK_COLUMNS = 255
BLOCK_SYMBOLS = 1020
DATA_COLUMNS = 239
PACKET_BEATS = 238
BEAT_BYTES = 16
SHORTEST_LINE_COLUMNS = Fraction(896, 3)

SYNC = bytes([0x15, 0xC8, 0xEA, 0x3D])
GAP_BYTE = 0xE7
GAP_BEAT = bytes([GAP_BYTE] * BEAT_BYTES)
TYPE_CHUNK = 0xC3
TYPE_PARAM = 0x5A
PARAM_BYTES = 128
MAX_CHUNK = 960
MAX_SLICES = 8
SLICE_COUNTS = (4, 8)
LINE_BYTES = 3840
MAX_WIDTH = 3840

LINE_SYNC = 0x1ACFFC1D
IDLE_WORD = 0x00000000
TRAIL_CYCLES = 18200
SLOTS = 32
RING_ENTRIES = 8
LC_MODULUS = 1 << 14

RX_MHZ = 140.0
DEC_MHZ = 75.0
CTL_MHZ = 50.0

# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------


def scrambler_bytes(lane, count=BLOCKS * BLOCK_SYMBOLS):
    state = 0x7FFFFF ^ (lane << 20)
    out = np.zeros(count, dtype=np.uint8)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = ((state >> 22) ^ (state >> 17)) & 1
            state = ((state << 1) | bit) & 0x7FFFFF
            value = (value << 1) | bit
        out[index] = value
    return out


_SCRAMBLE = {}


def scramble_sequence(lane):
    if lane not in _SCRAMBLE:
        _SCRAMBLE[lane] = scrambler_bytes(lane)
    return _SCRAMBLE[lane]


# ----------------------------------------------------------------------------
# Super-block header
# ----------------------------------------------------------------------------

def superblock_header(lane, count):
    check = crc16([lane & 3, count & 0xFF])
    return bytes(SYNC) + bytes([lane & 3, count & 0xFF, check >> 8, check & 0xFF])


def header_fields(symbols):
    """Return (lane, count, check_ok) of an 8-symbol header."""
    symbols = [int(s) for s in symbols]
    check = crc16(symbols[4:6])
    ok = symbols[6] == check >> 8 and symbols[7] == check & 0xFF
    return symbols[4], symbols[5], ok


# ----------------------------------------------------------------------------
# Timing word
# ----------------------------------------------------------------------------

@dataclass
class TimingWord:
    ls: int = 0
    ps: int = 0
    col: int = 0
    fhb: int = 0
    lc: int = 0

    def pack(self):
        return ((self.ls & 1) | (self.ps & 1) << 1 | (self.col & 0xFF) << 2
                | (self.fhb & 0xFF) << 10 | (self.lc & 0x3FFF) << 18)

    @classmethod
    def unpack(cls, value):
        return cls(value & 1, (value >> 1) & 1, (value >> 2) & 0xFF,
                   (value >> 10) & 0xFF, (value >> 18) & 0x3FFF)


# ----------------------------------------------------------------------------
# Packet header
# ----------------------------------------------------------------------------

@dataclass
class PacketHeader:
    kind: int
    pic: int
    lc: int
    ln: int
    slice: int
    length: int

    def pack(self):
        body = bytes([self.kind, self.pic & 0xFF, (self.lc >> 8) & 0x3F, self.lc & 0xFF,
                      (self.ln >> 8) & 0x0F, self.ln & 0xFF, self.slice & 0xFF, 0,
                      (self.length >> 8) & 0xFF, self.length & 0xFF, 0, 0, 0, 0])
        check = crc16(body)
        return body + bytes([check >> 8, check & 0xFF])


def parse_header(beat):
    """Return the PacketHeader of a beat, or None when it is not a valid header. Validity never
    depends on the picture, so the framing holds across a change of slice count."""
    beat = bytes(beat)
    check = crc16(beat[:14])
    if beat[14] != check >> 8 or beat[15] != check & 0xFF:
        return None
    kind = beat[0]
    length = beat[8] << 8 | beat[9]
    slice_index = beat[6]
    if kind == TYPE_CHUNK:
        if not 1 <= length <= MAX_CHUNK or slice_index >= MAX_SLICES:
            return None
    elif kind == TYPE_PARAM:
        if length != PARAM_BYTES or slice_index != 0:
            return None
    else:
        return None
    return PacketHeader(kind, beat[1], (beat[2] << 8 | beat[3]) & 0x3FFF,
                        (beat[4] << 8 | beat[5]) & 0xFFF, slice_index, length)


def payload_beats(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


# ----------------------------------------------------------------------------
# Slices and steering
# ----------------------------------------------------------------------------

def chunk_limit(slices):
    """Largest chunk that a picture of this slice count accepts."""
    return LINE_BYTES // slices


def steer(slice_index, slices):
    """(queue, chunk k) of a slice in a picture of this slice count."""
    return divmod(slice_index, slices // 2)


def queue_slices(half, slices):
    """Source slices of output link half, in the order of k."""
    if not slices:
        return []
    return [half * (slices // 2) + k for k in range(slices // 2)]


# ----------------------------------------------------------------------------
# Parameter set
# ----------------------------------------------------------------------------

@dataclass
class Parameters:
    width: int
    height: int
    total: int
    slices: int = 4
    half: int = 0xFF
    chunk: int = MAX_CHUNK
    bpp: int = 8 * 16
    codec: bytes = bytes(110)
    swidth: int = None

    @property
    def slice_width(self):
        if self.swidth is not None:
            return self.swidth
        return self.width // self.slices if self.slices else 0

    def pack(self, swidth=None):
        swidth = self.slice_width if swidth is None else swidth
        body = bytearray(124)
        body[0:2] = self.width.to_bytes(2, "big")
        body[2:4] = self.height.to_bytes(2, "big")
        body[4:6] = self.total.to_bytes(2, "big")
        body[6] = self.slices
        body[7] = self.half
        body[8:10] = swidth.to_bytes(2, "big")
        body[10:12] = self.chunk.to_bytes(2, "big")
        body[12:14] = self.bpp.to_bytes(2, "big")
        body[14:124] = bytes(self.codec)[:110].ljust(110, b"\0")
        return bytes(body) + crc32(body).to_bytes(4, "big")


def parse_parameters(payload):
    """Return (Parameters, pcrc_ok) of a 128-byte parameter set."""
    payload = bytes(payload[:PARAM_BYTES])
    ok = crc32(payload[:124]) == int.from_bytes(payload[124:128], "big")
    params = Parameters(
        width=int.from_bytes(payload[0:2], "big"),
        height=int.from_bytes(payload[2:4], "big"),
        total=int.from_bytes(payload[4:6], "big"),
        slices=payload[6],
        half=payload[7],
        chunk=int.from_bytes(payload[10:12], "big"),
        bpp=int.from_bytes(payload[12:14], "big"),
        codec=payload[14:124],
        swidth=int.from_bytes(payload[8:10], "big"),
    )
    return params, ok


def parameter_faults(params, pcrc_ok):
    """Reasons why a parameter set is not clean, none for a clean one."""
    if not pcrc_ok:
        return ["fails PCRC"]
    if params.slices not in SLICE_COUNTS:
        return ["has SLICES %d" % params.slices]
    faults = []
    if params.chunk > chunk_limit(params.slices):
        faults.append("has CHUNK %d above %d" % (params.chunk, chunk_limit(params.slices)))
    if params.slice_width * params.slices > MAX_WIDTH:
        faults.append("has SWIDTH %d, %d pixels in %d slices"
                      % (params.slice_width, params.slice_width * params.slices, params.slices))
    return faults


def parameters_clean(params, pcrc_ok):
    """Only a clean set gives its picture a slice count."""
    return not parameter_faults(params, pcrc_ok)


def regenerate_parameters(payload, half):
    """Parameter set of output link half: WIDTH, SLICES, HALF rewritten, PCRC recomputed."""
    body = bytearray(payload[:124])
    slices = body[6]
    swidth = int.from_bytes(body[8:10], "big")
    body[0:2] = ((swidth * slices // 2) & 0xFFFF).to_bytes(2, "big")
    body[6] = slices // 2
    body[7] = half
    return bytes(body) + crc32(body).to_bytes(4, "big")


# ----------------------------------------------------------------------------
# Output line word
# ----------------------------------------------------------------------------

def line_word(ln, blank, ps, half, pic):
    value = (ln & 0xFFF) | (blank & 1) << 12 | (ps & 1) << 13 | (half & 1) << 14 | (pic & 0xFF) << 16
    check = crc8([(value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF])
    return value | check << 24


def line_word_ok(value):
    check = crc8([(value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF])
    return value >> 24 == check and not value & 0x8000


def beats_to_words(data):
    data = bytes(data)
    return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]
