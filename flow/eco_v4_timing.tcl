# Spill fix timing
source flow/settings.tcl
set_thread_count $threads
set rvt_views all

set out_dir $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
read_views {slow fast}
read_db $out_dir/final.odb
set block [ord::get_db_block]
source flow/eco_common.tcl
eco_constraints

# Parasitics of the routed fix, one set for both corners
source flow/extract.tcl
extract_routed $out_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/final.spef
}
eco_slacks "spill fix"

# Setup at SS and hold at FF through each changed net
set handle [open $out_dir/eco_v4_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle
set missed 0
foreach name $changed {
    set net [get_nets $name]
    if {[string match spare_tie_* $name]} {
        continue
    }
    foreach {corner kind label} {slow max setup fast min hold} {
        set path [find_timing_paths -through $net -path_delay $kind -corner $corner]
        if {[llength $path] == 0} {
            puts "eco_v4_timing: no $label path through $name"
            incr missed
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$slack < 0} {
            incr missed
        }
        puts [format "eco_v4_timing: %s at %s through %s, slack %.1f ps, to %s" $label $corner $name $slack \
            [get_full_name [get_property [lindex $path 0] endpoint]]]
        report_checks -through $net -path_delay $kind -corner $corner -digits 1 > $report_dir/eco_v4_${label}_$name.txt
    }
}

# Stop on a miss, since no cell may be sized to mend it
report_resources eco_v4_timing
if {$missed > 0} {
    error "eco_v4_timing: $missed setup or hold checks through the changed nets missed or found no path"
}
puts "eco_v4_timing: every path through the changed nets meets setup at SS and hold at FF"
