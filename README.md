# Fiber Display-Link Video Splitter

Production image for the video splitter of the fiber display-link receiver board, on an
LFE5U-85F, speed grade 7, CABGA554. Four coded LVDS lanes enter on the left side of the die and
are aligned, descrambled and corrected by four Reed-Solomon decoders. The corrected lanes are
merged, their chunks are extracted and steered into two chunk queues, and each queue feeds one LVDS
output link on the right side, 130 µs behind the source. A picture carries four or eight slices per
line, and each output receives half of them. The board microcontroller reaches every
register, the playback and capture memories, the rate meters and the histograms over SPI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Link formats, units, clocks, resets, pins, budgets at four and eight slices, assumed figures, rates, floorplan, changes from release 1.0 |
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
| tests/ | Testbenches (tests/rs, tests/bridge, tests/spi, tests/regs, tests/packetizer, tests/top), coverage and gate-level runs, scenario cases, planted-fault table |
| constraints/ | Pin, bank and clock constraints |
| flow/ | Synthesis, packing, out-of-context, full-size and check scripts, with the check scripts' tests in flow/tests |

## Test Command

```
make test
```

This is the command that `.ci/run` calls after installing whatever is missing. It checks the
documents, lints the RTL, checks the pin plan against the Trellis database, runs the model's tests
and those of the crossing and planted-fault scripts, the Reed-Solomon decoder, bridge, SPI,
register-meeting and packetizer testbenches (the last also on the packetizer of commit 7802aee,
which it must find at fault), runs the top-level testbench
on the short cases once, in a build with line coverage of the RTL that makes every check of the
top-level run, and checks that coverage against 90%. It also synthesizes the whole design, packs
it for the device, applies the floorplan to the packed netlist with its flip-flop share check, and
plants every active fault of tests/faults/table.csv in a copy of the
project to check that its named check catches it, FAULT_JOBS rows at a time (3 unless set). The
cases run TOP_JOBS at a time (8 unless set), and their vectors are made while the testbench builds.

Two short cases keep each memory transfer over SPI in full: diag_playback loads its 10,240
playback words in write repeat frames, and diag_capture reads its capture back in read repeat
frames. switch_collision, playback_link_reset, eight_playback, eight_capture and the 13 other
capture cases (diag_capture_* and eight_capture_*) set `bulk_transfers`, so the testbench writes
the playback memory or reads the capture rings directly, with the words the SPI frames would carry,
at the cycle they would end. Every other register access in those cases goes over SPI, the capture
record registers included.

The release runs are outside CI:

| Command | Run |
|---|---|
| `make full` | Eight seeds of nextpnr side by side with the floorplan, timing and hold check (seed 1 and one of seeds 2 to 4 must pass, seeds 5 to 8 are reported), a report of any seed stopped in placement, crossing bounds, pin and clock plan check, floorplan table, bitstream with its USERCODE checked, its SHA-256, the tool versions and the placement picture |
| `make long` | Full-length Verilator runs at 7.2 Gb/s (tests/top/long.list) |
| `tests/top/run.sh build/top_tb full` | Every scenario case |
| `make gate` | Gate-level run of the cases of tests/gate/gate.list on the synthesized netlist |
| `tests/top/fourstate.sh build/fourstate` | Four-state Icarus run |
| `make ooc` | Every unit alone, out of context |
| `make equiv` | Equivalence of the packetizer with that of release 2.0, both outputs. It passes up to commit 7802aee and fails from the packetizer mend of release 2.2.1 on, which changes the words sent at a line cut, so it stays outside the build |

`tests/top/run.sh` takes a list name, a list file or one case name. `--plant-crossing` runs a copy
with a shortened trail to show the crossing monitor failing, and `--plant-slot` a copy whose queue
rows land one slot late to show the slot monitor failing. The build folder is `build/`,
and a stage is redone when the content of its inputs changes.

## Release 2.2.2

Release 2.2.2 mends blanking rule 3 in the laid-out image of release 2.2.1, on its pins, clocks,
floorplan, flow and committed seed, with VERSION 0x00020202. Its RTL is that of commit b27d65e, and
the full-size runs 27 and 28 are of that commit. The later commits change the model, add cases,
records and documents, and change no RTL, constraint or synthesis file. `make long`, the four-state
run and `make ooc` ran from a clean clone of commit 361efec, the full list from one of commit
4329808, the gate-level run on the netlist of run 27, and CI from a clean clone of commit
6e1dcd2. runs/release_2.2.2 collects the figures, and the fault is row K1 of the design review.

### Met

- A picture start lost inside a picture that was itself inferred from TOTAL is inferred from the
  last clean TOTAL, counted in PICTURES and BLANKED_PICTURES and blanked entirely. The extractor
  continues the line numbers from TOTAL in every started picture, recovered or inferred. The model
  does the same, and now predicts the LN of a line in an inferred picture and the PIC of
  CAPTURE_PICTURE there. rule3_inferred_twice (CI) and rule3_inferred_chain and
  rule3_inferred_whole (full list) fail on the extractor of release 2.2.1 (12, 11 and 2 failed
  checks) and pass. rule3_inferred_twice also reads PICTURES and BLANKED_PICTURES against counts
  taken from the specification.
