# ECP5 primitive models

These are the project's own behavioural models of the ECP5 primitives that `rfg_top`
instantiates. They are written from the documented behaviour and compile under Verilator
(without `--timing`) and Icarus. Run `tb/primitives/test/run.sh` for the self-checking Icarus
testbench, which ends with `N passed, N failed`.

| Model | Behaviour |
|---|---|
| EHXPLLL | Icarus measures CLKI and runs a VCO at CLKI x CLKFB_DIV x CLKOP_DIV / CLKI_DIV (CLKOP feedback only). Each output is high for DIV half VCO periods, shifted by CPHASE - (DIV - 1) VCO periods, so the rising edges of all outputs coincide where their periods allow. LOCK rises after 16 steady input periods and falls 3 input periods after CLKI stops, while the VCO keeps its last frequency. FPHASE and dynamic phase steps are not modelled. |
| OSCG | Icarus runs at 310 MHz / DIV (62 MHz for DIV 5). |
| ECLKSYNCB | ECLKO follows ECLKI. STOP is sampled while ECLKI is low, so a stop or restart never makes a short pulse. |
| CLKDIVF | DIV "3.5" gives 7 half periods of CLKI per output period, high for 4 and low for 3. The first CLKI edge after RST is released starts a high phase. DIV "2.0" and "4.0" are also modelled. |
| DELAYF | Counts taps from 0 to 127: LOADN low reloads DEL_VALUE, each rising MOVE edge steps one tap, up with DIRECTION low and down with it high, and CFLAG shows a step refused at either end (this control is assumed). Under Icarus Z is A delayed by taps x TAP_PS, a model parameter of 25 ps. Under Verilator Z follows A, and the harness drives the pad with the level the delayed lane has at each edge, reading `tap`. |
| IDDR71B | D is sampled on both ECLK edges. Q0 is the oldest of 7 consecutive bits and Q6 the newest. The word is taken half an SCLK period after the SCLK rising edge and presented on the next SCLK rising edge. |
| ODDR71B | D0..D6 are taken on the SCLK rising edge and sent one per ECLK edge, D0 first, starting half an SCLK period later. |
| IDDRX1F | Q0 is the bit sampled on a rising SCLK edge and Q1 the bit on the falling edge after it. Both appear on the next rising edge. |
| ODDRX1F | D0 is driven while SCLK is high after the rising edge that samples it, D1 while it is low. |
| OFS1P3DX, IFS1P3DX | Flip-flop with clock enable SP and asynchronous clear CD. |
| BB | Pad driven by I when T is low, O reads the pad. |
| USRMCLK | The configuration clock pin is shown as the wire `MCLK`. |
| DP16KD | Pseudo-dual-port use only: a write on port A and a read on port B per cycle at data widths 9, 18 and 36, with the read latched at the clock edge and, with REGMODE "OUTREG", registered one more cycle. Contents and output registers start at zero. Other widths and inverted clocks print a message. |

The bit order of IDDR71B and ODDR71B follows the ECP5 and ECP5-5G High-Speed I/O Interface
technical note (generic DDR primitives and the 7:1 LVDS interfaces), in which Q0 and D0 belong to
the first bit in time, as they do for IDDRX1F and ODDRX1F. The latency inside the 7:1 gearing is
a property of these models. The device's own word boundary depends on the start-up sequence and
is found by the ADC frame pattern, so no function depends on it. Both 7:1 models and CLKDIVF
count the same phase from their RST, which is how `rfg_top` releases them together
(`edge_clock_start`).

ALIGNWD is not modelled. A rising ALIGNWD prints a message, and `rfg_top` ties it low.

## Clock hooks for Verilator

Without `--timing`, Verilator cannot run the EHXPLLL and OSCG clocks, so their outputs are
registers marked `public_flat_rw` that the C++ harness writes before each `eval()`. Every other
model needs no hook. With the `rfg_top` instance names, the members of the generated root
class (`top->rootp->...`) are:

| Clock | Member |
|---|---|
| OSCG clk_osc | `rfg_top__DOT__oscillator__DOT__OSC` |
| Reference PLL CLKOP (drive edge, 284.76 MHz) | `rfg_top__DOT__reference_pll__DOT__CLKOP` |
| Reference PLL CLKOS (clk_dp, 94.92 MHz) | `rfg_top__DOT__reference_pll__DOT__CLKOS` |
| Reference PLL CLKOS2 (clk_loop, 47.46 MHz) | `rfg_top__DOT__reference_pll__DOT__CLKOS2` |
| Reference PLL LOCK | `rfg_top__DOT__reference_pll__DOT__LOCK` |
| ADC k PLL CLKOP (edge, 284.76 MHz), k = 2, 3 | `rfg_top__DOT__adc_pll__BRA__k__KET____DOT__pll__DOT__CLKOP` |
| ADC k PLL CLKOS (clk_adc[k], 81.36 MHz) | `rfg_top__DOT__adc_pll__BRA__k__KET____DOT__pll__DOT__CLKOS` |
| ADC k PLL LOCK | `rfg_top__DOT__adc_pll__BRA__k__KET____DOT__pll__DOT__LOCK` |
| Ethernet PLL CLKOP (clk_eth, 125 MHz) | `rfg_top__DOT__eth_pll__DOT__CLKOP` |
| Ethernet PLL CLKOS (TXC, 125 MHz at 90 degrees) | `rfg_top__DOT__eth_pll__DOT__CLKOS` |
| Ethernet PLL CLKOS2 (clk_sram, 100 MHz) | `rfg_top__DOT__eth_pll__DOT__CLKOS2` |
| Ethernet PLL LOCK | `rfg_top__DOT__eth_pll__DOT__LOCK` |
| Flash clock pin (read only) | `rfg_top__DOT__flash_clock__DOT__MCLK` |
| DELAYF tap of lane n = 0 to 19, 5 per ADC, n = 5k + l, where l = 0 to 3 is the lane of adc_data[4k + l] and l = 4 the lane of adc_frame[k] (read only) | `rfg_top__DOT__lane__BRA__n__KET____DOT__delay__DOT__tap` |

The harness must keep the phase relations of the device: a PLL's CLKOS rises with its CLKOP
(every 3.5 CLKOP periods for the ADC PLLs, every 3 for the reference PLL), and CLKOS2 of the
reference PLL rises with every second CLKOS. With a harness step of half an edge clock period,
an ADC PLL's CLKOS cannot be 50 % high, so drive it high for 4 steps and low for 3, as CLKDIVF
does. A harness written this way (edge clock on `adc_clk[0]` and the ADC 2 hooks, serial data on
one lane of each) received every lane word of both paths contiguously with bit 6 oldest. ADCs 0 and 1 need no hook, because their edge
clocks come from the `adc_clk[0]` and `adc_clk[1]` ports and CLKDIVF divides them. The
reference divider `ref_div` toggles on the `ref_clk` port, which the harness must also drive
to exercise the clock monitor.
