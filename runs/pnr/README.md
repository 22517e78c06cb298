# Place and route of variant A

Each attempt below ran nextpnr-ecp5 0.11.1 on the whole of variant A, with the committed LPF and no
allow-unconstrained or allow-fail option. The figures before routing are nextpnr's own estimates
after placement.

## Attempt 1: the first full netlist, router1

The first netlist filled 85 % of the LUTs (71,218 TRELLIS_COMB, 55,869 TRELLIS_FF, 1,680 RAMW,
97 MULT18X18D, 24 DP16KD). Static placement took about 25 minutes. After placement nextpnr
estimated clk_dp at 62.0 MHz and clk_adc[1] at 75.7 MHz, both short of their targets. router1 had
221,000 arcs left unrouted after 20 minutes and was falling by about 400 per thousand iterations,
so the run was stopped.

## Attempt 2: the same netlist, router2

router2 brought the overused wires down to about 15,000 by its eleventh iteration and then rose
again, on seed 2 with static placement. The run was stopped at iteration 23 with 33,000 overused
wires. clk_dp was estimated at 51.6 MHz after placement.

## Attempt 3: narrower cascade and loops, router2 with congestion maps

The demodulator cascade was narrowed (rounding between stages) and the loops shared their
divider, which brought the netlist to 67,485 TRELLIS_COMB (81 %). Static placement on seed 4 and
heap placement on seed 5 both routed with router2 and `--router2-heatmap`. The overused wires
reached a minimum of 9,779 (static) and 17,500 (heap) and then rose again, so both runs were
stopped.

The congestion map put the overuse in one band of columns, and the nets that crossed the most
congested tiles were the loop domain's reset (159 tiles), the register decode of the loops (up to
99 tiles each), the register write data into the loops, and the dp register decode:

```
core.rst_loop,159
core.fixed.loop_reg_addr_TRELLIS_FF_DI_Q_LUT4_D_Z_..._Z[2],99
core.fixed.loop_reg_addr_TRELLIS_FF_DI_Q_LUT4_D_Z_..._5_Z[3],90
core.fixed.adc_bus.in_req_TRELLIS_FF_DI_Q_LUT4_B_1_Z_..._B[2],57
core.variant_a.loops.output_loop[0].loop.at_start,56
core.variant_a.loops.reg_wdata_in[9],49
```

The register bus fanned out from one flop to four loops that sit apart on the die, and one reset
flop drove every flop of a domain. Synthesis had also merged the per-unit bus copies of the dp
domain back into one flop, because their inputs were identical.

Fixes taken into the next attempt: one registered copy of the register bus per loop and per dp
and drv unit group, kept apart by keeping their hierarchy; one reset branch flop per unit in dp
and drv, all releasing in the same cycle.

## Attempt 4: register bus copies and reset branches, router2

With one register bus copy per unit group and per loop and one reset branch flop per unit in dp and
drv, the netlist was back at 71,266 TRELLIS_COMB (85 %), because the host link, the rail
compensation and the arc vetoes had been added meanwhile. Static placement on seeds 1 and 2 and
heap placement on seed 3 routed with router2. Seed 1 reached 11,285 overused wires at iteration 12
and rose again. The loop register decode nets had left the top of the congestion list, and the
loop domain's reset was now alone at the top with 175 tiles, four times the next net.

## Attempt 5: block RAM delay lines, leaner calibration and drive, loop reset branches

The demodulators' delay lines moved into DP16KD block RAM (32 per output), the calibration units
and drive units were made smaller with unchanged behaviour, and each loop got its own reset branch
flop. The netlist fell to 57,744 TRELLIS_COMB (69 %), 54,644 TRELLIS_FF, 135 RAMW, 152 DP16KD and
100 MULT18X18D.

| Seed, placer | Router | Overused wires, minimum | At iteration | Then |
|---|---|---|---|---|
| 1, static | router2 | 2,634 | 26 | rose to 8,947 by iteration 40 |
| 2, static | router2 | 7,811 | 15 | rose |
| 3, heap | router2 | not reached | | heap placement left 1.6 times the wire length of static |

