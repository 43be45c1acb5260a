# Clock tree
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/place.odb
apply_dont_use
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on M5 rather than at the kit's 51 ohm/um average,
# since the tree is routed on M4 and above
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock net for the tree builder,
# which would otherwise give them a macro tree of their own that arrives
# far from the registers' tree
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend memory_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $memory_pins] memory clock pins set aside"

# Tree from BUFx12 at the root
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
puts "cts: tree built"

# Find whether a leaf net comes from the clk port with no clock gate ahead
proc free_leaf {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Hang each memory clock pin on the leaf net of the nearest register on an
# ungated branch, so that the memories see the registers' arrival
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    if {[free_leaf $net]} {
        dict set leaves [$net getName] [list $net {*}[$inst getLocation]]
    }
}
foreach iterm $memory_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    dict for {name entry} $leaves {
        lassign $entry net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s clock on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Legal rows for the tree's buffers
detailed_placement

# Trace a clock net up to its port, through tree buffers and clock gates
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return {}
}

# Delay the early registers of a clock by one buffer a round, so that they
# close up on the mean arrival. On each clock net the registers that arrive
# more than margin ps ahead of the mean get a buffer of their own, placed
# at their centre.
proc balance_registers {clock rounds margin} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set groups {}
        set all {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
                continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
                    continue
                }
                set name [[$iterm getInst] getName]/CLK
                set pin [get_pins $name]
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}] $pin $x $y]
            }
            if {[llength $sinks] == 0 || [clock_port_of $net] ne $clock} {
                continue
            }
            lappend groups [list [$net getName] $sinks]
            lappend all {*}[lmap sink $sinks {lindex $sink 0}]
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set early 0
        foreach group $groups {
            lassign $group net sinks
            set pins {}
            set xs {}
            set ys {}
            foreach sink $sinks {
                lassign $sink time pin x y
                if {$time < $mean - $margin} {
                    lappend pins $pin
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $pins] == 0} {
                continue
            }
            set centre [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
            insert_buffer -buffer_cell $::balance_buffer -load_pins $pins -location $centre \
                -buffer_name clkbalance_${round}_$early -net_name clkbalance_net_${round}_$early
            incr early
        }
        puts [format "cts: balance round %d, %d registers, mean %.1f ps, from %.1f to %.1f ps, %d buffers added" \
            $round [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $early]
        incr added $early
        if {$early == 0} {
            break
        }
        detailed_placement
    }
    return $added
}

# Close the registers of clk up on their mean arrival, which the port
# budgets count from. The tree builder balances gated branches against free
# ones only coarsely, and leaves about 110 ps between its earliest and
# latest registers.
set balance_buffer BUFx4_ASAP7_75t_L
set_propagated_clock [all_clocks]
puts "cts: [balance_registers clk 6 14] balance buffers added"
check_placement -verbose

# Tree figures from placement parasitics
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_min_period > $report_dir/cts_period.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps before repair" $setup_wns $hold_wns]

# Database
write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb"
