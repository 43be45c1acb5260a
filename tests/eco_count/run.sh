#!/usr/bin/env bash
# ECO count on copies of a placed database with 300 and 301 cells moved,
# and in metal-only mode
set -u -o pipefail

source_odb=${1:-build/flow/place.odb}
out=${2:-build/eco_count/tests}
mkdir -p $out
openroad=(openroad -no_init -no_splash -threads 4 -exit)
if [ ! -f "$source_odb" ]; then
    echo "test-eco-count: $source_odb does not exist"
    exit 1
fi

# Make both copies
for count in 300 301; do
    echo "test-eco-count: moving $count cells of $source_odb"
    if ! MOVE_COUNT=$count SOURCE_ODB=$source_odb TARGET_ODB=$out/moved_$count.odb \
        "${openroad[@]}" tests/eco_count/move_cells.tcl > $out/move_$count.log 2>&1; then
        echo "test-eco-count: could not make the copy, see $out/move_$count.log"
        exit 1
    fi
done

# Run the count and compare its exit status and verdict with the expected one
misses=0
expect() {
    local count=$1 verdict=$2 wanted=$3 log=$out/count_$1.log
    BEFORE_ODB=$source_odb AFTER_ODB=$out/moved_$count.odb "${openroad[@]}" scripts/eco_count.tcl > $log 2>&1
    local status=$?
    if [ $status -eq $wanted ] && grep -Eq "^eco_count: $count cells added, resized or moved, .*, $verdict\$" $log; then
        echo "test-eco-count: $count moved cells give $verdict as expected"
    else
        echo "test-eco-count: MISS $count moved cells: exit $status, expected $wanted and $verdict (see $log)"
        misses=$((misses + 1))
    fi
}
expect 300 PASS 0
expect 301 FAIL 1

# Metal-only mode: the database against itself passes, 300 moved cells fail
metal() {
    local after=$1 verdict=$2 wanted=$3 log=$out/metal_$(basename $1 .odb).log
    ECO_COUNT_METAL_ONLY=1 BEFORE_ODB=$source_odb AFTER_ODB=$after "${openroad[@]}" scripts/eco_count.tcl > $log 2>&1
    local status=$?
    if [ $status -eq $wanted ] && grep -Eq "^eco_count: metal only, .*, $verdict\$" $log; then
        echo "test-eco-count: metal only, $(basename $after) gives $verdict as expected"
    else
        echo "test-eco-count: MISS metal only, $(basename $after): exit $status, expected $wanted and $verdict (see $log)"
        misses=$((misses + 1))
    fi
}
metal $source_odb PASS 0
metal $out/moved_300.odb FAIL 1

if [ $misses -gt 0 ]; then
    echo "test-eco-count: $misses of 4 cases missed"
    exit 1
fi
echo "test-eco-count: all 4 cases as expected"
