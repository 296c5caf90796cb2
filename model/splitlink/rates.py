# ============================================================================
# rates.py    Codeword failure and picture blanking rates
# ============================================================================

import argparse
import math
import sys

import numpy as np

from . import fields as f
from . import rs

# ----------------------------------------------------------------------------
# Reference picture
# ----------------------------------------------------------------------------

PICTURE_LINES = 2250
LINE_SECONDS = 4.2667e-6
BLOCK_SECONDS = 2 * (f.SB_COLUMNS / f.BLOCKS) / (f.RX_MHZ * 1e6)
PICTURE_SECONDS = PICTURE_LINES * LINE_SECONDS
PICTURE_BLOCKS = PICTURE_SECONDS / BLOCK_SECONDS
PICTURE_CODEWORDS = PICTURE_BLOCKS * f.LANES * f.CODEWORDS

SIMULATED_RATES = [1e-2, 1.5e-2, 2e-2, 3e-2]
ANALYTIC_RATES = [1e-6, 1e-5, 1e-4, 3e-4, 1e-3, 2e-3, 5e-3]
BURST_LENGTHS = [16, 32, 33, 36, 40, 64, 128]
BURST_BACKGROUND = 1e-4


def binomial_tail(rate, limit=rs.T):
    """P(more than limit symbol errors in one codeword)."""
    total = 0.0
    for count in range(limit + 1, rs.N + 1):
        term = math.comb(rs.N, count) * rate ** count * (1.0 - rate) ** (rs.N - count)
        total += term
        if term < total * 1e-18:
            break
    return total


def picture_blanking(codeword_failure):
    return -math.expm1(PICTURE_CODEWORDS * math.log1p(-codeword_failure))


# ----------------------------------------------------------------------------
# Monte Carlo
# ----------------------------------------------------------------------------

def decode_pattern(rng, positions):
    word = rs.encode(rng.integers(0, 256, rs.K))
    received = list(word)
    for position in positions:
        received[position] ^= int(rng.integers(1, 256))
    corrected, errors = rs.decode(received)
    return errors is None, errors is not None and corrected != word


def scattered(rng, rate, codewords, checked=200):
    """Return (failed, miscorrected, decoded) for codewords at a symbol error rate."""
    counts = rng.binomial(rs.N, rate, codewords)
    failed = miscorrected = decoded = 0
    small = np.flatnonzero(counts <= rs.T)[:checked]
    for index in small:
        detected, wrong = decode_pattern(rng, rng.choice(rs.N, counts[index], replace=False))
        if detected or wrong:
            raise AssertionError("pattern of %d errors not corrected" % counts[index])
        decoded += 1
    for index in np.flatnonzero(counts > rs.T):
        detected, wrong = decode_pattern(rng, rng.choice(rs.N, counts[index], replace=False))
        failed += 1
        miscorrected += int(wrong)
        decoded += 1
    return failed, miscorrected, decoded


