# Release 2.1 Runs

## 1 Commits

Release 2.1 designs out the playback memory collision, makes the bit order of the input and
output gearboxes a setting, rebuilds the packetizer sequencer for tx_clk margin, and completes the
capture record and the status registers. Its RTL is that of commit a0794b9 and its floorplan that
of commit 3747d8d. Commit cc60686 tried another floorplan, which the release does not keep, and the
later commits change only documents, run records and the legend of the placement picture. Every run below started from a clean clone with an empty build
folder, except the equivalence check, which ran in the working tree of commit a0ec6ec, whose
packetizer is that of the release.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route | `make full` (seeds 1 to 4) | 3747d8d | FAIL: seed 1 stalled in the static placer's strict legalisation; seeds 2 to 4 meet every clock and hold |
| Full-size place and route | `make full` (seeds 1 to 4) | cc60686 | FAIL: seed 1 stalled again; seeds 2 to 4 meet every clock, dec_clk 79.97 to 88.15 MHz |
| CI | `.ci/run` (`make -j4 test`) | 3747d8d | PASS in 16 minutes 52 seconds, coverage 97.99% |
| Every case | `TOP_JOBS=5 tests/top/run.sh build/top_tb full` | 3747d8d | 76 of 76 pass, 577,958 checks |
| Full-length runs | `make long` | 3747d8d | 4 of 4 pass, 130,968 checks |
| Gate-level smoke test | `make gate` | 3747d8d | clean case passes, 1,352 checks |
| Four-state run | `tests/top/fourstate.sh build/fourstate` | 3747d8d | 1,299 checks, no unknown output after reset |
| Units alone | `make ooc` | 3747d8d | every unit meets its target (section 5) |
| Packetizer equivalence | `make equiv` | working tree of a0ec6ec | both outputs proven equal to commit 95c5a60 |

## 2 Full-Size Place and Route

The release 2.1 netlist first did not route within the 45-minute limit on any seed (run 14 of
runs/full_pnr), because its additions landed in the crowded west half of the die. The floorplan
then moved the diagnostics logic that does not work beside its EBRs into the empty middle of the
die (runs 15 and 16), and the limit per seed became two hours. With that, seeds 2 to 4 place with
less wire than release 2.0 and route in 9 to 11 minutes, but seed 1, the committed seed, stalls
in the static placer's final strict legalisation on both floorplans. The committed seed is not
changed, so `make full` fails, and the release's place-and-route target is open.

The routed frequencies of run 15 (commit 3747d8d) in MHz are given in the following table.

| Clock | Target | 10% margin | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 140 | 154 | not placed | 168.86 | 173.58 | 171.53 |
| dec_clk | 75 | 82.5 | not placed | 89.15 | 82.64 | 90.60 |
| tx_clk | 140 | 154 | not placed | 158.15 | 161.55 | 160.75 |
| ctl_clk | 50 | 55 | not placed | 87.85 | 77.39 | 76.32 |

```
timing_check: committed seed FAIL, 3 of 3 other seeds PASS
  tx_clk      140.00   161.55    0.95 PASS      0.740  0.269   0.471 PASS
  nextpnr exit status 0, 0 hold/min time violations after routing.
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks          (seed 2)
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 21 regions, 43,577 LUTs in their own regions, placer log agrees
ecppack: 1,293,693 bytes                                                         (seed 2)
```

On seed 2 the design uses 43,683 LUTs (52%), 33,128 flip-flops, 133 EBRs (63%) and 45 I/O.
placement.png in this folder shows seed 2 of run 15, with the diagnostics logic in its east
region.

Run 16 (commit cc60686) took the histograms and their EBR back west, so that the east region
shares no EBR site with the queues, and grew the east region to x 76 to 95, y 20 to 76. Seed 1
stalled again in the final strict legalisation, from the 13th minute of the run. Seeds 2 to 4
met every clock, but dec_clk kept only 7% and 9% of margin on seeds 2 and 4 (runs/full_pnr, run
16), so the floorplan of run 15 was restored and is the floorplan of the release.

