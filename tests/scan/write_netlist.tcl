# Netlist of a stitched database
source flow/settings.tcl

# Physical views only, as the flow reads them
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# Take the paths from the environment, so make can point at any database
set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "write_netlist: wrote $netlist from $database"
