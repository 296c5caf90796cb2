# ============================================================================
# capture.py    Capture read-back, recompute and expectations
# ============================================================================

import os
from dataclasses import dataclass, field

import numpy as np

from . import fields as f
from . import rs

CAPTURE_CONTROL = 0x2810
CAPTURE_ADDRESS = 0x2814
CAPTURE_DATA = 0x2818
CAPTURE_TRIGGER = 0x281C
CAPTURE_KEPT = 0x2820

RING_ENTRIES = 2048
POST_RESET = 512
ARM = 0x1
TRIGGERED = 0x2
ON_UNCORRECTABLE = 0x4
DONE = 0x10

# Entries read on each side of the blocks the recompute needs. The decoder
# holds a column 74 cycles beyond two blocks, and the lanes' rings are skewed
# by up to 32 columns more.
READ_MARGIN = 110


def control_word(post=POST_RESET, uncorrectable=True):
    return ARM | (ON_UNCORRECTABLE if uncorrectable else 0) | (post & 0x7FF) << 16


def block_tag(count, index):
    """Tag bits of an entry: [0] column 0, [2:1] block index, [3] bit 0 of the count."""
    return (index & 3) << 1 | (count & 1) << 3


# ----------------------------------------------------------------------------
# Recompute
# ----------------------------------------------------------------------------

@dataclass
class CapturedBlock:
    tag: int                  # block index | count bit 0 << 2, 0 to 7
    flags: list               # per lane, bit k set for an uncorrectable codeword k
    corrected: list           # per lane, symbols corrected in codewords 0 to 3
    columns: list             # per lane, (255, 4) corrected symbols

    @property
    def bad(self):
        return any(self.flags)


@dataclass
class Recomputed:
    blocks: list = field(default_factory=list)
    first_affected: tuple = None      # (LC, PIC) for the first bad block, PIC -1 when not seen
    whole_picture: bool = False       # the bad block carries a picture start (rule 2)
    notes: list = field(default_factory=list)


def lane_blocks(entries):
    """Complete blocks of one lane's entries, as (tag, (255, 4) symbols) in ring order."""
    out = []
    index = 0
    while index < len(entries):
        column, tag = entries[index]
        if not tag & 1:
            index += 1
            continue
        block = entries[index:index + rs.N]
        if len(block) == rs.N and not any(item[1] & 1 for item in block[1:]):
            words = np.array([item[0] for item in block], dtype=np.uint32)
            symbols = np.stack([(words >> np.uint32(8 * k)) & np.uint32(0xFF) for k in range(4)],
                               axis=1).astype(np.uint8)
            out.append(((tag >> 1) & 7, symbols))
            index += rs.N
        else:
            index += 1
    return out


def decode_lane_block(symbols):
    columns = symbols.copy()
    flags, corrected = 0, []
    for codeword in range(f.CODEWORDS):
        word, errors = rs.decode(symbols[:, codeword])
        if errors is None:
            flags |= 1 << codeword
            corrected.append(0)
        else:
            columns[:, codeword] = word
            corrected.append(errors)
    return flags, corrected, columns


def matched_blocks(entries_by_lane):
    """Blocks complete in every lane, matched by tag in ring order."""
    per_lane = [lane_blocks(entries_by_lane[lane]) for lane in range(f.LANES)]
    tags = [tag for tag, _ in per_lane[0]]
    out = []
    for tag in tags:
        found = [next((symbols for other, symbols in blocks if other == tag), None) for blocks in per_lane]
        if any(item is None for item in found):
            continue
        decoded = [decode_lane_block(symbols) for symbols in found]
        out.append(CapturedBlock(tag, [item[0] for item in decoded], [item[1] for item in decoded],
                                 [item[2] for item in decoded]))
    return out


def timing_word(block):
    for lane in range(f.LANES):
        if not block.flags[lane]:
            column = block.columns[lane][0]
            return f.TimingWord.unpack(int(sum(int(column[k]) << (8 * k) for k in range(4))))
    return None


