# Four-state start-up run

The run elaborates `rfg_top` with every file under `rtl/` and the primitive models in
`tb/primitives/` under Icarus Verilog 13 (`-g2005`) and lets it start from the all-x state. Only
the configuration initial values written in the RTL and in the models are set. The testbench
never writes a design register. The PLL and OSCG models make their own clocks from `ref_clk`,
`adc_clk[3:2]` and `phy_clk125`.

You start it with `tb/fourstate/run.sh`. It simulates 40 us in about 20 s of wall time on one core
and ends with `N passed, N failed`. `tb/fourstate/run.sh plant` forces the MOSI flop of the ADC SPI
master to x and must fail. `tb/fourstate/run.sh scan` also lists every design signal that
still holds x at the end in `build/fourstate/unknown_signals.txt`.

## Stimulus

| Input | Drive |
|---|---|
| `ref_clk` | 27.118 MHz, the assumed 27.12 MHz rounded so that the VCO half period is a whole 878 ps |
| `adc_clk[3:0]` | 284.74 MHz (3,512 ps), started 300 ps apart |
| `adc_frame`, `adc_data` | frame 111000, V a ramp and I = -V, each bit changing between two clock edges |
| `phy_clk125`, `rgmii_rxc` | 125 MHz, `rgmii_rxd` and `rgmii_rx_ctl` low |
| `rail_fault_n`, `interlock_n` | high |
| `adc_spi_miso`, `flash_miso` | low |
| `mdio`, `sram_dq` | not driven |

## Checks

The check window opens 200 ns after the last internal reset is released and stays open to the end
of the run. Every change of a watched signal inside the window is judged. An output fails on an x,
or on a z where its pad is not floated: `pwm_hi` and `pwm_lo` only while `pwm_oe` is 0, `mdio`
while `mdio_oe` is 0 and each `sram_dq` bit while its float register is set. A reset group fails if
it is not 0 when the window opens or rises inside it.

| Group | Signals |
|---|---|
| Outputs (29) | `drv`, `pwm_hi`, `pwm_lo`, `drv_en`, `rail_en`, `adc_spi_sclk`, `adc_spi_mosi`, `adc_spi_cs_n`, `rgmii_txc`, `rgmii_txd`, `rgmii_tx_ctl`, `mdc`, `mdio`, `phy_rst_n`, `sram_clk`, `sram_a`, `sram_cen_n`, `sram_we_n`, `sram_oe_n`, `sram_adv_ld_n`, `sram_bw_n`, `sram_cke_n`, `sram_zz`, `sram_dq`, flash `cs_n`, clock (`USRMCLK`), `mosi`, `wp_n`, `hold_n` |
| Resets (13) | PLL locks, edge clock start (`drv_reset`, `drv_stop`, `adc_reset`, `adc_stop`), `rst_osc`, `rst_adc`, `rst_dp` with its branches, `rst_loop`, `rst_drv` with its branches, `rst_eth`, `rst_eth_rx`, `rst_sram`, the hub's reset synchronizers, lane lock and lane fault |
| Control inputs (2) | the safe state's `fault_active`, the drive blanking `blank` |

The last group is not an output. It is checked because the latched safe state is all that keeps
these signals off `drv_en`, `rail_en`, `pwm_oe` and `drv` here.

## Result

Run on commit ecad184, whose RTL is that of the routed images of `runs/pnr` attempt 12 (9f94871),
with the PHY reset timed in osc (`phy_rst_n` is low and known from time 0 and stays low through the
40 us, because its pulse is 2^20 osc cycles). The same 44 checks passed on commits 23ddf94 and
2e00a54 with the same reset times.

| Event | Time |
|---|---|
| `rst_osc` released | 0.282 us |
| `rst_eth`, `rst_eth_rx`, `rst_sram` released | 0.349 us |
| `rst_adc` released | 0.555 us |
| PLLs locked | 0.645 us |
| `rst_dp` released | 0.709 us |
| `rst_loop` released | 0.741 us |
| edge clocks started, `rst_drv` released | 1.215 us |
| check window open | 1.415 us |

Every output is 0, 1 or an allowed z from time 0 to 40 us, and every reset is released and stays
released. No ADC answers its lane training in this run, so the lanes stay out of service and the
safe state stays latched; the run checks that the lane levels and the fault causes are known, not
that the lanes lock.

```
PASS lane_unlocked  1111  known from 0.000 us
PASS fault_active   000000000011110000000000000000  known from 0.000 us
PASS drive_blank    0000  known from 0.000 us
fourstate: safe state latched 1, fault_active 000000000011110000000000000000, clock_fail 00000000
44 passed, 0 failed
```

The planted run (`tb/fourstate/run.sh plant`) forces the ADC SPI master's MOSI flop to x and fails
on `adc_spi_mosi` (`43 passed, 1 failed`).
