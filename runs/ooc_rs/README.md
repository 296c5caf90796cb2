# Reed-Solomon Decoder, Out-of-Context Runs

## 1 Unit and Flow

The unit is `rs_decoder` (rtl/rs), one lane's RS(255,239) decoder on dec_clk. It was synthesized and placed alone with flow/ooc.sh at 100 MHz, a third above the 75 MHz dec_clk, on the LFE5U-85F-7 in CABGA554. Seeds 1, 2 and 3 were run side by side for every run. The tools were Yosys 0.69 (read_slang, synth_ecp5 -nowidelut) and nextpnr-ecp5 0.11 with the static placer.

```
flow/ooc.sh rs_decoder 100 build/rs/ooc_run5_seed1 1 \
    rtl/rs/rs_gf_pkg.sv rtl/rs/rs_ram.sv rtl/rs/rs_syndrome.sv \
    rtl/rs/rs_ribm.sv rtl/rs/rs_chien.sv rtl/rs/rs_decoder.sv
```

Every Fmax below is the routed figure, the last "Max frequency" line of the nextpnr log.

## 2 Results

The runs and their figures are listed in the following table.

| Run | Change before the run                          | TRELLIS_COMB | TRELLIS_FF | DP16KD | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 |
|-----|------------------------------------------------|-------------:|-----------:|-------:|------------:|------------:|------------:|
| 1   | first complete RTL                             | 5,842        | 4,515      | 3      | 105.90 MHz  | 109.91 MHz  | 106.94 MHz  |
| 2   | GF inverse split over two stages               | 5,836        | 4,599      | 3      | 127.68 MHz  | 128.77 MHz  | 128.35 MHz  |
| 3   | solver and Chien load strobes registered       | 5,825        | 4,604      | 3      | 140.77 MHz  | 126.25 MHz  | 139.78 MHz  |
| 4   | RTL restructured to compile in Icarus 13       | 5,812        | 4,572      | 3      | 124.36 MHz  | 141.16 MHz  | 136.74 MHz  |
| 5   | comments and signal names only                 | 5,812        | 4,572      | 3      | 141.66 MHz  | 138.39 MHz  | 140.65 MHz  |

Every run met 100 MHz on all three seeds. Runs 4 and 5 have the same logic, so the spread between them (124.36 to 141.66 MHz) is placement noise. Run 5 is the current RTL.

## 3 Worst Paths

Run 1 was limited in all three seeds by the inverse of the Forney denominator. The inverse through GF((2^4)^2) was mapped into nine LUT levels with 7.1 ns of routing.

```
clk-to-q  0.46  0.46 Source unit[3].chien.odd_sum_TRELLIS_FF_Q_5.Q
...       (nine LUT4 levels in unit[3].chien.denominator_inverse)
setup     0.00  9.44 Source unit[3].chien.denominator_inverse_TRELLIS_FF_Q_6.DI
2.33 ns logic, 7.11 ns routing
```

Run 2 was limited by the decode of the solver step counter into the load strobe of one Chien unit. The strobe net alone took 2.05 ns to reach its 136 loads.

```
clk-to-q  0.46  0.46 Source solve_step_TRELLIS_FF_Q_2.Q
routing   2.05  5.16 Net unit[1].load (72,52) -> (67,68)
setup     0.36  7.83 Source unit[1].chien.lambda_term_TRELLIS_FF_Q_22.LSR
1.86 ns logic, 5.98 ns routing
```

From run 3 on, the worst path starts at the read port of the error memory. The EBR is used without its output register, so clk-to-q alone is 4.85 to 5.05 ns. Two LUT levels (uncorrectable mask and XOR) follow before out_column. The worst case seen is run 4, seed 1.

```
clk-to-q  5.05  5.05 Source error_memory.memory.0.0.DOB8
logic     0.21  6.21 Source column_memory.memory.0.1_DOB8_LUT4_Z.F
routing   1.50  7.71 Net column_memory.memory.0.1_DOB8[3] (75,47) -> (75,63)
setup     0.00  8.04 Source out_column_TRELLIS_FF_Q_25.DI
5.46 ns logic, 2.58 ns routing
```

## 4 Causes and Fixes

The inverse of run 1 was split at the norm of the tower representation, so that the first stage maps into the tower basis and forms the norm, and the second inverts the norm and maps back. This adds one cycle to each Chien unit. The lowest output delay the decision schedule allows rose from 76 to 77 cycles, below the fixed OUTPUT_DELAY of 80.

The load strobes of run 2 were decoded from the step counter one cycle early and registered, so every strobe leaves a flip-flop. This removed two LUT levels from the net with the largest fan-out.

The memory read path of runs 3 to 5 was not changed, because it leaves at least 24% of margin at 100 MHz. A fabric register after the two memories would take it off the critical path. It costs one cycle, which still fits within OUTPUT_DELAY (the minimum would become 78).

## 5 Resources

The unit is compared with its estimate in the following table.

| Resource     | Run 5 | Estimate  |
|--------------|------:|----------:|
| TRELLIS_COMB | 5,812 | 6,000     |
| TRELLIS_FF   | 4,572 | not given |
| DP16KD       | 3     | 2         |
| MULT18X18D   | 0     | 0         |

The LUTs and flip-flops of the parts are given in the following table. Each part was synthesized alone, so the figures do not add up exactly to the whole unit.

| Part                                            | LUT4  | FF    |
|-------------------------------------------------|------:|------:|
| Syndrome bank, one codeword (four used)         | 184   | 128   |
| riBM solver with syndrome snapshot              | 3,086 | 2,623 |
| Chien and Forney unit, one codeword (four used) | 452   | 216   |

The third EBR holds the error values. The uncorrectable decision needs the root count over all 255 positions before column 0 of the block leaves, so the Chien search runs one block ahead of the output and its results wait in a 512 x 32 memory (one PDPW16KD) addressed by block parity. The column memory must keep each column for two block times plus OUTPUT_DELAY cycles, so it holds four blocks in 1,024 x 32 (two DP16KD). The two stores need at least 765 x 32 and 510 x 32 bits, which is 40,800 bits against the 36,864 bits of two EBRs.

## 6 Not Checked

The unit was placed alone, without the floorplan, the other lane chains or the dec_clk constraints of the full image, so its Fmax says nothing about the routed image. This flow does not report hold time. The EBR output registers were not tried, because Yosys does not infer them from the RTL.
