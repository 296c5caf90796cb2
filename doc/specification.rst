=====================================================
Fiber Display-Link Video Splitter: Specification
=====================================================

1 Design
========

The splitter receives the coded display link from the optical front-end chip as four lanes on the
left side of an LFE5U-85F-7 in the CABGA554 package. Each lane is aligned, descrambled and
corrected by its own Reed-Solomon decoder. The four corrected lanes are merged into one stream of
16-byte beats, from which the transport chunks and parameter packets are extracted. The four slice
chunks of each source line are steered into two chunk queues, slices 0 and 1 to queue 0 and slices
2 and 3 to queue 1. Each queue feeds one output link on the right side of the die. One panel timing
generator starts every output line on both links on the same transmit clock cycle, 130 µs after the
line started at the input pins.

The board microcontroller reaches every register over SPI. Playback, capture, rate meters and
histograms sit behind the same register bus and follow the model of the field diagnostics in
"Performance of the upgraded PreProcessor of the ATLAS Level-1 Calorimeter Trigger", section 4.2.

The link format is the project's own. The Python model in ``model/`` is its bit-exact reference,
and every field below is implemented there.

2 Input Link Format
===================

2.1 Wire
--------

A lane is four LVDS pairs at 560 Mb/s, double data rate on the forwarded clock of 280 MHz. Every
four bit times a lane carries two 8-bit symbols, s[2k] followed by s[2k+1]. They form the 16-bit
word W = {s[2k+1], s[2k]}, and pair p (0 to 3) carries W[4p+3:4p] with bit 4p+3 first in time.
Pair 0 therefore carries bits 3 to 0 of the earlier symbol, pair 1 its bits 7 to 4, and pairs 2
and 3 the same for the later symbol.

Lane l uses input pairs 4l to 4l+3 of the pin plan (section 9). In the receiver, the earliest of
the four bits that an IDDRX2F captures per rx cycle (its Q0) is W[4p+3], so each captured nibble is
reversed before use.

2.2 Super-Block
---------------

A lane is an endless sequence of super-blocks of 4,088 symbols (2,044 receive cycles, 14.6 µs).
A super-block is an 8-symbol header followed by four interleave blocks of 1,020 symbols. All four
lanes start super-blocks together and carry the same super-block count. The header is sent in
clear. Its fields are given in the following table.

====== ======================================================================================
Symbol Content
====== ======================================================================================
h0-h3  Sync pattern 0x15, 0xC8, 0xEA, 0x3D
h4     Lane number in bits 1:0, bits 7:2 zero
h5     Super-block count, incremented by one modulo 256 for every super-block
h6-h7  Header check, CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final
       XOR) over h4 and h5, high byte in h6
====== ======================================================================================

The sync pattern was chosen so that every misalignment of up to four bit times within the four
pairs differs from it in at least 13 of the compared bits.

2.3 Scrambler
-------------

The four blocks of a super-block are scrambled by an additive scrambler that restarts at every
header. The generator is the sequence x^23 + x^18 + 1. With a 23-bit state s, each step produces
the bit b = s[22] XOR s[17] and shifts it in, s = (s << 1 | b) modulo 2^23. At the first block
symbol of each super-block the state is loaded with 0x7FFFFF XOR (lane << 20). Each block symbol
is XORed with the next eight bits produced, the first of them into bit 7.

2.4 Reed-Solomon Code and Interleave
------------------------------------

Each lane carries RS(255,239) codewords over GF(2^8) with field polynomial x^8+x^4+x^3+x^2+1
(0x11D), primitive element alpha = 0x02 and generator polynomial g(x) = (x - alpha^0)(x - alpha^1)
... (x - alpha^15). The code is systematic and corrects eight symbol errors per codeword. Symbol j
of a codeword (j = 0 first transmitted) is the coefficient of x^(254-j). Symbols 0 to 238 are data
and 239 to 254 are parity.

An interleave block is 255 columns of four symbols, 1,020 symbols in all. Column j holds symbol j
of codewords 0, 1, 2 and 3, sent in that order. A burst of up to 32 symbols in one lane therefore
puts at most eight errors in each codeword and is corrected. Inside the design a column is a
32-bit word whose bits 8k+7:8k hold the symbol of codeword k.

2.5 Merged Stream
-----------------

The data columns of the four lanes are merged column by column. Beat j (0 to 238) of a block is
16 bytes, whose byte b is the symbol of codeword b mod 4 in data column j of lane b div 4. Byte 0
is first in the stream.

Beat 0 of every block is the timing beat. Each lane carries the same 32-bit timing word in its data
column 0, byte 0 (codeword 0) holding bits 7:0. Beats 1 to 238 are packet beats. The timing word
fields are given in the following table.

======= ======= ==============================================================================
Bits    Field   Meaning
======= ======= ==============================================================================
0       LS      A source line starts in this block
1       PS      That line is the first line of a picture
9:2     COL     Column of this block (0 to 254) at which the line starts
17:10   FHB     Packet beat at which the first packet header of this block starts (1 to 238),
                0 when no header starts in this block
31:18   LC      Line count of the starting line, 14 bits
======= ======= ==============================================================================

When LS is 0, PS, COL and LC are zero. The line count increases by one, modulo 16,384, on every
source line of every picture, blank lines included. A line start that falls on a super-block
header is signalled at column 0 of the next block. At most one line starts in a block, because the
shortest source line (303 columns) is longer than a block (255 columns).

2.6 Packets
-----------

