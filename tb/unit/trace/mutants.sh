#!/usr/bin/env bash
# Trace testbench against broken copies of the RTL
# Usage: tb/unit/trace/mutants.sh [name...], every fault when no name is given
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
base="$root/build/tb/trace/mutants"
caught=0
missed=0

# Each line: name, file, sed expression (run with sed -z when it starts with Z:)
mutants=(
    "next_published_late|mem/trace_writer.v|s/^                    next <= next + 32'd1;\$//;s/^                    written <= written + 32'd1;\$/                    written <= written + 32'd1;\\n                    next <= next + 32'd1;/"
    "no_second_check|mem/trace_reader.v|s/status <= overwritten ? OVERWRITTEN : VALID;/status <= VALID;/"
    "freeze_one_late|mem/trace_writer.v|s/trigger_record + {18'd0, distance};/trigger_record + {18'd0, distance} + 32'd1;/"
    "no_numbering_guard|mem/trace_reader.v|s/(wrapped || number_below)/(wrapped || number_below || 1'b1)/"
    "blank_fault_swapped|mem/trace_capture.v|s/now_0 = {meas_new\[0\], ctl_strobe\[0\], blank\[0\], fault\[0\]/now_0 = {meas_new[0], ctl_strobe[0], fault[0], blank[0]/"
    "stamp_by_two|mem/trace_capture.v|s/stamp <= stamp + 13'd1;/stamp <= stamp + 13'd2;/"
    "no_local_records|mem/trace_port.v|s/from_sram_lost = sram_lost \&\& !from_slot;/from_sram_lost = 1'b0;/"
    "no_local_answer|mem/trace_port.v|s/wire local_answer = sram_reset \&\& command_phase != C_IDLE;/wire local_answer = 1'b0;/"
    "no_flush_after_eth_reset|mem/trace_reader.v|s/                flush <= 1'b1;/                flush <= 1'b0;/"
    "trigger_on_falling_edge|mem/trace_trigger.v|s/|(level_sram \& ~level_last)/|(~level_sram \& level_last)/"
    "slot_off_by_one|mem/trace_writer.v|s/assign c0_addr = {1'b1, slot, index};/assign c0_addr = {1'b1, slot + 13'd1, index};/"
    "cut_not_filled|mem/trace_writer.v|s/wire       cut_seen = writing/wire       cut_seen = 1'b0 \&\& writing/"
    "arm_keeps_trigger|mem/trace_writer.v|s/^                trigger <= 32'd0;\$/                trigger <= trigger;/"
    "freeze_sets_trigger|mem/trace_writer.v|Z:s/else if (trigger_now)\n                trigger <= trigger_record;/else if (trigger_now || is_freeze)\n                trigger <= trigger_record;/"
    "freeze_stop_late|mem/trace_writer.v|s/                stop <= next;/                stop <= next + 32'd1;/"
    "freeze_stop_behind_start|mem/trace_writer.v|Z:s/            else if (is_freeze \&\& start \&\& may_start)\n                stop <= next + 32'd1;\n//"
    "trigger_takes_next|mem/trace_writer.v|s/trigger_record = recording ? previous : next;/trigger_record = recording ? previous + 32'd1 : next;/"
    "trigger_when_frozen|mem/trace_writer.v|s/wire trigger_now = state == ARMED \&\&/wire trigger_now = (state == ARMED || state == FROZEN) \&\&/"
    "starts_armed|mem/trace_writer.v|s/^            state <= IDLE;\$/            state <= IDLE + ARMED;/"
    "wrong_distance|mem/trace_writer.v|s/distance <= 14'd8192 - {1'b0, command_depth};/distance <= 14'd8191 - {1'b0, command_depth};/"
    "never_frozen|mem/trace_writer.v|s/\&\& !recording \&\& stop_reached;/\&\& !recording \&\& stop_reached \&\& stop_loaded;/"
    "arm_ignored_when_frozen|mem/trace_writer.v|s/wire is_arm = command_valid \&\& command == ARM;/wire is_arm = command_valid \&\& command == ARM \&\& state != FROZEN;/"
    "trigger_command_ignored|mem/trace_writer.v|s/((command_valid \&\& command == TRIGGER) ||/((1'b0 \&\& command_valid \&\& command == TRIGGER) ||/"
    "writer_idles_on_eth_reset|mem/trace_writer.v|s/            answer_due <= command_valid \&\& !eth_reset;/            answer_due <= command_valid \&\& !eth_reset;\n            if (eth_reset) state <= IDLE;/"
    "arc_events_ignored|mem/trace_trigger.v|s/arc_level <= |arc_event || arc_hold != 3'd0;/arc_level <= arc_hold != 3'd0;/;s/if (|arc_event)/if (1'b0 \&\& |arc_event)/"
    "triggers_on_level|mem/trace_trigger.v|s/|(level_sram \& ~level_last)/|(level_sram \& (~level_last | level_last))/"
    "first_check_uses_next|mem/trace_reader.v|s/behind_written <= written - number;/behind_written <= next - number;/;s/number_below <= number < written;/number_below <= number < next + (written \& 32'd0);/"
    "tc_ready_in_reset|mem/trace_port.v|s/assign tc_ready = command_phase == C_IDLE \&\& !rst;/assign tc_ready = command_phase == C_IDLE;/"
    "readout_count_wrong|mem/trace_port.v|s/last_left <= left == 7'd2;/last_left <= left == 7'd3;/"
    "header_on_two_beats|mem/trace_port.v|s/rec_header <= beat == 6'd0;/rec_header <= beat < 6'd2;/"
    "lost_every_period|mem/trace_capture.v|s/if (boundary \&\& !take)/if (boundary)/"
    "period_of_126|mem/trace_capture.v|s/localparam \[6:0\] LAST_CYCLE = 7'd94;/localparam [6:0] LAST_CYCLE = 7'd125;/"
)