def recompute(entries_by_lane):
    """Decode every complete block of a capture and redo rule 1 of the blanking rules for the
    first bad block.

    ENTRIES_BY_LANE maps each lane to its entries, oldest first, as (column word, tag word)."""
    result = Recomputed(matched_blocks(entries_by_lane))
    newest = None             # (LC, PS) of the newest started line
    filling = None            # [LC, PIC, slices ended] of the line being filled
    pic = None
    packet = None             # [header, beats left]
    hunting = True
    for block in result.blocks:
        word = timing_word(block)
        if block.bad:
            if filling is not None and filling[2] < f.IMAGE_SLICES:
                result.first_affected = (filling[0], filling[1])
            elif newest is not None:
                lc, ps = newest
                result.first_affected = (lc, -1 if pic is None else (pic + 1 if ps else pic) & 0xFF)
            result.whole_picture = bool(word is not None and word.ls and word.ps)
            return result
        if word.ls:
            newest = (word.lc, word.ps)
        start = 1
        if hunting:
            if word.fhb == 0 or word.fhb > f.PACKET_BEATS:
                continue
            start, hunting = word.fhb, False
        for beat in range(start, f.DATA_COLUMNS):
            data = bytes(b for lane in range(f.LANES) for b in block.columns[lane][beat])
            if packet is not None:
                packet[1] -= 1
                if packet[1] == 0:
                    if packet[0].kind == f.TYPE_CHUNK and filling is not None and filling[0] == packet[0].lc:
                        filling[2] = max(filling[2], packet[0].slice + 1)
                    packet = None
                continue
            if data == f.GAP_BEAT:
                continue
            header = f.parse_header(data)
            if header is None:
                hunting = True
                result.notes.append("header error in block with tag %d" % block.tag)
                break
            pic = header.pic
            if header.kind == f.TYPE_CHUNK and (filling is None or filling[0] != header.lc):
                filling = [header.lc, header.pic, header.slice]
            packet = [header, f.payload_beats(header.length)]
    result.notes.append("no bad block among the complete blocks")
    return result


# ----------------------------------------------------------------------------
# Read-back files and comparison
# ----------------------------------------------------------------------------

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                words.append(int(line, 16))
    return words


def read_folder(folder, name):
    """Entries of every lane from the read repeat frames NAME0.txt to NAME3.txt of a run folder."""
    entries = {}
    for lane in range(f.LANES):
        words = read_words(os.path.join(folder, "%s%d.txt" % (name, lane)))
        entries[lane] = [(words[2 * k], words[2 * k + 1]) for k in range(len(words) // 2)]
    return entries


def compare(result, expectations):
    """Problems found between a recompute and the capture_expect records of one capture.

    Each expectation is a list of tokens after the capture name: ``block TAG FLAGS0..3
    CORRECTED...`` or ``first_affected LC PIC``."""
    problems = []
    blocks = {block.tag: block for block in result.blocks}
    for tokens in expectations:
        kind = tokens[0]
        if kind == "block":
            tag = int(tokens[1])
            flags = [int(value, 0) for value in tokens[2:6]]
            corrected = [int(value) for value in tokens[6:22]]
            block = blocks.get(tag)
            if block is None:
                problems.append("block with tag %d not complete in the capture" % tag)
                continue
            if block.flags != flags:
                problems.append("block %d: flags %s, expected %s" % (tag, block.flags, flags))
            found = [count for lane in block.corrected for count in lane]
            if found != corrected:
                problems.append("block %d: corrected %s, expected %s" % (tag, found, corrected))
        elif kind == "first_affected":
            wanted = (int(tokens[1]), int(tokens[2]))
            if result.first_affected != wanted:
                problems.append("first affected line %s, expected %s" % (result.first_affected, wanted))
        else:
            problems.append("unknown capture_expect %s" % kind)
    return problems
