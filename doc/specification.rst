=====================================================
Fiber Display-Link Video Splitter: Specification
=====================================================

1 Design
========

The splitter receives the coded display link from the optical front-end chip as four lanes on the
left side of an LFE5U-85F-7 in the CABGA554 package. Each lane is aligned, descrambled and
corrected by its own Reed-Solomon decoder. The four corrected lanes are merged into one stream of
16-byte beats, from which the transport chunks and parameter packets are extracted. A source line
carries four or eight slice chunks, as its picture's parameter packet states, and they are steered
into two chunk queues, the first half of the slices to queue 0 and the second half to queue 1. Each
queue feeds one output link on the right side of the die. One panel timing
generator starts every output line on both links on the same transmit clock cycle, and the line's
sync word leaves the pins 130 µs after its source line started at the input pins.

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

Lane l uses input pairs 4l to 4l+3 of the pin plan (section 9). The receiver takes the earliest of
the four bits that an IDDRX2F captures per rx cycle as W[4p+3]. That bit is Q0 of the IDDRX2F
when INPUT_ORDER is 0 and Q3 when it is 1 (section 4.1), because the order in which the device
presents the bits has not been confirmed.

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
shortest source line (298.7 columns, section 10.6) is longer than a block (255 columns).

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
8-9     LEN     Payload length in bytes: 1 to 3,840 / SLICES for a chunk, 128 for a parameter
                packet
10-13   --      Zero
14-15   HCRC    CRC-16 as in section 2.2 over bytes 0 to 13
======= ======= ==============================================================================

Header validity does not depend on the picture, so the parser keeps its framing across a change of
slice count. A chunk header is valid when HCRC matches, TYPE is 0xC3, LEN is 1 to 960 and SLICE is
below 8. A parameter packet header is valid when HCRC matches, TYPE is 0x5A, LEN is 128 and SLICE is
0. Reserved bytes are not checked. The tighter bounds of a chunk's SLICE and LEN are conditions of
its acceptance (section 4.4).

The parameter packet payload is the picture's parameter set of 128 bytes.

======= =========== ==========================================================================
Bytes   Field       Content
======= =========== ==========================================================================
0-1     WIDTH       Picture width in pixels, at most 3,840
2-3     HEIGHT      Active lines, each carrying SLICES chunks
4-5     TOTAL       Lines per picture, active and blank, 8 to 4,095
6       SLICES      Slices per line, 4 or 8
7       HALF        0xFF for a whole picture, 0 or 1 in a regenerated packet
8-9     SWIDTH      Slice width in pixels, WIDTH / SLICES
10-11   CHUNK       Largest chunk in bytes, at most 3,840 / SLICES (960 or 480)
12-13   BPP         Bits per pixel in units of 1/16
14-123  CODEC       Codec parameters, passed through unchanged
124-127 PCRC        CRC-32 (polynomial 0x04C11DB7 reflected, initial value and final XOR
                    0xFFFFFFFF) over bytes 0 to 123, most significant byte first
======= =========== ==========================================================================

A parameter set is clean when its PCRC matches, SLICES is 4 or 8, CHUNK is at most 3,840 / SLICES
and SWIDTH x SLICES is at most 3,840. No other field is checked. A line therefore carries at most
3,840 bytes of chunks at either slice count, and the regenerated WIDTH of section 3 always fits its
field. The chunk rate is at most 7.2 Gb/s in all and 3.6 Gb/s for each output at either slice
count.

