=====================================================
Fiber Display-Link Video Splitter: Design Review
=====================================================

1 Method
========

The architecture plan was reviewed against the requirements by working concrete cases through it:
rates, buffer depths, clock crossings, resets, resources and pins. Each fault below has a failing
case, and the fix is now part of the specification. The last column names the test or run that
covers it. Test names refer to the scenario files in ``tests/cases/`` run by the top-level
testbench, to the model's tests in ``model/tests/`` and to run records in ``runs/``.

2 Faults in the Plan
====================

The faults found in the plan before design work are given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
R1  Slots chosen by line number within the       serious  Slots chosen by a free-running line count,   ``r1_back_to_back``, ``r1_long_reduced``,
    picture, which restarts at 0. Line 0 of the           carried in the timing word and in every      ``r1_wrap_long``, ``r1_long`` (2,160 lines)
    next picture overwrites the slot of line              chunk header (specification, sections 2.5
    2144 of a 2160-line picture 61 µs before it           and 4.5).
    is sent. Pictures under 32 lines fail on
    every line.
R2  The rx to dec FIFO written 16 bits per       moderate Columns assembled in rx and written 32 bits  ``full_rate_long`` and
    140 MHz cycle and read 16 bits per 75 MHz             every other cycle, read one column per dec   ``full_rate_long_minus`` (rx FIFO level
    cycle overflows in 16 µs.                             cycle (section 4.1).                         at most 1, deskew 243 of 512)
R3  No path for the parameter packet from dec    moderate Parameter ring of eight entries keyed by     ``r3_parameter_change``
    to tx. Four 8-line pictures within one                PIC in the spare queue rows; shortest
    trail make a single held copy lead picture            picture 8 lines (sections 4.5 and 10.6).
    P with the packet of P+3.
R4  Descrambler restarted on raw sync matches    serious  Flywheel in rx; the descrambler restarts     ``r4_header_burst`` (burst over a header
    in rx while the flywheel sat in dec. A                only at flywheel positions (section 4.1).    and sync pattern in payload), model test
    burst over a header or a false sync match                                                          of the flywheel
    garbles 16 codewords and blanks a clean
    picture.
R5  One (picture, first blank line) pair held    serious  BLANK bit in every slot descriptor of both   ``r5_consecutive_pictures``
    in tx. An error early in picture P+1                  queues (sections 4.5 and 5.3).
    overwrites P's pair while P's last lines
    are queued. An 8-bit picture number also
    blanks picture P+256.
R6  Descriptors crossed in a FIFO without tags.  serious  Slot descriptor table tagged with PIC and    ``r6_clock_drop``
    A link drop between two slices leaves an              LC and checked at read, COMPLETE bit, no
    orphan entry and every later line pairs               chunks queued after link-down until a clean
    wrong lengths with its slot.                          picture (sections 5.1 and 5.2).
R7  One-sided resets corrupt toggle              serious  Toggles not cleared by domain resets,        ``r7_reset_rx``, ``r7_reset_dec``,
    handshakes: a dec reset makes a false line            receivers load the synchronizer level,       ``r7_reset_tx``, ``r7_reset_ctl``, and the
    start, a tx reset replays an event, and a             timed-out requests dropped, every data       bridge testbench ``tests/bridge`` for an
    timed-out write executes after the reset.             crossing a FIFO reset on both sides, and a   access in the first cycle after each reset
                                                          dec or tx reset takes the link down
                                                          (section 8).
R8  One lane slipping alignment stops the        serious  Loss of alignment in any lane takes the      ``r8_bit_slip``
    merge. Other deskew FIFOs fill, no timing             link down; the generator freewheels
    word reaches tx for about 7 lines and no              whenever a timing word is missing
    link-down trigger fires.                              (sections 4.6 and 5.1).
R9  The decoders given the left 40% of the die,  serious  Lane chains take the left 60% of the die     full-size place and route, region fill and
    33,320 LUTs, of which the lane chains need            (floorplan, section 8 of the plan).          dec_clk slack for all seeds
    97%, leaving no room to route.                                                                     (``runs/full_pnr``)
=== ============================================ ======== ============================================ ==========================================

3 Faults Found in the Second Review
===================================

The second review of the plan found the cases in the following table. Each one held for the plan as
written.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
S1  A fade over columns 0 to 39 of all four      serious  A block is released by the merge only when   ``timing_fade``
    lanes garbles every copy of the timing word,          all 16 verdicts are known; timing words and
    which has no check of its own. It can read            packets of a bad block are never acted on
    as a picture start, and the later verdict             (sections 4.4 and 5.3). The latency of the
    cannot recall the event, so both panels               extra block is inside the fixed trail.
    start a false picture.
S2  A bad block that contains a picture start    serious  Blanking rules 2 to 4: a picture that        ``picture_boundary``
    blanks the rest of the old picture only. The          starts in a bad block, or has no clean
    new picture's damaged parameter packet is             parameter packet under its own PIC, is
    used, or the ring entry of picture P-8.               blanked entirely (section 5.3).
S3  A reset of the sending domain alone returns  serious  Request and acknowledge toggles are never    ``r7_reset_dec``, ``r7_reset_ctl``
    its toggle to 0, so the running receiver              reset by a domain reset; timing events
    sees an edge and replays the last line start          cross in an async FIFO reset on both sides
    or register write.                                    (section 8.3).
