#!/bin/sh
# Dictionary unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit_dict
mkdir -p "$out"

sources="tests/unit/dict/tb_dict.v rtl/vse_dict.v rtl/vse_name_store.v rtl/vse_sram_256x64.v
         rtl/vse_sram_256x128.v rtl/vse_clock_gate.v tests/models/fakeram_256x64.v
         tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_R.v"
status=0

echo "== compiling the bench"
iverilog -g2012 -s tb_dict -P tb_dict.CASE_DIR=\"$out/cases\" -o "$out/tb_dict.vvp" $sources

# Each run: case seed, request gap percent, result ready percent
for run in "1 0 100" "2 30 70" "3 60 40" "4 10 90" "5 0 50"; do
    set -- $run
    echo "== cases of seed $1, request gaps $2%, result ready $3%"
    python3 tests/unit/dict/gen_cases.py "$out/cases" "$1"
    vvp -n "$out/tb_dict.vvp" +seed="$1" +gap="$2" +ready="$3" | grep -v "^WARNING" | tee "$out/seed$1.log"
    grep -q "^PASS" "$out/seed$1.log" || status=1
done

# Show that the bench catches a wrong result
echo "== negative check: one expected ID changed"
vvp -n "$out/tb_dict.vvp" +seed=5 +corrupt > "$out/corrupt.log" || true
if grep -q "^FAIL" "$out/corrupt.log"; then
    echo "negative check: bench reported the changed ID"
    grep -m 1 "ERROR" "$out/corrupt.log"
else
    echo "negative check: bench missed the changed ID"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "dictionary unit test: PASS"
else
    echo "dictionary unit test: FAIL"
fi
exit $status
