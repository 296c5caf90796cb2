# Release 2.1 Runs

## 1 Commits

Release 2.1 designs out the playback memory collision, makes the bit order of the input and
output gearboxes a setting, rebuilds the packetizer sequencer and the queue read path for tx_clk
margin, and completes the capture record and the status registers. Its RTL is that of commit
f32d543 and its floorplan that of commit 3747d8d. Commit 7130644 changes only the case
queue_outreg_ce (six pictures instead of four) and documents, and commit 7f6bece only documents and
run records. Every run below started from a clean clone with an empty build folder, except where
the table says otherwise.

| Run | Command | Commit | Result |
|---|---|---|---|
| Full-size place and route | `make full` (seeds 1 to 4) | f32d543 | PASS: every seed meets every clock with at least 10% of margin and hold; crossings, plan check, floorplan table and bitstream pass on seed 1 |
| CI | `.ci/run` (`make -j4 test`) | 7f6bece | PASS in 16 minutes 47 seconds, 67 short cases (342,829 checks), coverage 97.99% |
| CI | `.ci/run` (`make -j4 test`) | f32d543 | PASS in 18 minutes 50 seconds beside the full-size run, 67 short cases, coverage 97.99% |
| Every case | `TOP_JOBS=5 tests/top/run.sh build/top_tb full` | 7130644 | 77 of 77 pass, 579,871 checks |
| Full-length runs | `make long` | 7130644 | 4 of 4 pass, 130,968 checks |
| Gate-level smoke test | `tests/gate/run.sh` on the netlist of flow/synth.sh | working tree of f32d543 | clean case passes, 1,352 checks |
| Four-state run | `tests/top/fourstate.sh build/fourstate` | working tree of 7130644 | 1,299 checks, no unknown output after reset |
| Units alone | `make ooc` | 3747d8d | every unit meets its target (section 5); the unit sources are those of the release |
| Packetizer equivalence | `make equiv` | working tree of a0ec6ec | both outputs proven equal to commit 95c5a60; the packetizer is that of the release |
| Full-size place and route | `make full` (seeds 1 to 4) | 3747d8d | FAIL: seed 1 stalled in the static placer's strict legalisation; seeds 2 to 4 meet every clock and hold |
| Full-size place and route | `make full` (seeds 1 to 4) | cc60686 | FAIL: seed 1 stalled again; seeds 2 to 4 meet every clock, dec_clk 79.97 to 88.15 MHz |

## 2 Full-Size Place and Route

The release 2.1 netlist first did not route within the 45-minute limit on any seed (run 14 of
runs/full_pnr), because its additions landed in the crowded west half of the die. The floorplan
then moved the diagnostics logic that does not work beside its EBRs into the empty middle of the
die (runs 15 and 16). With that, seeds 2 to 4 placed and routed, but seed 1, the committed seed,
stalled in the static placer's final strict legalisation on both floorplans. The committed seed
was not changed. The third attempt changed the netlist where the routed seeds were limited: the
queue rows became DP16KD cells with the read port's output register (section 3). On that netlist
and the floorplan of run 15, every seed placed and routed (run 17 of runs/full_pnr), each within
30 minutes, and `make full` passed. The limit per seed is now four hours.

The routed frequencies of run 17 (commit f32d543) in MHz are given in the following table.

| Clock | Target | 10% margin | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 140 | 154 | 162.26 | 160.69 | 184.40 | 179.73 |
| dec_clk | 75 | 82.5 | 87.55 | 83.44 | 86.27 | 87.54 |
| tx_clk | 140 | 154 | 164.80 | 170.97 | 177.46 | 166.69 |
| ctl_clk | 50 | 55 | 85.85 | 82.57 | 79.50 | 86.01 |

```
timing_check: committed seed PASS, 3 of 3 other seeds PASS
  tx_clk      140.00   164.80    1.07 PASS      0.733  0.269   0.464 PASS       (seed 1)
  nextpnr exit status 0, 0 hold/min time violations after routing.
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 21 regions, 43,752 LUTs in their own regions, placer log agrees
full: PASS
```