S4  The line being received when the link drops  serious  COMPLETE bit set in both descriptor tables   ``r6_clock_drop``,
    is sent partly filled on one output and               only when every chunk of the line is in      ``line_cut``
    blank on the other.                                   both queues (section 5.2).
S5  Re-phasing after the link returns names no   moderate The first due event sets the line phase,     ``rephase``
    picture boundary. Waiting for the own                 and output pictures follow the source's
    boundary overflows the 32-line queue, and             picture starts from then on; the frame
    cutting at the source boundary cuts a line.           length limits are stated (section 6,
                                                          assumed A7).
=== ============================================ ======== ============================================ ==========================================

4 Faults Found While Writing the Specification
==============================================

Working the link format and the units out in detail found the faults in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
F1  The plan numbered lines by counting timing   serious  The transmitter's line count travels in the  ``timing_fade``, ``r5_consecutive_pictures``
    words at the receiver. A timing word lost in          timing word and in every chunk header
    a bad block shifts the count, so every later          (sections 2.5 and 2.6).
    line goes to the wrong slot.
F2  A block is released when the verdict of its  minor    An event from a block with index 0 or 1      line-start jitter assertion in every
    column 254 arrives, two blocks later. Two             waits four tx cycles more (section 6).       top-level case
    header columns lie in between for blocks 2
    and 3 only, so line starts jitter by four tx
    cycles with the super-block position.
F3  SPI read data shifted on the falling edge    moderate spi_miso changes after each rising edge, so  SPI accesses at 10 MHz in every top-level
    reaches spi_miso 40 to 60 ns late through             the master has 20 ns of setup at 10 MHz      case
    the two-flop synchronizer, after the next             (interface, section 2).
    rising edge at 10 MHz.
F4  The plan's queue figure of 58,500 bytes is   minor    The requirements' figure is kept as the      specification, section 10.2
    below this design's arithmetic of up to 31            stated load, and the arithmetic is
    lines of 1,920 bytes (59,520 bytes).                  recorded; 32 slots hold both.
F5  The asynchronous descriptor read in tx is    moderate Supported line periods are limited to        specification, section 10.4
    safe only while the last write of a line              54 µs.
    precedes its read; a very long line moves
    the COMPLETE write to within the trail.
F6  Requiring a line's chunks to end before the  serious  A line's chunks may end before the timing    ``full_rate`` model case, model test of the
    next line's timing beat leaves a 4.33 µs              beat of the line after next, and the         source at 7.2 Gb/s
    line one block (238 beats) in the common              extractor fills one line while the next has
    case, against 244 beats of chunks, so                 started (sections 2.7 and 4.4).
    7.2 Gb/s cannot be sent.
F7  A freewheel window of 16 tx cycles is below  moderate The window is 32 tx cycles, and line period  ``drift_plus``, ``drift_minus``
    twice the line-start jitter, so a late event          and lines per picture are measured between
    can start a spurious blank line.                      event-driven starts only (section 4.6).
F8  A Chien search in step with the delayed      serious  The search runs one block ahead and its      ``tests/rs`` testbench, fixed latency
    columns finds the root count only at column           error values wait in an error memory, so a   asserted on every column
    254, after column 0 of the same codeword has          decoder uses three EBRs, not two (section
    left, so an uncorrectable verdict comes too           4.3).
    late to keep its symbols uncorrected.
F9  "Locator degree" read as the polynomial's    moderate The locator degree is the register length    model test
    degree accepts some words of nine or more             of the Berlekamp-Massey recursion (section   ``test_locator_degree_is_register_length``
    errors whose locator has a zero top                   4.3).
    coefficient, and passes a non-codeword.
=== ============================================ ======== ============================================ ==========================================

5 Faults Found in the Review of the Diagnostics and Panel Timing
================================================================

Before the field diagnostics were built, a further review read the requirements, the
specification and the interface document (field diagnostics, panel timing, link state and
blanking) and worked cases through them. It found the faults in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
D1  Picture P has lines of 606 tx cycles and     serious  The generator freewheels only when a line    ``mode_longer``,
    P+1 lines of 1,212. No event is due at                count is missing at the head of the event    ``mode_longer_last_line``,
    t+638, so a freewheeled blank line starts,            queue or the queue is empty, and otherwise   ``mode_shorter``, ``mode_longest``; the
    P+1 gets the wrong LN and is blanked. If the          waits for the due time with idle words       freewheel cases ``timing_fade``,
    longer period starts on P's last line, a              (section 4.6). After a tx reset the first    ``timing_fade_long``,
    one-line blank picture is sent.                       due event sets the phase (section 6).        ``picture_boundary``, ``r6_clock_drop``,
                                                                                                       ``rephase``
D2  Playback switched on 100 columns into a      serious  Each lane switches at a super-block header   ``diag_playback``
    block gives the decoder a short block;                of the new source, the rx FIFOs are
    switched off, the deframer reads 512 stale            drained during playback, every switch
    FIFO entries with the lanes locked. Without           takes the link down with a flush, and
    the fibre, nothing played reaches the                 playback is a link source of its own
    outputs.                                              (sections 4.9.1 and 5.1).
D3  The playback memory had three sizes (64, 8   serious  16 blocks of 256 columns a lane in 32 EBRs,  ``diag_playback``
    and 16 EBRs), so loading a third                      with a 14-bit address {lane, block,
    super-block overwrote lane 1.                         column}; one shortest picture takes ten
                                                          blocks (section 4.9.1).
