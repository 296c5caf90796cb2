# Lane Merge and Chunk Queue: Out-of-Context Runs

## 1 Result

The lane merge and chunk extractor (`merge_extract`) closes at 100 MHz out of context on both
seeds tried, against a dec_clk of 75 MHz. The chunk queue (`chunk_queue`) synthesizes to 32
DP16KD in 4096 x 4 mode, with the read data two read clocks after `row_read`. The final figures,
from run 6, are given in the following table.

| Unit            | Seed | Fmax routed | TRELLIS_COMB | TRELLIS_FF | DP16KD | RAMW |
|-----------------|------|-------------|--------------|------------|--------|------|
| merge_extract   | 1    | 126.45 MHz  | 3,830        | 2,568      | 4      | 16   |
| merge_extract   | 2    | 122.64 MHz  | 3,830        | 2,568      | 4      | 16   |

Yosys counts 2,728 LUT4, 348 CCU2C, 16 TRELLIS_DPR16X4 and 4 DP16KD for `merge_extract`, against
the estimate of 2,500 LUTs and 4 EBRs, so the unit is 9% over its LUT estimate. About 1,300 of
the LUT4 are the four CRC matrices (header CRC-16 on every beat, the parameter CRC-32 data,
byte-swap and advance terms).

The synthesis-only counts of the other two blocks are given in the following table.

| Unit          | LUT4  | CCU2C | TRELLIS_FF | DP16KD | TRELLIS_DPR16X4 |
|---------------|-------|-------|------------|--------|-----------------|
| chunk_queue   | 59    | 0     | 128        | 32     | 33              |
| dec_regs      | 1,267 | 399   | 848        | 0      | 0               |

The queue's LUT4 are the read multiplexers of the two distributed-RAM tables (32 x 57 descriptors,
8 x 9 ring tags). The register block holds 23 saturating 32-bit counters and its read multiplexer.

## 2 Commands

Both seeds were run side by side from the repository root:

```
flow/ooc.sh merge_extract 100 build/merge2/ooc_seed1 1 rtl/common/splitter_pkg.sv \
    rtl/common/crc_pkg.sv rtl/ctl/host_pkg.sv rtl/rs/rs_gf_pkg.sv rtl/merge/deskew_lane.sv \
    rtl/merge/chunk_extractor.sv rtl/merge/link_monitor.sv rtl/merge/merge_extract.sv
flow/ooc.sh merge_extract 100 build/merge2/ooc_seed2 2 (same files)
TMPDIR=/tmp yosys -p "read_slang --top chunk_queue rtl/common/splitter_pkg.sv \
    rtl/queue/chunk_queue.sv; synth_ecp5 -nowidelut -top chunk_queue; stat"
TMPDIR=/tmp yosys -p "read_slang --top dec_regs rtl/merge/dec_counter.sv rtl/merge/dec_regs.sv; \
    synth_ecp5 -nowidelut -top dec_regs; stat"
```

## 3 Runs

The runs that changed the design are given in the following table. Each row is a pair of seeds on
the RTL of that step.

| Run | Change before the run                               | Seed 1     | Seed 2     | Synthesis |
|-----|-----------------------------------------------------|------------|------------|-----------|
| 0   | first RTL, CRCs as unrolled shift loops             | not placed | not placed | 725 s, 3,769 LUT4 |
| 1   | CRCs as constant matrices                           | 79.47 MHz  | 77.95 MHz  | 24 s, 2,411 LUT4 |
| 2   | release decision pipelined over two stages          | 97.99 MHz  | 101.31 MHz | |
| 3   | uncorrectable-run trip registered                   | 106.55 MHz | 110.99 MHz | |
| 4   | deskew level maximum as a registered tree           | 134.93 MHz | 125.74 MHz | 2,491 LUT4 |
| 5   | chunks of a line may run past the next line start   | 128.22 MHz | 127.63 MHz | 2,627 LUT4 |
| 6a  | queue write hold-off, CRC package, two compare flags | 117.05 MHz | 116.29 MHz | |
| 6   | hold-off end and link-up decode registered          | 126.45 MHz | 122.64 MHz | 2,728 LUT4 |

**Run 0.** Yosys spent 693 s of 725 in abc9 on the XOR networks of the CRC functions, which were
written as unrolled shift loops, and the result was 3,769 LUT4. Each CRC term is now an
elaboration-time constant matrix, so every output bit is one flat XOR of exactly its input bits.
The parameter CRC-32 register is held advanced by one beat, which leaves one 128-input matrix
instead of two and turns the final check into a compare of two registers.

**Run 1.** Both seeds failed on the same path, from the verdict-queue head (distributed RAM read)
through the modular block-age subtractors into `matched` and the link state:

```
Info:   clk-to-q  0.46  0.46 Source lane[2].buffer.head_pop_..._TRELLIS_FF_Q.Q
Info:      setup  0.36  12.58 Source monitor.locked_seen_TRELLIS_FF_Q.LSR
Info: 4.06 ns logic, 8.52 ns routing
```

The lane heads and their age comparison are now registered, and a decision waits two cycles after
the previous one for the popped heads to arrive. Releases are at least 240 cycles apart, so this
costs no throughput.

**Runs 2 and 3.** The next path ran from the registered verdict flags through the run length add
and compare of the 16-codeword rule into the link state (10.20 ns on seed 1). The trip is now
registered, which takes the link down one cycle later. After that the worst path was the
maximum of the four deskew levels, three comparators in series, which became a registered tree.

**Run 4.** The worst path is now the line-count arithmetic of extractor stage 2, from `cur_lc`
through the line-number sum to the TOTAL compare:

