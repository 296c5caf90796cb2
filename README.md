# Fiber Display-Link Video Splitter

Production image for the video splitter of the fiber display-link receiver board, on an
LFE5U-85F, speed grade 7, CABGA554. Four coded LVDS lanes enter on the left side of the die and
are aligned, descrambled and corrected by four Reed-Solomon decoders. The corrected lanes are
merged, their chunks are extracted and steered into two chunk queues, and each queue feeds one LVDS
output link on the right side, 130 µs behind the source. The board microcontroller reaches every
register, the playback and capture memories, the rate meters and the histograms over SPI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Link formats, units, clocks, resets, pins, budgets, assumed figures, rates, floorplan, eight-slice extension |
| doc/interface.rst | Top-level ports, SPI frame, register bus, registers and the input bring-up procedure |
| doc/design_review.rst | Faults found in the plan and in the built design, their fixes and the tests that cover them |
| doc/vectors.rst | Formats of the test vectors that the model writes, the scenario format and the case table |
| runs/ | Records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the image, file list in rtl/files.f |
| model/ | Bit-exact Python model of both ends of the link and of the field diagnostics, with its tests |
| sim/ecp5/ | Behavioural models of the ECP5 primitives, for simulation only |
| tests/ | Testbenches (tests/rs, tests/bridge, tests/spi, tests/regs, tests/top), coverage and gate-level runs, scenario cases, planted-fault table |
| constraints/ | Pin, bank and clock constraints |
| flow/ | Synthesis, packing, out-of-context, full-size and check scripts |

## Test Command

```
make test
```

This is the command that `.ci/run` calls after installing whatever is missing. It checks the
documents, lints the RTL, checks the pin plan against the Trellis database, runs the model's tests,
the Reed-Solomon decoder, bridge, SPI and register-meeting testbenches and the top-level testbench
on the short cases, checks the line coverage of the short cases, synthesizes the whole design,
packs it for the device, and plants every active fault of tests/faults/table.csv in a copy of the
project to check that its named check catches it. The top-level and coverage runs take TOP_JOBS
cases side by side (8 unless set).

The release runs are outside CI:

| Command | Run |
|---|---|
| `make full` | Four seeds of nextpnr with the floorplan, timing and hold check, crossing bounds, pin and clock plan check, floorplan table, bitstream and placement picture |
| `make long` | Full-length Verilator runs at 7.2 Gb/s (tests/top/long.list) |
| `tests/top/run.sh build/top_tb full` | Every scenario case |
| `make gate` | Gate-level smoke test on the synthesized netlist |
| `tests/top/fourstate.sh build/fourstate` | Four-state Icarus run |
| `make ooc` | Every unit alone, out of context |

`tests/top/run.sh` takes a list name, a list file or one case name, and `--plant-crossing` runs a
copy with a shortened trail to show the crossing monitor failing. The build folder is `build/`,
and a stage is redone when the content of its inputs changes.

## Release 1.0

Release 1.0 is the complete first product: four slices per line, two outputs, the field
diagnostics and the input bring-up. Its RTL, constraints and flow are those of commit 5249b4e, and
the release runs below were made on that commit or, where named, on a nearby commit with the same
RTL (db4e79f to 37dd3e8). The run records in runs/ give the commands and report excerpts, and
runs/release_1.0 collects the release figures.

### Met

- Link format, output format, registers, clock and reset plan, interface timing budgets with the
  sideband outputs and the board reset, assumed figures, floorplan and the input bring-up
  procedure are specified. The pin and bank plan is final, checked against the Trellis database,
  and `flow/plan_check.py` checks pins, banks, I/O types and clock frequencies against the routed
  netlist of each full-size run.
- The shortest supported line is 4.267 µs, from the requirements' 58,500 bytes per queue, and
  every derived figure follows it (specification, sections 2.5 to 10.6). The full-rate cases carry
  7.2 Gb/s of chunks at +/-200 ppm, and the full-length run sends a whole 2,250-line picture at
  7.200 Gb/s of chunks over its active lines, 8.96 Gb/s of coded link, with scattered errors and
  bursts, bit-exact at the pins (runs/full_length). The peak levels read over SPI are 1 of 512 in
  the rx-to-dec FIFOs, 241 of 512 in the deskew FIFOs and 29 waiting lines in the queues.
- No output line is longer than the longest supported line of 54 µs with its allowance (7,600 tx
  cycles). Line starts continue through gap-only stretches, and a pause in the line starts gives
  at most one 7,600-cycle line before freewheeled blank lines. Every case asserts the interval
  between every pair of output line starts.
- Queue rows, descriptors and ring entries are not written for 136.5 µs after the link leaves
  the up state, so lines queued before an outage are read intact. A crossing monitor in every
  top-level case asserts that every used tx read comes at least 5 µs after the last write of its
  entry and 5 µs before the next (closest figures over the full list in runs/release_1.0).
- The model's 141 tests pass. The RS decoder testbench passes 57,085 checks, the bridge testbench
  216,360, the SPI testbench 95 and the register-meeting testbench (tests/regs) 20,335, which
  places each same-cycle outcome of the interface document at its exact cycle and one cycle either
  side.
- The top-level testbench passes all 49 cases of the full list bit for bit at the pins on commit
  5249b4e (734,194 checks), and the 43 short cases run in CI, among them every case that the
  review table names. Every case checks the picture-start skew between the outputs, each line
  start against the 18,200-cycle trail within the jitter of the specification, section 10.5, each
  chunk's latency against 250 µs, every output line's length and the queue crossing rule.
