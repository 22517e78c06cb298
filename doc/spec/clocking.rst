Clocking
--------

Four PLLs, five edge clocks, three clock dividers and the internal oscillator make every clock
of the design. The reference PLL makes the drive, datapath and loop clocks from one VCO at
569.52 MHz. Each ADC's lane clock comes from its own bit clock, either through an edge clock
divider (ADCs 0 and 1) or through a corner PLL (ADCs 2 and 3). The Ethernet and SRAM clocks come
from a fourth PLL on the PHY's 125 MHz clock, and the clock monitor runs on the oscillator,
which depends on no external clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Path
   * - clk_adc_edge[0..1]
     - 284.76 MHz
     - ``adc_clk[0..1]`` on PCLKT7_1 and PCLKT7_0
     - ECLKSYNCB, bank 7 ECLK0 and ECLK1
   * - clk_adc[0..1]
     - 81.36 MHz
     - clk_adc_edge[0..1]
     - CLKDIVF /3.5, left CLKDIV0 and CLKDIV1
   * - clk_adc_edge[2..3]
     - 284.76 MHz
     - ``adc_clk[2..3]`` on the ULC and LLC PLL inputs
     - PLL CLKOP, ECLKSYNCB, bank 6 ECLK0 and ECLK1
   * - clk_adc[2..3]
     - 81.36 MHz
     - same PLLs
     - PLL CLKOS
   * - clk_drv_edge
     - 284.76 MHz
     - reference PLL (URC) CLKOP
     - ECLKSYNCB, bank 2 ECLK0
   * - clk_drv
     - 81.36 MHz
     - clk_drv_edge
     - CLKDIVF /3.5, right CLKDIV0
   * - clk_dp
     - 94.92 MHz
     - reference PLL CLKOS
     - primary clock
   * - clk_loop
     - 47.46 MHz
     - reference PLL CLKOS2
     - primary clock
   * - clk_eth
     - 125 MHz
     - Ethernet PLL (LRC) CLKOP
     - primary clock
   * - TXC clock
     - 125 MHz, 90 degrees
     - Ethernet PLL CLKOS
     - primary clock, ODDRX1F on ``rgmii_txc`` only
   * - clk_sram
     - 100 MHz
     - Ethernet PLL CLKOS2
     - primary clock
   * - clk_eth_rx
     - 125 MHz
     - ``rgmii_rxc`` on PCLKT1_0
     - primary clock
   * - clk_osc
     - about 62 MHz
     - OSCG, DIV 5
     - primary clock

Every pair of these clocks is treated as unrelated, including clk_dp, clk_loop and clk_drv,
which share a VCO but leave the PLL on different outputs. nextpnr reports the paths between
them only as cross-domain delays.

PLL settings
~~~~~~~~~~~~

The board reference is assumed to be 27.12 MHz, which is twice the RF frequency. The
requirements do not give it, and a different reference needs only new CLKI_DIV and CLKFB_DIV
values. Every PLL feeds back from CLKOP, so CLKOP = CLKI x CLKFB_DIV / CLKI_DIV and the VCO runs
at CLKOP x CLKOP_DIV. A CPHASE of DIV - 1 is zero phase, and each step above it delays the output
by one VCO period.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Outputs (DIV, CPHASE)
   * - Reference (URC)
     - 27.12 MHz, assumed
     - 2, 21
     - 13.56 MHz x 21 x 2 = 569.52 MHz
     - CLKOP 284.76 MHz (2, 1), CLKOS 94.92 MHz (6, 5), CLKOS2 47.46 MHz (12, 11)
   * - ADC 2 (ULC), ADC 3 (LLC)
     - 284.76 MHz
     - 1, 1
     - 284.76 MHz x 2 = 569.52 MHz
     - CLKOP 284.76 MHz (2, 1), CLKOS 81.36 MHz (7, 6)
   * - Ethernet and SRAM (LRC)
     - 125 MHz
     - 1, 1
     - 125 MHz x 4 = 500 MHz
     - CLKOP 125 MHz (4, 3), CLKOS 125 MHz at 90 degrees (4, 4), CLKOS2 100 MHz (5, 4)

The reference PLL's phase detector runs at 27.12 / 2 = 13.56 MHz, because 284.76 / 27.12 = 10.5
is not an integer. The 90 degree TXC clock is one VCO period (2 ns) after CLKOP, which is a
quarter of the 8 ns period. All three VCOs lie inside the device's 400 to 800 MHz range.

The oscillator runs at 310 MHz / 5 = 62 MHz, and the clock monitor allows for a tolerance of
+/-15 % on it. The LPF constrains clk_osc at 71.3 MHz, the top of that range, so that nextpnr
times the osc logic at its shortest period (14.03 ns).

