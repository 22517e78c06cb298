# Sense output, out of context

One `sense_output` (both streams of one output) was synthesized with
`yosys synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --placer static --freq 127` by `flow/ooc/sense.sh`. The target is a
third above the 94.92 MHz dp clock.

| Run | Change | Fmax (MHz) | Worst path |
|---|---|---|---|
| 1 | first version | 107.98 | multiplier output to product register, 3.50 ns in the MULT18X18D and 4.11 ns of routing |
| 2 | product registered twice | 115.10 | arc qualify count, add and compare, then the 32-bit arc counter |
| 3 | qualify limit and arc count taken from registers | 133.83 (pass) | blank_in register to a clock enable in the arc detector, 1.71 ns logic, 5.76 ns routing |
| 4 | impedance check for persistent arcs | 128.27 (pass) | blank counter through its 24-bit zero test and track to a reference clock enable, 1.71 ns logic, 6.09 ns routing |
| 5 | blank != 0 kept in its own flop | 132.26 (pass) | current magnitude through the rise comparison and fire to a clock enable, 2.58 ns logic, 4.98 ns routing |
| 6 | recheck ends only after Z_CONFIRM healthy results | 118.74 (fail) | the same path, with fire_any now also loading the recheck, re-fire and healthy-run flops |
| 7 | recheck, counts and fault booked from arc_event | 131.37 (pass) | the same path, 2.58 ns logic, 5.03 ns routing |
| 8 | cascade rounded between stages | 138.66 (pass) | current magnitude to a detector clock enable, 2.52 ns logic, 4.69 ns routing |
| 9 | impedance floor on the shared shift-add | 139.31 (pass) | sample operand register through a MULT18X18D to its product register, 3.96 ns logic, 3.22 ns routing |

In the first run the static placer put each product register next to the cascade it feeds,
far from its multiplier. A second product register lets the first one sit at the multiplier.
This adds one dp cycle to the demodulator and arc latencies. In the second run the arc decision
fed a 9-bit add and compare and then the arc counter's carry chain. The limit (QUALIFY - 1) is now
a register and the counter counts arc_event, one cycle later. The model follows both changes.

The impedance check for persistent arcs (runs 4 to 7) adds a 37-bit shift-add accumulator, the
reference pair and its bookkeeping, and no multiplier. In run 4 the arc's own blank flag,
a zero test of the 24-bit blank counter, fed freeze and track through four LUT levels. It is now
a flop of its own with the same value in every cycle. In run 6 fire_any drove the new recheck,
re-fire and fault flops as well as the blank counter and missed the target. These flops now
take arc_event, one cycle later, and the impedance fire is masked by the blank flag instead of
being gated by fire. Both changes are in the model and the specification.

Four outputs took about 36,100 LUT sites after run 7, twice the estimate, and most of them sat
in the exact cascade. Run 8 rounds the output of stages 1, 2 and 3 (7, 3 and 3 bits, round half up), so
stages 2 to 4 hold 26-bit sums and 23-bit delay lines instead of 33 to 39 and 30 to 36 bits, and
the readout takes the upper bits of stage 4. Each sum holds the half of its own rounding from
configuration on, so no rounding adder is needed, and the readout's rounding adder is gone too.
The difference adder of each stage is now one bit wider than its input rather than as wide as
the sum. The worst-case rounding error is 0.072 of an output LSB, as derived in the sensing
specification, and the model's accuracy figures did not move. Run 7 was repeated on the same
tools before the change and gave the same figures.

```
Info: Max frequency for clock 'clk': 138.66 MHz (PASS at 127.00 MHz)
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    5404/  83640     6%
Info: 	        TRELLIS_COMB:    7371/  83640     8%
Info: 	        TRELLIS_RAMW:     300/  10455     2%
```

| Figure per output | Run 7 (exact) | Run 8 (rounded) | Run 8, DELAY_FLOPS = 1 |
|---|---|---|---|
| Fmax (MHz) | 131.37 | 138.66 | 138.93 |
| TRELLIS_COMB (LUT sites) | 9,021 | 7,371 | 5,377 |
| TRELLIS_FF | 6,160 | 5,404 | 13,324 |
| TRELLIS_RAMW | 396 | 300 | 0 |
| CCU2C / LUT4 after synthesis | 2,144 / 1,763 | 1,628 / 1,769 | 1,629 / 1,573 |
| MULT18X18D, DP16KD | 12, 3 | 12, 3 | 12, 3 |

