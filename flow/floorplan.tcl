# Floorplan
source flow/settings.tcl
set_thread_count $threads

# Netlist and constraints
read_views
read_verilog $build_dir/synth.v
link_design $top
apply_dont_use
read_constraints $func_sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Measure the scan netlist. Each plain flop becomes an SDFH flop at scan
# insertion, so the core is sized for that area.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq $flop_cell} {
        incr flop_count
    }
}
set flop_master [$db findMaster $flop_cell]
set scan_master [$db findMaster $scan_flop_cell]
set scan_growth [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]
set scan_area [expr {$cell_area + $flop_count * $scan_growth}]
puts [format "floorplan: cells %.1f um2, with scan %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_area $flop_count $macro_area]

# Apply the outline frozen at RTL freeze on the 2.16 um grid, which holds
# whole rows, sites and M4 tracks. A later revision's netlist may fill it
# beyond the target, within the floorplan's tolerance, since the die is a
# locked goal.
set grid 2.16
set core_width 205.20
set core_height 308.88
set core_area [expr {($scan_area + $macro_area) / $target_utilization}]
set needed_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $grid) * $grid}]
set needed_height [expr {ceil($needed_width * $aspect_ratio / $grid) * $grid}]
puts [format "floorplan: the netlist needs %.2f x %.2f um at %.0f%%" $needed_width $needed_height [expr {100.0 * $target_utilization}]]
set frozen_utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
if {$frozen_utilization > $target_utilization + $utilization_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen outline, over %.0f%%" \
        [expr {100.0 * $frozen_utilization}] [expr {100.0 * ($target_utilization + $utilization_tolerance)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Sort the memories into their groups by master and instance name
set groups [dict create dictionary {} name_store {} object_stack {} staging {} remap {} column_staging {}]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    set name [string tolower [$inst getName]]
    switch -- $master {
        fakeram_256x64 {
            set group [expr {[string match *dict* $name] ? "dictionary" : "column_staging"}]
        }
        fakeram_256x128 {
            set group [expr {[regexp {dict|name} $name] ? "name_store" : "staging"}]
        }
        fakeram7_128x64 {
            set group object_stack
        }
        fakeram7_256x32 {
            set group remap
        }
        default {
            continue
        }
    }
    dict lappend groups $group $inst
}
foreach {group count} {dictionary 4 name_store 2 object_stack 4 staging 4 remap 4 column_staging 4} {
    set found [llength [dict get $groups $group]]
    if {$found != $count} {
        error "floorplan: found $found $group macros, expected $count"
    }
}

# Strip widths across the core, west to east. Macro columns keep their
# width, and the bands and channels share what is left in the planned
# proportions (16, 21, 21 and 34 um at a 176 um core).
set column_width 16.72
set half_width 8.36
set spare_width [expr {$core_width - 5 * $column_width}]
set planned_spare [expr {16.0 + 21.0 + 21.0 + 34.0}]
set site_width 0.054
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set input_band [snap [expr {16.0 * $spare_width / $planned_spare}] $site_width]
set channel_a [snap [expr {21.0 * $spare_width / $planned_spare}] $site_width]
set channel_b [snap [expr {21.0 * $spare_width / $planned_spare}] $site_width]
set x_column1 [expr {$core_margin + $input_band}]
set x_column2 [expr {$x_column1 + $column_width + $channel_a}]
set x_column3 [expr {$x_column2 + $column_width}]
set x_column4 [expr {$x_column3 + $column_width + $channel_b}]
set x_column5 [expr {$x_column4 + $column_width}]
set east_band [expr {$core_margin + $core_width - $x_column5 - $column_width}]
puts [format "floorplan: input band %.2f, channel A %.2f, channel B %.2f, east band %.2f um" $input_band $channel_a $channel_b $east_band]
set core_top [expr {$core_margin + $core_height}]
set core_bottom $core_margin

# Stack a list of macros downwards from a top edge, with a gap between
# neighbours. The memories' lowest signal pins lie 0.048 um above their
# lower edge, and the M4 obstruction of a macro abutting from below is wide
# metal, which wants 0.072 um to a minimum-width wire: abutted, the wire
# into each such pin breaks M4 spacing. Four M4 pitches keep the pins on
# the track grid. A stack that continues an earlier one starts with a gap.
set macro_stack_gap 0.192
proc stack_down {insts x top orientation {continued 0}} {
    set first [expr {!$continued}]
    foreach inst $insts {
        if {!$first} {
            set top [expr {$top - $::macro_stack_gap}]
        }
        set first 0
        set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
        set top [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $top] -orientation $orientation
    }
    return $top
}

# Columns 1 and 2: dictionary pins east and name store pins west, both
# facing channel A
set column1_bottom [stack_down [dict get $groups dictionary] $x_column1 $core_top MY]
set column2_bottom [stack_down [dict get $groups name_store] $x_column2 $core_top R0]

