# ECO routing
source flow/settings.tcl
set_thread_count $route_threads

# Revision A's repair, or revision B's change where REVISION names it
set eco_name [expr {$revision eq "B" ? "eco_b" : "eco"}]

read_views
read_db $build_dir/${eco_name}_placed.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route every net again. On a routed database the router stopped with
# DRT-1231 (a pin with no access point) on untouched scan pins in each of
# six incremental attempts over two closure passes, each time on another
# flop, after 17 to 20 minutes. With every wire removed, global and
# detailed routing run as in their own stages, on the changed placement.
set freed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
    }
}
puts "$eco_name: wires of $freed nets removed"

# Revision B splits slow nets after the global route (below). The
# resizer's buffer insertion asks the detailed placer for a legal spot,
# and in this session, after pin access and the global route, it stopped
# with SIGFPE in the placer's macro check (dpl::Opendp::pointOffMacro),
# whose grid no placement in the session had built. A legalization with
# every cell locked builds that grid first and moves nothing.
if {$revision eq "B"} {
    source $platform_dir/setRC.tcl
    source flow/eco_common.tcl
    source flow/slew_repair.tcl
    eco_legalize $block {}
}
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/${eco_name}_congestion.rpt
puts "$eco_name: routed globally"

# Revision B: slew on the global route. Revision B's first new route left
# one far load of a long data net at 321.7 ps against the 320 ps limit,
# and an incremental detailed route of its buffer on the routed database
# stopped on DRT-1231. So the buffers go in here, before detailed routing:
# data nets over 300 ps on the global route's parasitics (20 ps under the
# limit, for the detailed route's detours) get a buffer between their
# driver and far loads, as in revision A's slew repair (flow/slew_repair.tcl),
# legalized alone, and their guides are made again incrementally.
if {$revision eq "B"} {
    eco_constraints
    estimate_parasitics -global_routing
    report_check_types -max_slew -violators -digits 1 > $report_dir/${eco_name}_slew_global.txt
    set near {}
    foreach net [slew_data_violators $block 280] {
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [slew_of [slew_iterm_name $iterm]]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        lappend near [list [$net getName] $worst]
    }
    foreach entry [lsort -real -decreasing -index 1 $near] {
        puts [format "$eco_name: global route, %s worst load %.1f ps" {*}$entry]
    }
    puts [format "$eco_name: global route, slow corner setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    eco_snapshot $block
    global_route -start_incremental
    set splits [slew_split_data_nets $block 300 180]
    puts "$eco_name: $splits data nets split on the global route"
    if {$splits > 40} {
        error "$eco_name: $splits nets to split, more than a slew margin calls for"
    }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            lappend added $inst
        }
    }
    eco_legalize $block $added
    global_route -end_incremental -congestion_report_file $report_dir/${eco_name}_congestion_split.rpt
    estimate_parasitics -global_routing
    puts "$eco_name: [llength $added] cells added, [sta::max_slew_violation_count] slew violations on the global route"
    puts [format "$eco_name: split, slow corner setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1
puts "$eco_name: routed"
set antenna_violations [check_antennas -report_file $report_dir/${eco_name}_antennas.txt]
puts "$eco_name: antenna check returned $antenna_violations"

# Database
write_db $build_dir/${eco_name}_routed.odb
puts "$eco_name: wrote $build_dir/${eco_name}_routed.odb"
report_resources $eco_name
