# Checks Seen to Fail

Every check that the project writes was run once on a bad input and failed. The bad inputs and the
commands are listed in the following table. The planted faults of tests/faults/table.csv are
repeated by CI on every run (`make faults`).

| Check | Command | Bad input | Failure seen |
|---|---|---|---|
| Document parser | `flow/doc_check.py doc/*.rst` | specification including a table file not yet written | SEVERE include error, exit 1 |
| Pin plan | `flow/pin_check.py LPF` | nine broken copies of the LPF (missing ball, off-package ball, wrong bank, LVDS output on a C/D pair, ball used twice, VCCIO conflict, forwarded clock off PCLKT6_0, unparsed line, missing frequency) | each named, exit 1 |
| Pin table | `flow/pin_table.py --check` | stale table | exit 1 |
| Stage runner | `flow/stage.py STAMP INPUT -- CMD` | missing input file | "missing input", exit 1 |
| Model tests | `cd model && python3 -m pytest -q tests` | 19 model functions and 16 specification rules reverted one at a time by tests/test_planted.py; the register-length rule reverted by hand | each check fails |
| RS decoder testbench | `tests/rs/run.sh BUILD --plant-fault` | one byte of one expected column changed | "57084 passed, 1 failed", the run counts as caught |
| Bridge testbench | `tests/bridge/run.sh BUILD --plant-fault` | target that does not load the last-seen level during reset | 216 late executions, caught |
| Top-level testbench | `tests/top/run.sh BUILD short --plant-fault` | nine planted faults (exact word, timing, latency, sent line in a tolerant run, link skew, line-word CRC, SPI identification, IDDRX2F outputs reversed) | each caught |
| FIFO and deskew level reads | `tests/top/run.sh` on full_rate_long | masks tightened to level 0 and deskew below 64 | "read 00010001, expected 00000000 under mask 03ff0000" |
| Four-state run | `tests/top/fourstate.sh BUILD` | unknown value planted on link_up | caught as an unknown control output |
| Timing check | `flow/timing_check.py` | seven bad reports (missing clock, missing section, wrong target, slow clock, unreadable line, no routing, hold violation) | each exit 1 |
| Crossing check | `flow/crossings.py` | I/O trial design (162 uncovered sinks), a pointer delay above one period, a bridge payload above two periods, a report without its detailed timing | each FAIL |
| Floorplan | `flow/floorplan.py` | a region matching no cell, a region over 100% full | each fails loudly |
| Placement picture | `flow/placement_png.py` | size limit below the picture, unrouted netlist | each exit 1 |
| Planted faults | `flow/faults.py run` | F001 and F004, shown equivalent | reported MISSED, exit 1, before they were marked |
