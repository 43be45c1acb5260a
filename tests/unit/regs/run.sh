#!/usr/bin/env bash
# Register unit test: APB access, handshake and resets
set -euo pipefail
cd "$(dirname "$0")/../../.."
build=build/unit_front/regs
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

failed=0
for entries in 16 32 40; do
    echo "regs: building the testbench with $entries schema entries"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_regs \
        -GSCHEMA_ENTRIES=$entries --Mdir "$build/obj_$entries" -o tb_regs \
        tests/unit/regs/tb_regs.sv $rtl/vse_apb_regs.v rtl/vse_sync.v rtl/vse_reset_sync.v > "$build/build_$entries.log"
    echo "regs: run with $entries schema entries"
    "$build/obj_$entries/tb_regs" | tee "$build/sim_$entries.log"
    if ! grep -q "^regs: PASS" "$build/sim_$entries.log"; then
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "regs: FAIL ($failed runs)"
    exit 1
fi
echo "regs: PASS"
