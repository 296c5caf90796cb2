#!/usr/bin/env python3
# ============================================================================
# make_vectors.py    Stimulus and expected output for rs_decoder
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from splitlink import rs  # noqa: E402

COLUMNS = 255
CODEWORDS = 4
DATA = 239
BLOCK_SYMBOLS = COLUMNS * CODEWORDS
T = 8


# ============================================================================
# Blocks
# ============================================================================

class Block:
    def __init__(self, rng):
        self.tag = rng.getrandbits(10)
        self.sent = [rs.encode([rng.getrandbits(8) for _ in range(DATA)]) for _ in range(CODEWORDS)]
        self.received = [list(codeword) for codeword in self.sent]
        self.expected = None
        self.errors = None

    def hit(self, column, codeword, value):
        self.received[codeword][column] ^= value

    def word(self, column, source):
        return sum(source[codeword][column] << (8 * codeword) for codeword in range(CODEWORDS))


def error_value(rng):
    return rng.randint(1, 255)


def scatter(block, codeword, count, rng):
    for column in rng.sample(range(COLUMNS), count):
        block.hit(column, codeword, error_value(rng))


def near_codeword(block, codeword, weight, rng):
    # A weight-17 codeword, part of which is added, leaves the received word
    # 17 - weight symbols from another codeword, so decoding lands there.
    data = [0] * DATA
    data[rng.randrange(DATA)] = rng.randint(1, 255)
    other = rs.encode(data)
    support = [column for column in range(COLUMNS) if other[column]]
    if len(support) != 2 * T + 1:
        sys.exit("make_vectors: single-symbol codeword has weight %d, not 17" % len(support))
    for column in rng.sample(support, weight):
        block.hit(column, codeword, other[column])