At the minimum of seed 1 the congestion sat inside the loops: their own high-fanout enables
(the period start, the commit of results, the accepted-measurement decode) and the per-loop reset
branches, in two dense regions where the placer had packed the loops.

## Attempt 6: the same netlist, router1 (the committed flow)

Static placement on seed 1 and router1, the flow of `make pnr`, routed the whole of variant A:
router1 needed 1,962 s after 383 s of annealing, and finished with every arc routed. This is the
first full-size routed image. Only clk_dp misses its target.

```
Info: Routing complete.
Info: Router1 time 1961.72s
Info: Max frequency for clock                 '$glbnet$clk_drv': 96.49 MHz (PASS at 81.38 MHz)
Info: Max frequency for clock                 '$glbnet$clk_eth': 126.42 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_loop': 71.68 MHz (PASS at 47.46 MHz)
Info: Max frequency for clock              '$glbnet$clk_adc[2]': 128.42 MHz (PASS at 81.38 MHz)
ERROR: Max frequency for clock                  '$glbnet$clk_dp': 64.14 MHz (FAIL at 94.92 MHz)
Info: Max frequency for clock                 '$glbnet$clk_osc': 83.40 MHz (PASS at 62.00 MHz)
```

Every clock is in `summary_attempt6_seed1.txt`. The worst clk_dp path (15.59 ns, 9.6 ns of it routing)
starts at the address register of output 2's register bus copy and runs through the arc
detector's impedance-floor product (a MULT18X18D used without registers, 3.5 ns) and a chain of
seven LUTs and a carry into a register. Register writes are taken in the cycle after the bus
copy, so the decode, the product and the compare sit in one dp cycle; the next step is to
register the decoded write and the floor product.

The routed crossing check (`scripts/check_crossings.py` against `constraints/crossings.tsv`)
first listed four pairs that the table did not hold: pin inputs into osc synchronizers, osc and
eth flops to their pins, and the eth reset request into the receive domain. They were added with
their bounds, after which every one of the 39 pairs passes; the largest delay is 7.28 ns (osc to
pins) against 16.1 ns, and the largest between two internal domains 7.15 ns (dp to osc) against
10.53 ns.

This run's placement picture was replaced by that of attempt 9. Only seed 1 was routed, so the
requirement of the committed seed and one of three others is not shown.

## Attempt 7: snapshot read as a word array, seeds 1 and 2

The netlist of commit 94f66bb, in which the sense snapshot read no longer builds its index on a
multiplier, was placed and routed on seeds 1 and 2 with the flow of `make pnr` (53,181 LUT4
equivalents in synthesis, 96 MULT18X18D, 152 DP16KD). Both routed every arc. clk_dp is still the
only clock that misses, but by much less than in attempt 6. Every clock of each seed is in
`summary_attempt7_seed1.txt` and `summary_attempt7_seed2.txt`.

| Seed | Router1 time | clk_dp | clk_loop | clk_drv | clk_eth | clk_osc | Hold |
|---|---|---|---|---|---|---|---|
| 1 | 3,080 s | 73.93 MHz | 67.77 MHz | 97.98 MHz | 139.06 MHz | 85.14 MHz | no violation |
| 2 | 2,480 s | 86.95 MHz | 69.01 MHz | 96.92 MHz | 145.52 MHz | 80.07 MHz | no violation |

The two worst clk_dp paths differ in kind:

```
seed 1  13.53 ns  calibration a01 flop -> 5.20 ns route -> MULT18X18D b0 (3.50 ns, no registers)
                  -> 4.37 ns route -> product flop
seed 2  11.50 ns  sense register-bus address copy -> register-write decode -> carry chain of the
                  arc detector's current gate, 6.2 ns of routing between its carry cells
```

Seed 1 shows that a MULT18X18D used without its own registers puts two long routes and the
multiplier on one dp path whenever the placer puts the block away from its operand and product
flops. The calibration multipliers now take their operand and product registers inside the
block with unchanged latency (`cal_multiplier`), and the arc detector registers its decoded
register writes and its impedance-floor product. Hold is now read from the routed log by
`scripts/hold_check.py` (nextpnr-ecp5 0.11 times min delays after routing and prints a report for
every violation); neither seed has one.

