# Parasitics of the routed database for the ECO stage. Extraction drops
# the detailed router's patches from the database in memory, so it runs in
# a session of its own that writes no database.
source flow/settings.tcl
set_thread_count $threads

# The routed database that ROUTED_DB names in the build folder
set routed_db $::env(ROUTED_DB)

read_views
read_db $build_dir/$routed_db.odb
source flow/extract.tcl
extract_routed $build_dir/$routed_db.spef
puts "eco: wrote $build_dir/$routed_db.spef"
report_resources eco_extract