Every packet starts on a packet beat. It is a 16-byte header beat followed by ceil(LEN/16) payload
beats, the last one padded with zero bytes. The beats of a packet are consecutive packet beats,
so a packet continues across block boundaries and skips each timing beat. A packet beat that
carries no packet is a gap beat, four gap characters of 0xE7E7E7E7. The header fields are given in
the following table. Multi-byte fields are big-endian.

======= ======= ==============================================================================
Bytes   Field   Content
======= ======= ==============================================================================
0       TYPE    0xC3 chunk, 0x5A parameter packet
1       PIC     Picture number, incremented by one modulo 256 for every picture
2-3     LC      Line count of the line the chunk belongs to (bits 15:14 zero); for a parameter
                packet the line count of the first line of its picture
4-5     LN      Line number within the picture (bits 15:12 zero); 0 for a parameter packet
6       SLICE   Slice index (0 to SLICES-1); 0 for a parameter packet
7       --      Zero
8-9     LEN     Payload length in bytes: 1 to 960 for a chunk, 128 for a parameter packet
10-13   --      Zero
14-15   HCRC    CRC-16 as in section 2.2 over bytes 0 to 13
======= ======= ==============================================================================

A header is valid when HCRC matches, TYPE is one of the two values, LEN is in range and SLICE is
below the image's slice count (4 in this release). Reserved bytes are not checked. A parameter
set whose SLICES field differs from the image's slice count is not clean.

The parameter packet payload is the picture's parameter set of 128 bytes.

======= =========== ==========================================================================
Bytes   Field       Content
======= =========== ==========================================================================
0-1     WIDTH       Picture width in pixels, at most 3,840
2-3     HEIGHT      Active lines, each carrying SLICES chunks
4-5     TOTAL       Lines per picture, active and blank, 8 to 4,095
6       SLICES      Slices per line, 4 (8 in the second release)
7       HALF        0xFF for a whole picture, 0 or 1 in a regenerated packet
8-9     SWIDTH      Slice width in pixels, WIDTH / SLICES
10-11   CHUNK       Largest chunk in bytes, at most 960
12-13   BPP         Bits per pixel in units of 1/16
14-123  CODEC       Codec parameters, passed through unchanged
124-127 PCRC        CRC-32 (polynomial 0x04C11DB7 reflected, initial value and final XOR
                    0xFFFFFFFF) over bytes 0 to 123, most significant byte first
======= =========== ==========================================================================

2.7 Source Order
----------------

The transmitter obeys the following rules, and the receiver relies on them.

1. Picture P starts on a line with PS set. Its parameter packet starts at or after the timing beat
   that carries that line start and before the first chunk of P.
2. An active line (line number below HEIGHT) carries one chunk for each slice, in slice order.
   Lines from HEIGHT to TOTAL-1 carry no chunk.
3. Every chunk of line L starts after the timing beat that carries L's start and ends before the
   timing beat that carries the start of line L+2, and the first chunk of L starts before the
   timing beat of L+1. All chunks of line L come before the first chunk of line L+1, and the chunks
   of a picture's last line end before the timing beat of the next picture's start (assumed A5,
   section 11). A 4.33 µs line spans 1.19 blocks, and its chunks
   need up to 244 packet beats where one block has 238, so a line's chunks may run into the first
   block of the next line.
4. Gap beats fill every packet beat that no packet uses. FHB is set in every block.

3 Output Link Format
====================

Each output link is eight LVDS pairs at 560 Mb/s and a clock pair, double data rate on 280 MHz.
One 32-bit word is sent per transmit cycle. Pair p carries word bits 4p+3 to 4p, bit 4p+3 first,
and a word holds four bytes with the first in bits 31:24. The clock pair carries a 280 MHz clock
edge-aligned with the data (assumed A8).

Every output line starts at the panel timing generator's line start and is made of the following
words:

1. the line sync word 0x1ACFFC1D;
2. the line word (below);
3. on the first line of a sent picture, the regenerated parameter packet (9 beats);
4. on a sent line, the line's chunk packets for this output, in slice order;
5. idle words of 0x00000000 until the next line sync.

A packet is sent as its 16-byte beats, each beat as four words. A line word is a 32-bit value with
the fields given in the following table.

======= ======= ==============================================================================
Bits    Field   Content
======= ======= ==============================================================================
11:0    LN      Output line number within the output picture
12      BLANK   The line is blanked: no packets follow
13      PS      First line of an output picture
14      HALF    Output link number
15      --      Zero
23:16   PIC     Picture number of the output picture
31:24   LCRC    CRC-8 (polynomial 0x07, initial value 0) over bits 23:16, 15:8 and 7:0, in that
                order
======= ======= ==============================================================================

A line of an active picture whose line number is HEIGHT or more is sent unblanked and empty.

The regenerated parameter packet of output h is the source packet with WIDTH set to SWIDTH *
SLICES / 2, SLICES halved, HALF set to h and PCRC recomputed. Its header keeps PIC and LC, and
HCRC is recomputed. Its reserved bytes are sent as zero. A chunk packet header is regenerated with SLICE set to the slice index minus
2h and HCRC recomputed. The payload beats are sent as received.

A line starts an output picture (PS set, LN 0) when it is the first line after a tx reset, when
its timing event has PS set, or when LN would reach the measured lines per picture on a freewheeled
line or on an event-driven line that follows a freewheeled line with no PS event between them.
Every other line has the previous line's LN plus one. PIC changes only on a line that starts an
output picture, to the descriptors' PIC when that line is sent and otherwise to the previous PIC
plus one (0 after a tx reset).