The slice count n of a picture is the SLICES field of its clean parameter set. A source can change
between four- and eight-slice pictures at any picture boundary, as at any other parameter change. A
picture whose parameter packet was lost, damaged or not clean has no slice count, none of its
chunks is accepted, and it is blanked by rule 4 of section 5.3.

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
   section 11). A 4.267 µs line spans 1.17 blocks, and its chunks need up to 244 packet beats at
   four slices and 248 at eight (253 and 257 on a picture's first line, with the parameter packet)
   where one block has 238, so a line's chunks may run into the first block of the next line.
4. Gap beats fill every packet beat that no packet uses. FHB is set in every block.
5. Line starts continue through a gap-only stretch, which is a run of lines without chunks (lines
   HEIGHT to TOTAL-1 of a picture). A pause in the line starts, longer than one line period, comes
   only between the last line of a picture and the start of the next, as at a source restart or
   a change of mode.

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

A line that the next line start ends before it is sent stops there, whole up to its line word or
not at all (section 4.6). A packet is sent as its 16-byte beats, each beat as four words. A line word is a 32-bit value with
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

Output 0 carries the first half of a picture's slices and output 1 the second half, two slices each
at four slices per line and four each at eight. In a picture with slice count n, slice s is sent by
output h = s div (n / 2) as its chunk k = s - h x n / 2.

The regenerated parameter packet of output h is the source packet with WIDTH set to SWIDTH x
SLICES / 2, SLICES halved (2 or 4), HALF set to h and PCRC recomputed. Its header keeps PIC and LC,
and HCRC is recomputed. A chunk packet header keeps TYPE, PIC, LC, LN and LEN, and is regenerated
with SLICE set to k and HCRC recomputed. The reserved bytes of both headers are sent as zero, and
the payload beats are sent as received.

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

Each pair passes a DELAYF and then an IDDRX2F, which delivers four bits per rx cycle. The receiver
puts each nibble in time order before alignment, with Q0 as the earliest bit when INPUT_ORDER is
0 and Q3 when it is 1 (interface, section 4.2). One bit offset (0 to 3) is used for all four pairs
of a lane, because the skew between the pairs of a lane is below one bit time after the DELAYF
taps are set (assumed A2). While hunting, the receiver compares the sync pattern at every bit
offset and word phase. The header flywheel locks after two exact matches 2,044 cycles apart at the
same offset and phase. While locked it checks the sync pattern only at its own positions, where at
most four differing bits count as a match, and it unlocks after four consecutive misses. The
descrambler restarts only at flywheel positions, never on a raw match, so neither a corrupted
header nor the sync pattern in scrambled data moves the block boundary.

A write that changes INPUT_ORDER unlocks every locked lane within four rx cycles, even with HOLD
set, and drops any candidate position found in the old order, so every lane hunts again. Such an
unlock can fall inside a block. The unlocked lanes keep the link down (section 5.1), and a decoder
that holds the block cut short is flushed before the link can come up again.

While locked the receiver writes one 36-bit entry every other cycle into its 512 x 36 FIFO to dec.
The entry holds the column in bits 31:0, a flag in bit 32 for header column 0 and the lock flag in
bit 33. When it unlocks it writes one more entry with bit 33 clear, so that dec learns of the
unlock.

After configuration every DELAYF is loaded at tap 64, the middle of its 128 taps (DEL_VALUE 64),
and the receiver steps it from there to the tap in DELAY_TAP, one tap every 4 rx cycles. A step
to a higher tap is made with DIRECTION low, which is taken to lengthen the delay. If the DELAYF
works the other way round, the first steps after configuration, towards the reset value 0, take it
to its far end at tap 127, and from then on a requested tap t gives tap 127 - t. A sweep then
still reaches every tap once and a run of good taps keeps its middle, so the bring-up procedure
(interface, section 5) centres the sampling point with either direction. The taps and INPUT_ORDER
are kept through an rx reset, and the DELAYF is loaded again only at the next configuration.

4.2 Super-Block Deframer
------------------------

The deframer reads one FIFO entry per dec cycle. It checks the lane number, the header check and
the count continuity of each header, strips the two header columns and passes each block's 255
columns to the decoder, tagged with the super-block count and block index. A header that fails its
check is counted, and the count is taken from the flywheel as the previous count plus one. After
lock, and after an unlock entry, super-blocks are dropped until the first header that passes its
check, which sets the count. A valid header whose count is not the previous count plus one is
counted as a header error, and the received count is adopted after two consecutive valid headers
that agree with each other. Until it is adopted, each such header is counted, so a jump gives two
header errors.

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
because a flush happens only while the link is down.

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
discarded. The line being filled is the line of the last accepted chunk. It is also closed when the
line after next starts. A picture is being queued from the acceptance of its clean parameter set
until a blanking rule blanks it, whole or from some line on. A chunk is accepted only while its
picture is being queued, when its PIC is the current picture and either its LC is the line being
filled and its SLICE is the next slice expected, or its LC is the newest started line, newer than
the line being filled, and its SLICE is 0. Accepting slice 0 of a newer line closes the line being
filled, which stays incomplete if a slice is missing. The payload beats of an accepted chunk are
written into the queue of its slice (section 4.5). The chunks of a blanked picture, and of every
picture before the first clean one, are skipped, so none of their rows is written and none is
counted in CHUNKS. A parameter packet is accepted only when its LC is that of the picture's first
line.

A chunk that meets these conditions is still refused when its picture has no slice count n, when its
SLICE is n or more, or when its LEN exceeds 3,840 / n (960 at four slices, 480 at eight). A refused
chunk, like any chunk that fails the conditions above while the current picture is being queued, is
counted as a packet error, and its payload is skipped, so the parser stays in step. A refusal
changes no line's state and not the line being filled, so a line that lacks the refused slice stays
incomplete and a line already complete stays complete. A four-slice picture therefore refuses a
chunk with SLICE 4 to 7, whose header is valid.

The current picture's slice count is cleared when a picture starts, recovered or inferred from
TOTAL, and set to SLICES when the picture's clean parameter packet is accepted, which the source
order places before the picture's first chunk. It is also cleared at a line start that shows more
than a whole picture lost, after which the extractor has no current picture until the next picture
start, and while the link is down. The count is kept in the pipeline stage where chunks are
accepted, so a chunk right behind a parameter packet with a new slice count is judged by the new
count.

4.5 Slice Steering and Chunk Queue
----------------------------------

A queue is a dual-clock RAM of 4,096 rows of 16 bytes in 32 EBRs, written in dec and read in tx.
Rows 0 to 3,839 are 32 line slots of 120 rows (1,920 bytes). The line with line count LC uses
slot LC mod 32. Slice s of a picture with slice count n is written to queue s div (n / 2) as that
output's chunk k = s mod (n / 2), and the chunks of a line for one output are packed back to back
from row 0 of its slot. Two chunks of at most 960 bytes and four of at most 480 bytes both take at
most 120 rows, so no accepted line overflows its slot. The write side also drops every row beyond
row 119 of a slot. Rows 3,840 to 4,095 hold the parameter ring, eight entries of 32 rows keyed by
PIC mod 8, of which eight rows hold the parameter set.

Each EBR of a queue is a DP16KD in 4,096 x 4 mode, placed in the RTL with the output register of
its read port (REGMODE_B OUTREG). A row read in tx cycle t is at the packetizer from cycle t+2,
and the register holds the last row read until the next read. Whether the output register loads
on OCEB alone or only with CEB as well is not settled for this device, so the design works with
either: OCEB is tied high, and CEB is high in the cycle of a read and in the cycle after it, in
which the read address still holds the same row, so the second read returns it again. The read
address changes only with a read, or at a tx reset, after which no row is used before the next
read. The case queue_outreg_ce runs the other behaviour of the simulation model.

The slot descriptor table holds, for each slot, LC, PIC, LN, the picture-start flag, a BLANK bit,
a COMPLETE bit and four chunk lengths. Length k of the table of queue h belongs to slice
h x n / 2 + k, and is zero for a chunk that is not expected or did not arrive, so a four-slice line
leaves lengths 2 and 3 at zero in both tables. The ring tag table holds PIC and a VALID bit for each
ring entry. Both tables are written in dec and read asynchronously in tx. The crossing is safe by
timing, because every read whose data is used comes at least 5 µs after the entry's last write
and at least 5 µs before its next write. Section 10.4 derives the margins, and the write hold-off
of section 5.1 keeps them across an outage.

4.6 Panel Timing Generator
--------------------------

The generator timestamps every timing event on arrival and starts output line LC when its due time
is reached. The due time is set so that the line's sync word leaves the pins exactly 18,200 tx
cycles after its source line started at the pins of the latest lane, within the jitter of section
10.5. At each line start it reads the slot descriptors of both queues and decides once for both
outputs whether the line is sent or blanked (section 5.2). Both packetizers start the line on the
same cycle.

The generator expects the next line at the last start plus the last line period. Each line start
follows the first of these rules that applies.

1. An event due at or before 32 tx cycles after the expected start starts its line at its due
   time, which can be before the expected start.
2. When the last line was event-driven and the head of the event queue is the following line (the
   last event-driven LC plus one, modulo 16,384), the generator waits for the head's due time and
   sends idle words, up to the longest wait of 7,600 tx cycles after the last start. A head due by
   then starts its line at its due time. Otherwise a blank line starts 7,600 tx cycles after the
   last start, and the generator freewheels from it.
3. Otherwise the generator freewheels. It starts a blank line 32 tx cycles after the expected start
   and keeps the last line period and lines per picture.

Events reach tx about 11 µs after their source line starts and are due 130 µs after it, so with the
link up the following line's event is queued long before the expected start. A change of mode
between pictures therefore sends both pictures, whether the line period grows or shrinks, and a
pause in the line starts between pictures (section 2.7) gives one line as long as the pause. A
pause longer than the longest wait of 7,600 tx cycles, which is the longest supported line period
of section 10.6 with its allowance for clock error and jitter, ends that line at 7,600 tx cycles,
so no output line is longer. The blank lines that follow are freewheeled, and the return of
events follows section 6.

The first freewheeled line starts 32 cycles after the expected start, so the last event-driven line
before it is 32 cycles longer than a line period, or 7,600 cycles after the last start under rule 2.
Later freewheeled lines start one line period after the previous one. An event due after a
freewheeled line has started ends that line, which leaves the pins whole up to its line word or not
at all. The window of 32 cycles is more than twice the line-start jitter of section 10.5, so a late
event never starts a spurious blank line. Line period and lines per picture are measured between
event-driven starts of consecutive line counts only. Freewheeled lines between those starts do not
prevent a measurement. A line period is accepted from 580 to 7,600 tx cycles, lines per picture from
8 to 4,095, and neither is measured across more than 2^20 tx cycles without events or 4,096 lines
without a picture start. The lower bound is the shortest line of 597.3 tx cycles less its jitter and
clock error, and it still exceeds a block (511 tx cycles), so at most one line starts in a block.

4.7 Output Packetizer
---------------------

The packetizer sends the words of section 3 for each line. It reads the chunk payload from its
queue slot and the parameter set from the ring entry of the picture, and regenerates both headers
and the parameter packet. It sends the chunks of its descriptor whose length is not zero, in the
order of k. Chunk k starts in the slot at the sum of the row counts, ceil(length / 16), of chunks
0 to k-1.

Each pair is sent by an ODDRX2F, which is taken to send D0 first. With OUTPUT_ORDER 0, bit 4p+3
of the word goes to D0 and bit 4p to D3, and with OUTPUT_ORDER 1 the other way round (interface,
section 4.5). The forwarded clock of both links is the pattern 1, 0, 1, 0 in sending order, put on
D0 to D3 in the same way. The setting is registered once next to the gearboxes and selects their
inputs without a further register, so the output timing of section 10.8 is the same for both
orders.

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
The shortest picture (eight lines of 298.7 columns, section 10.6) with its parameter packet and
timing words spans at most ten blocks when its first line starts at column 0 of a block, so the
memory holds one such picture with six blocks to spare, one of which serves as the fill block.

While playback is on, one entry is sent to each deframer on 14 of every 15 dec cycles, which is
exactly the 70 M columns/s of the link at the nominal reference frequency. Playback makes its own
super-block headers (section 2.2) with the lane number, a count that starts at 0 and a valid header
check, and sends one header before every fourth block. All four lanes are sent in step. Each column
is read from its EBR once each time it is sent, in the cycle in which the sequencer advances to it,
and a host write to that column in the same cycle is forwarded to the lane output instead (section
4.10, and the interface document, section 4.4, for the outcome). The sequence is given in the
following table. LAST, FILL and SPACE are fields of PLAYBACK_CONTROL, read at the start of each pass
and of each spacing.

============ ===================================================================================
Part         Blocks sent
============ ===================================================================================
Lead         48 copies of block FILL, once after every switch to playback
Pass         Blocks 0 to LAST
Spacing      max(SPACE, 40) copies of block FILL
Pass, again  In loop mode, after the spacing, and so on
Idle         In single mode, block FILL after the spacing until playback is switched off, or
             until loop mode is set, which starts a pass at the next block boundary
============ ===================================================================================

The fill block is loaded by the host with a timing word without a line start (LS 0, FHB 0), gap
beats and its parity. The lead of 175.2 µs lets the link come up (section 5.1) before block 0, so
the first picture of the pattern can be clean. It covers the write hold-off of 136.5 µs, up to one
super-block until the lanes match and the decoder latency of two blocks.

A pass repeats the line counts of the previous pass, so the spacing keeps every queue slot and ring
entry of one pass until it has been read. The last line of a pass starts at the latest in block LAST
and is read by 133.76 µs after its start, 133.81 µs at eight slices (section 10.4). The next pass
writes its first slot or ring entry at least two block times after its block 0 entered the
deframers, and 40 fill blocks take 146.0 µs, so the margin is at least 12 µs. During the spacing no
line starts, so the timing generator freewheels with blank lines, and the picture start of the next
pass re-phases it (section 6).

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
keeps 2,048 - POST entries written before the trigger cycle.

The trigger record holds the tag of the triggering block and each lane's codeword flags in that
block. A decoder reports a block when the block's column 0 leaves it, and the lanes report one block
at different cycles because of lane skew. Each lane keeps its last three reports, so a lane that
reported the block before the trigger is found there, and a lane behind the triggering lane is taken
when it reports the block. While the link is up, a lane can run at most about one block ahead of
another, because a deskew FIFO of 512 columns holds one block of 239 data columns and at most about
273 more, and three reports cover two blocks. A lane behind is waited for until it reports the
block, or passed over when it reports a later one first. The record therefore does not depend on
lane skew. The capture is done when every ring has stopped and every lane's report has been taken or
passed over.

The capture also records the extractor's state at the start of the triggering block, before that
block changes it: the newest started line with its LC and LN, the current picture with its PIC,
slice count, TOTAL and its queued and blanked state, the slice count held when that picture began,
and the first affected line of rule 1 as the extractor would choose it for a bad block. The
extractor finds the block by its super-block count and block index, so the state belongs to the bad
block even when earlier blocks are still being parsed at the trigger. From that block on, the
capture takes the first recovered line start with its LC, PS, whether it was inferred from TOTAL and
its distance in blocks, which reaches the next line start at the longest line, well beyond the
rings. These are what the kept blocks cannot always give: the slice count of a picture that started
before them, the line state when a gap-only stretch runs past them, and the next line start for rule
3. The capture holds no parameter packet.

Column 0 of the triggering block is written 585 entries before the trigger cycle, which is two
block times, the decoder's further 74 cycles and the capture pipeline. Each lane therefore keeps
1,463 - POST entries before column 0 of the bad block and 585 + POST from it. Allowing 48 entries
for lane skew, the whole blocks kept in every lane are given in the following table.

===== =========================== ==========================
POST  Blocks before the bad block Blocks after the bad block
===== =========================== ==========================
128   5                           1
256   4                           2
512   3                           3
768   2                           4
1,024 1                           5
===== =========================== ==========================

From the kept entries of all four lanes, the CAPTURE_KEPT counts and the record, the model decodes
every complete block and redoes the blanking decision of section 5.3 for the block that the
trigger names, as taken with the link up. Parsing restarts at the FHB beat of the first complete
block, and a line whose first kept chunk is not slice 0 is taken to have had its earlier slices
accepted. The kept blocks are used first, and the record gives what they cannot, as given in the
following table. A picture start counts whether it was recovered or inferred from TOTAL. The record
gives a PIC, an LN or a TOTAL only when CAPTURE_PICTURE[11:8] is not 0, because only a clean
parameter set fixes them.

===================================== ==================================== =========================
Value at the bad block                Kept blocks                          Record
===================================== ==================================== =========================
Slice count of the first kept picture --                                   CAPTURE_PICTURE[11:8]
                                                                           with no picture start
                                                                           before the bad block,
                                                                           [15:12] with one
Slice count of a later picture        Its parameter packet                 --
Line being filled                     Its chunk headers                    --
Newest line                           Its recovered timing word            CAPTURE_LINE[13:0]
LN of the newest line                 LC less LN of a chunk header of its  CAPTURE_LINE[25:14]
                                      picture
PIC of the current picture            A chunk header or the parameter      CAPTURE_PICTURE[7:0]
                                      packet
TOTAL of the current picture          The parameter packet                 CAPTURE_PICTURE[27:16]
Picture blanked from a line before    A kept bad block before it           CAPTURE_PICTURE[29]
Next recovered line start             Its timing word after the bad block  CAPTURE_NEXT
===================================== ==================================== =========================

Each rule needs the following.

- Rule 1 needs the line being filled, whether it is complete, for which the slice count of its
  picture is needed, the newest line and the PIC of the first affected line's picture. The
  result must equal CAPTURE_AFFECTED.
- Rule 2 needs only the timing word of the bad block.
- Rule 3 needs the newest line's LC and LN, the TOTAL of its picture, or that of the last clean
  parameter set when the picture has none, and the next recovered line start. A next line start
  with PS set, or one line count after the newest, blanks no further picture. Otherwise the line
  numbers are continued from TOTAL, and when the next line's number reaches TOTAL its picture is
  blanked entirely. A chunk header after the bad block that names a later line places the first
  line of its picture at its LC less LN, and that placing must agree, as must CAPTURE_NEXT[15].

Where the kept blocks and the record both give a value, the two must agree, and the lane fields of
CAPTURE_TRIGGER and CAPTURE_FLAGS must equal the codeword flags of the recomputed bad block. A
line start k blocks after the bad block is kept when POST is at least 255 (k + 1) - 537. At the
longest line of 7,600 tx cycles the next line start can lie 15 blocks after the bad block, beyond
every POST, so rule 3 at long lines rests on CAPTURE_NEXT. The interface document gives in its
section 4.4 the conditions that the recompute still cannot decide. After TRIGGER_NOW alone there is
no bad block and no decision to redo. The record is then compared with the kept blocks up to the
block at which the state was taken, which the record does not name, so the model gives that block
from the time of the write.

The host reads entry i of a lane, the i-th oldest kept entry, as a column word followed by a tag
word. A ring is never read and written at one address in one cycle. A host read of the entry that
the running ring writes in the same cycle does not read the memory and takes the word being
written, so before DONE the oldest entries can read as the newest columns (interface document,
section 4.4). After DONE the rings are stopped and every entry reads as kept.

4.9.3 Rate Meters and Histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The meters and histograms count the verdicts that each decoder reports with column 254 of a block,
four codewords a lane, whether the link is up or down and whether the block comes from the link or
from playback, except the blocks that a flush discards: those held in the decoders and the rest of
the super-block in the deframers, up to six. A correctable codeword adds its locator degree to the
corrected symbols.

Each lane has a rate meter of three counts (codewords, corrected symbols, uncorrectable codewords)
over windows of METER_WINDOW dec cycles, 2^26 cycles (0.895 s) by default. Windows run back to back
from the end of a dec reset and are numbered from 1. At the end of a window its counts and number
are published and counting starts again from zero. A window ended early by a write of METER_WINDOW
is not published and takes no number. The host reads a consistent set because reading
the window number takes a snapshot of the lane's three counts, which the next three words return.

Each lane has a histogram of ten bins, codewords with 0 to 8 corrected symbols and uncorrectable
codewords. The bins count from the end of a dec reset or from a host clear of the lane, stop at
0xFFFFFFFF and are kept in one EBR.

4.10 Block RAMs
---------------

The image uses 133 DP16KD blocks. What an EBR returns when one port reads an address that the other
port writes in the same cycle is not confirmed for the device, so no unit lets this happen. Where
both ports run on one clock, the RTL keeps read and write apart by construction or by forwarding,
and a simulation check at the RAM stops the testbench when they meet. Where the ports run on
different clocks, a crossing rule keeps an entry's read away from its writes. The block RAMs are
given in the following table.

=============== ======================== ===== ========== ==========================================
Unit            Memory                   EBRs  Clocks     Read kept apart from write by
=============== ======================== ===== ========== ==========================================
Lane receiver   FIFO to dec, 512 x 36,   4     rx write,  Gray pointers through two flip-flops. An
                one a lane                     dec read   entry is read at least three dec cycles
                                                          after its write and written again at
                                                          least four rx cycles after its read, and
                                                          full is asserted one entry early.
Reed-Solomon    Column memory, 1,024 x   8     dec        Four blocks addressed by block number
decoder         32, two a lane                            modulo 4. Column j of block b is read 76
                                                          cycles after column j of block b+2 is
                                                          written, while block b+2 or b+3 is being
                                                          written, so the block fields differ. The
                                                          read comes at least 586 cycles after the
                                                          column's write and 434 before its next.
Reed-Solomon    Error memory, 512 x 32,  4     dec        Two blocks addressed by block parity.
decoder         one a lane                                Column j of block b is read at least 253
                                                          cycles before the search of block b+2
                                                          writes it, because that search starts
                                                          only after block b+2 has entered. The
                                                          search of block b+1 writes the other
                                                          half.
Lane merge      Deskew FIFO, 512 x 32,   4     dec        The reader takes only columns of blocks
                one a lane                                whose verdict is queued, below the
                                                          commit pointer. The writer writes at or
                                                          above the commit pointer and within 511
                                                          columns of the read pointer, so the low
                                                          nine bits of the two addresses differ.
Chunk queue     Rows, 4,096 x 4 a bank,  64    dec write, Every used read at least 5 µs after the
                32 a queue                     tx read    row's last write and 5 µs before its next
                                                          (section 10.4). The repeat of each read
                                                          one tx cycle later (section 4.5) keeps
                                                          both bounds less 7 ns.
Playback        Columns, 4,096 x 4 a     32    dec        The play port reads a column only in the
                bank, eight a lane                        cycle in which the sequencer advances to
                                                          it. A host write to that column in that
                                                          cycle is not read from the EBR but
                                                          forwarded to the lane output.
Capture         Rings, 2,048 x 9 a       16    dec        The ring writes at its write pointer, and
                bank, four a lane                         a host read of the entry written in that
                                                          cycle does not read the EBR but takes
                                                          the word being written.
Histograms      Bins, 64 x 32, 40 used   1     dec        The update engine reads in its issue step
                                                          and writes in its write step, one step a
                                                          cycle, and a host read takes an issue
                                                          step of its own.
Total                                    133
=============== ======================== ===== ========== ==========================================

Each block RAM on one clock carries a simulation check (``ram_check``) on its own enables and
addresses. It reports a read and a write of one address in one cycle as an error, which stops the
top-level, coverage and register-meeting testbenches and fails the case, and fails the four-state
run. Synthesis defines SYNTHESIS, which removes the check.

The small tables are LUT RAMs (TRELLIS_DPR16X4), which write at the clock edge and read without a
clock. A read in the cycle of a write returns the old word, as a register would, so a LUT RAM on
one clock has no collision. Those written in dec are read in tx under the rules of section 7. They
are given in the following table.

=============== ============================== ===== ========== ===================================
Unit            Memory                         Cells Clocks     Rule
=============== ============================== ===== ========== ===================================
Reed-Solomon    Block tags, 4 x 10             12    dec        one clock
decoder         Decision counts, 2 x 16        16    dec        one clock
Lane merge      Verdict queue, 4 x 14          16    dec        one clock
Chunk queue     Slot descriptors, 32 entries   80    dec write, every used read at least 5 µs
                                                     tx read    after the last write and before
                                                                the next (section 10.4)
Chunk queue     Ring tags, 8 entries           6     dec write, as slot descriptors
                                                     tx read
Panel timing    Event delay queue              16    tx         one clock
Timing events   FIFO to tx, 16 x 25            7     dec write, Gray pointers through two
                                                     tx read    flip-flops
Total                                          153
=============== ============================== ===== ========== ===================================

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

Going down flushes the decoders, the deskew FIFOs and the extractor. The decoder flush lasts 9 dec
cycles, after which the decoders take the stream again while the link stays down. It is held while
the rx side is down outside playback (rx reset or no forwarded clock), and it starts again at a
playback switch and at a deframer frame error, so no block cut short by these is decoded. The timing
generator freewheels, so both outputs keep panel timing with blank lines. Lines already complete in
the queues before the link went down are still sent. A timing event taken as the link goes down can
reach the generator without its descriptors, and its line is then blanked.

Lines queued before the link went down are read by tx for up to 126.46 µs after it, 126.51 µs at
eight slices (section 10.4), and the line count and picture number can jump across an outage, at a
switch to or from playback or at a source restart. A new line could then reuse a slot or ring entry
that tx has still to read. When the link leaves the up state, the deskew FIFOs and the extractor
therefore stay flushed for a write hold-off of 10,240 dec cycles (136.5 µs), during which no queue
row, slot descriptor or ring entry is written and the link cannot come up. The decoders are flushed
only as usual, so the field diagnostics keep counting. A dec reset during the hold-off, or while the
link is up, starts the hold-off again when the reset ends. The hold-off follows only an up state, so
there is none after configuration. After it the link comes up at the first super-block that every
lane's deframer started after the hold-off, because the decoders kept running and still hold older
blocks, and every write is gated by the link state of the cycle in which it lands.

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

COMPLETE is set in both tables only when slice n-1 of the line has been written, so that all n
chunks of a picture with slice count n are in the two queues, and for lines at or beyond HEIGHT when
the line starts. A line whose reception was cut by the link going down therefore stays incomplete
and is blanked on both outputs.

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
   inside the bad block, the line numbers are continued from TOTAL, that of the picture's clean
   parameter set or, when it has none, of the last clean set. A picture inferred from TOTAL never
   has a set of its own, so a start lost inside it is inferred from the last clean TOTAL. The last
   clean TOTAL is kept through a link-down and a dec reset. If one of those lines was a picture
   start, that picture is blanked entirely.
4. A picture is also blanked entirely when no clean parameter packet (section 2.6) is stored under
   its own PIC by the time the first valid chunk header after its picture start arrives.

By these rules an uncorrectable codeword in a timing beat, a packet header, a parameter packet, a
chunk payload or a gap-only stretch blanks the same lines, namely rule 1 and, where a picture
starts in the block, rule 2 or 3. Because the merge releases a block only after all its verdicts
are known, no packet of a bad block and no copy of a timing word that lies in an uncorrectable
codeword is ever acted on.

6 Panel Timing
==============

The sync word of output line L leaves the pins 18,200 tx cycles (130 µs) after source line L
started at the input pins of the latest lane.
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
rx to dec lane columns              async FIFO,      routed pointer delay and skew below the
                                    Gray pointers    shorter of the launch and capture periods
                                                     (one rx period)
dec to tx timing events             async FIFO,      routed pointer delay and skew below the
                                    Gray pointers    shorter of the launch and capture periods
                                                     (one tx period)
dec to tx queue rows, descriptors,  dual-clock RAM,  every used read at least 5 µs after the
ring tags                           timing           last write and 5 µs before the next
                                                     (section 10.4)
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

A Gray pointer changes once in every cycle of its launch clock, so a bit that arrives a launch
period late can combine with the next value into a pointer that was never written. Its bound is
therefore the shorter of the two periods in both directions of each FIFO.

8 Resets
========

8.1 Reset Plan
--------------

Each domain has its own reset, asserted asynchronously and released after two flops of its own
clock. The ctl reset is taken in the top level from the board reset and PLL B lock, because PLL B
makes ctl_clk. The supervisor in ctl holds the sources of the other domains: the board reset for
every domain, PLL A lock for tx, PLL B lock for dec, forwarded clock presence for rx, and the
host's domain reset bits. It synchronizes each cause in ctl and holds the request 16 ctl cycles
after the cause ends, so a domain leaves reset about 0.4 µs after its last cause. rx is
held in reset while the forwarded clock is absent and leaves it through the edge-clock start-up
sequence. Because rx_clk stops while CLKDIVF is held in reset, the supervisor releases the divider
on trial to watch for rx_clk edges, and restarts it cleanly once the edges have been steady for
1 µs. The sequence stops the edge clock at ECLKSYNCB, releases the CLKDIVF and gearbox resets
while it is stopped, and then restarts it, so that the divided clock and every IDDRX2F or ODDRX2F
start in phase. The transmit side runs the same sequence after PLL A locks, and tx stays in reset
until it has finished. A board reset restarts the receive sequence, while the transmit sequence
runs again only after PLL A loses lock.

8.2 Reset of One Domain Alone
-----------------------------

The effect of each domain reset on its own is given in the following table.

====== ==================================================================================
Domain Effect
====== ==================================================================================
rx     All lanes unlock and the link goes down. Both sides of the four rx to dec FIFOs are
       reset. The DELAYF tap settings and INPUT_ORDER are kept.
dec    The link goes down. Deframers, decoders, merge and extractor are flushed, the rx to dec
       and dec to tx FIFOs are reset on both sides, and dec counters clear. The queue RAM, the
       descriptor tables and the last clean TOTAL (section 5.3) are not reset. tx freewheels with blank lines. When the link was up
       or in its write hold-off at the reset, the hold-off (section 5.1) runs again from the end
       of the reset.
tx     The link goes down. Both outputs send idle words during the reset. The event FIFO is
       reset on both sides. Afterwards the generator freewheels from its defaults (section 6).
       OUTPUT_ORDER is kept.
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
LFE5U-85F CABGA554 by ``flow/pin_check.py``, and ``flow/plan_check.py`` checks the pins, banks,
I/O types and clock frequencies against the routed netlist of each full-size run. Banks 2, 3 and 6 run at VCCIO 2.5 V and bank 1 at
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
Merged beats, 238 x 16 B per 255.5 columns  929 MB/s               1,043 MB/s (89% used)
Output link, shortest line (589 tx cycles)  2,104 bytes            2,356 bytes
Output link at eight slices, shortest line  2,136 bytes            2,356 bytes
=========================================== ====================== ============================

The shortest line follows from the requirements' queue load. 58,500 bytes of chunks waiting in
each queue for the 130 µs trail are 3.6 Gb/s per output, so two 960-byte chunks per output take a
line of 4.267 µs (597.3 tx cycles, 298.7 link columns), and the four chunks of a line are 7.2 Gb/s
of chunk bytes (900 MB/s). The merged demand adds one header beat and up to 15 pad bytes for each
chunk, four chunks per 4.267 µs line (29 MB/s). Per line this is at most 244 packet beats of the
278.2 that a 4.267 µs line brings, and 253 on a picture's first line with the parameter packet.

An eight-slice line carries the same 3,840 bytes in eight chunks of at most 480 bytes, which fill
30 beats without padding. It needs eight header beats and 240 payload beats, 248 packet beats of
278.2 (89%), and 257 on a picture's first line.

An output line holds the sync and line words (8 bytes), the parameter packet on a picture's first
line (144 bytes) and two chunk packets of at most 976 bytes, 2,104 bytes in 526 tx cycles. At eight
slices it holds four chunk packets of at most 496 bytes, 2,136 bytes in 534 tx cycles. With the 20.5
tx cycles from the line start to the sync word a line takes 546.5 or 554.5 tx cycles to send, within
the 589 that the shortest line leaves after jitter and clock error.

The requirements give each output at most 3.6 Gb/s of chunks plus headers, and also 3.6 Gb/s of
chunks, which cannot both hold. The chunks alone are the external figure that is kept, and with
their headers an output carries 3.66 Gb/s at four slices and 3.72 Gb/s at eight, against 4.48 Gb/s
of capacity.

10.2 Queue Depth
----------------

A line's slot is written from the start of its source line plus the receive and decode latency, and
read from the generator's line start, 20.5 tx cycles before the sync word leaves 130 µs after that
start. At the shortest line time of 4.267 µs, 30.4 lines start in the 129.85 µs before the line
start, and their full 960-byte chunks stay within the requirements' 58,500 bytes. Counted in whole
lines, up to 31 lines wait and one more is being sent, 32 slots. The 32 slots of 61,440 bytes hold
31 complete lines of 1,920 bytes (59,520 bytes) and the line being sent. An eight-slice line's four
chunks of at most 480 bytes for each output fill the same 120 rows, so the depth holds at either
slice count.

10.3 Latency
------------

The generator starts a line, reads its descriptors and raises picture_sync 20.5 tx cycles before
the line's sync word leaves the pins (section 10.8), so the line start comes 129.85 µs after the
source line started. Pin-to-pin latency is the 130 µs trail to the sync word plus at most 526 tx
cycles to send the line (3.76 µs), 133.76 µs against the limit of 250 µs. At eight slices a line
takes at most 534 tx cycles to send (3.81 µs), and the latency is 133.81 µs.

10.4 Queue Crossing Margins
---------------------------

The crossing's rule is that every read whose data is used comes at least 5 µs after the entry's
last write and at least 5 µs before its next write. The margins below are derived from the
generator's line start, 129.85 µs after the source line started (section 10.3), at the shortest
line of 4.267 µs unless stated, and are given in the table that follows them.

Line L's slot and descriptor are read from 129.85 µs to 133.76 µs after L starts, and to
133.81 µs at eight slices. Line L+32 starts at least 136.5 µs after L. Its first chunk can begin right after the
timing beat of the block that carries its start, which can lie up to 254 columns (3.6 µs) before the
start, so at 132.9 µs. A block is released three block times (10.95 µs) after its timing beat at the
earliest, so the first row of L+32 reaches the queue at 143.86 µs, 10.10 µs after the last read of
L at four slices and 10.04 µs at eight, where the last read of L comes 8 tx cycles later. The
descriptor of L+32 is initialized at the release of the same block, 14.0 µs after L's descriptor
was read at L's line start, at either slice count.

The last write of line L (its COMPLETE or BLANK bit) comes at most two line periods plus 11 µs
after L starts (rule 3 of section 2.7), 19.5 µs at the shortest line, so it precedes the read by
110.3 µs. For longer lines this margin is 129.85 µs minus (2 line periods + 11 µs), which is
10.9 µs at the longest supported line of 54 µs. A ring entry is written with the parameter packet after its
picture starts and is read on every line of the picture. The next write of that entry belongs to
the picture eight pictures later, at least 64 shortest lines (273 µs) on, while the last read of
a shortest picture comes 160 µs after its start.

When the link goes down, the lines queued before it started at least two block times (7.3 µs)
before, because a line's first write is its descriptor at the release of its start block. Their
reads therefore end by 126.46 µs after the link went down, and by 126.51 µs at eight slices. The
hold-off of 136.53 µs (section 5.1) keeps the first write after an outage at least 10.08 µs behind
them, and 10.02 µs at eight slices.

====================================== ====================== ==================================
Entry                                  Last write to read     Read to next write
====================================== ====================== ==================================
Queue row                              110.3 µs (10.9 µs at   10.10 µs, 10.04 µs at eight
                                       54 µs lines)           slices
Slot descriptor                        110.3 µs (10.9 µs at   14.0 µs
                                       54 µs lines)
Ring entry and tag                     at least 110 µs        at least 100 µs
Any entry across an outage             --                     10.08 µs (hold-off), 10.02 µs at
                                                              eight slices
====================================== ====================== ==================================

10.5 Picture-Start Skew and Line Jitter
---------------------------------------

Both outputs take their line starts from one generator on the same tx cycle, so the picture-start
skew is zero tx cycles plus the difference between the bank 2 and bank 3 edge clocks, against the
limit of 64 tx cycles. A line start jitters against its source by the rx to dec FIFO pointer
synchronization (up to 2 dec cycles), the dec to tx event synchronization (up to 2 tx cycles) and
the 2-column header gap compensation (section 6), under 8 tx cycles (57 ns) in all.

10.6 Lines and Pictures Supported
---------------------------------

The source line period is 4.267 µs to 54 µs. The generator accepts measured periods from 580 to
7,600 tx cycles, which covers both ends with the line-start jitter of section 10.5 and a clock
error of 200 ppm. A picture has 8 to 4,095 lines. The shortest picture of eight 4.267 µs lines
lasts 34.1 µs, so at most five pictures are within the 130 µs trail and the eight ring entries
suffice.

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
header maker (about 300), the capture ring addresses, trigger and record (about 1,000), twelve meter counters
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
picture_sync, tx_clk         Rise to the first bit of the line sync word of   20.5 tx cycles
                             the picture's first line, both links
                             High time                                        16 tx cycles
blank_active, tx_clk         Change to the first bit of the line sync word    20.5 tx cycles
                             of the line it describes
link_up, dec_clk             Low time after the link was up                   at least 136.5 µs
                             High time                                        no minimum
host_irq_n, ctl_clk          Fall after link_up falls (event [2]) or rises    at most 120 ns
                             (event [4])
                             Fall after the last edge of the forwarded clock  at most 2.2 µs
                             (events [0] and [1])
                             Fall after the write that sets a CONTROL reset   at most 120 ns
                             bit ends (event [3]), or after an access ends
                             with a time-out (event [5])
                             Rise after the write that clears the event is    40 ns
                             taken
board_rst_n, asynchronous    Low time                                         at least 40 ns
                             ctl out of reset after the rising edge           at most 60 ns
                             dec and tx out of reset after the rising edge    at most 0.45 µs
                             rx out of reset, forwarded clock present         about 3.4 µs
============================ ================================================ ==================

The input budget holds only while the DELAYF taps center the sampling point and INPUT_ORDER
matches the IDDRX2F, both of which the host sets through the procedure of the interface document
(section 5). The output budget assumes that OUTPUT_ORDER matches the ODDRX2F, which the host sets
from a measurement on the board because no procedure inside the device can find it. The skew
between the banks of output link 1 is not reported by nextpnr, so its figure rests on assumed
figure A9.

Each sideband output is driven by one flop of the clock named in the table, so it does not
glitch. The routed delay from that flop to the output buffer was below 5 ns on the committed seed
of the last full-size run, and the buffer delay is not analysed. picture_sync and blank_active
change on the tx cycle of the output line start. The line sync word reaches the packetizer's
output register 19 cycles later and leaves the ODDRX2F after 1.5 more. The 20.5 cycles (146 ns)
were also measured in the top-level simulation of the clean case, with the behavioural primitive
models, on every picture of both links. A second picture start within the 16 cycles of a
picture_sync pulse, which only the irregular line of section 6 allows, extends the pulse, and a tx
reset ends it. link_up falls when the link leaves the up state, and the write hold-off of section
5.1 keeps it low for at least 10,240 dec cycles. host_irq_n stays low until the host clears the
event or its enable. Its fall follows a dec event through the two-flop synchronizer into ctl and
two ctl flops, and a lost forwarded clock through the 2 µs detection of section 8.1.

board_rst_n sets every domain reset asynchronously, so even a shorter low pulse can reset them,
but only a low time of 40 ns (two ctl cycles) is sure to reach the synchronizer that restarts the
receive clock start-up of section 8.1. Its release is synchronized in ctl, and each reset request
is then held for 16 ctl cycles and released by two flops of its own clock.

10.9 Budgets at Four and Eight Slices
-------------------------------------

The budgets that depend on the slice count are given in the following table, at the shortest line of
4.267 µs. Sections 10.1, 10.3 and 10.4 derive them.

============================================ ================================ ========================
Quantity                                     Eight slices                     Four slices
============================================ ================================ ========================
Output line, bytes                           8 + 144 + 4 x 496 = 2,136        8 + 144 + 2 x 976 =
                                                                              2,104
Output line send time, from the line start   534 + 20.5 = 554.5 cycles        526 + 20.5 = 546.5
                                             (3.96 µs)                        cycles (3.90 µs)
Tx cycles a shortest line, net of jitter     589                              589
Merged beats a line (first line of picture)  248 (257) of 278.2, 89% (92%)    244 (253), 88% (91%)
Pin-to-pin latency                           133.81 µs                        133.76 µs
Row margin, last read of L to L+32's row     10.04 µs                         10.10 µs
Descriptor margin, read of L to L+32's write 14.0 µs                          14.0 µs
Last read after an outage, hold-off margin   126.51 µs, 10.02 µs              126.46 µs, 10.08 µs
Last read of a playback pass                 133.81 µs                        133.76 µs
Chunks and headers per output link           3.72 Gb/s                        3.66 Gb/s
============================================ ================================ ========================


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
       irregular line and one picture of 1 to TOTAL lines at each     return or at a pause in the
       return of the link, and one line of up to 54 µs at a change    source
       of mode or a pause in the source's line starts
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

13 Floorplan
============

13.1 Regions
------------

The floorplan is a set of rectangular placement regions, which ``flow/floorplan.py`` gives to
nextpnr before placement. A cell belongs to the first region whose instance prefix it carries, and
a group of cells that the packer ties into one slice or carry chain goes whole to the region of its
LUTs. Regions may overlap, except the four receiver regions, which no other region overlaps. The
few cells outside every region are placed freely. Coordinates are nextpnr tile columns (x) and rows
(y). Logic fills x 2 to 124 and y 2 to 93, except the block RAM rows at y 22, 46, 70 and 82 and the
multiplier rows at y 10, 34 and 58.

The regions follow the data from the input pins on the left to the output pins on the right.

- Each lane receiver sits beside its input pins, in columns 2 to 13, so that only the dec side of
  its lane FIFO crosses to the decoders. Its region is its own (section 13.2). Lane 0 takes rows 46
  to 57, whose block RAM row at y 46 holds its FIFO memory, and lanes 1 to 3 share rows 60 to 93
  evenly. The FIFO memory of lane 3 sits in the block RAM row at y 82 with that of lane 2, because
  rows 70 and 82 are the only block RAM rows beside the pins of lanes 1 to 3. The rx register block
  and the forwarded clock monitor take columns 14 to 27 beside them.
- The playback switch, deframer and decoder of each lane take one of four horizontal bands across
  the left 60% of the die, each band with at least one block RAM row for the decoder memories. The
  bands of lanes 0 and 1 span columns 2 to 75 below the receivers, in rows 2 to 23 and 22 to 45, and
  share the block RAM row at y 22. The bands of lanes 2 and 3 start at column 14, right of the
  receivers, in rows 46 to 71 and 72 to 93. The chains fill about half of their bands, which leaves
  room to route the key-equation loops. When the bands of lanes 1 to 3 all started at column 16
  (run 22), the chains filled 56% to 59% of them, the analytic placement took 2,085 to 3,451
  iterations instead of 582 to 702 (run 23), seven of eight seeds were still routing after 80 minutes and the
  one that finished failed dec_clk.
- The playback and capture rings and the input registers of the field diagnostics span the right
  part of the four bands, whose block RAM rows hold their EBRs next to the deframers that they feed
  and watch. One region serves all lanes, because small per-lane regions for these EBRs stalled the
  legalisation of nextpnr's static placer. The rest of the diagnostics (capture record and trigger,
  register block, rate meters, histograms) has a region of its own in the middle of the die, east of
  the merge, because release 2.1 added enough logic to the diagnostics that the west half could no
  longer be routed in time.