## Attempt 8: the complete shell, before the loops and the lane training were made smaller

The netlist with every shell unit in (SRAM controller, calibration store, trace, MAC, register and
trace engine, flash update, lane training) and the registered multipliers of the calibration units
and the mixers came to 65,254 LUT4 equivalents in synthesis (78 % of the device), 60,038
flip-flops, 159 DP16KD and 96 MULT18X18D. It was placed on seeds 1 and 2 with the flow of
`make pnr`. Static placement left 870,000 to 890,000 of wire length, a third more than the
645,000 of attempt 7, and nextpnr's estimates after placement missed nine of twelve clocks:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_dp | 94.92 | 49.2 | 46.2 |
| clk_sram | 100 | 56.4 | 50.8 |
| clk_eth | 125 | 67.3 | 66.7 |
| rgmii_rxc | 125 | 87.8 | 95.1 |
| clk_drv | 81.38 | 66.7 | 78.6 |
| clk_loop | 47.46 | 60.4 | 43.3 |
| clk_adc[0..3], worst | 81.38 | 65.1 | 64.8 |

Every new unit met a third above its clock out of context, so these estimates come from where the
units were placed, not from their logic: the SRAM and Ethernet pins sit on the top and bottom
edges, the lane training sits with the ADC pins on the left, and the demodulators and loops fill
the middle. router1 was still routing both seeds, with about 235,000 arcs left after 40 minutes,
when this record was written.

## Attempt 9: the complete shell with the smaller loops and lane training

The netlist of commit cfb5c42 (62,537 LUT4 equivalents, 74.8 %, 59,182 flip-flops, 159 DP16KD,
96 MULT18X18D) was placed on seeds 1 and 2. The estimates after placement were no better than in
attempt 8:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_dp | 94.92 | 53.9 | 48.7 |
| clk_sram | 100 | 55.3 | 50.2 |
| clk_eth | 125 | 61.2 | 66.0 |
| rgmii_rxc | 125 | 79.3 | 72.2 |
| clk_drv | 81.38 | 72.9 | 68.0 |
| clk_loop | 47.46 | 53.4 | 49.4 |
| clk_adc[0..3], worst | 81.38 | 54.1 | 49.7 |

`placement.png` now shows the placement of seed 1 of this attempt (taken from a placement-only run
of the same netlist and seed). The loops fill the upper right quarter, the trace and SRAM logic
sits below the SRAM pins of the top banks, and the MAC and engine sit in the middle of the die,
between the RGMII clock pins of the top banks and the RGMII data pins of bank 4 at the bottom, so
every path between the Ethernet pins and the engine crosses half the die. The ADC receivers and
lane training spread from the left edge into the demodulators. None of the units was given a
region. The next attempt should place each unit group in a region next to its pins (ADC on the
left, drives and PWM on the right, SRAM and the trace on the top, the MAC on the bottom with its
receive clock brought in on a clock pin near it), and read the routed critical paths of each clock.

router1 did not converge on either attempt. After 96 minutes attempt 8 still had 140,657 (seed 1)
and 173,515 (seed 2) arcs to route, and seed 1 had gained only 1,100 in its last eight minutes;
attempt 9 had 183,035 and 172,693 left after 53 minutes. Attempt 7 at 69 % fill routed in 33 to
51 minutes. The runs were stopped with the session.

One placement with a region was tried on the netlist of attempt 9, seed 1: the MAC, the engine and
the flash update (7,152 cells) constrained by a `--pre-place` script to the tiles next to the RGMII
data pins (columns 88 to 125, rows 68 to 94). The static placer did not finish its strict
legalisation in 36 minutes, where it takes about 5 without the region, so the run was stopped and
gave no figures. Regions with the static placer need either looser bounds or a placer that takes
them (the heap placer takes region constraints), which is the next thing to try.

## Attempt 10: the mended shell, three placers, both routers and a floorplan of the hard blocks