Four outputs now come to about 29,500 LUT sites (from 36,100) against the 18,400 of the
architecture estimate, so the cascade still sets the figure. The flip-flop form saves another
2,000 LUT sites per output but needs 7,900 more flip-flops per output (53,300 for four outputs,
64 % of the device). Both forms were placed and routed out of context, and only the default form
(distributed RAM) runs in the equivalence harness. The runs do not show timing with four outputs
at the full device fill. They were run with the commands of `flow/ooc/sense.sh` on copies of the
sources, with `--threads 1` added.

Run 9 adds the impedance floor (16 mv < Z_FLOOR mi), which catches an arc that is already
burning when the detector starts, after a dp reset or inside a settle window. It reuses the
impedance check's 20-cycle evaluation, its magnitude snapshot, bit shifters and Z_MIN gate, and
adds one 23-bit shift-add accumulator, the held Z_FLOOR and the Z_FLOOR register. The evaluation
counter now also runs in the settle window, and the reference check takes only evaluations that
tracked from their snapshot on.
Run 8 was repeated on the same tools before the change and gave the same figures.

```
Info: Max frequency for clock 'clk': 139.31 MHz (PASS at 127.00 MHz)
Info: 	          TRELLIS_FF:    5436/  83640     6%
Info: 	        TRELLIS_COMB:    7421/  83640     8%
Info: 	        TRELLIS_RAMW:     300/  10455     2%
```

| Figure per output | Run 8 | Run 9 (floor) |
|---|---|---|
| Fmax (MHz) | 138.66 | 139.31 |
| TRELLIS_COMB (LUT sites) | 7,371 | 7,421 |
| TRELLIS_FF | 5,404 | 5,436 |
| TRELLIS_RAMW | 300 | 300 |
| CCU2C / LUT4 after synthesis | 1,628 / 1,769 | 1,643 / 1,781 |
| MULT18X18D, DP16KD | 12, 3 | 12, 3 |

The floor costs 50 LUT sites and 32 flip-flops per output (200 and 128 for four outputs). Only
the default delay-line form was run for run 9, with the commands of `flow/ooc/sense.sh` on
copies of the sources and `--threads 1` added.


Run 10 qualifies the collapse and rise criteria with the other stream. A restart after a blank
rises faster than the 2.7 us reference can follow, so the current alone read as an arc. In the
closed-loop model at 200 W the output was blanked again 10 us after each release. A rise now
counts only while the voltage stays at or below ref_v (1 + 2^-(I_SHIFT + 1)), and a collapse only
while the current stays at or above 1.5 ref_i / 2^V_SHIFT. The two bounds are registered next to
the thresholds from the same references, so the detector latency is unchanged. Run 9 was not
repeated on the same tools before the change.

```
Info: Max frequency for clock 'clk': 131.29 MHz (PASS at 127.00 MHz)
Info: 	          TRELLIS_FF:    5474/  83640     6%
Info: 	        TRELLIS_COMB:    7667/  83640     9%
Info: 	        TRELLIS_RAMW:     300/  10455     2%
```

| Figure per output | Run 9 | Run 10 (level vetoes) |
|---|---|---|
| Fmax (MHz) | 139.31 | 131.29 |
| Worst path | operand register through a MULT18X18D | current magnitude through the rise comparison and fire to a detector clock enable, 2.10 ns logic, 5.04 ns routing |
| TRELLIS_COMB (LUT sites) | 7,421 | 7,667 |
| TRELLIS_FF | 5,436 | 5,474 |
| CCU2C / LUT4 after synthesis | 1,643 / 1,781 | 1,681 / 1,935 |
| MULT18X18D, DP16KD | 12, 3 | 12, 3 |

Most of the 246 LUT sites go to the two shifts by a register value (ref_v >> (I_SHIFT + 1) and
ref_i >> (V_SHIFT + 1)). A first run with the rise veto alone reached 128.98 MHz, with its worst
path from the registered blank_in to a detector clock enable. Only the default delay-line form was
run, with the commands of `flow/ooc/sense.sh`.

The closed-loop model (one output, the profile of the closed-loop record) was rebuilt with each
detector and gives these peaks of the period-average forward power after the arcs:

| Setpoint | 10 us arc, before | after | 100 us arc, before | after |
|---|---|---|---|---|
| 50 W | +4.20 % | +2.73 % | +18.21 % | +2.77 % |
| 100 W | +17.05 % | +0.37 % | +30.22 % | +0.37 % |
| 200 W | +21.88 % | +0.16 % | +27.52 % | +0.15 % |
| 500 W | +14.81 % | +0.01 % | +16.37 % | +0.05 % |
| 1 kW | +7.61 % | +0.03 % | +7.74 % | +0.03 % |

