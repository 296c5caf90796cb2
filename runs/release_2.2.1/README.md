# Release 2.2.1 Runs

## 1 Commits

Release 2.2.1 mends the faults of the release 2.2 image that the design review lists as J1 to J8.
Its RTL, constraints and synthesis are those of commit d2bc1b2, and the later commits add the
packetizer testbench, documents and records only. Every run below started from a clean clone with
an empty build folder, except the gate-level run, which took the netlist of run 25.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route (run 25) | `make full` (seeds 1 to 8) | d2bc1b2 | PASS: seed 1 and seeds 2, 4 to 8 meet every clock and hold, seed 3 fails dec_clk at 71.07 MHz; crossings, plan check, floorplan table, USERCODE pass |
| Repeat for the bitstream SHA-256 (run 26) | `make full SEEDS=1` | d2bc1b2, second clean clone | PASS: same netlist, same figures, same SHA-256 of the seed-1 bitstream |
| CI | `.ci/run` (`make -j4 test`), empty HOME | d9e93ad | PASS in 15 minutes 45 seconds beside run 26, 75 short cases (358,570 checks) in 464 s, coverage 98.40%, packetizer testbench and planted faults caught |
| CI | `.ci/run` (`make -j4 test`), empty HOME | d2bc1b2 | PASS in 17 minutes 51 seconds beside run 25, 75 short cases (358,570 checks), coverage 98.40% |
| Every case | `TOP_JOBS=6 tests/top/run.sh build/top_tb full` | b405654 | 87 of 87 pass, 606,855 checks, in 13 minutes 48 seconds |
| Full-length runs | `TOP_JOBS=2 make long` | b405654 | 4 of 4 pass, 130,972 checks |
| Gate level | `make gate` | d2bc1b2, netlist of run 25 | clean, uncorrectable and r7_reset_tx pass (section 4) |
| Four-state run | `tests/top/fourstate.sh` | b405654 | 1,300 checks, no unknown output after reset |
| Units alone | `JOBS=6 make ooc` | b405654 | every unit meets its target (section 5) |
| Planted fault F003 | `flow/faults.py run --only F003` | 047d9ee | caught by `make top-tb` (bringup fails) in 11 minutes 19 seconds |

## 2 Faults and Their Cases

Each mended fault has a case of the project's testbenches that failed on the release 2.2 RTL before
the mend and passes after it. The failing lines below are from those runs.

| Fault | Case | Before the mend |
|---|---|---|
| Decoders held flushed (J1) | link_reset_held, tx_reset_held | `CODEWORDS hold_end of lane 0: 140, expected 216 +/- 24`; `meter set hold of lane 0 (window 2): 0 codewords, expected 60 +/- 32` |
| Bare line sync word (J2) | return_cut_short, return_cut_short_sweep, packetizer-tb | `link 0 expected line 55 at 290.944 us: line word 00000000 has LN 0 without PS`; `sync word at cycle 1501 followed by 0x00000000` |
| Source check at a line cut (J3) | packetizer-tb | `PCRC 0xd1acf975 at cycle 108650, 0xefbe9c15 over the bytes sent` |
| Locked lanes in rx reset (J4) | clock_loss_status | `pin host_irq_n at rx cycle 22890 reads 1, expected 0`; STATUS `00001f0e` where `0000000e` |
| Rule 3 without a clean set (J5) | rule3_unclean_total | PICTURES `00000008` where `0000000c`, BLANKED_PICTURES `00000004` where `00000008` |
| Gray pointer bound (J6) | flow/tests/test_crossings.py | with the capture period alone: `test_gray_pointer_bounded_by_launch_period` FAILED |
| F003 reported gone (J7) | flow/tests/test_faults.py | with line numbers alone: `test_row_moved_down` FAILED |

## 3 Full-Size Place and Route

Run 25 synthesized the release netlist to 36,585 LUT4, 32,876 flip-flops and 133 DP16KD, on the
floorplan of run 23 (highest flip-flop share 0.77, merge). The eight seeds took 33 to 42 minutes
each beside a CI run, the full list, the gate-level run and `make long`. In MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk | 140 | 162.26 | 165.13 | 180.21 | 157.80 | 144.20 | 171.85 | 159.54 | 153.87 |
| dec_clk | 75 | 78.76 | 79.00 | 71.07 | 82.99 | 79.62 | 80.85 | 78.44 | 79.15 |
| tx_clk | 140 | 171.35 | 159.13 | 178.19 | 168.15 | 175.38 | 173.61 | 155.30 | 169.69 |
| ctl_clk | 50 | 89.38 | 91.25 | 98.56 | 71.77 | 82.40 | 78.75 | 71.20 | 87.55 |

```
timing_check: committed seed PASS, 2 of 3 judged seeds PASS, 4 of 4 measured seeds PASS
usercode_check: PASS: USERCODE 0x00020201, VERSION 0x00020201
a98cb5df603cf0f97060ea59dda5a2e6aa745c91c3e580e5455ebed04f1e4879  splitter_top.bit
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 21 regions, 43,675 LUTs in their own regions, placer log agrees
full: PASS
```

Seed 3 failed dec_clk on the path from lane 0's deframer lock through the link monitor to the queue
0 tag write gate (12.57 ns of routing), which is the worst dec_clk path on four of the passing seeds
as well. The release's rule, the committed seed and one of seeds 2 to 4, is met, and no path was
changed for it (runs/full_pnr, run 25). placement.png in this folder shows seed 1.

## 4 Gate Level

`make gate` built the gate-level testbench on the netlist of run 25 in 1,146 s and ran:

| Case | Checks | Simulated | Time |
|---|---|---|---|
| clean | 1,353 | 379 µs | 38 s |
| uncorrectable | 1,159 | 345 µs | 40 s |
| r7_reset_tx | 2,011 | 669 µs | 66 s |

## 5 Units Alone

`make ooc` routed every unit alone with seed 1, in MHz:

| Unit | Target | Fmax | LUT4 | Flip-flops | EBRs |
|---|---|---|---|---|---|
| lane_rx | 187 | 192.38 | 324 | 239 | 0 |
| timing_gen | 187 | 239.64 | 978 | 1,192 | 0 |
| packetizer | 187 | 232.45 | 1,381 | 990 | 0 |
| rs_decoder | 100 | 141.32 | 5,824 | 4,572 | 3 |
| deframer | 100 | 154.70 | 134 | 76 | 0 |
| merge_extract | 100 | 117.84 | 4,122 | 2,866 | 4 |
| diagnostics | 100 | 112.45 | 4,053 | 3,888 | 49 |
| host_port | 67 | 146.91 | 935 | 723 | 0 |

## 6 Not Checked

The host_irq_n bounds after link_up, a domain reset and a bus time-out are derived, not measured.
The parameter check at a line cut is reached by the packetizer testbench only. `make equiv` no
longer holds, because the packetizer now differs from that of release 2.0 at a line cut.
