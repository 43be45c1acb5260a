# Spill fix, final database
source flow/settings.tcl
set_thread_count $threads

set out_dir $::env(ECO_OUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $out_dir/final.def
set block [ord::get_db_block]

# Database and netlist without the physical cells, as the fill stage writes them
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $out_dir/final.odb
write_verilog -remove_cells [concat $tap_cell $fillers] $out_dir/final.v
puts "eco_v4: wrote $out_dir/final.odb and final.v"
report_resources eco_v4_final
