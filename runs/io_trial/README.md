# I/O ring trial

The trial top `io_trial_top` carries every port of the final pin plan, the three
I/O ring modules (`clock_gen`, `rx_io`, `tx_io`) and a little stand-in logic in
place of the core. It was synthesized, placed and routed against
`constraints/splitter.lpf` and packed, to show that the pin and bank plan and the
clocking of the I/O ring are legal on the LFE5U-85F-7 in CABGA554.

## Commands

```
export TMPDIR=/tmp
python3 flow/pin_check.py constraints/splitter.lpf
yosys -q -l build/io_trial/synth.log -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v \
    --empty-blackboxes rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/top/clock_gen.sv \
    rtl/top/rx_io.sv rtl/top/tx_io.sv rtl/top/io_trial_top.sv --top io_trial_top; \
    synth_ecp5 -nowidelut -top io_trial_top -json build/io_trial/io_trial_top.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/io_trial/io_trial_top.json \
    --lpf constraints/splitter.lpf --textcfg build/io_trial/io_trial_top.config \
    --report build/io_trial/report.json --log build/io_trial/pnr.log
ecppack --compress build/io_trial/io_trial_top.config build/io_trial/io_trial_top.bit
python3 flow/pin_check.py --netlist build/io_trial/io_trial_top.json --top io_trial_top
python3 flow/pin_table.py
```

No allow-fail or allow-unconstrained option was used. The default placer and
seed were used. Every step ended with exit status 0, and the bitstream
(299,695 bytes) packed.

## Results

The forwarded clock enters on PCLKT6_0 (H2) and reaches the bank 6 ECLKSYNCB
over dedicated routing. All 16 lane pairs fit in bank 6, so bank 7 is unused.
PLL A is placed at the upper right PLL, which the reference pin (A24,
URC_GPLL1T_IN) feeds directly. A single ECLKSYNCB in bank 3 drives the edge
clocks of both banks 2 and 3. Resource use from `pnr.log`:

```
Info: placed PLL 'clocks.pll_tx' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'clocks.pll_dec' at bel 'X124/Y94/EHXPLL_LR'
Info: Promoted 'eclk_tx' to bank 3 ECLK0.
Info: Promoted 'eclk_tx' to bank 2 ECLK0.
Info: Promoted 'receive.eclk_rx' to bank 6 ECLK0.
Info:           TRELLIS_IO:      45/    365    12%
Info:                 DCCA:       4/     56     7%
Info:              EHXPLLL:       2/      4    50%
Info:              IOLOGIC:      34/    224    15%
Info:              CLKDIVF:       2/      4    50%
Info:            ECLKSYNCB:       2/     10    20%
Info:      TRELLIS_ECLKBUF:       3/      8    37%
```

Only the two port frequencies (fclk_p 280 MHz, ref_clk 25 MHz) are given in the
LPF. nextpnr derives every internal clock from them through the PLLs, the
ECLKSYNCBs and the CLKDIVFs, as the following table shows. FREQUENCY NET lines
are not used, because nextpnr skips one whose net is renamed in synthesis.

| Clock   | Derived constraint | Source                 | Routed fmax |
|---------|--------------------|------------------------|-------------|
| rx_clk  | 140 MHz            | CLKDIVF /2 of fclk_p   | 167.31 MHz  |
| dec_clk | 75 MHz             | PLL B CLKOP            | 519.21 MHz  |
| ctl_clk | 50 MHz             | PLL B CLKOS            | 155.06 MHz  |
| tx_clk  | 140 MHz            | CLKDIVF /2 of eclk_tx  | 187.16 MHz  |
| eclk_rx, eclk_tx | 280 MHz   | ECLKSYNCB              | not timed   |

The fmax figures belong to the stand-in logic, not to the product.

## What failed first

Yosys first stopped with `unknown module 'EHXPLLL'`, because read_slang does not
see the ECP5 cell library. Loading the library with `read_verilog -lib` first
made every primitive parameter an error (`parameter 'CLKI_DIV' does not exist`).
Passing the library to read_slang as a library file with `--empty-blackboxes`
keeps the parameters and leaves the primitives as black boxes for synth_ecp5.

The first routed run met every clock, but tx_clk only just. The stand-in path
from dec_clk to the output words went left to right across the die in a single
tx_clk hop (6.26 ns of routing). One more tx_clk register stage fixed it.

| Run                          | tx_clk before routing | tx_clk routed |
|------------------------------|-----------------------|---------------|
| one tx stage after the cross | 93.64 MHz (FAIL)      | 141.84 MHz    |
| two tx stages                | 143.02 MHz            | 187.16 MHz    |

A copy of the LPF under `build/io_trial/bad/` was broken in nine ways (no ball,
ball outside the package, wrong bank, LVDS output on a C/D pair, ball used
twice, VCCIO conflict, forwarded clock off PCLKT6_0, unparsed statement, missing
port frequency). `pin_check.py` exited with status 1 on each, naming the fault.

## Not checked

- nextpnr does not time the IOLOGIC paths, so the 560 Mb/s capture window, the
  DELAYF tap range and the skew between the bank 2 and bank 3 edge clocks
  (bank 2 is fed through the neighbouring edge-clock connection) are not
  covered by this run.
- The DELAYF direction polarity and the IDDRX2F bit order (Q0 earliest) were
  taken from the vendor primitive descriptions. No primitive model was run.
- PLL B takes the reference through general routing down the right edge, so
  its input jitter is not known.
- Hold timing, other seeds and the stand-in clock crossings were not examined.
- The bitstream was not loaded on a board.
