# Release 2.2 Runs

## 1 Commits

Release 2.2 finds and removes the cause of the placer stall of release 2.1, makes the image
identifiable and brings the host-triggered capture to the top level. Its RTL is that of release
2.1 with VERSION 0x00020200 (commit 1d35a56), its synthesis folds small synchronous resets into
the data path (commit 3dc4567), and its floorplan and flow are those of commit ca47f21. Every run
below started from a clean clone with an empty build folder, except where the table says otherwise.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route (run 23) | `make full` (seeds 1 to 8) | ca47f21 | PASS: all eight seeds meet every clock and hold; crossings, plan check, floorplan table, USERCODE pass |
| Repeat for the bitstream SHA-256 (run 24) | `make full SEEDS=1` | ca47f21, second clean clone | PASS: same netlist, same figures, same SHA-256 of the seed-1 bitstream |
| CI, alone on the machine | `.ci/run` (`make -j4 test`), empty HOME | 8b2e229 | PASS in 19 minutes 32 seconds, 71 short cases (348,739 checks), coverage 98.12% |
| CI | `.ci/run` (`make -j4 test`), empty HOME | ca47f21 | PASS in 23 minutes 21 seconds beside runs 23 and 24 |
| Every case | `TOP_JOBS=3 tests/top/run.sh build/top_tb full` | 8b2e229 | 81 of 81 pass, 585,781 checks |
| Full-length runs | `TOP_JOBS=2 make long` | 8b2e229 | 4 of 4 pass, 130,968 checks |
| Gate level | `make gate` | 8b2e229 | clean, uncorrectable and r7_reset_tx pass (section 6) |
| Four-state run | `tests/top/fourstate.sh` | 8b2e229 | 1,299 checks, no unknown output after reset |
| Full-size place and route (run 22) | `make full` (seeds 1 to 8) | 041d082 | not finished: seed 6 routed and failed dec_clk at 72.25 MHz; the other seven were still routing after about 80 minutes when the records were written |
| Full-size place and route (run 19) | `make full` (seeds 1 to 8) | 330268f | PASS: seed 1 and 5 other seeds meet every clock and hold; seed 6 failed rx_clk, seed 3 hung in the refinement placer and was stopped |
| Stalled netlist, small resets folded | nextpnr, seed 1, floorplan of run 15 | RTL of 3747d8d, flow/synth.py of 3dc4567 | PASS: every clock and hold met |
| Stall reproduced and read | nextpnr, seed 1, with gdb reads | netlist and floorplan of 3747d8d | stalled in the legaliser, lane1_rx (section 2) |
| Stall report | `flow/full.sh BUILD "1"`, `PNR_TIMEOUT=720` | working tree of 1d35a56 with the floorplan of run 15 | seed stopped and reported (section 2) |
| Repeat for the bitstream SHA-256 | `make full SEEDS=1` | 041d082, second clean clone | stopped while routing, superseded by run 24 |
| CI | `.ci/run` (`make -j4 test`) | 88c1624 | PASS in 29 minutes 34 seconds beside the full-size runs, 71 short cases (348,739 checks), coverage 98.12% |
| Every case | `TOP_JOBS=3 tests/top/run.sh build/top_tb full` | 330268f | 81 of 81 pass, 585,781 checks |
| Full-length runs | `TOP_JOBS=2 make long` | 330268f | 4 of 4 pass, 130,968 checks |
| Gate level | `tests/gate/run.sh` on the netlist of flow/synth.py | release RTL and synthesis | clean, uncorrectable and r7_reset_tx pass (section 6) |
| Four-state run | `tests/top/fourstate.sh` | 330268f | 1,299 checks, no unknown output after reset |
| Units alone | `make ooc` | 330268f | every unit meets its target (section 8) |
| Planted fault F011 | `flow/faults.py run --only F011` | 7e82703 and 97cbd79 | missed by the four host-triggered cases, caught with eight_capture |

## 2 Placer Stall

Seed 1 of the netlist of commit 3747d8d (run 15 of runs/full_pnr) stalled again in the static
placer's strict legalisation, five minutes into the run, so the stall is reproducible. nextpnr's
`--debug-placer` printed nothing more in the legaliser, and the binary is stripped, so the placer's
Python interpreter was entered through gdb while it stalled and the binding of every cell written
out. Between reads 10 to 30 s apart no unplaced cell was placed, and the same 20 to 24 flip-flops
of lane[1].receiver.column_entry moved between three tiles. Those 35 flip-flops share rx_clk and
one LSR net, a tile takes flip-flops of one clock and LSR net only, and 195 of the 198 tiles of the
lane 1 receiver region held flip-flops of other sets, from the rx register block (78 tiles), the
lane 2 decode band (43) and the lane 2 receiver (14), which overlap it, and from other sets of the
region itself (60). Only 864 of the region's 1,584 flip-flop sites were used. The legaliser placed
the remaining 12 by ripping up others of the same set, and it has no limit for one cell.

