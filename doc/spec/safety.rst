Safety and resets
-----------------

The ``safety`` unit runs in clk_osc, which comes from OSCG (310 MHz / 5, about 62 MHz) and so
depends on no external clock. It contains the clock monitor, the safe-state latch that drives the
enable pins, the domain reset controller. Every input
from another domain or from a pin passes through a two-flop ``sync2`` in osc before it is used.
OSCG is assumed to lie within +/-15 % of 62 MHz (52.7 to 71.3 MHz, periods 18.98 to 14.03 ns),
and every window and bound below allows for that range.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - clk_osc and rst_osc
   * - ``ref_div``, ``adc_alive_toggle``, ``drv_alive_toggle``, ``dp_alive_toggle``,
       ``loop_alive_toggle``
     - in
     - 1, 4, 1, 1, 1
     - divided clocks to watch, asynchronous
   * - ``lane_fault``
     - in
     - 4
     - gearbox lane faults from dp, asynchronous
   * - ``rail_fault_n``, ``interlock_n``, ``pll_lock``
     - in
     - 4, 1, 4
     - pin and PLL levels, asynchronous
   * - ``drv_en``, ``rail_en``, ``pwm_oe``
     - out
     - 4 each
     - enables to the pins, low in the safe state
   * - ``safe_fault``
     - out
     - 1
     - the safe-state latch, for the drive and loop domains
   * - ``clock_fail``
     - out
     - 8
     - stopped or off rate, per source index
   * - ``timeout_reset``
     - in
     - 9
     - register time-out per domain index, synchronous to clk_osc
   * - ``reset_seen_async``
     - in
     - 9
     - each domain's own reset, per domain index, asynchronous
   * - ``rst_req_adc``, ``rst_req_dp``, ``rst_req_loop``, ``rst_req_drv``, ``rst_req_eth``,
       ``rst_req_sram``
     - out
     - 4, 1, 1, 1, 1, 1
     - asynchronous reset requests, from osc flops
   * - ``domain_in_reset``
     - out
     - 9
     - ``reset_seen_async`` after the synchronizer
   * - ``adc_spi_sclk``, ``adc_spi_mosi``, ``adc_spi_cs_n``, ``adc_spi_miso``
     - out, in
     - 1, 1, 4, 1
     - ADC configuration pins
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 
     - 
     - osc register bus, unit 0

Clock dividers
~~~~~~~~~~~~~~

The monitor sees each watched clock as a divided square wave. Every divider runs freely without a
reset, so a domain reset never looks like a stopped clock.

.. list-table::
   :header-rows: 1

   * - Source
     - Index
     - Clock
     - Divider
     - Transitions per us
   * - ``ref_div``
     - 0
     - ref_clk, 27.12 MHz (assumed)
     - toggles every cycle
     - 27.12
   * - ``adc_alive_toggle[k]``
     - 1 + k
     - clk_adc[k], 81.36 MHz
     - toggles every 4 cycles
     - 20.34
   * - ``drv_alive_toggle``
     - 5
     - clk_drv, 81.36 MHz
     - toggles every 4 cycles
     - 20.34
   * - ``dp_alive_toggle``
     - 6
     - clk_dp, 94.92 MHz
     - toggles every 4 cycles
     - 23.73
   * - ``loop_alive_toggle``
     - 7
     - clk_loop, 47.46 MHz
     - toggles every 4 cycles
     - 11.865

The dp and loop dividers belong to their own domains and must follow the same rule (bit 2 of a
free-running 3-bit counter without reset). The shortest level is 36.9 ns (``ref_div``), which is
longer than the slowest osc period of 18.98 ns, so every level is sampled at least once and the
monitor counts every transition.

Stopped clock
~~~~~~~~~~~~~

For each source an idle counter restarts at every transition seen after the synchronizer and
saturates at 255. The source is flagged stopped while the counter is at or above the time-out
register T (default 16). The longest gap between transitions of a running source is 84.3 ns
(loop), which is 6.0 cycles at the fastest osc, or 7 with the synchronizer's one-cycle
uncertainty, so T = 16 leaves a margin of more than two.

