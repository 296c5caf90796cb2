=================================================
Fiber Display-Link Video Splitter: Interface
=================================================

1 Top-Level Ports
=================

The top level ``splitter_top`` has the ports given in the following table. An LVDS pair is declared
by its positive leg only, and its balls are given in the pin table of the specification,
section 9.

=============== ===== ===== ========= ====================================================
Port            Dir   Width Standard  Function
=============== ===== ===== ========= ====================================================
fclk_p          in    1     LVDS      Forwarded clock, 280 MHz
lane_p          in    16    LVDS      Input pairs, index 4 x lane + pair
out0_d_p        out   8     LVDS      Output link 0 data
out0_clk_p      out   1     LVDS      Output link 0 clock, 280 MHz
out1_d_p        out   8     LVDS      Output link 1 data
out1_clk_p      out   1     LVDS      Output link 1 clock, 280 MHz
ref_clk         in    1     LVCMOS33  Local reference, 25 MHz
board_rst_n     in    1     LVCMOS33  Board reset, active low, resets every domain
spi_sck         in    1     LVCMOS33  SPI clock, at most 10 MHz
spi_cs_n        in    1     LVCMOS33  SPI chip select, active low
spi_mosi        in    1     LVCMOS33  SPI data in
spi_miso        out   1     LVCMOS33  SPI data out, high impedance while spi_cs_n is high
host_irq_n      out   1     LVCMOS33  Interrupt, low while an enabled link event is pending
link_up         out   1     LVCMOS33  High while the link is up
blank_active    out   1     LVCMOS33  High while the outputs send blanked lines
picture_sync    out   1     LVCMOS33  High for 16 tx cycles from each output picture start
=============== ===== ===== ========= ====================================================

2 SPI Frame
===========

The SPI port is a slave in mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first. A frame starts when spi_cs_n falls and ends when it rises. The first byte
is the command, followed by a 16-bit byte address. Address bits 1:0 are ignored.

===== ===================================== ===============================================
Byte  Write frame (command 0x02)            Read frame (command 0x03)
===== ===================================== ===============================================
0     MOSI 0x02                             MOSI 0x03
1-2   MOSI address 15:0                     MOSI address 15:0
3-4   MOSI data 31:16                       dummy, MISO 0x00
5-6   MOSI data 15:0                        MISO data 31:16
7-8   optional, MISO 0x00                   MISO data 15:0
9     optional, MISO status                 MISO status
===== ===================================== ===============================================

A write is issued after the last data bit, and a read after the last address bit. The status byte is
0x80 for a completed access, 0x81 for a time-out, 0x82 for a domain in reset or without clock and
0x83 for an address that decodes to no register. Read data is zero unless the status is 0x80. A
frame with another command issues no access. A read is issued at its last address bit even when the
frame then ends early. A write frame that ends before its last data bit issues no access. If the
access has not ended by the status byte, which can only happen with spi_sck above 10 MHz, the status
byte is 0x00. spi_miso changes within 80 ns after each rising edge of spi_sck, so the master has at
least 20 ns of setup at 10 MHz.

Two repeat frames move blocks of data through one register, such as PLAYBACK_DATA or CAPTURE_DATA,
whose address advances on each access. They are given in the following table.

===== ===================================== ===============================================
Byte  Write repeat frame (command 0x12)     Read repeat frame (command 0x13)
===== ===================================== ===============================================
0     MOSI 0x12                             MOSI 0x13
1-2   MOSI address 15:0                     MOSI address 15:0
3-4   MOSI data word 0, bits 31:16          dummy, MISO 0x00
5-6   MOSI data word 0, bits 15:0           MISO data word 0, bits 31:16
7-8   MOSI data word 1, bits 31:16          MISO data word 0, bits 15:0
...   and so on                             and so on
===== ===================================== ===============================================

In a write repeat frame each complete data word is issued as a write to the same address after
its last bit. In a read repeat frame the first read is issued after the last address bit and
each further read when the first bit of the previous word is sent, so each read has a word time
(3.2 µs at 10 MHz) to end. A read repeat frame of N words therefore issues N + 1 reads, and the
data of the last one is not sent, so an address that advances on each access advances N + 1
times and BUS_STATUS counts N + 1 accesses. A word whose read has not ended in time, or has not ended with status
0x80, reads as zero. A repeat frame returns no status byte. The status of each access is recorded
in BUS_STATUS, so the host reads BUS_STATUS after the frame, whose count shows any access that did
not complete. A repeat frame that ends within a word issues no access for that word.