Two causes lie in the project and one in the tool. Synthesis had made 496 synchronous resets on
fewer than 8 flip-flops out of data-path conditions, each an LSR net that takes a tile of its own,
and the floorplan let large regions overlap small ones. The legaliser cannot end when a set has no
tile, and the refinement placer after it cannot end when a strayed cell's search window holds no
site of its region. Synthesis now folds the small resets into the data path, and with that change
alone the RTL of commit 3747d8d placed and routed on seed 1 on its own floorplan (rx 167.36, dec 83.29, tx 154.15, ctl 78.19 MHz, no hold violation). The
floorplan now keeps the receivers to themselves, makes every region one rectangle and holds every
flip-flop share at or below 0.90 (specification, section 13.2). Five floorplans were placed on the
way, and the failures of four of them decided these rules (runs 18 to 21 of runs/full_pnr). The
stall was also read by `flow/full.sh` itself, on the old floorplan with a limit of 720 s:

```
seed 1 stall_report: 16661 cells unplaced, 22 moved between the two reads 30 s apart
seed 1 stall_report: moved in region lane1_rx: 22 cells, for example lane[1].receiver.column_entry_TRELLIS_FF_Q_19
seed 1 stall_report: flip-flop set clock $glbnet$domain_clk[2], LSR lane[1].receiver.unlock_now_LUT4_D_Z[1]: 22 moved, 23 of 35 placed
seed 1 stall_report: tiles of lane1_rx: 198, 3 with the moved set, 195 with flip-flops of other sets only, 0 without flip-flops
```

| Run | Netlist | Floorplan | Seed 1 |
|---|---|---|---|
| 15 | 3747d8d | release 2.1 | stalled in the legaliser, lane1_rx |
| 18 | 3747d8d | receivers x 2 to 19, exclusive | placed, rx_clk 132.12 MHz |
| 19 | release | receivers x 2 to 13, holes in region boxes | placed, 6 of 8 seeds pass, seed 3 hung in refinement |
| 20 | release and 3747d8d | one rectangle each, bands from x 14 | stalled in the legaliser, lane2_dec, every seed |
| 21 | 3747d8d, small resets folded | release 2.1 | placed and routed, every clock met |
| 21 | release, small resets folded | as run 20 | seed 1 stalled in the legaliser, lane2_rx |
| 22 | release, small resets folded | receivers x 2 to 15, rows shared evenly | seed 6 routed, dec_clk 72.25 MHz; the others routing |
| 23 | release, small resets folded | receivers x 2 to 13, lane 1 band x 2 to 75 below them | all eight seeds placed, routed and met every clock |

## 3 Full-Size Place and Route

Run 23 (`make full` from a clean clone of commit ca47f21) synthesized the release netlist to 36,585
LUT4, 32,874 flip-flops and 133 DP16KD, with 496 small synchronous resets folded into the data path,
the same netlist as runs 21 and 22. The receivers take columns 2 to 13, the rx register block
columns 14 to 27, the decode bands of lanes 0 and 1 span columns 2 to 75 below the receivers and
those of lanes 2 and 3 start at column 14 (specification, section 13.1). Every region is one
rectangle, and the floorplan check passed with a highest share of 0.77 (merge). Every seed passed
the strict legalisation after 582 to 702 iterations of analytic placement and took 22 to 25
minutes to place and route, while the eight seeds, the repeat of run 24 and a CI run shared the
machine. All eight met every clock with no hold violation, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk | 140 | 165.45 | 176.46 | 165.21 | 172.12 | 173.76 | 166.44 | 157.04 | 163.67 |
| dec_clk | 75 | 85.44 | 84.75 | 80.93 | 79.00 | 84.24 | 83.02 | 86.27 | 78.19 |
| tx_clk | 140 | 169.00 | 168.24 | 176.80 | 171.64 | 181.39 | 182.55 | 181.36 | 181.88 |
| ctl_clk | 50 | 91.88 | 79.94 | 77.59 | 83.24 | 84.52 | 83.29 | 85.58 | 78.23 |

