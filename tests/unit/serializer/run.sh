#!/bin/sh
# Serializer and variant output unit bench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_serializer"
mkdir -p "$build"

echo "compiling the bench"
iverilog -g2012 -o "$build/tb_serializer.vvp" \
    "$root/tests/unit/serializer/tb_serializer.v" \
    "$root/rtl/vse_serializer.v" "$root/rtl/vse_var_out.v" \
    "$root/rtl/vse_sram_128x64.v" "$root/rtl/vse_sram_256x128.v" \
    "$root/tests/models/fakeram7_128x64.v" "$root/tests/models/fakeram_256x128.v"

echo "running the cases"
cd "$root/tests/unit/serializer"
python3 check.py "$build" "$@"