- The specification states that a chunk is accepted only while its picture is being queued, so the
  chunks of a blanked picture and of pictures before the first clean one write no row and are not
  counted in CHUNKS (section 4.4).
- Full size. In run 27 (`make full` from a clean clone of b27d65e) all eight seeds meet every clock
  and hold. Seed 1 reaches rx 165.81, dec 78.66, tx 161.03 and ctl 96.68 MHz, and dec_clk keeps
  0.62 to 1.51 ns of slack over the eight seeds. Crossings, plan check, floorplan table (highest
  share 0.77) and USERCODE check pass. The seed-1 bitstream has USERCODE 0x00020202 and SHA-256
  58a93a5ca1f334b5efdd4e574b9287cf4d1a9bfa6beb517db77ae5ccf27cf460, and run 28, `make full SEEDS=1`
  from a second clean clone in another build path, gave the same netlist, figures and SHA-256.
- The full list of 90 cases passes (616,337 checks), `make long` its 4 cases (130,972 checks) and
  the four-state run 1,306 checks with no unknown output after reset. At gate level the clean case
  (1,353 checks, 32 s), uncorrectable (1,159 checks, 27 s) and r7_reset_tx (2,011 checks, 55 s)
  pass on the netlist of run 27, whose build takes 1,097 s. `make ooc` meets every unit's target,
  merge_extract at 120.45 MHz against 100.
- CI. `.ci/run` passed from a clean clone of commit 6e1dcd2 with an empty HOME in 14 minutes 59
  seconds, alone on the machine, with 76 short cases (361,844 checks) in 523 s, line coverage of
  98.40%, the packetizer testbench and every planted fault caught (F002, F003, F005, F006 and F008
  to F011).

### Open

- dec_clk keeps the least margin, and its worst path on six of the eight seeds is still the
  deframer lock to queue write gate path that failed seed 3 of run 25 (known issue 25).
- The output gearbox order, the DELAYF direction and the enable of the EBR output register are
  still not confirmed on a device (known issues 1 and 17).

## Release 2.2.1

Release 2.2.1 mends the faults found in the laid-out image of release 2.2, on its pins, clocks,
floorplan, flow and committed seed, with VERSION 0x00020201. Its RTL is that of commit d2bc1b2, and
the full-size runs 25 and 26 are of that commit. The later commits add the packetizer testbench, the
records and documents, and change no RTL, constraint or synthesis file. The full list, `make long`,
the four-state run and `make ooc` ran from a clean clone of commit b405654, the gate-level run on
the netlist of run 25, and CI from clean clones of commits d2bc1b2 and d9e93ad. runs/release_2.2.1
collects the figures, and the faults are rows J1 to J8 of the design review.

### Met

- Decoders during a held link-down cause. The decoder flush ends after 9 dec cycles and the
  decoders run on while the link reset bit or a tx reset is held, so CODEWORDS, the meters, the
  histograms and a TRIGGER_NOW capture keep counting. The flush is held while the rx side is down
  outside playback and starts again at a playback switch or a frame error, so a block cut short by
  the rx side is still flushed. link_reset_held (CI) and tx_reset_held (full list) fail on the RTL
  of release 2.2 and pass.
- No bare line sync word. A line start that finds the sync word in the packetizer's first word
  stage drops that line, and one further on keeps its line word. The packetizer also keeps the
  regenerated parameter check of a packet that leaves whole at a line cut. The checker now requires
  PS exactly with LN 0 in every line word. return_cut_short (CI) and return_cut_short_sweep (full
  list, d from -4 to 40 tx cycles) fail on the release 2.2 packetizer, and the new packetizer
  testbench (CI) cuts a blank, a sent and a picture's first line at every offset from 1 to 240 tx
  cycles on both outputs (18,880 checks) and catches both faults in the earlier packetizer.
- Lane status in rx reset. STATUS[11:8] reads 0 and LINK_EVENTS[1] is set when rx is held in reset,
  and host_irq_n falls about 2.1 µs after the forwarded clock stops. clock_loss_status (CI) samples
  the pin and reads STATUS, LINK_EVENTS, every LANE_STATUS and FIFO_LEVEL during the outage.
- Rule 3 without a clean set. The extractor continues the line numbers from the TOTAL of the last
  clean set, kept through a link-down and a dec reset, and the model infers a picture start only
  across a line count that skips lines. rule3_unclean_total (CI) reads PICTURES, BLANKED_PICTURES,
  EXTRACT_STATUS and a capture around a loss, and fails on the release 2.2 extractor.
- Checks. Every Gray pointer is bounded by the shorter of its launch and capture periods
  (7.14 ns), and flow/tests shows the check failing on a 9 ns skew. Planted faults are found by
  their text, and F003 is active again and caught by `make top-tb`. The rows run three at a time.