- The merge and extractor sit right of centre, where the four bands end, and the dec register
  block overlaps them.
- Each chunk queue uses the block RAM rows on the right next to the pins of its output link, queue
  1 in the upper half and queue 0 in the lower half.
- Each packetizer sits at the right edge beside its output pins, and the timing generator and the
  tx register block sit between the two.
- The host port sits at the top, below its bank 1 pins. The register blocks of rx, dec and tx sit
  with the logic of their own clock, because only their handshake side crosses to ctl.

13.2 Flip-Flop Headroom
-----------------------

A tile of the device holds flip-flops of one clock, one LSR net and one LSR mode, and each of its
four slices flip-flops of one clock enable. nextpnr's static placer ends with a strict legaliser
that places the cells one at a time and puts a flip-flop only into a tile that its set may share.
A tile is therefore taken by the first flip-flop placed in it, whatever its set. When every tile
of a region holds a flip-flop of another set, the rest of a set has no legal site. The legaliser
then rips up a placed flip-flop of the same set to place the next one, and never stops.

Seed 1 of the release 2.1 netlist before the queue change stalled in this way (run 15). Its
placement, read from the running placer, showed 12 of the 35 flip-flops of
lane[1].receiver.column_entry (clock rx_clk, LSR from the lane's unlock) without a site. 195 of the
198 tiles of the lane 1 receiver region held flip-flops of other sets, 66 of them dec_clk
flip-flops, although only 864 of the region's 1,584 flip-flop sites were used. The legaliser moved
the same 20 flip-flops between the three tiles of their set for as long as it ran.

Two things fill tiles with few flip-flops. Synthesis turns a data-path condition into the
synchronous reset of the few flip-flops it clears, and each such LSR net then takes a tile of its
own: the release 2.1 netlist held 496 synchronous reset nets on fewer than 8 flip-flops, 88 of them
in each decoder and 82 in the histograms. And a region that overlaps a small one can take all of
its tiles. The design keeps four rules against this and a related hang. ``flow/synth.py`` applies
the first, and ``flow/floorplan.py`` checks the others on the packed netlist before placement, in
``make full`` and in the pack stage of CI, and ``flow/floorplan_table.py`` the share on the routed
netlist.

- A synchronous reset that drives fewer flip-flops than a tile holds (8) is folded back into the
  data path. This moves 648 flip-flops into the tiles of their neighbours and saves 31 LUTs. Without
  it, the decode bands of the rectangular floorplan below stalled on every seed (run 20), and with it
  alone the stalled netlist of run 15 placed on seed 1 on its own floorplan (run 21).
- A receiver region shares no tile. Its 120 to 132 tiles are few enough for the flip-flops of the
  large regions around it to take every one of them. The receiver of lane 2 once had 96 tiles for
  its rx flip-flops and the dec side of its FIFO, and seed 1 stalled there (run 21). The rx
  register block takes columns 14 to 27 beside the receivers and nothing else, so that its logic
  stays together. When it had only a strip and single rows there, rx_clk failed on a carry chain
  placed 25 rows from the rest of its path (run 18).
- Every region is one rectangle. The refinement placer that follows the legaliser moves cells by
  swaps, and a cell can end up outside its region. To move such a cell it clamps the cell's
  position into the bounding box of its region and searches a window around that point whose size
  shrinks as the refinement proceeds, until it finds a site of the region. A region with a hole in
  its bounding box leaves windows without one, and the search never ends. Seed 3 of run 19 stopped
  in this way, with an rx register block cell placed in a receiver rectangle, 6 tiles from its
  region, which then took every tile of columns 2 to 27 less the receiver rectangles.
- The flip-flop share of every region stays at or below 0.90. The claim of a region is the number
  of tiles its flip-flops fill when each set is packed tightly, a set taking
  ceil(sum over its clock enables of ceil(n / 2) / 4) tiles. Each region's claim is spread evenly
  over its own tiles, and the share of a region is the average, over its tiles, of the claims that
  fall on each. A share of 1 means that the regions open to those tiles fill all of them even when
  packed tightly.

The limit of 0.90 is set between the shares that stalled and those that did not. With the
rectangles of release 2.1 the stalled receiver region had a share of 0.93 and the lane 2 receiver
region 0.92, while every other region was at 0.83 or below. The check fails on that floorplan. In
the release floorplan the highest share is 0.77, in the merge region, the lane 2 decode band reaches
0.61, the rx register block 0.65 and the receivers 0.40 to 0.44. A share remains an estimate, because the placer does not spread
a region evenly, and run 20 stalled in a decode band with a share of 0.69 before the small reset
sets were folded, so the full-size runs place eight seeds and report how many of them place.

13.3 Region Table
-----------------

The regions of the release floorplan are given in the following table, which
``flow/floorplan_table.py`` wrote from the routed netlist of seed 1 of run 27 (commit b27d65e). Own
LUTs and own EBRs are the cells that the floorplan assigns to the region, with their share of its
sites. All LUTs counts every LUT placed on the region's tiles, so overlapping regions share LUTs.
The flip-flop claim and share are those of section 13.2, and every figure agrees with the placer's
log of the same run. A receiver region is marked (own).

============== ======= ===== ============================ ========= =========== ============ ========= ======== ============ ========
Region         x       y     Contents                     LUT sites Own LUTs    All LUTs     EBR sites Own EBRs FF claim     FF share
============== ======= ===== ============================ ========= =========== ============ ========= ======== ============ ========
lane0_rx (own) 2-13    46-57 lane[0].receiver,            1,056     463 (44%)   463 (44%)    5         1 (20%)  56 of 132    0.42
                             lane[0].crossing
lane1_rx (own) 2-13    60-71 lane[1].receiver,            1,056     459 (43%)   459 (43%)    5         1 (20%)  53 of 132    0.40
                             lane[1].crossing
lane2_rx (own) 2-13    72-82 lane[2].receiver,            960       455 (47%)   455 (47%)    5         2 (40%)  54 of 120    0.45
                             lane[2].crossing,
                             lane[3].crossing.memory
lane3_rx (own) 2-13    83-93 lane[3].receiver,            1,056     453 (43%)   453 (43%)    0         0        53 of 132    0.40
                             lane[3].crossing
rx_control     14-27   40-93 receive,                     5,600     2,114 (38%) 3,589 (64%)  18        0 (0%)   160 of 700   0.65
                             rx_registers,
                             bridge[0],
                             fclk_monitor
lane0_dec      2-75    2-23  lane[0].source,              11,840    5,924 (50%) 6,481 (55%)  32        3 (9%)   580 of 1,480 0.46
                             lane[0].deframer,
                             lane[0].decoder
lane1_dec      2-75    22-45 lane[1].source,              13,024    5,938 (46%) 9,071 (70%)  32        3 (9%)   581 of 1,628 0.50
                             lane[1].deframer,
                             lane[1].decoder
lane2_dec      14-75   46-71 lane[2].source,              11,408    5,945 (52%) 8,618 (76%)  54        3 (6%)   579 of 1,426 0.61
                             lane[2].deframer,
                             lane[2].decoder
lane3_dec      14-75   72-93 lane[3].source,              10,416    6,055 (58%) 6,563 (63%)  27        3 (11%)  585 of 1,302 0.53
                             lane[3].deframer,
                             lane[3].decoder
diag_rings     30-75   14-87 diagnostics.playback,        25,024    1,095 (4%)  17,148 (69%) 80        48 (60%) 159 of 3,128 0.55
                             diagnostics.capture.lane[0],
                             diagnostics.capture.lane[1],
                             diagnostics.capture.lane[2],
                             diagnostics.capture.lane[3]
diag_logic     76-95   24-72 diagnostics.capture,         7,200     3,178 (44%) 6,174 (86%)  16        1 (6%)   313 of 900   0.56
                             diagnostics.registers,
                             diagnostics.meters,
                             diagnostics.histograms
diagnostics    30-75   14-87 diagnostics                  25,024    16 (0%)     17,148 (69%) 80        0 (0%)   17 of 3,128  0.55
merge          58-88   28-68 merge                        9,424     4,103 (44%) 7,395 (78%)  13        4 (31%)  348 of 1,178 0.77
dec_control    50-88   24-72 dec_registers,               14,040    1,877 (13%) 10,784 (77%) 32        0 (0%)   124 of 1,755 0.68
                             bridge[1]
queue1         76-124  18-48 queue[1]                     10,976    337 (3%)    5,995 (55%)  40        32 (80%) 12 of 1,372  0.33
queue0         76-124  66-88 queue[0]                     8,232     341 (4%)    1,718 (21%)  40        32 (80%) 12 of 1,029  0.13
timing         100-124 40-58 timing,                      3,400     1,098 (32%) 2,061 (61%)  10        0 (0%)   146 of 425   0.55
                             timing_events
tx_control     96-124  34-64 tx_registers,                6,496     580 (9%)    3,659 (56%)  12        0 (0%)   65 of 812    0.37
                             bridge[2]
packetizer1    100-124 8-48  packetizer[1]                7,400     1,270 (17%) 2,656 (36%)  20        0 (0%)   120 of 925   0.24
packetizer0    100-124 50-91 packetizer[0]                7,800     1,302 (17%) 1,969 (25%)  20        0 (0%)   121 of 975   0.23
host           52-84   2-14  host                         3,168     677 (21%)   2,426 (77%)  0         0        80 of 396    0.49
============== ======= ===== ============================ ========= =========== ============ ========= ======== ============ ========

In run 27 the lane chains fill 46% to 58% of their decode bands. With the rings and the rx register
block the bands of lanes 1 and 2 are 70% and 76% full, against 81% and 78% in run 22, whose bands of
lanes 1 to 3 started at column 16, and 68% to 72% in release 2.1. ``flow/full.sh`` writes the table
again for the committed seed of every full-size run.

The placement of the same run is shown in the following figure. Each tile takes the colour of the
unit with most cells in it, lines mark the regions, block RAMs have a white rim and pins are white.

.. figure:: ../runs/release_2.2.2/placement.png

   Placement of run 27, seed 1, with the floorplan regions

14 Changes from Release 1.0
===========================

Release 2.0 carries pictures of four or eight slices per line, two or four for each output, on the
pins, clocks, memories and floorplan of release 1.0. Its rules are given in the sections above. The
changes are listed below by subject, each with the sections that now hold it.

14.1 Slice Count
----------------

- A picture takes its slice count, 4 or 8, from the SLICES field of its clean parameter set, and the
  count can change at any picture boundary. A picture without a clean set has no slice count and
  none of its chunks is accepted (section 2.6). Release 1.0 had a fixed count of 4.
- A parameter set is clean when its PCRC matches, SLICES is 4 or 8, CHUNK is at most 3,840 / SLICES
  and SWIDTH x SLICES is at most 3,840 (section 2.6). Release 1.0 checked PCRC and SLICES 4 only.
- An eight-slice chunk carries at most 480 bytes, so a line carries at most 3,840 bytes of chunks
  at either slice count (sections 2.6 and 10.1).

14.2 Header Validity and Acceptance
-----------------------------------

- A chunk header is valid with SLICE below 8 and LEN 1 to 960 at either slice count, and a
  parameter packet header only with SLICE 0 (section 2.6). Release 1.0 took SLICE 4 to 7 as an
  invalid header.
- A chunk is refused at acceptance when its picture has no slice count n, when its SLICE is n or
  more, or when its LEN exceeds 3,840 / n. The refusal is a packet error in a picture being queued
  and changes no line's state (section 4.4).
- The extractor's slice count is cleared at a picture start and set by the picture's clean
  parameter packet, in the stage where chunks are accepted (section 4.4).
- The capture records the slice count of the extractor's current picture at the trigger, and the
  recompute takes it from there (section 4.9.2).

14.3 Steering and Slots
-----------------------

- Slice s goes to queue s div (n / 2) as chunk k = s mod (n / 2), packed from row 0 of the slot,
  and rows beyond row 119 of a slot are dropped (section 4.5).
- The slot descriptor holds four chunk lengths for each queue, and length k of queue h belongs to
  slice h x n / 2 + k (section 4.5).
- A line is complete when slice n-1 has been written (section 5.2).

14.4 Regeneration
-----------------

- The regenerated parameter packet of output h carries WIDTH = SWIDTH x SLICES / 2 and SLICES / 2,
  which is 2 or 4 (section 3).
- A chunk header carries SLICE = k, the slice index less h x n / 2, and an output line sends its
  chunks in the order of k (sections 3 and 4.7).

14.5 Budgets at Eight Slices
----------------------------

- An eight-slice line needs 248 packet beats, 257 on a picture's first line (sections 2.7 and
  10.1).
