#!/usr/bin/env bash
# Register and trace engine testbench, with the Ethernet MAC when it is present
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
source tb/unit/host_engine/build.sh

if [ -e rtl/eth/eth_mac.v ]; then
  build_engine_tb build/tb/host_engine with_mac
else
  echo "engine: rtl/eth/eth_mac.v is missing, frames pass through the harness's MAC stand-in"
  build_engine_tb build/tb/host_engine
fi

# Repeat the crossings at the OSCG tolerance corners, since osc paces the handshakes and the time-out
echo "engine: running at 62 MHz, then the crossings at 52.7 and 71.3 MHz"
build/tb/host_engine/engine_tb cases=tests/cases/protocol \
  sections=sessions,registers,calibration,trace,random,resets,eth,cases \
  corners=52.7,71.3 corner_sections=registers,resets,cases corner_cases=timeout_late_write "$@"