- Full size. In run 25 (`make full` from a clean clone of d2bc1b2) seed 1 meets every clock and
  hold: rx 162.26, dec 78.76, tx 171.35 and ctl 89.38 MHz. Seeds 2, 4 and 5 to 8 pass as well, and
  seed 3 fails dec_clk at 71.07 MHz. Crossings, plan check, floorplan table (highest share 0.77)
  and USERCODE check pass. The seed-1 bitstream has USERCODE 0x00020201 and SHA-256
  a98cb5df603cf0f97060ea59dda5a2e6aa745c91c3e580e5455ebed04f1e4879, and run 26, `make full
  SEEDS=1` from a second clean clone of the same commit in another build path, gave the same
  netlist, the same figures and the same SHA-256.
- The full list of 87 cases passes (606,855 checks), `make long` its 4 cases (130,972 checks) and
  the four-state run 1,300 checks with no unknown output after reset. At gate level the clean case
  (1,353 checks, 38 s), uncorrectable (1,159 checks, 40 s) and r7_reset_tx (2,011 checks, 66 s)
  pass on the netlist of run 25, whose build takes 1,146 s. `make ooc` meets every unit's target,
  merge_extract at 117.84 MHz against 100.
- CI. `.ci/run` passed from a clean clone of commit d9e93ad with an empty HOME in 15 minutes 45
  seconds beside run 26, with 75 short cases (358,570 checks) in 464 s, line coverage of 98.40%,
  the packetizer testbench and every planted fault caught (F002, F003, F005, F006 and F008 to
  F011). From a clean clone of commit d2bc1b2, beside run 25, it took 17 minutes 51 seconds.

### Open

- dec_clk keeps the least margin: 0.58 to 1.28 ns of slack on the seven passing seeds of run 25,
  and seed 3 fails it on the deframer lock to queue write gate path (known issue 25). No path was
  pipelined.
- The output gearbox order, the DELAYF direction and the enable of the EBR output register are
  still not confirmed on a device (known issues 1 and 17).

## Release 2.2

Release 2.2 makes the full-size build dependable and the image identifiable, and brings the
host-triggered capture to the top level, on the pins, clocks, targets and committed seed of release
2.1. Its RTL is that of release 2.1 with VERSION 0x00020200, its synthesis folds small synchronous
resets into the data path, and its floorplan and flow are those of commit ca47f21. The full-size
runs 23 and 24 are of commit ca47f21. The full list, `make long`, the four-state run, the gate-level
run and CI ran from clean clones of commit 8b2e229, which adds these records to it, and `make ooc`
on commit 330268f, whose RTL is that of the release. The earlier full-size runs are of the commits
that runs/full_pnr names. runs/release_2.2 collects the figures, and runs/release_2.1 keeps those of
release 2.1.

### Met

- Placer stall. The stall of the committed seed on the release 2.1 netlist before the queue change
  was reproduced, and its state was read from the running placer through gdb. 12 flip-flops of
  lane[1].receiver.column_entry (rx_clk and one LSR net) had no legal site, because 195 of the 198
  tiles of their region held flip-flops of other clock and LSR nets, and nextpnr's strict
  legaliser ripped up and re-placed the same set without end (runs/full_pnr, run 18). Two things
  fill tiles with few flip-flops: 496 synchronous resets on fewer than 8 flip-flops that synthesis
  made from data-path conditions, each of which takes a tile, and regions that overlap small ones.
  Synthesis now folds those resets into the data path (flow/synth.py), and with that change alone
  the RTL of commit 3747d8d places and routes on seed 1 on its own floorplan, every clock met.
  The receiver regions now overlap no other region, every region is one rectangle, and every
  region keeps a flip-flop share of at most 0.90, derived in the specification's section 13.2. The
  floorplan check fails on the release 2.1 floorplan (lane1_rx 0.93, lane2_rx 0.92) and runs before
  placement, in `make full` and in CI's pack stage, and the region table checks the share on the
  routed netlist. Six floorplans were placed on the way (runs 18 to 23), and each failure is a row
  of the design review.
- A stalled seed is reported. `flow/full.sh` reads a seed that is still placing after four hours
  through gdb before it stops it, and stall.txt names the cells being moved, their region and
  flip-flop set, or the cells placed outside their region. On the netlist of commit 3747d8d with the
  floorplan of run 15 it named the set of lane[1].receiver.column_entry in lane1_rx.
- Eight seeds. `make full` places and routes eight seeds side by side. Seed 1 and one of seeds 2
  to 4 decide, and seeds 5 to 8 are reported to measure how often a build fails. In run 23 (commit
  ca47f21, from a clean clone) all eight seeds placed and routed in 22 to 25 minutes each and met
  every clock with no hold violation. Seed 1 reaches rx 165.45, dec 85.44, tx 169.00 and ctl 91.88
  MHz, and over the eight seeds dec_clk reaches 78.19 to 86.27 MHz against 75. Crossings, plan
  check, floorplan table and USERCODE check pass, and the bitstream is packed.
- Identifiable, reproducible image. The bitstream's JTAG USERCODE is VERSION, 0x00020200, read
  from the RTL and checked in the packed bitstream. runs/release_2.2 lists the versions of every
  tool. The seed-1 bitstream of run 23 has SHA-256
  4d0414a304e5d70879b19dcc8c28aa86ecb0bfeb9611a8f1c7b49a493fc62845, and run 24, `make full SEEDS=1`
  from a second clean clone of the same commit in another build path, gave the same netlist, the
  same figures and the same SHA-256.