Consecutive frames need spi_cs_n high for at least 100 ns. A frame whose spi_cs_n fell while the
ctl domain was in reset is ignored until spi_cs_n rises.

3 Register Bus
==============

The SPI port drives a 32-bit register bus in the ctl domain. Address bits 15:12 select the domain
window given in the following table.

========== ====== =========================================
Window     Domain Content
========== ====== =========================================
0x0000     ctl    Identification, control, status, events
0x1000     rx     Lane receivers
0x2000     dec    Deframers, decoders, extractor
0x2800     dec    Field diagnostics
0x3000     tx     Panel timing, packetizers
other      --     Decode error
========== ====== =========================================

An access to the rx, dec or tx window crosses into that domain through a bridge. The bridge holds
the address, write flag and data stable, toggles its request and waits for the acknowledge toggle
with the read data. It ends with a time-out status after 64 ctl cycles. An access to a domain that
is in reset or whose clock is absent ends at once with status 0x82 and is not sent. Only one access
is outstanding at a time. Inside the domain the bridge issues a one-cycle request with address,
write flag and data, through one register stage, and waits for the register block's one-cycle done
with read data and error flag. Further rules at resets are in the specification, section 8.3.

A write to a read-only register completes normally and has no effect. Counters are 32 bits and stop
at 0xFFFFFFFF. Their access is RC, read with any write clearing
them. An increment
in the same cycle as the clear is kept, so the counter reads 1.

4 Registers
===========

4.1 ctl Window
--------------

The ctl registers are given in the following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x000  ID               RO     0x4653504C  Identification
0x004  VERSION          RO     0x00020202  Release 2.2.2, also the JTAG USERCODE of the
                                           bitstream
0x008  SCRATCH          RW     0x00000000  Free for host use
0x00C  CONTROL          RW     0x00000000  [0] rx reset, [1] dec reset, [2] tx reset, [3] link
                                           reset, held while set
0x010  STATUS           RO     --          [0] forwarded clock present, [1] PLL B lock, [2] PLL A
                                           lock, [3] rx in reset, [4] dec in reset, [5] tx in
                                           reset, [6] link up, [11:8] lanes locked, 0 while rx
                                           is in reset, [12] blank active
0x014  LINK_EVENTS      RW1C   0x00000000  [0] forwarded clock lost, [1] lane unlocked, [2] 16
                                           uncorrectable codewords, [3] domain reset, [4] link
                                           up, [5] bus time-out
0x018  IRQ_ENABLE       RW     0x00000000  Mask of LINK_EVENTS for host_irq_n
0x01C  BUS_STATUS       RO     0x00000000  [1:0] status of the last completed access (0 done, 1
                                           time-out, 2 in reset or no clock, 3 decode error),
                                           [31:16] count of accesses ending with a status other
                                           than 0, stopping at 0xFFFF, cleared by a ctl reset
0x020  LINK_DOWN_COUNT  RC     0x00000000  Link-down transitions
====== ================ ====== =========== =======================================================

Events are recorded whether or not playback is on. A LINK_EVENTS bit set by hardware in the same
cycle as a host write of 1 to it stays set. A write to CONTROL that sets a reset bit takes effect in
the cycle after the write completes, and the access itself completes normally.

4.2 rx Window
-------------

Lane l uses offsets 0x40 x l. The rx registers are given in the following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x000  LANE_STATUS      RO     --          [0] locked, [2:1] bit offset, [3] word phase, [7:4]
                                           consecutive sync misses, stopping at 15
0x004  DELAY_TAP        RW     0x00000000  DELAYF taps, 7 bits per pair at [6:0], [14:8], [22:16],
                                           [30:24]; kept through an rx reset
0x008  UNLOCK_COUNT     RC     0x00000000  Flywheel unlocks
0x00C  SYNC_MISS_COUNT  RC     0x00000000  Sync misses while locked
0x010  PAIR_MISSES      RC     0x00000000  [8p+7:8p] flywheel positions, counted while locked, at
                                           which the eight bits of the sync pattern on pair p
                                           differ in at least one bit, each count stopping at
                                           255; a write clears all four
