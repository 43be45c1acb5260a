# Fill and final views
source flow/settings.tcl
set_thread_count $threads

# Revision A's ECO, or revision B's where REVISION names it
set eco_db $build_dir/[expr {$revision eq "B" ? "eco_b" : "eco"}].odb

read_views
read_db $eco_db
set block [ord::get_db_block]

# Fill the empty sites in every flavour, since each implant needs its own
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
puts "final: filled"

# Database, DEF and netlist without the physical cells
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"
report_resources final
