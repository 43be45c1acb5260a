# ECO on the routed database: time it on extracted parasitics at both
# corners, repair what is left, and route the changed nets again
source flow/settings.tcl
set_thread_count $route_threads

read_views {slow fast}
read_db $build_dir/drt.odb
apply_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The shift constraints time the reset ports' removal from the ports, since
# test_mode takes the resets straight from them, where the functional ones
# drop it. Time it here as well, so that hold repair covers both.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
source flow/hold_classes.tcl
set_dont_touch [get_cells {spare_*}]
set_dont_touch [get_nets {spare_tie_*}]

# Parasitics of the routed database from the kit's extraction rules, one
# set for both corners (flow/eco_extract.tcl)
source flow/extract.tcl

# Worst setup and hold slack at each corner, in ps
proc eco_slacks {label} {
    set result {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "eco: %s, %s corner setup WNS %.1f ps, hold WNS %.1f ps" $label $corner $setup $hold]
        lappend result $setup $hold
    }
    puts [format "eco: %s, setup TNS %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    return $result
}

read_spef $build_dir/drt.spef
eco_slacks "routed"
puts "eco: routed, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Cells and nets as routed, to tell afterwards which ones the repair
# touched: a net whose pins changed in any way is routed again
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Slew and capacitance, setup, then hold, each with a little margin
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
set decision_cells {}
foreach inst [probe_decision_instances $block] {
    lappend decision_cells [sta::find_instance [$inst getName]]
}
set_max_delay 910 -to $decision_cells
repair_timing -setup -setup_margin 3 -repair_tns 100 -max_utilization 75
unset_path_exceptions -to $decision_cells
hold_repair eco 3 75
set changed [expr {[llength [$block getInsts]] != [dict size $before]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    }
}

if {$changed > 0} {

    # Legalize new and resized cells only: the routed ones stay put
    set locked {}
    set unlocked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend unlocked $name
        }
    }

    # Keep a free site on each side of every new or resized cell, and take
    # the padding off again before the placement check, which would judge
    # the locked neighbours against it. It was added against DRT-1231 on two
    # scan enable pins in the first closure pass and did not clear it.
    set unlocked_cells [lmap name $unlocked {sta::find_instance $name}]
    if {[llength $unlocked_cells] > 0} {
        set_placement_padding -instances $unlocked_cells -left 1 -right 1
    }
    detailed_placement
    if {[llength $unlocked_cells] > 0} {
        set_placement_padding -instances $unlocked_cells -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route again every net that touches a new, resized or moved cell, or
    # whose pins changed
    set dirty {}
    set moved 0
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr moved
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }

    # Route the nets of the cells beside each changed one again as well. In
    # the first closure pass the router stopped with DRT-1231 on the scan
    # enable pins of two untouched flops that a new cell now abutted.
    set reach_x [expr {round(1.0 * $dbu)}]
    set reach_y [expr {round(0.27 * $dbu)}]
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach changed $changed_boxes {
            lassign $changed cx0 cy0 cx1 cy1
            if {$x1 >= $cx0 - $reach_x && $x0 <= $cx1 + $reach_x && $y1 >= $cy0 - $reach_y && $y0 <= $cy1 + $reach_y} {
                incr neighbours
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set dirty [$net getName] $net
                    }
                }
                break
            }
        }
    }
    puts "eco: $neighbours cells beside a changed one"
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
            dict set dirty $name $net
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $moved cells new, resized or moved; [dict size $dirty] nets to route again"

    # Read back from the database, global routing counts the detailed
    # wires of every other net against its capacity and reports congestion
    # where the detailed router has room: only the guides of the changed
    # nets are wanted here, so the congestion is let pass
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1
} else {
    global_route -end_incremental -allow_congestion
    puts "eco: nothing to repair"
}
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.txt]
puts "eco: antenna check returned $antenna_violations"

# Database, written before extraction, which drops the router's patches
write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb"

# Timing of the result on its own extraction
if {$changed > 0} {
    extract_routed $build_dir/eco.spef
    eco_slacks "after the ECO"
    puts "eco: after the ECO, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_hold_buffers eco $block
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.txt
report_resources eco
