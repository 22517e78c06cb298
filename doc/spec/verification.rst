Verification
------------

The top-level testbench runs the Verilated ``rfg_top`` (variant A) in a closed loop with the
plant model and checks every demodulator, power, loop and drive-control output against the C++
model, cycle by cycle. It is built by ``tb/top/build.sh`` and run in CI by ``tb/top/run.sh``. The
full-length runs are in ``tb/top/run_full.sh``, outside CI.

Harness
~~~~~~~

The harness is event driven on a picosecond time base. Every clock is a tick counter whose edge
times are computed from the tick number, so edges of one source that coincide in the device
coincide exactly in the simulation.

.. list-table::
   :header-rows: 1

   * - Source
     - Tick
     - Drives
   * - Reference family
     - half a VCO period, 877.93 ps
     - ``ref_clk`` (27.12 MHz, assumed), reference PLL CLKOP, CLKOS and CLKOS2 with their
       rising edges aligned, LOCK after 16 reference periods and lost 3 periods after the
       reference stops while the VCO runs on
   * - ADC k
     - one bit, 1755.86 ps, with a frequency offset and a sinusoidal phase wander of its own
     - ``adc_clk[k]``, the four data lanes and the frame lane, and for ADCs 2 and 3 the corner
       PLL hooks (CLKOS high for 4 ticks and low for 3)
   * - OSCG
     - 8.06 ns (62 MHz), settable
     - ``clk_osc``
   * - PHY and Ethernet PLL
     - 1 ns
     - ``phy_clk125`` while the PHY runs, and from it ``clk_eth``, the 90 degree transmit clock and
       ``clk_sram``, with LOCK after 16 PHY clock periods and lost 3 periods after that clock
       stops while the VCO runs on
   * - RGMII receive
     - 4 ns
     - ``rgmii_rxc`` while the PHY runs

Each ADC sends the plant's samples at bit level, 12-bit two's complement, MSB first, lane 0 with
bits 11 to 6 and the frame lane high for the first three bits, through the lane model of
``tb/common/adc_lvds.h``. After each bit clock edge the bench drives each lane with the level that
the next edge takes through the lane's DELAYF taps, with a clock offset and lane skews of its own
for every ADC (0.3 to 1.5 ns and up to 1.3 ns), and answers the ADC SPI port with the model's
assumed register map. Every ADC therefore trains its lanes after power-up and after each reset
that calls for it, and the bench waits for the trainings before it clears the safe state. The ADC
sends a sample 24 samples after the plant
produced it (the ADC pipeline), and the plant's own sampling clock is given the same offset and
wander as the bit clock, so no sample is lost or repeated. When a bit clock stops, its pins freeze.
The corner PLL of ADC 2 or 3 then runs on and slows toward 70 % of its rate with LOCK held high,
which is the case the clock monitor has to catch from the lanes.

The drive pin and both gate pins of every output are read after each drive edge-clock edge, one
slot each, and passed to the plant in groups of seven. ``drv_en`` gates the drive pin and
``pwm_oe`` the gate pins (tristated gates are off, from the board pull-downs). The plant's truth
(forward and reflected power at the reference plane, arc flag) is averaged over each converter
period of 1140 slots.

Register access goes through ``write`` and ``read`` only. Each builds a request frame of the
register protocol with ``tb/common/rgmii_host``, sends it into the RGMII receive pins, and parses
the response frame from the transmit pins, so every access crosses the MAC, the engine and ``reg_hub``
as it would from a host. ``write_after_reset`` and ``read_after_reset`` send the request at once
behind a reset release and again on every reset error, so the access lands in the first cycle the
domain takes it. ``write_resetting_link`` sends the write that resets the eth domain and waits for
that reset to rise and clear by itself and for the PHY's link to return, since its own answer may
be lost.

The PHY model stops both of its clocks while ``phy_rst_n`` is low and starts them 1 us after the
release. The host sends its frames only from 1 us after that, when the PHY reports its link.
Every scenario therefore starts through the PHY's reset, and the Ethernet PLL cannot lock before
that reset ends. ``tb/top/build.sh`` shortens the pulse from 2^20 to 2^10 osc cycles (16.5 us at
62 MHz) with ``-GPHY_RESET_LOG2=10`` and gives the bench the same value.

