# Field Diagnostics: Out-of-Context Runs

## 1 Result

The field diagnostics (`diagnostics`) run on dec_clk at 75 MHz and close at 100 MHz out of context
on both seeds tried. The final figures, from run 3, are given in the following table. Fmax is the
post-route figure of nextpnr.

| Unit        | Target  | Seed | Fmax       | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|-------------|---------|------|------------|--------------|------------|--------|
| diagnostics | 100 MHz | 1    | 110.68 MHz | 3,218        | 3,321      | 49     |
| diagnostics | 100 MHz | 2    | 106.00 MHz | 3,218        | 3,321      | 49     |

Yosys counts 2,114 LUT4, 445 CCU2C, 3,321 TRELLIS_FF and 49 DP16KD for the unit, against the
estimate of 2,500 LUTs and 49 EBRs. The whole design synthesizes to 133 DP16KD, the 84 of the
image without the diagnostics plus these 49. The split by block, each synthesized alone, is given
in the following table.

| Block        | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Main content                                   |
|--------------|------|-------|------------|--------|------------------------------------------------|
| playback     | 387  | 29    | 542        | 32     | sequencer, header maker, lane output registers |
| capture      | 530  | 85    | 1,024      | 16     | ring pointers, trigger, two input stages       |
| rate_meter   | 204  | 312   | 1,296      | 0      | window counter, 12 counts, published, snapshot |
| histogram    | 388  | 16    | 233        | 1      | waiting verdicts, update engine, valid flags   |
| diag_regs    | 759  | 3     | 98         | 0      | decode, registered strobes, read multiplexer   |

The meters hold most of the flip-flops, because each lane keeps its running, published and
snapshot counts (3 x 3 x 32 bits). The capture's flip-flops are mostly its two input stages of
4 x 37 bits.

## 2 Commands

Both seeds were run side by side from the repository root, with the files that
`flow/ooc_all.sh` picks for the unit:

```
flow/ooc.sh diagnostics 100 build/diag_rtl/ooc_seed1 1 rtl/common/splitter_pkg.sv \
    rtl/ctl/host_pkg.sv rtl/rs/rs_gf_pkg.sv rtl/diag/playback.sv rtl/diag/capture.sv \
    rtl/diag/rate_meter.sv rtl/diag/histogram.sv rtl/diag/diag_regs.sv rtl/diag/diagnostics.sv
flow/ooc.sh diagnostics 100 build/diag_rtl/ooc_seed2 2 (same files)
```

## 3 Runs

The runs that changed the design are given in the following table.

| Run | Change before the run                                   | Seed 1     | Seed 2     | DP16KD |
|-----|---------------------------------------------------------|------------|------------|--------|
| 0   | first RTL (synthesis only)                              | -          | -          | 81     |
| 1   | play port collisions waived                             | 78.44 MHz  | -          | 49     |
| 2   | capture arm and trigger registered, lane blocks         | 100.07 MHz | -          | 49     |
| 3   | register strobes decoded from the request and registered| 110.68 MHz | 106.00 MHz | 49     |
| 4   | histogram host read kept, plain compares for Icarus     | 102.04 MHz | -          | 49     |

**Run 0.** Each 4096 x 4 bank of the playback memory has a host port and a play port. The mapper
doubled every bank (64 DP16KD instead of 32), because a play read of a column in the cycle of a
host write to it must return the old word in the RTL, which one DP16KD does not promise across
ports. The interface leaves that order free, so the banks carry `no_rw_check` and map to one
DP16KD each.

**Run 1.** The worst path ran from the registered decoder verdicts through the trigger, the
arm-wins rule and the stop count into each ring's write enable:

```
Info:   clk-to-q  0.46  0.46 Source out_first_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  12.19 Source capture.stopped[0]_TRELLIS_FF_Q_CE_LUT4_Z.D
```

The trigger and the arm are now registered once more, and each ring takes its deframer columns
through two stages of its own, so the rings see both on the same column as before. The per-lane
state moved into the lane blocks, which the floorplan places beside each deframer.

**Run 2.** The worst path went from the latched register address through the HISTOGRAM_CLEAR
decode into the histogram's waiting verdicts (9.99 ns). Every strobe is now decoded from the bus
request and registered, so the units see a flip-flop in the access cycle.

**Run 3.** The worst paths are the corrected-symbol sum of the meters on seed 1 and the pick of
the next waiting verdict into the histogram RAM address on seed 2:

