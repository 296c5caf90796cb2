# Full-Size Place and Route

## 1 Flow

The whole design was synthesized with flow/synth.sh (Yosys 0.69, read_slang, synth_ecp5 -nowidelut)
and placed and routed by `make full SEEDS="1 2 3 4"`: nextpnr-ecp5 0.11 with `--85k --package
CABGA554 --speed 7`, the committed LPF, the floorplan of flow/floorplan.py and `--placer static`,
four seeds side by side, without any allow-fail or allow-unconstrained option. Seed 1 is the
committed seed. In runs 1 to 7 the field diagnostics were not built and the floorplan's
diagnostics region was left out (FLOORPLAN_OMIT=diagnostics). From run 8 the whole image is placed
with every region. Each clock is checked by flow/timing_check.py and each crossing by
flow/crossings.py. Run 10 is the last result before release 1.0, and runs 11 and 12 led to the
release run, which is recorded in runs/release_1.0. From run 19 `make full` places eight seeds, of
which seed 1 and one of seeds 2 to 4 must pass, and seeds 5 to 8 are reported only.

## 2 Run 1, commit c84f402

Synthesis gave 32,240 LUT4, 27,891 flip-flops and 84 DP16KD. The placed design uses the following
resources (seed 1).

```
Info:         TRELLIS_COMB:   37455/  83640    44%
Info:           TRELLIS_FF:   27891/  83640    33%
Info:               DP16KD:      84/    208    40%
Info:         TRELLIS_RAMW:     133/  10455     1%
Info:           TRELLIS_IO:      45/    365    12%
Info:              IOLOGIC:      34/    224    15%
Info:              EHXPLLL:       2/      4    50%
```

The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 127.96 | 131.48 | 144.82 | 124.89 |
| dec_clk | 75 | 90.53 | 86.23 | 88.76 | 79.59 |
| tx_clk | 140 | 125.09 | 136.82 | 136.78 | 133.40 |
| ctl_clk | 50 | 69.77 | 73.21 | 68.82 | 80.09 |

dec_clk and ctl_clk met on every seed. rx_clk met on seed 3 only and tx_clk on none. On every seed
the worst path of rx, dec and tx was the same kind: from the bridge target's address register
through the register block's address decode to its read data or to a counter's clear, with 5.4 to
9.3 ns of routing, because the register block sits away from its bridge in a large region.

```
Info:   clk-to-q  0.46  0.46 Source bridge[2].target.bus_address_TRELLIS_FF_Q_3.Q
Info:                          Sink tx_registers.bus_read_data_TRELLIS_FF_Q_14.DI
Info: 1.92 ns logic, 6.08 ns routing
Info:   clk-to-q  0.46  0.46 Source bridge[1].target.bus_address_TRELLIS_FF_Q_1.Q
Info:                          Sink dec_registers.bus_read_data_TRELLIS_FF_Q_3.DI
Info: 1.71 ns logic, 9.34 ns routing
```

The region fill of seed 1 (review item R9) shows the four lane chains at 45% to 50% of their bands
in the left 60% of the die.

```
floorplan: region        x0  y0   x1  y1    LUTs  used   fill   EBRs  used    FFs
floorplan: lane0_dec      2   2   75  23   11840  5895  49.8%     32     3   4642
floorplan: lane1_dec      2  24   75  47   13024  5910  45.4%     32     3   4642
floorplan: lane2_dec      2  48   75  71   13024  5903  45.3%     32     3   4642
floorplan: lane3_dec      2  72   75  93   12432  5847  47.0%     32     3   4634
floorplan: merge         58  28   88  68    9424  3644  38.7%     13     4   2459
floorplan: queue1        76  18  124  48   10976   256   2.3%     40    32    195
floorplan: queue0        76  66  124  88    8232   260   3.2%     40    32    196
```

Every clock crossing was covered by a rule and bounded: 71 groups and 68 dual-clock block RAMs,
Gray-pointer delays of 1.3 to 1.7 ns with 0.3 to 0.8 ns of bit skew, bridge payloads below two
destination periods. Hold was not checked, because nextpnr 0.11 reports no hold figure for ECP5, so
the timing check failed on that alone for dec_clk and ctl_clk.

The fix for the next run registers both directions of each domain bus between the bridge target
and the register block (rtl/common/bus_slice.sv).

## 3 Run 2, commit 9c7b29d

With the bus slice, synthesis gave 32,348 LUT4 and 28,087 flip-flops. The routed frequencies in MHz
are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 131.39 | 132.14 | 125.64 | 135.92 |
| dec_clk | 75 | 90.35 | 85.12 | 90.42 | 90.30 |
| tx_clk | 140 | 121.49 | 127.21 | 128.02 | 118.68 |
| ctl_clk | 50 | 84.90 | 72.23 | 83.34 | 83.24 |

The decode path from the bridge is gone. The worst rx and tx paths moved into the register blocks'
counters: the 32-bit compare that stops a counter at all ones, and the address decode of its clear,
drive the enable and local reset of every bit of the counter.

```
Info:   clk-to-q  0.46  0.46 Source tx_registers.count[4]_TRELLIS_FF_Q_12.Q
Info:                          Sink tx_registers.count[4]_TRELLIS_FF_Q_19.LSR
Info: 2.48 ns logic, 5.75 ns routing
Info:   clk-to-q  0.46  0.46 Source bridge[0].slice.downstream_address_TRELLIS_FF_Q_6.Q
Info:                          Sink rx_registers.miss_count_TRELLIS_FF_Q_19.LSR
Info: 1.86 ns logic, 5.71 ns routing
```

The fix for the next run is rtl/common/event_counter.sv, which registers clear, increment and the
domain reset before use and keeps the stop as a registered flag.

## 4 Run 3, commit 6500fb2

With the counters rebuilt, the placed design uses 37,594 LUTs (44%), 28,128 flip-flops (33%) and
84 EBRs (40%) on seed 1. The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 140.10 | 133.56 | 144.15 | 141.80 |
| dec_clk | 75 | 92.89 | 93.44 | 91.51 | 98.18 |
| tx_clk | 140 | 149.10 | 144.97 | 151.79 | 140.43 |
| ctl_clk | 50 | 77.50 | 86.11 | 86.62 | 83.49 |

Every clock met its target for setup on the committed seed 1 and on seeds 3 and 4, and rx_clk
missed by 0.34 ns on seed 2. The margins are thin: rx_clk has 0.00 ns of slack on seed 1 and tx_clk
0.02 ns on seed 4. The worst rx path is now the DELAYF tap stepper's compare into the move enable of
rx_io, and the worst tx path the register block's read multiplexer fed straight from the bus slice.

