=================================================
Fiber Display-Link Video Splitter: Test Vectors
=================================================

1 Design
========

The Python model in ``model/splitlink`` transmits a scenario through the link format of the
specification, applies the channel events of the scenario and receives the result with the
receive-side rules of the specification. One scenario file in ``tests/cases`` gives one set of
vectors for the top-level testbench. The set is written by

``PYTHONPATH=model python3 -m splitlink.vectors tests/cases/CASE.json OUTDIR``

which exits with status 1 when the expected output is ambiguous (section 7). The files of a set are
given in the following table. Every file starts with a comment line that names the command that
wrote it.

================ ===========================================================================
File             Content
================ ===========================================================================
pins.txt         Input pair data per rx cycle, forwarded-clock stops, drift figure
lines0.txt       Expected lines of output link 0
lines1.txt       Expected lines of output link 1
host.txt         Timed domain resets and register accesses
model_log.txt    Decisions of the model (lock, link state, bad blocks, line reasons), for reading
================ ===========================================================================

All times are rx cycles of the nominal 140 MHz forwarded clock, counted from the first data line of
pins.txt, and cycles without a clock are counted. The testbench converts them to its own time
base with the drift figure. Each file is a sequence of records of one line each, whose first
token is the record name. A line starting with ``#`` is a comment. Numbers are decimal unless
written with ``0x``, and the words and pin data are hexadecimal without a prefix.

2 Pin Data
==========

The pin file holds the value of rx_bits[63:0] for every rx cycle, as 16 hexadecimal digits with
bit 63 first. Bit 16l + 4p + t is the bit of pair p of lane l in bit time t of the cycle, bit time
0 being earliest. By the wire order of the specification, section 2.1, a cycle therefore carries
bit 3 - t of symbol s[2k] on pair 0 and bit 7 - t on pair 1, and the same of s[2k+1] on pairs 2
and 3. The records are given in the following table.

=============== ================================================================================
Record          Meaning
=============== ================================================================================
drift_ppm D     Forwarded clock offset against the local reference, in ppm (sign included)
cycles N        Length of the run in rx cycles, stops included
reset_release R The model starts the lane search at rx cycle R + 64, so every reset must be
                released by rx cycle R
(16 digits)     rx_bits of the next rx cycle
stop N          The forwarded clock and the data stop for N rx cycles
end             Last record
=============== ================================================================================

The data after a stop continue the transmitter's stream at the time the clock returns, so the
stopped cycles are lost, not delayed. Lanes can carry a skew of a few bit times against each other,
and a bit slip inserts one bit time into one lane, both as the scenario states.

3 Expected Output Lines
=======================

3.1 Records
-----------

Each output link has its own file. A line of the output is listed from LINE_SYNC to its last word
that is not an idle word, so zero words at the end of the last packet are not listed. Payload can
contain the value of LINE_SYNC, so the testbench must split the output by the word counts of the
file and not by searching for LINE_SYNC. The records are given in the following table.

=========================================== ======================================================
Record                                      Meaning
=========================================== ======================================================
link H                                      Output link number
lines N                                     Number of line records
run FIRST COUNT SLACK                       Tolerant run of COUNT lines from line FIRST, whose
                                            length may differ by SLACK lines, -1 for any length
line I KIND CHECK START LC WORDS CHUNKS     Line I, KIND ``sent`` or ``blank``, CHECK ``exact`` or
                                            ``tolerant``, source start START (rx cycle, -1 when
                                            not given), event LC (-1 for a freewheeled line),
                                            followed by CHUNKS chunk records and WORDS words
chunk SLICE CYCLE                           Chunk of source slice SLICE, whose header beat entered
                                            the pins at rx cycle CYCLE
(8 digits)                                  One 32-bit output word
end                                         Last record
=========================================== ======================================================

3.2 Exact and Tolerant Lines
----------------------------

An exact line must match word for word. A tolerant line is blanked, and only its format is
checked: LINE_SYNC, a line word with a correct LCRC, the HALF bit of the link, BLANK set and no
packet. The lines of a run are all tolerant, and the observed number of lines between the exact
line before the run and the exact line after it must lie within COUNT - SLACK and COUNT + SLACK.
A run with SLACK -1 is the first run, which depends on when the testbench releases the tx reset,
or the last run, which ends with the simulation. The testbench aligns each run by trying the
allowed counts until the next exact line matches.

3.3 Timing
----------