- An eight-slice output line holds 2,136 bytes and takes 554.5 tx cycles to send from the line
  start, and the pin-to-pin latency is 133.81 µs (sections 10.1 and 10.3).
- The row margin is 10.04 µs, the last read after an outage 126.51 µs with a hold-off margin of
  10.02 µs, and the last read of a playback pass 133.81 µs (sections 4.9.1, 5.1 and 10.4).
- Each output carries 3.72 Gb/s of chunks and headers at eight slices (section 10.1).
- The budgets at both slice counts are given in one table (section 10.9).

14.6 Registers
--------------

- VERSION reads 0x00020000.
- EXTRACT_STATUS bits 7:4 give the slice count of the current picture, 4 or 8, and 0 while it has
  none.
- PACKET_ERRORS also counts the chunks refused at acceptance.
- CAPTURE_TRIGGER bits 24:21 give the slice count of the extractor's current picture at the
  trigger.

The interface document gives the registers in its section 4 and lists the same changes in its
section 6.

15 Changes from Release 2.0
===========================

Release 2.1 removes risks that release 2.0 left for boards in the field and for their firmware, on
the pins, clocks and memories of release 2.0. Its rules are given in the sections above, and the
changes are listed below by subject, each with the sections that now hold it.

15.1 Block RAMs
---------------