```
Info:   clk-to-q  0.46  0.46 Source rx_registers.tap_setting_TRELLIS_FF_Q.Q
Info:                          Sink receive.delay_move_TRELLIS_FF_Q.CE
Info: 1.92 ns logic, 5.22 ns routing
Info:   clk-to-q  0.46  0.46 Source bridge[2].slice.downstream_address_TRELLIS_FF_Q_3.Q
Info:                          Sink tx_registers.bus_read_data_TRELLIS_FF_Q_13.DI
Info: 1.92 ns logic, 4.79 ns routing
```

The region fill is unchanged (lane chains 45% to 50%, merge 39%), and every crossing is covered and
bounded (71 groups, 68 dual-clock block RAMs, Gray-pointer delays 1.2 to 1.6 ns). Hold stays
unchecked, so `make full` still ends in FAIL. The fix for the next run registers the stepper's
compares and lets both register blocks read from a held copy of the request.

## 5 Run 4, commit 1cedefa

The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 130.48 | 138.79 | 137.02 | 145.48 |
| dec_clk | 75 | 99.42 | 101.27 | 100.17 | 99.38 |
| tx_clk | 140 | 142.25 | 153.75 | 146.58 | 142.86 |
| ctl_clk | 50 | 84.84 | 82.76 | 79.61 | 72.26 |

tx_clk and dec_clk now meet on every seed, dec_clk with a third of margin. rx_clk met on seed 4
only. Its worst path on every seed became the DELAY_TAP write decode into the enables of the tap
registers, which placement spreads along the four lanes next to their DELAYF cells.

```
Info:   clk-to-q  0.46  0.46 Source bridge[0].slice.downstream_address_TRELLIS_FF_Q_5.Q
Info:    routing  1.42  6.28 Net rx_registers.access_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[2] (12,49) -> (7,53)
Info:    routing  1.17  7.66 Net rx_registers.tap_write[2] (7,53) -> (7,66)
Info:                          Sink rx_registers.tap_setting_TRELLIS_FF_Q_8.CE
Info: 1.71 ns logic, 5.96 ns routing
```

The fix for the next run registers the decoded strobe and the data once before the tap registers.

## 6 Run 5, commit 85ff489

The placed design uses the following resources (seed 1), and the bitstream of seed 1 packs
(1,062,929 bytes, in the build folder only).

```
Info:         TRELLIS_COMB:   37507/  83640    44%
Info:           TRELLIS_FF:   28211/  83640    33%
Info:               DP16KD:      84/    208    40%
Info:           TRELLIS_IO:      45/    365    12%
```

The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 157.36 | 160.36 | 159.62 | 168.69 |
| dec_clk | 75 | 93.14 | 94.82 | 88.71 | 98.02 |
| tx_clk | 140 | 150.04 | 142.25 | 130.11 | 146.37 |
| ctl_clk | 50 | 83.84 | 84.42 | 79.35 | 81.86 |

Every clock meets its target for setup on the committed seed 1 and on seeds 2 and 4. tx_clk
misses by 0.54 ns on seed 3, on the tx register block's read multiplexer (from the held address to
the read data's clear, 5.62 ns of routing). The rx_clk margin is 12% on seed 1. The worst dec_clk
path is a FIFO level into the dec register block's read data, at 93 MHz against 75.

```
Info:   clk-to-q  0.46  0.46 Source tx_registers.address_hold_TRELLIS_FF_Q_1.Q
Info:                          Sink tx_registers.bus_read_data_TRELLIS_FF_Q_31.LSR
Info: 2.06 ns logic, 5.62 ns routing
```

The lane chains fill 45% to 50% of their bands in the left 60% of the die and the merge region
39% (review item R9). Every crossing is covered and bounded (71 groups, 68 dual-clock block RAMs).
Hold is not checked, because nextpnr 0.11 reports no hold figure for ECP5; flow/timing_check.py
reports it as UNCHECKED with a margin of 0.108 ns on dec_clk and rx_clk between the shortest
same-clock path and the worst cell hold time, clock skew left out, and `make full` fails on it.

## 7 Run 6, commit b05afeb

This run is on the current RTL, after the deframer's count adoption was added. The placed design
uses 37,675 LUTs (45%), 28,247 flip-flops (33%), 84 EBRs (40%) and 45 I/O on seed 1, and the
bitstream of seed 1 packs (1,067,562 bytes, in the build folder only). The routed frequencies in
MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 144.93 | 119.35 | 150.13 | 148.43 |
| dec_clk | 75 | 96.72 | 95.12 | 93.42 | 97.39 |
| tx_clk | 140 | 147.17 | 149.34 | 161.58 | 153.33 |
| ctl_clk | 50 | 81.72 | 83.26 | 85.51 | 86.08 |

Every clock meets its target for setup on the committed seed 1 and on seeds 3 and 4. rx_clk
misses on seed 2, on the lane FIFO's conversion of the synchronized read pointer (6.46 ns of
routing). The worst dec_clk path is the dec register block's read multiplexer, and the worst
ctl_clk path the supervisor's start-up state into a bridge, both with more than a quarter of margin.

```
Info:   clk-to-q  0.46  0.46 Source lane[1].crossing.read_gray_sync[0]_TRELLIS_FF_Q_11.Q
Info:                          Sink lane[1].crossing.read_binary_at_write_TRELLIS_FF_Q_1.DI
Info: 1.92 ns logic, 6.46 ns routing
```

The lane chains fill 45% to 50% of their bands and the merge region 38%. Every crossing is covered
and bounded (71 groups, 68 dual-clock block RAMs, no uncovered sink). Hold is unchecked as before.

## 8 Run 7, commit 5c9f1b3

This run repeats run 6 with the new write side of the lane FIFOs and the new hold verdict. Only
rtl/common/async_fifo.sv and rtl/ctl/spi_slave.sv differ from run 6 in the RTL. The write side now
converts the synchronized read pointer in two register stages of one LUT level each and registers
full, so no path from a synchronizer flop crosses more than one LUT. flow/timing_check.py now takes
hold from nextpnr's own post-route analysis and requires nextpnr's exit status 0. The placed design
uses 37,773 LUTs (45%), 28,329 flip-flops (33%) and 84 EBRs on seed 1. The routed frequencies in
MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 163.08 | 179.89 | 177.15 | 178.51 |
| dec_clk | 75 | 95.99 | 94.38 | 93.55 | 97.27 |
| tx_clk | 140 | 142.90 | 150.44 | 143.29 | 155.74 |
| ctl_clk | 50 | 84.39 | 83.98 | 83.07 | 84.70 |

