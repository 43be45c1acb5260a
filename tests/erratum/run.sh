#!/usr/bin/env bash
# Erratum cases on one level
set -uo pipefail
cd "$(dirname "$0")/../.."

# The cases and the bench that judges them come from the patched copy
# (make eco-src), and each level brings its own RTL and defines
LEVEL=${1:-}
JOBS=${ERRATUM_JOBS:-4}
case "$LEVEL" in
    vse) DESIGN=design.json ;;
    vse_b) DESIGN=design_b.json ;;
    vse_a1) DESIGN=design_a1.json ;;
    vse_b1) DESIGN=design_b1.json ;;
    *) echo "erratum: level '$LEVEL' is not vse, vse_b, vse_a1 or vse_b1, FAIL"; exit 1 ;;
esac
COPY=build/eco_src
BUILD=build/erratum/$LEVEL
rm -rf "$BUILD"
mkdir -p "$BUILD"
verdict() {
    echo "$1" > "$BUILD/verdict"
    echo "erratum: $LEVEL: $1"
}
for needed in "$COPY/applied" "$COPY/tb/vse_tb.sv" "$DESIGN"; do
    if [ ! -e "$needed" ]; then
        verdict "FAIL, $needed is missing"
        exit 1
    fi
done

# Take the RTL files and defines from the level's design file
mapfile -t RTL < <(python3 -c '
import glob, json, sys
for pattern in json.load(open(sys.argv[1]))["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
' "$DESIGN")
mapfile -t DEFINES < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1])).get("defines", []):
    print("-D" + name)
' "$DESIGN")
if [ "${#RTL[@]}" -eq 0 ]; then
    verdict "FAIL, $DESIGN names no RTL file"
    exit 1
fi

# The fourth-probe batch end exists in revision B alone
CASES=()
for offset in 1 2 3 4 5 6 7 8 9 10; do
    CASES+=("spill_flush_$offset")
done
CASES+=(spill_name_mark spill_byte_mark spill_no_space spill_backpressure spill_paced)

# The long-name hit stall, the access held through presetn, the schema
# writes that meet a record in flight and the nested close at the variant
# size limit, which revisions A1 and B1 mend as well
CASES+=(long_hit apb_reset_held schema_boundary schema_kind close_limit)
if [[ " ${DEFINES[*]} " == *" -DVSE_REVISION_B "* ]]; then
    CASES+=(spill_fourth_probe)
fi

echo "erratum: building the bench of $COPY on ${#RTL[@]} RTL files of $DESIGN${DEFINES[*]:+ with ${DEFINES[*]}}"
if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY "${DEFINES[@]}" \
        --timescale 1ns/1ps --top-module vse_tb -Mdir "$BUILD/obj" -o vse_tb \
        "$COPY/tb/vse_tb.sv" "${RTL[@]}" tests/models/*.v > "$BUILD/build.log" 2>&1; then
    tail -n 20 "$BUILD/build.log"
    verdict "FAIL, the bench did not build (see $BUILD/build.log)"
    exit 1
fi

# The bench reads the case files beside its own folder. A run that ends
# without BENCH PASS fails, whatever stopped it.
failed=()
for name in "${CASES[@]}"; do
    log=$BUILD/$name.log
    if [ ! -e "$COPY/tests/cases/${name}_stim.hex" ]; then
        echo "erratum: $LEVEL $name: FAIL, no case files"
        failed+=("$name")
        continue
    fi
    timeout 120 "$BUILD/obj/vse_tb" "+test=$name" +period_ns=1.0 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "erratum: $LEVEL $name: pass"
    else
        reason=$(grep -m 1 "BENCH FAIL" "$log" || echo "no BENCH PASS, last line: $last")
        echo "erratum: $LEVEL $name: FAIL, ${reason#BENCH FAIL }"
        failed+=("$name")
    fi
done

if [ "${#failed[@]}" -eq 0 ]; then
    verdict "pass, ${#CASES[@]} of ${#CASES[@]} cases"
    exit 0
fi
verdict "FAIL, ${#failed[@]} of ${#CASES[@]} cases: ${failed[*]}"
exit 1