After the last transition of a stopped source the enables fall at the (T + 5)-th osc edge: two
edges in the synchronizer, one to see the transition, T to reach the time-out, one to flag it and
one for the latch and the output flops. The worst case is therefore (T + 5) x 18.98 ns = 398.5 ns
for T = 16, within the 1 us limit. A source whose clock stops right after a transition is the worst
case, because an earlier transition only shortens the time from the stop.

Rate window
~~~~~~~~~~~

Transitions of each source are also counted over a window of W osc cycles (register, default 512).
At the end of each window a source is flagged off rate when its count lies outside its lower and
upper bound, and the flag holds until the next window ends. A source with r transitions per second
gives between r W / 71.3 MHz and r W / 52.7 MHz transitions, plus or minus one for the window
edges. The bounds are therefore

    lower = floor(r W / 71.3 MHz) - 2, upper = ceil(r W / 52.7 MHz) + 2

with one count of margin beyond the window edges. For W = 512 this gives:

.. list-table::
   :header-rows: 1

   * - Source
     - Nominal count
     - Lower
     - Upper
     - Certain fault below
     - Certain fault above
   * - ``ref_div``
     - 224
     - 192
     - 266
     - -27.5 %
     - +37.1 %
   * - ADC, drv
     - 168
     - 144
     - 200
     - -27.6 %
     - +37.6 %
   * - dp
     - 196
     - 168
     - 233
     - -27.6 %
     - +37.3 %
   * - loop
     - 98
     - 83
     - 118
     - -28.9 %
     - +39.7 %

A fault is certain when the source is off rate even at the most favourable osc frequency, that is
below (lower - 1) x 52.7 MHz / W or above (upper + 1) x 71.3 MHz / W. The band is set by the OSCG
tolerance, not by the window length. It catches a corner PLL that drifts toward its VCO floor after
its ADC bit clock stops (about 57 MHz against 81.36 MHz, -30 %). The window takes up to 2W slow osc
periods to flag such a source (19.4 us for W = 512), so it backs up the lane faults rather than
meeting the 1 us limit itself. If you change W, scale the bounds with the formula above.

Faults and the safe state
~~~~~~~~~~~~~~~~~~~~~~~~~

The fault sources, in the bit order of the cause and active registers, are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Source
     - Active while
   * - 0
     - power-up
     - set by the osc reset only
   * - 8:1
     - stopped, per source index
     - idle counter at or above T
   * - 16:9
     - off rate, per source index
     - last window count outside its bounds
   * - 20:17
     - ``lane_fault[3:0]``
     - high (frame loss, FIFO level or not ready, from dp)
   * - 24:21
     - ``rail_fault_n[3:0]``
     - low
   * - 25
     - ``interlock_n``
     - low
   * - 29:26
     - ``pll_lock[3:0]``
     - low
   * - 30
     - host force
     - SAFE_CTRL bit 1 set

Any active source sets the latch and its own sticky cause bit. The latch drives ``drv_en[3:0]``,
``rail_en[3:0]`` and ``pwm_oe[3:0]`` low together through osc flops, and ``safe_fault`` (the latch
itself) goes to the drive and loop domains through their synchronizers. The path from a synchronized
fault to the pins contains only osc logic. A lane, rail, interlock or lock fault reaches the enables
at the second osc edge after the one that first samples it, within three osc periods of the change
(56.9 ns at the slowest osc).

The latch sets at the osc reset with cause bit 0, so the outputs stay safe after power-up until the
host clears them. A clear (SAFE_CTRL bit 0 written as 1) takes effect only if no source is active
in the cycle of the write, and then clears the latch and every cause bit. Otherwise the write is
refused, the latch and causes stay, and the refusal is shown in FAULT_ACTIVE bit 31. Every
monitored source starts stopped and off rate after the osc reset, so a clear is refused until each
clock has been seen for one whole window. All four PLL lock inputs are fault sources, including the
Ethernet and SRAM PLL, because the generator must not run while its host link may be down.