- Host-triggered capture. The model has the host action capture_now and predicts the record and the
  columns that the rings keep. diag_capture_now and eight_capture_now take TRIGGER_NOW captures over
  SPI in mid-traffic at four and eight slices, diag_capture_now_down one with the link down
  (STATE_TAKEN and NEXT_TAKEN 0), and diag_capture_now_no_next one whose next line start is not
  taken. Each is compared with the model, read-back columns included, and all four are in CI.
- Gate level. On the synthesized release netlist (commit 8b2e229) the clean case (1,352 checks,
  379 µs simulated in 35 s), uncorrectable, which blanks the rest of a picture on both outputs
  (1,158 checks, 345 µs in 37 s), and r7_reset_tx, a tx reset in mid-traffic (2,010 checks, 669 µs
  in 63 s), all pass. The netlist build takes 1,058 s, so the run stays outside CI.
- Every fault found is a row of the design review (H1 to H14). Planted fault F011, drawn from the
  capture model lines of this release, is caught by tests/top/now.list.
- The full list of 81 cases passes (585,781 checks) and `make long` its 4 cases (130,968 checks),
  and the four-state run shows no unknown control output after reset (1,299 checks), all from a
  clean clone of commit 8b2e229 and with the same figures on commit 330268f. `make ooc` ran again on
  commit 330268f, whose RTL is that of the release, because VERSION sits in a package that every
  unit reads: every unit meets its target, and the host port reaches 147.65 MHz against 67. Its
  units are synthesized without the folding of small resets.
- CI. `.ci/run` passes from a clean clone of commit 8b2e229 with an empty HOME in 19 minutes 32
  seconds, alone on the machine, with 71 short cases (348,739 checks) in 451 s, line coverage of
  98.12% and every planted fault caught (F002, F005, F006 and F008 to F011).

### Open

- dec_clk keeps the least margin of the four clocks: 0.54 to 1.74 ns of slack over the eight seeds
  of run 23, on paths with 9.6 to 11.1 ns of routing. Earlier floorplans failed it on single seeds
  (known issue 25).
- The output gearbox order, the DELAYF direction and the enable of the EBR output register are
  still not confirmed on a device (known issues 1 and 17).

## Release 2.1

Release 2.1 removes risks that release 2.0 left for boards in the field and for their firmware,
on the pins, clocks and targets of release 2.0. Every first- and second-release case
passes unchanged. Its RTL is that of commit f32d543, which builds the queue rows from DP16KD cells
with the EBR output register, on the floorplan of commit 3747d8d. `make full` ran from a clean
clone of commit f32d543, and the full list and `make long` from a clean clone of commit 7130644,
whose RTL and flow are the same and which runs the case queue_outreg_ce with six pictures instead
of four. Commit 7f6bece and the later ones change only documents and run records. runs/release_2.1 collects the
figures, and runs/release_2.0 keeps those of release 2.0.

### Met

- Block RAM collisions. No block RAM of the design is read and written at one address in one
  cycle. The playback memory reads a column only when its sequencer advances to it, and a host
  write of PLAYBACK_DATA in the cycle of that read, or earlier, is forwarded, so the pass sends the
  new column. The interface document's table of meetings gives the outcome, and the
  register-meeting testbench, written from it, checks a write one cycle before, in and one cycle
  after the read. The capture ring forwards the word it writes to a read of the same entry. A
  simulation check (`ram_check`) sits at every block RAM whose two ports share a clock and stops
  the top-level, coverage, register-meeting and four-state runs when its RAM is read and written
  at one address; on the release 2.0 playback it fails at once. Specification section 4.10 lists
  all 133 block RAMs and 153 LUT RAMs with the reason each cannot collide, or the crossing rule for
  the dual-clock ones.
- Bit order. INPUT_ORDER (rx 0x104) selects Q0 or Q3 of each IDDRX2F as the earliest bit and
  unlocks every lane when it changes, and OUTPUT_ORDER (tx 0x02C) selects D0 or D3 of each ODDRX2F
  for the data and the forwarded clock of both links. Both reset to the release 2.0 assumption and
  are kept through their domain's reset. Every DELAYF is loaded at tap 64 and stepped from there,
  so the bring-up sweep works with either DIRECTION. The bring-up procedure of the interface
  document tries the other input order when no lane locks in its coarse step, and of two equal
  runs of taps takes the one nearer the middle. The IDDRX2F, ODDRX2F and DELAYF models have
  reversed modes. bringup_reversed finds the order and the taps over SPI with the receive
  gearboxes and delay lines reversed, every pair at least 333 ps from a data edge, and every lane
  then decodes without errors. output_reversed sends seven full-rate pictures with the output
  gearboxes reversed and OUTPUT_ORDER written 1, bit-exact at the pins, through a tx reset.
