# Detailed routing
source flow/settings.tcl
set_thread_count $route_threads

read_views
read_db $build_dir/grt.odb
set report_dir $build_dir/reports
file mkdir $report_dir

# Route with the guides that global routing saved. The router clears all
# but about ten markers by its fifth iteration and then spends 3 to 6
# minutes on each further one without progress, so it stops at the 20th
# and the rest is left to repair on the routed database.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $report_dir/drt_drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1
puts "drt: routed"

# Antennas, by the kit's rules
set antenna_violations [check_antennas -report_file $report_dir/drt_antennas.txt]
puts "drt: antenna check returned $antenna_violations"

# Database
write_db $build_dir/drt.odb
puts "drt: wrote $build_dir/drt.odb"
report_resources drt
