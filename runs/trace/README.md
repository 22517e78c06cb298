# Trace unit runs

These runs cover the trace unit (`rtl/mem/trace_*.v`) on its own: the unit testbench, the rate
run with the SRAM controller and the SRAM model, the out-of-context timing and the planted faults.
They were run before the unit was instantiated in `rfg_fixed`. Inside the full design the CI
scenario `closed` of `tb/top` arms the trace, reads eight records through the MAC, the engine,
the SRAM controller and the SRAM model, and checks their statuses and contents (see the README).

## Rates

Command: `tb/unit/trace_rate/run_full.sh` (34 ms, two laps of the ring, outside CI). The CI runs
`tb/unit/trace_rate/run.sh`, the same bench for 2 ms. Both use `rtl/mem/sram_ctrl.v` and the SRAM
model `tb/common/zbt_sram.cpp` as they stood in the working tree, with the pin registers of
`rfg_top` modelled as in the SRAM controller's own testbench. The writer runs armed without a
trigger. The host side reads 8 records per frame and is paced at one byte per 8 ns, with 8 bytes
per record header, 4.5 bytes per data word and 62 bytes of frame overhead, so that a frame takes
1286 byte times. It follows the writer and starts again 4000 records behind it whenever it has
caught up.

```
trace_rate: window 33.868 ms, 16920 converter periods
trace_rate: written 16919 records, 575.5 Mb/s of trace (15.99 M words/s)
trace_rate: read 26286 VALID records in 3286 frames, 24.84 M words/s, 99.8 % of the line rate of 26336 records, 6 jumps back
trace_rate: sram_ctrl 3386775 cycles, 841216 reads, 541439 writes, 273264 turnaround cycles, 1730856 idle cycles
trace_rate: SRAM busy 40.8 % of cycles (40.83 M words/s of 100), 58.3 % of the 70 M words/s usable at 70 % efficiency
trace_rate: controller efficiency 83.5 % (transfers over cycles with a request)
trace_rate: model matched 16983 records, 0 mismatched, 0 gaps, capture lost 0, SRAM model errors 0
10 passed, 0 failed
```

| Figure | Expected | Measured (34 ms) | Measured (2 ms, CI) |
|---|---|---|---|
| trace written | 575.5 Mb/s | 575.5 Mb/s | 575.5 Mb/s |
| records lost (gaps, capture drops, mismatches) | 0 | 0 | 0 |
| readout | 8 records per 10.288 us | 99.8 % of it, 24.84 M words/s | 99.8 %, 24.83 M words/s |
| SRAM transfers | 40.9 M words/s | 40.83 M words/s (40.8 % of cycles) | 40.84 M words/s |
| controller efficiency | 70 % or more | 83.5 % | 83.5 % |

The 16.5 % of cycles lost to turnarounds come from reads that follow a trace write, which the
controller holds for one cycle. The traffic is 58 % of the 70 M words/s that the architecture
assumes usable. The host protocol specification gives 1.27 us per record for a line-rate readout,
but 1286 byte times of 8 ns for 8 records is 1.286 us, so the readout is 24.9 M words/s rather
than the 26.4 M words/s of the architecture's memory table, and the total is 40.9 rather than
42.4 M words/s. The engine's frames came out at 1270 byte times on the wire (the host protocol
specification now says so), so this pacing is about 1 % slower than a real line-rate readout.

## Unit testbench

Command: `tb/unit/trace/run.sh` (seed 11 in CI, about 15 s). It has 107 checks, listed by the run
as it goes, and passed 107 of 107. The same build passed 107 of 107 with seeds 1 to 10, which
change the stand-in's read latency (3 to 8 cycles) and write stalls (2 % to 26 %). The lines below
are from the run before the FREEZE cases were added (86 checks).

```
trace: 16753 records matched the model, 22063 readout records (12194 VALID, 585 OVERWRITTEN of which 97 after a full read, 9284 NOT_WRITTEN), 1037 readouts in the background
trace: command answers 4 to 13 clk_eth cycles after the request, first VALID header 0.52 to 3.48 us after it
86 passed, 0 failed
```

The testbench uses its own stand-in of the SRAM controller's client ports rather than
`sram_ctrl`, so that it can stall and reorder the clients (client 1 may be served while client 0
waits, which the real controller never does). That is how it makes a reader overtake a writer
inside one ring slot.

## Out-of-context timing

Command: `tb/unit/trace/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package
CABGA554 --speed 7 --out-of-context --placer static --seed 1` with an SDC file that sets each
clock a third above its frequency).

