# Register reads that meet a reset of their own domain

A READ to dp, loop or drv whose target domain was reset just after the target half had raised
its acknowledge could be answered OK with data 0. The osc side of `reg_hub` takes `ack_tag` and
`ack_rdata` straight from the target half's flops two osc edges after its synchronizer first
samples the acknowledge, and looks at `dom_in_reset` only after that. `reg_port` cleared both
flops with its domain reset, and the cleared tag equals the tag of every second launch. For a
register whose reset value is not 0, such as ARM_LEVEL (reset value 1024), the answer was neither
the value read nor the reset value.

The fix keeps `ack_tag` and `ack_rdata` out of the reset in `reg_port` (commit 9f94871). They load
only at the strobe and at the read-data capture, and the osc side reads them only after it has
seen the acknowledge, which the reset still clears. The other crossings hold their data in flops or
memory without reset (`hs_word`, `async_fifo`, the MAC's frame and descriptor memories). The
restart point that the Ethernet receive side takes after its synchronized acknowledge is cleared
by the clk_eth reset, and that reset also asserts the receive side's reset at once, so nothing
there keeps a cleared value.

## Test

The CI scenario `reads` of the top-level testbench (`tb/top/run.sh`, seed 1) writes a value other
than the reset value into ARM_LEVEL of output 1 (0x2103), SETPOINT of loop 2 (0x3200) and
PULSE_PERIOD of output 3 (0x4303). It reads each one with the reference stopped during the access.
A halving search finds the stop time at which the answer turns from E_RESET to OK, and a sweep
from 48 ns before to 48 ns after it in 1 ns steps reads once with each launch tag. Every OK answer
must carry the written value.

| Register | Before the fix (52a9d97 with the test) | With the fix (a0fc88f) |
|---|---|---|
| dp 0x2103 | 35 reads OK with 0x00000000 at stops 1217 to 1270 ns, all with tag 0 | 103 OK, 102 E_RESET, 0 wrong |
| loop 0x3200 | 32 reads OK with 0x00000000 at stops 1327 to 1366 ns, all with tag 0 | 122 OK, 83 E_RESET, 0 wrong |
| drv 0x4303 | 0 wrong | 86 OK, 89 E_RESET, 0 wrong |
| `tb/top/run.sh` | 113 passed, 69 failed | 115 passed, 0 failed |

```
FAIL reads dp: 0x2103 around 1252 ns, tag 0 79 OK and 24 E_RESET, tag 1 48 OK and 54 E_RESET, 2 refused before the launch, 35 with wrong data, 0 other answers, 0 not restored
FAIL reads loop: 0x3200 around 1336 ns, tag 0 57 OK and 46 E_RESET, tag 1 24 OK and 78 E_RESET, 2 refused before the launch, 32 with wrong data, 0 other answers, 0 not restored
PASS reads dp: 0x2103 around 1229 ns, tag 0 52 OK and 51 E_RESET, tag 1 51 OK and 51 E_RESET, 2 refused before the launch, 0 with wrong data, 0 other answers, 0 not restored
PASS reads loop: 0x3200 around 1338 ns, tag 0 63 OK and 40 E_RESET, tag 1 59 OK and 43 E_RESET, 2 refused before the launch, 0 with wrong data, 0 other answers, 0 not restored
```

The drv reads never failed, even before the fix. The lock loss stops clk_drv at once through the
reset of its divider, and the drv domain reset follows three osc edges later, so no drv
acknowledge can rise inside the two osc edges before the hub takes it. The drv register is still
swept, and 34 of its reads were refused with E_CLOCK before the launch, because the clock monitor
flags the held drive clock for one window after each trial.

With the oscillator set to 53.5 and 70.5 MHz by a change that is not committed, the tree before
the fix still failed (dp 39 and 27 wrong reads, loop 39 and 26) and the fixed tree passed. The
sweep does not depend on the seed, which changes no clock phase.

The scenario reads the hub's launch tag from its internal flops to steer each read to the wanted
tag, so that part of it looks inside the design. The bench now applies a change of the reference
PLL's LOCK in an evaluation of its own, because a lock loss in the same evaluation as a rising
CLKOP edge left a zero-width clk_drv pulse that the drive units counted and the bench's model did
not. Whether the divider reset on a real lock loss can cut a clk_drv pulse short has not been
examined. The logs of `closed`, `resets` and `clocks` are unchanged apart from their run times.