- No block RAM is read and written at one address in one cycle. The playback memory reads a column
  only when the sequencer advances to it and forwards a host write to that column in that cycle,
  and the capture ring forwards the word it writes to a host read of the same entry (sections
  4.9.1, 4.9.2 and 4.10).
- Every block RAM on one clock carries a simulation check of that rule, and section 4.10 gives for
  each block RAM why its ports cannot meet.
- The queue rows are DP16KD cells placed in the RTL with the output register of the read port,
  enabled so that the rows reach the packetizer in the same cycle as before whether that register
  loads on OCEB alone or needs CEB as well (section 4.5).

15.2 Bit Order and Delay Taps
-----------------------------

- INPUT_ORDER selects whether Q0 or Q3 of each IDDRX2F is the earliest bit, and a change of it
  unlocks every lane (sections 2.1 and 4.1).
- OUTPUT_ORDER selects whether D0 or D3 of each ODDRX2F carries bit 4p+3, for the data and the
  forwarded clock of both links (section 4.7).
- Every DELAYF is loaded at tap 64 after configuration and stepped from there, so the tap sweeps
  do not depend on its direction (section 4.1).

15.3 Capture
------------

- The trigger record takes each lane's codeword flags from that lane's report of the triggering
  block, so lane skew does not change it, and the capture is done only when every lane's report
  is taken or passed over (section 4.9.2).