D4  The capture was said to keep 2,048 input     serious  2,048 decoder input columns of 36 bits a     ``diag_capture``
    and 2,048 output columns of each lane in 16           lane in 16 EBRs, enough for the model to
    EBRs, so half the entries read back wrong.            redo the decoding and the blanking decision
                                                          (section 4.9.2).
D5  Looped playback repeats its line counts, so  serious  Passes are spaced by at least 40 fill        ``diag_playback``, model test of the
    a pass of 117 µs re-initializes slots                 blocks (146 µs), after the trail and the     spacing
    before the previous pass's lines are read.            send time of the last line (section
                                                          4.9.1).
D6  A lane's three meter words are read in three minor    Reading the window number takes a snapshot   ``diag_meters`` (meter set read across a
    frames, so a window can close between them.           of the three counts, and windows are         window boundary)
                                                          numbered (section 4.9.3).
=== ============================================ ======== ============================================ ==========================================

6 Faults Found in the Built Design
==================================

Reading what had been built against the specification and the requirements found the faults and
gaps in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
B1  After a chunk is lost in a good block, the   serious  One rule: the first affected line is the     ``rule1_lost_chunk``
    model took the oldest open incomplete line            line being filled, never an older line
    as the first affected line and the RTL the            closed incomplete (section 5.3, rule 1).
    line being filled, so they disagreed on the
    lines blanked.
B2  Hold was reported as unchecked, because the  moderate flow/timing_check.py takes hold from         ``runs/full_pnr`` run 7, and copies of its
    check looked for a figure that nextpnr does           nextpnr's post-route analysis and requires   log with a violation line, a missing
    not print. nextpnr prints hold violations             nextpnr's exit status.                       status and a cut log, each failing
    only when there are some.
B3  The lane FIFO's write side converted the     moderate Two one-level conversion stages and a        ``runs/full_pnr`` runs 7 and 10, rx_clk
    synchronized read pointer through six LUT             registered full flag.                        on four seeds
    levels, so rx_clk missed 140 MHz on one
    seed.
B4  The deframer's count adoption had no case.   minor    A case with a count jump.                    ``count_jump``
B5  The R1 case was reduced to 64 lines without  minor    A case whose line count wraps inside a       ``r1_wrap_long``, ``r1_long``
    the line-count wrap.                                  72-line picture with its last active line
                                                          16 periods before the next picture, and a
                                                          2,160-line case in the full list.
B6  The rx, dec and tx register blocks decoded   moderate Strobes and read multiplexers work from a    ``runs/full_pnr`` runs 8 to 10
    the bus address and multiplexed the read in           request held for one cycle, the tx read is
    the cycle after the bus slice. With the               an AND-OR of registered selects, and FIFO
    diagnostics placed, tx_clk missed on one              levels are registered at both ends.
    seed and rx_clk on the committed seed, and
    dec_clk fell to 81 MHz on a FIFO level read
    across the die.
B7  The requirements' 58,500 bytes waiting per   serious  Shortest supported line 4.267 µs (597.3 tx   ``full_rate`` (CI), ``full_rate_long`` and
    queue are 3.6 Gb/s for 130 µs, a 4.267 µs             cycles). Periods accepted from 580 tx        ``full_rate_long_minus`` at 7.2 Gb/s and
    line at 7.2 Gb/s. The specification took              cycles, DEFAULT_PERIOD 597, and every figure +/-200 ppm, ``full_picture`` (2,250 lines,
    4.33 µs, so no case carried more than 7.09            derived from the old line derived again      ``runs/full_length``),
    Gb/s, and at 597-cycle lines every period             (sections 2.5, 2.7, 4.6, 10.1 to 10.6).      ``freewheel_short_lines``
    measurement was refused, so a lost clock
    freewheeled at a stale period.
B8  A pause in the line starts shorter than the  serious  Line starts continue through gap-only        ``pause_short``, ``pause_medium``,
    trail, such as the 12-line gap-only stretch           stretches (section 2.7, rule 5). The         ``pause_long``, ``correctable``; the line
    of the correctable case, gave one output              generator waits for a following line at most length check of every line in every case
    line as long as the pause, up to about 120            7,600 tx cycles and then freewheels (section
    µs, beyond the longest supported line.                4.6, rule 2).
B9  Lines queued before an outage are read for   serious  Write hold-off of 10,240 dec cycles (136.5   ``switch_collision``, ``outage_jump``; the
    up to 126.6 µs after it, but rows,                    µs) after the link leaves the up state, and  crossing monitor in every case; playback
    descriptors and ring entries were written             a playback lead of 48 fill blocks (sections  lead in ``diag_playback``
    again about 30 µs after a switch to                   4.9.1, 5.1 and 10.4).
    playback. With a line-count jump a slot that
    tx had still to read was overwritten.
B10 The interface said a METER_WINDOW write      minor    The interface states the second cycle and    ``tests/regs`` (meter window at the exact
    starts the new window in the next cycle. The          defines the cycle of an access at the        cycle and one either side)
    register block takes the write a cycle after          diagnostics' register port (interface,
    the request, so the window starts in the              section 4.4).
    second cycle and a window ending in the
    cycle after the write is published.
B11 An rx counter (UNLOCK_COUNT,                 minor    The lane events reach the counters one cycle ``tests/regs`` (counter clear against
    SYNC_MISS_COUNT) lost an increment that came          later, so an increment in the cycle of the   increment on every RC counter)
    in the cycle of its clear, against the rule           clear request is kept.
    of interface section 3.
