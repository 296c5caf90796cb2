# Out-of-Context Runs: Lane Receiver and Deframer

## 1 Design

The lane receiver (`lane_rx`) runs on rx_clk at 140 MHz and is timed alone at 187 MHz. The
super-block deframer (`deframer`) runs on dec_clk at 75 MHz and is timed alone at 100 MHz. The rx
register block (`rx_regs`) was also run once at 187 MHz for its figures. None of the three holds an
EBR, because the lane's 512 x 36 FIFO is a separate cell in the top level.

Every run used `flow/ooc.sh`, which synthesizes with Yosys (`read_slang`, `synth_ecp5 -nowidelut`)
and places and routes with nextpnr-ecp5 (`--85k --package CABGA554 --speed 7 --out-of-context`).
The commands were the following, with seed 2 run the same way.

```
flow/ooc.sh lane_rx  187 build/rx/ooc/lane_rx_s1  1 rtl/common/splitter_pkg.sv rtl/rx/lane_rx.sv
flow/ooc.sh deframer 100 build/rx/ooc/deframer_s1 1 rtl/common/splitter_pkg.sv rtl/rx/deframer.sv
flow/ooc.sh rx_regs  187 build/rx/ooc/rx_regs_s1  1 rtl/rx/rx_regs.sv
```

## 2 Results

The final figures are given in the following table. Fmax is the post-route figure of nextpnr.

| Unit     | Target  | Seed | Fmax       | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|----------|---------|------|------------|--------------|------------|--------|
| lane_rx  | 187 MHz | 1    | 219.39 MHz | 293          | 219        | 0      |
| lane_rx  | 187 MHz | 2    | 226.04 MHz | 293          | 219        | 0      |
| deframer | 100 MHz | 1    | 168.89 MHz | 95           | 67         | 0      |
| deframer | 100 MHz | 2    | 159.49 MHz | 95           | 67         | 0      |
| rx_regs  | 187 MHz | 1    | 228.57 MHz | 758          | 403        | 0      |

The worst path of lane_rx (seed 1) runs from the registered sync matches through the hunt decision
to the reset input of the position counter, four cells deep.

```
Info:   clk-to-q  0.46  0.46 Source exact_match_TRELLIS_FF_Q_1.Q
Info:      logic  0.21  3.63 Source sync_seen_LUT4_D_Z_LUT4_D.F
Info:      setup  0.36  4.56 Source position_TRELLIS_FF_Q_3.LSR
Info: 1.65 ns logic, 2.91 ns routing
Info: Max frequency for clock 'clk': 219.39 MHz (PASS at 187.00 MHz)
```

The worst path of the deframer (seed 2, 6.27 ns) runs from the super-block count through its
increment and the continuity compare back into the count.

## 3 Timing Closure of lane_rx

The first run (seed 1) failed at 138.16 MHz. Its worst path went from the per-byte mismatch counts
of the tolerant sync check through the sum of four counts, the compare against four, the unlock
decision and the clear of the 36-bit column entry, 7.24 ns in all.

```
Info: 2.64 ns logic, 4.60 ns routing
ERROR: Max frequency for clock 'clk': 138.16 MHz (FAIL at 187.00 MHz)
```

The compare was moved one cycle earlier, taken from the aligned words instead of the selected word,
and its result was registered. The second run (seeds 1 and 2) still failed, at 147.56 and
157.65 MHz. The worst path now decoded the 11-bit flywheel position, combined it with the match
result and again cleared the column entry.

The position decodes (header, seed load, sync check, end of blocks) were then registered one cycle
ahead, and every reload of the position clears them as well. The mismatch sum was split into two
pair sums with a register between, so the check moved from position 2 to position 3. The unlock
entry therefore follows header column 1 instead of replacing it. The position reload in the hunt no
longer waits for the lock decision, because a lock happens at position 0 and reloads position 1 in
either case. The third run met 187 MHz on both seeds, at 220.65 and 199.92 MHz.

The mismatch count was last changed from `$countones` to a bit-by-bit sum, because Icarus
miscounts `$countones` of a variable part-select. The fourth run gave the same cell counts and the
figures of section 2.

The effect of each step is given in the following table.

| Run | Change                                        | Seed 1     | Seed 2     |
|-----|-----------------------------------------------|------------|------------|
| 1   | none                                          | 138.16 MHz | not run    |
| 2   | sync check registered, one cycle earlier      | 147.56 MHz | 157.65 MHz |
| 3   | position decodes registered, pair sums staged | 220.65 MHz | 199.92 MHz |
| 4   | bit-by-bit mismatch count                     | 219.39 MHz | 226.04 MHz |

## 4 Not Checked

Only seeds 1 and 2 were run. The runs are out of context, so the paths from the IDDRX2F outputs
into lane_rx and from lane_rx into the FIFO are not timed here, and no hold figure is recorded.
The resource figures of the failed runs were not kept, because the flow stops before its summary
when nextpnr fails. These runs check timing and size only, never function.