START is given for every exact line that the generator started from a timing event. It is the rx
cycle at which the first bit of column COL of the block that carries the line start entered the
pins, taken on the lane that arrives last. The output line must start 18,200 tx cycles after
START, within the jitter of the specification, section 10.5, and after the fixed offset of the
pin and output stages is calibrated. The chunk records give the pin time of each sent chunk's
header beat, so that the testbench can check that its last word leaves less than 250 µs later.

4 Host Script
=============

The host script lists domain resets and register accesses in time order. The records are given in
the following table. Addresses are register bus addresses, window included.

============================================== ====================================================
Record                                         Meaning
============================================== ====================================================
reset CYCLE DOMAIN LENGTH                      Assert the reset of DOMAIN (rx, dec, tx or ctl) at rx
                                               cycle CYCLE for LENGTH cycles of that domain's clock
write CYCLE ADDRESS DATA STATUS                Write DATA at rx cycle CYCLE, expect STATUS
write after DOMAIN ADDRESS DATA STATUS         Write in the first cycle after the last reset of
                                               DOMAIN ends
read CYCLE ADDRESS EXPECT MASK STATUS          Read at rx cycle CYCLE, expect (data AND MASK) equal
                                               to EXPECT and STATUS
read after DOMAIN ADDRESS EXPECT MASK STATUS   Read in the first cycle after the last reset of
                                               DOMAIN ends
end                                            Last record
============================================== ====================================================

STATUS is the SPI status byte of the interface document, section 2. An access in the first cycle
after a reset ends is served normally, so every access of the cases expects 0x80.

5 Scenario Files
================

A scenario is a JSON object. Its keys are given in the following table.

==================== ==========================================================================
Key                  Meaning (default)
==================== ==========================================================================
title                One line of text
seed                 Seed of every random choice of the case (1)
pictures             List of picture groups, each a picture specification with ``repeat``
defaults             Picture specification fields shared by every group
vary_parameters      Draw a new WIDTH and BPP for every picture (false)
lead_superblocks     Super-blocks before the first line start, plus 300 columns (4)
tail_superblocks     Super-blocks of gap beats after the last picture (10)
first_lc, first_pic  Line count and picture number of the first picture (0, 0)
first_count          Super-block count of super-block 0 (0)
origin_cycles        rx cycle of super-block 0 before the first vector line (44)
startup_cycles       Reset release assumed by the model, in rx cycles (1000)
lane_skew_bits       Delay of each lane in bit times ([0, 0, 0, 0])
drift_ppm            Drift figure copied to the pin file (0)
channel              List of channel events
host                 List of host actions
==================== ==========================================================================