- tx_clk margin. The packetizer's sequencer decides each change of phase, chunk, row and read
  address a cycle early, so every sequencer enable is one LUT deep where the path that limited
  release 2.0 was six. `make equiv` proves the new packetizer equal to that of release 2.0 for both
  outputs. Out of context it reaches 236.85 MHz (seed 1). The next limit, a queue EBR's 5.05 ns
  clock-to-output, is gone: the queue rows are DP16KD cells with the read port's output register
  (REGMODE_B OUTREG), at the same latency. Which enable that register needs is not settled for the
  device, so the read port is enabled in the cycle of a read and the next, and the rows arrive in
  the same cycle either way. The DP16KD model has both behaviours; its self-check runs both, and
  queue_outreg_ce runs the design under the second, bit-exact at the pins. Both fail when CEB
  follows the read alone. On the full image the committed seed reaches tx_clk 164.80 MHz, 18% above
  140, and the other seeds 166.69 to 177.46 MHz.
- Capture. The trigger record takes each lane's codeword flags from that lane's own report of the
  triggering block, so lane skew no longer changes it, and DONE waits until every lane's report is
  taken or passed over. New registers record what the kept blocks cannot give: CAPTURE_FLAGS,
  CAPTURE_LINE, CAPTURE_PICTURE (with the slice count of the picture before the current one),
  CAPTURE_AFFECTED and CAPTURE_NEXT (the first recovered line start after the bad block, which
  reaches the next line start at the longest line). The model predicts every field, and the
  recompute takes from the record only what the kept blocks lack and fails where both give a value
  and they differ. Seven new cases recompute captures at long lines, in a gap-only stretch past the
  kept blocks and with a picture start inside them, at four and at eight slices, with lane 0
  skewed 40 bit times late in one of them. The interface document lists the five conditions that
  the recompute still cannot decide.
- Status registers. EXTRACT_STATUS[7:4] and the capture's slice counts read 0 after line starts
  that show more than a whole picture lost, the model predicts both, and diag_capture_lost_start
  reads them over SPI. The release 2.0 RTL fails that case.
- Every fault found in this release is a row of the design review (G1 to G16), and the
  specification's section 15 and the interface document's section 8 list the changes. VERSION
  reads 0x00020100.
- Planted fault F010, drawn from the capture lines of this release, is caught by the
  register-meeting testbench.
- Units alone (`make ooc` on commit 3747d8d, whose unit sources are those of the release): lane
  receiver 192.38, timing generator 239.64, packetizer 236.85 MHz against 187; RS decoder 141.32,
  deframer 154.70, merge and extractor 112.50, diagnostics 112.45 MHz against 100; host port 149.99
  MHz against 67. The queues are not a unit of their own.
- Every case passes. The full list of 77 cases passes on commit 7130644 (579,871 checks), `make
  long` its 4 cases (130,968 checks). On the RTL of commit f32d543 the gate-level smoke test passes
  the clean case (1,352 checks) and the four-state run shows no unknown control output after reset
  (1,299 checks). No crossing, slot or block RAM collision check fired in any case.
- Full-size place and route (`make full` from a clean clone of commit f32d543, runs/release_2.1 and
  runs/full_pnr, run 17) passes. Every seed, the committed seed 1 included, meets every clock with
  at least 10% of margin and reports no hold violation. Seed 1 reaches rx 162.26, dec 87.55, tx
  164.80 and ctl 85.85 MHz; over the four seeds rx reaches 160.69 to 184.40, dec 83.44 to 87.55, tx
  164.80 to 177.46 and ctl 79.50 to 86.01 MHz. The design uses 43,866 LUTs (52%), 32,874
  flip-flops, 133 EBRs (63%) and 45 I/O. On seed 1 every crossing is bounded, the pin and clock
  plans match the routed netlist, the floorplan table agrees with the placer's log, and the
  bitstream packs.
- CI. `make test` passes from a clean clone of commit 7f6bece in 16 minutes 47 seconds (`.ci/run`,
  alone on the machine), with 67 short cases (342,829 checks) and line coverage of 97.99%. It plants
  six active faults and catches each. On commit f32d543, with four pictures in queue_outreg_ce, it
  passed in 18 minutes 50 seconds while the full-size run shared the machine.

### Open

No target of this release is open. The known issues below remain, among them that the EBR output
register's enable, the bit order of the gearboxes and the direction of the delay lines are still
not confirmed on a device (known issues 1 and 17).

## Release 2.0

Release 2.0 is the second release: four or eight slices per line, taken per picture from its
parameter packet, with half of them on each output, on the pins, clocks and floorplan of release
1.0. Its RTL is that of commit 80b49e8. The release runs below ran from clean clones of commit
cbbce6e, whose RTL is the same, with an empty build folder. runs/release_2.0 collects the figures,
and runs/release_1.0 keeps those of release 1.0 (commit 5249b4e).

### Met

- Specification. The slice count of a picture is the SLICES field of its clean parameter set, 4
  or 8, and a set with another value, or with CHUNK or SWIDTH above 3,840 / SLICES, is not clean.
  Header validity is the same for every picture (chunk SLICE below 8 and LEN 1 to 960, parameter
  header SLICE 0), and SLICE below SLICES and LEN at most 3,840 / SLICES are checked at
  acceptance, where a refusal counts a packet error and changes no line state. Steering, slot
  packing, the descriptor with four lengths per queue, regeneration and the budgets at both slice
  counts stand in their sections of the specification, and its section 14 lists the changes from
  release 1.0. An eight-slice output line takes 554.5 tx cycles (3.96 µs) to send from its line
  start, the latency is 133.81 µs, and the row margin is 10.04 µs against the crossing rule of 5 µs
  (section 10.9). The
  registers that changed are VERSION (0x00020000), EXTRACT_STATUS[7:4], PACKET_ERRORS and
  CAPTURE_TRIGGER[24:21]. The review of the extension's specification and the faults found while
  building it are E1 to E16 of the design review, each with its case.
