#!/usr/bin/env bash
# Front end unit test: token input, parser, name hash and delay line
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=build/unit_front
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

echo "front: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_front \
    --Mdir "$build/obj_front" -o tb_front \
    tests/unit/front/tb_front.sv $rtl/vse_tok_in.v $rtl/vse_parser.v $rtl/vse_name_hash.v \
    $rtl/vse_value_delay.v rtl/vse_clock_gate.v tests/models/ICGx1_ASAP7_75t_R.v > "$build/build.log"

failed=0
run() {
    local name=$1 generate=$2 simulate=$3 check=${4:-}
    local directory=$build/$name
    mkdir -p "$directory"
    echo "front: run $name"
    python3 tests/unit/front/front_model.py gen $generate --output "$directory/stimulus.txt"
    "$build/obj_front/tb_front" +dir="$directory" $simulate > "$directory/sim.log"
    if ! python3 tests/unit/front/front_model.py check --directory "$directory" $check; then
        failed=$((failed + 1))
    fi
}

run clean "--seed 1 --records 300" "+seed=1 +stall=20"
run errors "--seed 2 --records 600 --errors" "+seed=2 +stall=30 +batch=3 +enable=30"
run resets "--seed 3 --records 600 --errors --resets" "+seed=3 +stall=25 +batch=2"
run resync "--seed 4 --records 200 --errors --reset-first" "+seed=4 +stall=10"
run throughput "--seed 5 --records 300 --plain" "+seed=5 +throughput=1" "--throughput"

if [ "$failed" -ne 0 ]; then
    echo "front: FAIL ($failed runs)"
    exit 1
fi
echo "front: PASS"