The netlist of commit e84bb3c (62,749 LUT4 equivalents, 75.0 %, 59,204 flip-flops, 159 DP16KD,
96 MULT18X18D) carries the PHY reset in osc and the trace writer's FREEZE mend, and clk_osc is now
timed at 71.3 MHz. Experiments on the netlist of da8c033 (62,585 LUT4 equivalents) ran side by
side with it. Each line below is one seed, stopped by hand or by its limit unless it says
otherwise.

| Run | Placement | Wire after placement | Router | Result |
|---|---|---|---|---|
| e1, seed 1 | static, timing-driven | 887,269 | router2 | overused wires 52,354 at iteration 6, then rising to 79,628 at iteration 12 |
| e3, seed 2 | static, timing-driven | 844,617 | router2 | 47,682 at iteration 6, 56,894 at iteration 10 |
| e5, seed 1 | static, wire length only | 827,075 | router2 | 47,459 at iteration 5, 62,226 at iteration 10 |
| heap, seeds 1 and 2 | heap, default | none | | "Unable to find legal placement" for a flip-flop after 10,001 attempts |
| heap, seeds 1 and 2 | heap, no attempt limit | 1,041,365 and 1,017,739 | router2 | 95,966 and 90,860 overused at iterations 3 and 4 |
| e6, seed 3 | static, wire length only | 771,278 | router1 | 133,599 arcs left after 76 min, the last thousand taking 203 s |
| rel10, seeds 1 to 4 (`make pnr` at e84bb3c) | static, wire length only | 760,450 to 808,754 | router1 | 223,676, 206,421, 278,210 and 186,922 arcs left after about 60 min, each thousand taking 250 to 500 s |
| f1, seed 1 | static, channels 0 and 1 in the upper half of the die, 2 and 3 in the lower | 724,711 | router1 | 22,349 arcs left after 223 min of routing, still falling slowly when stopped |
| f3, seed 1 | static, one quadrant per channel | none | | strict legalisation did not finish in 45 min |
| q1, seed 1 | static, one DSP and one block RAM row per channel, loops in DSP row 10 | 751,672 | router1 | 47,368 arcs left after 182 min of routing |
| q2, seed 1 | as q1 with the loops in DSP row 34 (`flow/floorplan.py`) | 713,642 | router2 | overused wires 34,501 at iteration 7, 43,039 at iteration 11 |
| rel11, seeds 1 to 4 (`make pnr` at 8db917f, from a clean checkout) | static, wire length only, `flow/floorplan.py` | 703,196 to 734,174 | router1 | stopped at 9,000 s with 76,936, 90,481, 65,876 and 33,979 arcs left (seeds 1 to 4), after about 140 min of routing |

router2 lowered its overuse for five to seven iterations on every placement and then let it rise,
as in attempt 2. router1 makes steady progress for about half an hour and then slows to tens or
hundreds of seconds for each thousand arcs, ripping up the same congested wires. No run finished
routing. The release runs (rel11) are the result of `make pnr`: every seed was stopped at
`PNR_TIMEOUT` = 9,000 s, and its summary, hold check and crossing check failed for want of a
routed report, so `scripts/seeds.sh` reported four failed seeds:

```
route A seed 4: nextpnr stopped after the limit of 9000 s (PNR_TIMEOUT), last router line: Info:     719000 |   242496     464889 |  581   419 |     33979|      13.18    8430.35|
hold: FAIL, the log has no 'Routing complete' line, so no routed timing was reported
seed 1: failed (exit 2)
seed 2: failed (exit 2)
seed 3: failed (exit 2)
seed 4: failed (exit 2)
seeds: 0 passed, 4 failed
```

### Where the wiring is

A placement-only run of the flow of e84bb3c (seed 1) was read back, and the demand for wire
estimated per tile from every net's bounding box (RUDY, the half perimeter spread over the box).
The die averages 90 per tile. The densest 8 x 8 blocks, 150 to 184, all lie along DSP row 58 and
belong to the sensing channels and the loops. Of that row's 52 multipliers 48 were used (channels
0, 2 and 3 and the loops), while DSP row 10 held 5. The placer draws the hard blocks of three
channels into the middle of the die, because the SRAM, trace and Ethernet logic fill the top rows
near their pins, and every channel's 38 block RAMs and 20 multipliers pull its logic after them.
The four sensing channels hold 58 % of the wire and the loops 13 %.