- Model. The model generates four- and eight-slice pictures, changes between them, unclean
  parameter sets, lost and damaged parameter packets, oversized and stray chunks, and follows
  every rule above. Its 180 tests pass, among them 21 planted wrong rules that must fail, and the
  budget table of the specification is checked against the model's figures. A model test checks
  that the change cases put slice 0 right behind the parameter packet of each first picture of a
  new slice count.
- Cases. Eighteen cases cover the extension, each bit-exact at the pins against the model:
  eight-slice pictures at 7.2 Gb/s and +/-200 ppm with scattered errors and bursts (short and
  long), lost slices 3 and 4, an uncorrectable block blanked on both outputs, forwarded clock and
  alignment loss with resume, changes from four to eight slices and back at full rate with no
  slack, a lost and a damaged parameter packet at a change, a 600-byte chunk, a stray SLICE 5,
  unclean SLICES, CHUNK and SWIDTH values, slice 0 ending after the next line's start, playback
  and capture of eight-slice pictures, and a whole 2,250-line eight-slice picture at 7.200 Gb/s
  of chunks over its active lines (make long). A slot monitor asserts in every case that every
  queue row lands inside rows 0 to 119 of its line's slot or inside its ring entry.
- Every case passes. The full list of 67 cases passes on commit cbbce6e (527,688 checks), make
  long its 4 cases (130,960 checks), and the crossing and slot monitors see no violation in any
  case. The closest used read came 30.3 µs after a write of its entry and the closest write
  13.5 µs after a used read, against 5 µs each way. The deskew FIFOs peaked at 241 of 512 and
  the queues at 29 waiting lines.
- Everything release 1.0 met still holds on this RTL, and every first-release case passes
  unchanged: the link and output formats, the registers, the clock and reset plan, the interface
  timing budgets, the final pin and bank plan (checked against the Trellis database and, through
  `flow/plan_check.py`, against the routed netlist), the 4.267 µs shortest line with 7.2 Gb/s of
  chunks, the generator's wait limit of 7,600 tx cycles, the 136.5 µs write hold-off after an
  outage, the input bring-up procedure, and the capture recompute of blanking rules 1 to 3. The
  RS decoder testbench passes 57,085 checks, the bridge testbench 216,360, the SPI testbench 95
  and the register-meeting testbench 20,335. Every case checks the picture-start skew between the
  outputs, each line start against the 18,200-cycle trail, each chunk's latency against 250 µs,
  every output line's length and the queue crossing rule.
- Units alone (`make ooc` on the RTL of 80b49e8): lane receiver 229.73, timing generator 239.64,
  packetizer 236.24 MHz against 187; RS decoder 141.66, deframer 154.70, merge and extractor
  114.56, diagnostics 110.93 MHz against 100; host port 148.24 MHz against 67.
- Full-size place and route of the whole image from a clean clone of commit cbbce6e (`make full`,
  runs/release_2.0): all four seeds meet every clock (rx 181.26 to 193.31, dec 90.69 to 94.06, tx
  144.18 to 160.44, ctl 68.35 to 78.00 MHz) with no hold violation after routing. The design uses
  42,845 LUTs (51%), 32,391 flip-flops, 133 EBRs (63%) and 45 I/O on the pins, clocks and floorplan
  of release 1.0. Every clock crossing is covered and bounded, the pin, bank and clock plans match
  the routed netlist, and the bitstream packs.
- The four-state Icarus run shows no unknown control output after reset (1,291 checks), and the
  gate-level smoke test passes the clean case on the synthesized netlist (1,350 checks), both on
  commit cbbce6e.
- CI. `make test` passes from a clean clone of commit cbbce6e in 15 minutes 53 seconds (`.ci/run`,
  four make jobs and eight cases side by side, while the release's full-size run shared the
  machine), with 58 short cases (323,824 checks) and line coverage of 97.91%. It plants five
  active faults and catches each, among them F009, drawn from the extractor lines added for the
  extension.

### Open

The known issues below were open. The packetizer path that limited tx_clk on seed 1 kept 3% of
margin, which release 2.1 removed.

## Release 1.0

Release 1.0, the first product with four slices per line, is commit 5249b4e. Its run figures are
recorded in runs/release_1.0, with the full-length runs in runs/full_length and the full-size runs
up to run 12 in runs/full_pnr.

## Known Issues

