# Release 2.2.2 Runs

## 1 Commits

Release 2.2.2 mends the rule 3 fault of the release 2.2.1 image that the design review lists as K1.
Its RTL, constraints and synthesis are those of commit b27d65e, and the later commits change the
model and add cases, documents and records only. Every run below started from a clean clone with an
empty build folder, except the gate-level run, which took the netlist of run 27.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route (run 27) | `make full` (seeds 1 to 8) | b27d65e | PASS: all eight seeds meet every clock and hold; crossings, plan check, floorplan table, USERCODE pass |
| Repeat for the bitstream SHA-256 (run 28) | `make full SEEDS=1` | b27d65e, second clean clone | PASS: same netlist, same figures, same SHA-256 of the seed-1 bitstream |
| CI | `.ci/run` (`make -j4 test`), empty HOME | 6e1dcd2 | PASS in 14 minutes 59 seconds, 76 short cases (361,844 checks) in 523 s, coverage 98.40%, packetizer testbench and planted faults caught |
| Every case | `TOP_JOBS=8 tests/top/run.sh build/top_tb full` | 4329808 | 90 of 90 pass, 616,337 checks, in 12 minutes 8 seconds |
| Full-length runs | `make long` | 361efec | 4 of 4 pass, 130,972 checks |
| Gate level | `tests/gate/run.sh` on the netlist of run 27 | 361efec | clean, uncorrectable and r7_reset_tx pass (section 4) |
| Four-state run | `tests/top/fourstate.sh` | 361efec | 1,306 checks, no unknown output after reset |
| Units alone | `JOBS=6 make ooc` | 361efec | every unit meets its target (section 5) |

## 2 Fault and Its Cases

The new cases were run on a copy of commit c90e311 whose extractor, VERSION and testbench were
those of commit b3f52fa (release 2.2.1), with the model of commit e3cf698, and failed there:

| Case | Checks failed | Before the mend |
|---|---|---|
| rule3_inferred_twice | 12 of 3,275 | PICTURES `0000000b` where `0000000d`, BLANKED_PICTURES `00000004` where `00000006`, EXTRACT_STATUS PIC 3 where 4, CAPTURE_NEXT `0x10049` where `0x18049` |
| rule3_inferred_chain | 11 of 3,132 | PICTURES `00000007` where `00000009`, BLANKED_PICTURES `00000002` where `00000004`, CAPTURE_LINE `0x403c027` where `0x401c027` |
| rule3_inferred_whole | 2 of 3,079 | CAPTURE_LINE `0405c02f` where `0401802f`, CAPTURE_PICTURE `20004003` where `00000003` |

On the release 2.2.2 RTL and the final model the three cases pass with 9,482 checks.

## 3 Full-Size Place and Route

Run 27 synthesized the release netlist to 36,588 LUT4, 32,876 flip-flops and 133 DP16KD, on the
floorplan of run 23 (highest flip-flop share 0.77, merge). The eight seeds took 27 to 38 minutes
each. In MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk | 140 | 165.81 | 155.62 | 172.62 | 156.72 | 163.96 | 164.66 | 175.13 | 175.75 |
| dec_clk | 75 | 78.66 | 79.98 | 80.44 | 81.55 | 84.57 | 83.75 | 82.63 | 82.06 |
| tx_clk | 140 | 161.03 | 174.79 | 173.04 | 169.20 | 163.61 | 164.39 | 164.77 | 167.90 |
| ctl_clk | 50 | 96.68 | 89.47 | 90.24 | 92.34 | 86.48 | 70.82 | 70.70 | 98.10 |

```
timing_check: committed seed PASS, 3 of 3 judged seeds PASS, 4 of 4 measured seeds PASS
usercode_check: PASS: USERCODE 0x00020202, VERSION 0x00020202
58a93a5ca1f334b5efdd4e574b9287cf4d1a9bfa6beb517db77ae5ccf27cf460  splitter_top.bit
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 21 regions, 43,680 LUTs in their own regions, placer log agrees
full: PASS
```

The deframer lock to queue write gate path that failed seed 3 of run 25 is the worst dec_clk path
on six seeds, with 0.62 ns of slack on seed 1 (runs/full_pnr, run 27). placement.png in this folder
shows seed 1.

## 4 Gate Level

`tests/gate/run.sh` built the gate-level testbench on the netlist of run 27 in 1,097 s and ran:

| Case | Checks | Simulated | Time |
|---|---|---|---|
| clean | 1,353 | 379 µs | 32 s |
| uncorrectable | 1,159 | 345 µs | 27 s |
| r7_reset_tx | 2,011 | 669 µs | 55 s |

## 5 Units Alone

`make ooc` routed every unit alone with seed 1, in MHz:

| Unit | Target | Fmax | LUT4 | Flip-flops | EBRs |
|---|---|---|---|---|---|
| lane_rx | 187 | 192.38 | 324 | 239 | 0 |
| timing_gen | 187 | 239.64 | 978 | 1,192 | 0 |
| packetizer | 187 | 232.45 | 1,381 | 990 | 0 |
| rs_decoder | 100 | 141.32 | 5,824 | 4,572 | 3 |
| deframer | 100 | 154.70 | 134 | 76 | 0 |
| merge_extract | 100 | 120.45 | 4,092 | 2,866 | 4 |
| diagnostics | 100 | 112.45 | 4,053 | 3,888 | 49 |
| host_port | 67 | 145.56 | 902 | 723 | 0 |

## 6 Not Checked

`make equiv` was not run, because it no longer holds since release 2.2.1 (README, known issue 22).
The host_irq_n bounds after link_up, a domain reset and a bus time-out are still derived, not
measured. The model leaves some capture fields unchecked after a loss of more than a whole picture
(README, known issue 11).