0x014  LANE_CONTROL     RW     0x00000000  [0] HOLD, a locked lane keeps its flywheel positions
                                           and does not unlock on sync misses; cleared by an rx
                                           reset
====== ================ ====== =========== =======================================================

A tap change is made by stepping the DELAYF one tap every 4 rx cycles, so a change of n taps reaches
the pins within 4n + 8 rx cycles of the write, at most 3.7 µs. DELAY_TAP reads back the requested
taps at once, not the position reached. After configuration every DELAYF starts at tap 64 and is
stepped in the same way to the reset value 0, which it reaches within 270 rx cycles (1.93 µs) of the
first rx clock edge. When HOLD is cleared, a lane whose consecutive misses (LANE_STATUS bits 7:4)
are 3 or more unlocks at its next sync miss.

The registers from offset 0x100 serve all lanes. They are given in the following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x100  DELAY_TAP_ALL    WO     --          [6:0] tap written to all 16 pairs, which every lane's
                                           DELAY_TAP then reads back; reads 0
0x104  INPUT_ORDER      RW     0x00000000  [0] REVERSED, 0 takes Q0 of each pair's IDDRX2F as the
                                           earliest bit and 1 takes Q3; kept through an rx reset
====== ================ ====== =========== =======================================================

A write that changes INPUT_ORDER unlocks every locked lane within four rx cycles, even with HOLD
set, and the lanes hunt again. Each unlock is counted in UNLOCK_COUNT like any other. A write of
the value already set has no effect.

4.3 dec Window
--------------

Lane l uses offsets 0x40 x l for its deframer and decoder. The dec registers are given in the
following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x000  HEADER_ERRORS    RC     0x00000000  Super-block headers failing their check
0x004  CODEWORDS        RC     0x00000000  Codewords decoded
0x008  CORRECTED        RC     0x00000000  Symbols corrected
0x00C  UNCORRECTABLE    RC     0x00000000  Uncorrectable codewords
0x010  FIFO_LEVEL       RO     --          [9:0] rx to dec FIFO level, [25:16] highest level since
                                           the last read of this register
0x100  EXTRACT_STATUS   RO     --          [0] link up, [1] lanes matched, [2] waiting for a clean
                                           picture (1 from link-down until the first clean
                                           picture), [3] write hold-off running, [7:4] slice
                                           count of the current picture, 4 or 8 once its clean
                                           parameter set is taken, and 0 from a picture start
                                           until then, after line starts that show more than a
                                           whole picture lost, and while the link is down,
                                           [15:8] current PIC, [29:16] current LC
0x104  PICTURES         RC     0x00000000  Pictures started
0x108  LINES            RC     0x00000000  Line starts recovered
0x10C  CHUNKS           RC     0x00000000  Chunks written whole into the queues, counted at
                                           their last payload beat
0x110  PACKET_ERRORS    RC     0x00000000  Invalid headers, and chunks out of order or refused
                                           at acceptance (SLICE at or above the slice count, or
                                           LEN above 3,840 / slice count) in a picture being
                                           queued (specification, section 4.4)
0x114  BAD_BLOCKS       RC     0x00000000  Blocks with an uncorrectable codeword
0x118  BLANKED_PICTURES RC     0x00000000  Pictures started since link-up that a blanking rule
                                           blanks, whole or from some line on, each counted
                                           once
0x11C  DESKEW_LEVEL     RO     --          [9:0] highest deskew FIFO level since the last read
====== ================ ====== =========== =======================================================

4.4 Field Diagnostics
---------------------

The field diagnostics use the dec window from offset 0x800 (specification, section 4.9). Their
registers are given in the following table. An offset from 0x800 that is not listed ends with
status 0x83.

====== =================== ====== =========== ====================================================
Offset Name                Access Reset       Content
====== =================== ====== =========== ====================================================
0x800  PLAYBACK_CONTROL    RW     0x00280000  [0] ENABLE, [1] LOOP, [7:4] LAST pattern block,
                                              [11:8] FILL block, [23:16] SPACE, fill blocks
                                              between passes (at least 40 used)
0x804  PLAYBACK_ADDRESS    RW     0x00000000  [13:0] entry address: [13:12] lane, [11:8] block,
                                              [7:0] column; advances by one after each
                                              PLAYBACK_DATA access, 16,383 wrapping to 0
