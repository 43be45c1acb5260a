# Placement
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/pdn.odb
apply_dont_use
read_constraints constraints/func.sdc
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Global placement, first without the pins, then with pins placed against
# the cells they serve
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2
global_placement -timing_driven -density 0.6
puts "place: global placement done"

# Spare gates for the revision B change stand in channel A level with the
# probe decision registers. Their inputs are tied low, ten to a tie cell,
# and repair leaves them alone.
set dictionary_prefix {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match -nocase *dict* [$inst getName]]} {
        set dictionary_prefix [lindex [split [$inst getName] .] 0].
        break
    }
}
set decision_y {}
set decision_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $dictionary_prefix $name] == 0 && [regexp -nocase {decision|probe|s3_} $name] && [[$inst getMaster] isSequential]} {
        lappend decision_y [lindex [$inst getLocation] 1]
        lappend decision_registers [$inst getName]
    }
}
if {[llength $decision_y] == 0} {
    error "place: no probe decision registers found in the dictionary"
}
set channel_west 0
set channel_east [$block getDieArea]
set channel_east [$channel_east xMax]
set column_bottom [[$block getDieArea] yMax]
set column_top 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string tolower [$inst getName]]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x64" && [string match *dict* $name]} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
        set column_bottom [expr {min($column_bottom, [$box yMin])}]
        set column_top [expr {max($column_top, [$box yMax])}]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] >= $channel_west} {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
set centre_x [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set centre_y [expr {[tcl::mathop::+ {*}$decision_y] / double([llength $decision_y]) / $dbu}]
set centre_y [expr {min(max($centre_y, $column_bottom / double($dbu) + 10.0), $column_top / double($dbu) - 10.0)}]
puts [format "place: %d probe decision registers, spares at (%.1f, %.1f) um in channel A" [llength $decision_y] $centre_x $centre_y]

set spare_mix {
    NAND2x1 25 NOR2x1 25 INVx1 20 AOI21x1 15 OAI21x1 15
    AOI22x1 10 XNOR2x1 10 AND2x2 10 OR2x2 10 BUFx2 10
}
set spares {}
foreach {type count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
        lappend spares ${type}_ASAP7_75t_L
    }
}
set columns 10
set index 0
set tie_net NULL
foreach cell $spares {
    set x [expr {$centre_x + (($index % $columns) - $columns / 2) * 1.08}]
    set y [expr {$centre_y + (($index / $columns) - 7) * 0.54}]
    if {$index % 10 == 0} {
        set tie_name spare_tie_[expr {$index / 10}]
        place_inst -name $tie_name -cell $tie_low_cell -location [list $x $y] -status PLACED
        set tie_net [odb::dbNet_create $block ${tie_name}_net]
        [[$block findInst $tie_name] findITerm L] connect $tie_net
    }
    set name spare_[format %03d $index]
    place_inst -name $name -cell $cell -location [list $x $y] -status PLACED
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    incr index
}
global_connect
set_dont_touch [get_cells {spare_*}]
set_dont_touch [get_nets {spare_tie_*}]
puts "place: $index spare gates added"

# Electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement done"

# Supplies must reach every placed cell
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing at the slow corner from placement parasitics
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Probe decision path on its own, for the slack that revision B needs
set decision_cells {}
foreach name $decision_registers {
    lappend decision_cells [sta::find_instance $name]
}
report_checks -path_delay max -to $decision_cells -digits 1 > $report_dir/place_probe.txt
set probe_path [find_timing_paths -path_delay max -to $decision_cells]
puts [format "place: probe decision slack %.1f ps" [get_property $probe_path slack]]

# Worst slack by unit, taken from the first name in each register's path
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit top
    if {[string first . $endpoint] > 0} {
        set unit [lindex [split $endpoint .] 0]
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
set handle [open $report_dir/place_units.txt w]
foreach unit [lsort [dict keys $worst]] {
    set line [format "place: worst slack in %-16s %8.1f ps" $unit [dict get $worst $unit]]
    puts $line
    puts $handle $line
}
close $handle

# Database and DEF
write_db $build_dir/place.odb
write_def $build_dir/place.def
puts "place: wrote $build_dir/place.odb and $build_dir/place.def"

# Congestion from a global route estimate of the signal nets. The clock
# nets have no tree yet, so they are set aside for this session only, after
# the database is written.
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $net setSpecial
            break
        }
    }
}
global_route -verbose -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
puts "place: global route estimate done"

# Static drop with the macros at their stated power. The kit gives M8 and
# M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        set power [expr {$master eq "fakeram_256x128" ? 6.0e-3 : 3.0e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL
}