Model comparison
~~~~~~~~~~~~~~~~

The harness reads the inputs of each unit from its ports (``tb/top/public.vlt`` makes them
visible), steps the unit's model with exactly those inputs at each rising edge of the unit's clock,
and compares every output after the edge. A unit whose reset is high at the edge resets its
model. The RTL is therefore compared unit by unit, and a difference points at one unit.

.. list-table::
   :header-rows: 1

   * - Interface
     - RTL
     - Model
     - Compared at every edge
   * - Demodulator
     - ``sense_output`` k
     - ``rfg::SenseOutput``
     - ``dm_valid``, the 12 words of ``dm_data``, ``primed``, ``freq_cur``, ``arc_event``,
       ``arc_blank_req``, ``reg_rdata``
   * - Arc pairing
     - ``arc_pairing``
     - ``rfg::ArcPairing``
     - ``blank``, ``reg_rdata``
   * - Power
     - ``cal_power`` k
     - ``rfg::CalPower``
     - ``pw_*`` of every RF cycle, ``meas_strobe`` and ``meas_word``, ``reg_rdata``
   * - Loop
     - ``rfg_loops_a``
     - four ``rfg::LevelLoop`` behind the boundary registers
     - ``ctl_strobe``, ``ctl_word_k``, ``freq_out_k``, ``reg_rdata``
   * - Drive control
     - ``drive_output`` k
     - ``rfg::DriveOutput``
     - ``drv_word``, ``pwm_hi_word``, ``pwm_lo_word``, ``pulse_off``, ``drv_alive_toggle``,
       ``reg_rdata``
   * - ADC samples
     - gearbox output at the sense input
     - the samples sent on the lanes
     - every sample in order once 16 in a row have matched

``clk_drv`` comes out of the CLKDIVF model, so Verilator evaluates its edge after the dp, loop
and osc edges of the same instant, and the drive's synchronizers take the levels those edges have
just set. The harness therefore reads ``blank_async``, ``live_async`` and ``fault_async`` after
the evaluation and the drive's own inputs before it. Samples within 3 us of a clock stop are not
compared, because the sample in flight when a bit clock stops is incomplete.

Arc timing
~~~~~~~~~~

The arc latency runs from the first bit of the first arcing sample at the ADC pins to the end of
the last drive slot with a 1 at the drive pin. Because the drive is low for up to 22 slots of
every RF cycle at the low band edge, the blank may have begun up to 22 slots (38.6 ns) after that
slot, and the test compares that bound with the 800 ns budget. The bit time is taken when the bit
is put on the pin, one bit before the edge that samples it, which adds up to one bit period.
The blank is taken to begin at the last driven slot before a run of 64 undriven slots. If the
drive is already off in such a run when the arc reaches the pins, the arc counts as blanked at
that instant with a latency of 0.

A current-based detector can only see an arc once current flows into it, so drive that starts
again during the same arc is timed as a burst. A burst is a group of driven slots after the blank,
ending at the next run of 64 undriven slots. It is timed from the first arcing sample at the ADC
pins that the plant took while driven from a rail above 0 V and after the burst began, to the end
of the burst's last driven slot. A burst whose current never reaches the pins while the arc lasts
is not timed. Slots driven while the plant's rail is at or below 0 V move no current, so they are
reported separately as drive from a dead rail and are not counted as drive into the arc.

The arcs during and right after a reset are checked against the requirement of 1 us, and the
800 ns design budget is printed beside it. Each check requires the blank bound and the longest
burst to be within 1 us. It also prints the number of timed bursts, the rail voltage when the
longest one's current reached the pins, the time driven from a live rail after the blank and the
time driven from a dead rail. The arc during a reset is followed for 32 us from its start, which
covers the release (taken when the domain's reset falls, not when the host's write returns) and
the whole arc at the pins. The arc right after a reset is followed for 12 us.

CI tests
~~~~~~~~