0x808  PLAYBACK_DATA       RW     --          Column at PLAYBACK_ADDRESS
0x80C  PLAYBACK_STATUS     RO     0x00000000  [0] playback on, following ENABLE, [15:8] passes
                                              ended, modulo 256
0x810  CAPTURE_CONTROL     RW     0x02000004  [0] ARM, write 1 to arm, reads 1 while armed and
                                              not triggered, [1] TRIGGERED (RO), [2] trigger on
                                              an uncorrectable codeword, [3] TRIGGER_NOW (write
                                              1, reads 0), [4] DONE (RO), every lane stopped
                                              and CAPTURE_TRIGGER[25] set, [26:16] POST entries
                                              after the trigger
0x814  CAPTURE_ADDRESS     RW     0x00000000  [12:0] entry address: [12:11] lane, [10:0] entry,
                                              0 the oldest kept; a write restarts at the column
                                              word
0x818  CAPTURE_DATA        RO     --          Column word, then tag word, of the entry at
                                              CAPTURE_ADDRESS; the address advances after the
                                              tag word
0x81C  CAPTURE_TRIGGER     RO     0x00000000  [7:0] super-block count and [9:8] block index of
                                              the triggering block, [11:10] lowest lane with an
                                              uncorrectable codeword in that block, [15:12] its
                                              codeword flags, [19:16] every lane with an
                                              uncorrectable codeword in that block, [20]
                                              triggered by TRIGGER_NOW, [24:21]
                                              CAPTURE_PICTURE[11:8], [25] LANES_TAKEN, every
                                              lane's report of the block taken or passed over
                                              (1 at once for TRIGGER_NOW alone), [26] STATE_TAKEN,
                                              CAPTURE_LINE, CAPTURE_PICTURE and
                                              CAPTURE_AFFECTED taken, [27] NEXT_TAKEN,
                                              CAPTURE_NEXT taken
0x820  CAPTURE_KEPT        RO     0x00000000  Lane l at 0x820 + 4 x l: [11:0] entries written
                                              since the last arm, or since the dec reset before
                                              the first arm, stopping at 2,048
0x830  METER_WINDOW        RW     0x04000000  Window length in dec cycles, at least 256 used
0x834  CAPTURE_FLAGS       RO     0x00000000  [4l+3:4l] codeword flags of lane l in the
                                              triggering block, [16+l] report of lane l taken
0x840  METER_NUMBER        RO     0x00000000  Lane l at 0x840 + 0x10 x l: number of the last
                                              published window, 0 before the first; a read takes
                                              the snapshot of the lane's counts
0x844  METER_CODEWORDS     RO     0x00000000  Codewords of the snapshot window, lane l at +0x10 l
0x848  METER_CORRECTED     RO     0x00000000  Corrected symbols of the snapshot window
0x84C  METER_UNCORRECTABLE RO     0x00000000  Uncorrectable codewords of the snapshot window
0x880  CAPTURE_LINE        RO     0x00000000  Newest started line at the triggering block: [13:0]
                                              LC, [25:14] LN, [26] a line has started since
                                              link-up
0x884  CAPTURE_PICTURE     RO     0x00000000  Current picture at the triggering block: [7:0]
                                              PIC, [11:8] slice count, 4 or 8, 0 without a
                                              clean parameter set, [15:12] slice count held
                                              when the picture began, [27:16] TOTAL of its
                                              clean parameter set (low 12 bits), 0 without one,
                                              [28] the picture is being queued
                                              (specification, section 4.4), [29] it is
                                              blanked from some line on
0x888  CAPTURE_AFFECTED    RO     0x00000000  First affected line of blanking rule 1 at the
                                              triggering block: [13:0] LC, [21:14] PIC, [22]
                                              valid
0x88C  CAPTURE_NEXT        RO     0x00000000  First recovered line start after the triggering
                                              block: [13:0] LC, [14] PS, [15] inferred from
                                              TOTAL (rule 3), [23:16] blocks after the
                                              triggering block, stopping at 255
0x8A0  HISTOGRAM_CLEAR     WO     --          [3:0] a 1 clears every bin of that lane; reads 0
0x900  HISTOGRAM           RO     0x00000000  Lane l, bin b at 0x900 + 0x40 x l + 4 x b: bins 0
                                              to 8 count codewords with that many corrected
                                              symbols, bin 9 uncorrectable codewords