`flow/floorplan.py` (run by `make pnr` from commit 8db917f) constrains only the multipliers and
block RAMs: channel 0 to DSP row 10 and block RAM row 22, channel 1 to rows 34 and 46, channels 2
and 3 to DSP row 58 and block RAM rows 70 and 82, and the loops' multipliers to row 34. On seed 1
this cut the wire from 808,754 to 713,642 and the mean demand from 90.3 to 82.7 per tile, and the
densest block from 184 to 177 (now around block RAM row 46). The hot band remains, because each
channel's delay lines are 1,152 bits wide and every one of its 32 delay-line block RAMs is written
and read each cycle.

`placement.png` shows seed 1 of the flow of 8db917f with the floorplan, from a placement-only run
that gave the same wire length as the release run of that seed (713,642). The loops fill the
middle of the die from the right, the MAC and engine sit in the lower right next to the RGMII
data pins, and the sensing channels spread along their rows from the ADC pins on the left.

## Attempt 11: stages 3 and 4 of the delay lines in distributed RAM; the first routed complete images

Two changes were tried side by side, each with `make pnr` run from a fresh checkout (its own work
tree and an empty `build/`) on every seed given, `PNR_TIMEOUT` 12,500 to 15,000 s.

| Run | Netlist | Floorplan | Result |
|---|---|---|---|
| rel12, seeds 1 to 4 | 62,749 LUT4 eq, 159 DP16KD (commit d5bee9a) | rows, and every other cell of channels 0 and 1 in the upper half of the die, of 2 and 3 in the lower | strict legalisation of the static placer did not finish in 50 minutes on any seed; stopped. Commit 21a5161 takes the halves out again |
| as rel12 with DELAY_BLOCK = 4'b0011 and 4'b0001, seeds 1 and 2, and 1 | 66,573 and 68,506 LUT4 eq | rows and halves | the same: strict legalisation did not finish; stopped |
| DELAY_BLOCK = 4'b0001, seeds 1 and 2 | 68,506 LUT4 eq (81.9 %), 67 DP16KD | rows (`flow/floorplan.py`) | 26,265 and 42,816 arcs left after 10,000 s of router1; stopped |
| DELAY_BLOCK = 4'b0011, seeds 1 to 4 | 66,573 LUT4 eq (79.6 %), 59,492 FF, 99 DP16KD, 96 MULT18X18D | rows (`flow/floorplan.py`) | **routed every arc on all four seeds**; hold met; 48 of 48 crossings within their bounds |

The last row is the flow and RTL of commit 2af31af (its RTL and flow files equal those of the work
tree that ran them), with the crossing row of 831888b added afterwards: the first check of each
seed failed the pair clk_dp to its pins (the ADC SPI outputs, 2.13 to 2.78 ns), which the table
did not list; with the row (one dp period, 10.53 ns) `scripts/check_crossings.py` passes 48 of 48
on the four routed reports. Every clock, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 94.92 | 45.57 | 44.90 | 51.58 | 49.50 |
| clk_sram | 100.00 | 58.98 | 55.42 | 61.80 | 64.31 |
| clk_eth | 125.00 | 75.48 | 76.89 | 72.72 | 76.47 |
| rgmii_rxc | 125.00 | 95.11 | 112.96 | 100.51 | 97.81 |
| clk_drv | 81.38 | 75.90 | 79.23 | 72.52 | 76.18 |
| clk_loop | 47.46 | 42.62 | 40.73 | 43.38 | 45.70 |
| clk_adc[0] | 81.38 | 70.15 | 107.01 | 79.67 | 71.20 |
| clk_adc[1] | 81.38 | 68.61 | 65.94 | 69.85 | 76.49 |
| clk_adc[2] | 81.38 | 97.58 | 94.24 | 112.20 | 115.53 |
| clk_adc[3] | 81.38 | 109.81 | 108.85 | 105.55 | 113.12 |
| clk_osc | 71.30 | 96.78 | 95.17 | 84.62 | 90.37 |
| Router1 time (s) | | 10,347 | 7,193 | 10,104 | 5,764 |
| Wire after placement | | 675,311 | 673,135 | 657,399 | 671,444 |