1. The bit order of IDDRX2F and ODDRX2F and the direction of DELAYF were taken from the primitives'
   behaviour as described to the project and are still not confirmed against the vendor's
   documentation or a device. The input side no longer depends on them. INPUT_ORDER selects whether
   Q0 or Q3 of each IDDRX2F is the earliest bit, and the bring-up procedure tries both orders in its
   coarse step. Every DELAYF is loaded at its middle tap and stepped from there, so the tap sweeps
   centre the eye with either direction, and only the taps read back in DELAY_TAP differ from the
   delays they give. OUTPUT_ORDER selects whether D0 or D3 of each ODDRX2F carries the first bit,
   but the device cannot see its own outputs, so no procedure finds it. It must be set from a
   measurement at the output pins of a board, and the reset value 0 (D0 first) applies until then.
   The reversed behaviour of all three primitives is exercised only through the simulation models'
   reversed modes.
2. The capture window of the 560 Mb/s inputs and the skew between the edge clocks of banks 2 and 3
   are not reported by nextpnr. They rest on assumed figures A1, A2 and A9 of the specification.
3. The input pairs are assumed to be terminated on the board (A10), so on-die termination is off.
4. A ctl reset alone has no pin or register source. The top-level testbench forces it
   hierarchically, and an access in the first cycle after each reset is covered at the bridge level
   only, because an SPI frame cannot start in a given ctl cycle.
5. The gate-level run takes three cases (tests/gate/gate.list: clean, uncorrectable and
   r7_reset_tx), without delays, outside CI. Its block RAMs, like the queue rows in every run, use
   the project's own DP16KD model (sim/ecp5), because the installed cell library declares DP16KD
   without a simulation model. A ctl reset is not forced at gate level.
6. Played-back lines are checked for their spacing only. Their trail is not measured against a pin,
   because a played block never crosses one, and their chunk latency is not checked.