====== =================== ====== =========== ====================================================

The tag word of a capture entry holds the entry's bits 35:32 in [3:0] ([0] column 0 of a block,
[2:1] block index, [3] bit 0 of the super-block count) and its lane and entry number in [28:16].
After the trigger, entry 2,047 - POST of each lane is the last one written before the trigger cycle,
and entries beyond CAPTURE_KEPT counted from the newest are older than the arm.

A decoder reports a block in the cycle in which the block's column 0 leaves it, with the block's tag
and its four codeword flags. The triggering block is the block of the lowest lane that reports an
uncorrectable codeword in the trigger cycle. Each lane's flags in CAPTURE_TRIGGER and CAPTURE_FLAGS
come from that lane's report of the triggering block, whether the report came before the trigger
cycle, in it or after it. A lane that reported the block before the trigger is found among its last
three reports, which covers a lane up to two blocks ahead of the triggering lane. A lane that
reports the block later is taken at that report, and a lane that reports a later block first is
passed over, with its flags read as 0 and bit 16 + l of CAPTURE_FLAGS clear. Bits 11:10, 15:12 and
19:16 of CAPTURE_TRIGGER therefore change as late lanes are taken, and are final once LANES_TAKEN is
set. TRIGGER_NOW alone names no block and takes no lane report, so bits 19:0 of CAPTURE_TRIGGER and
CAPTURE_FLAGS read 0 and LANES_TAKEN is set at once.

CAPTURE_LINE, CAPTURE_PICTURE and CAPTURE_AFFECTED hold the extractor state at the start of the
triggering block, that is when beat 0 of that block reaches the extractor's line-state stage, before
any change that the block makes. The block is the first one that the extractor starts after the
trigger with the triggering block's super-block count and block index. After TRIGGER_NOW alone it is
the first block that the extractor starts after the trigger, whatever its tag, and the state is not
taken at all when the link is down in the trigger cycle, even if the link comes up before the read.
The state is not taken, and STATE_TAKEN stays 0, when the link is down at that block or goes down
after the trigger and before it, or when the extractor starts a later block first. CAPTURE_AFFECTED
names the line that blanking rule 1 would take for a bad block at that point (specification,
section 5.3), also when the block is good.

CAPTURE_NEXT is taken at the first recovered line start in a block that the extractor starts after
the triggering block, while the link stays up. Its block count is 1 for the block right after the
triggering block. The register reaches the next line start at the longest line (7,600 tx cycles,
about 15 blocks), which the rings cannot hold.

While the extractor has no current picture (from link-up to the first recovered or inferred picture
start, and after line starts that show more than a whole picture lost), the slice count, TOTAL and
bits 28 and 29 of CAPTURE_PICTURE read 0. PIC is the extractor's picture number: the previous PIC
plus one from a picture start until the picture's parameter packet is taken, then the packet's PIC,
and it is kept across lost line starts. LN counts from 0 at a picture start and at a line start that
shows a whole picture lost. An arm clears CAPTURE_TRIGGER, CAPTURE_FLAGS and the four state
registers. When TRIGGER_NOW and a decoder trigger fall in the same cycle, the record holds the
decoder's fields with bit 20 set.

The recompute of a capture (specification, section 4.9.2) reports the blanking decision of the bad
block as not recomputed in the following conditions, and in no others.

1. More than one picture start, recovered or inferred from TOTAL, lies in the kept blocks before
   the bad block, and the decision depends on the slice count of the first kept picture. The
   record holds the slice counts of the current picture and of the one before it only.
2. A line start was lost in an earlier bad block of the kept blocks, neither the kept blocks nor
   the record give the LN and TOTAL that tell whether it was a picture start, and the decision
   depends on the slice count of the first kept picture.
3. The line being filled at the bad block has no chunk in the kept blocks, and CAPTURE_AFFECTED
   names a line other than the newest line. The kept blocks cannot show that the older line was
   incomplete.
4. The timing word of the bad block is lost, its picture has no clean parameter set, and neither
   the last clean parameter packet nor a chunk header of a later line after the bad block is
   kept. The extractor then continues the line numbers from the TOTAL of the last clean set, which
   the record does not hold.
