#!/bin/sh
# Lane testbench runs

set -u

root=$(pwd)
build=${LANE_BENCH_DIR:-$root/build/unit/lane}
stall=${LANE_BENCH_STALL:-0}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f tests/unit/lane/files.f ]; then
    echo "run from the repository root" >&2
    exit 2
fi
for model in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    if [ ! -f "$sram/$model.v" ]; then
        echo "missing SRAM model $sram/$model.v" >&2
        exit 2
    fi
done

if [ $# -gt 0 ]; then
    cases="$*"
else
    cases=$(ls tests/cases)
fi

# Build the lane and its bench once
mkdir -p "$build"
echo "building the lane bench in $build"
if ! iverilog -g2012 -DFUNCTIONAL -s trk_lane_tb -o "$build/trk_lane_tb.vvp" -c tests/unit/lane/files.f \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
    echo "LANE BENCH FAIL: the build failed"
    exit 1
fi

# Run every case folder on each lane tag
runs=0
failed=0
for name in $cases; do
    folder=tests/cases/$name
    if [ ! -f "$folder/rec.hex" ]; then
        continue
    fi
    for lane in 0 1; do
        log=$build/$name.lane$lane.log
        vvp -n "$build/trk_lane_tb.vvp" +case="$folder" +lane=$lane +stall=$stall > "$log" 2>&1
        runs=$((runs + 1))
        matched=$(grep "records matched" "$log" | sed 's/^lane bench: //')
        timing=$(grep "period from records" "$log" | sed 's/^ *//')
        if tail -n 3 "$log" | grep -q "LANE BENCH PASS"; then
            echo "pass  $name lane $lane: $matched"
        else
            failed=$((failed + 1))
            echo "FAIL  $name lane $lane: ${matched:-no result}, see $log"
            grep "ERROR" "$log" | head -n 5
        fi
        if [ -n "$timing" ]; then
            echo "      $timing"
        fi
    done
done

if [ $runs -eq 0 ]; then
    echo "LANE BENCH FAIL: no case ran"
    exit 1
fi
echo "$runs runs, $failed failed"
if [ $failed -ne 0 ]; then
    echo "LANE BENCH FAIL"
    exit 1
fi
echo "LANE BENCH PASS"