def burst(blocks, index, start, length, rng):
    for offset in range(length):
        position = start + offset
        target = index + position // BLOCK_SYMBOLS
        if target >= len(blocks):
            break
        within = position % BLOCK_SYMBOLS
        blocks[target].hit(within // CODEWORDS, within % CODEWORDS, error_value(rng))


# ============================================================================
# Reference decoding
# ============================================================================

class Tally:
    def __init__(self):
        self.codewords = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.miscorrected = 0
        self.symbols = 0
        self.zero_values = 0


def decode_blocks(blocks, tally):
    for block in blocks:
        block.expected = []
        block.errors = []
        for codeword in range(CODEWORDS):
            received = block.received[codeword]
            injected = sum(1 for a, b in zip(received, block.sent[codeword]) if a != b)
            detail = rs.decode_detail(received)
            corrected, errors = rs.decode(received)
            corrected = [int(symbol) for symbol in corrected]
            tally.codewords += 1
            tally.zero_values += sum(1 for value in detail["values"] if value == 0)

            # Cross-check the reference before it defines any expected value
            if injected <= T:
                if errors != injected or corrected != block.sent[codeword]:
                    sys.exit("make_vectors: model decode disagrees on a correctable codeword "
                             "(%d errors injected, model says %r)" % (injected, errors))
            if errors is None:
                if corrected != received:
                    sys.exit("make_vectors: model changed an uncorrectable codeword")
                tally.uncorrectable += 1
                corrected = list(received)
            else:
                if any(rs.syndromes(corrected)):
                    sys.exit("make_vectors: model output is not a codeword")
                if injected > T:
                    tally.miscorrected += 1
                tally.corrected += 1
                tally.symbols += errors
            block.expected.append(corrected)
            block.errors.append(errors)

    return blocks


# ============================================================================
# Cycle stream
# ============================================================================

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.expected = []

    def emit(self, reset, valid, start, tag, column, frame_error=0):
        self.cycles.append((reset, valid, start, tag, column, frame_error))
        return len(self.cycles) - 1

    def idle(self, count):
        for _ in range(count):
            self.emit(0, 0, 0, self.rng.getrandbits(10), self.rng.getrandbits(32))

    def reset(self, count, noisy):
        for _ in range(count):
            if noisy:
                self.emit(1, self.rng.getrandbits(1), self.rng.getrandbits(1),
                          self.rng.getrandbits(10), self.rng.getrandbits(32))
            else:
                self.emit(1, 0, 0, 0, 0)

    def column(self, word, start, tag, frame_error=0):
        return self.emit(0, 1, start, tag, word, frame_error)

    def expect(self, trigger, case, index, column, block):
        uncorrectable = sum(1 << codeword for codeword in range(CODEWORDS)
                            if block.errors[codeword] is None)
        corrected = sum((block.errors[codeword] or 0) << (4 * codeword)
                        for codeword in range(CODEWORDS))
        end = 1 if column == COLUMNS - 1 else 0
        self.expected.append((trigger, case, index, column, block.tag,
                              block.word(column, block.expected), end,
                              uncorrectable if end else 0, corrected if end else 0))


class Stalls:
    def __init__(self, rng, mode, gaps=(0,)):
        self.rng = rng
        self.mode = mode
        self.gaps = gaps
        self.run_mode = "none"
        self.run_left = 0

    def before_column(self):
        mode = self.mode
        if mode == "mixed":
            if self.run_left == 0:
                self.run_mode = self.rng.choice(["none", "random", "alternate"])
                self.run_left = self.rng.randint(20, 400)
            self.run_left -= 1
            mode = self.run_mode
        if mode == "random":
            return self.rng.randint(0, 3)
        if mode == "alternate":
            return 1
        return 0

    def before_block(self):
        return self.rng.choice(self.gaps)


def play_segment(stream, case, blocks, stalls, rng, reset_cycles=2, noisy_reset=False,
                 lead_columns=0, cut=None, misplace=None):
    stream.reset(reset_cycles, noisy_reset)

    # Columns ahead of the first block start are dropped
    for _ in range(lead_columns):
        stream.idle(stalls.before_column())
        stream.column(rng.getrandbits(32), 0, rng.getrandbits(10))

    for index, block in enumerate(blocks):
        stream.idle(stalls.before_block())
        for column in range(COLUMNS):
            if cut == (index, column):
                return
            stream.idle(stalls.before_column())
            start = 1 if column == 0 else 0
            tag = block.tag if start else rng.getrandbits(10)
            frame_error = 0
            if misplace == ("early", index, column):
                start, frame_error = 1, 1
            if misplace == ("missing", index, column):
                start, frame_error = 0, 1
            trigger = stream.column(block.word(column, block.received), start, tag, frame_error)
            if frame_error:
                # Output after a framing fault is unspecified, so run on unchecked until reset
                for _ in range(400):
                    stream.idle(stalls.before_column())
                    stream.column(rng.getrandbits(32), 0, rng.getrandbits(10))
                return
            if index >= 2:
                stream.expect(trigger, case, index - 2, column, blocks[index - 2])


# ============================================================================
# Cases
# ============================================================================

def mixed_errors(blocks, rng, beyond=0.0):
    for block in blocks:
        for codeword in range(CODEWORDS):
            if rng.random() < beyond:
                scatter(block, codeword, rng.randint(T + 1, 2 * T), rng)
            else:
                scatter(block, codeword, rng.randint(0, T), rng)


def case_clean(rng):
    return [Block(rng) for _ in range(8)]


def case_scatter(rng):
    blocks = [Block(rng) for _ in range(9 + 36 + 2)]
    for count in range(T + 1):
        for codeword in range(CODEWORDS):
            scatter(blocks[count], codeword, count, rng)
    mixed_errors(blocks[T + 1:], rng)
    return blocks


def case_burst(rng):
    blocks = [Block(rng) for _ in range(48)]
    lengths = list(range(1, 33)) + [32, 32, 32, 31, 29, 30, 17, 9, 25, 32, 28, 32, 32, 32]
    crossed = False
    for index in range(len(blocks)):
        if crossed:
            crossed = False
            continue
        length = lengths[index % len(lengths)]
        if index % 7 == 3:
            start = BLOCK_SYMBOLS - length // 2
        elif index % 11 == 5:
            start = BLOCK_SYMBOLS - length
        else:
            start = rng.randrange(BLOCK_SYMBOLS)
        burst(blocks, index, start, length, rng)
        crossed = start + length > BLOCK_SYMBOLS
    return blocks


def case_beyond(rng):
    blocks = [Block(rng) for _ in range(47)]
    for index, block in enumerate(blocks):
        kind = index % 5
        if kind == 0:
            for codeword in range(CODEWORDS):
                scatter(block, codeword, T + 1 + (index // 4 + codeword) % T, rng)
        elif kind == 1:
            heavy = (index // 4) % CODEWORDS
            for codeword in range(CODEWORDS):
                scatter(block, codeword, rng.randint(T + 1, 2 * T) if codeword == heavy
                        else rng.randint(0, T), rng)
        elif kind == 2:
            burst(blocks, index, rng.randrange(BLOCK_SYMBOLS - 64), rng.randint(33, 64), rng)
        elif kind == 3:
            for codeword in range(CODEWORDS):
                scatter(block, codeword, T + 1 if codeword % 2 == index % 2 else T, rng)
        else:
            for codeword in range(CODEWORDS):
                near_codeword(block, codeword, (9, 10, 12, 9, 11, 16)[(index // 5 + codeword) % 6], rng)
    return blocks


def case_mixed(rng, count, beyond=0.1):
    blocks = [Block(rng) for _ in range(count)]
    mixed_errors(blocks, rng, beyond)
    return blocks


def build(rng):
    stream = Stream(rng)
    tally = Tally()
    summary = []

    def segment(case, blocks, stalls, **options):
        first = len(stream.cycles)
        entries = len(stream.expected)
        decode_blocks(blocks, tally)
        play_segment(stream, case, blocks, stalls, rng, **options)
        summary.append((case, len(blocks), len(stream.expected) - entries,
                        len(stream.cycles) - first))

    segment("clean", case_clean(rng), Stalls(rng, "none"), reset_cycles=4)
    segment("scatter", case_scatter(rng), Stalls(rng, "none"))
    segment("burst", case_burst(rng), Stalls(rng, "none", gaps=(2,)))
    segment("beyond", case_beyond(rng), Stalls(rng, "none"))
    segment("stall_random", case_mixed(rng, 24), Stalls(rng, "random", gaps=(0, 1, 2, 5)))
    segment("stall_alternate", case_mixed(rng, 16), Stalls(rng, "alternate"))
    segment("stall_mixed", case_mixed(rng, 20), Stalls(rng, "mixed", gaps=(0, 0, 2, 3, 500)))
    segment("reset_mid", case_mixed(rng, 7), Stalls(rng, "none"), cut=(6, 120))
    segment("reset_noisy", case_mixed(rng, 10), Stalls(rng, "random", gaps=(0, 2)),
            reset_cycles=3, noisy_reset=True, lead_columns=37, cut=(9, 200))
    segment("reset_first_cycle", case_mixed(rng, 8), Stalls(rng, "none"), reset_cycles=1)
    segment("frame_early", case_mixed(rng, 6), Stalls(rng, "none"), misplace=("early", 5, 100))
    segment("frame_missing", case_mixed(rng, 6), Stalls(rng, "random"),
            misplace=("missing", 5, 0))
    segment("recover", case_mixed(rng, 8), Stalls(rng, "mixed", gaps=(0, 2)))
    stream.idle(4000)
    return stream, tally, summary


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="rs_decoder stimulus and expected output")
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    stream, tally, summary = build(rng)
    os.makedirs(arguments.outdir, exist_ok=True)
    banner = "# generated by tests/rs/make_vectors.py --seed %d\n" % arguments.seed

    with open(os.path.join(arguments.outdir, "stimulus.txt"), "w") as handle:
        handle.write(banner)
        handle.write("# rst valid block_start tag column frame_error_from_here\n")
        for reset, valid, start, tag, column, frame_error in stream.cycles:
            handle.write("%d %d %d %03x %08x %d\n" % (reset, valid, start, tag, column, frame_error))

    with open(os.path.join(arguments.outdir, "expected.txt"), "w") as handle:
        handle.write(banner)
        handle.write("# trigger_cycle case block index tag column block_end uncorrectable corrected\n")
        for trigger, case, index, column, tag, word, end, uncorrectable, corrected in stream.expected:
            handle.write("%d %s %d %d %03x %08x %d %x %04x\n"
                         % (trigger, case, index, column, tag, word, end, uncorrectable, corrected))

    lines = ["%-18s %6s %8s %8s" % ("case", "blocks", "columns", "cycles")]
    for case, blocks, entries, cycles in summary:
        lines.append("%-18s %6d %8d %8d" % (case, blocks, entries, cycles))
    lines.append("%-18s %6s %8d %8d" % ("total", "", len(stream.expected), len(stream.cycles)))
    lines.append("codewords %d, corrected %d (%d symbols), uncorrectable %d, miscorrected %d, "
                 "zero-valued corrections %d"
                 % (tally.codewords, tally.corrected, tally.symbols, tally.uncorrectable,
                    tally.miscorrected, tally.zero_values))
    with open(os.path.join(arguments.outdir, "cases.txt"), "w") as handle:
        handle.write(banner)
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
