#!/bin/sh
# Shredder and column output unit bench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_shredder
bench=$root/tests/unit/shredder
mkdir -p "$build"
cd "$build"

sources="$bench/tb_shredder.v $root/rtl/vse_shredder.v $root/rtl/vse_col_out.v $root/rtl/vse_clock_gate.v $root/rtl/vse_sram_256x64.v $root/tests/models/fakeram_256x64.v $root/tests/models/ICGx1_ASAP7_75t_R.v"
failed=0

# Run one table size with one output pace
run() {
    entries=$1
    seed=$2
    shift 2
    echo "== $entries entries, seed $seed, $*"
    python3 "$bench/shred_model.py" --entries "$entries" --seed "$seed" --out "cases_${entries}_$seed"
    iverilog -g2012 -o "sim_$entries" -P tb_shredder.SCHEMA_ENTRIES="$entries" $sources
    vvp -n "sim_$entries" +dir="cases_${entries}_$seed" +seed="$seed" "$@" | tee "log_${entries}_$seed.txt"
    grep -q "^PASS" "log_${entries}_$seed.txt" || failed=1
}

run 16 1 +valid=90 +ready=70
run 16 2 +valid=100 +ready=100
run 16 3 +valid=100 +ready=15 +verdict=20
run 32 4 +valid=90 +ready=60
run 40 5 +valid=95 +ready=80

# Show that the bench catches a wrong beat
echo "== negative check, one expected beat altered"
rm -rf cases_bad
cp -r cases_16_1 cases_bad
sed -i '0,/^x 01 003 /s//x 01 004 /' cases_bad/segment_0.txt
vvp -n sim_16 +dir=cases_bad +seed=1 > log_bad.txt || true
if grep -q "^FAIL" log_bad.txt; then
    echo "negative check caught the altered beat"
else
    echo "negative check missed the altered beat"
    failed=1
fi

# Repeat one run on the second simulator
echo "== 16 entries, seed 1, Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH --top-module tb_shredder -Mdir verilator_16 -o tb_shredder -GSCHEMA_ENTRIES=16 $sources > verilator_build.txt
./verilator_16/tb_shredder +dir=cases_16_1 +seed=1 +valid=90 +ready=70 | tee log_verilator.txt
grep -q "^PASS" log_verilator.txt || failed=1

if [ "$failed" -ne 0 ]; then
    echo "shredder bench FAILED"
    exit 1
fi
echo "shredder bench passed"
