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

The model also derives the budgets that depend on the slice count. The command
``PYTHONPATH=model python3 -m splitlink.rates --budgets`` prints them in the form of the table of
the specification, section 10.9, and the model's tests compare every figure of that table with the
model.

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

===================================================== ============================================
Record                                                Meaning
===================================================== ============================================
link H                                                Output link number
lines N                                               Number of line records
run FIRST COUNT SLACK                                 Tolerant run of COUNT lines from line FIRST,
                                                      whose length may differ by SLACK lines, -1
                                                      for any length
played FIRST COUNT                                    Lines FIRST to FIRST + COUNT - 1 lie between
                                                      the first and the last line started from the
                                                      timing events of one switch to playback
line I KIND CHECK START LC WORDS CHUNKS NEXT LOW HIGH Line I, KIND ``sent`` or ``blank``, CHECK
                                                      ``exact`` or ``tolerant``, source start START
                                                      (rx cycle, -1 when not given), event LC (-1
                                                      for a freewheeled line), the length of the
                                                      line (section 3.3), followed by CHUNKS chunk
                                                      records and WORDS words
chunk SLICE CYCLE                                     Chunk of source slice SLICE, whose header beat
                                                      entered the pins at rx cycle CYCLE
(8 digits)                                            One 32-bit output word
end                                                   Last record
===================================================== ============================================

The chunk records of link h name the source slices h x n / 2 to h x n / 2 + n / 2 - 1 of a picture
with slice count n, in the order in which the line sends them, and the line's chunk headers carry
SLICE 0 to n / 2 - 1.

3.2 Exact and Tolerant Lines
----------------------------

An exact line must match word for word. A tolerant line is blanked, and only its format is checked:
LINE_SYNC, a line word with a correct LCRC, the HALF bit of the link, BLANK set and no packet. The
line word of every received line must also have PS set exactly when its LN is 0, so an idle word
sent in place of a line word fails on either link. The lines of a run are all tolerant, and the
observed number of lines between the exact line before the run and the exact line after it must lie
within COUNT - SLACK and COUNT + SLACK. A run with SLACK -1 is the first run, which depends on when
the testbench releases the tx reset, or the last run, which ends with the simulation. The testbench
aligns each run by trying the allowed counts until the next exact line matches.

A freewheeled line that an event ends, whose NEXT is ``irregular``, leaves the pins whole up to its
line word or not at all (specification, section 4.6). When such a line is exact and the received
line matches the line after it instead, the line is taken as not sent, and the length of the line
before it is exempt. Both links must send it or leave it out alike, and the checker reports how
many such lines each link sent whole, left out or sent broken.

3.3 Timing
----------

START is given for every exact line that the generator started from a timing event. It is the rx
cycle at which the first bit of column COL of the block that carries the line start entered the
pins, taken on the lane that arrives last. The output line must start 18,200 tx cycles after
START, within the jitter of the specification, section 10.5, and after the fixed offset of the
pin and output stages is calibrated. The chunk records give the pin time of each sent chunk's
header beat, so that the testbench can check that its last word leaves less than 250 µs later.

A played line has no pin time. Its START is the time at which column COL of its block would have
entered the pins had the played stream come from the link, counted from the model's nominal start
of the played stream, which stands at an unknown but constant offset from the pins for one switch
to playback. Within a played record the START of an exact line that was started from an event
therefore fixes only the distance to the other such lines of the record: the difference of the
output start times of two of them must equal the difference of their STARTs, converted to tx
cycles, within 3 tx cycles. The 18,200-cycle trail and the 250 µs latency are not checked for the
lines and chunks of a played record. A playback case has a drift figure of 0, so a played column
takes exactly 2 rx cycles and a played super-block 2,044.

NEXT, LOW and HIGH of a line record give the length of the line, which is the time from its start
to the start of the next output line. It must lie within LOW to HIGH tx cycles, both included, for
every line whose NEXT has a range. The kinds follow from the generator rules of the specification,
section 4.6, and are given in the following table, where P is the line period that the generator
has measured by the start of the line.

========= ============ =====================================================================
NEXT      LOW, HIGH    Line
========= ============ =====================================================================
period    P - 8, P + 8 A freewheeled line followed by a freewheeled line, or an event-driven
                       line followed by an event-driven line within 8 tx cycles of P
late      P + 24,      The last event-driven line before freewheeling, followed by a blank
          P + 40       line 32 tx cycles after its expected end
mode      572, 7,608   A change of mode: an event-driven line followed by one that differs
                       from P by more than 8 tx cycles, or by the blank line at the longest
                       wait of 7,600 tx cycles
irregular -1, -1       The freewheeled line that the first due event ends when events
                       return, exempt
reset     -1, -1       The line that a tx reset cuts, exempt
last      -1, -1       The last line of the file
========= ============ =====================================================================

The 8 tx cycles cover the line-start jitter of the specification, section 10.5. The bounds 572
and 7,608 are the shortest measured line period and the longest wait, each with 8 tx cycles of
jitter. LOW and HIGH are widened by the drift figure, so they hold in tx cycles of the local
reference. The model refuses a case in which a line of the nominal run or of a varied run (section
7) breaks its own range.

Outside the tolerant runs the lines match one to one, and the length of each received line is
checked against its own record. Inside a run the received lines do not match the listed ones one to
one. The length of every received line of the run, and of the exact line before it, must then lie
within the range of at least one line from the exact line before the run to the last line of the
run, also when no received line falls in the run. When one of these lines is irregular or reset, one
length of the run may lie outside every range.

3.4 Diagnostics Expectations
----------------------------

A case with logged reads or read repeat frames has a file diag.txt, which gives what the model
expects those reads to return. Its records are given in the following table.

=============================================== ==================================================
Record                                          Meaning
=============================================== ==================================================
meter LANE NAME CODEWORDS CORRECTED             The meter set of LANE read under NAME (METER_NUMBER
UNCORRECTABLE SLACK WINDOW                      and the three counts) holds window WINDOW, exactly
                                                CORRECTED and UNCORRECTABLE, and CODEWORDS within
                                                SLACK
histogram LANE BIN NAME COUNT SLACK             Bin BIN of LANE read under NAME holds COUNT within
                                                SLACK
counter LANE REGISTER NAME COUNT SLACK          The decoder counter REGISTER (``codewords``,
                                                ``corrected`` or ``uncorrectable``) of LANE read
                                                under NAME holds COUNT within SLACK
capture NAME                                    The read repeat frames NAME0 to NAME3 hold the
                                                entries of lanes 0 to 3, to be recomputed
capture_expect NAME block TAG F0 F1 F2 F3 C...  The recompute of NAME finds a complete block with
                                                TAG (block index in [1:0], bit 0 of the count in
                                                [2]), codeword flags F0 to F3 of lanes 0 to 3 and
                                                16 corrected counts, lane 0 codeword 0 first
