# ECO routing
source flow/settings.tcl
set_thread_count $route_threads

# Revision A's repair, or revision B's change where REVISION names it
set eco_name [expr {$revision eq "B" ? "eco_b" : "eco"}]

read_views {slow fast}
read_db $build_dir/${eco_name}_placed.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Route the unrouted nets on their guides. The router can stop with
# DRT-1231 (a pin with no access point) on nets that the repair did not
# touch, as it did twice on two scan enable pins in the first closure pass.
# Remove those nets' wires as well and route again.
set attempt 0
set route_log {}
while {[catch {tee -variable route_log {detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1}} message]} {
    incr attempt
    if {![string match *DRT-1231* $message] || $attempt > 3} {
        error "eco: detailed routing stopped: $message"
    }
    set freed 0
    foreach {match token} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set iterm [$block findITerm $token]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $token]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    if {$freed == 0} {
        error "eco: DRT-1231 names no routed pin that could be freed: $message"
    }
    puts "eco: DRT-1231 in attempt $attempt, $freed nets freed and routed again"
}
puts "eco: routed after [expr {$attempt + 1}] attempts"
set antenna_violations [check_antennas -report_file $report_dir/${eco_name}_antennas.txt]
puts "eco: antenna check returned $antenna_violations"

# Database, written before extraction, which drops the router's patches
write_db $build_dir/$eco_name.odb
puts "eco: wrote $build_dir/$eco_name.odb"

# Timing of the result on its own extraction
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/extract.tcl
extract_routed $build_dir/$eco_name.spef
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: after the ECO, %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts "eco: after the ECO, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/${eco_name}_routed_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${eco_name}_routed_hold.txt
report_resources eco