4 Units
=======

The units, their clocks and their planned memories are given in the following table. EBR counts
are DP16KD blocks.

================================================ ===== ====== ======== ==============================
Unit                                             Count Clock  EBR each Main structure
================================================ ===== ====== ======== ==============================
Lane receiver, aligner, descrambler              4     rx     1        bit and word alignment,
                                                                       header flywheel, 512 x 36
                                                                       FIFO to dec
Super-block deframer                             4     dec    0        header check, block and
                                                                       column tags
Reed-Solomon decoder                             4     dec    3        syndromes, riBM, Chien and
                                                                       Forney, column and error
                                                                       memories
Lane merge and chunk extractor                   1     dec    4        deskew FIFOs, beat merge,
                                                                       timing word and packet parser
Slice steering and chunk queue                   2     dec/tx 32       line slots, parameter ring,
                                                                       slot descriptor table
Panel timing generator                           1     tx     0        event delay queue, freewheel
Parameter regeneration and output packetizer     2     tx     0        regeneration, line framing
Playback, capture, meters, histograms            1     dec    49       playback 32, capture 16,
                                                                       histograms 1
Host port, register bus, clock and link          1     ctl    0        SPI slave, bridges, clock
supervisor                                                             monitor, reset control
================================================ ===== ====== ======== ==============================

4.1 Lane Receiver
-----------------

The receiver takes four bits per pair per rx cycle from its IDDRX2F cells. One bit offset (0 to 3)
is used for all four pairs of a lane, because the skew between the pairs of a lane is below one
bit time after the DELAYF taps are set (assumed A2). While hunting, the receiver compares the sync
pattern at every bit offset and word phase. The header flywheel locks after two exact matches
2,044 cycles apart at the same offset and phase. While locked it checks the sync pattern only at
its own positions, where at most four differing bits count as a match, and it unlocks after four
consecutive misses. The descrambler restarts only at flywheel positions, never on a raw match, so
neither a corrupted header nor the sync pattern in scrambled data moves the block boundary.

While locked the receiver writes one 36-bit entry every other cycle into its 512 x 36 FIFO to dec.
The entry holds the column in bits 31:0, a flag in bit 32 for header column 0 and the lock flag in
bit 33. When it unlocks it writes one more entry with bit 33 clear, so that dec learns of the
unlock.

4.2 Super-Block Deframer
------------------------

The deframer reads one FIFO entry per dec cycle. It checks the lane number, the header check and
the count continuity of each header, strips the two header columns and passes each block's 255
columns to the decoder, tagged with the super-block count and block index. A header that fails its
check is counted, and the count is taken from the flywheel as the previous count plus one. After
lock, and after an unlock entry, super-blocks are dropped until the first header that passes its
check, which sets the count. A valid header whose count is not the previous count plus one is
counted as a header error, and the received count is adopted after two consecutive valid headers
that agree with each other.

4.3 Reed-Solomon Decoder
------------------------

The decoder takes one column per dec cycle and has a fixed latency in columns. Column j of block b
leaves a fixed number of cycles after column j of block b+2 enters, so stalls change neither the
order nor the timing of its output relative to its input. Four syndrome banks feed one
reformulated inversionless Berlekamp-Massey solver, which handles the four codewords in turn.
Four Chien and Forney units evaluate one position a cycle each. The search runs one block ahead
of the output, because the verdict needs the root count over all 255 positions before column 0
leaves. Its error values wait in an error memory (512 x 32, one EBR) while the columns wait in a
column memory of four blocks (1,024 x 32, two EBRs). A codeword is uncorrectable when the locator
degree, which is the register length L of the Berlekamp-Massey recursion, exceeds eight or differs
from the number of roots found. Its symbols then leave uncorrected. With column 254 the decoder reports each
codeword's verdict and the number of symbols it corrected, which is the locator degree of a
correctable codeword. The verdict and count are held on every column of the block. The tag is
taken with column 0. A block start that does not come exactly 255 columns after the previous one
sets a sticky frame error, and the output is then undefined until the next flush. A flush discards the two blocks held in the decoder, which is harmless
because a flush happens only when the link goes down.

4.4 Lane Merge and Chunk Extractor
----------------------------------

Each lane's corrected data columns wait in a 512-column deskew FIFO. A block is released only when
all four lanes hold it completely and all 16 verdicts are known, and the lanes are matched by
super-block count and block index. A block with any uncorrectable codeword is a bad block.

The timing word is taken from the lowest-numbered lane whose four codewords of the block are
correctable. When no lane qualifies, the word is lost. A recovered word with LS set produces a
timing event (LC, PS, COL and the block index) to the panel timing generator and initializes the
slot descriptors of line LC in both queues.

Packets are parsed beat by beat, one beat per cycle. After a bad block, after a header error and
after link-up, parsing restarts at the FHB beat of the next good block. Packets of a bad block are
discarded. The line being filled is the line of the last accepted chunk. A chunk is accepted when
its PIC is the current picture and either its LC is the line being filled and its SLICE is the next
slice expected, or its LC is the newest started line, newer than the line being filled, and its
SLICE is 0. Accepting slice 0 of a
newer line closes the line being filled, which stays incomplete if a slice is missing. The payload
beats of an accepted chunk are written into the queue of its slice. A parameter packet is accepted
only when its LC is that of the picture's first line.

