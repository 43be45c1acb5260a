#!/usr/bin/env bash
# Four-state check on damaged RTL
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${1:-build/simchecks/four_state_damaged}
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
cp rtl/*.v "$BUILD/rtl/"

# Keep the column output's valid register through reset instead of clearing it
echo "test_four_state: removing the reset of output_valid in vse_col_out"
sed -i 's/^\(\s*\)output_valid <= 1'"'"'b0;/\1output_valid <= output_valid;/' "$BUILD/rtl/vse_col_out.v"
if cmp -s rtl/vse_col_out.v "$BUILD/rtl/vse_col_out.v"; then
    echo "test_four_state: FAIL, the edit matched nothing"
    exit 1
fi
diff rtl/vse_col_out.v "$BUILD/rtl/vse_col_out.v"

# Run the check, which must fail and name the damaged output
if tests/four_state/run.sh "$BUILD/rtl" "$BUILD"; then
    echo "test_four_state: FAIL, the damaged RTL passed the check"
    exit 1
fi
if ! grep -qE '^ +col_tvalid +unknown' "$BUILD/four_state.log"; then
    echo "test_four_state: FAIL, the check did not find col_tvalid unknown"
    exit 1
fi
echo "test_four_state: PASS, the check caught col_tvalid unknown after reset"
