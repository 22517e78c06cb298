#!/usr/bin/env bash
# Trace unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${TRACE_OUT:-$root/build/tb/trace}"
rtl="${TRACE_RTL:-$root/rtl}"
mkdir -p "$out"

echo "trace: building with Verilator"
if ! verilator --cc --exe --build -O2 -j 3 -Wall --top-module trace_unit \
    -Mdir "$out" -o trace_tb -CFLAGS "-std=c++17 -O2" "$root/tb/unit/trace/probe.vlt" \
    "$rtl"/mem/trace_unit.v "$rtl"/mem/trace_capture.v "$rtl"/mem/trace_writer.v \
    "$rtl"/mem/trace_reader.v "$rtl"/mem/trace_port.v "$rtl"/mem/trace_trigger.v \
    "$rtl"/lib/async_fifo.v "$rtl"/lib/hs_word.v "$rtl"/lib/sync2.v "$rtl"/lib/reset_sync.v \
    "$root/tb/unit/trace/trace_tb.cpp" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "trace: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "trace: running"
"$out/trace_tb" "$@"