B12 The input bring-up had no procedure and no   serious  PAIR_MISSES, HOLD and DELAY_TAP_ALL, and a   ``bringup`` (skewed pairs, half-width eye,
    per-pair error count, so the DELAYF taps              procedure that counts a coarse tap only with taps found over SPI)
    that the input budget relies on could not be          lock and no pair misses and centres each
    centred. A first procedure took a tap as              pair on its run of clean taps (interface,
    good when the lane locked, but the flywheel           section 5).
    tolerates four wrong sync bits, so a pair
    one bit off still locked.
B13 The testbench's DELAYF model lost every edge moderate Each edge is queued with its own due time.   The DELAYF check at tap 127 in
    that arrived during a delay longer than one                                                        ``tests/top/tb_ecp5_models.sv``,
    bit time (taps above 71) under Verilator, so                                                       ``bringup``
    no case could use a large tap.
B14 After a hold-off the decoders still hold     moderate The link comes up at the first super-block   ``r6_clock_drop``, ``r7_reset_dec``,
    older blocks, so the lanes matched on a               that every deframer started after the hold-  ``outage_jump``, ``switch_collision``
    super-block that started before the hold-off          off (section 5.1).
    ended and the link came up half a super-
    block before the model's rule.
B15 The capture text gave about four blocks      minor    Blocks kept per POST and what each blanking  ``diag_capture``,
    before the bad block and one after at POST            rule needs are derived (section 4.9.2).      ``diag_capture_picture_start``,
    512. Column 0 of the bad block is written                                                          ``diag_capture_lost_timing``
    585 entries before the trigger, which keeps
    three blocks on each side.
B16 nextpnr's static placer stalled in strict    moderate Each seed is stopped after a time-out and    ``runs/full_pnr`` run 11
    legalisation on some seeds of the full image          reported failed, and the timing verdict
    (over 40 minutes), so ``make full`` never             needs the committed seed and one other to
    ended.                                                pass.
B17 The model counted a lane's run of            moderate The model checks the run after every         ``uncorrectable_run``, model test of the
    uncorrectable codewords against the limit of          codeword (section 5.1). No case had reached  run inside a block, planted fault F008
    16 only at the end of each block, so a run            the limit inside a block.
    reaching 16 inside a block and followed by
    correctable codewords did not take the link
    down in the model, while the RTL did.
=== ============================================ ======== ============================================ ==========================================

7 Faults Found in the Eight-Slice Extension
===========================================

Before the eight-slice extension was specified in detail, a review of its plan found E1 to E3.
The specification of the extension was then reviewed once more, by working cases through it
against the requirements, and that review found E4 to E10. The specification carries every fix,
and its section 14 lists the changes from release 1.0. E11 to E16 were found while the model,
the RTL and the cases of the extension were built. The faults are given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
E1  The eight-slice case at full rate could not  serious  As B7: the shortest line is 4.267 µs, and    eight_full_rate_plus and
    be generated, because the model's source              the eight-slice budgets are derived at it    eight_full_rate_minus, their long
    refused lines under 303 columns (B7 at eight          (specification, sections 10.1 and 10.9).     versions, and full_picture_eight
    slices).
E2  An eight-slice picture followed at full rate serious  Header validity stays LEN 1 to 960 and SLICE change_four_eight, change_eight_four and
    by a four-slice one: slice 0's header (LEN            below 8, and SLICE below SLICES and LEN at   change_lost_parameter
    900) comes right behind the parameter packet          most 3,840 / SLICES are conditions of
    and was checked against the old 480-byte              acceptance, in the stage where the picture's
    bound in the parser's first stage, so the             slice count is current (sections 2.6 and
    parser hunted and the whole picture was               4.4).
    blanked.
E3  The send time and the row crossing margin    minor    Send time, latency and the row and           Model test of the budgets table; the
    were taken as unchanged at eight slices.              descriptor margins derived again at eight    crossing monitor in every case
    Line L+32's first chunk can start right               slices and 4.267 µs lines, the row margin
    after its block's timing beat, so it lands            from the block start (sections 10.4 and
    143.8 µs after L starts, under 10 µs after            10.9).
    L's last read.
E4  Capture of an eight-slice picture: rule 1    moderate CAPTURE_TRIGGER records the extractor's      eight_capture, whose recompute gives a
    needs to know whether the line being filled           slice count at the trigger, and the          different first blanked line at four and
    is complete, which depends on SLICES, and             recompute takes it from there (section       at eight slices
    the kept blocks need not hold the parameter           4.9.2).
    packet. A four-slice line with slices 0 to 3
    before the bad block and an eight-slice line
    whose slices 4 to 7 lie in it keep the same
    columns but blank differently.
E5  A parameter set with SLICES 6, 0 or 1 left   minor    Only a clean set gives a picture its slice   slices_not_clean
    the slice count, the steering formula and             count, otherwise the picture has none and
    EXTRACT_STATUS open.                                  its chunks are refused (sections 2.6 and
                                                          4.4).
E6  PACKET_ERRORS did not say in which pictures  minor    Refusals count only in a picture being       eight_oversize_chunk and four_stray_slice
    a refusal at acceptance counts, and the               queued (section 4.4).                        read PACKET_ERRORS
    model and the RTL differ for a picture whose
    parameter packet was lost.