```
Info:   clk-to-q  0.46  0.46 Source uncorrectable_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  9.03 Source meters.add_corrected[3]_TRELLIS_FF_Q_2.DI
Info: 3.61 ns logic, 5.42 ns routing

Info:   clk-to-q  0.46  0.46 Source histograms.waiting[3]_TRELLIS_FF_Q_2.Q
Info:      setup  0.19  9.43 Source histograms.counts.0.0.ADB5
Info: 2.73 ns logic, 6.70 ns routing
```

**Run 4.** This run is `make ooc` on commit 6fd0738, after the histogram stopped dropping a host
read that met a verdict and two enumerated selections became plain compares. The unit meets its
100 MHz target on seed 1 with 2% to spare. Its worst path is the histogram's pick of the next
waiting verdict into the RAM address, as on seed 2 of run 3, now with 7.28 ns of routing.

## 4 Memory Mapping

The playback memory is one set of eight 4096 x 4 banks per lane, so the four lanes are read in
the same cycle and no multiplexer sits behind the RAMs. Each capture ring is four 2048 x 9 banks.
The histogram bins map to one DP16KD in 512 x 36 mode through `ram_style = "block"`, because the
mapper would otherwise build 40 words from distributed RAM.

## 5 Floorplan

The unit's region spans the right half of the four decode bands (x 30 to 75, y 14 to 87), so its
49 EBRs can sit on the four EBR rows beside the deframers and decoders. A first floorplan gave
each lane's playback and capture banks (12 EBRs) a region of ten rows around the EBR row of its
band, and the rest of the unit the old diagnostics region. The capacity report of that floorplan
passed, but nextpnr stayed in strict legalisation for over 30 minutes on seed 1 and was stopped,
and the same happened with the lane regions widened to the full band height. Without any region
for the unit, and with the single region above, legalisation ended within minutes. The capacity
report of the single region on the whole design gave the following lines:

```
floorplan: region        x0  y0   x1  y1    LUTs  used   fill   EBRs  used    FFs
floorplan: lane0_dec      2   2   75  23   11840  5940  50.2%     32     3   4650
floorplan: diagnostics   30  14   75  87   25024  3205  12.8%     80    49   2933
floorplan: merge         58  28   88  68    9424  3640  38.6%     13     4   2327
```

A full place and route of seed 1 with this region (`--placer static`, as in `flow/full.sh`) met
every clock. The figures are given in the following table, with the run on the same netlist
without any diagnostics region for comparison.

| Diagnostics region      | rx_clk     | dec_clk   | ctl_clk   | tx_clk     |
|-------------------------|------------|-----------|-----------|------------|
| x 30 to 75, y 14 to 87  | 153.00 MHz | 85.24 MHz | 88.83 MHz | 172.12 MHz |
| none                    | 148.68 MHz | 88.88 MHz | 88.90 MHz | 168.95 MHz |

On both, the worst dec_clk path is the FIFO_LEVEL read of the lane register block, from the bus
address through the level of lane 2's FIFO into the read data (11.73 ns), outside the unit.

## 6 Not Checked

Only seeds 1 and 2 were run out of context, and only seed 1 of the whole design, so the paths
from the deframers and decoders to the unit and from the playback output registers through the
source multiplexer into the deframers were timed on one seed only. A smoke simulation of the unit with four
deframers and decoders covered loading and reading the playback memory, a single pass and looped
passes, capture with a trigger on an uncorrectable codeword and on TRIGGER_NOW, readback of all
2,048 entries of each lane against the columns that entered the decoders, the meters over one
window and the histograms and their clear. A second bench of the capture and the histogram alone,
run from the build folder on commit 8308bcd and not kept in the repository, showed that an arm in
the cycle of a trigger wins and that a verdict in the cycle of a histogram clear is counted while
verdicts one to nineteen cycles before it are cleared. A dec reset in mid-pass is covered by the
top-level case diag_playback only.

## 7 Second Release

The capture now records the extractor's slice count in CAPTURE_TRIGGER[24:21]. `make ooc` on the
RTL of commit 80b49e8 gives 110.93 MHz on seed 1 with 3,246 LUT4, 3,334 flip-flops and 49 DP16KD
(release 1.0: 109.87 MHz, 3,225 LUT4, 3,330 flip-flops). Seed 2 reached 110.57 MHz in a run from
the build folder. The worst path is still the rate meter sum.