capture_expect NAME digest TAG D0 D1 D2 D3      The 255 columns of that block as read back have
                                                the CRC-32 D0 to D3 in lanes 0 to 3, each column
                                                taken low byte first
capture_expect NAME anchor TAG                  The capture was triggered by TRIGGER_NOW alone,
                                                and its state belongs to the block with TAG
capture_expect NAME first_affected LC PIC       Its bad block makes line LC of picture PIC the
                                                first affected line (``none``, no line started).
                                                PIC is ``-`` for a line whose picture start was
                                                not recovered or whose picture has no clean
                                                parameter set, whose PIC the extractor guesses
capture_expect NAME whole_picture RULE LC       Its bad block blanks the picture whose first
                                                started line is LC entirely, by blanking rule
                                                RULE (2 or 3), or no picture (``none``)
capture_expect NAME REGISTER VALUE MASK         The record register REGISTER, logged under NAME,
                                                holds VALUE in the bits of MASK. REGISTER is
                                                ``trigger``, ``flags``, ``line``, ``picture``,
                                                ``affected`` or ``next`` for CAPTURE_TRIGGER,
                                                CAPTURE_FLAGS, CAPTURE_LINE, CAPTURE_PICTURE,
                                                CAPTURE_AFFECTED and CAPTURE_NEXT
=============================================== ==================================================

A verdict is counted at the pin time of column 254 of the block two blocks later, and a host
access 40 rx cycles after its CYCLE. A link-down flushes the decoders and the rest of every
deframer's super-block, so a block whose super-block header reached the pins before the link-down
and whose verdict lies after it is not counted. After the flush the decoders take the stream
again, also while the cause of the link-down is held (specification, section 5.1), and a held
cause may flush them again when it ends. Codewords whose verdict lies within 1,000 rx cycles of a
window edge, a clear or a read make up the slack, and so do those of every block that a flush may
or may not have reached. Such a block has its header or its verdict within 600 rx cycles of a
link-down, or is in the deframers or decoders within 600 rx cycles of the end of a held cause. A
counter counts from the end of the last dec reset or the last write to it, and only a CODEWORDS
read takes a slack. The model refuses a meter set or a counter read for which a codeword of the
slack was corrected or flagged, and a meter set whose read of METER_NUMBER lies within 1,000 rx
cycles of a window edge.

The model predicts the whole record from its nominal run. The lane fields come from every lane's
decoded bad block. The extractor state is that of the model's extractor as it starts the bad
block, before any change that the block makes, and CAPTURE_NEXT holds the first line start that the
extractor takes after the bad block. Both are expected only while the model's link stays up from
the bad block on, and a line start counts only when it reaches the extractor before the read of
CAPTURE_TRIGGER. The command fails when the bad block or a line start reaches the model's extractor
within 1,500 rx cycles of that read. A mask leaves out exactly the fields that the specification does
not fix at that point, which are given in the following table.

================ ======== ==========================================================================
Register         Bits     Left out when
================ ======== ==========================================================================
CAPTURE_LINE     25:0     No line has started since link-up
CAPTURE_LINE     25:14    The newest line belongs to no picture, because no picture start was
                          recovered since link-up, or as for CAPTURE_PICTURE bits 15:12
CAPTURE_PICTURE  7:0      The current picture has no clean parameter set, so no PIC of its own,
                          unless its start was inferred from TOTAL after a picture whose PIC is
                          fixed, which makes it that PIC plus one
CAPTURE_PICTURE  15:12    The line numbers continued from TOTAL passed a whole picture, so the
                          extractor keeps no current picture
CAPTURE_PICTURE  29       No picture has started since link-up, or as for bits 15:12
CAPTURE_AFFECTED 21:0     No line has started since link-up
CAPTURE_AFFECTED 21:14    The picture of the first affected line has no clean parameter set
CAPTURE_NEXT     15       As for CAPTURE_PICTURE bits 15:12
================ ======== ==========================================================================

A capture triggered by a capture_now (section 5.1) is predicted in the same way at its anchor
block, the first block that the extractor starts after the write. CAPTURE_TRIGGER then holds bits
20 and 25, with STATE_TAKEN, NEXT_TAKEN and bits 24:21 as for a decoder trigger, and bits 19:0 and
CAPTURE_FLAGS read 0. The state is expected only when the model's link is up at the write and stays
up until the extractor starts the anchor block, and otherwise the four state registers read 0.
CAPTURE_NEXT counts its blocks from the anchor block, and NEXT_TAKEN is 0 when the link goes down
before the next line start. No first_affected or whole_picture record is written, because there is
no bad block, and every block read back has a digest record as well as its block record.

The checker reads the capture with ``splitlink.capture``. ``read_folder(RUN, NAME)`` returns the
entries of each lane, and ``recompute(entries, kept=KEPT, record=RECORD)`` decodes every complete
block and redoes blanking rules 1 to 3 of the specification, section 5.3, for the bad block that
CAPTURE_TRIGGER names. Entries older than the arm by the CAPTURE_KEPT counts are left out, because
they can predate a dec reset. The kept blocks are replayed first, and the record gives what they
cannot, by the rules of the specification, section 4.9.2. Where both give a value, the two are
compared, and a difference fails the case: the newest line's LC and LN, the current picture's PIC,
TOTAL, slice count and blanking, the first affected line, the next line start with its distance and
inferred flag, and every lane's codeword flags. Rule 3 is also decided from the chunk headers after
the bad block when they name a later line, and must agree with the decision from TOTAL. When neither
the kept blocks nor the record give the slice count of the first kept picture, it is replayed with
four and with eight slices, and a decision that differs between them is reported as not recomputed.
``compare(result, tokens)`` lists these differences and those from the capture_expect records of
NAME, each given as its tokens after NAME. The capture does not hold the link state, so the
first_affected and whole_picture records are written only when the model's link was up at the bad
block. The vectors command runs the same recompute on the model's own entries and record and stops
with an error when it does not give the model's decision, so a case that the recompute cannot
follow is refused.

A record of TRIGGER_NOW alone names no block, so the checker passes the tag of the anchor record as
``recompute(..., anchor=TAG)``. The recompute then decodes every complete block, replays the kept
blocks before the anchor block and compares the newest line, the current picture, the line of
CAPTURE_AFFECTED and the next line start with the record wherever both give a value, as for a
decoder trigger, and it checks that bits 19:0 of CAPTURE_TRIGGER and CAPTURE_FLAGS read 0 with
LANES_TAKEN set. The digest records compare every column read back with the model's decoder input.
No blanking decision is redone. The read-back cannot show at which block the state was taken or
whether the link was up, so a state taken one block late or with the link down is found by the
register records, and by the replay only where the anchor block changes the newest line or the next
line start. A comparison that the kept blocks cannot make, such as CAPTURE_AFFECTED naming a line
whose chunks lie before them, is left out and named in the checker's notes.

