# Scan chain stitching
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/gpl.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the clock port behind a register, through any clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return {}
}

# Find the register that a synchronizer first stage feeds, directly or
# through its reset gating. Synthesis names the second stage after its
# output net, so the name alone does not find it.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set sink [$iterm getInst]
                if {$sink eq $inst || ![$iterm isInputSignal]} {
                    continue
                }
                if {[[$sink getMaster] getName] eq $::scan_flop_cell && [[$iterm getMTerm] getName] eq "D"} {
                    return $sink
                }
                set output [$sink findITerm Y]
                if {![[$sink getMaster] isSequential] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    error "stitch: no second stage found for [$inst getName]"
}

# Sort the scan flops by clock, holding back synchronizer second stages
set second_stages [dict create]
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop_cell && [regexp {_sync\.stage1} [$inst getName]]} {
        set second [second_stage $inst]
        dict set second_stages [$inst getName] $second
        lappend held [$second getName]
        puts "stitch: [$inst getName] is followed by [$second getName]"
    }
}
set registers [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell || [$inst getName] in $held} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $registers $root]} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend registers $root $inst
}
puts "stitch: [llength [dict get $registers clk]] registers on clk, [llength [dict get $registers pclk]] on pclk"

# Order a group of registers as a U: up the west half in rows 4.32 um
# tall, snaking east and west, then down the east half, so that each chain
# starts and ends near the scan ports on the south edge
proc u_order {insts} {
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set row [expr {round(4.32 * [[ord::get_db_block] getDefUnits])}]
    set ordered {}
    foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
        set rows [dict create]
        foreach entry $part {
            dict lappend rows [expr {[lindex $entry 1] / $row}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$side eq "east"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set line [lsort -integer -index 0 [dict get $rows $key]]
            if {$flip} {
                set line [lreverse $line]
            }
            set flip [expr {!$flip}]
            foreach entry $line {
                lappend ordered [lindex $entry 2]
            }
        }
    }
    return $ordered
}

# Keep each synchronizer's second stage right behind its first stage, so
# that a first stage feeds nothing but its own second stage in shift too
proc pair_synchronizers {chain} {
    set paired {}
    foreach inst $chain {
        lappend paired $inst
        set name [$inst getName]
        if {[dict exists $::second_stages $name]} {
            lappend paired [dict get $::second_stages $name]
            dict unset ::second_stages $name
        }
    }
    return $paired
}

# Cut the clk registers into 16 chains by columns of equal count, west to
# east, and keep the pclk registers as chain 16
set clk_registers {}
foreach inst [dict get $registers clk] {
    lappend clk_registers [list [lindex [$inst getLocation] 0] $inst]
}
set clk_registers [lmap entry [lsort -integer -index 0 $clk_registers] {lindex $entry 1}]
set chain_count 16
set total [llength $clk_registers]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    lappend chains [pair_synchronizers [u_order [lrange $clk_registers $first $last]]]
}
lappend chains [pair_synchronizers [u_order [dict get $registers pclk]]]

if {[dict size $second_stages] > 0} {
    error "stitch: second stages without a first stage: [dict keys $second_stages]"
}

# Stitch each chain from its scan_in port to the gate in front of its
# scan_out port, which synthesis left on the scan_in net
set report_dir $build_dir/reports
file mkdir $report_dir
set handle [open $report_dir/scan_chains.txt w]
puts $handle "# chain position instance"
set index 0
foreach chain $chains {
    set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set gate_input {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach pin {A B} {
            if {[[[$iterm getInst] findITerm $pin] getNet] eq $input_net} {
                set gate_input [[$iterm getInst] findITerm $pin]
            }
        }
    }
    if {$gate_input eq ""} {
        error "stitch: scan_out\[$index\] is not driven by a gate on scan_in\[$index\]"
    }
    set previous $input_net
    set position 0
    set wire 0
    set last_location {}
    foreach inst $chain {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "stitch: [$inst getName] has no QN net"
        }
        set location [$inst getLocation]
        if {$last_location ne ""} {
            incr wire [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
        puts $handle "$index $position [$inst getName]"
        incr position
    }
    $gate_input disconnect
    $gate_input connect $previous
    if {[regexp {stage1} [[lindex $chain end] getName]]} {
        error "stitch: chain $index ends on a synchronizer first stage"
    }
    puts [format "stitch: chain %2d, %5d registers, %.0f um between registers" $index $position [expr {$wire / double($dbu)}]]
    incr index
}
close $handle

# Database
write_db $build_dir/stitch.odb
puts "stitch: wrote $build_dir/stitch.odb"
report_resources stitch
