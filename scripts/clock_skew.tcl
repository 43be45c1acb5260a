# Clock skew and insertion delay
source flow/settings.tcl
set_thread_count $threads

set odb_file $::env(ODB)
read_db $odb_file

# Read the Liberty of one corner for the flavours that the flow reads and
# any other that the database uses. The memories have a typical view only,
# which serves both corners.
set flavours $vt_all
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        lappend flavours $flavour
    }
}
set libs {}
foreach vt [lsort -unique $flavours] {
    lappend libs {*}[slow_libs $vt]
}
lappend libs $gate_lib
set corner $::env(CORNER)
set libs [string map [list _SS_ [dict get {slow _SS_ fast _FF_} $corner]] [lsort -unique $libs]]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
set sdc_file $::env(SDC)
read_sdc $sdc_file
puts "clock_skew: $corner corner, $odb_file, $sdc_file, flavours [lsort -unique $flavours]"

# Extract parasitics from a routed database as the flow does
# (flow/extract.tcl), else estimate them from placement with the kit's
# layer RC
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    source flow/extract.tcl
    extract_routed build/layoutchecks/clock_skew_$::env(CORNER).spef
    puts "clock_skew: parasitics extracted from the routing, with the kit's via resistance"
} else {
    estimate_parasitics -placement
    puts "clock_skew: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Find the registers that take a port's data or drive a port, from the
# constrained paths that start or end at a port other than a clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}
puts "clock_skew: [dict size $port_registers] cells take a port's data or drive a port"

# Sort the clock pins by clock and by kind (registers, macros and clock
# gates). A pin's arrival is taken midway between its early and late
# arrival, so that the 5% derates do not count as skew.
set arrivals [dict create]
set unclocked 0
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input && is_clock"]
foreach pin [concat [all_registers -clock_pins] $gate_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind register
    if {[string match ICG* [get_property $cell ref_name]]} {
        set kind gate
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set kind macro
    }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set key [list [get_name [lindex $clocks 0]] $kind]
    dict lappend arrivals $key [list $time [get_full_name $pin] [dict exists $port_registers [get_full_name $cell]]]
}
if {$unclocked > 0} {
    puts "clock_skew: $unclocked clock pins see no clock and are left out"
}

# Report insertion delay and skew per clock and kind, and hold the
# registers to the skew limit
set skew_limit 60.0
set port_limit 30.0
set failed 0
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    foreach {kind label} {register registers macro macros gate "clock gates"} {
        if {![dict exists $arrivals [list $clock $kind]]} {
            puts "clock_skew: $corner $clock has no $label"
            continue
        }
        set pins [lsort -real -index 0 [dict get $arrivals [list $clock $kind]]]
        set times [lmap entry $pins {lindex $entry 0}]
        set first [lindex $pins 0]
        set last [lindex $pins end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {[lindex $last 0] - [lindex $first 0]}]
        set line [format "clock_skew: %s %s %d %s, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
            $corner $clock [llength $pins] $label [lindex $first 0] $mean [lindex $last 0] $skew]
        if {$kind ne "register"} {
            puts $line
            continue
        }
        set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "%s, limit %.0f ps, %s" $line $skew_limit $verdict]
        puts "clock_skew: $corner $clock earliest [lindex $first 1], latest [lindex $last 1]"

        # Hold the registers on port paths to the mean of all the clock's
        # registers
        set port_pins [lsearch -all -inline -exact -index 2 $pins 1]
        if {[llength $port_pins] == 0} {
            puts "clock_skew: $corner $clock has no registers on port paths"
            continue
        }
        set low [expr {[lindex $port_pins 0 0] - $mean}]
        set high [expr {[lindex $port_pins end 0] - $mean}]
        set worst [expr {-$low > $high ? [lindex $port_pins 0 1] : [lindex $port_pins end 1]}]
        set spread [expr {max(-$low, $high)}]
        set verdict [expr {$spread <= $port_limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "clock_skew: %s %s %d port registers from %+.1f to %+.1f ps about the mean, worst %s, limit %.0f ps, %s" \
            $corner $clock [llength $port_pins] $low $high $worst $port_limit $verdict]
    }
}
if {[dict size $arrivals] == 0} {
    puts "clock_skew: no clock reaches a register"
    set failed 1
}

if {$failed} {
    puts "clock_skew: $corner FAIL"
    exit 1
}
puts "clock_skew: $corner PASS"
