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
| model/ | Bit-exact Python model of both ends of the link, with its tests |
| sim/ecp5/ | Behavioural models of the ECP5 primitives, for simulation only |
| tests/ | Testbenches (tests/rs, tests/top, tests/bridge), coverage and gate-level runs, scenario cases, planted-fault table |
| constraints/ | Pin, bank and clock constraints |
| flow/ | Synthesis, packing, out-of-context, full-size and check scripts |

## Test Command

```
make test
```

This is the command that `.ci/run` calls after installing whatever is missing. It checks the
documents, lints the RTL, checks the pin plan against the Trellis database, runs the model's tests,
the Reed-Solomon decoder and bridge testbenches and the top-level testbench on the short cases,
checks the line coverage of the short cases, synthesizes the whole design, packs it for the
device, and plants every active fault of tests/faults/table.csv in a copy of the project to check
that its named check catches it.

The full-size runs are `make full` (four seeds of nextpnr with the floorplan, timing check,
crossing bounds, bitstream and placement picture) and `tests/top/run.sh build/top_tb full` (every
scenario case), outside CI. `make ooc` times every unit alone. The build folder is `build/`, and a
stage is redone when the content of its inputs changes.

## Status

The figures below come from commit b05afeb, the last change to the RTL, and from the runs named
with them. The run records in runs/ give the commands and report excerpts.

### Met

- The link format, output format, registers, clock and reset plan, interface timing budgets and
  assumed figures are specified. The pin and bank plan is final, checked against the Trellis
  database, and was proven by a routed trial of every I/O primitive (runs/io_trial).
- The model's 66 tests pass. Among them, 1,000 patterns of 9 to 12 errors are all detected, and
  reverting any one of 16 rules makes its check fail.
- The RS decoder testbench passes 57,085 checks against the model, with the fixed latency asserted
  on every column. The bridge testbench passes 216,360 checks over resets of either side.
- The top-level testbench passes all 24 cases of the full list bit for bit at the pins. The 15
  short cases run in CI. Picture-start skew is 0 tx cycles, line starts are within 2 tx cycles of
  the 18,200-cycle trail, and chunk latency is at most 134.9 µs against 250 µs. The full-rate runs
  carry 7.09 Gb/s of chunks with the rx-to-dec FIFO level at most 1 at +/-200 ppm.
- Every unit meets its out-of-context target, a third above its clock (runs/ooc_*).
- Full-size place and route with the floorplan (runs/full_pnr, run 6): every clock meets setup on
  the committed seed 1 (rx 144.93, dec 96.72, tx 147.17, ctl 81.72 MHz) and on seeds 3 and 4. Every
  clock crossing is covered and bounded, and the bitstream packs. The design uses 37,675 LUTs and
  84 EBRs without the field diagnostics.
- The four-state Icarus run shows no unknown control output after reset.
- Line coverage of the RTL is 92.07% on the full list and 91.33% on the short list, which CI
  checks against 90% (tests/coverage).
- The gate-level smoke test passes the clean case on the synthesized netlist with the same 706
  checks as the RTL run (tests/gate, `make gate`, outside CI).
- CI plants three faults (in the RS syndrome bank, an input pin site and the lane receiver's hunt
  condition) and each is caught. `make test` took 6 minutes with four jobs on a clean clone.

### Open

The known issues below are open. The field diagnostics and the second release (eight slices) are
not built.

## Known Issues

1. The field diagnostics (playback, capture, rate meters, histograms) are not built. Accesses to
   the dec window from offset 0x800 end with a time-out status, and the estimate of 2,500 LUTs and
   26 EBRs is not in the figures above.
2. Hold timing is unchecked. nextpnr 0.11 reports no hold figure for ECP5, so flow/timing_check.py
   reports it as UNCHECKED and `make full` fails on it. The margin between the shortest same-clock
   path and the worst cell hold time, clock skew left out, is 0.108 ns.
3. rx_clk misses 140 MHz on seed 2 of run 6 (119.35 MHz), on a lane FIFO's pointer conversion.
   The committed seed and two others meet every clock.
4. A source line period that grows by more than 32 tx cycles, as at a change of mode, inserts one
   freewheeled line and blanks the rest of that picture (specification, section 4.6).
5. The bit order of IDDRX2F (Q0 earliest) and the DELAYF direction are taken from the primitives'
   behaviour as described to the project and were not confirmed against the vendor's
   documentation here. A reversed order would need a change in the lane receiver.
6. The capture window of the 560 Mb/s inputs and the skew between the edge clocks of banks 2 and 3
   are not reported by nextpnr. They rest on assumed figures A1, A2 and A9 of the specification.
7. The input pairs are assumed to be terminated on the board (A10), so on-die termination is off.
8. A ctl reset alone has no pin or register source. The top-level testbench forces it
   hierarchically, and an access in the first cycle after each reset is covered at the bridge level
   only, because an SPI frame cannot start in a given ctl cycle.
9. The model's rule for the first affected line differs from the RTL after a chunk is lost in a good
   block: the model counts every line since the last accepted slice 0, the RTL only the line being
   filled. No scenario case reaches this difference.
10. The R1 long-picture case is reduced to 64 lines; a 2,160-line picture was not simulated.
11. The deframer's adoption of a new super-block count after two agreeing valid headers
    (specification, section 4.2) is in the RTL and the model, but no case makes the count jump, so
    no test covers it.
12. The gate-level smoke test runs the clean case only, without delays, and its block RAMs use
    the project's own DP16KD model, because the installed cell library declares DP16KD without a
    simulation model. A ctl reset is not forced at gate level, because synthesis merges its source
    with the dec reset source.
13. The coverage figures leave out the field diagnostics, which are not built, and count the CRC
    matrix functions, which run only at elaboration, as uncovered lines.
