# Release 2.0 Runs

## 1 Commits

Release 2.0 carries four or eight slices per line. Its RTL is that of commit 80b49e8, and the
commits after it up to cbbce6e add the model, the cases, the checks, a planted fault and the run
records. Every run below started from a clean clone of commit cbbce6e with an empty build folder,
except the units alone, which ran on the RTL of 80b49e8 in the working tree.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route | `make full` (seeds 1 to 4) | cbbce6e, clean clone | PASS: seeds 1 to 4 meet every clock and hold |
| CI | `.ci/run` (`make -j4 test`) | cbbce6e, clean clone | PASS in 15 minutes 53 seconds, coverage 97.91% |
| Every case | `TOP_JOBS=6 tests/top/run.sh build/top_tb full` | cbbce6e, clean clone | 67 of 67 pass, 527,688 checks |
| Full-length runs | `make long` | cbbce6e, clean clone | 4 of 4 pass, 130,960 checks |
| Gate-level smoke test | `make gate` | cbbce6e, clean clone | clean case passes, 1,350 checks |
| Four-state run | `tests/top/fourstate.sh build/fourstate` | cbbce6e, clean clone | 1,291 checks, no unknown output after reset |
| Units alone | `make ooc` | RTL of 80b49e8 | every unit meets its target |

## 2 Full-Size Place and Route

`make full` ran from a clean clone of commit cbbce6e in 53 minutes while the CI run and then the
case runs shared the machine. Synthesis gave 35,730 LUT4, 32,391 flip-flops and 133 DP16KD, and
the placed design uses the following resources (seed 1). The bitstream of seed 1 packs (in the
build folder only).

```
Info:           TRELLIS_IO:      45/    365    12%
Info:               DP16KD:     133/    208    63%
Info:           TRELLIS_FF:   32391/  83640    38%
Info:         TRELLIS_COMB:   42845/  83640    51%
```

The routed frequencies in MHz are given in the following table. The netlist is identical to that of
run 13 in runs/full_pnr, and so are the figures of every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 181.26 | 183.69 | 186.78 | 193.31 |
| dec_clk | 75 | 92.06 | 92.52 | 94.06 | 90.69 |
| tx_clk | 140 | 144.18 | 160.44 | 160.05 | 160.10 |
| ctl_clk | 50 | 78.00 | 68.35 | 73.57 | 70.87 |

All four seeds meet every clock, and nextpnr reports no hold violation after routing and exits
with status 0 on each. Seed 2, which stalled in the static placer's legalisation in the release
1.0 runs, placed and routed on this netlist. dec_clk keeps 21% to 25% of margin and rx_clk 29% to
38%. tx_clk keeps 14% on seeds 2 to 4, where the queue RAM output limits it as in release 1.0, but
3% on seed 1, where the worst path runs in the packetizer of output 1 from its phase register
through six LUTs into the enable of the chunk index, with 5.23 ns of its 6.94 ns in routing.

```
  tx_clk      140.00   144.18    0.21 PASS      0.737  0.269   0.468 PASS
  nextpnr exit status 0, 0 hold/min time violations after routing.
timing_check: committed seed PASS, 3 of 3 other seeds PASS
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources, build/full/seed1
floorplan_table: PASS: 19 regions, 42,802 LUTs in their own regions, placer log agrees
full: PASS
```

The worst dec_clk path of seed 1 stays inside the merge region, from the lanes' first block counts
through the block release compare (3.29 ns logic, 7.57 ns routing). On seeds 2 and 3 it runs
through extractor stage 3, and on seed 4 through the rate meters. The region table of seed 1 is
in the specification, section 13, and the placement picture of seed 1 is placement.png in this
folder.

## 3 CI

`.ci/run` ran `make -j4 test` in 15 minutes 53 seconds (95 minutes of CPU) while the full-size run
of section 2 shared the machine. The short list of 58 cases ran once, in the coverage build of the
top-level testbench, in 552 s after a 369 s build, and passed 323,824 checks with line coverage of
97.91%. The model's 179 tests, the RS decoder testbench (57,085 checks), the bridge testbench
(216,360), the SPI testbench (95) and the register-meeting testbench (20,335) pass. The planted
faults F002, F005, F006, F008 and F009 are each caught by their named check.

```
faults: F009 rtl/merge/chunk_extractor.sv:617 literal-plus-one caught by 'tests/top/run.sh build/top_tb eight'
run.sh: short set, 58 cases in 552 s
cases: 58 passed, 0 failed
323824 passed, 0 failed
PASS line coverage 97.91% is at least 90.0%
test: every stage passed
real	15m53.024s
```

## 4 Every Case and the Full-Length Runs

The full list of 67 cases passed in 544 s with six cases side by side, after the full-size run had
finished its first seed. The crossing monitor saw no violation in any case. The closest used read
came 30.3 µs after the last write of its entry (pause_medium) and the closest write 13.5 µs after
the last used read of its entry (eight_oversize_chunk), against the rule of 5 µs each way. The
slot monitor saw no queue row outside its slot or ring entry in any case. The longest output line
was 7,600 tx cycles (source_pause), the generator's wait limit. The deskew FIFOs peaked at 241 of
512 (r8_bit_slip) and the queues at 29 waiting lines.

`make long` ran its four cases in 343 s after a 217 s build. The whole eight-slice picture
full_picture_eight carries 2,160 active lines of eight 480-byte chunks at 4.267 µs lines, with
scattered errors and bursts, and matches the model bit for bit at the pins.

```
full_picture_eight pass
  full_picture_eight simulated 9808 us in 220 s
  full_picture_eight rates: chunk payload 6.912 Gb/s over the sent pictures, 7.200 Gb/s over their 2160 lines with chunks (1 sent pictures at the pins)
  full_picture_eight levels: rx to dec FIFO peak 1 1 1 1, deskew peak 234, queue lines 29
  full_picture_eight crossing: 561980 writes, 527418 used reads, 0 violations, closest read 112.6 us after a write, closest write 15.3 us after a read
  full_picture_eight slots: 518400 chunk rows, 16 ring rows, 4 ring tags and 43560 descriptors written, 0 violations
```

## 5 Units Alone

Every unit was routed alone with `make ooc` (seed 1) on the RTL of commit 80b49e8. The figures are
given in the following table, and runs/ooc_merge, runs/ooc_diag and runs/ooc_tx give the changes.

| Unit | Target | Fmax | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| lane_rx | 187 | 229.73 | 311 | 237 | 0 |
| timing_gen | 187 | 239.64 | 978 | 1,192 | 0 |
| packetizer | 187 | 236.24 | 1,354 | 964 | 0 |
| rs_decoder | 100 | 141.66 | 5,812 | 4,572 | 3 |
| deframer | 100 | 154.70 | 134 | 76 | 0 |
| merge_extract | 100 | 114.56 | 4,055 | 2,737 | 4 |
| diagnostics | 100 | 110.93 | 3,246 | 3,334 | 49 |
| host_port | 67 | 148.24 | 917 | 723 | 0 |

## 6 Not Checked

The gate-level run covers the clean case only and has no routed delays. The four-state run and the
gate-level run have no crossing or slot monitor. Six short cases use bulk memory transfers, so in
CI only diag_playback and diag_capture move a memory over SPI.