4.5 Slice Steering and Chunk Queue
----------------------------------

A queue is a dual-clock RAM of 4,096 rows of 16 bytes in 32 EBRs, written in dec and read in tx.
Rows 0 to 3,839 are 32 line slots of 120 rows (1,920 bytes). The line with line count LC uses
slot LC mod 32, and its chunks are packed back to back from row 0 of the slot. Rows 3,840 to
4,095 hold the parameter ring, eight entries of 32 rows keyed by PIC mod 8, of which eight rows
hold the parameter set.

The slot descriptor table holds, for each slot, LC, PIC, LN, the picture-start flag, a BLANK bit,
a COMPLETE bit and the length of each chunk. Length k of the table of queue h belongs to slice
2h + k, and is zero for a slice that did not arrive. The ring tag table holds PIC and a VALID bit for each
ring entry. Both tables are written in dec and read asynchronously in tx. The crossing is safe by
timing, because an entry is read only more than 100 µs after its last write and more than 10 µs
before its next write (section 10.4).

4.6 Panel Timing Generator
--------------------------

The generator timestamps every timing event on arrival and starts output line LC when its due time
is reached. The due time is set so that the line starts exactly 18,200 tx cycles after its source
line started at the pins, within the jitter of section 10.5. At each line start it reads the slot
descriptors of both queues and decides once for both outputs whether the line is sent or blanked
(section 5.2). Both packetizers start the line on the same cycle.

The generator expects the next line at the last start plus the last line period. It freewheels
only when a line count is missing, that is when no event is due within 32 tx cycles after the
expected start and the head of the event queue is not the line that follows the last event-driven
line (its LC plus one, modulo 16,384), or the queue is empty. It then starts a blank line 32 tx cycles
after the expected start and keeps the last line period and lines per picture. While the head of
the queue is the following line, the generator waits for its due time and sends idle words, however
long the new line period is. Events reach tx about 11 µs after their source line starts and are due
130 µs after it, so with the link up the following line's event is queued long before the
expected start. A change of mode between pictures therefore sends both pictures, whether the line
period grows or shrinks. A line whose event is due before the expected start starts at its due time.

Every freewheeled line starts 32 cycles after a point of the grid of the last event-driven start,
so freewheeled lines are one line period apart and the last event-driven line before them is 32
cycles longer than a line period. The window of 32 cycles is more than twice the line-start jitter
of section 10.5, so a late event never starts a spurious blank line. Line period and lines per
picture are measured between event-driven starts of consecutive line counts only. A line period is
accepted from 606 to 16,100 tx cycles, lines per picture from 8 to 4,095, and neither is measured
across more than 2^20 tx cycles without events or 4,096 lines without a picture start.

4.7 Output Packetizer
---------------------

The packetizer sends the words of section 3 for each line. It reads the chunk payload from its
queue slot and the parameter set from the ring entry of the picture, and regenerates both headers
and the parameter packet.

4.8 Host Port and Supervisor
----------------------------

The SPI slave, the register bus and the bridges to the other domains are specified in the
interface document. The supervisor monitors the forwarded clock and both PLL locks, drives the
domain resets and keeps the link state of section 5.1.

4.9 Field Diagnostics
---------------------

The field diagnostics follow the playback, rate metering and histogramming of the preprocessor
named in section 1. They run in dec, reach the lanes at the deframer inputs and the decoder
outputs, and are reached by the host through the dec window from offset 0x800 (interface document,
section 4.4). Each part is free-running and needs no host action during normal operation.

4.9.1 Playback Memory
~~~~~~~~~~~~~~~~~~~~~

The playback memory holds 16 blocks of 256 entries for each lane, 4,096 columns of 32 bits a lane
and 16,384 in all, in 32 EBRs. Column j of block b of lane l is at address 4,096 l + 256 b + j, and
column 255 of each block is never played. A block is stored as the decoder receives it, data and
parity columns after descrambling, so a pattern can carry correctable and uncorrectable codewords.
The shortest picture (eight lines of 303 columns, section 10.6) with its parameter packet and
timing words spans at most ten blocks when its first line starts at column 0 of a block, so the
memory holds one such picture with six blocks to spare, one of which serves as the fill block.

While playback is on, one entry is sent to each deframer on 14 of every 15 dec cycles, which is
exactly the 70 M columns/s of the link at the nominal reference frequency. Playback makes its own
super-block headers (section 2.2) with the lane number, a count that starts at 0 and a valid header
check, and sends one header before every fourth block. All four lanes are sent in step. The sequence
is given in the following table. LAST, FILL and SPACE are fields of PLAYBACK_CONTROL, read at the
start of each pass and of each spacing.

============ ===================================================================================
Part         Blocks sent
============ ===================================================================================
Lead         Eight copies of block FILL, once after every switch to playback
Pass         Blocks 0 to LAST
Spacing      max(SPACE, 40) copies of block FILL
Pass, again  In loop mode, after the spacing, and so on
Idle         In single mode, block FILL after the spacing until playback is switched off, or
             until loop mode is set, which starts a pass at the next block boundary
============ ===================================================================================

The fill block is loaded by the host with a timing word without a line start (LS 0, FHB 0), gap
beats and its parity. The lead lets the link come up (section 5.1) before block 0, so the first
picture of the pattern can be clean.