```
  1603   LUT4
  216   CCU2C
  2520   TRELLIS_FF
  20   TRELLIS_DPR16X4
  1   DP16KD
  Max frequency for clock   'clk_dp': 485.20 MHz (PASS at 126.58 MHz)
  Max frequency for clock  'clk_eth': 199.56 MHz (PASS at 166.67 MHz)
  Max frequency for clock 'clk_loop': 140.59 MHz (PASS at 63.29 MHz)
  Max frequency for clock 'clk_sram': 142.57 MHz (PASS at 133.33 MHz)
```

The first build missed clk_sram. Its worst path ran from the beat FIFO's write level through the
reader's credit sum into `c1_valid` and back into the count of reads in flight (103.1 MHz). The
room flags are now registered, from a registered copy of the level with the word written in that
cycle added back, and they allow for one more read. The next worst path was the 32-bit status
comparison of the record with next and written in the check cycle itself, which now decides a
cycle after it samples the counters. On clk_eth the record count compare fed the beat issue logic,
which a count of remaining records with a registered last flag replaced. The stop record t +
8192 - P used two adders after the trigger mux, and the comparison next = stop fed the enables of
the state, trigger and stop registers. The writer now keeps next - 1 and 8192 - P in registers and
uses a registered next = stop, skipping the cycle after a new stop.

| Build | clk_sram | clk_eth | Worst path |
|---|---|---|---|
| first | 103.1 MHz | 175.0 MHz | FIFO level and credit sum into `c1_valid` |
| credit flags registered | 107.0 MHz | 177.0 MHz | status comparisons in the check cycle |
| status decided from registered differences | 127.6 MHz | 137.0 MHz | record count compare into the beat issue (clk_eth) |
| remaining count, registered FIFO level | 134.2 MHz | 205.0 MHz | t + 8192 - P with two adders |
| next - 1 and 8192 - P registered | 145.2 MHz | 188.9 MHz | |
| after small changes elsewhere | 126.9 MHz | 188.9 MHz | next = stop into the register enables |
| next = stop registered (final) | 142.6 MHz | 199.6 MHz | reader status compare into the record number enable |

Only seed 1 was run. The clk_sram margin is 7 % above the 133 MHz target, and the placement in the
full image will differ.

## Planted faults

Command: `tb/unit/trace/mutants.sh` (32 faults in copies of the RTL against the unit testbench,
`32 passed, 0 failed`) and `tb/unit/trace_rate/mutants.sh` (9 faults, two of them in
`sram_ctrl`, against the short rate run, `9 passed, 0 failed`). A fault counts as caught when a
check fails that passes on the real RTL. Every check of both benches failed under at least one
fault, except the two named below.

| Fault | File | A failing check (number of failing checks) |
|---|---|---|
| next published at the end of the record | writer | a record whose replacement has started reads OVERWRITTEN (3 checks) |
| no second check | reader | a record replaced during its read reads OVERWRITTEN at the second check (3) |
| freeze one record late | writer | depth 0 stops before t + 8192 (3) |
| no numbering guard after an sram reset | reader | numbers before 0 read NOT_WRITTEN after an sram reset (3) |
| blank and fault flags swapped | capture | every written record equals the model bit for bit (3) |
| stamp counts by two | capture | every written record equals the model bit for bit (2) |
| no local records during an sram reset | port | readout of 20 records finished (6) |
| no local answer during an sram reset | port | ARM after the sram reset: answered (12) |
| no flush of reads in flight after rst_eth | reader | every VALID record holds exactly the written words (1) |
| trigger on the falling edge | trigger | a rising safe_fault triggers the armed trace (10) |
| ring slot off by one | writer | every write goes to 0x40000 + (n mod 8192) x 32 + word (2) |
| cut record not completed | writer | every cut record holds a model prefix and zero words (2) |
| ARM keeps the trigger | writer | every ARM answers armed with trigger and stop 0 (2) |
| FREEZE sets the trigger | writer | FREEZE answers frozen without a trigger (1) |
| FREEZE stop one late | writer | FREEZE sets stop to next as the command executes (3) |
| FREEZE stop behind a record start | writer | record start: the answer carries stop = next (6) |
| trigger always takes next | writer | TRIGGER takes the record being written or the next (1) |
| TRIGGER acts while frozen | writer | TRIGGER while frozen changes nothing (3) |
| armed after reset | writer | after reset the trace is idle with next, trigger and stop 0 (8) |
| 8191 - P for 8192 - P | writer | the ring starts at t - P (2) |
| frozen state never entered | writer | the writer freezes after record t (4) |
| ARM ignored when frozen | writer | ARM after a freeze writes again (17) |
| TRIGGER command ignored | writer | TRIGGER answers triggered (9) |
| writer idle on rst_eth | writer | a command and a readout in the first cycle after rst_eth are served (4) |
| arc events ignored | trigger | an arc event during a readout triggers the trace (9) |
| trigger on the level | trigger | a fault already latched when armed does not trigger (2) |
| first check against next instead of written | reader | records read while being written came back NOT_WRITTEN (1) |
| tc_ready high in rst_eth | port | no valid or ready while its own domain is in reset (1) |
| readout count wrong | port | the readout finished whole (18) |
| header on two beats | port | the record stream has a header and 32 data beats per record (1) |
| every period counted lost | capture | no record was lost at the capture so far (2) |
| period of 126 cycles | capture | records t - P to stop - 1 read VALID (9) |
| ARM ignored (rate run) | writer | ARM answered armed (6) |
| stamp counts by two (rate run) | capture | every written record equals the model bit for bit (1) |
| every other period taken (rate run) | capture | no record lost, trace written at 575.5 Mb/s (2) |
| one read in flight (rate run) | reader | readout keeps up with 8 records per 1286 byte times (1) |
| status always OVERWRITTEN (rate run) | reader | every record read is VALID and equals the ring (2) |
| reads never end (rate run) | reader | the traffic stays within the 70 M words/s usable (2) |
| header on two beats (rate run) | port | the record stream is well formed (1) |
| no turnaround (rate run) | sram_ctrl | the SRAM model sees no protocol error (1) |
| reads wait after any access (rate run) | sram_ctrl | the controller reaches the 70 % efficiency figure (2) |

