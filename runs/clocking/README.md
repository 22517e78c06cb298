# Clocking check on the LFE5U-85F-7 CABGA554

The check design (`flow/clocking/clocking_check.v`, run by `flow/clocking/run.sh`) holds the
whole clock plan with none of the logic. ADCs 0 and 1 enter on PCLK pins and go through ECLKSYNCB
and CLKDIVF /3.5. ADCs 2 and 3 enter on the GPLL input pins of the two left corner PLLs, whose
CLKOP (284.76 MHz) goes through ECLKSYNCB to the IDDR71B ECLK and whose CLKOS (81.36 MHz) is the
IDDR71B SCLK. All 20 lanes use IDDR71B. The reference PLL makes the drive edge clock (CLKOP through
ECLKSYNCB and CLKDIVF /3.5), clk_dp (CLKOS) and clk_loop (CLKOS2), and the 4 drive outputs and
8 rail gates use ODDR71B on bank 2. It was run with yosys 0.69 `synth_ecp5` and nextpnr-ecp5
0.11.1 `--85k --package CABGA554 --speed 7`, seed 1, with the project LPF and without
`--lpf-allow-unconstrained`.

The outcome is that the architecture's primary clock plan holds. A PLL output is accepted as
IDDR71B ECLK (through ECLKSYNCB) and as SCLK, so the fallback (one edge clock per pair of ADCs with
DELAYF training) is not needed.

## First run and fix

The first pin plan put ADC 0 in bank 7 and ADC 1 in bank 6, each bank also holding one of the PLL
ADCs. Packing stopped with

```
Info: Promoted 'adc_edge[0]' to bank 7 ECLK0.
Info: Promoted 'adc_edge[1]' to bank 6 ECLK0.
ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

The left side has two CLKDIVF, and the routing graph shows that CLKDIV0 reaches only ECLK0 of
banks 6 and 7 and CLKDIV1 only ECLK1. nextpnr hands out a bank's edge clocks in order, so both
direct ADCs received ECLK0 of their own bank and both needed CLKDIV0. A `BEL` attribute on the
ECLKSYNCB does not change the choice. The fix moves the lanes of ADCs 0 and 1 into bank 7 (bit
clocks on PCLKT7_1 and PCLKT7_0), so that they necessarily take ECLK0 and ECLK1 of that bank and
reach CLKDIV0 and CLKDIV1. ADCs 2 and 3 moved to bank 6. Every left ECLKSYNCB can take either
corner PLL's CLKOP, so ADC 2's bit clock stays on the ULC PLL input in bank 7 while its lanes sit in
bank 6. The pin plan script now rejects an ADC lane outside the bank of its edge clock.

| Run | ADC 0 / 1 lanes | ECLK of ADC 0 / 1 | Result |
|---|---|---|---|
| before | bank 7 / bank 6 | bank 7 ECLK0 / bank 6 ECLK0 | packing error, no CLKDIVF for ADC 1 |
| after | bank 7 / bank 7 | bank 7 ECLK0 / bank 7 ECLK1 | routed, 27 of 27 checks pass |

## Derived clocks

nextpnr derives every clock through the PLLs, ECLKSYNCB and CLKDIVF from the LPF `FREQUENCY`
lines of the four bit clocks and the reference:

```
Info:     Input frequency of PLL 'reference_pll' is constrained to 27.1 MHz
Info:     Derived frequency constraint of 284.8 MHz for net drv_pll_op
Info:     Derived frequency constraint of 94.9 MHz for net clk_dp
Info:     Derived frequency constraint of 47.5 MHz for net clk_loop
Info:     Derived frequency constraint of 284.8 MHz for net clk_drv_edge$eclk2_0
Info:     Derived frequency constraint of 81.4 MHz for net clk_drv
Info:     Input frequency of PLL 'pll[2].adc_pll' is constrained to 284.8 MHz
Info:     Derived frequency constraint of 81.4 MHz for net adc_lane[2]
Info:     Derived frequency constraint of 284.8 MHz for net adc_edge[2]$eclk6_0
Info:     Derived frequency constraint of 284.8 MHz for net adc_edge[1]$eclk7_1
Info:     Derived frequency constraint of 81.4 MHz for net adc_lane[1]
Info:     Derived frequency constraint of 62.0 MHz for net clk_osc
Info: Max frequency for clock       '$glbnet$clk_drv': 408.16 MHz (PASS at 81.38 MHz)
Info: Max frequency for clock        '$glbnet$clk_dp': 366.43 MHz (PASS at 94.92 MHz)
Info: Max frequency for clock   '$glbnet$adc_lane[1]': 266.17 MHz (PASS at 81.38 MHz)
Info: Max delay posedge $glbnet$clk_dp        -> posedge $glbnet$clk_loop: 2.54 ns
```

The divided clocks are reported at 81.38 MHz rather than 81.36 MHz because nextpnr rounds the
edge clock period to whole picoseconds before multiplying by 3.5. The edge clocks have no fabric
flops and get no "Max frequency" line. As expected, clk_dp and clk_loop are listed only as a
cross-domain delay, not as related clocks.

## Tristate of the rail gates

A fabric signal can drive the tristate of a pin whose output comes from ODDR71B. The gate pins were
written as `assign pwm_hi[k] = oe ? q : 1'bz` with `q` from ODDR71B. nextpnr keeps the IOLOGIC in
ODDR71 mode with `IOLTOMUX NONE` and routes the enable from a CIB input to the PIO's own tristate
wire (`X126/Y38/JPADDTA -> PADDTA_PIO` for `pwm_hi[0]`), so the osc-domain safe state can float
both gates of every rail without touching the drive clocks. The run script checks that all 8
gate nets reach a `PADDT` wire.

