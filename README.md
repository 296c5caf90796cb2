# Fiber Display-Link Video Splitter

Production image for the video splitter of the fiber display-link receiver board, on an
LFE5U-85F, speed grade 7, CABGA554. Four coded LVDS lanes enter on the left side of the die and
are aligned, descrambled and corrected by four Reed-Solomon decoders. The corrected lanes are
merged, their chunks are extracted and steered into two chunk queues, and each queue feeds one LVDS
output link on the right side, 130 µs behind the source. The board microcontroller reaches every
register over SPI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Link formats, units, clocks, resets, pins, budgets, assumed figures, rates |
| doc/interface.rst | Top-level ports, SPI frame, register bus and registers |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/vectors.rst | Formats of the test vectors that the model writes |
| runs/ | Records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the image, file list in rtl/files.f |
| model/ | Bit-exact Python model of both ends of the link and of the field diagnostics, with its tests |
| sim/ecp5/ | Behavioural models of the ECP5 primitives, for simulation only |
| tests/ | Testbenches (tests/rs, tests/bridge, tests/spi, tests/top), coverage and gate-level runs, scenario cases, planted-fault table |
| constraints/ | Pin, bank and clock constraints |
| flow/ | Synthesis, packing, out-of-context, full-size and check scripts |

## Test Command

```
make test
```

This is the command that `.ci/run` calls after installing whatever is missing. It checks the
documents, lints the RTL, checks the pin plan against the Trellis database, runs the model's tests,
the Reed-Solomon decoder, bridge and SPI testbenches and the top-level testbench on the short
cases, checks the line coverage of the short cases, synthesizes the whole design, packs it for the
device, and plants every active fault of tests/faults/table.csv in a copy of the project to check
that its named check catches it. The top-level and coverage runs take TOP_JOBS cases side by side
(4 unless set).

The full-size runs are `make full` (four seeds of nextpnr with the floorplan, timing and hold
check, crossing bounds, bitstream and placement picture), `tests/top/run.sh build/top_tb full`
(every scenario case), `make gate` (gate-level smoke test) and `tests/top/fourstate.sh
build/fourstate` (four-state Icarus run), outside CI. `make ooc` times every unit alone. The build
folder is `build/`, and a stage is redone when the content of its inputs changes.

## Status

The figures below come from commit 504556a, the last change to the RTL, and from the runs named
with them. The run records in runs/ give the commands and report excerpts.

### Met

- The link format, output format, registers, clock and reset plan, interface timing budgets and
  assumed figures are specified, the field diagnostics included. The pin and bank plan is final,
  checked against the Trellis database, and was proven by a routed trial of every I/O primitive
  (runs/io_trial).
- The model's 96 tests pass. Among them, 1,000 patterns of 9 to 12 errors are all detected, and
  every planted rule change in model/tests/test_planted.py and model/tests/test_playback.py
  makes its check fail.
- The RS decoder testbench passes 57,085 checks against the model, with the fixed latency asserted
  on every column. The bridge testbench passes 216,360 checks over resets of either side, and the
  SPI testbench 95 checks of the repeat frames.
- The top-level testbench passes all 36 cases of the full list bit for bit at the pins, among them
  a 2,160-line picture whose last active line is 16 line periods before the next picture (r1_long,
  9.7 ms of link, 30,626 checks). The 32
  short cases run in CI, among them every case that the review table names and the three
  diagnostics cases: a pattern loaded over SPI and played once, looped for three passes, without
  the forwarded clock and across a dec reset (diag_playback), a capture read back and recomputed
  by the model (diag_capture), and meter sets and histograms (diag_meters). Every case checks
  the picture-start skew between the outputs, each line start against the 18,200-cycle trail
  within the jitter of the specification, section 10.5, and each chunk's latency against 250 µs.
  The full-rate runs carry 7.09 Gb/s of chunks at +/-200 ppm, and register reads show the peak
  rx-to-dec FIFO level below 64 of its 512 entries.
- A change of mode between pictures sends both pictures, to a longer and to a shorter line
  period (mode cases), and the model and the RTL agree on rule 1 (rule1_lost_chunk).
- Every unit meets its out-of-context target, a third above its clock (`make ooc` on commit
  6fd0738, runs/ooc_*; no unit's RTL changed after it). The diagnostics use 3,217 LUTs and 49
  EBRs and reach 102.04 MHz against 100.
- Full-size place and route of the whole image with the floorplan (runs/full_pnr, run 10, commit
  504556a): every clock meets setup on all four seeds, seed 1 being the committed one (rx 177.87,
  dec 85.13, tx 158.60, ctl 87.01 MHz; the lowest figures over the four seeds are rx 175.16, dec
  80.48, tx 157.85 and ctl 87.01 MHz). nextpnr's post-route hold analysis finds no violation on
  any seed, and `make full` passes. The design uses 41,074 LUTs (49%), 31,285 flip-flops, 133
  EBRs (63%) and 45 I/O. Every clock crossing is covered and bounded, and the bitstream packs.
- The four-state Icarus run shows no unknown control output after reset (1,291 checks).
- Line coverage of the RTL, the diagnostics included, is 94.11% on the short list, which CI checks
  against 90% (tests/coverage, CI dry run on a clean clone of commit 84d13ff).
- The gate-level smoke test passes the clean case on the netlist of commit 504556a with the same
  708 checks as the RTL run (tests/gate, `make gate`, outside CI).
- CI plants four faults (in the RS syndrome bank, an input pin site, the lane receiver's hunt
  condition and the rate meter's window restart) and each is caught. `make test` took 13 minutes
  with four jobs on a clean clone of commit 84d13ff.

### Open

The known issues below are open. The second release (eight slices) is not built.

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
   simulation model. A ctl reset is not forced at gate level, because synthesis merges its source
   with the dec reset source.
6. The coverage figures count the CRC matrix functions, which run only at elaboration, as
   uncovered lines.
7. A pause in the source's line starts that is shorter than the trail, such as a gap-only stretch
   of a few lines, is followed with idle words for its whole length, as the specification's
   freewheel rule (section 4.6) requires, so the panels can see one line longer than the 54 µs of
   section 10.6 and no blank lines during the pause.
8. Played-back lines are checked for their spacing only. Their trail is not measured against a
   pin, because a played block never crosses one, and their chunk latency is not checked.
9. Meter windows start at a METER_WINDOW write whose cycle the testbench knows only to within the
   SPI frame, so diag_meters checks codeword counts within one block of the model and the
   corrected and uncorrectable counts exactly. The same-cycle rules of the interface (an arm in
   the cycle of a trigger, a histogram clear against an increment) are reached at the top level
   only within that uncertainty.
10. The capture recompute in the model redoes rule 1 of the blanking rules for a bad block; rules 2
    and 3 are not recomputed from a capture.
11. The host's link reset during playback has no top-level case, and the model allows one pause of
    the transmitter (for a playback load or a capture read-back) per case.
12. The diagnostics' histogram update has 2% of margin out of context (the pick of the next
    waiting verdict into the RAM address).
13. dec_clk has 7% of margin on seed 3 of run 10 (80.48 MHz), on paths inside the chunk extractor
    with over 9 ns of routing across the merge region; the other clocks keep at least 13%.