Four checks confirm that a case happened rather than judge the design. Two of them (rst_eth cut
readouts in flight, rst_sram met a readout in flight) fail under no fault of the design, and all
four were seen to fail on a changed testbench: a settle before the eth reset, a settle before the
sram reset, loop resets placed between records (loop resets cut records in the writer) and the
last loop reset held (records written after the last loop reset read VALID).

Two faults were first drawn in a form that turned out to be equivalent, and were replaced. A
writer that ignores the stop record when it decides to start one behaves the same, because it
freezes as soon as record stop - 1 is complete, long before the next record's first word arrives.
A first check against next instead of written is masked by the numbering guard, which still
compares with written, so the fault now changes both.

The first version of the fault "next published at the end of the record" was missed. The reads
of the record being replaced were slower than the writer, so the second check always saw next
move, and a reader that starts ahead of the writer reads the old words whole. The testbench now
slows the writer and lets the reader overtake it inside the slot, which catches the fault. With
the real controller, which always serves client 0 first, that fault would rarely show.

## Not checked

- The unit inside `rfg_fixed`, the top-level testbench and the routed crossing bounds.
- Traffic of the calibration store on client port 2 alongside the trace.
- The trigger synchronizers' metastability, which only the routed bounds can cover.
- Timing on seeds other than 1.

## FREEZE in the cycle a record starts

A FREEZE that reached the writer in the clk_sram cycle in which the first word of a new record
arrived was answered with stop one below next (for example state 3, next 16616, stop 16615), and
record stop was written and read VALID. The writer started the record, as the armed or triggered
state before the command allowed, and loaded stop from next as it was before that start. About one
FREEZE in sixty met that cycle. The writer now loads next + 1 into stop when a record starts in the
cycle of the FREEZE.

Two sections of `tb/unit/trace/run.sh` aim FREEZE at that cycle, in the armed and in the
triggered state, and at every one of the 200 clk_sram cycles of the record period (256 to 272
commands). Each checks that the answer carries stop = next, that STATUS reads the same, that
record stop - 1 completes and reads VALID, that record stop is never started and reads
NOT_WRITTEN, and that every record from the ARM to stop - 1 reads VALID. With the writer before
the change the run failed 6 checks (101 passed), on seeds 11 and 1 to 4:

```
  FAIL  record start, armed: the answer carries stop = next (1 of 5)
    armed, phase 0 (record start): answer 3/16616/0/16615, STATUS 3/16616/0/16615, ring next 16616, records 16613 on read VALID VALID VALID
  FAIL  phase sweep: the answer carries stop = next (255 of 256)
```

After it, 107 of 107 on seed 11 and on seeds 1 to 10. The Murphi model of the pipeline has no host
FREEZE, so it could not show this case.