The lane faults give the fast path for an ADC bit clock that stops behind a corner PLL. The time to
the enables is the gearbox's own detection time plus at most 57 ns in this unit.

Domain resets
~~~~~~~~~~~~~

The reset controller gives one asynchronous reset request per domain. Each is a flop in osc that
sets at the osc reset, so every domain is held while osc starts. Each domain turns its request into
a synchronous-release reset with its own ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Index
     - Domain
     - Output
     - PLL whose lock loss resets it
   * - 3:0
     - ADC k
     - ``rst_req_adc[k]``
     - none for ADC 0 and 1, ``pll_lock[1]`` for ADC 2, ``pll_lock[2]`` for ADC 3
   * - 4
     - dp
     - ``rst_req_dp``
     - ``pll_lock[0]``
   * - 5
     - loop
     - ``rst_req_loop``
     - ``pll_lock[0]``
   * - 6
     - drv
     - ``rst_req_drv``
     - ``pll_lock[0]``
   * - 7
     - eth
     - ``rst_req_eth``
     - ``pll_lock[3]``
   * - 8
     - sram
     - ``rst_req_sram``
     - ``pll_lock[3]``

A request is high while the domain's host reset bit is set, while its forced bit is set, or while
its PLL lock (synchronized) is low. It follows each of these at the next osc edge, after the two
synchronizer edges in the case of the lock. ``timeout_reset[8:0]`` comes from the register
time-outs, which are counted in osc, and is sampled without a synchronizer. A high bit sets the
domain's forced bit, which holds until the host writes 1 to it in RESET_FORCED while the time-out
input is low. ``reset_seen_async[8:0]`` carries each domain's own reset back; it is synchronized and
shown as ``domain_in_reset`` and in RESET_STATUS, so that the host crossing can tell when a domain
has left reset. ``clock_fail[7:0]`` (stopped or off rate, per source index) tells the same crossing
which clocks are flagged. The host reset bit of the eth domain clears itself in the cycle after
``domain_in_reset[7]`` is seen high, so an eth reset requested over the link is a pulse that ends
without another write.

PHY reset
~~~~~~~~~

``phy_reset`` drives ``phy_rst_n`` from clk_osc, apart from the domain resets, because the Ethernet
PLL runs on the PHY's own clock and a PHY may keep that clock stopped while its reset is held. It
holds ``phy_rst_n`` low during rst_osc and for 2^WIDTH_LOG2 osc cycles after its release, and a
rising edge of ``host_reset`` starts the count again with ``phy_rst_n`` low. ``host_reset`` is the
eth bit of RESET_CTRL, so the write that starts the eth reset also starts the PHY reset. ``WIDTH_LOG2`` is the parameter ``PHY_RESET_LOG2`` of ``rfg_top`` (20, a pulse
of 14.7 to 19.9 ms over the osc range).

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - clk_osc and rst_osc
   * - ``host_reset``
     - in
     - host request, a level in osc. A level that is already high when ``rst`` falls is not an
       edge.
   * - ``phy_rst_n``
     - out
     - PHY reset, low active, from a flop

``tb/unit/phy_reset/run.sh`` runs the module at the image's width of 2^20 cycles: the pulse after
rst, a request of one cycle, a request held high, requests during a pulse and an osc reset in
mid-pulse (21 checks). ``tb/unit/phy_reset/mutants.sh`` runs the same testbench on five broken
copies of the module and expects each to fail.

Pins
~~~~

The ADC SPI pins belong to the ADC receivers, which serve the host's transfers (ADC receiver
registers), and the flash pins belong to the flash update unit in clk_eth (Configuration flash
and field update).

Check
~~~~~

``tb/unit/safety/equiv/run.sh`` runs a self-check of the timing above at 52.7, 62 and 71.3 MHz osc:
each source stopped in turn against the (T + 5)-cycle bound, rate faults at -30 % and +40 %, no
false fault over 40 us, the four pin faults against the three-cycle bound, the refused clear, and
the reset requests. It is a self-check by the unit's author, and an independent testbench is still
to be written.