A pass repeats the line counts of the previous pass, so the spacing keeps every queue slot and
ring entry of one pass until it has been read. The last line of a pass starts at the latest in block
LAST and is read by 133.8 µs after its start (section 10.4). The next pass writes its first slot or
ring entry at least two block times after its block 0 entered the deframers, and 40 fill blocks take
146.0 µs, so the margin is at least 12 µs. During the spacing no line starts, so the timing
generator freewheels with blank lines, and the picture start of the next pass re-phases it
(section 6).

Playback is a link source of its own. Switching ENABLE on or off takes the link down with a flush
(section 5.1) as soon as the write is taken. On the switch to playback each deframer takes the
playback stream from its first header. On the switch back each deframer discards rx FIFO entries
until the first one flagged as header column 0, so every lane changes source at a super-block
header. The rx FIFOs are drained whether or not their entries are used, so no stale column is held
when playback ends. While playback is on, the forwarded clock, the rx domain and the lane
receivers do not affect the link state, and playback reaches the outputs with the forwarded clock
absent. The link state, the blanking rules and the resume rule of section 5 apply to the played
stream as to the link. A played line starts at the outputs 18,200 tx cycles minus the receive
path latency after its timing word's block entered the deframers, so line spacing and picture
starts follow the pattern, but the trail is not measured against a pin.

4.9.2 Capture
~~~~~~~~~~~~~

The capture keeps the decoder input columns of each lane in a ring of 2,048 entries of 36 bits (four
EBRs a lane, 16 in all). An entry is written for every column that the deframer passes to the
decoder. Bits 31:0 hold the column, bit 32 is set on column 0 of a block, and bits 35:33 hold bit 0
of the super-block count and the block index, so that blocks are numbered modulo 8. The rings run
from the end of a dec reset, also while the capture is not armed.

When armed, the capture is triggered by the first of the following: a decoder reporting an
uncorrectable codeword, on the cycle in which column 0 of its block leaves the decoder, when
trigger on uncorrectable is enabled, or a host write of TRIGGER_NOW. The trigger is taken whether
the link is up or down, because the decoders run while the link is down once the flush has ended.
After the trigger, each lane's ring takes POST more entries of its own and then stops, so every lane
keeps 2,048 - POST entries written before the trigger cycle. The trigger record holds the tag of the
triggering block, the lanes whose block in that cycle had an uncorrectable codeword, and their
codeword flags.

The decoder latency is two block times, so with the reset value of POST (512) each lane keeps about
four blocks before the bad block, the bad block and one block after it. From the kept entries of
all four lanes the model redoes the decoding of every complete block and the blanking decision of
section 5.3 for a bad block among them, provided the header of the line being filled at the bad
block lies in the kept blocks. The host reads entry i of a lane, the i-th oldest kept entry, as a
column word followed by a tag word.

4.9.3 Rate Meters and Histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The meters and histograms count the verdicts that each decoder reports with column 254 of a block,
four codewords a lane, whether the link is up or down and whether the block comes from the link or
from playback. A correctable codeword adds its locator degree to the corrected symbols.

Each lane has a rate meter of three counts (codewords, corrected symbols, uncorrectable codewords)
over windows of METER_WINDOW dec cycles, 2^26 cycles (0.895 s) by default. Windows run back to back
from the end of a dec reset and are numbered from 1. At the end of a window its counts and number
are published and counting starts again from zero. A window ended early by a write of METER_WINDOW
is not published and takes no number. The host reads a consistent set because reading
the window number takes a snapshot of the lane's three counts, which the next three words return.

Each lane has a histogram of ten bins, codewords with 0 to 8 corrected symbols and uncorrectable
codewords. The bins count from the end of a dec reset or from a host clear of the lane, stop at
0xFFFFFFFF and are kept in one EBR.

5 Link State and Blanking
=========================

5.1 Link State
--------------

The link goes down on any of the following:

- loss of the forwarded clock (no rx clock edge seen for 2 µs by the supervisor);
- any lane unlocked;
- 16 consecutive uncorrectable codewords in one lane, counted in codeword order within each block
  and block order;
- a reset of the rx, dec or tx domain, or the host's link reset bit;
- a switch of playback on or off (section 4.9.1).

While playback is on, the forwarded clock, the rx domain and the lane receivers are not link
sources, so their loss or reset does not take the link down, and the link is up when the played
stream's four lanes are locked and matched.

Going down flushes the decoders, the deskew FIFOs and the extractor. The timing generator
freewheels, so both outputs keep panel timing with blank lines. Lines already complete in the
queues before the link went down are still sent.

The link comes up when all four lanes are locked and the deskew has matched them. Chunks are then
queued again from the first clean picture. A clean picture is one whose picture-start timing word
is recovered and whose parameter packet arrives in a good block with valid HCRC and PCRC, all
after link-up. No host write is needed.

5.2 Line Decision
-----------------

At each line start the generator sends the line on both outputs only when all of the following
hold, and otherwise blanks it on both outputs:

- the line has a due timing event (it is not freewheeled);
- both descriptors of the slot hold the event's LC;
- both descriptors have COMPLETE set and BLANK clear;
- the ring tag of the descriptors' PIC is VALID and holds that PIC;
- on the first line of an output picture the descriptors hold PS and LN 0, and on a later line
  they hold the line's own LN and the picture's first line was sent.

COMPLETE is set in both tables only when every chunk of the line has been written into both
queues, and for lines at or beyond HEIGHT when the line starts. A line whose reception was cut by
the link going down therefore stays incomplete and is blanked on both outputs.

5.3 Blanking Rules
------------------

