#!/usr/bin/env bash
# Whole sign-off of one level
# Usage: scripts/signoff_level.sh LEVEL LAYOUT_TARGET JOBS [OWN_CHECK...]
set -uo pipefail
level=$1 layout=$2 jobs=$3
shift 3
start=$(date +%s)
failed="" open=""
minutes() { echo $(( ($(date +%s) - start) / 60 )); }

# Build the layout and views
echo "signoff: $level: building $layout"
make --no-print-directory "$layout" || failed="$failed layout"
echo "signoff: $level: layout done after $(minutes) min"

# Run the sign-off command on a complete layout only
if [ -z "$failed" ]; then
    mkdir -p build/signoff
    signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" | tee "build/signoff/$level.log"
    tail -n 1 "build/signoff/$level.log" | grep -q '^SIGNOFF PASS' || failed="$failed signoff"
    echo "signoff: $level: sign-off command done after $(minutes) min"
fi

# Run every own check; a failure is open only where signoff/pending names it
for check in "$@"; do
    if make --no-print-directory "$check"; then
        continue
    fi
    if grep -q "^$check[[:space:]]" signoff/pending; then
        open="$open $check"
    else
        failed="$failed $check"
    fi
done

echo "signoff: $level: $(minutes) min in all; open:${open:- none}; failed:${failed:- none}"
[ -z "$failed" ]