E7  A parameter packet header with a nonzero     minor    A parameter packet header is valid only with Model test of header validity;
    SLICE was refused by the RTL and accepted by          SLICE 0 (section 2.6).                       change_lost_parameter
    the model.
E8  A refused chunk naming a line that is        minor    A refusal changes no line's state and not    four_stray_slice sends the line with the
    already complete could make that line                 the line being filled (section 4.4).         stray chunk; eight_oversize_chunk
    incomplete under one reading.
E9  SWIDTH x SLICES / 2 can exceed 16 bits, so   minor    A set whose SWIDTH x SLICES exceeds 3,840 is slices_not_clean; model test of the clean
    the regenerated WIDTH wraps.                          not clean (section 2.6).                     check
E10 The eight-slice row margin, the outage and   minor    Derived again: the row margin, 3.72 Gb/s     Model test of the budgets table
    playback read ends, the packet beats of rule          per output with headers against 4.48 Gb/s
    3 and the output rate with headers were not           (sections 10.1, 10.4 and 10.9).
    restated.
E11 The model predicted PACKET_ERRORS as cleared minor    The model counts from the last write or dec  eight_oversize_chunk and four_stray_slice;
    by each read, and the first expectations of           reset, and the cases expect running totals.  model test of the register values
    the refusal cases did the same, while the
    register is cleared by a write. Found when
    the RTL read running totals.
E12 The top-level checker took two chunks per    moderate SLICE is checked against the output's chunk  Every eight-slice case
    output: it failed any chunk SLICE above 1             count, and slice s maps to chunk s - h x
    and mapped slice s to chunk s - 2h for the            (chunks on the line).
    latency check, so every correct eight-slice
    output would fail.
E13 The first eight-slice capture case gave the  minor    The bad block holds the last beat of a line  eight_capture
    same recompute at four and at eight slices,           after the next line has started, so the
    so it did not test E4.                                slice count decides which line is blanked
                                                          first.
E14 The packetizer with four chunks reached      minor    Each preparation step is enabled from its    make ooc (runs/ooc_tx, section 5)
    186.36 MHz out of context on seed 3, under            own flip-flop.
    its 187 MHz target, because its preparation
    steps were decoded from the phase and a
    counter.
E15 The checker's output line length rule read   minor    Lengths are rounded to 0.01 tx cycle, and    diag_playback
    602-cycle lines as 601.99998 cycles from              the rule is checked in one pass.
    picosecond sample times, and took quadratic
    time over long freewheeled runs.
E16 The planted fault F009, drawn in the new     moderate A case of 400-column lines with 400- to      eight_late_slices; F009 in make faults (26
    extractor code, writes slice 0's length into          480-byte chunks and a late first chunk,      failed checks)
    queue 1 when slice 0 ends after the next              where slice 0 of 13 of 30 lines ends after
    line has started. Every eight-slice case              the next line's start.
    missed it, because in none of them did slice
    0 end after the next line's start.
=== ============================================ ======== ============================================ ==========================================

8 Faults Found in Release 2.1
=============================

Release 2.1 set out to remove the risks that release 2.0 left open: a block RAM collision in the
playback memory, the unconfirmed bit order of the input and output gearboxes and direction of the
delay lines, the capture recompute's gaps and the slice count after lost picture starts. G1 and G3
to G10 are those risks. G2 and G11 to G16 were found while the fixes were built and tested, G16
while the committed seed was brought to place. The faults are given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
G1  A host write of PLAYBACK_DATA to the column  moderate The play port reads a column only when the   tests/regs (write in the cycle of the read
    being played met the play port's read of              sequencer advances to it, and a host write   and one cycle either side); ram_check in
    that column in one cycle, because the play            to that column in that cycle is forwarded,   every run, seen failing on the release 2.0
    port read every cycle. The EBR's outcome for          so the pass sends the new column (sections   playback
    such a collision is not confirmed for the             4.9.1 and 4.10, interface section 4.4).
    device, so the column sent could be neither
    the old nor the new one.
G2  The capture ring's host read of entry 0 or 1 minor    A read of the entry being written takes the  tests/regs (CAPTURE_DATA read while the
    could fall on the address that the running            word being written instead of the EBR        ring runs); ram_check at every ring bank
    ring wrote in that cycle. Found while                 (section 4.9.2, interface section 4.4).
    checking every block RAM for the collision
    of G1.
G3  The trigger record took the lowest lane      moderate Each lane's flags come from its own report   diag_capture_long_lines (lane 0 skewed
    failing in the trigger cycle, so with lane            of the triggering block, before or after the late, fails on the release 2.0 RTL);
    skew a lane that reported the same bad block          trigger cycle, and DONE waits for every lane tests/regs lane skew trials
    a few cycles later was left out, and the              (section 4.9.2).
    record differed from the model's.
G4  At lines longer than the kept blocks, the    moderate CAPTURE_NEXT records the first recovered     diag_capture_long_lines and
    recompute could not apply rule 3, because no          line start after the bad block, with its     eight_capture_long_lines
    later line start was kept.                            distance in blocks (section 4.9.2).
G5  When a gap-only stretch ran past the kept    minor    CAPTURE_LINE and CAPTURE_PICTURE record the  diag_capture_gap_stretch and
    blocks, the recompute found no chunk header           newest line, its LN and the current          eight_capture_gap_stretch
    or parameter packet and reported an unknown           picture's PIC and TOTAL at the bad block
    picture.                                              (section 4.9.2).