A picture specification holds width (256), height (6), total (8), slices (4), chunk ([48, 200],
the range of chunk lengths in bytes), line_period (303, in columns, fractional allowed),
pause_lines_after (0, line periods without line starts after the picture), corrupt_pcrc (false),
bpp (128), spread (false, spread the packets of a line evenly over its blocks) and lag (0, packet
beats left free after the line's timing beat before its first packet).

The packets of each line are placed under the source order of the specification, section 2.7.
The model also starts slice 0 of every line before the timing beat of the next line, because the
extractor accepts slice 0 only for the newest started line, and ends the chunks of a picture's last
line before the next picture starts. A line that cannot be placed under these rules stops the
command with an error that names the line. With ``"lag": 90`` and full 960-byte chunks, some chunk
headers of every picture follow the timing beat of the next line.

Channel events and host actions name a position. A position is either ``{"us": T}``,
``{"cycle": N}``, ``{"superblock": N, "block_index": B, "column": J}``, or a place in the source:
``picture`` and ``line`` (index in the picture) with ``part`` one of ``start`` (column COL of the
line start), ``timing`` (timing beat of that block), ``release`` (end of the block two blocks
later, when the block is released), ``parameter``, ``header``, ``payload`` (with ``beat``) or
``end`` of the chunk of ``slice``. The optional ``block_offset``, ``offset_columns`` and
``offset_cycles`` move the position. The channel events are given in the following table.

================ ================================================================================
Type             Fields and effect
================ ================================================================================
scattered        ``ser``, ``from``, ``to``, ``lanes``: independent symbol errors
burst            ``lane`` or ``lanes``, ``length``, ``at``: consecutive wire symbols in error
codeword         ``lane``, ``codeword``, ``errors`` (12), ``at``: an uncorrectable pattern in one
                 codeword of the block, redrawn until the decoder flags it
fade             ``lanes``, ``columns`` ([0, 39]), ``at``: every symbol of those columns in error
header           ``lane``, ``superblock``, ``symbols`` (header symbols in error), ``sync_bits``
                 (bits flipped in the sync pattern)
sync_in_payload  ``lane``, ``at``: payload chosen so that the scrambled column is the sync pattern
clock_stop       ``at``, ``duration_us``
bit_slip         ``lane``, ``at``, ``direction`` (+1 inserts a bit time, -1 drops one)
================ ================================================================================

Host actions are ``reset`` (``domain``, ``cycles``, ``at``), ``write`` (``address``, ``data``,
``at``) and ``read`` (``address``, ``expect``, ``mask``, and ``at`` or ``after_reset``).

6 Cases
=======

The scenario files are given in the following table. Pictures are 256 pixels wide in four slices,
with chunks of 48 to 200 bytes and lines of 303 columns (4.33 µs) unless stated. The
design-review column names the finding of the design review that the case covers.

============================ ====== ==============================================================
File                         Review Content
============================ ====== ==============================================================
clean                        --     Five clean 8-line pictures, lanes skewed by 0 to 6 bit times
correctable                  --     Scattered errors (SER 2e-3), 32-symbol bursts in one and two
                                    lanes, header check and sync bit errors, a 12-line gap-only
                                    stretch
uncorrectable                --     One uncorrectable codeword in one lane mid-picture
r1_back_to_back              R1     Seven back-to-back 8-line pictures, LC, PIC and super-block
                                    counts wrapping
r1_long_reduced              R1     A 64-line picture with 60 active lines between 8-line pictures,
                                    reduced from 2,250 lines to keep the run short
r3_parameter_change          R3     Seven 8-line pictures, WIDTH and BPP changing on every picture
r4_header_burst              R4     32-symbol bursts across two super-block headers, the sync
                                    pattern planted in payload of two lanes
r5_consecutive_pictures      R5     16-line pictures of 400 columns, uncorrectable codewords at
                                    line 9 of one picture and line 1 of the next, and one between
                                    the chunks of output 0 and output 1 of a line
r6_clock_drop                R6     Forwarded clock stopped for 30 µs between slices 0 and 1
r7_reset_rx, _dec, _tx, _ctl R7     One domain reset in mid-traffic, with a register access in the
                                    first cycle after it (12-line pictures)
r8_bit_slip                  R8     One lane slipping one bit time mid-picture
timing_fade                  --     Fade over columns 0 to 39 of every lane in a block with a line
                                    start, so the timing word is lost
picture_boundary             --     The same fade in the block of a picture start
line_cut                     --     Clock stopped for 15 µs inside a chunk of slice 2
rephase                      --     Clock stopped for 24 µs, lines of 311 columns, re-phase when
                                    the link returns
drift_plus, drift_minus      --     +200 ppm with lines of 303.5 columns, and -200 ppm
parameter_crc                --     A parameter packet failing PCRC, an uncorrectable codeword in
                                    a gap-only stretch
full_rate                    --     Two 16-line pictures 3,840 pixels wide, four 960-byte chunks
                                    per 4.33 µs line (7.09 Gb/s), lag 90, scattered errors and
                                    32-symbol bursts in one and two lanes
full_rate_long               R2     Four 80-line full-rate pictures at +200 ppm, scattered errors
                                    and 28-symbol bursts, for the full-length runs outside CI
============================ ====== ==============================================================

The line period of the rephase case stays within 16 tx cycles of the default line period of
606 cycles. After power-up or a tx reset the generator expects the second event-driven line one
default period after the first, so a source line more than 32 cycles longer gets a freewheeled
line before it (the specification, section 4.6). Its LN then no longer matches the descriptors and
the rest of that picture is blanked. The first picture of the r5_consecutive_pictures case, with
400-column lines, is blanked in this way.

7 Uncertain Figures
===================

Some figures of the receive side are not fixed by the specification or depend on the RTL's
pipelines. The model is run once with the nominal figures and once with each figure varied, as
given in the following table, and every line that differs between the runs is tolerant.

======================================= ============ =====================================
Figure                                  Nominal      Varied
======================================= ============ =====================================
Lane search start after a reset or stop 64 rx cycles 700 rx cycles
Super-block of the link coming up       first after  the locking super-block, or one
                                        the lock     super-block later
Block release against a dec, tx or rx   end of block 200 rx cycles later, 50 earlier
reset                                   b+2 at pins
Event due time                          exact        +-3 tx cycles alternating, scaled by
                                                     the drift figure
======================================= ============ =====================================

The lines of an outage are tolerant as well, from the first blanked line after the link goes down
or the tx reset starts up to the first sent line after it. A line that is sent in one run and
blanked in another makes the case ambiguous, and the command then fails, so every case places its
events more than a super-block away from a picture start and more than 200 rx cycles away from a
block release.
