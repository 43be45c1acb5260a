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

# Run the count and compare its exit status and verdict with the expected
# one: label, database after, verdict line, exit status, and any variable
# settings for the count
misses=0
check() {
    local label=$1 after=$2 line=$3 wanted=$4 log=$out/count_${1// /_}.log
    shift 4
    env "$@" BEFORE_ODB=$source_odb AFTER_ODB=$after "${openroad[@]}" scripts/eco_count.tcl > $log 2>&1
    local status=$?
    if [ $status -eq $wanted ] && grep -Eq "^eco_count: $line\$" $log; then
        echo "test-eco-count: $label as expected"
    else
        echo "test-eco-count: MISS $label: exit $status, expected $wanted and '$line' (see $log)"
        misses=$((misses + 1))
    fi
}
check "300 moved cells" $out/moved_300.odb "300 cells added, resized or moved, .*, PASS" 0
check "301 moved cells" $out/moved_301.odb "301 cells added, resized or moved, .*, FAIL" 1

# Metal-only mode: the database against itself passes, 300 moved cells fail
check "metal only, unchanged" $source_odb "metal only, .*, PASS" 0 ECO_COUNT_METAL_ONLY=1
check "metal only, 300 moved cells" $out/moved_300.odb "metal only, .*, FAIL" 1 ECO_COUNT_METAL_ONLY=1

if [ $misses -gt 0 ]; then
    echo "test-eco-count: $misses of 4 cases missed"
    exit 1
fi
echo "test-eco-count: all 4 cases as expected"