The design uses 43,866 LUTs (52%), 32,874 flip-flops, 133 EBRs (63%) and 45 I/O, and the
bitstream of seed 1 packs to 1,294,735 bytes. placement.png in this folder shows seed 1 of run 17.
The narrowest margin of any seed is dec_clk on seed 2, 11% above 75 MHz, on a path from the
playback address across the die to a playback EBR's read enable.

Run 15 (commit 3747d8d) and run 16 (commit cc60686) are kept in runs/full_pnr. On run 15 seeds 2
to 4 reached rx 168.86 to 173.58, dec 82.64 to 90.60, tx 158.15 to 161.55 and ctl 76.32 to 87.85
MHz; run 16 lowered the dec margins to 7% and 9% on two seeds and was taken back.

## 3 tx_clk Margin

On release 2.0, seed 1 met tx_clk with 3% of margin on a packetizer path of six LUTs. The packetizer
sequencer now decides every change a cycle early (runs/ooc_tx, section 6), and on a full-size run
of the release 2.0 netlist with only that change seed 1 reached 154.25 MHz, limited by a queue EBR's
5.05 ns clock-to-output and its routing to the read data register. Seeds 2 to 4 of run 15 reached
158.15 to 161.55 MHz on that path.

The queue rows are now DP16KD cells placed in the RTL with REGMODE_B OUTREG, so the array's
clock-to-output ends inside the EBR, at the same latency of two cycles. Whether the output register
loads on OCEB alone or needs CEB as well is not settled for the device, so OCEB is tied high and
CEB is high in the cycle of a read and the next, while the read address holds the row. The rows
then reach the packetizer in the same cycle with either behaviour. The DP16KD model has both
(+dp16kd_ce_gates_outreg): the models' self-check runs both, and queue_outreg_ce runs six
eight-slice full-rate pictures (four in commit f32d543) and a tx reset under the second, bit-exact
at the pins. With CEB driven by the read alone, the self-check fails 9 checks and the four-picture
queue_outreg_ce 12 (runs/checks). On
run 17 the committed seed reaches tx_clk 164.80 MHz, 18% above 140, on a timing generator path,
and no queue EBR is on a limiting path of any clock.

## 4 CI, Cases and Checks

`.ci/run` passed on a clean clone of commit f32d543 in 18 minutes 50 seconds, while the full-size
run, the gate-level run and the four-state run shared the machine, with 67 short cases (342,193
checks) in 549 s and line coverage of 97.99%. The model's tests, the RS decoder, bridge, SPI and
register-meeting (21,540) testbenches pass, and the planted faults F002, F005, F006, F008, F009 and
F010 are each caught by their named check.

```
faults: F010 rtl/diag/capture.sv:356 drop-negation    caught by 'make regs-tb'
run.sh: short set, 67 cases in 549 s
cases: 67 passed, 0 failed
342193 passed, 0 failed
PASS line coverage 97.99% is at least 90.0%
test: every stage passed
real	18m50.934s
```

The full list of 77 cases passed in 689 s with five cases side by side. The crossing and slot
monitors and every block RAM collision check saw no violation. The closest used read came 30.3 µs
after a write of its entry (pause_medium) and the closest write 13.5 µs after a used read
(eight_oversize_chunk), against 5 µs each way. The deskew FIFOs peaked at 241 of 512 and the
queues at 29 lines. bringup_reversed found INPUT_ORDER 1 and the taps over SPI with every pair at
least 333 ps from a data edge. `make long` passed its four cases in 246 s, among them the whole
eight-slice picture at 7.200 Gb/s of chunks.

## 5 Units Alone

Every unit was routed alone with `make ooc` (seed 1) on commit 3747d8d. No unit source changed
after it; the queues, whose rows changed, are not a unit of their own. The figures are given in
the following table.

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

The output gearbox order, the DELAYF direction and the enable of the EBR output register are still
unconfirmed on a device (known issues 1 and 17 of the README), and the other behaviours of those
primitives are exercised only through their simulation models.