5. The timing word of the bad block is lost, NEXT_TAKEN is 0 because the link went down before
   the next line start was recovered, and no later line start is kept.

The capture holds no link state. When STATE_TAKEN is 0 the link was down at the bad block, there
is no blanking decision, and the blocks are only decoded. A link-up inside the kept blocks before
the bad block is not seen, so lines that started before it are replayed as if the extractor had
taken them, and the recompute reports where they differ from the record.

Where a host access meets a hardware update on one register or memory, the outcome is given in the
following table. The cycle of an access is the dec cycle in which its request reaches the
diagnostics' register port, and a hardware update's cycle is the one in which its cause reaches
the diagnostics, for example a decoder's verdict with column 254.

The play port reads a column once each time it is sent, 4 dec cycles before the cycle in which
the column leaves the diagnostics as a playback entry (playback_valid asserted at the diagnostics'
ports with the column in playback_entry of its lane). That earlier cycle is called the cycle of
the read of the column.

========================================= ========================================================
Meeting                                   Outcome
========================================= ========================================================
PLAYBACK_DATA write while playback is on  The column is written at once. A pass whose read of
                                          the column is in the cycle of the write or later sends
                                          the new column, and a pass whose read is before it
                                          sends the old one. A write one cycle before the read
                                          or in the cycle of the read therefore sends the new
                                          column in that pass, and a write one cycle after the
                                          read sends the old one. Every later pass sends the
                                          new column.
PLAYBACK_CONTROL write while playback is  A change of ENABLE is a switch and takes the link
on                                        down. Other fields are read at the next pass or
                                          spacing start.
Arm in the cycle of a trigger             The arm wins. TRIGGERED stays clear and the trigger
                                          is not taken.
CAPTURE_DATA read before DONE             The entry is read as it is at that moment. Its content
                                          and the kept count can change before DONE. While a ring
                                          runs, the entries of a read whose request reaches the
                                          diagnostics in cycle R are numbered from the columns
                                          that reached the diagnostics before cycle R - 2, entry 0
                                          being the oldest of them still kept. A column enters its
                                          ring two cycles after it reaches the diagnostics, so the
                                          columns that reached the diagnostics in R - 2 and R - 1,
                                          where there are any, have overwritten the oldest entries
                                          in that order and are returned in their place.
METER_WINDOW write                        The window in progress ends without being published
                                          and a new window of the new length starts in the
                                          second cycle after the write. A window ending in the
                                          cycle of the write or in the cycle after it is
                                          published first.
METER_NUMBER read as a window ends        The snapshot takes the window just published.
HISTOGRAM_CLEAR against an increment      Verdicts of blocks that ended before the cycle of the
                                          clear are cleared, those of later blocks counted,
                                          so an increment in the cycle of the clear is kept.
Any access while dec is in reset          Ends with status 0x82 and is not sent (section 3).
                                          The reset clears every diagnostics register to its
                                          reset value, so playback stops, the capture is
                                          disarmed and the meters restart. Both memories keep
                                          their content, and the histograms are cleared.
First-cycle access after a dec reset      Served normally, with the reset values above.
========================================= ========================================================

4.5 tx Window
-------------

The tx registers are given in the following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x000  TIMING_STATUS    RO     --          [0] freewheeling, [1] following events (always the
                                           inverse of bit 0), [15:8] output PIC, [27:16] output
                                           LN; PIC reads 0xFF and LN 0 before the first line
0x004  LINE_PERIOD      RO     --          Last measured line period in tx cycles
0x008  PICTURE_LINES    RO     --          Last measured lines per picture
0x00C  DEFAULT_PERIOD   RW     597         Line period used after a tx reset, in tx cycles
0x010  DEFAULT_LINES    RW     2250        Lines per picture used after a tx reset
0x014  OUTPUT_LINES     RC     0x00000000  Lines started
0x018  BLANK_LINES      RC     0x00000000  Lines blanked
0x01C  FREEWHEEL_LINES  RC     0x00000000  Lines started without a due event
0x020  PICTURES_SENT    RC     0x00000000  Output pictures sent unblanked
0x024  LINE_CUTS        RC     0x00000000  Lines started while the previous line was still being
                                           sent
0x028  QUEUE_LINES      RO     --          [5:0] highest number of lines waiting in the generator,
                                           timing events received and not yet started, since
                                           the last read of this register