4 Host Script
=============

4.1 Records
-----------

The host script lists domain resets, register accesses and repeat frames in time order. The
records are given in the following table. Addresses are register bus addresses, window included.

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
read_log CYCLE ADDRESS NAME                    Read at rx cycle CYCLE and log the result under NAME
read_log after DOMAIN ADDRESS NAME             Logged read in the first cycle after the last reset
                                               of DOMAIN ends
write_repeat CYCLE ADDRESS COUNT               Write repeat frame (0x12) of COUNT words from rx
                                               cycle CYCLE, the words on the next COUNT lines
read_repeat CYCLE ADDRESS COUNT NAME           Read repeat frame (0x13) of COUNT words from rx
                                               cycle CYCLE, the words logged under NAME
write_bulk CYCLE ADDRESS ENTRY COUNT           The words on the next COUNT lines put into the
                                               memory behind ADDRESS from ENTRY on at rx cycle
                                               CYCLE, where writes of ADDRESS would put them
read_bulk CYCLE ADDRESS ENTRY COUNT NAME       The COUNT words that reads of ADDRESS from ENTRY
                                               on would return, taken from the memory at rx
                                               cycle CYCLE and logged under NAME
pin CYCLE NAME VALUE                           Sample the output NAME (host_irq_n, link_up,
                                               blank_active or picture_sync) at rx cycle CYCLE
                                               and expect VALUE
end                                            Last record
============================================== ====================================================

Each data line of a write repeat frame holds one word as 8 hexadecimal digits. STATUS is the SPI
status byte of the interface document, section 2. An access in the first cycle after a reset ends
is served normally, so such an access expects 0x80, and an access to a domain in reset or without
its clock expects 0x82 (interface document, section 3). A logged read and a repeat frame
check nothing but the dummy bytes of the frame, and the checker compares what they returned with
the model (section 4.3). A repeat frame returns no status, so the model follows it with a read of
BUS_STATUS that expects no new error count.

A bulk record is a testbench shortcut for the frames of a playback load or a capture read-back.
ENTRY is the value that the frames would first write to PLAYBACK_ADDRESS or CAPTURE_ADDRESS. The
testbench moves the words directly between the script and the RTL's memory arrays at CYCLE and
takes no bus time, and the model leaves the bus free for one write frame after the record. Only
the top-level and coverage builds reach the arrays, so any other build fails a bulk record.

A pin record checks the level of one sideband output of the interface document, section 1, that
no register shows, such as host_irq_n while an enabled event is pending. It takes no bus time, and
a sample that the run does not reach fails the case.

4.2 Timing
----------

The CYCLE of a write, read or logged read is the rx cycle at which the access is issued, which is
the last data bit of a write and the last address bit of a read. The CYCLE of a repeat frame is
the rx cycle at which spi_cs_n falls. A reset record is made of two CONTROL writes, issued at CYCLE
and at the end of LENGTH. The accesses whose CYCLE lies between the two writes run between them,
and the accesses after that reset follow the second write at once.

The SPI clock runs at 10 MHz, 14 rx cycles a bit. A frame is followed by 150 ns with spi_cs_n
high, so frames take the times given in the following table.

=================== =============== =====================
Frame               Bits            Bus busy, rx cycles
=================== =============== =====================
write, read         80              1,141
write repeat        24 + 32 COUNT   357 + 448 COUNT
read repeat         40 + 32 COUNT   581 + 448 COUNT
=================== =============== =====================

Frames never overlap. A frame whose time has passed starts as soon as the previous one ends. A
logged read or a repeat frame that starts more than 1 µs late fails the run, and any other record
that starts late gives a note in the simulation log. The testbench itself reads STATUS at the reset
release R of the pin data and then ID and VERSION, which keeps the bus busy until rx cycle
R + 3,100. The first frame of the script must not start earlier, so the earliest CYCLE is R + 3,880
for a write, R + 3,430 for a read and R + 3,100 for a repeat frame.

4.3 Run Folder
--------------

The testbench writes its results into the run folder. The files are given in the following table.

================ ===========================================================================
File             Content
================ ===========================================================================
testbench.txt    Time base (origin_ps, fclk_period_ps, ref_period_ps, cycles), every SPI
                 frame, link state changes, failed checks and the summary line
link0.txt        Samples of output link 0, one record per clock period with data
link1.txt        Samples of output link 1
reads.txt        One record ``NAME ADDRESS DATA STATUS`` (hexadecimal) per logged read, in
                 the order of the reads
NAME.txt         The words of read repeat frame NAME, one per line in frame order
bringup.txt      Lock flags of the coarse step for each INPUT_ORDER tried, the order taken,
                 miss counts of the sweep and the taps found by the input bring-up, with each
                 pair's skew, the delay its DELAYF model reached and its sampling margin
crossing.txt     Violations of the queue crossing rule and its summary (writes, used reads,
                 closest read after a write and closest write after a read)
slots.txt        Violations of the slot rule (every queue row inside the slot of its chunk's
                 line, or inside the ring entry of its picture) and its summary
================ ===========================================================================

At the end of every case, once the host script is done, the testbench reads the peak level
registers (FIFO_LEVEL of each lane, DESKEW_LEVEL and QUEUE_LINES) and logs each as a record
``level NAME ADDRESS DATA STATUS`` in testbench.txt. Because a read restarts a peak, the checker
takes the highest value over every read of the register in the run, and fails the case on a full
FIFO or more than 32 waiting lines. The crossing monitor of the top-level build watches every dec
write of a queue row, slot descriptor and ring tag, and every tx read whose data is used (a
descriptor on each event-driven line, a ring tag where both descriptors allow the line to be sent,
a row on a sent line), and fails the case on a read closer than 5 µs to a write of its entry. The
coverage build has the monitor too. Runs without the monitor or the level reads (gate-level and
four-state runs) record ``crossing off`` and ``levels off``.

The checker compares reads.txt and the NAME.txt files with the expectations of diag.txt. A logged
read that is missing from reads.txt, or a NAME.txt that holds fewer words than its frame, fails the
case, and so does a host script with logged reads but no diag.txt.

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
playback             Playback pattern and its load (section 5.1)
bulk_transfers       Playback load and capture read-back by bulk records (false, over SPI)
testbench            Settings of the top-level testbench that the model does not see (none)
==================== ==========================================================================

The run script passes each ``testbench`` setting to the testbench as a plusarg. ``bringup`` (false)
runs the input bring-up of the interface document, section 5, over SPI while the first link reset of
the host actions is held, and its check step after the release. ``pair_skew_ps`` (16 zeros) delays
input pair 4 x lane + pair by that many picoseconds. ``eye_width`` (1) is the fraction of every bit
time that samples reliably, because each data edge is moved later by a random amount of up to the
rest of the bit time. The model knows nothing of these settings, so such a case holds the link reset
over steps 1 to 4 of the bring-up and starts its first picture after step 5.