- The capture records the extractor's state at the start of the triggering block and the first
  recovered line start after it (section 4.9.2).
- The recompute uses the kept blocks first and takes the slice count of the first kept picture,
  the line state at the bad block and the next line start from the record, and it fails where the
  kept blocks and the record differ (section 4.9.2).

15.4 Slice Count
----------------

- The extractor's slice count is also cleared at a line start that shows more than a whole
  picture lost, after which the extractor has no current picture until the next picture start
  (section 4.4).

15.5 Floorplan
--------------

- The diagnostics logic that does not work beside its EBRs has a region of its own east of the
  merge, and the full-size runs stop a seed after four hours instead of 45 minutes (section 13).

15.6 Registers
--------------

- VERSION reads 0x00020100.
- INPUT_ORDER, OUTPUT_ORDER, CAPTURE_FLAGS, CAPTURE_LINE, CAPTURE_PICTURE, CAPTURE_AFFECTED and
  CAPTURE_NEXT are new, and CAPTURE_TRIGGER gains bits 25 to 27.

The interface document gives the registers in its section 4 and lists the same changes in its
section 8.

16 Changes from Release 2.1
===========================

Release 2.2 makes the image dependable to build and identifiable in the field, on the pins, clocks,
memories and RTL of release 2.1, with VERSION as the only change of the RTL and a change of how
synthesis maps small synchronous resets. Its rules are given in
the sections above, and the changes are listed below by subject.