0x02C  OUTPUT_ORDER     RW     0x00000000  [0] REVERSED, 0 sends bit 4p+3 of each output word on
                                           D0 of the pair's ODDRX2F, which is taken to leave
                                           first, and 1 sends it on D3; the forwarded clock
                                           pattern of both links follows
====== ================ ====== =========== =======================================================

DEFAULT_PERIOD, DEFAULT_LINES and OUTPUT_ORDER are kept through a tx reset, so the values the host
wrote apply after it. DEFAULT_PERIOD and DEFAULT_LINES hold 32 bits and are used saturated at 65,535
and 4,095, and a line period below 64 cycles is used as 64. A change of OUTPUT_ORDER reaches the
gearboxes two tx cycles after the write reaches the tx registers, so the line being sent at that
moment can be corrupted at the pins. Until the host writes OUTPUT_ORDER after a configuration, every
output line is sent with the reset value.

5 Input Bring-Up
================

The input budget of the specification (section 10.8) holds only while the DELAYF tap of each pair
centres its sampling point in the data eye and INPUT_ORDER matches the IDDRX2F. The board's
microcontroller finds the order and the taps after configuration, and again whenever the lanes fail
to lock, with the following sequence. A tap step is 25 ps, so the 128 taps span 1.8 bit times, and
the eye of one bit appears once at the lane's bit offset. Times are given at the nominal
super-block of 14.6 µs.

1. Coarse lock. Write 0 to INPUT_ORDER. For a common tap t of 0, 4, 8 and so on to 124, write t to
   DELAY_TAP_ALL, write each lane's PAIR_MISSES to clear it, wait three super-blocks (44 µs) from
   the tap write and read LANE_STATUS and PAIR_MISSES of every lane. A tap counts for a lane only
   when the lane is locked and all four of its pair counts are 0, because the flywheel's tolerance
   of four wrong sync bits keeps a lane locked with one pair a bit off. When no tap counts for any
   lane, write 1 to INPUT_ORDER and run the taps again. When no tap counts for any lane with either
   order, the firmware reports a failure and stops. Otherwise, for each lane, take the middle tap
   of its longest run of counting taps, and write it to all four pairs of that lane through
   DELAY_TAP. Of two runs of equal length, take the one whose middle lies nearer tap 62, because
   a run at either end of the taps can be an eye cut short by the end of the delay line.
2. Hold. Wait until every lane is locked, which here means LANE_STATUS bit 0 set and bits 7:4
   zero, read at least one super-block after the taps were written, so that a lane still locked
   at an old bit offset is not taken. Then set HOLD in every lane's LANE_CONTROL. The flywheel
   positions stay valid while single pairs sample outside their eye.
3. Sweep. For t of 0 to 124 in steps of 4, write t to DELAY_TAP_ALL, wait one super-block, write
   each lane's PAIR_MISSES to clear it, wait four super-blocks and read PAIR_MISSES of every lane.
   Each pair's count is the number of its four sync patterns that were received wrong at tap t.
4. Centre. For each pair, take the middle tap of its longest run of taps with a count of 0, of
   two equal runs the one nearer tap 62, and write the 16 taps through DELAY_TAP.
5. Check. Clear HOLD, wait until every lane is locked, clear SYNC_MISS_COUNT, PAIR_MISSES and each
   lane's UNCORRECTABLE, and read them again after 16 super-blocks. All must be 0.

The order belongs to the IDDRX2F cells, so it is the same for every lane, and a lane that locks
with one order settles it. The write of 1 unlocks any lane still locked from the first run
(section 4.2), so the second run starts from hunting lanes.

The procedure does not depend on the direction in which a DELAYF moves for a given DIRECTION. The
receiver loads every DELAYF at tap 64 and steps it from there (specification, section 4.1), so with
the other direction a requested tap t gives tap 127 - t. Both tap runs still visit every tap once,
a run of good taps is still a run, and its middle still maps to the middle of the eye, so the taps
found centre the sampling point either way. Only the taps read back through DELAY_TAP differ from
the delays they give.

A run of zero counts shorter than 8 taps (200 ps) shows an eye narrower than the budget assumes
(assumed A1 and A2 of the specification) and is reported by the firmware rather than used. While
HOLD is set and a pair is off its eye, the lane's data is wrong, so the link goes down on
uncorrectable codewords and the outputs send blank lines.

