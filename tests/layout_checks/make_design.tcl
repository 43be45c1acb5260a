# Small placed designs for the layout checks
source flow/settings.tcl

# Choose the shape of the design. The good design is a shift register on one clock
# buffer with a few SLVT inverters, at the planned utilization and outline.
# The bad one mixes in SLVT cells beyond the limit, takes the first
# register's clock through twelve more buffers and fills a square core.
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set stages 24
dict set shapes good {slvt_inverters 5 clock_chain 0 utilization 0.52 aspect 1.5}
dict set shapes bad {slvt_inverters 23 clock_chain 12 utilization 0.75 aspect 1.0}
dict with shapes $design {}
puts "make_design: $design, $stages registers, $slvt_inverters SLVT inverters, $clock_chain extra clock buffers"

# Write the netlist
file mkdir $out_dir
set netlist $out_dir/$design.v
set handle [open $netlist w]
puts $handle "module layout_$design (clk, din, dout);"
puts $handle "  input clk;"
puts $handle "  input din;"
puts $handle "  output dout;"
puts $handle "  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clock_leaf));"
set first_clock clock_leaf
for {set i 0} {$i < $clock_chain} {incr i} {
    set flavour [expr {$i % 2 ? "L" : "SL"}]
    set from [expr {$i == 0 ? "clk" : "clock_chain_[expr {$i - 1}]"}]
    puts $handle "  BUFx2_ASAP7_75t_$flavour clock_buffer_$i (.A($from), .Y(clock_chain_$i));"
    set first_clock clock_chain_$i
}
set data din
for {set i 0} {$i < $stages} {incr i} {
    set clock [expr {$i == 0 ? $first_clock : "clock_leaf"}]
    puts $handle "  DFFHQNx1_ASAP7_75t_L stage_$i (.CLK($clock), .D($data), .QN(q_$i));"
    if {$i < $stages - 1} {
        set flavour [expr {$i < $slvt_inverters ? "SL" : "L"}]
        puts $handle "  INVx1_ASAP7_75t_$flavour between_$i (.A(q_$i), .Y(d_$i));"
        set data d_$i
    }
}
puts $handle "  BUFx2_ASAP7_75t_L out_buffer (.A(q_[expr {$stages - 1}]), .Y(dout));"
puts $handle "endmodule"
close $handle

# Read the views and link
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [slow_libs $vt] {
        read_liberty $lib
    }
}
read_verilog $netlist
link_design layout_$design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size the core from the cell area, so that the die has the chosen aspect
# ratio, on whole rows and sites
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]
set margins [expr {2 * $core_margin}]
set linear [expr {($aspect - 1.0) * $margins}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set row_height 0.27
set site_width 0.054
set rows [expr {round(($aspect * ($core_width + $margins) - $margins) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "make_design: %.2f um2 of cells in a core of %.3f x %.3f um" $cell_area $core_width $core_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the cells row by row from the south-west corner. Overlaps are of
# no concern to these checks.
set x [expr {int(($core_margin + 0.3) * $dbu)}]
set y [expr {int($core_margin * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > ($core_margin + $core_width - 1.2) * $dbu} {
        set x [expr {int(($core_margin + 0.3) * $dbu)}]
        set y [expr {$y + int($row_height * $dbu)}]
    }
}
place_pins -hor_layers M4 -ver_layers M5

write_db $out_dir/$design.odb
puts "make_design: wrote $out_dir/$design.odb"