Edge clock dividers
~~~~~~~~~~~~~~~~~~~

Each lane clock is one seventh of the lane rate, 569.52 / 7 = 81.36 MHz, which is the edge clock
divided by 3.5. The device has four CLKDIVF, two on each side. Four ADC bit clocks on the left
would need four dividers there, so only ADCs 0 and 1 use CLKDIVF. ADCs 2 and 3 bring their bit
clocks into the two left corner PLLs, whose VCO at 2 x 284.76 MHz gives the edge clock on CLKOP
(VCO / 2) and the lane clock on CLKOS (VCO / 7). Both come from one VCO, so the lane clock is
exactly the edge clock divided by 3.5, and every ADC keeps its own lane domain clocked from its
own bit clock. This uses all four PLLs. On the right, one CLKDIVF makes clk_drv and the other is
spare.

The left CLKDIV0 can only divide ECLK0 of bank 6 or 7, and CLKDIV1 only ECLK1. nextpnr gives
out the two edge clocks of a bank in order, so ADCs 0 and 1 must share one bank to reach
different dividers. Their lanes therefore sit in bank 7 with their bit clocks on the two PCLK
pins of that bank, and the lanes of ADCs 2 and 3 sit in bank 6. Any left ECLKSYNCB can take the
CLKOP of either left corner PLL, so ADC 2's bit clock stays on the ULC PLL input in bank 7.

Clock pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Function
     - Reason
   * - adc_clk[0], adc_clk[1]
     - K4, N6
     - PCLKT7_1, PCLKT7_0
     - dedicated path to the bank 7 ECLKSYNCB
   * - adc_clk[2]
     - C2
     - ULC_GPLL0T_IN
     - dedicated input of the upper left PLL
   * - adc_clk[3]
     - W2
     - LLC_GPLL0T_IN
     - dedicated input of the lower left PLL
   * - ref_clk
     - C25
     - URC_GPLL0T_IN
     - dedicated input of the upper right PLL, next to the drive bank
   * - phy_clk125
     - A12
     - PCLKT0_0
     - reaches the lower right PLL through the primary clock network
   * - rgmii_rxc
     - D13
     - PCLKT1_0
     - bank 4 has no PCLK pin

The reference pad feeds both the reference PLL and the flop that makes ``ref_div`` for the clock
monitor. A pin on a PLL's dedicated input also reaches the fabric, so one pin does both.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The edge clock dividers and the 7:1 gearing of each edge clock must leave reset together, or
their word phases differ. ``edge_clock_start`` runs in clk_osc for each of the five edge clocks.
It holds the resets for 16 cycles, stops the edge clock at its ECLKSYNCB for 8 cycles, releases
the CLKDIVF, IDDR71B and ODDR71B resets while the clock is stopped, and restarts the clock 8
cycles later, about 0.5 us in all. The drive sequence starts when the reference PLL locks, and
the sequences of ADCs 2 and 3 start when their PLLs lock. The sequences of ADCs 0 and 1 run once
after configuration. A loss of lock restarts the sequence of that PLL's edge clock.

Clocking check
~~~~~~~~~~~~~~

``flow/clocking/run.sh`` places and routes a design that holds the whole clock plan, with the
project LPF and without the allow-unconstrained option, and checks the nextpnr log. It passes 28
of 28 checks. nextpnr accepts a PLL output as IDDR71B ECLK (through ECLKSYNCB) and as SCLK, so
the fallback of one edge clock per pair of ADCs with DELAYF training is not needed. nextpnr
derives the ADC, drive, dp and loop clocks from the ``FREQUENCY`` constraints of the four bit
clocks and the reference, takes clk_osc at the LPF's 71.3 MHz in place of the 62 MHz it would
derive from OSCG, and reports the divided clocks at 81.38 MHz because it rounds
the edge clock period to whole picoseconds. A run of ``rfg_top`` itself with a stand-in core
derives the Ethernet PLL clocks as well (125, 125 and 100 MHz) and places all four PLLs. It also routes the safe-state enable of
every rail gate to the pin's own tristate while ODDR71B drives the pin, so the safe state can
float the gates without a drive clock. The run record is ``runs/clocking/README.md``.

nextpnr does not time the capture of the 569.52 Mb/s lanes at the pins. For ADCs 2 and 3 the
sampling phase of each lane against its edge clock depends on the PLL feedback path, and for ADCs
0 and 1 on the PCLK to ECLK insertion delay. Each lane's DELAYF is therefore trained on the board
to the middle of the lane's eye (ADC receivers, Lane training).