6 Changes from Release 1.0
==========================

Release 2.0 carries pictures of four or eight slices per line. It changes the registers below,
which section 4 gives in full, and every other register and rule of this document is that of
release 1.0. The specification lists every change of the release in its section 14.

- VERSION reads 0x00020000 (section 4.1).
- EXTRACT_STATUS bits 7:4 give the slice count of the current picture, where they read 0 in
  release 1.0 (section 4.3).
- PACKET_ERRORS also counts chunks refused at acceptance in a picture being queued (section 4.3).
- CAPTURE_TRIGGER bits 24:21 give the slice count of the extractor's current picture at the
  trigger, where they read 0 in release 1.0 (section 4.4).

7 Changes from Release 2.1
==========================

Release 2.2 keeps the link and output formats, registers, pins and clocks of release 2.1. The
specification lists every change of the release in its section 16.

- VERSION reads 0x00020200, and the bitstream carries the same value as its JTAG USERCODE
  (section 4.1).
- Section 4.4 now states two outcomes of TRIGGER_NOW alone that release 2.1 already had. Bits 19:0
  of CAPTURE_TRIGGER read 0, and the state is not taken when the link is down in the trigger
  cycle, even if it comes up before the read.

8 Changes from Release 2.0
==========================

Release 2.1 keeps the link and output formats, pins and clocks of release 2.0. It changes the
registers and rules below, which the sections named give in full, and the specification lists
every change of the release in its section 15.

- VERSION reads 0x00020100 (section 4.1).
- INPUT_ORDER (section 4.2) selects the bit order of the IDDRX2F, and a change of it unlocks every
  lane.
- OUTPUT_ORDER (section 4.5) selects the bit order of the ODDRX2F for the data and the forwarded
  clock of both links.
- After configuration every DELAYF starts at tap 64 and is stepped to DELAY_TAP (section 4.2).
- The bring-up procedure finds the input order in its coarse step, and of two runs of taps of
  equal length it takes the one nearer the middle of the taps (section 5).
- EXTRACT_STATUS bits 7:4 read 0 also after line starts that show more than a whole picture lost
  (section 4.3).
- CAPTURE_TRIGGER takes each lane's flags from its report of the triggering block, before or after
  the trigger cycle, takes the slice count at the start of the triggering block at the extractor,
  and adds LANES_TAKEN, STATE_TAKEN and NEXT_TAKEN. DONE waits for LANES_TAKEN (section 4.4).
- CAPTURE_FLAGS, CAPTURE_LINE, CAPTURE_PICTURE, CAPTURE_AFFECTED and CAPTURE_NEXT are new, and the
  conditions that the recompute of a capture cannot decide are listed (section 4.4).
- A PLAYBACK_DATA write in the cycle of the read of its column, or earlier, sends the new column in
  that pass, where release 2.0 left the order free. A CAPTURE_DATA read of the entry that the
  running ring writes in that cycle returns the word being written (section 4.4).

9 Changes from Release 2.2
==========================

Release 2.2.1 keeps the registers, ports and frames of release 2.2, and the specification lists its
changes in section 17.

- VERSION reads 0x00020201, and the bitstream carries the same value as its JTAG USERCODE
  (section 4.1).
- STATUS[11:8] reads 0 while rx is in reset, and LINK_EVENTS[1] is set when the lanes unlock at
  that reset (section 4.1).
- CODEWORDS, CORRECTED, UNCORRECTABLE, the meters, the histograms and the capture keep counting
  while the link reset bit or a tx reset is held (sections 4.3 and 4.4).
- PICTURES, BLANKED_PICTURES and the capture record count a picture start inferred from the TOTAL
  of the last clean set (sections 4.3 and 4.4).

10 Changes from Release 2.2.1
=============================

Release 2.2.2 keeps the registers, ports and frames of release 2.2.1, and the specification lists
its changes in section 18.

- VERSION reads 0x00020202, and the bitstream carries the same value as its JTAG USERCODE
  (section 4.1).
- PICTURES, BLANKED_PICTURES, EXTRACT_STATUS and the capture record count and number a picture
  start lost inside a picture that was itself inferred from TOTAL (sections 4.3 and 4.4).
