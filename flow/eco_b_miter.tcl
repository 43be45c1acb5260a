# Revision B against revision A, endpoint by endpoint
source flow/settings.tcl
read_views
source flow/netlist.tcl
set build_dir build/flow_b

# Both synthesized netlists cut at their registers
read_pair build/flow/synth.v $build_dir/synth.v
lassign [write_miter $build_dir/eco_b_miter.v] new dropped
if {[llength $dropped] > 0} {
    error "eco_b: revision B drops [llength $dropped] endpoints of A, first [lindex $dropped 0]"
}

# Endpoints that only B has
set handle [open $build_dir/eco_b_new.txt w]
foreach endpoint $new {
    puts $handle $endpoint
}
close $handle
puts "eco_b: [llength $new] new endpoints in $build_dir/eco_b_new.txt"
report_resources eco_b