Every clock meets setup on all four seeds, and nextpnr reported no hold violation on any seed and
exited with status 0, so `make full` passed for the first time. rx_clk has 16% to 28% of margin,
and its worst path is now the rx register block's address decode from the bus slice. tx_clk is
thin on seeds 1 and 3 (0.14 and 0.16 ns of slack), on the tx register block's read multiplexer,
which this change did not touch.

```
  tx_clk      140.00   142.90    0.14 PASS      0.737  0.269   0.468 PASS
  rx_clk      140.00   163.08    1.01 PASS      0.600  0.285   0.315 PASS
  nextpnr exit status 0, 0 hold/min time violations after routing.
timing_check: PASS
```

The hold check was seen to fail on copies of the seed 1 log with a violation line inserted, with
the status file missing, with status 1 and with the log cut after "Routing complete". Every
crossing was covered and bounded (77 rows, none failing). The field diagnostics were still not
built in this run, and the floorplan's diagnostics region was left out.

## 9 Run 8, commit 8308bcd

This is the first run with the field diagnostics, and the floorplan's diagnostics region is no
longer left out. Synthesis gave 34,713 LUT4, 31,157 flip-flops and 133 DP16KD. The placed design
uses the following resources (seed 1).

```
Info:           TRELLIS_IO:      45/    365    12%
Info:               DP16KD:     133/    208    63%
Info:           TRELLIS_FF:   31157/  83640    37%
Info:         TRELLIS_COMB:   41186/  83640    49%
```

The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 166.11 | 172.71 | 162.15 | 154.44 |
| dec_clk | 75 | 81.10 | 82.41 | 84.67 | 83.46 |
| tx_clk | 140 | 140.29 | 143.43 | 139.70 | 153.23 |
| ctl_clk | 50 | 82.62 | 88.88 | 89.38 | 93.08 |

Every clock met setup on seeds 1, 2 and 4, and nextpnr reported no hold violation on any seed.
tx_clk missed by 0.02 ns on seed 3, so nextpnr exited with status 1 there and `make full` failed.
tx_clk had 0.01 ns of slack on the committed seed. Its worst path on every seed is the tx register
block's read multiplexer: the held address is decoded and multiplexed through seven LUT levels.
dec_clk fell from 94 to 97 MHz in run 7 to 81 to 85 MHz, on the dec register block's read of a
lane FIFO level, whose subtraction sits in the lane FIFO at the left edge of the die.

```
Info:   clk-to-q  0.46  0.46 Source bridge[1].slice.downstream_address_TRELLIS_FF_Q_4.Q
Info:                          Sink lane[3].crossing.read_level_LUT4_Z_D_CCU2C_S1_COUT_...
Info:                          Sink dec_registers.bus_read_data_TRELLIS_FF_Q_7.DI
Info: 1.71 ns logic, 10.62 ns routing
Info:   clk-to-q  0.46  0.46 Source tx_registers.address_hold_TRELLIS_FF_Q_6.Q
Info:                          Sink tx_registers.bus_read_data_TRELLIS_FF_Q_1.DI
Info: 2.12 ns logic, 5.03 ns routing
```

The lane chains fill 46% to 51% of their bands, the diagnostics region 13% of its LUTs with 49 of
its 80 EBR sites, and the merge region 38%. Every crossing is covered and bounded (72 groups, 68
dual-clock block RAMs, no uncovered sink). The fix for the next run registers the FIFO level in
the FIFO and again in the dec register block, reads the dec registers from a held request, and
decodes the tx register address into registered one-hot selects, so the tx read is an AND-OR of
three LUT levels.

## 10 Run 9, commit 6fd0738

The placed design uses 41,119 LUTs (49%), 31,257 flip-flops (37%), 133 EBRs (63%) and 45 I/O on
seed 1. The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 134.52 | 149.05 | 149.34 | 149.70 |
| dec_clk | 75 | 96.03 | 99.30 | 88.65 | 91.61 |
| tx_clk | 140 | 155.40 | 161.13 | 161.89 | 160.57 |
| ctl_clk | 50 | 80.32 | 79.81 | 73.38 | 76.65 |

The registered read paths brought tx_clk to 155 to 162 MHz and dec_clk back to 89 to 99 MHz on
every seed, and hold passed on every seed. rx_clk now missed on the committed seed 1 and kept only
6% on the others. On every seed its worst path is the rx register block's decode of a counter
clear, from the bus slice's address through six LUT levels to the counter's clear register beside
its lane, the same decode that runs 3 and 4 had fixed for the tap writes only.

```
Info:   clk-to-q  0.46  0.46 Source bridge[0].slice.downstream_address_TRELLIS_FF_Q_6.Q
Info:    routing  1.41  5.67 Net rx_registers.access_LUT4_C_Z[1] (25,56) -> (12,59)
Info:                          Sink rx_registers.counter[3].unlocks.clear_hold_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 5.73 ns routing
```

Every crossing was covered and bounded (72 groups, 68 dual-clock block RAMs). The fix for the next
run decodes every rx register strobe from a copy of the request held for one cycle, as the read
multiplexer already was.

## 11 Run 10, commit 504556a

This was the result before the changes of release 1.0. The placed design uses the
following resources (seed 1), and the bitstream of seed 1 packs (1,256,361 bytes, in the build
folder only).

```
Info:           TRELLIS_IO:      45/    365    12%
Info:               DP16KD:     133/    208    63%
Info:           TRELLIS_FF:   31285/  83640    37%
Info:         TRELLIS_COMB:   41074/  83640    49%
```

The routed frequencies in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 177.87 | 175.16 | 179.86 | 177.34 |
| dec_clk | 75 | 85.13 | 99.94 | 80.48 | 91.77 |
| tx_clk | 140 | 158.60 | 157.85 | 159.92 | 160.67 |
| ctl_clk | 50 | 87.01 | 95.47 | 87.02 | 94.81 |

Every clock meets setup on all four seeds, nextpnr reports no hold violation and exits with status
0 on every seed, and `make full` passes. rx_clk has 25% to 28% of margin and tx_clk 13% to 15%.
dec_clk has 7% to 33%, and its worst paths are now inside the chunk extractor (the remaining-beat
count into the enable of the newest line's descriptor on seed 1, the current line number into
the row offset on seed 3), with over 9 ns of routing across the merge region.

```
  dec_clk      75.00    80.48    0.91 PASS      0.465  0.357   0.108 PASS
  nextpnr exit status 0, 0 hold/min time violations after routing.
timing_check: PASS
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
full: PASS
```

The region fill of seed 1 is given by the floorplan's report below. The lane chains fill 46% to
51% of their bands, and the diagnostics region 14% of its LUTs with 49 of its 80 EBR sites. Every
crossing is covered and bounded. The placement picture is from this run's seed 1.