G6  When a picture started inside the kept       minor    CAPTURE_PICTURE records the slice count held diag_capture_kept_start and
    blocks, the slice count of the picture                when the current picture began (section      eight_capture_kept_start
    before it was not recorded, so the recompute          4.9.2).
    tried four and eight slices and gave up
    where they differed.
G7  After line starts that lost more than a      minor    The slice count is cleared there, and the    diag_capture_lost_start (fails on the
    whole picture, the extractor kept the                 extractor has no current picture until the   release 2.0 RTL)
    previous picture's slice count in                     next picture start (section 4.4).
    EXTRACT_STATUS and the capture record, which
    the model did not predict.
G8  The receiver took Q0 of IDDRX2F as the       serious  INPUT_ORDER selects the order, and the       bringup_reversed (reversed IDDRX2F model)
    earliest bit without a confirmation, so a             bring-up procedure tries the other order
    wrong guess would stop every board until a            when no lane locks (sections 2.1 and 4.1,
    new image was built.                                  interface section 5).
G9  The DELAYF was loaded at tap 0. With a       serious  Every DELAYF is loaded at tap 64 and stepped bringup_reversed (reversed DELAYF model);
    DIRECTION that works the other way round,             from there, so a sweep visits every delay    the primitive models' self-check
    every step towards a higher tap would hit             with either direction (section 4.1).
    the end of the line, so the sweep would see
    one delay only.
G10 The transmitter sent D0 of ODDRX2F first     serious  OUTPUT_ORDER selects the order for the data  output_reversed (reversed ODDRX2F model)
    without a confirmation, so a wrong guess              and the forwarded clock (section 4.7).
    would garble both outputs.
G11 With the DELAYF reversed, the coarse step of minor    Of two runs of equal length the procedure    bringup_reversed
    the bring-up found two runs of equal length,          takes the one nearer the middle of the taps
    took the lower one, which lay at the end of           (interface section 5).
    the delay line, and centred a cut eye: two
    pairs kept 233 ps from an edge against 223
    ps.
G12 A lane that reported a later block before    minor    LANES_TAKEN counts a passed-over lane, whose tests/regs (a lane reporting a later block
    the triggering one was passed over, but               flags read 0 (interface section 4.4).        first)
    LANES_TAKEN waited for it, so DONE could
    stay clear until the next arm.
G13 The model counted a next line start with PS  minor    A next line start with PS set blanks no      Model test of the recompute
    set as a lost picture start in rule 3 of the          further picture (section 4.9.2).
    recompute.
G14 The release 2.1 netlist did not route within serious  The diagnostics logic that need not sit      runs/full_pnr, runs 14 and 15: seeds 2 to
    45 minutes on any seed, because the capture           beside its EBRs has a region of its own east 4 route in 9 to 11 minutes
    record, the playback forwarding and the               of the merge, and a seed is stopped after
    smaller changes landed in the crowded west            two hours (section 13).
    half of the die, where the lane bands, the
    merge and the diagnostics meet.
G15 Synthesis merged the four lanes' copies of   minor    Each lane keeps its own copy, which          runs/full_pnr, run 15: rx_clk 168.86 to
    the input order into one flip-flop, whose             synthesis is told to keep (section 4.1).     173.58 MHz
    net reached across the receivers into every
    lane's lock logic and limited rx_clk to 156
    MHz.
G16 With the packetizer path gone, a queue EBR's moderate The queue rows are DP16KD cells placed in    The primitive models' self-check (both
    5.05 ns clock-to-output and its routing to            the RTL with REGMODE_B OUTREG. CEB is high   readings of the enable) and
    the fabric read data register limited tx_clk          in the cycle of a read and the next, so the  queue_outreg_ce (CEB needed too), each
    on every routed seed, and the committed seed          rows arrive in the same cycle whether the    failing with CEB on the read alone;
    did not place on the release 2.1 netlist.             output register loads on OCEB alone or needs runs/full_pnr, run 17: every seed placed,
    The EBR's own output register was left                CEB too (section 4.5).                       tx_clk 164.80 to 177.46 MHz
    unused, because the installed synthesis does
    not infer it for ECP5.
=== ============================================ ======== ============================================ ==========================================

9 Faults Found in Release 2.2
=============================

Release 2.2 set out to make the full-size build dependable and the image identifiable, and to bring
the host-triggered capture to the top level. H1 is the stall of the committed seed in release 2.1,
H4 and H5 are the gaps that the release closes, and the others were found while the fixes were
built and tested, H2 and H10 to H14 in the full-size runs and floorplan checks of the new floorplan. The faults are
given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
H1  Seed 1 of the release 2.1 netlist before the serious  Synthesis folds every synchronous reset on   runs/full_pnr, runs 18 and 21: the stalled
    queue change stalled in nextpnr's strict              fewer than 8 flip-flops into the data path.  netlist placed on seed 1 with the
    legalisation, and the full-size run could             The receiver regions share no tile with      synthesis change alone; the pack stage
    only stop it. 12 flip-flops of one rx set in          another region, and every region keeps a     fails on the release 2.1 floorplan
    the lane 1 receiver region had no legal               flip-flop share of at most 0.90.             (lane1_rx 0.93, lane2_rx 0.92); run 23:
    tile, because 195 of its 198 tiles held               flow/floorplan.py checks the floorplan on    all eight seeds of the release netlist
    flip-flops of other clocks or LSR nets from           the packed netlist before placement and in   placed
    the overlapping rx register, decode band and          the pack stage of CI, and the region table
    lane 2 regions. The legaliser ripped up and           checks the share on the routed netlist
    re-placed the same set without end.                   (section 13.2).
