#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Revision B builds with VSE_REVISION_B, as its level's design file defines it
REVISION=${REVISION:-A}
DESIGN=${DESIGN:-design.json}
case "$REVISION" in
    A) BUILD=build/bench; DEFINES=() ;;
    B) BUILD=build/bench_b; DEFINES=(-DVSE_REVISION_B) ;;
    *) echo "run: REVISION is $REVISION, not A or B"; exit 1 ;;
esac
mkdir -p "$BUILD"

# Take the RTL list from the design file, and the bench runs with it
mapfile -t RTL < <(python3 -c '
import glob, json, sys
design = json.load(open(sys.argv[1]))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
' "$DESIGN")
mapfile -t RUNS < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$DESIGN")
if [ "$#" -gt 0 ]; then
    RUNS=()
    for name in "$@"; do
        RUNS+=("+test=$name")
    done
fi

echo "run: checking the cases against tests/gen_cases.py"
python3 tests/gen_cases.py --check

echo "run: building the revision $REVISION bench with ${#RTL[@]} RTL files from $DESIGN"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY "${DEFINES[@]}" \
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