```
floorplan: region        x0  y0   x1  y1    LUTs  used   fill   EBRs  used    FFs
floorplan: lane0_dec      2   2   75  23   11840  5975  50.5%     32     3   4650
floorplan: lane1_dec      2  24   75  47   13024  5979  45.9%     32     3   4649
floorplan: lane2_dec      2  48   75  71   13024  5977  45.9%     32     3   4649
floorplan: lane3_dec      2  72   75  93   12432  5942  47.8%     32     3   4651
floorplan: diagnostics   30  14   75  87   25024  3476  13.9%     80    49   3061
floorplan: merge         58  28   88  68    9424  3596  38.2%     13     4   2327
```

## 12 Run 11, netlist of commit db4e79f

This run placed the working tree while the release 1.0 changes were being integrated. Its netlist
turned out identical to that of commit db4e79f (the synthesized JSON files compare equal), which
has the 4.267 µs lines, the generator's wait limit, the write hold-off, the per-pair sync misses
and the pipelined extractor and histogram. Seeds 1, 3 and 4 routed in 21 to 25 minutes.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 176.09 | -- | 180.86 | 181.16 |
| dec_clk | 75 | 91.90 | -- | 93.84 | 91.74 |
| tx_clk | 140 | 159.92 | -- | 159.11 | 156.57 |
| ctl_clk | 50 | 91.86 | -- | 84.08 | 85.18 |

dec_clk gained 8% to 16% over run 10, because the extractor's descriptor enable and row offset
now come from registers. Its worst path on every seed now runs from the playback switch through
the forced link-down into the link monitor's state, with 8.3 to 8.6 ns of routing between the
diagnostics and merge regions, at 22% of margin. nextpnr reports no hold violation on the three
seeds.

```
Info: 2.27 ns logic, 8.61 ns routing
  dec_clk      75.00    91.90    2.45 PASS      0.465  0.357   0.108 PASS
```