An uncorrectable codeword makes its block a bad block. The lines blanked for a bad block follow
from the position of the block, not of the codeword, because each packet beat spans all four
lanes.

1. The first affected line and every later line of its picture are blanked in both queues. The
   first affected line is the line being filled at the start of the bad block when it is neither
   complete nor blanked, and otherwise the newest started line. The line being filled is the line
   of the last accepted chunk (section 4.4). An older line that was closed incomplete, because a
   chunk of it was lost in a good block, is never the first affected line, even when it is the
   only incomplete line of its picture.
2. When the recovered timing word of the bad block starts a picture, that new picture is blanked
   entirely.
3. When the timing word is lost and the next recovered line count shows that lines started
   inside the bad block, the line numbers are continued from TOTAL. If one of those lines was a
   picture start, that picture is blanked entirely.
4. A picture is also blanked entirely when no clean parameter packet is stored under its own PIC
   by the time the first valid chunk header after its picture start arrives.

By these rules an uncorrectable codeword in a timing beat, a packet header, a parameter packet, a
chunk payload or a gap-only stretch blanks the same lines, namely rule 1 and, where a picture
starts in the block, rule 2 or 3. Because the merge releases a block only after all its verdicts
are known, no packet of a bad block and no copy of a timing word that lies in an uncorrectable
codeword is ever acted on.

6 Panel Timing
==============

Output line L starts 18,200 tx cycles (130 µs) after the start of source line L at the input pins.
The tx side subtracts the fixed receive and decode latency from the event's arrival time. An event
that arrives with block index 0 or 1 waits four tx cycles more, because no super-block header lies
between its block and the block whose verdict releases it.

A freewheeled picture lasts the last measured lines per picture, and a freewheeled line the last
measured line period. When the link returns, the first due event starts its line at its due time
and ends the freewheeled line in progress, which is the only line of irregular length. Output
pictures start with the source's picture-start events from then on, so the freewheeled picture in
progress ends exactly when the first picture after the link returns is due. It then has between
1 and TOTAL lines. Only a clean picture is sent, and every picture before it is blank.

After power-up and after a tx reset the generator has no last event-driven line. It freewheels at
the default line period and lines per picture of the interface document until the first due event,
which starts its line at its due time. From then on the rule of section 4.6 applies, so the
default line period never blanks a line of a picture that follows it.

7 Clocks
========

The clocks are given in the following table. The local reference is a 25 MHz LVCMOS33 oscillator on
a top-bank PLL input (assumed A4).

========= ========= ======================================= =====================================
Clock     Frequency Source                                  Logic
========= ========= ======================================= =====================================
eclk_rx   280 MHz   forwarded pair on PCLKT6_0, ECLKSYNCB   IDDRX2F
rx_clk    140 MHz   CLKDIVF /2 of eclk_rx                   lane receivers, FIFO write
dec_clk   75 MHz    PLL B from the reference                deframer to queue write, diagnostics
eclk_tx   280 MHz   PLL A from the reference, ECLKSYNCB     ODDRX2F
tx_clk    140 MHz   CLKDIVF /2 of eclk_tx                   queue read, timing, packetizers
ctl_clk   50 MHz    PLL B from the reference                SPI, register bus, supervisor
========= ========= ======================================= =====================================

Every crossing between these clocks is asynchronous and is made safe by its structure, because
nextpnr does not time paths between clocks. The crossings are given in the following table.

=================================== ================ ==========================================
Crossing                            Structure        Bound
=================================== ================ ==========================================
rx to dec lane columns              async FIFO,      routed pointer skew below one dec period
                                    Gray pointers
dec to tx timing events             async FIFO,      routed pointer skew below one tx period
                                    Gray pointers
dec to tx queue rows, descriptors,  dual-clock RAM,  written more than 100 µs before and 10 µs
ring tags                           timing           after every read (section 10.4)
ctl to rx, dec, tx register access  toggle handshake payload held stable for 2 destination
                                    with held        cycles before the toggle is seen
                                    payload
rx, dec, tx to ctl status and       two-flop         single bits, or values held stable while
counters                            synchronizers,   read through the handshake
                                    handshake
resets                              asynchronous     two-flop release per domain
                                    assert,
                                    synchronous
                                    release
=================================== ================ ==========================================

8 Resets
========

8.1 Reset Plan
--------------

Each domain has its own reset, asserted asynchronously and released after two flops of its own
clock. The supervisor in ctl holds the sources: the board reset for every domain, PLL A lock for
tx, PLL B lock for dec, forwarded clock presence for rx, and the host's domain reset bits. rx is
held in reset while the forwarded clock is absent and leaves it through the edge-clock start-up
sequence. Because rx_clk stops while CLKDIVF is held in reset, the supervisor releases the divider
on trial to watch for rx_clk edges, and restarts it cleanly once the edges have been steady for
1 µs. The sequence stops the edge clock at ECLKSYNCB, releases the CLKDIVF and gearbox resets
while it is stopped, and then restarts it, so that the divided clock and every IDDRX2F or ODDRX2F
start in phase. The transmit side runs the same sequence after PLL A locks, and tx stays in reset
until it has finished.

8.2 Reset of One Domain Alone
-----------------------------

The effect of each domain reset on its own is given in the following table.

====== ==================================================================================
Domain Effect
====== ==================================================================================
rx     All lanes unlock and the link goes down. Both sides of the four rx to dec FIFOs are
       reset. The DELAYF tap settings are kept.
