# Engine testbench at the oscillator corners

The register time-out of `reg_hub` is counted in osc cycles, and osc also paces every handshake
between the hub and the `reg_port` of each domain. The engine testbench ran all of them with the
oscillator at its nominal 62 MHz only, so neither the handshakes nor the time-out had been run at
the two ends of the OSCG tolerance in CI. The testbench only checked that E_TIMEOUT was answered.
It never timed the time-out, so a wrong count passed.

`tb/unit/host_engine/run.sh` now runs the whole bench at 62 MHz and then repeats the sections that
cross into the domains at 52.7 and 71.3 MHz, in the same process. Check lines of the corner runs
begin with `osc 52.7 MHz:` or `osc 71.3 MHz:`, and the process ends with one
`N passed, N failed` line for all three frequencies.

| Oscillator | Sections | Checks |
|---|---|---|
| 62.0 MHz | sessions, registers, calibration, trace, random, resets, eth, the ten short protocol cases | 57 |
| 52.7 MHz | registers, resets, `timeout_late_write` | 16 |
| 71.3 MHz | registers, resets, `timeout_late_write` | 16 |

You can choose the frequencies and sections with the bench's own arguments (`osc=`, `corners=`,
`corner_sections=`, `corner_cases=`). An unknown argument fails the run.

## Time-out measurement

The bench counts osc rising edges from the edge at which the hub's osc side takes the request
(`request_valid` in its idle state) to the edge at which `xing_timeout` rises for the domain, and
takes the time between the same two edges. In every protocol case each time-out must take exactly
1024 osc cycles and 1024 periods of the frequency in use, within 0.01 ns. A case that expects a
plain E_TIMEOUT fails if no time-out was seen at `xing_timeout`.

| Oscillator | Case | Time-out | 1024 periods |
|---|---|---|---|
| 62.0 MHz | `timeout_late_write`, `r7_dead_clock` | 1024 cycles, 16,516.1 ns | 16,516.1 ns |
| 52.7 MHz | `timeout_late_write` | 1024 cycles, 19,430.7 ns | 19,430.7 ns |
| 71.3 MHz | `timeout_late_write` | 1024 cycles, 14,361.9 ns | 14,361.9 ns |

`late_acknowledge` ends its access with E_CLOCK in this bench, so it has no time-out to time.

## Results at the corners

Every check passed at each frequency (`89 passed, 0 failed`). The figures that depend on the
oscillator were these.

| Figure | 52.7 MHz | 62.0 MHz | 71.3 MHz |
|---|---|---|---|
| READ of the loop domain, eight in flight | 1.27 us | 1.26 us | 1.24 us |
| dp, loop and drv reset pulses in mid-traffic, refused with E_RESET | 41 of 200 | 39 of 200 | 37 of 200 |
| first access after a dp, loop, drv reset, executed of 100 | 53, 50, 53 | 52, 51, 52 | 51, 51, 51 |
| osc reset at 40 points of a read, E_RESET | 17 | 17 | 16 |
| first access after an osc reset, executed of 80 | 46 | 47 | 47 |

No strobe reached a domain in reset at any frequency.

## Planted count

The time-out count was changed in copies of the tree (`TIMEOUT_CYCLES` of `rtl/host/reg_hub.v`
from 1024 to 1023, and to 1100) and `tb/unit/host_engine/run.sh` was run on each. Both runs failed
with `85 passed, 4 failed`. Every run that times a time-out caught the change, the corner runs
included.

```
FAIL case r7_dead_clock.txt: loop time-out after 1023 osc cycles, 16500.0 ns, expected 1024 cycles, 16516.1 ns at 62.0 MHz
FAIL case timeout_late_write.txt: loop time-out after 1023 osc cycles, 16500.0 ns, expected 1024 cycles, 16516.1 ns at 62.0 MHz
FAIL osc 52.7 MHz: case timeout_late_write.txt: loop time-out after 1023 osc cycles, 19411.8 ns, expected 1024 cycles, 19430.7 ns at 52.7 MHz
FAIL osc 71.3 MHz: case timeout_late_write.txt: loop time-out after 1023 osc cycles, 14347.8 ns, expected 1024 cycles, 14361.9 ns at 71.3 MHz
```

```
FAIL osc 52.7 MHz: case timeout_late_write.txt: loop time-out after 1100 osc cycles, 20872.9 ns, expected 1024 cycles, 19430.7 ns at 52.7 MHz
FAIL osc 71.3 MHz: case timeout_late_write.txt: loop time-out after 1100 osc cycles, 15427.8 ns, expected 1024 cycles, 14361.9 ns at 71.3 MHz
```

With the count at 1100 the previous bench passed `57 passed, 0 failed`. In a second copy the bench
was changed to drive osc at 62 MHz whatever frequency it was given. The corner cases then failed on
the time (`1024 osc cycles, 16516.1 ns, expected 1024 cycles, 19430.7 ns at 52.7 MHz`), which
shows that the time is judged against the frequency asked for.

## Bench time

The times were taken on a shared 15-core machine with a load average of 10 to 17, so single
runs scatter by about 2 s. The corner sections alone take 1.5 to 2.6 s of CPU time.

| Run | Before | After |
|---|---|---|
| `tb/unit/host_engine/run.sh` from an empty build folder, wall time | 21.0 s, 21.9 s | 20.9 s, 22.0 s |
| `engine_tb` alone, CPU time, best of the runs | 8.9 s | 10.9 s |
| checks | 57 | 89 |

The build is unchanged at about 6 s.

## Not checked

The oscillator frequency is fixed for each bench and does not drift during a run. The clock
monitor stand-in flags a stopped clock 0.3 us after it stops at every oscillator frequency. The
`late_acknowledge` and `r7_dead_clock` cases, the random traffic and `tb/unit/host_engine/laps`
run at 62 MHz only.