# Column 3: object stack with ID remap 0 and 1 below it against the east
# side, all pins east into channel B, back to back with column 2
set remap [dict get $groups remap]
set stack_bottom [stack_down [dict get $groups object_stack] $x_column3 $core_top MY]
set column3_bottom [stack_down [lrange $remap 0 1] [expr {$x_column3 + $half_width}] $stack_bottom MY 1]

# Columns 4 and 5: staging 0 and 1 pins west into channel B, staging 2
# and 3 pins east into the east band
set staging [dict get $groups staging]
set column4_bottom [stack_down [lrange $staging 0 1] $x_column4 $core_top R0]
set column5_bottom [stack_down [lrange $staging 2 3] $x_column5 $core_top MY]

# South band: ID remap 2 and 3 back to back below column 3, flush with the
# core edge so that no short rows form beneath them
stack_down [list [lindex $remap 2]] $x_column3 [expr {$core_bottom + 42.0}] R0
stack_down [list [lindex $remap 3]] [expr {$x_column3 + $half_width}] [expr {$core_bottom + 42.0}] MY

# Column staging stands as two back-to-back pairs below columns 4 and 5,
# one pair on the core edge and one under the columns, with a channel
# between them. Side by side they would need 88 um east of column 3 with
# their channels, and only 89 um is there, so the pairs stack instead.
set column_staging [dict get $groups column_staging]
set pair_gap [expr {$column4_bottom - $macro_stack_gap - $core_bottom - 2 * 42.0}]
if {$pair_gap < 0} {
    error "floorplan: the core is [expr {-$pair_gap}] um too short for the column staging pairs"
}
stack_down [list [lindex $column_staging 2]] $x_column4 $column4_bottom R0 1
stack_down [list [lindex $column_staging 3]] $x_column5 $column5_bottom MY 1
stack_down [list [lindex $column_staging 0]] $x_column4 [expr {$core_bottom + 42.0}] R0
stack_down [list [lindex $column_staging 1]] $x_column5 [expr {$core_bottom + 42.0}] MY
puts [format "floorplan: channel between the column staging pairs %.2f um" $pair_gap]

# Fix the macros and check that they sit inside the core without overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "floorplan: [llength $macros] macros placed"

# Pocket west of ID remap 0 and 1, too narrow for a tap, takes no cells
set pocket_right [expr {$x_column3 + $half_width}]
create_blockage -region [list $x_column3 [expr {$column2_bottom - $macro_halo}] $pocket_right $stack_bottom]

# Keep global placement out of the channel mouths at the south end of
# channels A and B, where the buses of both columns fan out into the south
# band. The blockages are soft, so legalization and later repair may still
# use the rows.
set mouth_depth 15.0
foreach {left right bottom} [list \
    [expr {$x_column1 + $column_width}] $x_column2 [expr {max($column1_bottom, $column2_bottom)}] \
    [expr {$x_column3 + $column_width}] $x_column4 [expr {max($column3_bottom, $column4_bottom)}]] {
    create_blockage -region [list $left [expr {$bottom - $mouth_depth}] $right [expr {$bottom + $mouth_depth}]] -soft
}

# Rows, with halos around the macros and no sliver narrower than a tap reach
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins by side: token input west; variant output high and column output
# low on the east; APB, clocks, resets and scan south, west of the south
# band's macros
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}
set_io_pin_constraint -pin_names [port_names {tok_*}] \
    -region left:[span [expr {$core_margin + 0.40 * $core_height}] [expr {$core_margin + 0.85 * $core_height}]]
set_io_pin_constraint -pin_names [port_names {var_*}] \
    -region right:[span [expr {$core_margin + 0.55 * $core_height}] [expr {$core_margin + 0.95 * $core_height}]]
set_io_pin_constraint -pin_names [port_names {col_*}] \
    -region right:[span [expr {$core_margin + 0.05 * $core_height}] [expr {$core_margin + 0.45 * $core_height}]]
set south_ports {apb_* clk pclk rst_n presetn scan_* test_mode}

# Put rst_n at the west end of the south edge in revisions A1 and B1. It
# gates tok_tready on the west edge, and that path has 150 ps from the
# pin's 200 ps arrival to the port's 650 ps budget.
if {$revision in {A1 B1}} {
    set south_ports [lsearch -all -inline -not -exact $south_ports rst_n]
    set_io_pin_constraint -pin_names rst_n \
        -region bottom:[span [expr {$core_margin + 2.0}] [expr {$core_margin + 6.0}]]
}
set_io_pin_constraint -pin_names [port_names $south_ports] \
    -region bottom:[span [expr {$core_margin + 2.0}] [expr {$x_column3 - 4.0}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2

# Database and picture
write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
report_resources floorplan
