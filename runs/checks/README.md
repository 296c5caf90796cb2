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
| Model tests | `cd model && python3 -m pytest -q tests` | 19 model functions, 16 specification rules and 21 rules of four- and eight-slice pictures reverted one at a time by tests/test_planted.py; the register-length rule reverted by hand; a copy of the model with a wrong capture entry or word count in its bulk transfers (tests/test_bulk.py) | each check fails |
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
| Table rows of the documents | `flow/doc_check.py doc/*.rst` | the specification of commit b972332, whose budget and rate tables wrap their first column | 10 problems, exit 1 |
| Budget table against the model | `budget_differences` of model/tests/slice_checks.py | a copy of the specification with the eight-slice row margin changed from 9.90 to 9.80 µs | the row margin reported |
| Slot monitor | `tests/top/run.sh BUILD LIST --plant-slot` | queue rows written one slot (120 rows) late | caught in 8 of 8 cases (seven eight-slice cases and clean) |
| Slice and scenario checks | `tests/top/check_top.py --scenario FILE` | five doctored scenarios and doctored vectors | each check fails |
| Planted fault F009 | `flow/faults.py run --only F009` | slice 0's length written into queue 1 when slice 0 ends after the next line started | MISSED by the eight-slice list, exit 1; caught once eight_late_slices was added (26 failed checks) |
| No slack at a change of slice count | `test_change_cases_leave_no_slack` of model/tests/test_slices.py | a copy of change_four_eight whose eight-slice pictures spread 200-byte chunks | fails with a gap of 2 beats after the parameter packet |
| Block RAM collision check | `tests/regs/run.sh BUILD` | release 2.0 playback.sv (commit 95c5a60) with the release 2.1 checkers added | "ram_check playback (...lane[0].bank[0].collision): read and write of address 0 in one cycle", exit 1, during the memory load; with the error limit raised, the sweep's collision at address 356 |
| Block RAM collision check in the top-level run | `tests/top/run.sh BUILD diag_playback` | play port reading every cycle | "FAIL diag_playback: ... address 0 in one cycle" |
| Block RAM collision check in the four-state run | `tests/top/fourstate.sh BUILD` | rs_ram checker wired to a colliding address | run fails on the Icarus error line (Icarus itself exits 0 on `$error`) |
| Register-meeting testbench, release 2.1 rules | `tests/regs/run.sh BUILD --plant-fault` | 16 new planted faults (INPUT_ORDER cleared by an rx reset, OUTPUT_ORDER taking bit 1, two or one report searched, a passed-over lane counted as taken, a late lane taken at any report, DONE without LANES_TAKEN, TRIGGER_NOW without LANES_TAKEN, state taken at any block start, a cycle late, with the link down or dropped, CAPTURE_NEXT not stopping at 255, forwarded playback word dropped, 0x890 decoded, running-ring read not forwarded or a column late) | each caught, "every planted fault caught" (22 of 22) |
| Capture record against the release 2.0 RTL | `tests/top/run.sh BUILD diag_capture_long_lines` and `diag_capture_lost_start` on commit 95c5a60 with the release 2.1 model | the release 2.0 capture and extractor | CAPTURE_TRIGGER lanes 0xA with lowest lane 1 where lane 0 is expected; EXTRACT_STATUS 0x00440683 where slice count 0 is expected; the new registers end with status 0x83 |
| Capture record comparison | `tests/top/check_top.py` | one bit of CAPTURE_PICTURE and of CAPTURE_NEXT changed in a passing run's reads | each fails |
| Model tests, release 2.1 | `cd model && python3 -m pytest -q tests` | eight new planted wrong rules of the capture record and recompute, and one retargeted | each fails |
| Primitive models | `tests/top/run.sh` (model self-check, plain and reversed) | IDDRX2F, ODDRX2F and DELAYF ignoring their reversed mode, DELAYF loading 0 instead of DEL_VALUE, IDDRX2F not reading its plusarg | each fails |
| Bit-order cases | `tests/top/run.sh BUILD bringup_reversed` and `output_reversed` | order flip removed from the procedure; rx_regs ignoring INPUT_ORDER writes; wrong DELAYF direction assumed by the testbench; tx_regs clearing OUTPUT_ORDER at a tx reset; no OUTPUT_ORDER write; ODDRX2F model not reversed | each fails ("no lane locks at any tap ... either INPUT_ORDER", "lane 0 pair 0 reached a delay of 83 taps for tap 44", "read after tx reset at 302c: read 00000000, expected 00000001", "link 0/1 never recorded", 59,524 format failures) |
| Queue EBR output register under both readings of its enable | `tests/top/run.sh BUILD LIST` on queue_outreg_ce, with the model self-check | commit f32d543 with the queue's CEB and the model testbench's third EBR driven by the read alone | model self-check "98 passed, 9 failed" in the +dp16kd_ce_gates_outreg run ("DP16KD as in the queues shows 5 in cycle 17 of the reads, not c"); queue_outreg_ce "12 failed" ("link 0 expected line 46 ... word 10: expected 7c1f7b12 got 0f00000f") |
| Packetizer equivalence | `flow/equiv.sh BUILD packetizer rtl/tx/packetizer.sv 95c5a60 HALF=0` | line-start read address one row off | "1 are unproven ... row_read_address", exit 1 |
| Floorplan flip-flop share, before placement | `flow/pack.sh BUILD` (flow/floorplan_check.py) | the receiver rectangles of release 2.1 without exclusive regions, on the netlist of commit 3747d8d | "flip-flop share above 0.90 in region lane1_rx (0.93), lane2_rx (0.92)", exit 1 |
| Exclusive regions | `flow/pack.sh BUILD` | lane2_rx starting at y 73, inside lane1_rx | "exclusive regions overlap: lane1_rx and lane2_rx", exit 1 |
| Region shapes | `flow/pack.sh BUILD` | rx_control given a second rectangle, and lane1_dec widened to column 2 over lane0_rx | "rx_control is not one rectangle; lane1_dec overlaps the exclusive region lane0_rx", exit 1 |
| Yosys Python interface | `.ci/run` (its pyosys line) | a script importing a module that does not exist | yosys exits 1, and the line stops CI with "yosys lacks its Python interface" |
| Region table, flip-flop share | `flow/floorplan_table.py` | the routed netlist of run 17 read with the release 2.1 rectangles | "lane1_rx: flip-flop share 0.93 above 0.90", "lane2_rx: ... 0.92 ...", exit 1 |
| Region table against the placer's log | `flow/floorplan_table.py --log` | the log of run 17, written before the log lines carried tiles, claim and share | "no floorplan line" for each of the 21 regions, exit 1 |
| Stall report | `flow/full.sh BUILD "1"` with `PNR_TIMEOUT=720` | the netlist of commit 3747d8d with the floorplan of run 15 and the share limit lifted | seed 1 stopped after 720 s, stall.txt names 22 flip-flops of lane[1].receiver.column_entry moving in lane1_rx, whose 195 of 198 tiles hold other sets; the run fails |
| Stall report inputs | `flow/stall_report.py FOLDER` | a folder without the floorplan record | "cannot read .../floorplan_record.json", exit 1 |
| USERCODE | `flow/usercode_check.py BITSTREAM rtl/ctl/host_pkg.sv` | the bitstream of run 17 packed without `--usercode`, and a package whose VERSION differs | "USERCODE 0x00000000, VERSION 0x00020200", "USERCODE 0x00020200, VERSION 0x00020100", exit 1 each |
| Tool versions | `flow/versions.sh` | PATH without the tools, and a Python module that does not import | "FAIL: yosys not found" and the others, "FAIL: no version from python3 -c import numpyx ...", exit 1 |
| Gate-level case list | `tests/gate/run.sh BUILD NETLIST` | tests/gate/gate.list naming a case that does not exist | "FAIL case no_such_case of .../gate.list missing", exit 1 |
| Host-triggered capture cases | `tests/top/check_top.py` | one expected value changed in a copy of each case's vectors: CAPTURE_NEXT, one lane's block digest, CAPTURE_TRIGGER twice; and a run folder with NEXT_TAKEN set, CAPTURE_NEXT non-zero and one read-back bit flipped | one failure each; four failures for the doctored run folder |
| Model tests, release 2.2 | `cd model && python3 -m pytest -q tests` | three planted wrong rules of the host-triggered capture (state one block early, state taken after the link comes back, record not compared), and the model before the fix of the decoder trigger that the arm disables | each fails |
| Planted fault F011 | `flow/faults.py run --only F011` | the decoder-trigger record taking the second failing lane | MISSED by the four host-triggered cases, exit 1; caught once eight_capture joined tests/top/now.list (IndexError in the vectors) |
