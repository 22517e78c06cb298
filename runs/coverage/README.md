# RTL line coverage of the top-level testbench

The release criteria ask that the testbench covers 90 % of the RTL's lines. The figure is taken
from the three CI scenarios of the top-level testbench (`closed`, `resets` and `clocks`), built
with Verilator's line coverage. The unit testbenches are not included. Every file under `rtl/` is
counted except generated sources, whose first line says so, and the primitive models in
`tb/primitives/` are left out.

You run it with `scripts/coverage.sh`. It builds the testbench with `COVERAGE=1` into
`build/coverage/top`, runs `tb/top/run.sh`, merges the three data files with
`verilator_coverage --write-info`, prints the per-file table and the least-covered files, and
exits non-zero below 90 %. It is a release check, not part of CI, and takes 5 to 6 minutes on
3 cores. `scripts/coverage.sh --merge-only` tabulates the data of the last run again.

| Output in `build/coverage/` | Contents |
|---|---|
| `data/<scenario>.dat` | raw counts of each scenario |
| `top.dat`, `top.info` | merged counts, and the same as lcov info |
| `annotate/` | annotated sources, uncovered lines marked `%000000` |
| `table.txt` | per-file table (copied here as `table.txt`) |
| `uncovered.txt` | uncovered line ranges of every file below 100 % |

The script fails when a tool is missing, when the testbench fails or times out
(`COVERAGE_TIMEOUT`, 1800 s), when a data file is missing or cut short, or when a line of the info
file cannot be read. A failing testbench gives no release figure, because its coverage would count
a run that did not pass.

## How lines are counted

Verilator places a line point on each statement of an `always` or `initial` block, on each branch
of an `if` or `case`, and on each arm of a `?:` operator. A line is hit when any of its points is
hit. A continuous assignment without `?:`, a declaration or an instance has no point, so
`rfg_core.v`, `adc_bank.v` and `sense_cascade.v` have no lines. `pulse_sync.v` is not instantiated.
The counts of all instances of a module are merged.

## Result

The figures are from commit c04a47d, whose RTL is that of the routed images of `runs/pnr`
attempt 12 (9f94871) and whose top-level testbench adds the scenario `reads`. The four scenarios
passed. Generated sources (`sense_sine.v`, the sine table loaded in an `initial` block) are left
out of the count.

```
coverage: merging closed resets clocks reads
coverage: generated sources left out: rtl/sense/sense_sine.v
  total                             4394    4000    91.0%
coverage: PASS, total 91.0% meets the release limit of 90 % (release check, not CI)
```

| Commit | Scenarios | Lines hit | Covered |
|---|---|---|---|
| cfb5c42 | closed, resets, clocks, before the PHY reset was timed in osc | 3,959 of 4,371 | 90.6 % |
| 23ddf94 | closed, resets, clocks | 3,976 of 4,386 | 90.7 % |
| c04a47d | closed, resets, clocks, reads | 4,000 of 4,394 | 91.0 % |

An earlier run on the RTL of cfb5c42 without the flash, trace-status and clock-monitor checks gave
3,933 of 4,371 lines, 89.98 %, and failed the limit. The 4,394 lines include the delay-line forms
of `sense_stage.v` that the default of 2af31af selects (13 lines, 6 before) and the second block
of `reg_port.v`. The `reads` scenario raised `reg_hub.v` from 63.1 % to 73.0 % with its E_RESET
answers. The per-file table is in `table.txt`.

## Least-covered files

| File | Covered | Uncovered lines | What they are |
|---|---|---|---|
| `host/reg_hub.v` | 73.0 % | 113-120, 133-138, 149-152, 245-248, 266-273, 295-298 | the error answers that the CI scenarios never provoke (E_ADDRESS, E_RESET with the osc side held or a reset before the launch, E_CLOSED, E_TIMEOUT); `tb/unit/host_engine` runs them |
| `host/flash_update.v` | 75.7 % | 175-178, 239, 269-274, 321-329, 447, 469-554, 568-582, 609-612 | PROGRAM, VERIFY, COMMIT and the update rules, run only in `tb/unit/flash` |
| `safety/safety.v` | 81.5 % | 105-108, 122, 222-236 | host resets and register reads that the scenarios do not issue |
| `adc/adc_train.v` | 81.6 % | 100-104, 182-190, 212-213, 224-229, 250-251 | training time-outs, failed trainings and host requests |
| `adc/adc_regs.v` | 83.7 % | 92, 106-107, 160-173, 204-213, 234 | the host SPI commands and refusals |
| `host/host_engine.v` | 84.0 % | 515-556, 580-594, 623-640, 684-690, 776-782, 827-836 | refusals (window, sequence, session), E_BUSY and E_RANGE answers and duplicate answers from the cache |