Before the change the 10 us arc at 200 W, 500 W and 1 kW was released 20 to 24 us late, because
the restart fired again. At 50 W and 100 W the release time did not move, and the cause of the
earlier overshoot there was not traced. The closed-loop record itself was not rerun.

Run 11 moves the 48 moving-sum delay lines of each output from distributed RAM into block RAM,
because the full design filled 85 % of the LUT sites and did not route. Every line is written and
read in every cycle at the same positions, so the lines are packed side by side into 36-bit
slices, and 1,152 bits of width fill 32 DP16KD (512 x 36) exactly. The read runs five entries
behind the write, and the read latch and the output register (REGMODE OUTREG) add two cycles, so
the delay stays seven cycles. A first version inferred the block RAMs and put a fabric register
after them, because Yosys does not use the DP16KD output register. Its clock-to-output without
that register is 5.05 ns, and with the fabric register placed far from its block RAM one placement
failed on that route (122.64 MHz). The block RAMs are now instantiated under the `SYNTHESIS`
macro with OUTREG (0.8 ns clock-to-output), and a simulator without the macro runs an equivalent
memory.

The same run showed the detector's fire path failing at 117.52 MHz, as in run 10, the path from a
magnitude comparison through fire_any to the 24 clock enables of the blank counter. Run 10's
sources also fail it with placer seed 2 (123.26 MHz), so the path was already marginal. The
blank counter now follows BLANK_TIME while the output is not blanked, because it is read only
while own_blank is set and fire_any is never high then. That takes fire_any off its enables
without changing any port.

```
Info: Max frequency for clock 'clk': 128.70 MHz (PASS at 127.00 MHz)
Info: 	              DP16KD:      35/    208    16%
Info: 	          TRELLIS_FF:    5336/  83640     6%
Info: 	        TRELLIS_COMB:    5669/  83640     6%
Info: 	        TRELLIS_RAMW:       0/  10455     0%
```

| Figure per output | Run 10 | Run 11 (block RAM delay lines) |
|---|---|---|
| Fmax (MHz), flow seed | 131.29 | 128.70 |
| Fmax (MHz), placer seeds 2 and 3 | 123.26 (seed 2) | 134.07, 136.13 |
| Worst path | current magnitude through the rise comparison and fire to a detector clock enable | voltage magnitude through a comparison and five LUT levels to a detector register, 2.77 ns logic, 4.98 ns routing |
| TRELLIS_COMB (LUT sites) | 7,667 | 5,669 |
| TRELLIS_FF | 5,474 | 5,336 |
| TRELLIS_RAMW | 300 | 0 |
| CCU2C / LUT4 after synthesis | 1,681 / 1,935 | 1,681 / 1,737 |
| MULT18X18D, DP16KD | 12, 3 | 12, 35 |

Each output saves 1,998 LUT sites and 138 flip-flops (the 48 position counters of the distributed
RAM form are gone), about 8,000 LUT sites for four outputs, at 32 more DP16KD per output. The four
outputs then take 128 DP16KD for the delay lines, 152 of the 208 with the rest of the design.
The full design was not rerun, so its LUT figure (about 63,300 if the saving carries over) and
its routing are not checked. The seed runs used the same synthesized netlist and the commands of
`flow/ooc/sense.sh` with `--seed` and `--threads 1` added. The fabric-register version gave
117.52 MHz (flow seed, the fire path), 113.22, 124.15 and 122.64 MHz (seeds 2 to 4).

Run 12 keeps the lines of stages 3 and 4 in distributed RAM, the default form since 2af31af.

`flow/ooc/sense.sh` ran on that RTL (DELAY_BLOCK = 4'b0011) with the flow seed only:

```
Info: Max frequency for clock 'clk': 131.53 MHz (PASS at 127.00 MHz)
Info: 	              DP16KD:      20/    208     9%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    5042/  83640     6%
Info: 	        TRELLIS_COMB:    6823/  83640     8%
Info: 	        TRELLIS_RAMW:     144/  10455     1%
```

The worst path runs from the arc detector's fire_any through a carry chain and two LUT levels to
the blank_in register, 7.60 ns. The form with stages 2 to 4 in distributed RAM (4'b0001) reached
135.92 MHz in the same run. Placer seeds 2 and 3 and the run with the register bus copy were not
run for either form.
