# Cell mix, utilization and outline
source flow/settings.tcl

set odb_file $::env(ODB)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "layout_checks: read $odb_file"
set failed 0

# Sort the instances into macros, physical-only cells and standard cells.
# Taps, endcaps, fill and decap cells carry no logic and are left out of
# every count below.
set macro_count 0
set macro_area 0.0
set physical_count 0
set cell_count 0
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        incr physical_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set flavour other
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
    if {$flavour eq "SL"} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cell_count == 0} {
    puts "layout_checks: no standard cells in $odb_file, FAIL"
    exit 1
}

# Judge the SLVT share by count, and print it by area too
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set slvt_area_pct [expr {100.0 * $slvt_area / $cell_area}]
set verdict [expr {$slvt_pct <= $slvt_cell_limit_pct ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
set mix {}
foreach flavour [lsort [dict keys $flavours]] {
    lappend mix "$flavour [dict get $flavours $flavour]"
}
puts "slvt_share: cells by flavour [join $mix {, }], $physical_count physical-only cells left out"
puts [format "slvt_share: %d of %d cells are SLVT (%.2f%%), %.1f of %.1f um2 by area (%.2f%%), limit %s%% by count, %s" \
    $slvt_count $cell_count $slvt_pct $slvt_area $cell_area $slvt_area_pct $slvt_cell_limit_pct $verdict]

# Judge the utilization of the core
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance + 1e-9 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "utilization: %.1f%% from %.1f um2 of cells and %.1f um2 in %d macros over %.1f um2 of core, target %.0f%% within %.0f%%, %s" \
    [expr {100.0 * $utilization}] $cell_area $macro_area $macro_count $core_area \
    [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}] $verdict]

# Judge the outline on the die, which must be about 1.5:1 and taller than
# wide. The floorplan rounds both core edges up to a 2.16 um grid, which
# moves the ratio by about 1%, so 0.05 is allowed either way.
set aspect_tolerance 0.05
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_height / $die_width}]
set verdict [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
    set failed 1
}
puts [format "outline: die %.2f x %.2f um (%.1f um2), core %.2f x %.2f um, height over width %.3f, target %.2f within %.2f, %s" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $aspect $aspect_ratio $aspect_tolerance $verdict]

# Size the outline that the target utilization gives for the cells
# measured here, as the floorplan sizes its core
set grid 2.16
set planned_area [expr {($cell_area + $macro_area) / $target_utilization}]
set planned_width [expr {ceil(sqrt($planned_area / $aspect_ratio) / $grid) * $grid}]
set planned_height [expr {ceil($planned_width * $aspect_ratio / $grid) * $grid}]
set planned_die_width [expr {$planned_width + 2 * $core_margin}]
set planned_die_height [expr {$planned_height + 2 * $core_margin}]
puts [format "outline: at %.0f%% the %d cells and %d macros need a core of %.2f x %.2f um and a die of %.2f x %.2f um (%.1f um2)" \
    [expr {100.0 * $target_utilization}] $cell_count $macro_count $planned_width $planned_height \
    $planned_die_width $planned_die_height [expr {$planned_die_width * $planned_die_height}]]

if {$failed} {
    puts "layout_checks: FAIL"
    exit 1
}
puts "layout_checks: PASS"