dec    The link goes down. Deframers, decoders, merge and extractor are flushed, the rx to dec
       and dec to tx FIFOs are reset on both sides, and dec counters clear. The queue RAM and
       the descriptor tables are not reset. tx freewheels with blank lines.
tx     The link goes down. Both outputs send idle words during the reset. The event FIFO is
       reset on both sides. Afterwards the generator freewheels from its defaults (section 6).
ctl    The SPI port and the register bus restart and ctl registers take their reset values.
       Other domains keep running, and a soft-reset bit that was set is released.
====== ==================================================================================

8.3 Ports in Reset
------------------

No port accepts a transfer while the logic behind it is in reset. An async FIFO whose either side
is in reset holds both sides in reset, so its write side reports full and its read side empty
until both have left reset. A register request to a domain that is in reset or has no clock ends
at once with an error status and is never sent. A request in flight when the destination enters
reset ends with a time-out status 64 ctl cycles after the cycle that took the access. Such a
write can have executed once, just before the reset, and never executes after it. A request that
leaves in the cycle in which a reset first becomes visible to the bridge also ends with time-out
rather than refusal. A bridge that leaves a ctl reset with an unanswered request outstanding waits
for it at most until the same time-out, and can then end the next access with status time-out
without sending it. The destination loads the current
synchronizer level as its last-seen level when it leaves reset, so a request that reached it
during reset is dropped, never executed late. The request and acknowledge toggles are initialized
at configuration and are not cleared by a domain reset, so a reset of the sending side never
creates or replays an event. While the destination is in reset, its acknowledge follows the request
level, so a dropped request never leaves the pair unequal. A sender that leaves reset waits until the
acknowledge matches its request before it sends. An access in the first cycle after a reset ends is served normally.

9 Pins and Banks
================

The pin and bank plan below is final. It was checked against the Trellis package database for
LFE5U-85F CABGA554 by ``flow/pin_check.py``. Banks 2, 3 and 6 run at VCCIO 2.5 V and bank 1 at
3.3 V. True LVDS outputs are used only on A/B pairs.

.. include:: pin_table.rst

10 Budgets
==========

10.1 Rates
----------

The rates are given in the following table.

=========================================== ====================== ============================
Quantity                                    Need                   Capacity
=========================================== ====================== ============================
Coded link, four lanes of four pairs        8.96 Gb/s              8.96 Gb/s
Lane symbols                                280 Msymbol/s          280 Msymbol/s
Decoder columns per lane (255 of 255.5)     69.9 M/s               75 M/s (93% busy)
Merged packet beats, 238 x 16 bytes per     929 MB/s               1,043 MB/s (89% used)
255.5 columns at 70 Mcolumn/s
Output link, shortest line (606 tx cycles)  2,104 bytes            2,424 bytes
=========================================== ====================== ============================

The merged demand is 7.2 Gb/s of chunk bytes (900 MB/s) plus one header beat and up to 15 pad
bytes for each chunk, with four chunks per 4.33 µs line (29 MB/s). The 7.2 Gb/s is the
requirements' figure. Four 960-byte chunks per 4.33 µs line give 7.09 Gb/s, and the larger
external figure is kept for the budget.

An output line holds the sync and line words (8 bytes), the parameter packet on a picture's first
line (144 bytes) and two chunk packets of at most 976 bytes, 2,104 bytes in 526 tx cycles.

10.2 Queue Depth
----------------

A line's slot is written from the start of its source line plus the receive and decode latency,
and read 130 µs after that start. At the shortest line time of 4.33 µs, 30.0 lines start within the
trail, so up to 31 lines wait and one more is being sent, 32 slots. The requirements give 30 lines
and 58,500 bytes waiting; this arithmetic gives up to 31 complete lines of 1,920 bytes, 59,520
bytes, for full 960-byte chunks. The requirements' figure is kept as the stated load, and the 32
slots of 61,440 bytes hold both.

10.3 Latency
------------

Pin-to-pin latency is the 130 µs trail, plus at most 526 tx cycles (3.76 µs) to send a line, plus
the output register and ODDRX2F stages (under 0.1 µs), 133.9 µs against the limit of 250 µs.

10.4 Queue Crossing Margins
---------------------------

Line L's slot is read from 130 µs to 133.8 µs after L starts. Line L+32 starts at least 138.6 µs
after L, and its first row reaches the queue at least 11 µs later (three block times of decode and
merge latency), at 149.6 µs, a margin of 15.8 µs. The last write of line L (its COMPLETE or BLANK
bit) comes at most two line periods plus 11 µs after L starts (rule 3 of section 2.7), which is
19.7 µs at the shortest line, so it precedes the read by more than 110 µs. For longer lines the
margin is 130 µs minus (2 line periods + 11 µs), and lines longer than 54 µs, whose margin would
fall below 11 µs, are not supported.

10.5 Picture-Start Skew and Line Jitter
---------------------------------------

Both outputs take their line starts from one generator on the same tx cycle, so the picture-start
skew is zero tx cycles plus the difference between the bank 2 and bank 3 edge clocks, against the
limit of 64 tx cycles. A line start jitters against its source by the rx to dec FIFO pointer
synchronization (up to 2 dec cycles), the dec to tx event synchronization (up to 2 tx cycles) and
the 2-column header gap compensation (section 6), under 8 tx cycles (57 ns) in all.

10.6 Lines and Pictures Supported
---------------------------------

The source line period is 4.33 µs to 54 µs. A picture has 8 to 4,095 lines. The shortest picture
of eight 4.33 µs lines lasts 34.7 µs, so at most five pictures are within the 130 µs trail and the
eight ring entries suffice.

