#!/usr/bin/env bash
# Clocking check on the device
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/io/clocking
mkdir -p "$out"
rm -f "$out"/clocking.json "$out"/clocking.config "$out"/routed.json "$out"/report.json "$out"/nextpnr.log
lpf=${LPF:-constraints/rfg.lpf}

# regenerate the pin plan unless another LPF is given
if [ -z "${LPF:-}" ]; then
    python3 scripts/pinplan.py || exit 1
fi

# synthesize the check design
echo "clocking: yosys synth_ecp5"
yosys -q -l "$out/yosys.log" \
    -p "read_verilog flow/clocking/clocking_check.v; synth_ecp5 -top clocking_check -json $out/clocking.json" \
    || { echo "clocking: synthesis failed"; exit 1; }

# place and route with the LPF
echo "clocking: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $lpf"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/clocking.json" \
    --lpf "$lpf" --seed 1 --threads 3 --report "$out/report.json" \
    --textcfg "$out/clocking.config" --write "$out/routed.json" --log "$out/nextpnr.log" -q
status=$?
echo "clocking: nextpnr exit $status"
grep -E "^ERROR" "$out/nextpnr.log"

# check every derived clock and every fabric clock result
passed=0
failed=0
expect() {
    if grep -qE "$2" "$out/nextpnr.log"; then
        echo "clocking: pass  $1"
        passed=$((passed + 1))
    else
        echo "clocking: FAIL  $1"
        failed=$((failed + 1))
    fi
}
[ "$status" -eq 0 ] && passed=$((passed + 1)) || failed=$((failed + 1))
expect "reference PLL input 27.1 MHz" "Input frequency of PLL 'reference_pll' is constrained to 27.1 MHz"
expect "drive edge 284.8 MHz through ECLKSYNCB" "Derived frequency constraint of 284.8 MHz for net clk_drv_edge\\\$eclk"
expect "clk_drv 81.4 MHz through CLKDIVF" "Derived frequency constraint of 81.4 MHz for net clk_drv$"
expect "clk_dp 94.9 MHz from CLKOS" "Derived frequency constraint of 94.9 MHz for net clk_dp$"
expect "clk_loop 47.5 MHz from CLKOS2" "Derived frequency constraint of 47.5 MHz for net clk_loop$"
expect "clk_osc constrained at 71.3 MHz, the fastest OSCG" "constraining clock net 'clk_osc' to 71.30 MHz"
expect "clk_osc meets timing at 71.3 MHz" "Max frequency for clock +'clk_osc'.*PASS at 71.30 MHz"
for k in 0 1 2 3; do
    expect "adc $k edge 284.8 MHz through ECLKSYNCB" "Derived frequency constraint of 284.8 MHz for net adc_edge\[$k\]\\\$eclk"
    expect "adc $k lane 81.4 MHz" "Derived frequency constraint of 81.4 MHz for net adc_lane\[$k\]$"
    expect "adc $k lane clock meets timing" "Max frequency for clock +'\\\$glbnet\\\$adc_lane\[$k\]'.*PASS at 81.38 MHz"
done
for k in 2 3; do
    expect "adc $k PLL input 284.8 MHz" "Input frequency of PLL 'pll\[$k\].adc_pll' is constrained to 284.8 MHz"
done
for clock in clk_drv clk_dp clk_loop; do
    expect "$clock meets timing" "Max frequency for clock +'\\\$glbnet\\\$$clock'.*PASS"
done

# check that the safe state reaches the tristate of every ODDR71B gate pin
gates=$(python3 - "$out/routed.json" <<'PY' 2>/dev/null
import json, sys
nets = json.load(open(sys.argv[1]))["modules"]["top"]["netnames"]
routed = [name for name, net in nets.items()
          if "_PIO" in net.get("attributes", {}).get("ROUTING", "")
          and "PADDT" in net["attributes"]["ROUTING"] and name.startswith("pwm_")]
print(len(routed))
PY
)
if [ "${gates:-0}" -eq 8 ]; then
    echo "clocking: pass  fabric tristate routed to all 8 gate pins"
    passed=$((passed + 1))
else
    echo "clocking: FAIL  fabric tristate routed to ${gates:-0} of 8 gate pins"
    failed=$((failed + 1))
fi
grep -q "PIOA.BASE_TYPE OUTPUT_LVDS" "$out/clocking.config" 2>/dev/null \
    && { echo "clocking: pass  true LVDS output on an A pin"; passed=$((passed + 1)); } \
    || { echo "clocking: FAIL  true LVDS output on an A pin"; failed=$((failed + 1)); }
grep -q "IDDRXN.MODE IDDR71" "$out/clocking.config" 2>/dev/null \
    && { echo "clocking: pass  IDDR71 mode in the bitstream"; passed=$((passed + 1)); } \
    || { echo "clocking: FAIL  IDDR71 mode in the bitstream"; failed=$((failed + 1)); }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