```
Info:   clk-to-q  0.46  0.46 Source extractor.cur_lc_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.41 Source extractor.s2_wrap_TRELLIS_FF_Q.DI
Info: 3.34 ns logic, 4.07 ns routing
```

**Run 5.** The source may now send a line's last chunks after the timing beat of the next line,
as long as they end before the timing beat of the line after that (the specification, section
2.7). The extractor used to cut any chunk still in progress at a line start. It now keeps two
descriptor entries, the newest started line and the older line still being filled, and writes
either one when it changes. A third register holds the entry that a line start displaces, so a
bad block that starts a line can leave three writes waiting, which go out on consecutive cycles.
The older line closes at the next line start. A bad block now blanks from the older line when
that line is neither complete nor blanked, and from the newest line otherwise. A parameter packet
is taken only when its LC is that of its picture's first line. Run 4 was repeated on the RTL
before this change and gave the same figures. The extra state costs 136 LUT4 and 122 flip-flops.
The worst paths are now outside the new logic. On seed 1 it is the merged beat into the header
CRC-16 check, which is mostly routing, and on seed 2 the lane head compare of the block release:

```
Info:   clk-to-q  0.46  0.46 Source beat_TRELLIS_FF_Q_110.Q
Info:      setup  0.00  7.80 Source extractor.s1_header_residue_TRELLIS_FF_Q_14.DI
Info: 1.71 ns logic, 6.09 ns routing
```

**Run 6.** When the link leaves the up state, the link monitor now keeps the deskew buffers and
the extractor flushed for a hold-off of 10,240 dec cycles while the decoders run on, and the
deskew buffers then take blocks only from the first super-block that every deframer started
after the flush. Each queue row, descriptor, ring tag and timing event write is qualified by the
link state of the cycle in which it lands. The CRC functions moved into a package shared with
the packetizer, which leaves the extractor's CRC logic as it was. The two compares that ended the
longest dec_clk paths of the full design (cur_ln below HEIGHT into the opening of the newest line,
and a remaining-beat count of one into the descriptor enables) are now flags, updated together
with the values they compare. In run 6a the new hold-off compare ran into the link state and the
write qualifier:

```
Info:   clk-to-q  0.46  0.46 Source monitor.holdoff_count_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  8.54 Source extractor.q_row_write_TRELLIS_FF_Q_1.DI
Info: 1.92 ns logic, 6.63 ns routing
```

The end of the hold-off is now a register, the link-up decision of the next cycle is decoded from
the state and the down conditions alone, and the SLICES check of the parameter set comes from
stage 1. Run 5 repeated on the RTL before this change gave 126.89 and 128.19 MHz with 2,639
LUT4, so the change costs 89 LUT4, 39 CCU2C and 100 flip-flops. The worst paths of run 6 are the
block release compare on seed 1 (7.91 ns, as in run 4) and the parser's beat index decode on
seed 2 (8.15 ns, of which 6.03 ns is routing).

## 4 Chunk Queue Mapping

Left to itself, the memory mapper built the 4096 x 128 row RAM from 30 DP16KD in 2048 x 9 mode,
with a 2:1 multiplexer of 128 LUT4 between the RAMs and the tx output register. The RAM is now
written as 32 banks of 4096 x 4. Each bank maps to one DP16KD (DATA_WIDTH 4, REGMODE NOREG), so
the RAM output feeds the output register directly. The descriptor and ring tag tables map to
33 TRELLIS_DPR16X4 with asynchronous read.

## 5 Not Checked

Only seeds 1 and 2 were run, out of context and at 100 MHz. No run covers the floorplan, the
crossing of the 128-bit beat to the queues on the right of the die, or the tx-side timing of
the queue read port at 140 MHz. The chunk queue and the register block were synthesized but not
placed, and neither changed in run 5. The smoke simulation exercised the merge with lane skews up
to 29 columns. The deskew level peaked at 269 of 512 columns in steady traffic and at 478 during
realignment after a link drop. After run 5 it also covered chunks that run into the next line's
first block and further, a missing slice closed by the next line's slice 0, and bad blocks
while an older line was still being filled, all against a replay of the extraction rules and
once against the project model's extractor. No case covered a full event FIFO, a header error in
a good block, or a source that breaks the source order of the specification, section 2.7. After
run 6 the top-level testbench passed the cases clean, correctable, uncorrectable,
r1_back_to_back, r4_header_burst, r6_clock_drop, r7_reset_dec, rule1_lost_chunk and full_rate
against the model with its hold-off. Without the hold-off r6_clock_drop and r7_reset_dec fail
against the model (48 and 72 failed checks), so both cover it.

## 6 Second Release

The extractor of the second release takes the slice count per picture, refuses at acceptance a
chunk that does not fit it, and keeps one row offset per queue and four lengths per queue in each
line entry. `make ooc` on the RTL of commit 80b49e8 gives the figures below, seed 1.

| Unit          | Fmax routed | LUT4  | TRELLIS_FF | DP16KD | Release 1.0                    |
|---------------|-------------|-------|------------|--------|--------------------------------|
| merge_extract | 114.56 MHz  | 4,055 | 2,737      | 4      | 113.49 MHz, 3,805 LUT4, 2,568 FF |

The same sources on seed 2 reached 116.90 MHz in a run from the build folder. The worst path of
seed 1 is extractor stage 3, from the beat index through the picture and fill decisions into the
reset of the `fill` entry, with 2.48 ns of logic and 6.25 ns of routing. The descriptor table of
each queue grows from 57 to 77 bits per slot.