``tb/top/run.sh`` builds the testbench (about 35 s) and runs four scenarios in parallel processes,
each from power-up. In ``closed``, ``resets`` and ``clocks`` the host clears the power-up safe
state once every clock has been seen for a whole monitor window, uploads the four calibration
tables (1536 words each) through the registers and activates them, and starts the four loops.
``reads`` clears the safe state and uses the registers alone. The whole run takes under a minute.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Simulated
     - Checks
   * - ``closed``
     - 1.6 ms
     - ramps to 1000, 500, 200 and 50 W, setpoint ramps to 700 and 80 W, R1 (every demodulator
       and power output equal to the model while the phase loops move F), R2 at F near F0, R5 for
       a 10 us arc, no blank on the other outputs
   * - ``resets``
     - 2.6 ms
     - the PHY's reset at power-up (released by itself with the Ethernet PLL unlocked, at least
       2^10 osc cycles, the host answered after it), each of dp, loop, drv, adc0 to adc3 and eth
       reset alone through RESET_CTRL in mid-traffic, the affected drives silent within 1 us, an
       access in the first cycle after the reset, the PHY pulse of 2^10 osc cycles after the eth
       reset with the PHY's clocks stopped, and all four outputs back within 2 %
   * - ``clocks``
     - 1.5 ms
     - stalls (ADC 1 wandering 48 ns peak to peak, FIFO level range and no level fault), a
       corrupted frame bit on ADC 3 (safe state, relock, frame loss counted, host clear), each ADC
       bit clock stopped in turn and the reference stopped (R3, time to drive and rail enables low
       and gates floating, the lanes trained again after the reference returns, host clear after
       the restart)
   * - ``reads``
     - 7.7 ms
     - a READ of a dp, a loop and a drv register (ARM_LEVEL of output 1, SETPOINT of loop 2,
       PULSE_PERIOD of output 3, each holding a written value other than its reset value) with
       the reference stopped during the access, so that the reference PLL's lock loss resets dp,
       loop and drv. A halving search finds the stop time at which the answer turns from E_RESET
       to OK, and a sweep from 48 ns before to 48 ns after it in 1 ns steps reads once with each
       launch tag. Every OK answer must carry the written value, and each register must give OK
       and E_RESET with both tags

Every scenario ends with the table of interface comparison counts and a check that all of them
are free of mismatches.

Full-length runs
~~~~~~~~~~~~~~~~

``tb/top/run_full.sh`` runs five cases in parallel and writes the period records to ``runs/full`` (for the band cases, from the end of the arc-free run).
``QUIET_US`` sets the length of the arc-free run at the band edges (default 20 ms).

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``step_1000w``, ``step_50w``
     - R8: 20 % load rise and fall and their returns on all four outputs, within 2 % of setpoint
       in 100 us
   * - ``band_minus5``, ``band_nominal``, ``band_plus5``
     - F held at F0 x 0.95, F0 and F0 x 1.05 with the load matched there: no arc declared on an
       arc-free load, R2 latency on every output, R5 peaks after a 10 us and a 100 us arc, R2 for
       an arc starting during a dp, loop and drv reset and an arc right after each of them

Not covered
~~~~~~~~~~~

* Every access is answered here. The time-out of a register access and the closed crossing after
  it are checked only in ``tb/unit/host_engine``, which runs its register traffic, its domain
  resets and the late-write time-out case with the oscillator at 62, 52.7 and 71.3 MHz and
  requires each time-out to end exactly 1024 osc cycles after the osc side took the request.
* The ``adc`` reset cases access the ADC status registers in dp, because the ADC lane domain
  has no register port.
* Variant B, the pulse gate, the SRAM and trace capture and the flash are not exercised.
* The clock monitor's rate windows are not driven off rate here (the unit check does that).
* The RTL gearbox is checked against the samples sent, not against ``rfg::Gearbox``.
* Line coverage is measured by ``scripts/coverage.sh`` outside CI: 93.0 % of the RTL's lines,
  or 89.6 % without the sine table's generated initial lines (``runs/coverage``). The register
  read multiplexers, the pulse mode and the hub's error answers are the largest gaps.
