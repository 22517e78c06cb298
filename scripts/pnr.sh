#!/usr/bin/env bash
# Pack or place and route image $1 with nextpnr-ecp5
# Usage: scripts/pnr.sh VARIANT pack|route [SEED]
set -euo pipefail
variant=$1
mode=$2
seed=${3:-1}
json=build/synth/rfg_$variant.json
lpf=constraints/rfg.lpf
[ -f "$json" ] || { echo "pnr: missing $json" >&2; exit 1; }
[ -f "$lpf" ] || { echo "pnr: missing $lpf" >&2; exit 1; }
device=(--85k --package CABGA554 --speed 7)

case $mode in
  pack)
    out=build/pack/$variant
    mkdir -p "$out"
    echo "pack $variant: nextpnr-ecp5 --pack-only with $lpf"
    nextpnr-ecp5 "${device[@]}" --json "$json" --lpf "$lpf" --pack-only \
      --report "$out/report.json" --log "$out/nextpnr.log" -q
    grep -q '"utilization"' "$out/report.json" || { echo "pack $variant: no utilization in report" >&2; exit 1; }
    echo "pack $variant: done"
    ;;
  route)
    out=build/pnr/$variant-$seed
    mkdir -p "$out"
    echo "route $variant seed $seed: nextpnr-ecp5 --placer static --no-tmdriv, floorplan, router1"
    start=$(date +%s)
    rm -f "$out/report.json"

    # Place for wire length alone, because routing congestion, not placement timing, stops the
    # complete image. Stop a router that does not converge, so that a release ends.
    limit=${PNR_TIMEOUT:-14400}
    timeout "$limit" nextpnr-ecp5 "${device[@]}" --json "$json" --lpf "$lpf" --placer static --no-tmdriv \
      --pre-place flow/floorplan.py --seed "$seed" \
      --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" \
      --textcfg "$out/rfg.config" --write "$out/routed.json" -q || status=$?
    echo "route $variant seed $seed: nextpnr exit ${status:-0} after $(( $(date +%s) - start )) s"
    if [ "${status:-0}" -eq 124 ]; then
      echo "route $variant seed $seed: nextpnr stopped after the limit of $limit s (PNR_TIMEOUT)," \
        "last router line: $(grep -E 'iter=|^Info: +[0-9]+ \|' "$out/nextpnr.log" | tail -1)"
    fi

    # report clocks, hold and crossings, each one even when an earlier one fails
    set +e
    ${PYTHON:-/usr/bin/python3} scripts/timing_summary.py "$out/report.json" | tee "$out/summary.txt"
    clocks=${PIPESTATUS[0]}
    ${PYTHON:-/usr/bin/python3} scripts/hold_check.py "$out/nextpnr.log" | tee -a "$out/summary.txt"
    hold=${PIPESTATUS[0]}
    ${PYTHON:-/usr/bin/python3} scripts/check_crossings.py "$out/report.json" constraints/crossings.tsv \
      | tee "$out/crossings.txt"
    crossings=${PIPESTATUS[0]}
    [ "${status:-0}" -ne 0 ] && exit "$status"
    [ "$clocks" -ne 0 ] && exit "$clocks"
    [ "$hold" -ne 0 ] && exit "$hold"
    exit "$crossings"
    ;;
  *) echo "pnr: unknown mode $mode" >&2; exit 2 ;;
esac