16.1 Floorplan
--------------

- Synthesis folds every synchronous reset that drives fewer than 8 flip-flops back into the data
  path, so that no LSR net takes a tile for a few flip-flops (section 13.2).
- No region overlaps a receiver region, every region is one rectangle, and every region keeps its
  flip-flop share at or below 0.90. The rules are checked on the packed netlist before placement,
  also in the continuous integration run, and the share on the routed netlist in the region table
  (section 13.2). The receivers take columns 2 to 13 and the rx register block columns 14 to 27.
  The decode bands of lanes 0 and 1 span columns 2 to 75 below the receivers, and those of lanes 2
  and 3 start at column 14.

16.2 Full-Size Runs
-------------------

- Eight seeds are placed and routed side by side. The committed seed and at least one of seeds 2
  to 4 must meet every clock and hold, and seeds 5 to 8 measure how often a build of the netlist
  fails.
- A seed still running after four hours is read through gdb before it is stopped, and its report
  names the cells that the legaliser was moving, their region and flip-flop set, and how the
  region's tiles are taken (section 13.2).

16.3 Identification
-------------------

- VERSION reads 0x00020200, and the bitstream carries the same value as its JTAG USERCODE, which
  the full-size run reads back from the bitstream. The run records the SHA-256 of the bitstream and
  the versions of the tools that made it.

