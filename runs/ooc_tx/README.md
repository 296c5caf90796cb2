# Out-of-Context Runs of the Transmit Units

## 1 Setup

The panel timing generator (`timing_gen`) and the output packetizer (`packetizer`, HALF = 0) were
each synthesized and placed alone, a third above the 140 MHz tx clock. Every run used Yosys 0.69
(`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11 with `--out-of-context --freq 187`
on the LFE5U-85F-7 in CABGA554, through the project's out-of-context script:

```
flow/ooc.sh timing_gen 187 build/tx/ooc/timing_gen_sN N rtl/common/splitter_pkg.sv rtl/tx/timing_gen.sv
flow/ooc.sh packetizer 187 build/tx/ooc/packetizer_sN N rtl/common/splitter_pkg.sv rtl/tx/packetizer.sv
```

Seeds 1 and 2 ran side by side for each unit. Seeds 3 and 4 were added on the final sources. The
timing generator was run again on all four seeds after the line-count wait of section 3.3, into
`build/rtl_tx/ooc/timing_gen_sN`, and its rows below come from those runs.

## 2 Results

The final sources give the figures below, all from the nextpnr logs of the runs named.

| Unit       | Seed | Fmax (MHz) | Target | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|------------|------|-----------:|--------|-------------:|-----------:|-------------:|-------:|-----------:|
| timing_gen | 1    | 209.16     | pass   | 960          | 1,025      | 16           | 0      | 0          |
| timing_gen | 2    | 222.72     | pass   | 960          | 1,025      | 16           | 0      | 0          |
| timing_gen | 3    | 222.72     | pass   | 960          | 1,025      | 16           | 0      | 0          |
| timing_gen | 4    | 221.43     | pass   | 960          | 1,025      | 16           | 0      | 0          |
| packetizer | 1    | 204.54     | pass   | 1,087        | 785        | 0            | 0      | 0          |
| packetizer | 2    | 205.51     | pass   | 1,087        | 785        | 0            | 0      | 0          |
| packetizer | 3    | 211.24     | pass   | 1,087        | 785        | 0            | 0      | 0          |
| packetizer | 4    | 205.13     | pass   | 1,087        | 785        | 0            | 0      | 0          |

The worst remaining paths are short control and check paths:

```
timing_gen s1  stage_ps[3] -> sync_count LSR           4.78 ns
timing_gen s4  remaining -> due_flag                   4.52 ns
packetizer s1  param_crc -> param_crc DI                4.89 ns
packetizer s2  token -> fixed_word DI                   4.87 ns
```

The pending event queue of the timing generator maps to 16 distributed RAM cells (TRELLIS_DPR16X4).
Neither unit uses a multiplier or an EBR. The tx register block (`tx_regs`) was synthesized only,
to 378 LUT4, 80 CCU2C and 259 flip-flops.

## 3 Cause and Fix

### 3.1 Packetizer Check Sums

The first packetizer run failed with a 12.85 ns path from the picture number to the header check,
17 LUTs deep:

```
clk-to-q 0.46  0.46 pic_TRELLIS_FF_Q_4.Q
setup    0.00 12.85 param_header_crc_TRELLIS_FF_Q_13.DI
```

The CRC-8, CRC-16 and CRC-32 functions were written bit-serially, and synthesis kept the serial
XOR chains. Each check is now applied as a constant XOR matrix that a constant function derives
from the serial definition, so every check bit is a balanced XOR tree. The header checks are
computed in four field groups (PIC, LC, LN, LEN) and combined a cycle later, the data term of the
CRC-32 is taken a stage ahead of the state term behind one more output stage, and the word
pipeline decodes its tokens one stage before use. The rewrite into packed arrays, made so that
Icarus can elaborate the unit, moved seed 2 to 181.55 MHz until the token decodes were registered.

### 3.2 Timing Generator Start Decision

The first timing generator run reached 117.72 MHz. The path ran from the pending head's due time
through a 16-bit subtraction and compare into the start decision, which then fanned out to the
reset inputs of the line counters. The head's remaining wait is now counted down with flags that
describe the next cycle, the busy and queue-ready conditions became single flip-flops, and the
start decision is registered once before it fans out. The cycles-since-start counter restarts at 2,
so the freewheel period is unchanged by the extra register. A fourth decision stage takes the ring
tag compare, and the divider and the elapsed-time counter use activity and saturation flags instead
of wide compares. The revised freewheel rule (a wait of 32 cycles past the expected start and the
drop of events due before the last start) brought seed 1 back to 192.86 MHz through the divider
start and the period range check, and both were moved behind one more register. The stale check
first compared a 16-bit difference, which overflows when a long line period meets the 18,200-cycle
trail, so it now adds the head's wait and the time since the last start on 18 bits. A zero test
on that sum failed seed 1, so the sum now reuses the counted-down wait and its sign alone decides. That
version left seed 3 at 187.37 MHz through the queue-ready flag, which is now updated without an
adder.

### 3.3 Waiting for the Following Line

The generator now waits for a queued event that carries the line after the last event-driven line,
instead of freewheeling 32 cycles after the expected start, and it measures the line period and the
lines per picture only across event-driven starts of consecutive line counts. The wait adds one
registered compare of the head's line count, read only once the head is armed, and one term to
the freewheel start. The period is now the elapsed count of a single step, so the divider was
removed. The net saving is 76 flip-flops and 11 LUTs. The worst path of every seed lies in logic that
did not change, and the lowest seed (1, 209.16 MHz) keeps a margin of 22 MHz over the target.

### 3.4 Before and After

The table gives the final Fmax of the main runs on the way, seed 1 and seed 2, in MHz. A blank
cell means that unit was not changed in that step.

| Step                                             | timing_gen s1 | timing_gen s2 | packetizer s1 | packetizer s2 |
|--------------------------------------------------|--------------:|--------------:|--------------:|--------------:|
| First sources                                    | 117.72        | fail, not kept | 77.8         | 79.1          |
| Countdown of the head wait                       | 168.24        | 161.76        |               |               |
| Busy, grace and queue-ready flags                | 180.02        | 181.92        |               |               |
| Period clamp in two stages                       | 194.93        | 183.99        |               |               |
| Start decision registered before fan-out         | 190.15        | 204.42        |               |               |
| Tag compare in its own stage                     | 196.77        | 194.51        |               |               |
| Divider and counter flags                        | 216.87        | 210.26        |               |               |
| Freewheel wait of 32 cycles, stale-event drop    | 192.86        | 209.12        |               |               |
| Check sums as XOR matrices                       |               |               | 196.70        | 196.89        |
| Header check halves, early fixed words           |               |               | 190.95        | 191.86        |
| CRC-32 data term a stage ahead                   |               |               | 189.93        | 196.27        |
| Header check in four field groups                |               |               | 199.48        | 191.02        |
| Last-row flag                                    |               |               | 198.49        | 203.62        |
| Packed arrays for Icarus                         |               |               | 194.21        | 181.55        |
| Registered accept flags                          | 217.06        | 215.38        |               |               |
| Stale check on 18 bits with a zero test          | 178.3         | 188.79        |               |               |
| Stale check on 18 bits, sign only                | 221.48        | 207.86        |               |               |
| Queue-ready flag without adder                   | 234.80        | 227.38        | 204.54        | 205.51        |
| Line-count wait, single-step period              | 209.16        | 222.72        |               |               |

The packetizer's first figures and the 178.3 MHz of the failed stale-check run are the reciprocals
of their critical paths (12.85 ns, 12.65 ns and 5.61 ns), because the script prints no figure for
a failed run.

## 4 Not Checked

These runs place each unit alone with unconstrained ports. The paths to the chunk queues (row
read, descriptor and ring tag reads, which are asynchronous reads of distributed RAM in the queue)
and to the output serializers are timed only in the full image, where the queues sit in the middle
of the die and the packetizers at the right edge. The tx register block was not placed. Hold
slack is not reported separately by the out-of-context runs.

## 5 Second Release

The packetizer sends up to four chunks per output line, in order of k, with SLICE = k, and the
header check adds each chunk's LEN and SLICE terms to a line part computed once. Its first
version reached 186.36 MHz on seed 3, because the preparation steps were decoded from the phase
and a counter, and the step enables now come straight from flip-flops. The timing generator's
source is unchanged, but it carries the wider descriptor through its stages. The figures below
are from `make ooc` on the RTL of commit 80b49e8 (seed 1) and from runs of the same sources on
seeds 2 to 4 in the build folder.

| Unit       | Fmax seeds 1 to 4 (MHz)           | LUT4  | TRELLIS_FF | Release 1.0 LUT4 / FF |
|------------|-----------------------------------|-------|------------|-----------------------|
| packetizer | 236.24, 243.78, 237.36, 246.24    | 1,354 | 964        | 1,087 / 785           |
| timing_gen | 239.64, 233.54, 223.61, 220.56    | 978   | 1,192      | 960 / 1,025           |

The timing generator gained 167 flip-flops only to carry the four lengths of each queue through
its three stages to the packetizer.

## 6 Release 2.1

On the full image of release 2.0, seed 1 met tx_clk at 144.18 MHz against 140, because the
packetizer of output 1 ran from its phase register through six LUTs into the enable of the chunk
index (6.94 ns, 5.23 ns of it in routing). Out of context the same packetizer reached 236.24 MHz,
so the unit's Fmax did not show the problem: the path only grew long when the full image spread
the packetizer's fanout. The sequencer now takes each change of phase, parameter row, chunk, rows
left and read address from a step flag registered in the cycle before the last word of a header
or row, from state that changes only on such a word. Every sequencer enable is then one LUT deep.
The phase encoding is kept, because the word pipeline's tokens carry it.

The LUT levels in front of the sequencer registers, counted in the flattened netlist of the whole
design, are given in the following table.

| Register pin          | Release 2.0 | Release 2.1 |
|-----------------------|-------------|-------------|
| chunk enable          | 6           | 1           |
| phase enable          | 6           | 1           |
| phase data            | 5           | 1           |
| param_row enable      | 4           | 1           |
| rows_left enable      | 3           | 1           |
| prepare_count enable  | 2           | 1           |

Out of context (`flow/ooc.sh packetizer 187`, seeds 1 to 3) the packetizer reaches the following.

| Seed | Release 2.0 (MHz) | Worst path           | Release 2.1 (MHz) | Worst path               |
|------|-------------------|----------------------|-------------------|--------------------------|
| 1    | 236.24            | phase to rows_left   | 236.85            | token to data_word       |
| 2    | 243.78            | token to fixed_word  | 243.49            | token to fixed_word      |
| 3    | 237.36            | token to fixed_word  | 234.74            | token to fixed_word      |

It uses 1,371 LUT4 and 989 flip-flops (1,354 and 964 before). `make equiv` proves the new
packetizer equal to that of commit 95c5a60 for both outputs: Yosys's equivalence induction over
every matched register and output (1,113 points, all proven) and a 12-cycle check from reset with
every register zero at power-up. Power-up states other than zero rest on the four-state run. The
script was seen to fail on a copy whose line-start read address was off by one row.

A full-size run of the release 2.0 netlist with only this packetizer (commit 84f7401 and the new
file, seeds 1 to 3) gave tx_clk 154.25, 151.03 and 159.90 MHz. On every seed the worst tx path
then ran from a queue block RAM's output to its read data register (5.05 ns of EBR clock to
output and 1.44 to 1.58 ns of routing), not through a packetizer. runs/release_2.1 gives the
figures of the release image.
