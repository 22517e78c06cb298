# dinghy-rfg

Controller of a four-output 13.56 MHz Class-E plasma RF generator, built from one Verilog source
for an LFE5U-85F, speed grade 7, CABGA554 board. Variant A drives four independent outputs.
Variant B pairs the amplifier modules into two outputs and adds a balance loop in each pair.

Each output's voltage and current are sampled at 94.92 MS/s by dual 12-bit LVDS ADCs,
demodulated at the first three harmonics every RF cycle, corrected with the sensor's frequency
response, and turned into forward, reflected and harmonic power. Once per 2 us converter period a
predictive loop sets the rail duty, a phase loop trims the drive frequency within +/-5 %, and the
setpoint follows a trapezoidal profile. Arc detection in the sensing chain blanks the drive
within the 800 ns design budget. A clock monitor on the internal oscillator takes the drives to a
safe state when any clock stops.

The shell around the sensing chain trains each ADC lane's input delay against the ADC's test
pattern, keeps the calibration tables and a 16 ms trace ring in a 512K x 36 synchronous SRAM,
answers the host's register, calibration and trace requests over RGMII with sessions, a replay
window and a response cache, and writes field updates to the configuration flash beside a golden
image.

The specification is [doc/specification.rst](doc/specification.rst), the pins and registers are
in [doc/interface.rst](doc/interface.rst), the host protocol is in
[doc/protocol.rst](doc/protocol.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

You need the tools that the machine image provides on PATH (yosys 0.69 with synth_ecp5,
nextpnr-ecp5 0.11, ecppack, ecpmulti, Verilator 5, Icarus Verilog) and the Trellis database at
`/usr/local/share/trellis/database`. `.ci/run` installs the Debian packages it uses (make, g++,
python3, python3-docutils, python3-pygments) and then runs the test command, `make test`.

| Command | What it does | Time |
|---|---|---|
| `make test` | the CI test command: lint, LPF check, document check, model build, every unit testbench (with the routed crossing and hold checks on the clocking-check design) and the top-level testbench, then the planted faults of `tests/mutants.tsv`; synthesis of variant A and pack with the full LPF beside the simulations | about 17 min |
| `make full` | full-length runs in Verilator (load steps, arc latency, long arc-free runs, the trace rate run) and the model accuracy and closed-loop runs, figures into `runs/` | about 15 min on 15 cores |
| `make pnr SEED=n` | place and route variant A with nextpnr-ecp5 (static placer for wire length alone, router1), then the clock, hold and crossing checks of the routed seed; nextpnr is stopped after `PNR_TIMEOUT` seconds (4 hours unless set) | up to the limit |
| `make crossings` | routed delay of every clock crossing against its bound, on every seed of `SEEDS` | seconds |
| `make fourstate` | the four-state Icarus run of the whole design | under a minute |
| `scripts/coverage.sh` | line coverage of the RTL under the top-level testbench, generated sources left out | about 6 min |
| `make model` | the Murphi models of the host protocol (installs nothing; needs Debian's rumur) | minutes |
| `make flash-image FLASH_UPDATE=a.bit FLASH_GOLDEN=b.bit` | the multi-boot flash image from two bitstreams with ecpmulti, checked by `scripts/check_boot.py` | seconds |
| `make release` | everything above from a clean checkout, the four seeds side by side through `scripts/seeds.sh`, which reports each seed and fails if any fails | hours |

Stages are redone when the content of their inputs changes, never because of dates
(`scripts/stage`). To keep results between sessions, make `build/` a link to a folder outside the
checkout before the first run.

## Status

The synthesis and place-and-route figures below were measured on the RTL of commit 9f94871, the
coverage figure on c04a47d and the four-state figure on ecad184 (both with the RTL of 9f94871),
and `make test` (the CI command) passes on the tree of this README. Rows that name a run record come from the tree that record names.
Variant B is specified and modelled; its image is not built.

| Target | Status | Figure and run |
|---|---|---|
| Fundamental power error under 1 % with 2nd and 3rd harmonics at -15 dBc across +/-5 % tuning, with frequency-word updates, over more than 10 ms (model) | met | worst 0.32 % at 1 kW and 0.72 % at 50 W over 10.9 ms; 2nd harmonic worst 2.5 %, 3rd 5.5 % (`runs/accuracy`) |
| RTL equals the model bit for bit at the demodulator, power, loop and drive-control interfaces | met in every run | 0 mismatches in the CI top-level scenarios and in every full-length run (`runs/full`) |
| 20 % load step settles within 2 % of setpoint in 100 us on every output | met | RTL: 1 kW 16 of 16 within 42 to 48 us, 50 W 16 of 16 within 30 to 60.1 us, with the loads held 250 us (`runs/full`); model: 50 W to 1 kW within 35 to 63 us (`runs/closed_loop`) |
| Arc at the ADC pins blanks its drive within 1 us, design budget 800 ns | met in every run of `make full`; one restart case is missed | 412.6 to 477.4 ns at -5 %, nominal and +5 %; arcs during and right after a drv reset 411.2 to 727.1 ns; during and after a dp or loop reset the drives stay off (`runs/full`); an arc into a restart on a run-down rail 1,307.7 ns (known issue 2) |
| No blank on an arc-free load at the band edges | met | 0 arcs in 20 ms at -5 % and +5 % (`runs/full`) |
| Drives safe within 1 us of a stopped reference or ADC bit clock | met | at the top level in the CI scenario `clocks` (`tb/top/run.sh`), 396 ns worst at the slowest oscillator (`tb/unit/safety`) |
| Peak power after a 10 us or 100 us arc within 110 % of setpoint | met | RTL 100.4 to 100.7 % at 500 W (`runs/full`); model +0.53 % from 100 W to 1 kW, +2.4 % at 50 W (`runs/closed_loop`) |
| Trace of 576 Mb/s with no record lost while the host reads at the gigabit line rate; SRAM traffic against its 70 % efficiency | met in the unit rate run | 575.5 Mb/s, 0 records lost, readout at 99.8 % of line rate, controller efficiency 83.5 %, SRAM busy 40.8 % of cycles (`runs/trace`); at the top level the CI scenario `closed` reads trace records through the MAC, engine and SRAM and checks them |
| Calibration tables from the SRAM store, reloaded after a dp reset without the host | met | CI scenarios `closed` (CAL_UPLOAD and CAL_ACTIVATE) and `resets` (reload without the host) (`tb/top/run.sh`) |
| Full register and trace engine with sessions, replay window and response cache; every protocol counterexample against the RTL; a resent write executes once | met | `tb/unit/host_engine` with the MAC, loss, duplication, reordering and bad FCS: 89 checks and 12 protocol cases to their end, the register traffic, domain resets and late-write time-out also at 52.7 and 71.3 MHz osc with each time-out 1024 osc periods (`runs/host_engine`); READs of dp, loop and drv registers swept across a reset of their domain, every OK answer with the value read (CI scenario `reads`, `runs/register_crossing`) |
| Flash update selects the golden image after an update interrupted at each step | met in simulation | `tb/unit/flash` (five interruptions judged by `scripts/check_boot.py`) and `tb/unit/flash_spec`; nothing on a board |
| ADC lane alignment with DELAYF, trained at start-up and on request | met in simulation | `tb/unit/adc_train` (skewed lanes, edges of the range, stuck lanes, reversed bit order); all four ADCs trained at start-up in every top-level scenario |
| Every clock met in the routed image, hold too, on the committed seed and one of three others | not met: three of four seeds route, six or seven clocks miss on each | `make pnr` at 9f94871 on seeds 1 to 4 from a fresh clone: seeds 1, 2 and 4 routed, seed 3 stopped at the 4-hour limit with 12,539 arcs left; clk_dp 42.7 to 45.5 MHz against 94.92, clk_sram 54.0 to 59.7 against 100, clk_eth 77.1 to 83.0 against 125, rgmii_rxc 86.4 to 102.3 against 125, clk_loop 42.8 to 43.2 against 47.46, clk_drv 62.7 to 74.4 against 81.38, clk_adc[0] 69.1 and 77.3 against 81.38 on seeds 1 and 2; clk_osc 85.7 to 102.9 against 71.3 met (`runs/pnr` attempt 12, known issue 1) |
| Hold checked in the routed image | met on the routed seeds | `scripts/hold_check.py` on seeds 1, 2 and 4 of 9f94871: no hold violation; seed 3 not routed, so not reported (`runs/pnr` attempt 12) |
| Every port has its pin and I/O standard | met | every port bit in its bank and standard (`make lpf-check`); pack with no allow-unconstrained option |
| Every clock crossing listed, synchronized and bounded in the routed delays | not met on seed 4 | 48 of 48 pairs within their bounds on seeds 1 and 2 of 9f94871; 47 of 48 on seed 4, where clk_drv to clk_osc takes 12.47 ns against 12.29 ns; seed 3 not routed (`runs/pnr` attempt 12, known issue 17); the check fails an unlisted pair and a bound longer than one period of the faster clock (`tb/unit/flow_crossings`) |
| Host protocol and trace ring model-checked before their RTL | met for the protocol | four Murphi runs pass and 13 planted faults are each caught (`model/murphi`) |
| Testbench line coverage of 90 % of the RTL's own lines | met | 91.0 % of 4,394 lines with the four CI scenarios, generated sources left out (`scripts/coverage.sh` at c04a47d, `runs/coverage`) |
| No unknown control output after reset in a four-state run | met | 44 checks in Icarus (`make fourstate` at ecad184, `runs/fourstate`) |
| Resource budget per unit | met for variant A | 66,593 LUT4 equivalents, 99 DP16KD, 96 MULT18X18D, every unit within its budget (specification, Resource budget; synthesis of the RTL of 9f94871) |
| Variant B within 5 % of the requirements' table in every column | not met | see known issue 6 |

## Known issues

Each entry is a missed target, a failing test or a part not built, with its reason.

1. **The complete image routes, but six or seven clocks miss on every routed seed.** On the RTL of
   9f94871, `make pnr` routed seeds 1, 2 and 4 with hold met. Seed 3 was stopped at the 4-hour
   limit with 12,539 arcs left (router1 took 6,813 to 13,316 s on the others). clk_dp reaches 42.7
   to 45.5 MHz against 94.92 MHz, clk_sram 54.0 to 59.7 against 100, clk_eth 77.1 to 83.0 against
   125, rgmii_rxc 86.4 to 102.3 against 125, clk_loop 42.8 to 43.2 against 47.46, clk_drv 62.7 to
   74.4 against 81.38, and clk_adc[0] 69.1 and 77.3 against 81.38 on seeds 1 and 2 (`runs/pnr`
   attempt 12). Attempt 11, on the RTL of 2af31af, routed all four seeds with seven or eight
   clocks missed by about the same amounts. The placement is for
   wire length alone, because with every delay line in block RAM no placement of the complete
   image routed (attempts 8 to 10). The critical paths of the routed seeds have not been read, and
   a timing-driven placement of the routable netlist has not been run; both are next. Before the
   shell was complete (attempt 7, 69 % fill) only clk_dp missed, at 73.9 and 87.0 MHz.
2. **An arc that burns into a restart on a rail run down to about 0 V is blanked 1,307.7 ns after
   its first current at the ADC pins** (band run at -5 % with 50 us of quiet load), because the
   current stays below any gate above the noise for about 1.2 us. The impedance floor now checks
   every sample with its own gate FLOOR_MIN, which brought the arcs during a dp or drv reset of
   `make full` within 1 us. A hold that keeps RF off until the rail has come back is proposed and
   not built (review finding R25).
3. **An sram reset zeroes the calibration staging tables and forgets the active ones**, and an
   activation after it loads an all-zero table and is answered OK; the store's port also stays
   ready during its own reset and drops what it takes (R24, not fixed).
4. **A PROGRAMN restart after a good flash update loads the golden image**, because the update
   image of `make flash-image` carries a boot address that points at the golden image (R26, not
   fixed). The boot rule itself is taken from the device documentation by its title, without a
   confirmed section, and nothing of the flash update has run on a board.
5. **The training of one ADC stops all four outputs**: its lane fault latches the global safe
   state for about 91 us, and a failed training keeps the fault active so that the safe state
   cannot be cleared (R27, not fixed). Every dp reset retrains all four ADCs.
6. **Variant B is not built.** Its plan, the isolating combiner and module mismatch in the plant,
   and the bit-exact model of its loops with a pair trip, a seed hold and a phase step limit are
   in (specification, Variant B; `runs/closed_loop_b`; review rows R13 to R23). The fixed-part
   changes that it needs (a common phase reference for a pair, the a_1 means in the measurement
   word, pair locks of the NCOs, a drive phase, a kept hierarchy for the fixed part) are not
   built, so there is no variant B RTL in the image, no routed image and no locked shell. Its
   50 W start-up peak is +2.9 % in the model (open). Its budget misses the requirements' 5 %
   window in its LUT column: 70,600 LUT4 equivalents against at most 50,610
   (specification, Resource budget).
7. **Area is above the requirements' estimate:** 66,593 LUT4 equivalents against 48,200 (1.38),
   99 DP16KD against 110 and 96 MULT18X18D against 96 (synthesis of the RTL of 9f94871).
   The demodulators take 24,771 LUT4 equivalents, 1.35 times their row, of which about 3,800 hold
   the delay lines of cascade stages 3 and 4 in distributed RAM so that the image routes. The
   lane training makes the ADC unit 2.07 times its row, and the loops are 1.63 times theirs after
   their arithmetic was made sequential, which took 9 % off them.
8. **TRIM.prop_shift = 0 is accepted but the loop's proportional correction then adds no
   damping** (R29, not fixed).
9. **The lane training rests on assumed figures until a board shows them:** the DELAYF tap size
   (25 ps) and control, the ADC's SPI register map and timing, and the real eye. The ODDR71B bit
   order of the drive outputs follows the family convention of the generic DDR primitives (first
   bit on D0); the lane training finds the IDDR71B order on a board and reports it.
10. **Release items not done:** the gate-level smoke test on the synthesized netlist, the
    bitstream (no seed meets its clocks), and the RGMII timing budget. The SRAM budget is in the
    specification with assumed part figures; its read-data hold margin is only 0.33 ns.
11. **The Murphi models are cut down to finish in five minutes:** the message model never combines
    link reordering with clock loss, register requests and trace reads are checked in separate
    configurations, and calibration upload and activation are not modelled (`model/murphi/README.md`).
    The pipeline model has no host FREEZE, so a FREEZE that meets a record start is checked only
    in `tb/unit/trace`.
12. **After a clock restarts, the clock monitor clears its flag only after a whole window** (about
    8 us), so a host must wait that long before it clears the safe state.
13. **The trace rate run is a unit run** (capture, ring, SRAM controller and SRAM model, with the
    host paced at line rate). At the top level the CI reads eight records through the whole path;
    a line-rate readout through the MAC and engine in the full design has not been run.
14. **Out-of-context aims of a third above the clock are missed in two places:** the flash update
    reaches 151.8 MHz on seed 1 against 167 MHz (170.0 and 171.4 MHz on seeds 2 and 3), and the
    calibration store's clk_eth side 134 to 170 MHz against 167 MHz, in the library FIFO's write
    side. The calibration unit with its registers moved into the multiplier blocks has no
    out-of-context figure: the static placer did not finish its placement of the unit alone in
    3.5 hours on either of two seeds, though it places the unit inside the whole image.
15. **The MAC counts frames lost in its buffer at an eth_rx reset as accepted**, and frames that
    end within a few cycles of either reset may go uncounted.
16. **The PHY management controller is not built:** mdc, mdio_out and mdio_oe are held low, so the
    PHY's settings, such as the RGMII internal delays that the interface assumes, come from its
    straps.
17. **One crossing exceeds its bound on seed 4:** clk_drv to clk_osc takes 12.47 ns against one drv
    period, 12.29 ns (11.93 and 12.19 ns on seeds 2 and 1). The path runs from `ack_tag` of the drv
    target half through the hub's tag compare and acknowledge qualification, 6 to 8 LUT levels, to
    the hub's osc flops. The tag loads RD_LAT + 1 drv cycles and two osc edges before the osc side
    can use it, but no check covers that margin (`runs/pnr` attempt 12).
18. **A lock loss of the reference PLL resets the drive clock divider at once,** and whether that
    reset can cut a clk_drv pulse short on the device has not been examined. The top-level bench
    applies a LOCK change apart from the clock edges of its tick, because a change in the same
    evaluation as a rising edge gave a zero-width clk_drv pulse that the drive units counted
    (`runs/register_crossing`).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the design: `io/` pins and clocks, `adc/` receivers and lane training, `sense/`, `cal/`, `loop/`, `drive/`, `safety/`, `mem/` SRAM controller, calibration store and trace, `eth/` MAC, `host/` register and trace engine, register crossings and flash update, `lib/` crossings and the multiplier block, `rfg_fixed.v` and `rfg_core.v` |
| `model/` | bit-exact C++ model of every unit, the plant model, programs in `model/apps/`, Murphi models in `model/murphi/` |
| `tb/` | unit testbenches (`tb/unit/<unit>/` from the specification, `equiv/` against the model), the top-level testbench `tb/top/`, primitive models `tb/primitives/` |
| `constraints/` | the LPF, generated by `scripts/pinplan.py`, and the crossing table |
| `mk/` | make fragments: the Murphi models and the flash image |
| `flow/` | synthesis, clocking check, floorplan and out-of-context scripts |
| `runs/` | figures and short records of the runs that decided something |
| `tests/` | test inputs (`tests/cases/`) and the planted-fault table |