H2  With receiver regions 18 columns wide, the   serious  The rx register block takes a rectangle of   runs/full_pnr, runs 18, 19 and 22
    rx register block kept an 8-column strip and          its own columns beside the receivers
    two pairs of rows beside them. Its tap                (section 13.2).
    logic's carry chain was placed 25 rows from
    the rest of its path, and rx_clk reached
    132.12 MHz on seed 1 of the same netlist.
H3  A seed that stalled was only stopped after   moderate Before it stops a seed, flow/full.sh reads   runs/full_pnr, run 18: the floorplan of
    the time limit, with no word of which cells           the placer's cell bindings twice through     run 15 with a limit of 720 s reports the
    or region the legaliser was working on, so            gdb, and stall.txt names the cells that      set of lane[1].receiver.column_entry in
    the block owner could not tell a stall from           moved, their region and flip-flop set and    lane1_rx
    a slow route.                                         how the region's tiles are taken, or the
                                                          cells placed outside their region.
H4  The bitstream carried a USERCODE of 0, so an moderate The bitstream's JTAG USERCODE is VERSION,    make full (usercode_check); fails on a
    image on a board could not be matched to its          read from the RTL, and                       bitstream packed without --usercode
    release without reading the register bus.             flow/usercode_check.py reads it back from
                                                          the packed bitstream. The run records its
                                                          SHA-256 and the tool versions.
H5  The model had no host action for             moderate The host action capture_now writes           diag_capture_now, eight_capture_now,
    TRIGGER_NOW, so no top-level case took a              TRIGGER_NOW, and the model predicts the      diag_capture_now_down (STATE_TAKEN 0),
    host-triggered capture, and STATE_TAKEN 0             record and the columns the rings keep,       diag_capture_now_no_next (NEXT_TAKEN 0)
    and NEXT_TAKEN 0 were reached only in the             anchored at the first block the extractor
    register-meeting testbench.                           starts after the write.
H6  The model's trigger search ignored the       minor    The model takes a decoder trigger only when  test_now_arm_without_decoder_trigger
    uncorrectable field of capture_arm, so an             the arm enables it.
    arm that disables the decoder trigger was
    still modelled as enabling it.
H7  The interface document did not say whether   minor    Section 4.4 states that it is never taken,   diag_capture_now_down (record read after
    the state of a TRIGGER_NOW capture taken              as the RTL does.                             link-up)
    with the link down is taken later, when the
    link comes up before the read.
H8  Planted fault F011, drawn from the capture   minor    The capture-model fault list takes           F011 in make faults
    model lines of this release, gives the                eight_capture as well.
    decoder-trigger record the second failing
    lane. The four host-triggered cases missed
    it, because none of them predicts a decoder
    trigger.
H9  A link-down inside the blocks read back of a minor    None in the RTL. The model refuses a         test_now_refusals
    capture cut a block in the rings in a top-            capture_now whose read-back spans a link-
    level run, and the next super-block followed          down, and no case places a link-down inside
    at once. The specification does not say               a read-back (known issues).
    which units a link-down restarts ahead of
    the rings.
H10 With the receiver rectangles taken out of    serious  Every region is one rectangle, and no region runs/full_pnr, runs 19, 22 and 23; the
    the regions around them, seed 3 of run 19             overlaps a receiver region. No decode band   stall report on the placement read from
    never left the refinement placer. An rx               reaches into the receivers' rows and columns seed 3 of run 19
    register block cell had been swapped into a           (section 13.2). The stall report names cells
    receiver rectangle, inside its region's               placed inside their region's bounding box
    bounding box but 6 tiles from the region,             but outside the region.
    where the placer's shrinking search window
    finds no site of the region.
H11 With the decode bands of lanes 1 to 3 made   serious  flow/synth.py folds every synchronous reset  runs/full_pnr, runs 20 and 21
    rectangles right of the receivers, every              on fewer than 8 flip-flops into the data
    seed stalled in the lane 2 band, whose flip-          path, which moves 648 flip-flops and saves
    flop share was only 0.69. 1,363 of its 1,364          31 LUTs (section 13.2).
    tiles held flip-flops, and single flip-flops
    on LSR nets of their own had no tile.
    Synthesis had made 496 such nets from data-
    path conditions, 88 in each decoder.
H12 With the synthesis change, seed 1 stalled in moderate Lanes 1 to 3 share rows 60 to 93 evenly: 140 runs/full_pnr, runs 21 to 23
    the lane 2 receiver region, whose 96 tiles            to 154 tiles each in columns 2 to 15 (run
    held its rx flip-flops and the dec side of            22), 120 to 132 in columns 2 to 13 (run 23),
    its FIFO. The FIFO's read data flip-flops             at a share of at most 0.44.
    found every tile taken by rx_clk flip-flops.
