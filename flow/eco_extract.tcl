# Parasitics of the routed database for the ECO stage. Extraction drops
# the detailed router's patches from the database in memory, so it runs in
# a session of its own that writes no database.
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/drt.odb
source flow/extract.tcl
extract_routed $build_dir/drt.spef
puts "eco: wrote $build_dir/drt.spef"