16.4 Capture
------------

- The model predicts a capture triggered by the host with TRIGGER_NOW, its record and the columns
  that its rings keep, and the recompute compares the record with the kept blocks up to the block
  at which the state was taken (section 4.9.2).

17 Changes from Release 2.2
===========================

Release 2.2.1 brings the image of release 2.2 into line with the sections above, on the same pins,
clocks, floorplan and flow. The changes are listed below.

- VERSION reads 0x00020201, which the bitstream also carries as its JTAG USERCODE.
- The decoder flush at a link-down ends after 9 dec cycles, and the decoders then run while the
  link-down cause is held, except while the rx side is down outside playback (section 5.1).
- STATUS[11:8] reads 0 and LINK_EVENTS[1] is set when rx is held in reset (section 8.1).
- A freewheeled line that an event ends leaves the pins whole up to its line word or not at all,
  and a parameter packet that leaves whole at a line cut carries its regenerated check (section
  4.6).
- Blanking rule 3 continues the line numbers from the TOTAL of the last clean set when the picture
  has none (section 5.3).
- Each Gray pointer crossing is bounded by the shorter of its launch and capture periods (section
  7).

18 Changes from Release 2.2.1
=============================

Release 2.2.2 mends blanking rule 3 in the image of release 2.2.1, on the same pins, clocks,
floorplan and flow. The changes are listed below.

- VERSION reads 0x00020202, which the bitstream also carries as its JTAG USERCODE.
- A picture start lost inside a picture that was itself inferred from TOTAL is inferred from the
  last clean TOTAL, counted and blanked entirely (section 5.3).