H13 With the decode bands of lanes 1 to 3        serious  The receivers take columns 2 to 13 and the   runs/full_pnr, run 23: every seed took 582
    starting at column 16 and the receivers in            rx register block columns 14 to 27. The      to 702 iterations and 22 to 25 minutes to
    columns 2 to 15 (run 22), the analytic                decode band of lane 1 spans columns 2 to 75  place and route, and all eight met every
    placement took 2,085 to 3,451 iterations,             in rows 22 to 45, below the receivers, and   clock and hold
    seven of eight seeds were still routing               that of lane 2 reaches row 46 right of them
    after 80 minutes, and the one that routed             (section 13.1).
    failed dec_clk at 72.25 MHz on a rate-meter
    adder chain spread over 31 rows.
H14 Moving the lane 0 receiver to rows 48 to 59, minor    The lane 0 receiver keeps rows 46 to 57, and the floorplan check on the packed netlist:
    off the lane 1 decode band, left its FIFO             the lane 1 decode band moves up to rows 22   more cells than bels in region lane0_rx
    memory without a block RAM site, because the          to 45 and shares the block RAM row at y 22
    only block RAM row beside the lane 0 pins is          with that of lane 0.
    at y 46.
=== ============================================ ======== ============================================ ==========================================

10 Faults Found in the Release 2.2 Image
========================================

The faults below were found in the laid-out image of release 2.2 and are mended in release 2.2.1.
They are given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
J1  A link reset bit or a tx reset held for 50   serious  The decoder flush ends after 9 dec cycles in link_reset_held, tx_reset_held;
    µs kept every deframer and decoder flushed.           the down state and is held only while the rx test_held_cause_verdicts
    Lane 0 CODEWORDS read 204 twice, meter                side is down outside playback. A playback
    windows were published with 0 codewords, and          switch or a deframer frame error starts it
    a capture triggered by TRIGGER_NOW never              again (section 5.1).
    reached DONE.
J2  A line start 14.9 to 15.9 tx cycles after a  serious  A line start that finds the sync word in the return_cut_short, return_cut_short_sweep;
    freewheeled line started sent that line's             packetizer's first word stage drops the      packetizer-tb
    sync word with idle words in place of its             line, and a sync word further on keeps its
    line word, which a receiver reads as a valid          line word (section 4.6).
    line word of LN 0.
J3  A line start 52 or 53 tx cycles into a       moderate A line start clears only the first three     packetizer-tb
    picture's first line let its parameter                token stages of the packetizer, and only a
    packet leave whole with the source's check            reset clears the check decodes.
    in place of the regenerated one.
J4  With the forwarded clock stopped, STATUS     moderate The supervisor reads the lanes as unlocked   clock_loss_status
    showed four locked lanes and LINK_EVENTS[1]           while rx is in reset, for STATUS[11:8] and
    was set only when the clock returned, so              for the lane-unlocked event (interface,
    host_irq_n fell an outage late.                       section 4.1).
J5  Pictures without a clean parameter set, each moderate Rule 3 continues from the TOTAL of the last  rule3_unclean_total;
    followed by a lost picture start, gave                clean set, which is kept through a link-down test_rule_three_needs_a_skipped_line,
    PICTURES 8 where 12 were due,                         and a dec reset, and an inferred start takes check_rule_three_unclean
    BLANKED_PICTURES 4 where 8 and a PIC one              the next PIC. The model infers a start only
    behind, because the extractor continued line          across a line count that skips lines
    numbers only from a picture's own TOTAL.              (section 5.3).
J6  The crossing check bounded a Gray pointer by moderate Delay and skew of every Gray pointer are     flow-test (test_crossings.py);
    one capture period, so a skew of 9 ns on the          bounded by the shorter of its launch and     runs/full_pnr, run 25
    rx-launched lane FIFO write pointer passed            capture periods (section 7).
    at dec.
J7  Planted fault F003 was marked gone because   minor    A row is planted at its text nearest the     flow-test (test_faults.py); F003 in make
    its line had moved down when lines were               recorded line and is reported gone only when faults
    added above it, and the planting script               the text is absent. F003 is active.
    matched by line number only.
J8  The chunk queue's comment gave crossing      minor    The comment gives the 5 µs rule of section   The crossing monitor in every case
    margins of 100 µs and 10 µs, which no                 10.4 that the crossing monitor holds every
    document states.                                      case to.
=== ============================================ ======== ============================================ ==========================================

11 Faults Found in the Release 2.2.1 Image
==========================================

The fault below was found in the laid-out image of release 2.2.1 and is mended in release 2.2.2. It
is given in the following table.

=== ============================================ ======== ============================================ ==========================================
No. Failing case                                 Severity Fix                                          Test or run
=== ============================================ ======== ============================================ ==========================================
K1  A picture start lost inside a picture that   moderate The line numbers are continued from TOTAL in rule3_inferred_twice;
    was itself inferred from TOTAL was not                every started picture, recovered or          rule3_inferred_chain, rule3_inferred_whole
    inferred, because the extractor continued             inferred, with the last clean TOTAL where    (full list); runs/full_pnr, run 27
    line numbers from TOTAL only in a picture             the picture has no set of its own. The model
    whose start was recovered. In                         wraps the line numbers of an inferred
    rule3_inferred_twice PICTURES read 11 where           picture from its start and predicts their LN
    13 were due, BLANKED_PICTURES 4 where 6 and           and its PIC (section 5.3).
    the PIC of EXTRACT_STATUS one behind, and
    CAPTURE_NEXT lacked the inferred flag. In
    rule3_inferred_chain CAPTURE_LINE gave LN 15
    for 7.
=== ============================================ ======== ============================================ ==========================================