Seed 2 stalled in the static placer's strict legalisation (`Info: Strict legalising 49946
cells...`) and had made no progress after 37 minutes, so it was stopped. flow/full.sh waited for
every seed without limit, so the fix stops a seed after 45 minutes (PNR_TIMEOUT) and reports it
failed, and flow/timing_check.py gives its verdict from the committed seed and at least one other,
all seeds reported.

## 13 Run 12, commit db4e79f

The committed RTL was placed again with the new flow, which also runs flow/plan_check.py and
flow/floorplan_table.py. nextpnr is deterministic for a given netlist and seed, so seeds 1, 3 and 4
gave exactly the figures of run 11, and seed 2 stalled again and was stopped at its time-out.
The new checks of the flow pass on the committed seed, and `make full` passes.

```
timing_check: committed seed PASS, 2 of 3 other seeds PASS
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
plan_check: PASS: 45 ports on their balls and standards, 6 clocks at their frequencies and sources
floorplan_table: PASS: 19 regions, 41,851 LUTs in their own regions, placer log agrees
full: PASS
```

## 14 Run 13, RTL of commit 80b49e8

This run placed the RTL of the second release, which takes four or eight slices per picture, from
the working tree whose RTL was committed as 80b49e8, before its cases were committed. Synthesis
gave 35,730 LUT4, 32,391 flip-flops and 133 DP16KD, and the placed design uses 42,845
TRELLIS_COMB (51%) and 32,391 TRELLIS_FF on seed 1. Seed 2 passed the static placer's strict
legalisation this time, so all four seeds routed, in 26 to 42 minutes while other runs shared the
machine.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | 181.26 | 183.69 | 186.78 | 193.31 |
| dec_clk | 75 | 92.06 | 92.52 | 94.06 | 90.69 |
| tx_clk | 140 | 144.18 | 160.44 | 160.05 | 160.10 |
| ctl_clk | 50 | 78.00 | 68.35 | 73.57 | 70.87 |

Every seed meets every clock, and nextpnr reports no hold violation after routing on any of them.
The tx_clk paths of seeds 3 and 4 start at the queue RAM output, as in release 1.0. On seeds 1 and
2 the worst tx_clk path now runs in the packetizer of output 1, from its phase register through
six LUTs into the enable of the chunk index, and on seed 1 it leaves 3% of margin:

```
Info:   clk-to-q  0.46  0.46 Source packetizer[1].framer.phase_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.94 Source packetizer[1].framer.chunk_TRELLIS_FF_Q.CE
Info: 1.71 ns logic, 5.23 ns routing
timing_check: committed seed PASS, 3 of 3 other seeds PASS
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
floorplan_table: PASS: 19 regions, 42,802 LUTs in their own regions, placer log agrees
full: PASS
```

The same unit reaches 236 to 246 MHz alone (runs/ooc_tx, section 5), so the loss is routing
inside the packetizer region. The path meets its clock on every seed, and the RTL was left as it
is for the release run.

The release 2.0 run (runs/release_2.0) placed the same netlist from a clean clone of commit
cbbce6e and gave exactly these figures on every seed. placement.png in this folder is its seed 1.

## 15 Run 14, commit a0ec6ec

The first full-size run of the release 2.1 RTL (`make full`, 45-minute limit per seed) synthesized
to 36,602 LUT4, 33,123 flip-flops and 133 DP16KD, against 35,730, 32,391 and 133 for release 2.0.
No seed finished: nextpnr's router1 was stopped by the limit on all four, with 66,180, 44,027,
84,718 and 50,344 arcs still unrouted on seeds 1 to 4. Seeds 1 and 2 were run again with a
two-hour limit, and on seed 1 the count stayed near 72,000 from the 22nd to the 26th minute of
routing, with about 600 rip-ups per thousand arcs, so the router was not converging. Its
pre-routing estimates on seed 1 were rx 137.51, dec 66.73, tx 145.01 and ctl 56.12 MHz.

To find the cause, seed 1 was placed and routed with groups of the release 2.1 changes taken back
to their state at commit 84f7401, and nextpnr's router2 was tried on the run 14 netlist. The
half-perimeter wirelength after placement and the arcs left after 250,000 router1 iterations are
given in the following table.

| Netlist (seed 1) | Wirelength after placement | Arcs left at 250,000 | Result |
|---|---|---|---|
| Release 2.0 (run 13 netlist) | 294,845 | 21,132 | routed in 842 s |
| Release 2.0 with the new packetizer only | 301,057 | 20,713 | routed in 731 s |
| Release 2.1 without the capture record | 327,098 | 36,683 | routed in 1,199 s |
| Release 2.1 without the playback forwarding | 311,508 | 42,681 | stopped |
| Release 2.1 without the bit-order changes | 333,658 | - | stopped with 85,170 arcs left at 186,000 iterations |
| Release 2.1 (run 14) | 338,431 | 71,834 | stopped |
| Release 2.1, router2 | - | - | 11,500 overused wires from iteration 7 to 11, stopped |

Each change added to a west half of the die that the lane bands, the merge and the diagnostics
already filled (runs/release_2.0/placement.png), while the middle of the die east of the merge
stayed almost empty. The capture record and the playback forwarding sit in the diagnostics region
over the lane bands, and the router could not clear that area. The floorplan now gives the
diagnostics logic that need not sit beside its EBRs (capture record and trigger, register block,
rate meters, histograms, about 2,100 LUTs) a region of its own at x 76 to 95, y 24 to 72, and the
limit per seed is two hours.

The netlist without the capture record routed on seed 1 at rx 156.01, dec 92.92, tx 154.61 and ctl
89.82 MHz. Its worst rx path started at one flip-flop holding the input order for all four lanes,
which synthesis had merged from the four lanes' copies, and ran 2.13 ns across the receivers into
lane 0's lock logic. Each lane now keeps its own copy. Its worst tx path ran from a queue EBR's
output (5.05 ns clock to output) through 1.42 ns of routing to the read data register, and its
worst dec path through the extractor's parameter check into the slice count enable.

## 16 Run 15, commit 3747d8d

With the east diagnostics region, `make full` from a clean clone of commit 3747d8d (RTL of
a0794b9) synthesized to 36,474 LUT4, 33,128 flip-flops and 133 DP16KD. Seeds 2 to 4 placed with
wirelengths of 292,218, 292,781 and 291,786, below the 294,845 of release 2.0, and routed in 531 to
661 s. Seed 1 entered the static placer's final strict legalisation of 51,945 cells at the 14th
minute and was still in it 38 minutes later, when it was stopped. The figures of the routed seeds
are given in the following table, in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | not placed | 168.86 | 173.58 | 171.53 |
| dec_clk | 75 | not placed | 89.15 | 82.64 | 90.60 |
| tx_clk | 140 | not placed | 158.15 | 161.55 | 160.75 |
| ctl_clk | 50 | not placed | 87.85 | 77.39 | 76.32 |

Seeds 2 to 4 meet every clock with at least 10% of margin and report no hold violation. The flow's
checks of the committed seed could not run. Run on seed 2 instead, the crossing check passed (72
groups, 68 dual-clock block RAMs, 0 uncovered sinks), the plan check passed (45 ports, 6 clocks),
the floorplan table passed (21 regions) and the bitstream packed (1,293,693 bytes). The design then
uses 43,683 LUTs (52%), 33,128 flip-flops and 133 EBRs.

## 17 Run 16, commit cc60686

The histograms and their EBR went back to the west diagnostics region, so that the east region
shares no EBR site with the queues, and the east region grew to x 76 to 95, y 20 to 76. Seed 1 of
the same netlist stalled again in the final strict legalisation, from the 13th minute of the run.
Seeds 2 to 4 routed, with the following figures in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 140 | not placed | 178.09 | 179.47 | 179.89 |
| dec_clk | 75 | not placed | 79.97 | 88.15 | 81.50 |
| tx_clk | 140 | not placed | 158.08 | 161.16 | 158.68 |
| ctl_clk | 50 | not placed | 77.93 | 79.92 | 80.06 |

Every routed seed meets every clock, but dec_clk keeps only 7% and 9% of margin on seeds 2 and 4,
against 19% and 21% in run 15. The change did not remove the stall of seed 1 and lowered the dec
margins, so the floorplan of run 15 was restored, and it is the floorplan of the release.

## 18 Trial of the Queue EBR Output Register

Outside the release, the queue rows were built from DP16KD cells with REGMODE_B OUTREG, which
replaces the fabric read data register at the same latency, with a behavioural DP16KD model shared
by the top-level, four-state and gate runs. The trial started from commit 9bdc828, whose floorplan
has no east diagnostics region. Eight cases matched the unchanged RTL byte for byte at the pins.
With a routing limit of four hours, seed 1 placed and routed in 6,550 s of routing, and seed 2 in
under two hours. The figures in MHz are given in the following table.

| Clock | 10% margin | Seed 1 | Seed 2 |
|---|---|---|---|
| rx_clk | 154 | 155.18 | 160.21 |
| dec_clk | 82.5 | 86.77 | 89.62 |
| tx_clk | 154 | 161.37 | 166.81 |
| ctl_clk | 55 | 82.49 | 78.65 |

Both seeds had no hold violation, and on seed 1 the crossing, plan and floorplan checks passed and
the bitstream packed. The queue EBR's clock-to-output fell from 5.05 to 0.84 ns, and the worst tx
path moved into the timing generator. The trial rested on an unconfirmed assumption that OCEB
alone enables the EBR output register. Run 17 (section 19) brought the change into the release
without that assumption.

## 19 Run 17, commit f32d543

Commit f32d543 puts the queue rows of the trial of section 18 into the release RTL, on the floorplan
of run 15, with one change: the read port's CEB is high in the cycle of a read and in the cycle
after it, so the rows reach the packetizer in the same cycle whether the EBR output register loads
on OCEB alone or needs CEB as well (specification, section 4.5). `make full` from a clean clone
synthesized to 36,651 LUT4, 32,874 flip-flops and 133 DP16KD, and passed. Every seed placed, seed 1
included, with wirelengths of 290,106 to 294,926, in 361 to 516 s of simulated annealing, and
routed in 741 to 802 s. The routed figures in MHz are given in the following table.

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

Every seed meets every clock with at least 10% of margin and reports no hold violation. The design
uses 43,866 LUTs (52%), 32,874 flip-flops, 133 EBRs (63%) and 45 I/O, and the bitstream of seed 1
packs to 1,294,735 bytes. On seed 1 the worst tx_clk path runs from the default line count of the tx
register block through five LUTs of the timing generator's line measurement (1.50 ns logic, 4.57
ns routing), the worst dec_clk path from the playback address across the die to a playback EBR's
CEB (2.42 ns logic, 9.00 ns routing), and the worst rx_clk path inside a lane receiver's block
position logic (1.86 ns logic, 4.31 ns routing). No queue EBR is on a limiting path. placement.png
in this folder shows seed 1.

## 20 Run 18, the Stall of Run 15 Read from the Placer

The netlist of commit 3747d8d was placed again on seed 1 with the floorplan of run 15, and it
stalled again in the strict legalisation of 51,945 cells, five minutes into the run, so the stall
is reproducible. `--debug-placer` added no line to the legaliser's output. nextpnr is stripped, so
its Python interpreter was entered through gdb while it stalled, and the binding of every cell was
written out five times, 10 to 30 s apart. The unplaced cells did not change between the reads
(16,660, then 16,661). 20 to 24 flip-flops moved between every two reads, always the same ones.

```
stall_report: 16661 cells unplaced, 22 moved between the two reads 30 s apart
stall_report: moved in region lane1_rx: 22 cells, for example lane[1].receiver.column_entry_TRELLIS_FF_Q_19
stall_report: flip-flop set clock $glbnet$domain_clk[2], LSR lane[1].receiver.unlock_now_LUT4_D_Z[1]: 22 moved, 23 of 35 placed
stall_report: tiles of lane1_rx: 198, 3 with the moved set, 195 with flip-flops of other sets only, 0 without flip-flops
```

The 35 flip-flops of lane[1].receiver.column_entry share the clock rx_clk and one LSR net. An ECP5
tile takes flip-flops of one clock and LSR net only, and 195 of the 198 tiles of lane1_rx already
held flip-flops of other sets: 78 tiles with those of the rx register block, 43 of the lane 2
decode band, 14 of lane2_rx and 60 of other sets of lane1_rx itself (66 tiles held dec_clk
flip-flops in all), while only 864 of the region's 1,584 flip-flop sites were used. 12 of the 35 had no legal site, and the legaliser placed
each by ripping up another of the same set, which it then placed the same way. The legaliser takes
clusters first and single cells last, rips up one cell at a time and has no limit for one cell,
so it never ends. The specification, section 13.2, gives the rules that followed: the receiver
regions share no tile, and a flip-flop share of at most 0.90 for every region, which the
floorplan of run 15 breaks in lane1_rx (0.93) and lane2_rx (0.92).

With receiver regions of 18 columns (x 2 to 19) and that rule alone, the same netlist placed on
seed 1 and routed, so the stall was gone. rx_clk reached only 132.12 MHz, below its target, on a
path of the rx register block's tap logic whose carry chain was placed at (6, 41), in the two rows
that the receiver regions left to the block, 25 rows from the rest of the path (5.78 ns of
routing). The release netlist placed on every seed with that floorplan, but was stopped when the
floorplan changed. Only seed 7 had routed, at rx 153.07, dec 85.76, tx 166.03 and ctl 81.29 MHz.
The receiver regions were narrowed to 12 columns (x 2 to 13), so that the rx register block keeps
columns 14 to 27 in every row, and its share fell from 0.88 to 0.70.

| Clock | Target | 3747d8d, seed 1, x 2 to 19 |
|---|---|---|
| rx_clk | 140 | 132.12 |
| dec_clk | 75 | 78.14 |
| tx_clk | 140 | 144.49 |
| ctl_clk | 50 | 77.23 |

flow/full.sh now reads a seed that is still running after PNR_TIMEOUT the same way before it stops
it, and writes stall.txt. On the netlist of 3747d8d with the floorplan of run 15, the share limit
lifted and a limit of 720 s, it reported the lines above.

## 21 Run 19, commit 330268f

`make full` from a clean clone of commit 330268f placed the release netlist (36,616 LUT4, 32,874
flip-flops, 133 DP16KD, RTL of the release) on eight seeds, with receiver regions of 12 columns and
the rx register block on columns 2 to 27 less the receiver rectangles. Every seed passed the strict
legalisation. The routed figures in MHz are given in the following table.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| rx_clk | 140 | 168.78 | 144.70 | hung | 152.11 | 144.28 | 136.35 | 167.90 | 141.58 |
| dec_clk | 75 | 79.08 | 85.06 | hung | 80.42 | 81.29 | 87.25 | 83.65 | 80.72 |
| tx_clk | 140 | 168.41 | 162.36 | hung | 172.59 | 166.72 | 164.66 | 167.53 | 169.46 |
| ctl_clk | 50 | 84.69 | 78.62 | hung | 74.53 | 79.92 | 81.58 | 82.64 | 83.92 |

```
timing_check: committed seed PASS, 2 of 3 judged seeds PASS, 3 of 4 measured seeds PASS
```

Seed 6 failed rx_clk on the rx register block's tap logic, placed in the rows between the receiver
regions that the block still held at x 6, y 41 and y 59, with 6.25 ns of routing. Seed 3 printed
its tenth refinement iteration after the legaliser and nothing more for 36 minutes. Its placement,
read twice through gdb 30 s apart, had every cell placed and none moving, and gdb placed it inside
the refinement placer. One rx register block cell (receive.delay_reset) sat at (3, 47), inside the
lane 0 receiver rectangle and so inside its region's bounding box, 6 tiles from the region. The
refinement placer clamps a cell into its region's bounding box and searches a shrinking window
around that point until it finds a site of the region, which no window there holds. The seed was
stopped. The same netlist of commit 3747d8d placed and routed on seed 1 with this floorplan alone
(rx 168.83, dec 81.33, tx 161.06, ctl 84.42 MHz).

A run of commit 3c9f07d, which gave the rx register block columns 14 to 27 alone, was stopped
after ten minutes, because its decode bands still had the receiver rectangles as holes. From commit
7cf2b81 every region is one rectangle: the receivers take columns 2 to 13, the rx register block
columns 14 to 27 and the decode bands of lanes 1 to 3 start at column 14 (specification, section
13.2).

## 22 Run 20, commit 7cf2b81

Every region was made one rectangle: the receivers in columns 2 to 13, the rx register block in
columns 14 to 27 and the decode bands of lanes 1 to 3 from column 14. `make full` from a clean clone
synthesized the same netlist as run 19. All eight seeds were still in the strict legalisation
after 15 minutes, and seeds 1 and 2, read through gdb, were both cycling in the lane 2 decode band:

```
stall_report: 20570 cells unplaced, 73 moved between the two reads 30 s apart
stall_report: moved in region lane2_dec: 73 cells, for example lane[2].decoder.unit[0].chien.omega_term_TRELLIS_FF_Q
stall_report: flip-flop set clock $glbnet$dec_clk, LSR lane[2].deframer.column_valid_TRELLIS_FF_Q_LSR[1]: 1 moved, 1 of 1 placed
stall_report: tiles of lane2_dec: 1364, 1 with the moved set, 1363 with flip-flops of other sets only, 0 without flip-flops
```

The band's flip-flop share was 0.69, yet every tile held a flip-flop, and the moving cells were
single flip-flops on LSR nets of their own. Synthesis had turned data-path conditions into
synchronous resets: 496 LSR nets drove fewer than 8 flip-flops, 88 in each decoder and 82 in the
histograms, and each needs a tile that no other set touches. The netlist of commit 3747d8d stalled
in the same band on seed 1 with this floorplan. The run was stopped.

## 23 Run 21, commit 3dc4567

flow/synth.py folds every synchronous reset on fewer than 8 flip-flops back into the data path
between the passes of synth_ecp5 (496 nets, 648 flip-flops). The release netlist then has 36,585
LUT4, 31 fewer, and 32,874 flip-flops. On the floorplan of run 20, seed 2 passed the legaliser, but
seed 1 stalled in the lane 2 receiver region:

```
stall_report: moved in region lane2_rx: 47 cells, for example lane[2].crossing.read_data_TRELLIS_FF_Q_15
stall_report: flip-flop set clock $glbnet$dec_clk, LSR none: 47 moved, 14806 of 19058 placed
stall_report: tiles of lane2_rx: 96, 7 with the moved set, 89 with flip-flops of other sets only, 0 without flip-flops
```

The region held 394 flip-flops of two clocks in 96 tiles: the lane's rx flip-flops and the dec
side of its FIFO. The receivers were widened to columns 2 to 15 and lanes 1 to 3 given rows 60 to
93 evenly, 140 to 154 tiles each (run 22).

The RTL of commit 3747d8d, synthesized with flow/synth.py, placed and routed on seed 1 on its own
floorplan of run 15, with no other change: rx 167.36, dec 83.29, tx 154.15 and ctl 78.19 MHz, with no
hold violation.

## 24 Run 22, commit 041d082

The receivers take columns 2 to 15 and lanes 1 to 3 share rows 60 to 93 evenly (140 to 210 tiles
each), the rx register block takes columns 16 to 27 and the decode bands of lanes 1 to 3 start at
column 16, with the small resets folded. `make full` from a clean clone synthesized 36,585 LUT4,
32,874 flip-flops and 133 DP16KD, the same netlist as run 21. The floorplan check passed with a
highest share of 0.80 (merge). Every seed passed the strict legalisation, after 2,085 to 3,451
iterations of analytic placement, where run 19 took about 680. Routing was much slower than in run
19. Seed 6 routed first:

| Clock | Target | Seed 6 |
|---|---|---|
| rx_clk | 140 | 154.37 |
| dec_clk | 75 | 72.25 |
| tx_clk | 140 | 181.59 |
| ctl_clk | 50 | 79.28 |

dec_clk failed on a rate-meter adder chain spread over 31 rows of the east diagnostics region
(3.64 ns of logic, 10.20 ns of routing). After about 80 minutes of routing the other seven seeds
still had about 48,000 to 64,000 overused wires each, and the records were written before they
finished. The RTL of commit 3747d8d with the small resets folded passed the legaliser on seed 1 with
this floorplan as well. The denser decode bands are the likely cause of the slow placement and
routing and of the lower dec_clk margin.

## 25 Trial after Run 22, Receivers in Columns 2 to 13

Outside any commit, the netlist of run 22 was placed with the floorplan of commit 3c9f07d changed
as follows: the receivers in columns 2 to 13 (lane 0 in rows 46 to 57, lanes 1 to 3 in rows 60 to
71, 72 to 82 and 83 to 93, lane 3's FIFO memory with lane 2), cut out of the regions around them,
the rx register block in columns 14 to 27, the decode band of lane 1 on columns 2 to 75 less the
receiver of lane 0 (a cut two rows deep at its edge), and the bands of lanes 2 and 3 from column
14. The highest flip-flop share was 0.78 (merge). All four seeds passed the legaliser within about
8 minutes, and seeds 1, 2 and 4 routed within 50 minutes, with no hold violation:

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| rx_clk | 140 | 176.52 | 181.59 | 173.88 |
| dec_clk | 75 | 87.16 | 85.86 | 72.41 |
| tx_clk | 140 | 170.18 | 178.60 | 188.01 |
| ctl_clk | 50 | 77.49 | 85.38 | 78.33 |

Seed 4 failed dec_clk, and seed 3 was still routing when the records were written. This floorplan
keeps the decode bands wide where the receivers are not, and it is the candidate for the release
run, which has still to be made from a clean clone, together with a look at the dec_clk path of
seed 4.

## 26 Run 23, commit ca47f21

The receivers take columns 2 to 13 (lane 0 rows 46 to 57 with its FIFO memory in the block RAM row
at y 46, lanes 1 to 3 rows 60 to 71, 72 to 82 and 83 to 93, lane 3's FIFO memory with lane 2), the
rx register block columns 14 to 27, the decode band of lane 0 columns 2 to 75 in rows 2 to 23, that
of lane 1 columns 2 to 75 in rows 22 to 45 and those of lanes 2 and 3 columns 14 to 75 in rows 46 to
71 and 72 to 93. Every region is one rectangle and no region overlaps a receiver. This is the
floorplan of the trial of section 25 without its cut, for which the lane 1 band moves up two rows.
A first draft that moved the lane 0 receiver down two rows instead failed the floorplan check on
the packed netlist (more cells than bels in region lane0_rx), because its FIFO memory then had no
block RAM row. `make full` from a clean clone synthesized the netlist of runs 21 and 22 (36,585
LUT4, 32,874 flip-flops, 133 DP16KD). The floorplan check passed with a highest share of 0.77
(merge). The eight seeds ran side by side, with the repeat of run 24 and a CI run on the machine.
Every seed passed the strict legalisation after 582 to 702 iterations of analytic placement and
took 22 to 25 minutes from the floorplan to the routed netlist. Every seed met every clock with no
hold violation, in MHz:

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

Seed 1 uses 43,806 LUTs, 1,266 of them outside every region, and its bitstream packs to 1,288,038
bytes. On seed 1 the worst dec_clk path runs from the playback state in the diagnostics to the count
enable of lane 2's deframer (2.12 ns logic, 9.58 ns routing), the worst rx_clk path from the rx
register block's lane hold to lane 3's receiver (1.08 ns logic, 4.96 ns routing), the worst tx_clk
path inside packetizer 1's framer (1.50 ns logic, 4.42 ns routing) and the worst ctl_clk path from
the host's supervision to the rx bridge (1.71 ns logic, 9.18 ns routing). The lowest dec_clk figure,
78.19 MHz on seed 8, is a path from lane 0's deframer lock to the queue 0 row write (1.71 ns logic,
11.08 ns routing). dec_clk keeps the least margin of the four clocks, 0.54 to 1.74 ns of slack over
the eight seeds. The region table of seed 1 is in the specification, section 13.3, and its
placement in runs/release_2.2/placement.png.

## 27 Run 24, the Repeat of Seed 1

`make full SEEDS=1` ran from a second clean clone of commit ca47f21, side by side with run 23, in a
build folder of another path. Its synthesis gave the same netlist, and seed 1 gave the same
figures as seed 1 of run 23 and a bitstream with the same SHA-256:

```
usercode_check: PASS: USERCODE 0x00020200, VERSION 0x00020200
4d0414a304e5d70879b19dcc8c28aa86ecb0bfeb9611a8f1c7b49a493fc62845  splitter_top.bit
floorplan_table: PASS: 21 regions, 43,691 LUTs in their own regions, placer log agrees
full: PASS
```

## 28 Run 25, commit d2bc1b2

Run 25 is the release 2.2.1 netlist on the floorplan and flow of run 23. The RTL mends the decoder
flush, the lane status in rx reset, the packetizer at a line cut and rule 3 with the last clean
TOTAL, and VERSION is 0x00020201. `make full` from a clean clone of commit d2bc1b2 synthesized it to
36,585 LUT4, 32,876 flip-flops and 133 DP16KD. The floorplan check passed with a highest share of
0.77 (merge). The eight seeds ran side by side, with a CI run, the full list, the gate-level run and
`make long` on the machine, and took 33 to 42 minutes each from the floorplan to the routed netlist,
after 1,068 to 1,302 iterations of analytic placement (582 to 702 in run 23). Seed 3 failed dec_clk,
and the seven others met every clock with no hold violation, in MHz:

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

The crossing check now bounds every Gray pointer by the shorter of its launch and capture periods,
7.14 ns for all ten pointer groups. Their routed delays are 1.28 to 1.64 ns and their bit skews 0.36
to 0.72 ns:

```
gray pointer    lane[0].crossing   rx_clk   dec_clk  10   1.64   0.67   7.14 PASS
gray pointer    timing_events      dec_clk  tx_clk    5   1.53   0.72   7.14 PASS
```

Seed 1 uses 43,788 LUTs, 1,254 of them outside every region, and its bitstream packs to 1,297,013
bytes. On seed 1 the worst dec_clk path is a rate-meter adder in the diagnostics (3.13 ns logic,
9.57 ns routing), the worst rx_clk path lies inside lane 1's receiver, the worst tx_clk path inside
packetizer 0's framer, and the worst ctl_clk path runs from the supervisor's clock start-up state
to the rx bridge status (1.92 ns logic, 9.27 ns routing). On seeds 2, 6, 7 and 8 the worst dec_clk
path runs from lane 0's deframer lock through the link monitor's next state to a queue write gate
(1.50 ns logic, 10.9 to 11.3 ns routing). Seed 3 failed dec_clk at 71.07 MHz (-0.74 ns) on the same
path, with 12.57 ns of routing from lane 0's deframer at y 21 to lane 3's at y 72, back to the merge
at (57, 30) and on to the queue 0 tag write at (96, 66). The same path was the worst on seed 8 of
run 23 at 78.19 MHz. dec_clk keeps 0.58 to 1.28 ns of slack on the seven passing seeds. Nothing was
changed for it, because the release's rule (the committed seed and one of seeds 2 to 4) is met
and the path is the link state gate of every queue write. The region table of seed 1 is in the
specification, section 13.3, and its placement in runs/release_2.2.1/placement.png.

## 29 Run 26, the Repeat of Seed 1

`make full SEEDS=1` ran from a second clean clone of commit d2bc1b2, beside a CI run, in a build
folder of another path. Its synthesis gave the same netlist (the same SHA-256 of the JSON), and seed
1 gave the same figures as seed 1 of run 25 and a bitstream with the same SHA-256:

```
usercode_check: PASS: USERCODE 0x00020201, VERSION 0x00020201
a98cb5df603cf0f97060ea59dda5a2e6aa745c91c3e580e5455ebed04f1e4879  splitter_top.bit
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
floorplan_table: PASS: 21 regions, 43,675 LUTs in their own regions, placer log agrees
full: PASS
```

## 30 Run 27, commit b27d65e

Run 27 is the release 2.2.2 netlist on the floorplan and flow of run 23. The RTL continues the line
numbers from TOTAL in a picture inferred from TOTAL as well (design review K1), and VERSION is
0x00020202. `make full` from a clean clone of commit b27d65e synthesized it in 11 minutes to 36,588
LUT4, 32,876 flip-flops and 133 DP16KD. The floorplan check passed with a highest share of 0.77
(merge). The eight seeds ran side by side, with the full list and other case runs on the
machine, and took 27 to 38 minutes each from the end of synthesis to the routed netlist. All eight
met every clock with no hold violation, in MHz:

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

The ten Gray pointer groups have routed delays of 1.29 to 1.54 ns and bit skews of 0.33 to 0.73 ns
against their bound of 7.14 ns. Seed 1 uses 43,791 LUTs, 1,252 of them outside every region, and
its bitstream packs to 1,291,243 bytes.

dec_clk keeps the least slack, 0.62 to 1.51 ns over the eight seeds. On seeds 1, 2, 3, 6, 7 and 8
its worst path starts at lane 0's deframer lock and runs through the link monitor to a queue write
gate, the hold-off counter or the supervisor's reset cause (1.29 to 1.86 ns logic, 10.60 to 11.00
ns routing), the path that failed seed 3 of run 25. On seeds 4 and 5 it is a rate-meter adder. On
seed 1 the worst tx_clk path lies in packetizer 1's framer (1.50 ns logic, 4.71 ns routing), the
worst rx_clk path in lane 1's receiver, and the worst ctl_clk path in the tx bus bridge's timer
(1.50 ns logic, 8.84 ns routing). Nothing was changed for timing. The region table of seed 1 is in
the specification, section 13.3, and its placement in runs/release_2.2.2/placement.png.

## 31 Run 28, the Repeat of Seed 1

`make full SEEDS=1` ran from a second clean clone of commit b27d65e, in a build folder of another
path, beside the gate-level run, `make long`, the four-state run and `make ooc`. Its synthesis gave
the same netlist (SHA-256 of the JSON 46f5b30b...69fa in both runs), and seed 1 gave the same
figures as seed 1 of run 27 and a bitstream with the same SHA-256:

```
usercode_check: PASS: USERCODE 0x00020202, VERSION 0x00020202
58a93a5ca1f334b5efdd4e574b9287cf4d1a9bfa6beb517db77ae5ccf27cf460  splitter_top.bit
crossings: PASS: 72 groups, 68 dual-clock block RAMs, 0 uncovered sinks
floorplan_table: PASS: 21 regions, 43,680 LUTs in their own regions, placer log agrees
full: PASS
```

## 32 Not Checked

Runs 1 to 6 did not check hold, which runs 7 to 13 do through nextpnr. The capture window of the
560 Mb/s inputs and the output bit skew across banks 2 and 3 are not checked by any run, and runs 1
to 7 leave out the field diagnostics.
