#!/bin/sh
# Dictionary sort unit test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit_sort
mkdir -p "$out"

sources="tests/unit/sort/tb_dict_sort.v rtl/vse_dict_sort.v rtl/vse_sram_256x32.v rtl/vse_sram_128x64.v
         tests/models/fakeram7_256x32.v tests/models/fakeram7_128x64.v"
status=0

# Generate the cases and their expected frames
echo "== generating cases"
python3 tests/unit/sort/gen_cases.py "$out/cases" 1

# Run every case at two name store latencies
for latency in 2 3 5; do
    echo "== name store latency $latency"
    iverilog -g2012 -s tb_dict_sort -P tb_dict_sort.NAME_LATENCY=$latency \
        -P tb_dict_sort.CASE_DIR=\"$out/cases\" -o "$out/tb_latency$latency.vvp" $sources
    vvp -n "$out/tb_latency$latency.vvp" +seed=$latency | tee "$out/latency$latency.log"
    grep -q "^PASS" "$out/latency$latency.log" || status=1
done

# Show that the bench catches a wrong frame byte
echo "== negative check: one expected byte flipped"
vvp -n "$out/tb_latency2.vvp" +seed=2 +corrupt > "$out/corrupt.log" || true
if grep -q "^FAIL" "$out/corrupt.log"; then
    echo "negative check: bench reported the flipped byte"
    grep -m 1 "ERROR" "$out/corrupt.log"
else
    echo "negative check: bench missed the flipped byte"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "dictionary sort unit test: PASS"
else
    echo "dictionary sort unit test: FAIL"
fi
exit $status
