#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the RTL list from design.json, and the bench runs with it
BUILD=build/bench
mkdir -p "$BUILD"
mapfile -t RTL < <(python3 -c '
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
')
mapfile -t RUNS < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)
')
if [ "$#" -gt 0 ]; then
    RUNS=()
    for name in "$@"; do
        RUNS+=("+test=$name")
    done
fi

echo "run: checking the cases against tests/gen_cases.py"
python3 tests/gen_cases.py --check

echo "run: building the bench with ${#RTL[@]} RTL files"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
    --timescale 1ns/1ps --top-module vse_tb -Mdir "$BUILD/obj" -o vse_tb \
    tb/vse_tb.sv "${RTL[@]}" tests/models/*.v > "$BUILD/build.log" 2>&1 || {
    tail -n 30 "$BUILD/build.log"
    echo "run: build failed, see $BUILD/build.log"
    exit 1
}

# Run each case and keep its log
passed=0
failed=0
summary=()
start=$(date +%s.%N)
for plusargs in "${RUNS[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/${name//[^A-Za-z0-9_,=]/_}.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$BUILD/obj/vse_tb" $plusargs +period_ns=1.0 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    # Verilator adds its own report lines after the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        result="pass"
    else
        failed=$((failed + 1))
        result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    fi
    figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ' || true)
    printf 'run: %-16s %6.2f s  %s %s\n' "$name" "$seconds" "$result" "$figure"
    summary+=("$(printf '%-16s %6.2f s  %s' "$name" "$seconds" "$result")")
done
total=$(echo "$(date +%s.%N) - $start" | bc)

echo
echo "Summary"
for line in "${summary[@]}"; do
    echo "  $line"
done
printf '  %d passed, %d failed, %.1f s of runs\n' "$passed" "$failed" "$total"
[ "$failed" -eq 0 ]