```
timing_check: committed seed PASS, 3 of 3 judged seeds PASS, 4 of 4 measured seeds PASS
usercode_check: PASS: USERCODE 0x00020200, VERSION 0x00020200
4d0414a304e5d70879b19dcc8c28aa86ecb0bfeb9611a8f1c7b49a493fc62845  splitter_top.bit
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 21 regions, 43,691 LUTs in their own regions, placer log agrees
full: PASS
```

dec_clk keeps the least margin, 0.54 to 1.74 ns of slack, and its worst paths cross the die with
9.6 to 11.1 ns of routing (runs/full_pnr, run 23). placement.png in this folder shows seed 1.

Run 22 (commit 041d082), whose decode bands of lanes 1 to 3 started at column 16 beside receivers
in columns 2 to 15, took 2,085 to 3,451 iterations of analytic placement, and after about 80
minutes of routing seven seeds still had 48,000 to 64,000 overused wires. Its seed 6 routed first
and failed dec_clk at 72.25 MHz on a rate-meter adder chain spread over 31 rows of the east
diagnostics region (3.64 ns of logic, 10.20 ns of routing). A trial outside any commit with the
receivers in columns 2 to 13 and the lane 1 band on columns 2 to 75 less the lane 0 receiver, a cut
two rows deep, met every clock on seeds 1 and 2 and failed dec_clk at 72.41 MHz on seed 4
(runs/full_pnr, section 25). Run 23 keeps that geometry without the cut.

Run 19 (commit 330268f), the floorplan with receiver regions cut out of the regions around them and
without the synthesis change, passed `make full`. Its figures in MHz are given in the following
table; seed 3 hung in the refinement placer (runs/full_pnr, run 19).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk | 140 | 168.78 | 144.70 | hung | 152.11 | 144.28 | 136.35 | 167.90 | 141.58 |
| dec_clk | 75 | 79.08 | 85.06 | hung | 80.42 | 81.29 | 87.25 | 83.65 | 80.72 |
| tx_clk | 140 | 168.41 | 162.36 | hung | 172.59 | 166.72 | 164.66 | 167.53 | 169.46 |
| ctl_clk | 50 | 84.69 | 78.62 | hung | 74.53 | 79.92 | 81.58 | 82.64 | 83.92 |

## 4 Identification

The bitstream of every full-size run carries VERSION (0x00020200, read from rtl/ctl/host_pkg.sv) as
its JTAG USERCODE, which flow/usercode_check.py finds again in the packed bitstream. The seed-1
bitstream of run 23 has the SHA-256

```
4d0414a304e5d70879b19dcc8c28aa86ecb0bfeb9611a8f1c7b49a493fc62845  splitter_top.bit
```

and run 24, `make full SEEDS=1` from a second clean clone of the same commit in a build folder of
another path, wrote the same netlist JSON, byte for byte, the same seed-1 figures and a bitstream
with the same SHA-256. The two runs shared the machine with each other and with a CI run, so the
bitstream does not depend on the path of the build or on the load of the machine. It rests on the
tool versions below, as flow/versions.sh printed them in run 23. Run 19's seed-1 bitstream, of an
earlier floorplan, has the SHA-256 6b6a8183ad7b22b76ecc1466c337cada041222bf40ae8a506560ac78c0e3191e.

```
yosys          Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
read_slang     built into Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr-ecp5   "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
ecppack        Project Trellis ecppack Version 1.4-12-ge821bcb
verilator      Verilator 5.046 2026-02-28 rev conda-forge build 0
iverilog       Icarus Verilog version 13.0 (stable) (v13_0)
python3        Python 3.11.7
numpy          2.4.6
pytest         9.2.0
trellis-db     sha256 33ee70937701921f784b0c10b848133ce5f85e2a471c4d5a22ee15f6dfd69f0c of ECP5/LFE5U-85F, ECP5/timing and ECP5/tiledata
```

## 5 Host-Triggered Capture

The model takes the host action capture_now, which writes CAPTURE_CONTROL with TRIGGER_NOW and the
POST and trigger enable of the last arm. It anchors the capture at the first block that the
extractor starts after the write, predicts the record and the columns the rings keep, and the
checker compares both, every read-back column through a CRC of each block. The anchor was placed
from top-level runs at 154 to 166 rx cycles after a block's release, and the model refuses a write
within 64 rx cycles of its own figure of 160. The four cases, written from the documents, pass in
the plain and the coverage build and are in CI:

