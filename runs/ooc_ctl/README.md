# Host Port: Out-of-Context Runs

## 1 Design

The host port group contains the SPI slave, the register bus with the ctl window and the ctl
side of the three register bridges, and the supervisor. Its top module `host_port` runs on
ctl_clk (50 MHz) and was placed and routed alone at 67 MHz, a third above that clock. The
destination side of a bridge (`bus_bridge_target`) is instantiated in the rx, dec and tx
domains, so it was also timed alone, at 187 MHz, a third above rx_clk and tx_clk.

Both runs used the unit flow with the static placer:

```
flow/ooc.sh host_port 67 build/ctl/ooc_seed1 1 rtl/common/splitter_pkg.sv rtl/ctl/host_pkg.sv \
    rtl/common/sync_bit.sv rtl/ctl/bus_bridge.sv rtl/ctl/spi_slave.sv rtl/ctl/register_bus.sv \
    rtl/ctl/supervisor.sv rtl/ctl/host_port.sv
flow/ooc.sh bus_bridge_target 187 build/ctl/ooc_target 1 rtl/common/splitter_pkg.sv \
    rtl/common/sync_bit.sv rtl/ctl/bus_bridge_target.sv
```

## 2 Results

The routed figures of the final sources are given in the following table. Seeds 2 and 3 of
`host_port` were run with the same command and output folders `ooc_seed2` and `ooc_seed3`.

| Unit              | Seed | Target  | Routed Fmax | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB |
|-------------------|------|---------|-------------|------|-------|------------|--------------|
| host_port         | 1    | 67 MHz  | 150.53 MHz  | 740  | 50    | 690        | 882          |
| host_port         | 2    | 67 MHz  | 150.17 MHz  | 740  | 50    | 690        | 882          |
| host_port         | 3    | 67 MHz  | 155.38 MHz  | 740  | 50    | 690        | 882          |
| bus_bridge_target | 1    | 187 MHz | 357.02 MHz  | 14   | 0     | 87         | 15           |

The group with its three destination bridges uses about 930 TRELLIS_COMB cells against the
estimate of 1,200 LUTs and no EBR. No run reported a warning.

The critical path of seed 1 runs from the receive clock start-up state through the rx
availability decode into the clock enable of the bridge status register:

```
Info:   clk-to-q  0.46  0.46 Source supervision.start_state_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  1.54 Source supervision.clock_absent_LUT4_Z.F
Info:      logic  0.21  3.22 Source registers.g_bridge[0].bridge.status_LUT4_C_Z_LUT4_Z_1.F
Info:      setup  0.00  6.64 Source registers.g_bridge[0].bridge.status_TRELLIS_FF_Q.CE
Info: 1.50 ns logic, 5.14 ns routing
Info: Max frequency for clock 'clk': 150.53 MHz (PASS at 67.00 MHz)
```

## 3 History

A first run of `host_port` (seed 1) passed at 143.74 MHz. The sources were then changed for
other reasons. Enumerated values chosen by a conditional operator were rewritten as `if`
statements, because Icarus rejects them without a cast. The request pulse of the destination
bridge was gated with its reset, because a reset asserted after the request was taken met the
pulse in its first cycle in the smoke testbench. Timing was never at risk. The two runs compare
as follows.

| Run               | Routed Fmax | LUT4 | CCU2C | TRELLIS_FF |
|-------------------|-------------|------|-------|------------|
| First, seed 1     | 143.74 MHz  | 737  | 50    | 690        |
| Final, seed 1     | 150.53 MHz  | 740  | 50    | 690        |
| 6fd0738, seed 1   | 155.74 MHz  | 929  | -     | 723        |

The last row is `make ooc` on commit 6fd0738, with the SPI repeat frames and the supervisor's
separate rx-side link-down output. LUT4 there counts every LUT of the unit, CCU2C included.

## 4 Not Checked

These runs time one clock only. The handshake payloads, the synchronizer inputs and the
asynchronous set paths from board_rst_n and the PLL lock inputs cross clocks, so nextpnr does
not time them here. Their bounds must come from the routed delays of the whole design. The
runs report no hold figure. MISO timing at the pin (at most 80 ns after the SCK edge) is not
covered by an out-of-context run. By construction the MISO register changes at most three ctl
cycles (60 ns) after the edge, and the pad delays must fit in the remaining 20 ns.
