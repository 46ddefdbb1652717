#!/usr/bin/env bash
# Compact derivative testbench runs

set -u

cd "$(dirname "$0")/.."

# Build folder, build/bench_compact unless given
build=${1:-build/bench_compact}
design=designs/moresca_trk_compact.json
threads=4
sram=${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Take the sources, macros, bench and runs from the design description
read_list() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2])))' "$design" "$1"
}
mapfile -t rtl < <(read_list 'd["files"]')
mapfile -t bench < <(read_list 'd["bench"]["files"]')
mapfile -t macros < <(read_list 'd["macros"]')
mapfile -t runs < <(read_list 'd["bench"]["plusargs"]')
period_ns=$(read_list '[str(d["clocks"][0]["period_ns"])]')

sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
    sources+=("$sram/$macro.v")
done
sources+=(tb/cells/sg13g2_slgcp_1.v "${rtl[@]}" "${bench[@]}")
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing $file (make held-sources makes release 2.1's sources)"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
done

# Build the bench once
mkdir -p "$build"
echo "building the testbench in $build with ${macros[*]}"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        -DFUNCTIONAL --x-initial unique --x-assign unique --top-module moresca_trk_tb \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        -j "$threads" --Mdir "$build/obj" -o bench "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/build.log"
    echo "the testbench does not build, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# Run every entry from the repository root
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/run.$name.log"
    echo "running $name"
    timeout 600 "$build/obj/bench" $run "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    figures=$(sed -n 's/^FIGURE //p' "$log" | paste -s -d ',' | sed 's/,/, /g')
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        passed=$((passed + 1))
        echo "PASS $name${figures:+: $figures}"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")
        echo "FAIL $name (exit $status): ${reason:-$last}"
        echo "     see $log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
