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

A write is issued after the last data bit, and a read after the last address bit. The status byte
is 0x80 for a completed access, 0x81 for a time-out, 0x82 for a domain in reset or without clock
and 0x83 for an address that decodes to no register. Read data is zero unless the status is 0x80.
A frame with another command, or one that ends early, issues no access. If the access has not ended
by the status byte, which can only happen with spi_sck above 10 MHz, the status byte is 0x00. spi_miso changes within
80 ns after each rising edge of spi_sck, so the master has at least 20 ns of setup at 10 MHz.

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
0x004  VERSION          RO     0x00010000  Release 1.0
0x008  SCRATCH          RW     0x00000000  Free for host use
0x00C  CONTROL          RW     0x00000000  [0] rx reset, [1] dec reset, [2] tx reset, [3] link
                                           reset, held while set
0x010  STATUS           RO     --          [0] forwarded clock present, [1] PLL B lock, [2] PLL A
                                           lock, [3] rx in reset, [4] dec in reset, [5] tx in
                                           reset, [6] link up, [11:8] lanes locked, [12] blank
                                           active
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

A LINK_EVENTS bit set by hardware in the same cycle as a host write of 1 to it stays set. A write
to CONTROL that sets a reset bit takes effect in the cycle after the write completes, and the
access itself completes normally.

4.2 rx Window
-------------

Lane l uses offsets 0x40 x l. The rx registers are given in the following table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x000  LANE_STATUS      RO     --          [0] locked, [2:1] bit offset, [3] word phase, [7:4]
                                           consecutive sync misses
0x004  DELAY_TAP        RW     0x00000000  DELAYF taps, 7 bits per pair at [6:0], [14:8], [22:16],
                                           [30:24]; kept through an rx reset
0x008  UNLOCK_COUNT     RC     0x00000000  Flywheel unlocks
0x00C  SYNC_MISS_COUNT  RC     0x00000000  Sync misses while locked
====== ================ ====== =========== =======================================================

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
                                           picture), [15:8] current PIC, [29:16] current LC
0x104  PICTURES         RC     0x00000000  Pictures started
0x108  LINES            RC     0x00000000  Line starts recovered
0x10C  CHUNKS           RC     0x00000000  Chunks queued
0x110  PACKET_ERRORS    RC     0x00000000  Invalid headers, and chunks out of order in a picture
                                           being queued
0x114  BAD_BLOCKS       RC     0x00000000  Blocks with an uncorrectable codeword
0x118  BLANKED_PICTURES RC     0x00000000  Pictures with at least one blanked line
0x11C  DESKEW_LEVEL     RO     --          [9:0] highest deskew FIFO level since the last read
====== ================ ====== =========== =======================================================

The field diagnostics use the dec window from offset 0x800. They are given in the following
table.

====== ================ ====== =========== =======================================================
Offset Name             Access Reset       Content
====== ================ ====== =========== =======================================================
0x800  PLAYBACK_CONTROL RW     0x00000000  [0] enable, [1] loop, [6:4] last super-block (0 to 7)
0x804  PLAYBACK_ADDRESS RW     0x00000000  [12:0] column address (lane in [12:11]), incremented
                                           after each PLAYBACK_DATA access
0x808  PLAYBACK_DATA    RW     --          Column word at PLAYBACK_ADDRESS
0x810  CAPTURE_CONTROL  RW     0x00000004  [0] arm, [1] triggered (RO), [2] trigger on an
                                           uncorrectable codeword, [3] trigger now, [26:16]
                                           columns kept after the trigger
0x814  CAPTURE_ADDRESS  RW     0x00000000  [13:0] entry address, incremented after each read
0x818  CAPTURE_DATA     RO     --          Entry at CAPTURE_ADDRESS
0x840  METER            RO     --          Lane l at 0x840 + 0x10 x l: codewords, corrected
                                           symbols and uncorrectable codewords of the last
                                           completed window of 2^26 dec cycles, at +0, +4, +8
0x880  HISTOGRAM_SELECT RW     0x00000000  [1:0] lane, [11:8] bin (0 to 8 corrected, 9
                                           uncorrectable)
0x884  HISTOGRAM_DATA   RC     0x00000000  Codewords in the selected bin; a write clears all bins
                                           of the selected lane
====== ================ ====== =========== =======================================================

4.4 tx Window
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
0x00C  DEFAULT_PERIOD   RW     606         Line period used after a tx reset, in tx cycles
0x010  DEFAULT_LINES    RW     2250        Lines per picture used after a tx reset
0x014  OUTPUT_LINES     RC     0x00000000  Lines started
0x018  BLANK_LINES      RC     0x00000000  Lines blanked
0x01C  FREEWHEEL_LINES  RC     0x00000000  Lines started without a due event
0x020  PICTURES_SENT    RC     0x00000000  Output pictures sent unblanked
0x024  LINE_CUTS        RC     0x00000000  Lines started while the previous line was still being
                                           sent
====== ================ ====== =========== =======================================================

DEFAULT_PERIOD and DEFAULT_LINES are kept through a tx reset, so the values the host wrote apply
after it. They hold 32 bits and are used limited to 16 and 12 bits, and a line period below 64
cycles is used as 64.