7. nextpnr's static placer ends with a strict legaliser that has no limit for one cell. It puts a
   flip-flop only into a tile whose flip-flops share its clock and LSR net, takes one cell at a
   time and rips up one cell at a time, so a set of flip-flops that finds every tile of its region
   taken by other sets is ripped up and re-placed without end (placer_static.cc of nextpnr 0.11.1,
   legalise_placement_strict; the nextpnr pull request "himbaechel/xilinx: don't pair FFs with
   SRL/LUTRAM on a different clock" describes the same loop as having no termination path). The
   refinement placer after it (placer1.cc, random_bel_for_cell) searches without limit too, for a
   cell that swaps moved out of its region. This stalled seed 1 of the release 2.1 netlist before
   the queue change (runs 15, 16 and 18 of runs/full_pnr), and the floorplans tried for this
   release stalled or hung in both loops (runs 19 to 21). Synthesis now folds synchronous resets on
   fewer than 8 flip-flops into the data path, the receiver regions overlap no other region, every
   region is one rectangle and every flip-flop share is at most 0.90 (specification, section 13.2).
   The share is an estimate, and cells still leave their regions in swaps, so a stall can still
   occur on some seed. `flow/full.sh` stops a seed after four hours, reads its cell bindings
   through gdb first and names in stall.txt the cells it was moving, their region and set, or the
   cells placed outside their region. All eight seeds of run 23 and of run 25 placed, which shows
   the rules on those two netlists only.
8. The block RAM collision check runs in the Verilator builds, the register-meeting testbench and
   the four-state run. The gate-level run has no checker, because synthesis removes it, and the
   DP16KD model of that run does not report a collision.
9. The crossing and slot monitors find the queue accesses from named nets of the top level, so they
   run only in the Verilator top-level builds, the plain one and the coverage one that CI runs. The
   gate-level and four-state runs have neither monitor.
10. The rx-to-dec FIFO peak is 1 in every case, because the decoders never stall in simulation, so
    the FIFO's margin under stalls is not shown.
11. The capture recompute takes from the capture record what the kept blocks lack, so rule 3 at long
    lines, a gap-only stretch past the kept blocks, one picture start inside the kept blocks and
    lane skew are recomputed. It still reports a decision as not recomputed in the five conditions
    that the interface document lists in section 4.4, for example more than one picture start in the
    kept blocks before the bad block, or an older line being filled whose chunks lie before the kept
    blocks. No case meets them. Where the extractor has lost more than a whole picture, the model
    leaves the LN, CAPTURE_PICTURE[15:12] and [29] and CAPTURE_NEXT[15] out of its masks, and it
    leaves the PIC of CAPTURE_PICTURE out where the picture has no clean parameter set and was not
    inferred from TOTAL after a picture with a known PIC. The interface document defines those
    fields, so the model does not check them there. rule3_inferred_whole reads them with explicit
    expected values instead, and only those reads tell the extractor of release 2.2.1 from that of
    release 2.2.2 in that case.
12. An event due 1 to 4 tx cycles after a freewheeled line starts is started up to 4 cycles late,
    inside the line-start jitter, while the model starts it on time.
13. The bring-up case's eye model moves each data edge by a uniform random amount, so the counts
    near the edge of the eye are chance, and the model knows nothing of the bring-up, so lane lock
    during the procedure is checked only by the testbench.
14. After a hold-off the RTL comes up one super-block after the model's nominal time, which the
    model's tolerance covers. Cases keep picture starts clear of both times.
15. Seventeen short cases (switch_collision, playback_link_reset, eight_playback, eight_capture and
    13 other capture cases) move the playback memory or the capture rings through the testbench's
    bulk path, which names the RTL arrays. In CI only diag_playback and diag_capture move a memory
    over SPI, and only they keep the SPI bus busy for a whole transfer.
16. Every top-level check in CI runs in the coverage build. Its run files, vectors and check logs
    matched those of the plain build on all 57 short cases of the tree that became commit f4c611d,
    and the plain build runs the full list outside CI.
17. Whether the output register of the DP16KD (REGMODE OUTREG) loads on OCE alone or needs CE as
    well is not confirmed against the vendor's documentation or a device. The queue rows do not
    depend on it, because their read port is enabled in the cycle of a read and the next while the
    address holds. This is shown only with the two behaviours of the project's DP16KD model, in
    its self-check and in queue_outreg_ce, and holds only while the packetizer changes the read
    address with a read alone, as it does today.
18. The slot monitor frames packets from valid-looking headers at the extractor's input, so random
    data in a bad block can pass as a header about once in 2^26 beats and misplace the monitor's
    later writes. It checks that each chunk continues its line's rows, not that chunk k starts at
    exactly the sum of the rows before it, which the pin comparison checks for sent lines.
19. output_reversed records the output pins only from the end of its OUTPUT_ORDER write, because the
    outputs send freewheeled blank lines from 0.8 µs after the tx domain leaves reset, before any
    access to the tx window can be served. Those first lines leave in the reset order, so a board
    whose gearboxes send D3 first sends about nine garbled blank lines per link after each
    configuration until the host writes OUTPUT_ORDER.
20. bringup_reversed runs only in the full list, because it takes about 8 minutes, and CI meets
    INPUT_ORDER's unlock of the lanes only in the register-meeting testbench and the model check of
    the reversed primitives, not at the pins.
21. The anchor block of a TRIGGER_NOW capture, the first block that the extractor starts after the
    write, is placed by the model at the release of a block plus 160 rx cycles, a figure taken from
    top-level runs at two lane skews and without drift, and the model refuses a write within 64 rx
    cycles of that point. The read-back cannot show at which block the state was taken, so a state
    taken one block late is found by the register expectations, and by the replay only where that
    block changes the newest line or the next line start.
22. make equiv proved the packetizer of releases 2.1 and 2.2 (commit 7802aee) equal to that of
    release 2.0 by induction and from an all-zero power-up state. The packetizer of release 2.2.1
    differs from it at a line cut by design (design review J2 and J3), and no equivalence check
    covers its other words. Other power-up states rest on the four-state run.
23. A link-down inside the blocks read back of a capture cut a block in the rings in a top-level
    run, and the next super-block followed at once. The specification does not say which units a
    link-down restarts ahead of the rings. The model refuses a capture_now whose read-back spans a
    link-down, the decoder-trigger path has no such check, and no case places a link-down inside a
    read-back.
24. flow/usercode_check.py finds the USERCODE command in the bitstream by its byte pattern (opcode
    0xC2 behind a dummy byte) and fails unless it finds exactly one. It does not parse the rest of
    the bitstream.
25. dec_clk has the least margin of the four clocks. Over the seven passing seeds of run 25 its
    slack is 0.58 to 1.28 ns against 13.33 ns, and seed 3 fails it at 71.07 MHz (-0.74 ns). The
    failing path runs from lane 0's deframer lock through the link monitor's next state to the
    queue 0 tag write gate, with 12.57 ns of routing across the die, and the same path is the worst
    on four other seeds of run 25 and on seed 8 of run 23. Earlier floorplans failed dec_clk on
    single seeds on other paths: 72.25 MHz on a rate-meter adder chain spread over 31 rows (run 22,
    seed 6) and 72.41 MHz on a capture trigger path in the tall east diagnostics region (trial of
    runs/full_pnr, section 25, seed 4). No path was pipelined for it, because the gate holds every
    queue write to the link state of its own cycle, so a change that adds logic to the decode side
    or the diagnostics can take this margin, and another seed can fail. In run 27 (release 2.2.2)
    all eight seeds pass with 0.62 to 1.51 ns of dec_clk slack, and the same path is the worst on
    six of them.
26. STATUS[12] (blank active) comes from a tx register with a synchronous reset, so while tx_clk is
    stopped, for example by a loss of PLL A lock, it can keep its last value. No case stops tx_clk.
27. The host_irq_n bounds of the specification, section 10.8, are derived from the RTL. A case
    samples the pin only after a lost forwarded clock (clock_loss_status, 2.0 to 2.1 µs after the
    stop). The bounds after link_up, a domain reset and a bus time-out are not measured.
28. The parameter check of a packet that leaves whole at a line cut (design review J3) is shown only
    by the packetizer testbench. No top-level case starts a line 52 or 53 tx cycles into a picture's
    first sent line, because the timing generator spaces event-driven lines by at least 580 tx
    cycles and freewheeled lines are blank.
29. A picture whose start lies inside a loss of more than a whole picture is not started, so it is
    counted in neither PICTURES nor BLANKED_PICTURES, although the rest of its lines leave blank.
    The interface document counts started pictures only, and rule3_inferred_whole shows this, but
    no document says so in those words except the vectors document's register table.
