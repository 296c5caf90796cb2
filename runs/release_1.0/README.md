# Release 1.0 Runs

## 1 Commits

Release 1.0 is commit 5249b4e. Its RTL is that of commit db4e79f, and the commits after it change
the model, the cases, the checks and the documents. Each run below names the commit that it ran.
The full-size run and the CI run started from clean clones with an empty build folder.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route | `make full` (seeds 1 to 4) | 5249b4e, clean clone | PASS: seeds 1, 3, 4 meet every clock and hold, seed 2 stopped |
| CI | `.ci/run` (`make -j4 test`) | 37dd3e8, clean clone | PASS in 34 minutes, coverage 97.53% |
| Every case | `tests/top/run.sh BUILD full` | 5249b4e | 49 of 49 pass, 734,194 checks |
| Full-length runs | `make long` | 068c7c1 | 3 of 3 pass (runs/full_length) |
| Gate-level smoke test | `make gate` | db4e79f | clean case passes, 1,268 checks |
| Four-state run | `tests/top/fourstate.sh BUILD` | db4e79f | 1,291 checks, no unknown output after reset |
| Units alone | `make ooc` | db4e79f | every unit meets its target |

## 2 Full-Size Place and Route

`make full` ran from a clean clone of commit 5249b4e in 54 minutes, 45 of them waiting for seed 2
to reach its time-out, while the CI run shared the machine. Synthesis gave 35,100 LUT4, 31,781
flip-flops and 133 DP16KD, and the placed design uses the following resources (seed 1). The
bitstream of seed 1 packs (in the build folder only).

```
Info:           TRELLIS_IO:      45/    365    12%
Info:               DP16KD:     133/    208    63%
Info:           TRELLIS_FF:   31781/  83640    37%
Info:         TRELLIS_COMB:   41917/  83640    50%
```

The routed frequencies in MHz are given in the following table. The netlist is identical to that
of runs 11 and 12 in runs/full_pnr, and so are the figures of every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 176.09 | stopped | 180.86 | 181.16 |
| dec_clk | 75 | 91.90 | stopped | 93.84 | 91.74 |
| tx_clk | 140 | 159.92 | stopped | 159.11 | 156.57 |
| ctl_clk | 50 | 91.86 | stopped | 84.08 | 85.18 |

Seeds 1, 3 and 4 meet every clock, and nextpnr reports no hold violation after routing and exits
with status 0 on each. rx_clk keeps 26% to 29% of margin, dec_clk 22% to 25%, tx_clk 12% to 14%
and ctl_clk 68% to 84%. Seed 2 stalled in the static placer's strict legalisation, as in runs 11
and 12, and was stopped after 2,700 s and reported failed.

```
full: nextpnr stopped for seed 2 after 2700 s
  dec_clk      75.00    91.90    2.45 PASS      0.465  0.357   0.108 PASS
  nextpnr exit status 0, 0 hold/min time violations after routing.
timing_check: committed seed PASS, 2 of 3 other seeds PASS
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources, build/full/seed1
floorplan_table: PASS: 19 regions, 41,851 LUTs in their own regions, placer log agrees
full: PASS
```

The worst dec_clk path of every seed runs from the playback switch through the forced link-down
into the link monitor's state, with 8.3 to 8.6 ns of routing between the diagnostics and merge
regions. The region table of seed 1 is in the specification, section 13, and the placement
picture of seed 1 is placement.png in this folder.

## 3 Every Case

The full list of 49 cases passed on commit 5249b4e in 1,024 s with eight cases side by side. The
crossing monitor saw no violation in any case. The closest used read came 30.3 µs after the last
write of its entry (pause_medium) and the closest write 14.6 µs after the last used read of its
entry (switch_collision), against the rule of 5 µs each way. The longest output line was 7,600 tx
cycles (pause_medium), the generator's wait limit, and the longest event-driven line 7,561 tx
cycles (mode_longest, the longest supported line). The deskew FIFOs peaked at 241 of 512 and the
queues at 29 waiting lines. The longest cases are given in the following table.

| Case | Simulated | Run time |
|---|---|---|
| bringup | 8,720 µs | 458 s |
| diag_capture_lost_timing | 48,878 µs | 429 s |
| diag_playback | 35,935 µs | 319 s |
| playback_link_reset | 34,241 µs | 300 s |
| diag_capture_picture_start | 35,826 µs | 286 s |
| full_picture | 9,808 µs | 184 s |

## 4 Units Alone

Every unit was routed alone with `make ooc` (seed 1) on commit db4e79f. The figures are given in
the following table.

| Unit | Target | Fmax | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| lane_rx | 187 | 229.73 | 311 | 237 | 0 |
| timing_gen | 187 | 215.52 | 977 | 1,032 | 0 |
| packetizer | 187 | 222.77 | 1,131 | 785 | 0 |
| rs_decoder | 100 | 141.66 | 5,812 | 4,572 | 3 |
| deframer | 100 | 154.70 | 134 | 76 | 0 |
| merge_extract | 100 | 113.49 | 3,805 | 2,568 | 4 |
| diagnostics | 100 | 109.87 | 3,225 | 3,330 | 49 |
| host_port | 67 | 155.74 | 929 | 723 | 0 |

The histogram update, which had 2% of margin before, reaches 142 MHz in a copy of the diagnostics
with the histogram on its own clock, and the unit is now limited by the rate meters' masked sum
at 109.87 MHz. The merge and extractor keeps 13% over its 100 MHz target.

## 5 Not Checked

The gate-level run covers the clean case only and has no routed delays. The four-state run and the
gate-level run have no crossing monitor. Seed 2 of the full-size run is reported failed because
nextpnr's static placer stalls in legalisation on it, not because of a timing figure.