def burst(rng, length, trials, background=BURST_BACKGROUND):
    """Fraction of bursts in one lane that leave at least one block bad."""
    bad = 0
    span = f.BLOCK_SYMBOLS
    for _ in range(trials):
        start = int(rng.integers(0, span))
        hit = np.zeros((2, f.CODEWORDS, rs.N), dtype=np.int32)
        for symbol in range(start, start + length):
            block, offset = divmod(symbol, span)
            if block < 2:
                hit[block, offset % 4, offset // 4] = 1
        hit |= (rng.random(hit.shape) < background).astype(np.int32)
        failed = False
        for block in range(2):
            for codeword in range(f.CODEWORDS):
                positions = np.flatnonzero(hit[block, codeword])
                if len(positions) > rs.T:
                    failed = True
                elif len(positions):
                    detected, wrong = decode_pattern(rng, positions)
                    failed |= detected or wrong
        bad += int(failed)
    return bad


# ----------------------------------------------------------------------------
# Budgets at four and eight slices
# ----------------------------------------------------------------------------

COLUMN_US = 2 / f.RX_MHZ
SHORTEST_LINE_US = float(f.SHORTEST_LINE_COLUMNS) * COLUMN_US
BLOCK_US = (f.SB_COLUMNS / f.BLOCKS) * COLUMN_US
TX_MHZ = f.RX_MHZ
TRAIL_US = f.TRAIL_CYCLES / TX_MHZ
HOLDOFF_US = 10240 / f.DEC_MHZ
LINE_WORDS_BYTES = 8
PARAMETER_PACKET_BYTES = f.BEAT_BYTES + f.PARAM_BYTES
PREPARATION_CYCLES = 20.5
LINE_JITTER_CYCLES = 8
CLOCK_ERROR = 200e-6
QUEUE_SLOTS = f.SLOTS

# The first chunk of a line can start right after the timing beat of the block
# that carries its start, up to 254 columns before the start itself.
EARLIEST_CHUNK_COLUMNS = f.BLOCK_COLUMNS - 1


def slice_budgets(slices):
    """Figures of an output line and of the merged stream at the shortest line, with full
    chunks of 3,840 / SLICES bytes."""
    chunk = f.chunk_limit(slices)
    chunk_beats = 1 + f.payload_beats(chunk)
    packet_bytes = f.BEAT_BYTES * chunk_beats
    per_output = slices // 2
    line_bytes = LINE_WORDS_BYTES + PARAMETER_PACKET_BYTES + per_output * packet_bytes
    words = line_bytes // 4
    send_us = (words + PREPARATION_CYCLES) / TX_MHZ

    # The trail ends at the first bit of the sync word, which leaves the pins
    # PREPARATION_CYCLES after the generator starts the line and reads its slot.
    line_start = TRAIL_US - PREPARATION_CYCLES / TX_MHZ
    last_read = line_start + send_us
    beats = slices * chunk_beats
    available = f.PACKET_BEATS * SHORTEST_LINE_US / BLOCK_US
    first_write = (QUEUE_SLOTS * SHORTEST_LINE_US - EARLIEST_CHUNK_COLUMNS * COLUMN_US
                   + 3 * BLOCK_US)
    outage_read = last_read - 2 * BLOCK_US
    return {
        "chunk": chunk,
        "per_output": per_output,
        "packet_bytes": packet_bytes,
        "line_bytes": line_bytes,
        "line_words": words,
        "preparation": PREPARATION_CYCLES,
        "send_cycles": words + PREPARATION_CYCLES,
        "send_us": send_us,
        "line_cycles": math.floor(SHORTEST_LINE_US * TX_MHZ * (1 - CLOCK_ERROR) - LINE_JITTER_CYCLES),
        "beats": beats,
        "first_beats": beats + 1 + f.payload_beats(f.PARAM_BYTES),
        "available_beats": available,
        "beats_used": 100 * beats / available,
        "first_beats_used": 100 * (beats + 1 + f.payload_beats(f.PARAM_BYTES)) / available,
        "latency_us": last_read,
        "row_margin_us": first_write - last_read,
        "descriptor_margin_us": first_write - line_start,
        "outage_read_us": outage_read,
        "holdoff_margin_us": HOLDOFF_US - outage_read,
        "playback_read_us": last_read,
        "output_gbps": per_output * packet_bytes * 8 / SHORTEST_LINE_US / 1e3,
    }


def budget_rows():
    """Rows of the budget table at eight and four slices, as text cells."""
    eight, four = slice_budgets(8), slice_budgets(4)

    def both(form):
        return [form(eight), form(four)]

    return [
        ["Output line, bytes"] + both(lambda b: "%d + %d + %d x %d = %s" % (
            LINE_WORDS_BYTES, PARAMETER_PACKET_BYTES, b["per_output"], b["packet_bytes"],
            "{:,}".format(b["line_bytes"]))),
        ["Output line, tx cycles to send"] + both(lambda b: "%d + %g = %g (%.2f µs)" % (
            b["line_words"], b["preparation"], b["send_cycles"], b["send_us"])),
        ["Tx cycles per shortest line"] + both(lambda b: "%d" % b["line_cycles"]),
        ["Merged packet beats per line"] + both(lambda b: "%d (%d) of %.1f, %.0f%% (%.0f%%)" % (
            b["beats"], b["first_beats"], b["available_beats"], b["beats_used"], b["first_beats_used"])),
        ["Pin-to-pin latency"] + both(lambda b: "%.2f µs" % b["latency_us"]),
        ["Row margin"] + both(lambda b: "%.2f µs" % b["row_margin_us"]),
        ["Descriptor margin"] + both(lambda b: "%.2f µs" % b["descriptor_margin_us"]),
        ["Last read after an outage, margin"] + both(lambda b: "%.2f µs, %.2f µs" % (
            b["outage_read_us"], b["holdoff_margin_us"])),
        ["Last read of a playback pass"] + both(lambda b: "%.2f µs" % b["playback_read_us"]),
        ["Output link, chunks and headers"] + both(lambda b: "%.2f Gb/s" % b["output_gbps"]),
    ]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows, headers):
    widths = [max(len(headers[column]), max(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def rate_text(value):
    return "0" if value == 0 else "%.2e" % value


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m splitlink.rates")
    parser.add_argument("output", nargs="?", default="doc/rates_table.rst")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=20000)
    parser.add_argument("--bursts", type=int, default=400)
    parser.add_argument("--budgets", action="store_true",
                        help="print the budgets at eight and four slices instead")
    args = parser.parse_args(argv)
    if args.budgets:
        print("\n".join(table(budget_rows(), ["Quantity", "Eight slices", "Four slices"])))
        return 0
    rng = np.random.default_rng(args.seed)

    rows = []
    for rate in ANALYTIC_RATES:
        failure = binomial_tail(rate)
        rows.append(["%.1e" % rate, "%.3f" % (rate * rs.N), rate_text(failure), "--", "--",
                     rate_text(picture_blanking(failure)), "analytic"])
    for rate in SIMULATED_RATES:
        failed, miscorrected, decoded = scattered(rng, rate, args.codewords)
        failure = failed / args.codewords
        rows.append(["%.1e" % rate, "%.3f" % (rate * rs.N), rate_text(failure), rate_text(binomial_tail(rate)),
                     "%d" % miscorrected, rate_text(picture_blanking(max(failure, 1e-300))), "simulated"])

    burst_rows = []
    for length in BURST_LENGTHS:
        clean = burst(rng, length, args.bursts, 0.0)
        noisy = burst(rng, length, args.bursts)
        burst_rows.append(["%d" % length, "%d" % ((length + 3) // 4), "%d" % args.bursts,
                           rate_text(clean / args.bursts), rate_text(noisy / args.bursts)])

    command = "python3 -m splitlink.rates %s --seed %d --codewords %d --bursts %d" % (
        args.output, args.seed, args.codewords, args.bursts)
    lines = [
        ".. generated by %s (PYTHONPATH=model), seed %d, %d codewords per simulated row, do not edit"
        % (command, args.seed, args.codewords),
        "",
        "The reference picture is 3,840 pixels wide with 2,250 lines of 4.267 µs and four 960-byte chunks",
        "per active line, so it spans {:,.0f} blocks or {:,.0f} codewords. A picture is counted as blanked"
        .format(PICTURE_BLOCKS, PICTURE_CODEWORDS),
        "when any of its codewords fails, because a bad block blanks the rest of its picture. Rows marked",
        "analytic use the binomial tail of more than eight errors in 255 symbols, because their rates are",
        "too low to simulate. Simulated rows decode every codeword that has more than eight errors and",
        "count the failures and miscorrections. The rates against symbol error rate are given in the",
        "following table.",
        "",
    ]
    lines += table(rows, ["SER", "Errors/cw", "Codeword failure", "Binomial tail", "Miscorrected",
                          "Picture blanking", "Method"])
    lines += [
        "",
        "A burst of L symbols in one lane puts at most ceil(L/4) errors in one codeword, because the",
        "four codewords of a block are interleaved symbol by symbol. Each burst starts at a random",
        "symbol of a block. The fraction of bursts that leave a bad block, alone and on a background",
        "symbol error rate of %.0e, is given in the following table." % BURST_BACKGROUND,
        "",
    ]
    lines += table(burst_rows, ["Burst symbols", "Most errors/cw", "Bursts", "Bad, alone",
                                "Bad, with background"])
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