``iddrx2f_reversed``, ``oddrx2f_reversed`` and ``delayf_reversed`` (false) put the models of those
primitives into their reversed modes, in which IDDRX2F gives the earliest bit on Q3, ODDRX2F sends
D3 first and DELAYF steps down for DIRECTION low. The bring-up then checks that its coarse step ends
with the INPUT_ORDER that the IDDRX2F model needs, and that every DELAYF model has reached the delay
that its tap gives (t, or 128 - t or 127 - t in the reversed mode). Its margin check uses the delay
reached. ``capture_after_order_write`` (false) leaves the output pins unrecorded until the host's
first write of OUTPUT_ORDER has ended with status 0x80 and both links have then been idle for eight
clock periods. The outputs send freewheeled blank lines from 0.8 µs after the tx domain leaves
reset, before any access to the tx window can be served, so with a reversed ODDRX2F those lines
reach the pins in the other bit order. A link that is never recorded fails the case.

``dp16kd_ce_gates_outreg`` (false) makes the output register of every DP16KD model in OUTREG mode
load only at an edge where CE is high as well as OCE. The default loads it on OCE alone. Which of
the two the device does is not settled, and the queue rows must give the same output with either.

A picture specification holds width (256), height (6), total (8), slices (4 or 8, default 4), chunk
([48, 200], the range of chunk lengths in bytes, within 1 to 3,840 / slices), line_period (896/3, in
columns), pause_lines_after (0, line periods without line starts after the picture, an exact
fraction as the line period), corrupt_pcrc (false), bpp (128), spread (false, spread the packets of
a line evenly over its blocks), packed (false, no gap beat between the packets of a line, so the
first chunk of a picture follows its parameter packet at once) and lag (0, packet beats left free
after the line's timing beat before its first packet). The parameter set carries SLICES = slices,
SWIDTH = width / slices and CHUNK = the largest length of the range. In a picture group, first_lc
and first_pic (unset) give the line count and picture number of the group's first picture, so the
source's counts jump there as at a source restart, and the pictures after it count on from them.

The keys of the following table make a picture break a receive rule on purpose. The source still
sends slices chunks on every active line in slice order, whatever the parameter set says, and every
header it sends is valid.

=============== ===================================================================================
Key             Effect (default)
=============== ===================================================================================
slices_field    Value written into SLICES of the parameter set (unset)
chunk_field     Value written into CHUNK (unset)
swidth_field    Value written into SWIDTH (unset)
omit_parameter  The picture is sent without its parameter packet (false)
chunk_overrides List of ``{"line": L, "slice": S, "length": N}``: chunk S of active line L is sent
                with LEN N, 1 to 960 (none)
extra_chunks    List of ``{"line": L, "after": S, "slice": T, "length": N}``: one more chunk with
                SLICE T (0 to 7) and LEN N (1 to 960) is sent right after chunk S of active line L,
                with the PIC, LC and LN of its line (none)
=============== ===================================================================================

A chunk range beyond 3,840 / slices, a slice count other than 4 or 8, an override or extra chunk
outside these bounds, and a line whose packets the source order cannot carry stop the command with
an error.

The line period is taken as an exact fraction, from a number or from a text such as ``"896/3"``,
and line L of the case starts at the whole column below the sum of the periods before it. The
default is the shortest supported line of 4.267 µs, whose lines start 298 or 299 columns apart.
Lines HEIGHT to TOTAL-1 of a picture form its gap-only stretch, which keeps its line starts. A
pause, where the line starts stop for pause_lines_after line periods, comes only between pictures,
as at a source restart.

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
``end`` of the chunk of ``slice`` (0 to slices - 1, never an extra chunk). The optional
``block_offset``, ``offset_columns`` and ``offset_cycles`` move the position. The channel events
are given in the following table.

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
count_jump       ``by``, ``superblock`` or ``at``: from that super-block on, the count in the
                 headers of every lane is moved on by ``by``, modulo 256
packet_hcrc      ``at`` (a packet header): the HCRC is inverted before encoding, so the header
                 fails its check in a good block
================ ================================================================================

Host actions are ``reset`` (``domain``, ``cycles``, ``at``), ``write`` (``address``, ``data``,
``status``, ``at``), ``read`` (``address``, ``expect``, ``mask``, ``status``, and ``at`` or
``after_reset``) and ``pin`` (``pin``, ``expect``, ``at``), and the actions of the field
diagnostics in section 5.1. The ``status`` of an access is 0x80 unless given, and a ``pin`` action
writes a pin record (section 4.1). The reset domains are rx, dec, tx and ctl, and ``link`` for the
host's link reset bit of CONTROL, whose ``cycles`` count rx cycles. The link reset takes the link
down also while playback is on, and playback goes on through it. A reset other than ctl is made of
two CONTROL writes (section 4.2), so the command refuses one shorter than a write frame and its
margin, 1,169 rx cycles.

A ``read`` whose ``expect`` is ``"model"`` takes its expected value and mask from the model's
nominal run. The registers that the model predicts are given in the following table.

================ ====== ==========================================================================
Register         Mask   Expected value
================ ====== ==========================================================================
EXTRACT_STATUS   0xFFF0 Slice count of the extractor's current picture in bits 7:4, 4 or 8 once
                        its clean parameter set is taken, and 0 from a picture start, recovered
                        or inferred from TOTAL, until then, without a current picture and while
                        the link is down. The extractor's PIC in bits 15:8, the previous PIC plus
                        one from each picture start, recovered or inferred, until the picture's
                        parameter packet is taken, then the packet's PIC
PICTURES         all    Picture starts, recovered or inferred from TOTAL, since the last write
                        of PICTURES or the end of the last dec reset
PACKET_ERRORS    all    Invalid headers and chunks refused or out of order in a picture being
                        queued, since the last write of PACKET_ERRORS or the end of the last dec
                        reset
BLANKED_PICTURES all    Pictures started, recovered or inferred from TOTAL, that a blanking rule
                        blanks, whole or from some line on, each counted once, since the last
                        write of BLANKED_PICTURES or the end of the last dec reset. A picture
                        whose start lies inside a loss of more than a whole picture is not
                        started, so it is counted in neither register
================ ====== ==========================================================================

The extractor acts on a block up to a block time after the model's release of it, so the command
fails when the value changes within 1,200 rx cycles before such a read or 300 after it, for a
count also around the write that it counts from, and when the varied runs of section 7 predict
another value. The PIC of EXTRACT_STATUS is left out of the mask instead where it changes that
close to the read or differs between the runs, and where no clean parameter set fixes it since
link-up. A read in the first cycle after a dec reset expects zero from all four, the PIC left out.
Any other register with ``"model"`` stops the command with an error.

5.1 Playback
------------

The ``playback`` key makes the model build a playback pattern, load it over SPI and play it when
the host switches playback on. Its fields are given in the following table.

==================== ==========================================================================
Field                Meaning (default)
==================== ==========================================================================
pattern              Picture specification of the pattern's pictures, with ``repeat`` (1)
first_lc, first_pic  Line count and picture number of the pattern's first picture (0, 0)
fill_block           Memory block of the fill block, FILL (15)
space                SPACE written by ``playback_on`` (40)
errors               Codewords in error in the memory image, each with ``lane``, ``block``,
                     ``codeword`` (0) and ``errors`` (12)
load_at              Position of the first frame of the load (cycle startup_cycles + 3,100)
frame_words          Words per write repeat frame (256)
stop_clock           Stop the forwarded clock during the load (true)
stop_after_load_us   Time for which the clock stays stopped after the load, in µs (10)
==================== ==========================================================================

The pattern's pictures are laid out from column 0 of block 0, as the link would carry them from
the start of a super-block, and the memory image holds the data and parity columns of blocks 0 to
LAST, the last block that the pictures use, and of the fill block. The fill block carries a timing
word without a line start (LS 0, FHB 0), gap beats and parity. The pictures must end before the
fill block, and one shortest picture of eight 4.267 µs lines uses blocks 0 to 8. Column 255 of
every block is loaded as zero. An entry of ``errors`` with more than eight errors is redrawn until
the decoder flags the codeword, and one with eight or fewer until the decoder corrects it.

The load writes PLAYBACK_ADDRESS once for each stretch of consecutive memory blocks of a lane and
then PLAYBACK_DATA with write repeat frames, each followed by a read of BUS_STATUS that expects an
error count of zero. The frames follow each other as closely as section 4.2 allows, so the 10,240
words of the shortest pattern take 33 ms. While ``stop_clock`` is set, the forwarded clock stops
at the first frame and returns ``stop_after_load_us`` after the last one. Unlike a ``clock_stop``
event, this stop pauses the transmitter, so the link stream resumes where it stopped. The stop
lasts a whole number of super-blocks, and every source position after it moves by its length.
With ``bulk_transfers`` set, each stretch is loaded by one write_bulk record instead, and the load
of the shortest pattern takes 9,352 rx cycles (67 µs).

The host actions of playback are given in the following table. Both write PLAYBACK_CONTROL.

=============== ===================================================================================
Action          Fields and effect
=============== ===================================================================================
playback_on     ``at``, ``loop`` (false), ``last`` (LAST of the pattern), ``fill`` (``fill_block``),
                ``space``: ENABLE set with these fields, a switch to playback when it was off and
                otherwise a change of the fields
playback_off    ``at``: ENABLE cleared, the other fields kept
=============== ===================================================================================

Two positions serve playback cases. ``{"after_load_us": T}`` lies T µs after the end of the load.
``{"pass": P, "block": B, "column": J}`` is column J of the B-th block after block 0 of pass P (0
first) of the latest switch to playback listed before the action, in the nominal played time. B can
run past LAST into the spacing and the idle blocks, and ``offset_cycles`` moves the position.

The switch takes the link down 40 rx cycles after the CYCLE of the write, and the first played
header enters the deframers 64 rx cycles after the switch. A dec reset ends playback as a switch
back does. While playback is on, the lane receivers and the forwarded clock are not link sources.
After a switch back the deframers take the link again from its first super-block header after the
switch. The first played super-block counts as the locking one of section 7. A deframer that
held a count when the played stream began counts a header error on the
first played header and adopts the played counts one super-block later (specification, section
4.2), and the same happens on the first link header after a switch back. A switch that takes the
link down from the up state starts the write hold-off of the specification, section 5.1, so the
link comes up again at the first super-block header more than 19,114.7 rx cycles later, which is
within the lead of 48 fill blocks after a switch to playback.

The host actions of the capture, meters, histograms and decoder counters are given in the
following table. Writes are issued at the action's position. Reads are scheduled after the nominal
run, back to back from the position, and ``name`` names the logged reads or the read repeat
frames.

=============== ===================================================================================
Action          Fields and effect
=============== ===================================================================================
capture_arm     ``at``, ``post`` (512), ``uncorrectable`` (true): CAPTURE_CONTROL written with ARM
capture_now     ``at``: CAPTURE_CONTROL written with TRIGGER_NOW, ARM clear, and the ``post`` and
                ``uncorrectable`` of the last capture_arm before it, because every write of the
                register sets them
capture_read    ``at``, ``name`` (capture), ``lanes``, ``blocks_before`` (1), ``blocks_after`` (0),
                ``stop_clock`` (true), ``stop_after_us`` (10): for each lane CAPTURE_ADDRESS and a
                read repeat frame of the bad block and the blocks before and after it with 48
                entries on either side, then CAPTURE_CONTROL read for TRIGGERED and DONE, and
                CAPTURE_TRIGGER, the four CAPTURE_KEPT counts, CAPTURE_FLAGS, CAPTURE_LINE,
                CAPTURE_PICTURE, CAPTURE_AFFECTED and CAPTURE_NEXT logged under ``name``
meter_window    ``at``, ``cycles``: METER_WINDOW written
meter_read      ``at``, ``name`` (meter), ``lanes``: METER_NUMBER and the three counts of each lane
histogram_clear ``at``, ``lanes``: HISTOGRAM_CLEAR written
histogram_read  ``at``, ``name`` (histogram), ``lanes``, ``bins`` (0 to 9): the bins of each lane
counter_read    ``at``, ``name`` (counter), ``lanes``, ``register`` (codewords, or corrected or
                uncorrectable): CODEWORDS, CORRECTED or UNCORRECTABLE of each lane
=============== ===================================================================================

The trigger is the first block with an uncorrectable codeword that leaves the decoders more than
1,000 rx cycles after the arm, when the arm enables that trigger, or the first capture_now after the
arm, whichever comes first. Because the recompute leaves out the entries older than the arm, the
command refuses a capture_read of blocks before the bad block that the ring wrote before the arm.
A read-back of 4 lanes with ``blocks_before`` 1 is 4,848 words, 15.5 ms of SPI, so ``stop_clock``
stops the forwarded clock for it and pauses the transmitter as the playback load does. A case can
have several such pauses, each starting after the previous one has ended, and every source position
after a pause moves by its length. With ``bulk_transfers`` set, the CAPTURE_ADDRESS write and the
read repeat frame of each lane are one read_bulk record, and a read-back with ``stop_clock`` false
keeps the link up, so that a case can arm the capture again, as diag_capture_lost_start does.

The anchor block of a capture_now takes the place of the bad block, and ``blocks_before`` and
``blocks_after`` count from it. It is the first block that the extractor starts after the write
reaches the capture. The model takes the extractor's start of block b as the cycle that a write
issued at R(b) + 160 rx cycles reaches the capture, where R(b) is the model's release of the block,
the pin time of the end of block b + 2 on the lane that arrives last. Top-level runs placed that
point 154 to 166 rx cycles after R(b), so the command fails when the CYCLE of a capture_now lies
within 64 rx cycles of R(b) + 160 for any block. A write about 415 rx cycles after the ``release``
of a block lies half-way between two starts and takes the next block as its anchor. The last entry
that each ring writes before the write's cycle is taken as the last column whose first bit entered
that lane's pins before CYCLE + 8, and the read-back takes 48 entries on either side of its blocks
as for a decoder trigger. Column 0 of the anchor block then lies 624 to 817 entries before the
trigger cycle, against 585 for a bad block, so a capture_now keeps the blocks given in the
following table, one fewer before the anchor block than the specification, section 4.9.2, gives
for a decoder trigger.

===== ============================== =============================
POST  Blocks before the anchor block Blocks after the anchor block
===== ============================== =============================
128   4                              1
256   3                              2
512   2                              3
768   1                              4
1,024 0                              5
===== ============================== =============================

A capture_now without an earlier capture_arm, a dec reset between the arm and the capture_read,
which disarms the capture or clears its record, and playback at the arm, the write or the read stop
the command with an error. So does a stop of the forwarded clock or a link-down in any run from the
block before the first block read back until the rings stop, because the rings write nothing while
the clock is stopped and the flush of a link-down cuts short the block being deframed. A case that
needs the link down at the write takes it down a few lines earlier, for example with a link reset,
and the write hold-off keeps it down.

The command also fails when the frames before a capture_now, run back to back as the testbench runs
them, still hold the bus when its frame is due, because a late write moves the trigger. It fails
when the write lies between 64 rx cycles before a link-up of the model and 64 rx cycles after the
extractor's start of the first block after that link-up, and when a decoder trigger reaches the
capture within 1,000 rx cycles of the write, so that the two never meet in one cycle. A decoder
trigger is taken to reach the capture 144 rx cycles after the pin time of column 0 of the block two
blocks after the bad block. The link state at the write and a link-down between the write and the
next line start follow from the model's runs, and a record that differs between the runs of
section 7 fails the command as for a decoder trigger.

The case below loads the shortest pattern with the clock stopped, switches playback on in loop
mode 5 µs after the load and switches it off in the spacing after the third pass.

.. code-block:: json

   {
     "title": "Shortest pattern looped for three passes without the forwarded clock",
     "pictures": [],
     "tail_superblocks": 60,
     "playback": {"pattern": {"height": 6, "total": 8}, "stop_after_load_us": 700},
     "host": [
       {"type": "playback_on", "loop": true, "at": {"after_load_us": 5}},
       {"type": "playback_off", "at": {"pass": 2, "block": 30}}
     ]
   }

6 Cases
=======

The scenario files are given in the following table. Pictures are 256 pixels wide in four slices,
with chunks of 48 to 200 bytes and lines of 896/3 columns (4.267 µs) unless stated. The
design-review column names the finding of the design review that the case covers.

============================ ====== ==============================================================
File                         Review Content
============================ ====== ==============================================================
clean                        --     Five clean 8-line pictures, lanes skewed by 0 to 6 bit times
correctable                  --     Scattered errors (SER 2e-3), 32-symbol bursts in one and two
                                    lanes, header check and sync bit errors, a gap-only stretch
                                    of 14 lines (lines 6 to 19 of a 20-line picture)
uncorrectable                --     One uncorrectable codeword in one lane mid-picture
uncorrectable_run            B17    15 consecutive uncorrectable codewords in lane 1 from codeword
                                    1 of a block, which keep the link up, and 16 in lane 2 ending
                                    at codeword 0 of a block, which take it down
r1_back_to_back              R1     Seven back-to-back 8-line pictures, LC, PIC and super-block
                                    counts wrapping
r1_long                      R1     A 2,160-line picture with 2,144 active lines and chunks of 16 to
                                    48 bytes between 8-line pictures (9.7 ms, full list only)
r1_long_reduced              R1     A 64-line picture with 60 active lines between 8-line pictures,
                                    reduced from 2,250 lines to keep the run short
r1_wrap_long                 R1     A 72-line picture with 56 active lines between 8-line pictures,
                                    LC wrapping at its line 30 and PIC at the picture after it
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
timing_fade_long             D1     The fade of timing_fade with lines of 606 columns
picture_boundary             --     The same fade in the block of a picture start
line_cut                     --     Clock stopped for 15 µs inside a chunk of slice 2
rephase                      --     Clock stopped for 24 µs, lines of 311 columns, re-phase when
                                    the link returns
freewheel_short_lines        B7     Clock stopped for 40 µs in 16-line pictures of 4.267 µs lines,
                                    about 36 freewheeled lines over two picture boundaries, each
                                    checked against the measured period, LINE_PERIOD read during
                                    the outage (592 to 607)
drift_plus, drift_minus      --     +200 ppm with lines of 303.5 columns, and -200 ppm
parameter_crc                --     A parameter packet failing PCRC, an uncorrectable codeword in
                                    a gap-only stretch, a pause of four line periods after it
pause_short                  B8     A pause of 8 line periods (34 µs) between 12-line pictures,
                                    waited for as one output line
pause_medium                 B8     A pause of 20 line periods (85 µs), a blank line at the longest
                                    wait of 7,600 tx cycles and freewheeled lines after it
pause_long                   B8     A pause of 40 line periods (171 µs), longer than the trail,
                                    freewheeled from the expected start
return_cut_short             --     Pictures of 300-column lines, each followed by a pause of
                                    3,808 or 3,809 columns, so that the first event after the
                                    pause is due 16 or 18 tx cycles after the freewheeled line
                                    that follows the blank line at the longest wait. Eight
                                    returns, two of them 16 tx cycles apart at the pins
return_cut_short_sweep       --     The returns of return_cut_short with the event due from 4 tx
                                    cycles before to 40 after the freewheeled line starts, in
                                    steps of 2 up and then down (full list only)
source_pause                 B8     Pauses of 6, 20 and 40 line periods (26 µs, 85 µs and 171 µs)
                                    in one run of 8-line pictures
mode_longer                  D1     Three pictures of 303-column lines, then three of 606 columns
mode_longer_last_line        D1     The same change of mode, the longer period starting on the
                                    last line of the third picture
mode_shorter                 D1     Three pictures of 606-column lines, then three of 303 columns
mode_longest                 D1     One picture of 3,780-column lines (54 µs, the longest
                                    supported) between pictures of 303-column lines
rule1_lost_chunk             --     Slice 0 of the last active line of a picture lost to a failed
                                    HCRC in a good block, an uncorrectable codeword in the block
                                    that starts the next picture
count_jump                   --     Super-block count of every lane moved on by 200 mid-picture,
                                    HEADER_ERRORS of each lane read before (0) and after (2)
outage_jump                  B9     Clock stopped for 4 µs in full-rate 16-line pictures, then LC
                                    jumping to 8,992 and PIC to 200, so that new lines take the
                                    slots of lines still queued and the first clean picture the
                                    ring entry of a picture still queued, output PIC read from
                                    TIMING_STATUS
diag_playback                D2,    One 8-line picture and the fill block loaded over SPI with the
                             D3, D5 forwarded clock stopped, played once, looped for three passes
                                    with the clock absent for 100 µs, switched off before the last
                                    two lines of a pass reach the queues and on mid-picture of the
                                    link, a dec reset mid-pass with a read in the first cycle after
                                    it, played again from the kept memory
switch_collision             B9     Full-rate 32-line pictures switched to playback and back. The
                                    played 8-line full-rate picture (PIC 130) takes the slots of
                                    live lines still queued and the ring entry of the live PIC 2,
                                    and after the return live lines take the slots of played
                                    lines still queued and live PIC 10 takes its ring entry
playback_link_reset          B9     The host's link reset held for 10 µs between two looped passes
                                    of an 8-line pattern, with the first pass still queued, which
                                    is sent, and the second pass sent after the write hold-off
diag_capture                 D4     Capture of an uncorrectable codeword, a dec reset mid-capture
                                    with a read in the first cycle after it, re-arm, a second
                                    capture read back and recomputed by the model
diag_capture_picture_start   D4     12-line pictures with 10 active lines and scattered errors,
                                    lanes 0 and 1 failing in the block of a picture start,
                                    captured with POST 256, four blocks before the bad block read
                                    back and rules 1 and 2 recomputed
diag_capture_lost_timing     D4     The same pictures, every lane failing in another codeword in
                                    the block of a picture start, so that its timing word is lost,
                                    captured with POST 256, four blocks before and two after read
                                    back and rules 1 and 3 recomputed
diag_meters                  D6     Windows of 8,192 dec cycles with scattered errors, a burst and
                                    an uncorrectable codeword, a meter set read across a window
                                    end, a histogram clear against increments and all 40 bins read
link_reset_held              --     The host's link reset held for 100 µs in clean 8-line
                                    pictures. Lane 0 CODEWORDS, bin 0 of the histograms of lanes 1
                                    to 3 and a meter window of 4,096 dec cycles inside the hold
                                    count the blocks decoded after the flush, and a TRIGGER_NOW
                                    capture armed and triggered during the hold is done in it,
                                    then read back and compared with the model
tx_reset_held                --     The same with the tx reset held, for the full list
clock_loss_status            --     Forwarded clock stopped for 100 µs with every lane locked and
                                    IRQ_ENABLE 0x2. During the outage STATUS reads no lane locked,
                                    LINK_EVENTS the lane unlock, host_irq_n is low 3 µs after the
                                    stop, each LANE_STATUS read ends with status 0x82 and each rx
                                    to dec FIFO reads empty, and the lanes lock again after it
full_rate                    B7     Two 16-line pictures 3,840 pixels wide at +200 ppm, four
                                    960-byte chunks per 4.267 µs line (7.2 Gb/s), lag 90,
                                    scattered errors and 32-symbol bursts in one and two lanes
full_rate_long,              R2, B7 Four 80-line full-rate pictures at +200 ppm, and at -200 ppm,
full_rate_long_minus                scattered errors and 28-symbol bursts, for the full-length
                                    runs outside CI
full_picture                 B7     One 2,250-line picture with 2,160 active lines at 7.2 Gb/s,
                                    scattered errors (SER 2e-4) and 28-symbol bursts in one and
                                    two lanes, 9.8 ms, for the full-length run outside CI
bringup                      --     Input bring-up over SPI during a link reset, the pairs of each
                                    lane skewed by up to 0.4 bit times and a data eye of half a
                                    bit time, then three 8-line pictures (8.7 ms)
bringup_reversed             --     The input bring-up of the bringup case against receive
                                    gearboxes that give the earliest bit on Q3 and delay lines
                                    that step the other way. The coarse step with INPUT_ORDER 0
                                    locks no lane, and the procedure finds the taps with
                                    INPUT_ORDER 1, then three 8-line pictures (12.7 ms)
output_reversed              --     Output gearboxes that send D3 first and OUTPUT_ORDER written
                                    1 before the first output line, seven full-rate 16-line
                                    pictures with a tx reset mid-traffic and OUTPUT_ORDER read in
                                    its first cycle after it, bit-exact at the pins
eight_full_rate_plus,        E1     Two 16-line pictures 3,840 pixels wide in eight slices, eight
eight_full_rate_minus               480-byte chunks per 4.267 µs line (7.2 Gb/s), at +200 ppm and
                                    at -200 ppm, scattered errors and 32-symbol bursts in one and
                                    two lanes, EXTRACT_STATUS read for the slice count
eight_full_rate_plus_long,   E1     Four 80-line eight-slice pictures at full rate, +200 ppm and
eight_full_rate_minus_long          -200 ppm, for the full-length runs outside CI
full_picture_eight           E1     One 2,250-line eight-slice picture at 7.2 Gb/s with scattered
                                    errors and 28-symbol bursts, for the full-length run outside
                                    CI
eight_lost_slices            --     Slice 3 of one eight-slice line and slice 4 of another lost to
                                    a failed HCRC in a good block, each side of the output boundary
eight_uncorrectable          --     Uncorrectable codewords in eight-slice lines, one after the
                                    chunks of output 0 are queued and one before, each blanking
                                    the rest of its picture on both outputs
eight_clock_drop             --     Forwarded clock stopped for 30 µs between slices 3 and 4 of an
                                    eight-slice line, resumed at the first clean picture
eight_bit_slip               --     One lane slipping one bit time in eight-slice pictures
change_four_eight,           E2     Full-rate changes from four to eight slices and back, the first
change_eight_four                   chunk of the new picture right behind its parameter packet
change_lost_parameter        E2,    Changes of slice count whose parameter packet fails HCRC, fails
                             E6, E7 PCRC or is not sent, each such picture blanked and the next
                                    one sent
eight_oversize_chunk         E8     Chunks of 481 and 600 bytes in eight-slice pictures refused,
                                    their lines blanked, PACKET_ERRORS read after each picture
four_stray_slice             --     Chunks with SLICE 4 to 7 in four-slice lines refused, their
                                    lines still sent, PACKET_ERRORS read
slices_not_clean             E5, E9 Parameter sets with SLICES 6, CHUNK above 3,840 / SLICES or
                                    SWIDTH x SLICES above 3,840 blanked, sets at the limits sent
eight_playback               --     An eight-slice pattern looped for three passes between
                                    four-slice live pictures
eight_capture                E4     Capture of a bad block inside an eight-slice line, read back
                                    and recomputed with the slice count of the record
diag_capture_long_lines      --     Lines of 1,500 columns, every lane failing in the block of a
                                    picture start, lane 0 skewed 40 bit times late so that lanes 1
                                    and 3 report first, captured with POST 256. Neither the newest
                                    nor the next line start is kept, so rule 3 takes them and TOTAL
                                    from the record, whose trigger names lane 0
eight_capture_long_lines     --     Eight-slice lines of 1,500 columns with spread chunks, a line
                                    start inside a picture lost in every lane, rule 3 (no picture
                                    blanked entirely) from the LN, TOTAL and next line start of
                                    the record
diag_capture_gap_stretch     --     16-line pictures with 3 active lines, a bad block in one lane
                                    seven lines into the gap-only stretch, so no packet header is
                                    kept and the PIC and LN come from the record
eight_capture_gap_stretch    --     The same pictures at eight slices, the start of the next
                                    picture lost in every lane after the gap-only stretch, rules 1
                                    and 3 from the record and rule 3 also from the chunk headers
                                    after the bad block
diag_capture_kept_start      --     A bad block right after the start of an eight-slice picture
                                    that follows four-slice pictures, before its first chunk, so
                                    one picture start lies in the kept blocks and the four slices
                                    of the first kept picture come from CAPTURE_PICTURE[15:12]
eight_capture_kept_start     --     The same for a four-slice picture after eight-slice pictures,
                                    whose last line lost slice 6 to a failed HCRC in a good block,
                                    so that line is the first affected line only at eight slices
diag_capture_lost_start      --     8-line pictures. A picture start lost in every lane after an
                                    eight-slice picture, then a whole four-slice picture and the
                                    start of the next lost, one codeword a lane in each of 10
                                    blocks. EXTRACT_STATUS reads 0 in the picture inferred from
                                    TOTAL and without a current picture, and 8 around them, and a
                                    capture in each stretch records slice count 0, the first also
                                    the previous count 8
rule3_unclean_total          --     8-line pictures of 4.267 µs lines. Every third picture from
                                    the fourth fails PCRC, and the start of the picture after it
                                    is lost in every lane, so rule 3 continues the line numbers
                                    from the TOTAL of the last clean set. PICTURES,
                                    BLANKED_PICTURES and EXTRACT_STATUS with its PIC are read, and
                                    a capture of the second loss records the inferred next start
rule3_inferred_twice         --     8-line pictures of 4.267 µs lines with clean parameter sets.
                                    Twice a picture start is lost in every lane, and so is the
                                    start of the next picture eight lines later, inside the
                                    picture inferred from TOTAL, so that start is inferred from
                                    the last clean TOTAL as well. PICTURES and BLANKED_PICTURES
                                    are read against the model and against counts from the
                                    specification, EXTRACT_STATUS with its PIC in each inferred
                                    picture, and a capture of the fourth loss records the inferred
                                    next start
rule3_inferred_chain         --     The same at eight slices with three successive picture starts
                                    lost, each after the first inferred inside an inferred
                                    picture, captured at the third
rule3_inferred_whole         --     8-line pictures. A picture start is lost and inferred from
                                    TOTAL, and the next 15 line starts are lost in every lane,
                                    more than a whole picture, so the extractor keeps no current
                                    picture up to the next recovered picture start. The picture in
                                    which the loss ends has 16 lines to leave room for the reads.
                                    PICTURES, BLANKED_PICTURES and EXTRACT_STATUS are read in that
                                    stretch and after the next clean picture, and a capture of a
                                    bad block in one lane in the stretch reads LN counted from the
                                    line start that showed the loss, the PIC kept and no TOTAL,
                                    queued or blanked state
diag_capture_now             --     8-line pictures with scattered errors and a capture triggered
                                    by TRIGGER_NOW half a block after a line start. Two blocks
                                    before the anchor block and one after are read back and
                                    compared with the model's decoder input, the record holds the
                                    state and the next line start, and a later uncorrectable
                                    codeword leaves the record unchanged
eight_capture_now            --     The same in eight-slice pictures, CAPTURE_TRIGGER[24:21]
                                    reading 8
diag_capture_now_down        --     TRIGGER_NOW written while the link is down after a 4 µs stop
                                    of the forwarded clock, before the write hold-off ends. The
                                    blocks decoded with the link down are read back, and the
                                    record, read after the link is back, has STATE_TAKEN and
                                    NEXT_TAKEN 0 and its state registers 0
diag_capture_now_no_next     --     TRIGGER_NOW in a picture of 1,500-column lines, the forwarded
                                    clock stopped for 4 µs while the block of the next line start
                                    is still in the decoders, so the state is taken and
                                    NEXT_TAKEN and CAPTURE_NEXT stay 0
queue_outreg_ce              --     The queue EBR models' output register loading only with CE
                                    as well as OCE, six eight-slice full-rate 16-line pictures
                                    with a tx reset mid-traffic, bit-exact at the pins
============================ ====== ==============================================================

Once a line has started from its event, the generator waits for the event of the following line
count up to 7,600 tx cycles after that start (the specification, section 4.6). The first picture
after power-up or a tx reset is therefore sent at any supported line period, as is the first
picture of the r5_consecutive_pictures case, with 400-column lines. An event reaches the queue
about 11 µs after its source line starts. A pause in the line starts between pictures that is
shorter than the longest wait, as in the mode_longer_last_line and parameter_crc cases, therefore
gives one output line as long as the pause. A longer pause that ends within the trail gives a
blank line 7,600 tx cycles after the last start and freewheeled lines after it, and a pause longer
than the trail freewheels from 32 tx cycles after the expected start, as the pause_short,
pause_medium and pause_long cases show. The gap-only stretch of the correctable case keeps its line
starts, so its lines last one line period.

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
reset, or a switch of playback          b+2 at pins
Event due time                          exact        +-3 tx cycles alternating, scaled by
                                                     the drift figure
Event arrival in the tx queue           release of   300 rx cycles later
                                        its block
First played header after a switch      64 rx cycles 264 rx cycles
End of the write hold-off after the     19,114.7 rx  200 rx cycles earlier, 400 later
link goes down                          cycles
======================================= ============ =====================================

The lines of an outage are tolerant as well, from the first blanked line after the link goes down
or the tx reset starts up to the first sent line after it. A line that is sent in one run and
blanked in another makes the case ambiguous, and the command then fails, so every case places its
events more than a super-block away from a picture start and more than 200 rx cycles away from a
block release. The link comes up at the first super-block header after the write hold-off, or one
super-block later, so each outage of the cases ends its hold-off at least half a super-block after a
picture start, and the next picture start is the first clean one.