10.7 Resources
--------------

The estimates per unit are given in the following table. The LUT figures are the requirements'
estimates, which are neither padded nor cut to. Measured figures are in the runs records.

================================================ ===== ========= ==========
Unit                                             Count LUTs each EBRs each
================================================ ===== ========= ==========
Lane receiver, aligner, descrambler              4     900       1
Super-block deframer                             4     1,200     0
Reed-Solomon decoder                             4     6,000     3
Lane merge and chunk extractor                   1     2,500     4
Slice steering and chunk queue                   2     1,500     32
Parameter regeneration and output packetizer     2     1,800     0
Playback, capture, meters, histograms            1     2,500     49
Host port, register bus, supervisor              1     1,200     0
Total                                                  45,200    133
================================================ ===== ========= ==========

The deframer needs no RAM, because the column format already presents one symbol of each codeword
per cycle, so the requirements' four RAMs per deframer are not used. The diagnostics need 32 EBRs of
4,096 x 4 for the playback memory (section 4.9.1), so that the four lanes are read in one cycle, 16 of 2,048 x 9 for the capture rings (section
4.9.2) and one for the histograms, 40 bins of 32 bits. Their LUTs are the playback sequencer and
header maker (about 300), the capture ring addresses and trigger (about 400), twelve meter counters
and their snapshots (about 600), the histogram update (about 200) and the register block with its
read multiplexer (about 1,000), near the requirements' estimate of 2,500. The device has 83,640 LUTs
and 208 EBRs. The estimate uses 54% of the LUTs and 64% of the EBRs, which leaves room for
placement, and the floorplan keeps the lane chains at about half the fill of their bands.

10.8 Interface Timing Budgets
-----------------------------

Each external interface is budgeted in the following table. Device figures are the generic x2
gearing figures that "ECP5 and ECP5-5G High-Speed I/O Interface" (section on timing analysis for
high-speed generic DDR interfaces) quotes from the family data sheet for its fastest clock of
400 MHz. They are used here at 280 MHz unchanged, which errs on the safe side. Figures of the
board and the chips around the device are assumed and marked.

============================ ================================================ ==================
Interface                    Budget item                                      Figure
============================ ================================================ ==================
Input lanes, 560 Mb/s        Unit interval                                    1.786 ns
                             Device setup plus hold at the IDDRX2F input      0.64 ns
                             Transmitter skew and jitter at the pins (A1)     0.36 ns, assumed
                             Pair-to-pair and board skew after the taps (A2)  0.25 ns, assumed
                             DELAYF tap step, half a step of misplacement     0.01 ns
                             Margin                                           0.53 ns
Output links, 560 Mb/s       Unit interval                                    1.786 ns
                             Data change around the clock edge at the pins    +/-0.16 ns
                             Bank 2 to bank 3 edge-clock skew (A9)            0.54 ns, assumed
                             Eye left for the DSI chip's receiver (A8)        0.93 ns
SPI, 10 MHz                  spi_miso change after spi_sck rises, fabric      at most 60 ns
                             LVCMOS33 output and board                        10 ns, assumed
                             Setup left at the microcontroller (A6)           30 ns
Reference clock, 25 MHz      Frequency error against the transmitter (A4)     200 ppm, assumed
============================ ================================================ ==================

The input budget holds only while the DELAYF taps center the sampling point, which the host sets
per pair through DELAY_TAP. The skew between the banks of output link 1 is not reported by
nextpnr, so its figure rests on assumed figure A9.

11 Assumed Figures
==================

The figures below are assumed, not derived, and each is marked where it is used.

====== ============================================================== ==========================
Label  Assumed figure                                                 Effect if wrong
====== ============================================================== ==========================
A1     The forwarded clock is 280 MHz, with data edges aligned to     The DELAYF taps cannot
       its edges within 0.2 UI at the pins                            center the eye
A2     Pair-to-pair skew within a lane is below one bit time after    One bit offset per lane
       the DELAYF taps are set                                        no longer aligns all pairs
A3     Lane-to-lane skew at the pins is below 32 columns (457 ns)     Deskew FIFOs overflow
A4     The local reference is 25 MHz within 100 ppm, and the          Queue occupancy drifts;
       transmitter's clock within 100 ppm of nominal                  covered up to 1,000 ppm
A5     The source sends each line's chunks between that line's        Descriptor and slot
       timing word and the timing word of the line after next         margins (10.4) shrink
A6     The microcontroller's SPI clock is at most 10 MHz, mode 0      SPI sampling fails
A7     The panels accept line-start jitter of 16 tx cycles, one       Panels lose lock at link
       irregular line and one picture of 1 to TOTAL lines at each     return
       return of the link
A8     The DSI transmitter chips accept a clock edge-aligned with     Output sampling fails
       the data
A9     The edge clocks of banks 2 and 3, driven by one ECLKSYNCB,     Output link 1 bit skew and
       differ by less than 0.3 UI at the pins, which nextpnr does     picture-start skew grow
       not report
A10    The board terminates each input pair with 100 Ω, so the        Reflections or, if both
       on-die termination (DIFFRESISTOR) is left off                  terminate, half swing
====== ============================================================== ==========================

12 Correction and Blanking Rates
================================

The codeword failure rate and the picture blanking rate against symbol error rate come from the
model, not from RTL runs. They are given in the following table.

.. include:: rates_table.rst
