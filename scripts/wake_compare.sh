#!/bin/bash
# Compares the channel with release 1.0's channel (RTL of commit c779f58) on the same trains with
# quiet gaps between them, at 22 phases of sample_clk against clk, once with every synchronizer
# as built and once with every crossing of both channels taking one cycle more (the late outcome
# of a metastable first stage). Fails on any difference in results or window samples, any FIFO
# overflow, or a first marker popped later than in release 1.0.
set -u
reference=${WAKE_REFERENCE:-c779f58}
rtl=${WAKE_RTL:-rtl}
out=${WAKE_OUT:-build/wake_compare}
if [ -z "${SIM_RUN:-}" ]; then
    echo "wake compare: SIM_RUN is not set; run it through make"
    exit 1
fi
mkdir -p "$out"

# release 1.0's channel under other module names
git show "$reference:rtl/bpm_channel.sv" > "$out/reference_channel.sv" || exit 1
git show "$reference:rtl/sample_fifo.sv" > "$out/reference_fifo.sv" || exit 1
git show "$reference:rtl/window_control.sv" > "$out/reference_window.sv" || exit 1
sed -i 's/^module bpm_channel/module pre_bpm_channel/; s/^  sample_fifo /  pre_sample_fifo /; s/^  window_control /  pre_window_control /' "$out/reference_channel.sv"
sed -i 's/^module sample_fifo/module pre_sample_fifo/' "$out/reference_fifo.sv"
sed -i 's/^module window_control/module pre_window_control/' "$out/reference_window.sv"
for name in pre_sample_fifo pre_window_control; do
    grep -q "^  $name " "$out/reference_channel.sv" || { echo "wake compare: no $name in the reference channel"; exit 1; }
done

# late variants of both channels: every synchronizer one stage longer
late='s/\bsync_cell\b\( #([^)]*)\)\? u_/sync_cell_late\1 u_/'
sed "$late" "$rtl/sample_fifo.sv" > "$out/late_fifo.sv"
sed "$late" "$rtl/bpm_channel.sv" > "$out/late_channel.sv"
sed "$late" "$out/reference_fifo.sv" > "$out/late_reference_fifo.sv"
sed "$late" "$out/reference_channel.sv" > "$out/late_reference_channel.sv"
for file in late_fifo late_reference_fifo; do
    grep -q "sync_cell_late" "$out/$file.sv" || { echo "wake compare: no synchronizer found in $file"; exit 1; }
done

common="$rtl/sync_cell.sv tests/wake_compare/sync_cell_late.sv $rtl/clock_gate.sv $rtl/sram_256x64.sv
    $rtl/window_control.sv $rtl/coef_memory.sv $rtl/tail_subtractor.sv $rtl/lsq_fitter.sv $rtl/tail_updater.sv
    $out/reference_window.sv tests/wake_compare/wake_compare_tb.sv"
failed=0
runs=0
for variant in built late; do
    if [ $variant = built ]; then
        channel="$rtl/bpm_channel.sv $rtl/sample_fifo.sv $out/reference_channel.sv $out/reference_fifo.sv"
    else
        channel="$out/late_channel.sv $out/late_fifo.sv $out/late_reference_channel.sv $out/late_reference_fifo.sv"
    fi
    worst_fill=0
    for phase in $(seq 0.1 0.45 9.9); do
        log=$out/${variant}_$phase.log
        $SIM_RUN $common $channel --top wake_compare_tb +phase_ns=$phase +gap=300 +spread=40 +trains=8 +seed=5 > "$log" 2>&1
        result=$(grep -E '^RESULT' "$log")
        runs=$((runs + 1))
        if [ -z "$result" ] || ! grep -q '^COMPARE PASS' "$log"; then
            echo "wake compare: $variant, phase $phase ns: ${result:-no result} ($log)"
            failed=$((failed + 1))
            continue
        fi
        overflows=$(echo "$result" | sed -n 's/.*overflows \([0-9]*\)\/.*/\1/p')
        delay=$(echo "$result" | sed -n 's/.*worst_marker_delay \(-\?[0-9]*\).*/\1/p')
        fill=$(echo "$result" | sed -n 's/.*worst_fill \([0-9]*\).*/\1/p')
        if [ -z "$overflows" ] || [ -z "$delay" ] || [ -z "$fill" ]; then
            echo "wake compare: unparsed line: $result"
            failed=$((failed + 1))
        elif [ "$overflows" -ne 0 ] || [ "$delay" -gt 0 ]; then
            echo "wake compare: $variant, phase $phase ns: $overflows overflows, first marker $delay cycles late"
            failed=$((failed + 1))
        fi
        [ -n "$fill" ] && [ "$fill" -gt $worst_fill ] && worst_fill=$fill
    done
    echo "wake compare: $variant synchronizers, worst FIFO fill seen by the write side $worst_fill of 8"
done
echo "wake compare: $runs runs, $failed failed"
[ $failed -eq 0 ]
