# ============================================================================
# splitter.lpf    Pin, bank and clock constraints, LFE5U-85F CABGA554
# ============================================================================
# Banks 2, 3 and 6 run at VCCIO 2.5 V, bank 1 at 3.3 V. Every LVDS port names
# the true ball of its pair, and the complement ball follows in the comment.

# ----------------------------------------------------------------------------
# Forwarded clock, bank 6
# ----------------------------------------------------------------------------
LOCATE COMP "fclk_p"      SITE "H2";    # PCLKT6_0, complement H1
IOBUF PORT "fclk_p"       IO_TYPE=LVDS;
FREQUENCY PORT "fclk_p"   280 MHZ;

# ----------------------------------------------------------------------------
# Receive lanes, bank 6, pair index 4*lane+pair
# ----------------------------------------------------------------------------
# lane 0
LOCATE COMP "lane_p[0]"   SITE "K2";    # complement J1
LOCATE COMP "lane_p[1]"   SITE "K3";    # complement L3
LOCATE COMP "lane_p[2]"   SITE "L2";    # complement M1
LOCATE COMP "lane_p[3]"   SITE "K1";    # complement L1
# lane 1
LOCATE COMP "lane_p[4]"   SITE "P4";    # complement P5
LOCATE COMP "lane_p[5]"   SITE "P6";    # complement N4
LOCATE COMP "lane_p[6]"   SITE "R4";    # complement T5
LOCATE COMP "lane_p[7]"   SITE "R6";    # complement T4
# lane 2
LOCATE COMP "lane_p[8]"   SITE "V4";    # complement U5
LOCATE COMP "lane_p[9]"   SITE "U6";    # complement U4
LOCATE COMP "lane_p[10]"  SITE "W4";    # complement V6
LOCATE COMP "lane_p[11]"  SITE "W5";    # complement W6
# lane 3
LOCATE COMP "lane_p[12]"  SITE "T3";    # complement U3
LOCATE COMP "lane_p[13]"  SITE "R3";    # complement P3
LOCATE COMP "lane_p[14]"  SITE "P2";    # complement P1
LOCATE COMP "lane_p[15]"  SITE "T2";    # complement R1

IOBUF PORT "lane_p[0]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[1]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[2]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[3]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[4]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[5]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[6]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[7]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[8]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[9]"    IO_TYPE=LVDS;
IOBUF PORT "lane_p[10]"   IO_TYPE=LVDS;
IOBUF PORT "lane_p[11]"   IO_TYPE=LVDS;
IOBUF PORT "lane_p[12]"   IO_TYPE=LVDS;
IOBUF PORT "lane_p[13]"   IO_TYPE=LVDS;
IOBUF PORT "lane_p[14]"   IO_TYPE=LVDS;
IOBUF PORT "lane_p[15]"   IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# Output link 1, data in bank 2 and clock in bank 3, A/B pairs
# ----------------------------------------------------------------------------
LOCATE COMP "out1_d_p[0]" SITE "C25";   # complement C26
LOCATE COMP "out1_d_p[1]" SITE "D23";   # complement D24
LOCATE COMP "out1_d_p[2]" SITE "D25";   # complement E26
LOCATE COMP "out1_d_p[3]" SITE "F25";   # complement F26
LOCATE COMP "out1_d_p[4]" SITE "F22";   # complement F23
LOCATE COMP "out1_d_p[5]" SITE "J21";   # complement K21
LOCATE COMP "out1_d_p[6]" SITE "K22";   # complement J23
LOCATE COMP "out1_d_p[7]" SITE "K23";   # complement L23
LOCATE COMP "out1_clk_p"  SITE "H24";   # complement J24

IOBUF PORT "out1_d_p[0]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[1]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[2]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[3]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[4]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[5]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[6]"  IO_TYPE=LVDS;
IOBUF PORT "out1_d_p[7]"  IO_TYPE=LVDS;
IOBUF PORT "out1_clk_p"   IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# Output link 0, bank 3, A/B pairs
# ----------------------------------------------------------------------------
LOCATE COMP "out0_clk_p"  SITE "K25";   # complement J26
LOCATE COMP "out0_d_p[0]" SITE "L25";   # complement M26
LOCATE COMP "out0_d_p[1]" SITE "P23";   # complement P22
LOCATE COMP "out0_d_p[2]" SITE "R23";   # complement T22
LOCATE COMP "out0_d_p[3]" SITE "V23";   # complement U22
LOCATE COMP "out0_d_p[4]" SITE "W23";   # complement V21
LOCATE COMP "out0_d_p[5]" SITE "T24";   # complement U24
LOCATE COMP "out0_d_p[6]" SITE "P25";   # complement P26
LOCATE COMP "out0_d_p[7]" SITE "V26";   # complement U25

IOBUF PORT "out0_clk_p"   IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[0]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[1]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[2]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[3]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[4]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[5]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[6]"  IO_TYPE=LVDS;
IOBUF PORT "out0_d_p[7]"  IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# Local reference clock, bank 1
# ----------------------------------------------------------------------------
LOCATE COMP "ref_clk"     SITE "A24";   # URC_GPLL1T_IN
IOBUF PORT "ref_clk"      IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "ref_clk"  25 MHZ;

# ----------------------------------------------------------------------------
# Derived clocks
# ----------------------------------------------------------------------------
# nextpnr derives every internal clock from the two port frequencies above:
#   dec_clk  75 MHz   PLL B CLKOP
#   ctl_clk  50 MHz   PLL B CLKOS
#   eclk_tx 280 MHz   PLL A CLKOP through ECLKSYNCB
#   tx_clk  140 MHz   CLKDIVF /2 of eclk_tx
#   rx_clk  140 MHz   CLKDIVF /2 of the forwarded clock
# FREQUENCY NET lines are not used, because nextpnr skips one whose net is
# renamed in synthesis and the clock would then go unconstrained.

# ----------------------------------------------------------------------------
# Host SPI and board reset, bank 1
# ----------------------------------------------------------------------------
LOCATE COMP "board_rst_n" SITE "A23";
LOCATE COMP "spi_sck"     SITE "D13";   # PCLKT1_0
LOCATE COMP "spi_cs_n"    SITE "D14";
LOCATE COMP "spi_mosi"    SITE "C13";
LOCATE COMP "spi_miso"    SITE "C14";

IOBUF PORT "board_rst_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck"      IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n"     IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi"     IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso"     IO_TYPE=LVCMOS33 PULLMODE=UP   DRIVE=8 SLEWRATE=SLOW;

# ----------------------------------------------------------------------------
# Interrupt and sideband status, bank 1
# ----------------------------------------------------------------------------
LOCATE COMP "host_irq_n"   SITE "A21";
LOCATE COMP "link_up"      SITE "A22";
LOCATE COMP "blank_active" SITE "B21";
LOCATE COMP "picture_sync" SITE "C21";

IOBUF PORT "host_irq_n"   IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "link_up"      IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "blank_active" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "picture_sync" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
