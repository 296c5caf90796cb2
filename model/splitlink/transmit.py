# ============================================================================
# transmit.py    Lane encoding, framing and pin bit streams
# ============================================================================

import numpy as np

from . import fields as f
from . import rs


def lane_codewords(beats, lane):
    """Codewords of one lane for every block: array (blocks, 4, 255)."""
    blocks = beats.shape[0]
    out = np.zeros((blocks, f.CODEWORDS, rs.N), dtype=np.uint8)
    for codeword in range(f.CODEWORDS):
        out[:, codeword, :] = rs.encode_array(beats[:, :, 4 * lane + codeword])
    return out


def lane_symbols(beats, lane, first_count=0, jumps=()):
    """Wire symbols of one lane: headers in clear, blocks interleaved and scrambled.

    jumps holds (super-block, step) pairs: from that super-block on, the count
    carried in the headers is moved on by step.
    """
    blocks = beats.shape[0]
    superblocks = blocks // f.BLOCKS
    codewords = lane_codewords(beats, lane)
    interleaved = codewords.transpose(0, 2, 1).reshape(superblocks, f.BLOCKS * f.BLOCK_SYMBOLS)
    interleaved = interleaved ^ f.scramble_sequence(lane)[None, :]
    counts = [first_count + n + sum(step for start, step in jumps if n >= start) for n in range(superblocks)]
    headers = np.array([list(f.superblock_header(lane, count & 0xFF)) for count in counts], dtype=np.uint8)
    return np.concatenate([headers, interleaved], axis=1).reshape(-1)


# ----------------------------------------------------------------------------
# Wire order
# ----------------------------------------------------------------------------

def symbols_to_nibbles(symbols):
    """Two symbols per rx cycle -> four nibbles, nibble bit p = pair p, earliest first."""
    symbols = np.asarray(symbols, dtype=np.uint16)
    if len(symbols) % 2:
        symbols = np.append(symbols, 0)
    word = symbols[0::2] | (symbols[1::2] << 8)
    out = np.zeros((len(word), 4), dtype=np.uint8)
    for time in range(4):
        value = np.zeros(len(word), dtype=np.uint16)
        for pair in range(f.PAIRS):
            value |= ((word >> (4 * pair + 3 - time)) & 1) << pair
        out[:, time] = value
    return out.reshape(-1)


def nibbles_to_symbols(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.uint16).reshape(-1, 4)
    word = np.zeros(len(nibbles), dtype=np.uint16)
    for time in range(4):
        for pair in range(f.PAIRS):
            word |= ((nibbles[:, time] >> pair) & 1) << (4 * pair + 3 - time)
    out = np.zeros((len(word), 2), dtype=np.uint8)
    out[:, 0] = word & 0xFF
    out[:, 1] = word >> 8
    return out.reshape(-1)


SYNC_NIBBLES = symbols_to_nibbles(np.frombuffer(f.SYNC, dtype=np.uint8))


def nibbles_to_cycles(lanes):
    """Per-lane nibble streams -> one 64-bit rx_bits value per rx cycle."""
    cycles = min(len(stream) for stream in lanes) // 4
    out = np.zeros(cycles, dtype=np.uint64)
    for lane, stream in enumerate(lanes):
        quad = np.asarray(stream[:4 * cycles], dtype=np.uint64).reshape(cycles, 4)
        for time in range(4):
            for pair in range(f.PAIRS):
                bit = (quad[:, time] >> np.uint64(pair)) & np.uint64(1)
                out |= bit << np.uint64(16 * lane + 4 * pair + time)
    return out


def cycles_to_nibbles(cycles, lane):
    cycles = np.asarray(cycles, dtype=np.uint64)
    out = np.zeros((len(cycles), 4), dtype=np.uint8)
    for time in range(4):
        value = np.zeros(len(cycles), dtype=np.uint64)
        for pair in range(f.PAIRS):
            bit = (cycles >> np.uint64(16 * lane + 4 * pair + time)) & np.uint64(1)
            value |= bit << np.uint64(pair)
        out[:, time] = value.astype(np.uint8)
    return out.reshape(-1)
