#!/usr/bin/env bash
# PHY reset unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${PHY_RESET_OUT:-$root/build/tb/phy_reset}"
rtl="${PHY_RESET_RTL:-$root/rtl}"
mkdir -p "$out"

echo "phy reset: building with Verilator"
if ! verilator --cc --exe --build -O2 -j 3 -Wall --top-module phy_reset \
    -Mdir "$out" -o phy_reset_tb -CFLAGS "-std=c++17 -O2" \
    "$rtl/safety/phy_reset.v" "$root/tb/unit/phy_reset/phy_reset_tb.cpp" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "phy reset: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi

# list the ports from the generated class, so that the bench can see no other input exists
ports=$(sed -n 's/.*VL_\(IN\|OUT\|INOUT\)[0-9WQ]*(&\([A-Za-z_0-9]*\).*/\2/p' "$out/Vphy_reset.h" | sort | paste -sd, -)
echo "phy reset: ports $ports"

echo "phy reset: running at the default width"
"$out/phy_reset_tb" "+ports=$ports" "$@"