- The input bring-up case skews the 16 pairs by up to 1.7 ns and narrows their eye to half a bit
  time, and the procedure of the interface document, run over SPI, finds taps 350 to 443 ps from
  the nearest data edge on every pair, after which every lane locks and the pictures match the
  model.
- The capture recompute redoes blanking rules 1 to 3 from the read-back entries, for an
  uncorrectable block, a block holding a picture start and a lost timing word.
- Every unit meets its out-of-context target, a third above its clock (`make ooc` on commit
  db4e79f): lane receiver 229.73, timing generator 215.52, packetizer 222.77 MHz against 187;
  RS decoder 141.66, deframer 154.70, merge and extractor 113.49, diagnostics 109.87 MHz against
  100; host port 155.74 MHz against 67.
- Full-size place and route of the whole image from a clean clone of commit 5249b4e (`make full`,
  runs/release_1.0): the committed seed 1 and seeds 3 and 4 meet every clock (rx 176.09 to
  181.16, dec 91.74 to 93.84, tx 156.57 to 159.92, ctl 84.08 to 91.86 MHz) with no hold violation
  after routing. Seed 2 stalls in nextpnr's legaliser and is stopped and reported (known issue 7).
  The design uses 41,917 LUTs (50%), 31,781 flip-flops, 133 EBRs (63%) and 45 I/O. Every clock
  crossing is covered and bounded, the pin, bank and clock plans match the routed netlist, and the
  bitstream packs.
- The four-state Icarus run shows no unknown control output after reset (1,291 checks), and the
  gate-level smoke test passes the clean case on the synthesized netlist (1,268 checks), both on
  the RTL of commit db4e79f.
- Line coverage of the RTL is 97.53% on the short list, which CI checks against 90%, and
  `make test` passes from a clean clone of commit 37dd3e8 (`.ci/run`, 34 minutes with four make
  jobs and eight cases side by side, while the release's full-size run shared the machine).
- CI plants four active faults (in the RS syndrome bank, an input pin site, the rate meter's
  window restart and the link monitor's run limit) and each is caught. F003's line is gone and
  F001, F004 and F007 are equivalent (tests/faults/table.csv).

### Open

The known issues below are open. The second release (eight slices, four per output) is specified
in section 14 of the specification and its specification was reviewed (design review, section 7),
but its model, RTL and cases are not built, so release 1.0 remains the built image.

## Known Issues

1. The bit order of IDDRX2F (Q0 earliest) and the DELAYF direction are taken from the primitives'
   behaviour as described to the project and were not confirmed against the vendor's
   documentation here. A reversed order would need a change in the lane receiver.
2. The capture window of the 560 Mb/s inputs and the skew between the edge clocks of banks 2 and 3
   are not reported by nextpnr. They rest on assumed figures A1, A2 and A9 of the specification.
3. The input pairs are assumed to be terminated on the board (A10), so on-die termination is off.
4. A ctl reset alone has no pin or register source. The top-level testbench forces it
   hierarchically, and an access in the first cycle after each reset is covered at the bridge level
   only, because an SPI frame cannot start in a given ctl cycle.
5. The gate-level smoke test runs the clean case only, without delays, and its block RAMs use
   the project's own DP16KD model, because the installed cell library declares DP16KD without a
   simulation model. A ctl reset is not forced at gate level.
6. Played-back lines are checked for their spacing only. Their trail is not measured against a
   pin, because a played block never crosses one, and their chunk latency is not checked.
7. nextpnr's static placer stalls in strict legalisation on seed 2 of the full image (runs 11 and
   12 and the release run). The seed is stopped after 45 minutes and reported failed, and the timing verdict rests on
   the committed seed and the other two.
8. The playback memory is read and written at the same address in one cycle when the host writes
   PLAYBACK_DATA to the column being played. The RTL sends the old or the new column, but the
   block RAM's behaviour for such a collision was not confirmed for the device, so on the part
   that one column can be neither.
9. The crossing monitor finds the used reads from named nets of the top level, so it runs only in
   the Verilator top-level build. The coverage, gate-level and four-state runs have no monitor.
10. The rx-to-dec FIFO peak is 1 in every case, because the decoders never stall in simulation, so
    the FIFO's margin under stalls is not shown.
11. The capture recompute cannot apply rule 3 at long lines, because the kept blocks hold no later
    line start, and it reports an unknown picture when a gap-only stretch runs past the kept
    blocks. The trigger record takes the lowest failing lane, so lane skew could give a record
    that differs from the one the model expects.
12. An event due 1 to 4 tx cycles after a freewheeled line starts is started up to 4 cycles late,
    inside the line-start jitter, while the model starts it on time.
13. The bring-up case's eye model moves each data edge by a uniform random amount, so the counts
    near the edge of the eye are chance, and the model knows nothing of the bring-up, so lane lock
    during the procedure is checked only by the testbench.
14. After a hold-off the RTL comes up one super-block after the model's nominal time, which the
    model's tolerance covers. Cases keep picture starts clear of both times.
15. `make test` took 34 minutes on a clean clone, against the aim of about 20. The short list's
    bring-up, playback and capture cases take 5 to 8 minutes each, most of it the 10,240-word
    playback pattern loaded over SPI at 10 MHz and the SPI waits of the bring-up procedure.
16. A parameter packet header with a valid HCRC and a SLICE of 4 to 7 is refused by the RTL and
    accepted by the model. No source sends one and no case holds one. The second release makes
    SLICE 0 a condition of a valid parameter header in both (design review, E7).
