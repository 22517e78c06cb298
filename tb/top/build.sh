#!/usr/bin/env bash
# Build the top-level testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${TOP_BUILD:-build/tb/top}
[ "${COVERAGE:-0}" = 1 ] && out=${TOP_BUILD:-build/coverage/top}
mkdir -p "$out"

rtl=()
while IFS= read -r file; do
  rtl+=("$file")
done < <(find rtl -name '*.v' | sort)

scripts/model_lib.sh

# add line coverage on request (COVERAGE=1)
coverage=()
if [ "${COVERAGE:-0}" = 1 ]; then
  # Write the counters from a wrapper around Vrfg_top::final, because the counters are freed
  # with the model and the harness has no call of its own. The file name comes from
  # +verilator+coverage+file+ on the command line.
  dump=$(cd "$out" && pwd)/coverage_dump.cpp
  cat > "$dump" <<'EOF'
// Coverage dump
#include "Vrfg_top.h"
#include "verilated_cov.h"

extern "C" void __real__ZN8Vrfg_top5finalEv(Vrfg_top* top);

extern "C" void __wrap__ZN8Vrfg_top5finalEv(Vrfg_top* top) {
  __real__ZN8Vrfg_top5finalEv(top);
  top->contextp()->coveragep()->write();
}
EOF
  coverage=(--coverage-line -LDFLAGS "-Wl,--wrap=_ZN8Vrfg_top5finalEv" "$dump")
  echo "top: line coverage on"
fi

# Shorten the PHY reset to 2^10 osc cycles (16.5 us at 62 MHz, 19.4 us at 52.7 MHz) from the
# production 2^20, so that the PHY answers within the first 22 us of every scenario. The bench
# takes the same value to time the pulse.
phy_reset_log2=10

echo "top: verilating rfg_top with ${#rtl[@]} RTL files, PHY reset 2^$phy_reset_log2 osc cycles"
verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rfg_top -GVARIANT='"A"' -GPHY_RESET_LOG2=$phy_reset_log2 --Mdir "$out" \
  -CFLAGS "-std=c++17 -O2 -I$root/model -I$root/tb/common -I$root/tb/top -DPHY_RESET_LOG2=$phy_reset_log2" \
  -LDFLAGS "$root/build/model/librfgmodel.a" \
  tb/top/public.vlt tb/primitives/*.v "${rtl[@]}" \
  tb/top/bench.cpp tb/top/top_tb.cpp tb/common/rgmii_host.cpp tb/common/adc_lvds.cpp \
  tb/common/zbt_sram.cpp tb/common/spi_flash.cpp "${coverage[@]}" -o top_tb > "$out/build.log" 2>&1 || {
  grep -E "error|Error" "$out/build.log" | head -30
  exit 1
}
echo "top: built $out/top_tb"
