#!/usr/bin/env bash
# Layout checks on a good and a bad design
set -u -o pipefail

out=build/layoutchecks/tests
mkdir -p $out
openroad=(openroad -no_init -no_splash -threads 4 -exit)
cases=0
misses=0

# Make both designs
for design in good bad; do
    echo "test-layout-checks: making the $design design"
    if ! DESIGN=$design OUT_DIR=$out "${openroad[@]}" tests/layout_checks/make_design.tcl > $out/make_$design.log 2>&1; then
        echo "test-layout-checks: could not make the $design design, see $out/make_$design.log"
        exit 1
    fi
done

# Run one check and compare its exit status and verdict lines with the
# expected verdict
expect() {
    local label=$1 verdict=$2 log=$out/$1.log
    local patterns=() settings=()
    shift 2
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift
    settings=("${@:1:$#-1}")
    local script=${!#}
    cases=$((cases + 1))
    env "${settings[@]}" "${openroad[@]}" "$script" > "$log" 2>&1
    local status=$?
    local wanted=0
    if [ "$verdict" = FAIL ]; then
        wanted=1
    fi
    local missing=""
    for pattern in "${patterns[@]}"; do
        if ! grep -Eq "^$pattern, $verdict\$" "$log"; then
            missing="$missing [$pattern]"
        fi
    done
    if [ $status -eq $wanted ] && [ -z "$missing" ]; then
        echo "test-layout-checks: $label gives $verdict as expected"
    else
        echo "test-layout-checks: MISS $label: exit $status, expected $wanted, no $verdict line for$missing (see $log)"
        misses=$((misses + 1))
    fi
}

# Cell mix, utilization and outline
area_lines=("slvt_share: .*cells are SLVT.*" "utilization: .*" "outline: die .*")
expect area_good PASS "${area_lines[@]}" -- ODB=$out/good.odb scripts/layout_checks.tcl
expect area_bad FAIL "${area_lines[@]}" -- ODB=$out/bad.odb scripts/layout_checks.tcl

# Clock skew and port registers at both corners
for corner in slow fast; do
    skew_lines=("clock_skew: $corner clk [0-9]+ registers, .*" "clock_skew: $corner clk [0-9]+ port registers .*")
    expect skew_good_$corner PASS "${skew_lines[@]}" -- ODB=$out/good.odb CORNER=$corner SDC=tests/layout_checks/layout.sdc scripts/clock_skew.tcl
    expect skew_bad_$corner FAIL "${skew_lines[@]}" -- ODB=$out/bad.odb CORNER=$corner SDC=tests/layout_checks/layout.sdc scripts/clock_skew.tcl
done

if [ $misses -gt 0 ]; then
    echo "test-layout-checks: $misses of $cases cases missed"
    exit 1
fi
echo "test-layout-checks: all $cases cases as expected"