## Other findings

- The ref_clk pad on the URC GPLL input (C25) feeds both the reference PLL and a fabric flop
  (`ref_clk$TRELLIS_IO_IN` is timed as its own clock), so one pin serves the PLL and the monitor
  divider.
- IDDR71B and ODDR71B are accepted on A and C pins only. True LVDS outputs are written as
  `OUTPUT_LVDS` on A pins. `DIFFRESISTOR=100` reaches all 24 input pairs.
- nextpnr places each PLL at the corner of its dedicated input pin (UR for ref_clk, UL and LL
  for ADCs 2 and 3).

## rfg_top with a stand-in core

`rfg_top` was also placed and routed with a stand-in `rfg_core` (registers that fold the ADC
words and drive every core output), using the same LPF and tool options. All four PLLs are
placed at their corners, the Ethernet PLL's clocks are derived, and every clock passes.

```
Info: placed PLL 'eth_pll' at bel 'X124/Y94/EHXPLL_LR'
Info:     Input frequency of PLL 'eth_pll' is constrained to 125.0 MHz
Info:     Derived frequency constraint of 125.0 MHz for net clk_eth_tx90
Info:     Derived frequency constraint of 100.0 MHz for net clk_sram
Info: 	             IOLOGIC:      32/    224    14%
Info: 	            SIOLOGIC:      77/    141    54%
```

The 77 SIOLOGIC are the 65 SRAM pins with registers in their I/O cells (36 data pins with
output, tristate and input registers), the SRAM clock and the 11 RGMII pins on IDDRX1F and
ODDRX1F. The stand-in core is not part of the repository, so this run is not repeatable from
the checkout until `rtl/rfg_core.v` exists.

## Checks seen to fail

With the `FREQUENCY` line of ref_clk removed from the LPF the run ends `22 passed, 5 failed`
(the reference PLL input and the four clocks derived from it). With the first pin plan it ends
`0 passed, 27 failed`.

## Not checked

nextpnr does not time the pad-to-IDDR71B capture at 569.52 Mb/s, so the sampling phase of each
lane against its edge clock is unchecked. For ADCs 2 and 3 the phase depends on the PLL
feedback path, and for ADCs 0 and 1 on the PCLK-to-ECLK insertion delay. Nothing was run on
silicon, and the tristate path and the PLL settings are as nextpnr and the Trellis database
accept them.

## clk_osc at the top of its range

The LPF had no constraint for clk_osc, so nextpnr derived 62.0 MHz from OSCG DIV 5 and judged the
osc logic against 16.13 ns, although the specification allows the oscillator up to 71.3 MHz
(Safety and resets). `scripts/pinplan.py` now writes `FREQUENCY NET "clk_osc" 71.3 MHz;`, and the
clocking check expects that constraint and a pass at it. nextpnr prints the override with its two
figures swapped:

```
Info: constraining clock net 'clk_osc' to 71.30 MHz
Warning:     Overriding derived constraint of 71.3 MHz on net clk_osc with user-specified constraint of 62.0 MHz.
Info: Max frequency for clock               'clk_osc': 914.08 MHz (PASS at 71.30 MHz)
```

`flow/clocking/run.sh` passes 28 of 28. The crossing table's osc rows now follow its own rule of one
period of the faster clock (14.03 ns for ref_clk and the pins, 8.00 ns with clk_eth, 10.00 ns with
clk_sram, 12.29 ns with clk_drv), and `scripts/check_crossings.py` fails a row whose bound is
longer than that period in the routed report; the old 16.10 ns row fails it
(`tb/unit/flow_crossings`, case `wide_bound`).