## 3 tx_clk Margin

On release 2.0, seed 1 met tx_clk with 3% of margin on a packetizer path of six LUTs. The packetizer
sequencer now decides every change a cycle early (runs/ooc_tx, section 6), and on a full-size run
of the release 2.0 netlist with only that change seed 1 reached 154.25 MHz, limited by a queue EBR's
5.05 ns clock-to-output and its routing to the read data register. Release 2.1 seeds 2 to 4 reach
158.15 to 161.55 MHz. The committed seed's figure is not known, because it does not place, so the
target of 10% on the committed seed is open. The next limit, the queue EBR's output path, would be
removed by the EBR's own output register, which the installed synthesis does not infer; a queue
built from DP16KD cells with REGMODE_B OUTREG reached 166.81 MHz on seed 2 of an earlier netlist
outside this release.

## 4 CI, Cases and Checks

`.ci/run` passed on a clean clone of commit 3747d8d in 16 minutes 52 seconds, while two full-size
runs shared the machine, with 66 short cases (340,916 checks) in 501 s and line coverage of 97.99%.
The model's 196 tests, the RS decoder (57,085), bridge (216,360), SPI (95) and register-meeting
(21,540) testbenches pass, and the planted faults F002, F005, F006, F008, F009 and F010 are each
caught by their named check.

```
faults: F010 rtl/diag/capture.sv:356 drop-negation    caught by 'make regs-tb'
run.sh: short set, 66 cases in 501 s
cases: 66 passed, 0 failed
340916 passed, 0 failed
PASS line coverage 97.99% is at least 90.0%
test: every stage passed
real	16m52.690s
```

The full list of 76 cases passed in 813 s with five cases side by side. The crossing and slot
monitors and every block RAM collision check saw no violation. The closest used read came 30.3 µs
after a write of its entry (pause_medium) and the closest write 13.5 µs after a used read
(eight_oversize_chunk), against 5 µs each way. The deskew FIFOs peaked at 241 of 512 and the
queues at 29 lines. bringup_reversed found INPUT_ORDER 1 and the taps over SPI with every pair at
least 333 ps from a data edge. `make long` passed its four cases, among them the whole eight-slice
picture at 7.200 Gb/s of chunks.

## 5 Units Alone

Every unit was routed alone with `make ooc` (seed 1) on the RTL of the release. The figures are
given in the following table.

| Unit | Target | Fmax | LUT4 | FF | EBR | Release 2.0 Fmax |
|---|---|---|---|---|---|---|
| lane_rx | 187 | 192.38 | 324 | 239 | 0 | 229.73 |
| timing_gen | 187 | 239.64 | 978 | 1,192 | 0 | 239.64 |
| packetizer | 187 | 236.85 | 1,371 | 989 | 0 | 236.24 |
| rs_decoder | 100 | 141.32 | 5,824 | 4,572 | 3 | 141.66 |
| deframer | 100 | 154.70 | 134 | 76 | 0 | 154.70 |
| merge_extract | 100 | 112.50 | 4,065 | 2,866 | 4 | 114.56 |
| diagnostics | 100 | 112.45 | 4,053 | 3,888 | 49 | 110.93 |
| host_port | 67 | 149.99 | 923 | 723 | 0 | 148.24 |

The lane receiver keeps 3% above its target of 187 MHz. Its input order adds one LUT in front of
the alignment, and the release 2.0 source gives 196.58 MHz with the installed tools, against
229.73 recorded for release 2.0.

## 6 Not Checked

The committed seed has no timing, crossing, plan or bitstream figure in this release, because it
does not place. The flow's checks of the committed seed were run on seed 2 of run 15 instead.
The output gearbox order and the DELAYF direction of the device are still unconfirmed (known issue
1), and the reversed primitives are exercised only through their simulation models.
