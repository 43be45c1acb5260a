# Route of the rewired nets alone
source flow/settings.tcl
set_thread_count $route_threads

set out_dir $::env(ECO_OUT)
set handle [open $out_dir/eco_v4_nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# The router holds no wire of a routed database (it reroutes every net,
# and stops on DRT-1231 at untouched pins), so this session starts from the
# patched DEF and holds every other net as special wiring
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $out_dir/eco_v4_patched.def
set block [ord::get_db_block]

# Hold every other net: its wires become special wires
set held 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set x [$point getX]
                    set y [$point getY]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_v4: $held nets held as special wiring"

# Remove the changed nets' old wires
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_v4: net $name is not in the patched design"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route on M2 and M3 alone, so that no mask above V2 changes
set_routing_layers -signal M2-M3
global_route -congestion_report_file $out_dir/eco_v4_congestion.rpt
detailed_route -output_drc $out_dir/eco_v4_drc.rpt -droute_end_iter 20 -or_seed 1
# Violations that the router leaves stop the stage: the held wiring cannot
# move, so such a marker stays in the layout
set markers 0
set handle [open $out_dir/eco_v4_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $handle
if {$markers > 0} {
    error "eco_v4: $markers violations left after routing the changed nets, in $out_dir/eco_v4_drc.rpt"
}
write_def $out_dir/eco_v4_scratch.def
puts "eco_v4: routed [llength $changed] nets, wrote $out_dir/eco_v4_scratch.def"
report_resources eco_v4_route
