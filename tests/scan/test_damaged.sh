#!/usr/bin/env bash
# Scan shift check on a damaged netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${1:?netlist}
CHAINS=${2:?chain list}
BUILD=${3:-build/simchecks/scan_damaged}
SKIP_CHAIN=3
CROSS_CHAINS="5 6"
GATE_CHAIN=16
mkdir -p "$BUILD"

# Break one chain by a skipped register, two by crossed links, and one
# output gate by taking scan_en off it
echo "test_scan_shift: damaging $NETLIST"
python3 tests/scan/damage_netlist.py --netlist "$NETLIST" --chains "$CHAINS" --out "$BUILD/damaged.v" \
    --skip-chain "$SKIP_CHAIN" --cross-chains $CROSS_CHAINS --gate-chain "$GATE_CHAIN" || exit 1

# Run the check, which must fail
python3 scripts/scan_shift.py --netlist "$BUILD/damaged.v" --chains "$CHAINS" --build "$BUILD" | tee "$BUILD/scan_shift.log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "test_scan_shift: FAIL, the damaged netlist passed the check"
    exit 1
fi

# Each damaged chain must be the one that failed, the skipped one one register short
length=$(grep -cE "^$SKIP_CHAIN " "$CHAINS")
if ! grep -qE "^ +$SKIP_CHAIN +clk .*FAIL.*shifts in $((length - 1)) cycles" "$BUILD/scan_shift.log"; then
    echo "test_scan_shift: FAIL, chain $SKIP_CHAIN was not found one register short"
    exit 1
fi
for chain in $CROSS_CHAINS; do
    if ! grep -qE "^ +$chain +clk .*FAIL" "$BUILD/scan_shift.log"; then
        echo "test_scan_shift: FAIL, the crossed chain $chain was not caught"
        exit 1
    fi
done
if ! grep -q "scan_out is not zero with scan_en low" "$BUILD/scan_shift.log"; then
    echo "test_scan_shift: FAIL, the output gate of chain $GATE_CHAIN without scan_en was not caught"
    exit 1
fi
echo "test_scan_shift: PASS, the check caught the skipped register in chain $SKIP_CHAIN, the crossed chains $CROSS_CHAINS and the output gate of chain $GATE_CHAIN"
