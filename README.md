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
| tests/ | Testbenches (tests/rs, tests/top, tests/bridge), scenario cases, planted-fault table |
| constraints/ | Pin, bank and clock constraints |
| flow/ | Synthesis, packing, out-of-context, full-size and check scripts |

## Test Command

```
make test
```

This is the command that `.ci/run` calls after installing whatever is missing. It checks the
documents, lints the RTL, checks the pin plan against the Trellis database, runs the model's tests,
the Reed-Solomon decoder testbench and the top-level testbench on the short cases, synthesizes the
whole design, packs it for the device, and plants every active fault of tests/faults/table.csv in a
copy of the project to check that its named check catches it.

The full-size runs are `make full` (four seeds of nextpnr with the floorplan, timing check,
crossing bounds, bitstream and placement picture) and `tests/top/run.sh build/top_tb full` (every
scenario case), outside CI. `make ooc` times every unit alone. The build folder is `build/`, and a
stage is redone when the content of its inputs changes.

## Status

Figures below come from commit c84f402 and the runs named with them.

### Met

- The link format, output format, registers, clock and reset plan, budgets and assumed figures are
  specified, and the pin and bank plan is final and checked against the Trellis database.
- The model's 66 tests pass, including every pattern of 9 to 12 errors tried (1,000) detected and
  16 reverted rules each caught.
- The RS decoder testbench passes 57,085 checks against the model, with the fixed latency asserted
  on every column.
- The top-level testbench passes all 13 short cases bit for bit at the pins, with picture-start
  skew 0 tx cycles, line starts within 2 tx cycles of the 18,200-cycle trail, and chunk latency at
  most 134.9 µs against 250 µs.
- Every unit meets its out-of-context target, a third above its clock (runs/ooc_*).
- The four-state Icarus run shows no unknown control output after reset.

### Open

The known issues are listed in the next section. The field diagnostics, the second release and the
release sign-off runs are not done yet.

## Known Issues

1. The field diagnostics (playback, capture, rate meters, histograms) are not built. Accesses to
   the dec window from offset 0x800 end with a time-out status.
2. Hold timing is unchecked. nextpnr 0.11 reports no hold figure for ECP5, so flow/timing_check.py
   reports it as UNCHECKED and fails.
3. The extra 32-cycle freewheel window, the LN rule and a longer source line period combine so that
   a line period growing by more than 32 tx cycles blanks the rest of that picture (specification,
   section 4.6).
4. The bit order of IDDRX2F (Q0 earliest) and the DELAYF direction come from the primitives'
   behaviour as understood here and were not confirmed against the vendor's documentation. A
   reversed order would need a change in the lane receiver.
5. The skew between the edge clocks of banks 2 and 3, and the capture window of the 560 Mb/s
   inputs, are not reported by nextpnr and rest on assumed figures A1 and A9.
6. The input pairs are assumed to be terminated on the board (A10), so on-die termination is off.
7. A ctl reset alone and an access in the first cycle after a reset cannot be driven from the pins
   over SPI; they are covered at the bridge level and by a forced reset in the testbench.