Eight, seven, eight and eight clocks miss, so `scripts/seeds.sh` reports every seed as failed.
The placement is for wire length alone (`--no-tmdriv`), because a timing-driven placement of the
complete image could not be routed (attempts 8 to 10). The critical paths of these runs were not read
yet; that reading, and a timing-driven placement now that the image routes, are the next steps.
`hold_check.py` found no hold violation on any seed.

## Attempt 12: the register crossing's tag and read data kept through a domain reset

Commit 9f94871 takes `ack_tag` and `ack_rdata` of `reg_port` out of the domain reset
(`runs/register_crossing`), which moves 33 flops per target half from asynchronous reset to plain
enable. Nothing else changed. `make synth` and `make pnr` ran on seeds 1 to 4 from a fresh clone of
9f94871 with an empty `build/`, through `scripts/seeds.sh`, with the default `PNR_TIMEOUT` of
14,400 s. Synthesis gives 66,593 LUT4 equivalents (20 more than attempt 11), 59,492 FF, 99 DP16KD
and 96 MULT18X18D.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_dp | 94.92 | 43.58 | 42.65 | not routed | 45.46 |
| clk_sram | 100.00 | 54.03 | 59.72 | not routed | 59.04 |
| clk_eth | 125.00 | 77.95 | 83.01 | not routed | 77.14 |
| rgmii_rxc | 125.00 | 102.28 | 98.10 | not routed | 86.43 |
| clk_drv | 81.38 | 74.40 | 62.69 | not routed | 72.47 |
| clk_loop | 47.46 | 42.76 | 43.13 | not routed | 43.19 |
| clk_adc[0] | 81.38 | 69.09 | 77.34 | not routed | 89.09 |
| clk_adc[1] | 81.38 | 82.81 | 82.96 | not routed | 118.36 |
| clk_adc[2] | 81.38 | 111.43 | 111.04 | not routed | 100.84 |
| clk_adc[3] | 81.38 | 115.37 | 111.41 | not routed | 113.44 |
| clk_osc | 71.30 | 102.87 | 92.53 | not routed | 85.66 |
| Clocks missed | | 7 | 7 | | 6 |
| Hold | | met | met | not reported | met |
| Crossings within bound | | 48 of 48 | 48 of 48 | not reported | 47 of 48 |
| Router1 time (s) | | 6,813 | 12,099 | stopped at 13,792 | 13,316 |
| Wire after placement | | 677,944 | 683,555 | 676,936 | 690,935 |

Seed 3 was stopped at the limit with 12,539 arcs left, so it has no timing, hold or crossing
figures. Its check lines say so:

```
route A seed 3: nextpnr stopped after the limit of 14400 s (PNR_TIMEOUT), last router line: Info:     883000 |   306670     563610 |  539   461 |     12539|      12.48   13791.83|
hold: FAIL, the log has no 'Routing complete' line, so no routed timing was reported
```

Seed 4 fails the crossing check on one pair:

```
FAIL clk_drv -> clk_osc: 12.47 ns, bound 12.29 ns (alive toggles, reset status, register crossings to osc)
crossings: 47 passed, 1 failed
```

On seeds 1, 2 and 4 the worst path of that pair starts at `ack_tag` of the drv target half and
ends at the hub's osc flops (`reply_word`, the request and state flops) through the tag compare
and the acknowledge qualification, 6 to 8 LUT levels, 12.19, 11.93 and 12.47 ns. On seed 4 the
first wire from the drv half to the hub takes 5.82 ns. The bound is one drv period by the table's
rule. The tag cannot change while the osc side uses it, because it loads only at the strobe,
RD_LAT + 1 drv cycles and two osc edges before the synchronized acknowledge lets the compare
count, but that margin is not a check, and the pair stays a miss on seed 4.

The clocks miss as in attempt 11, by about the same amounts. Router1 took longer on seeds 2 to 4
than in attempt 11 (5,764 to 10,347 s there), and the default limit of 14,400 s for the whole
nextpnr run stopped seed 3. `placement.png` shows seed 1 of this attempt, from its routed
netlist (`scripts/placement_png.py`).

