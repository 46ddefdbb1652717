#!/usr/bin/env bash
# Shared-logic unit testbenches

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/shared
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

# Check the tools and the kit models
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "FAIL: the simulator (iverilog, vvp) is not on PATH"
    exit 1
fi
if [ ! -f "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" ]; then
    echo "FAIL: SRAM models not found under \$PDK_ROOT ($sram)"
    exit 1
fi
mkdir -p "$out"

rtl=$root/rtl
sram_models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

declare -A sources
sources[trk_apb_regs_tb]="$rtl/trk_apb_regs.v $rtl/trk_core_regs.v $rtl/trk_sync2.v $rtl/trk_reset_sync.v"
sources[trk_dispatch_tb]="$rtl/trk_dispatch.v $rtl/trk_pipe.v $rtl/trk_sram_256x64.v $rtl/trk_reset_sync.v $sram_models"
sources[trk_router_tb]="$rtl/trk_sample_router.v $rtl/trk_symbol_router.v $rtl/trk_credit.v $rtl/trk_pipe.v $rtl/trk_beat_pipe.v $rtl/trk_reset_sync.v"
sources[trk_record_queue_tb]="$rtl/trk_record_queue.v $rtl/trk_sram_256x64.v $rtl/trk_reset_sync.v $sram_models"

for bench in trk_apb_regs_tb trk_dispatch_tb trk_router_tb trk_record_queue_tb; do
    echo "== $bench"

    # Compile
    if ! iverilog -g2012 -DFUNCTIONAL -o "$out/$bench" "$root/tests/unit/shared/$bench.sv" ${sources[$bench]} \
            > "$out/$bench.compile.log" 2>&1; then
        echo "FAIL: $bench does not compile, see $out/$bench.compile.log"
        status=1
        continue
    fi

    # Run as written; the last line must report no failure
    vvp -n "$out/$bench" > "$out/$bench.log" 2>&1
    grep -E '^(step|FAIL|     )' "$out/$bench.log"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "FAIL: $bench printed no result line"
        status=1
    elif [[ ! $result =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        echo "FAIL: $bench: $result"
        status=1
    else
        echo "$bench: $result"
    fi

    # Run with +corrupt, which gives one check a wrong expectation; this run must fail
    vvp -n "$out/$bench" +corrupt > "$out/$bench.corrupt.log" 2>&1
    wrong=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.corrupt.log" | tail -n 1)
    if [[ $wrong =~ ,\ [1-9][0-9]*\ failed$ ]]; then
        echo "$bench +corrupt: $wrong (failure expected)"
    else
        echo "FAIL: $bench did not fail on its wrong expectation: ${wrong:-no result line}"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "shared unit benches: PASS"
else
    echo "shared unit benches: FAIL"
fi
exit $status
