# Fiber Display-Link Video Splitter

Production image for the video splitter of the fiber display-link receiver board, on an
LFE5U-85F, speed grade 7, CABGA554. Four coded LVDS lanes enter on the left, are aligned,
descrambled and corrected by four Reed-Solomon decoders, merged, and their chunks are steered into
two chunk queues that feed two LVDS output links on the right. The board microcontroller reaches
every register over SPI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Link formats, units, clocks, resets, pins, budgets, assumed figures |
| doc/interface.rst | Top-level ports, SPI frame, register bus and registers |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/vectors.rst | Test vector formats written by the model |
| runs/ | Records of the runs that decided something |

## Test command

```
make test
```

It checks the documents, lints the RTL, checks the pin plan against the Trellis database, runs the
model's tests, the Reed-Solomon decoder testbench and the top-level testbench on short pictures,
synthesizes the whole design, packs it for the device and checks that every planted fault is
caught. `.ci/run` installs what is missing and calls it.

The full-size runs (four nextpnr seeds with the floorplan, timing and crossing reports, gate-level
smoke test, four-state run, bitstream and full-length Verilator runs) are `make full`, outside CI.

## Status

The status is filled in as results land.