# Copy the RTL once, so that the baseline and every mutant see the same sources
rm -rf "$base/snapshot"
mkdir -p "$base/snapshot"
cp -r "$root/rtl/mem" "$root/rtl/lib" "$base/snapshot/"

# Failures of the real RTL, so that a mutant counts only for a new one
echo "baseline: running on the real RTL"
TRACE_RTL="$base/snapshot" TRACE_OUT="$base/baseline" \
    timeout 600 "$root/tb/unit/trace/run.sh" > "$base/baseline.log" 2>&1
grep '  FAIL  ' "$base/baseline.log" | sed 's/[0-9][0-9]*/N/g' | sort -u > "$base/baseline.fails"
echo "baseline: $(tail -1 "$base/baseline.log")"

for entry in "${mutants[@]}"; do
    IFS='|' read -r name file expression <<< "$entry"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    copy="$base/$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$base/snapshot" "$copy/rtl"
    if [ "${expression:0:2}" = "Z:" ]; then
        sed -z -i "${expression:2}" "$copy/rtl/$file"
    else
        sed -i "$expression" "$copy/rtl/$file"
    fi
    if cmp -s "$base/snapshot/$file" "$copy/rtl/$file"; then
        echo "mutant $name: expression did not apply"
        missed=$((missed + 1))
        continue
    fi
    echo "mutant $name: running"
    TRACE_RTL="$copy/rtl" TRACE_OUT="$copy/build" \
        timeout 600 "$root/tb/unit/trace/run.sh" > "$copy/log" 2>&1
    status=$?
    grep '  FAIL  ' "$copy/log" | sed 's/[0-9][0-9]*/N/g' | sort -u > "$copy/fails"
    new=$(comm -13 "$base/baseline.fails" "$copy/fails" | wc -l)
    if [ "$new" -gt 0 ] || [ "$status" -ne 0 ]; then
        echo "mutant $name: caught by $new checks (exit $status), for example"
        comm -13 "$base/baseline.fails" "$copy/fails" | head -3
        caught=$((caught + 1))
    else
        echo "mutant $name: MISSED ($(tail -1 "$copy/log"))"
        missed=$((missed + 1))
    fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