| Case | Checks | CAPTURE_TRIGGER | Shows |
|---|---|---|---|
| diag_capture_now | 1,422 | 0x0E900000 | four slices, state and next line start taken |
| eight_capture_now | 1,622 | 0x0F100000 | eight slices |
| diag_capture_now_down | 1,384 | 0x02100000 | link down at the trigger, STATE_TAKEN and NEXT_TAKEN 0, state registers 0 |
| diag_capture_now_no_next | 1,482 | 0x06900000 | state taken, the link down before the next line start, NEXT_TAKEN 0 |

Planted fault F011, drawn from the capture model lines of this release, gives the decoder-trigger
record the second failing lane. The four cases missed it, because none predicts a decoder trigger,
and tests/top/now.list now takes eight_capture as well, which catches it.

## 6 Gate Level

`make gate` ran the three cases of tests/gate/gate.list from a clean clone of commit 8b2e229, on
the netlist that flow/synth.sh wrote from the release RTL with the small resets folded, the netlist
of the release runs (its JSON is the same, byte for byte, in runs 22 to 24), with the project's
DP16KD model and without delays. The every-case run, `make long` and the four-state run shared the
machine with it.

| Case | Checks | Simulated | Run time |
|---|---|---|---|
| clean | 1,352 | 379 µs | 35 s |
| uncorrectable (the rest of a picture blanked on both outputs) | 1,158 | 345 µs | 37 s |
| r7_reset_tx (tx reset in mid-traffic, an access in its first cycle after) | 2,010 | 669 µs | 63 s |

The Verilator build of the netlist took 1,058 s and the whole run, synthesis included, 29 minutes
52 seconds, so it stays outside CI. An earlier run on the same netlist, beside the full-size runs
of run 22, gave the same checks in 46, 44 and 122 s after a build of 1,197 s, and before the
synthesis change the three cases passed on the netlist of commit 1d35a56 in 33, 30 and 57 s.

## 7 CI, Cases and Checks

`.ci/run` passed on a clean clone of commit 8b2e229 with an empty HOME, alone on the machine, in
19 minutes 32 seconds. It ran 71 short cases (348,739 checks) in 451 s with line coverage of 98.12%,
and caught every planted fault, F011 included.

```
faults: F011 model/splitlink/capture.py:1021 literal-plus-one caught by 'tests/top/run.sh build/top_tb now'
run.sh: short set, 71 cases in 451 s
cases: 71 passed, 0 failed
348739 passed, 0 failed
PASS line coverage 98.12% is at least 90.0%
test: every stage passed
real	19m31.775s
```

On commit ca47f21 it passed in 23 minutes 21 seconds beside runs 23 and 24, and on commit 88c1624
in 29 minutes 34 seconds beside run 22 and the gate-level run.

The full list of 81 cases passed on a clean clone of commit 8b2e229 in 1,208 s, three cases side by
side, with 585,781 checks, and `make long` its 4 cases in 257 s (130,968 checks). The four-state run
shows no unknown control output after reset (1,299 checks). The three ran side by side with the
gate-level run and gave the same figures as on commit 330268f, whose RTL is that of the release.

## 8 Units Alone

`make ooc` ran on commit 330268f, because VERSION sits in a package that every unit reads. Every
unit meets its target, and only the host port's figures moved.

| Unit | Target | Fmax | LUT4 | FF | EBR | Release 2.1 Fmax |
|---|---|---|---|---|---|---|
| lane_rx | 187 | 192.38 | 324 | 239 | 0 | 192.38 |
| timing_gen | 187 | 239.64 | 978 | 1,192 | 0 | 239.64 |
| packetizer | 187 | 236.85 | 1,371 | 989 | 0 | 236.85 |
| rs_decoder | 100 | 141.32 | 5,824 | 4,572 | 3 | 141.32 |
| deframer | 100 | 154.70 | 134 | 76 | 0 | 154.70 |
| merge_extract | 100 | 112.50 | 4,065 | 2,866 | 4 | 112.50 |
| diagnostics | 100 | 112.45 | 4,053 | 3,888 | 49 | 112.45 |
| host_port | 67 | 147.65 | 875 | 723 | 0 | 149.99 |

## 9 Not Checked

The output gearbox order, the DELAYF direction and the enable of the EBR output register are still
unconfirmed on a device (known issues 1 and 17 of the README). The flip-flop share limit rests on
one stalled floorplan and the floorplans that did not stall. The gate-level cases run without
delays.
