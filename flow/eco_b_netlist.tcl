# Revision B logic into the revision A database

# Endpoints whose next state differs, as proved on the miter, and those
# that only B has
foreach name [array names B_inst_of_key] {
    set database_key([string map {\\[ [ \\] ]} $name]) $name
}
set changed_endpoints {}
foreach file [list $build_dir/eco_b_changed.txt $build_dir/eco_b_new.txt] {
    set handle [open $file]
    foreach endpoint [split [string trim [read $handle]] \n] {
        if {$endpoint eq ""} {
            continue
        }
        set slash [string last / $endpoint]
        set name [string range $endpoint 0 $slash-1]
        if {[info exists database_key($name)]} {
            set name $database_key($name)
        }
        lappend changed_endpoints $name/[string range $endpoint $slash+1 end]
    }
    close $handle
}
set eco_changed {}
foreach endpoint $changed_endpoints {
    set name [string range $endpoint 0 [string last / $endpoint]-1]
    if {$name ni $eco_changed} {
        lappend eco_changed $name
    }
}
puts "eco_b: [llength $changed_endpoints] endpoints changed on [llength $eco_changed] registers, ports or macros"
foreach name [lsort -dictionary $eco_changed] {
    puts "eco_b: changed [expr {[info exists A_inst_of_key($name)] || [string match port* $name] ? {} : {(new) }}]$name"
}

# Nets of A by value. A value with few ones or few zeros is left out,
# since wide compares and decodes share it by chance on random patterns.
endpoints A
foreach {net value} [array get A_value] {
    set ones [string length [string map {0 {}} [format %llb $value]]]
    if {$ones >= $pattern_margin && $ones <= $pattern_bits - $pattern_margin} {
        lappend A_nets_by_value([list $value [net_support A $net]]) $net
    }
}

# A change far larger than the one planned means the netlists differ for
# another reason, such as a different synthesis script
set changed_limit 40
if {[llength $eco_changed] > $changed_limit} {
    error "eco_b: [llength $eco_changed] registers changed, more than $changed_limit"
}

# Registers of the same ring stage, by name and bit, for the new flops'
# clock and scan neighbours
set bits_of_base {}
foreach {inst name} [array get A_key] {
    if {[regexp {^(.*)\\\[(\d+)\\\]$} $name -> base bit]} {
        dict lappend bits_of_base $base $bit $inst
    }
}

# New flops on a neighbour's clock leaf, in its scan chain
set eco_new_cells {}
set eco_new_flops {}
set eco_count 0
foreach name $eco_changed {
    if {[info exists A_inst_of_key($name)] || [string match port/* $name]} {
        continue
    }
    set inst_b $B_inst_of_key($name)
    if {![regexp {^(.*)\\\[(\d+)\\\]$} $name -> base bit] || ![dict exists $bits_of_base $base]} {
        error "eco_b: no register of the same stage beside the new register $name"
    }
    set neighbour {}
    set best {}
    foreach {other inst} [dict get $bits_of_base $base] {
        set distance [expr {abs($other - $bit)}]
        set candidate [$block findInst $inst]
        if {$candidate eq "NULL" || ($best ne "" && $distance >= $best)} {
            continue
        }
        # A neighbour must lead on to another register in its chain
        set successor [scan_successor [[$candidate findITerm QN] getNet]]
        if {[[$candidate getMaster] getName] eq $scan_flop_cell && $successor eq ""} {
            continue
        }
        set neighbour $candidate
        set best $distance
    }
    if {$neighbour eq ""} {
        error "eco_b: no register of the same stage beside the new register $name"
    }
    set flop [odb::dbInst_create $block [$neighbour getMaster] $inst_b]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    set output [odb::dbNet_create $block eco_b_net_[incr eco_count]]
    [$flop findITerm QN] connect $output
    set new_flop_net($name) $output
    lappend eco_new_flops $flop
    lappend eco_new_cells $flop
    set flop_neighbour($flop) $neighbour

    # Join the chain behind the neighbour
    if {[[$neighbour getMaster] getName] eq $scan_flop_cell} {
        set next_input [scan_successor [[$neighbour findITerm QN] getNet]]
        [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
        [$flop findITerm SI] connect [$next_input getNet]
        $next_input disconnect
        $next_input connect $output
        puts "eco_b: $inst_b on the clock of [$neighbour getName], scan between it and [[$next_input getInst] getName]"
    } else {
        puts "eco_b: $inst_b on the clock of [$neighbour getName], no scan chain in this database"
    }
}

# Copy the changed cones and rewire their endpoints
set old_nets {}
foreach endpoint $changed_endpoints {
    set slash [string last / $endpoint]
    set name [string range $endpoint 0 $slash-1]
    set pin [string range $endpoint $slash+1 end]
    if {$name eq "port"} {
        set net_b $pin
        set point [$block findBTerm $pin]
    } else {
        set inst_b $B_inst_of_key($name)
        set net_b [dict get $B_pins($inst_b) $pin]
        if {[info exists new_flop_net($name)]} {
            set point [[$block findInst $inst_b] findITerm $pin]
        } else {
            set point [[$block findInst $A_inst_of_key($name)] findITerm $pin]
        }

        # The clock comes from the neighbour's leaf, never from the gate
        if {[[$point getMTerm] getSigType] eq "CLOCK"} {
            if {![info exists new_flop_net($name)]} {
                error "eco_b: the clock of $name changed, which this stage cannot patch"
            }
            continue
        }
    }
    set net [build_net $net_b]
    if {[$point getNet] eq $net} {
        continue
    }
    # A register's own pin is rewired, so that the hold buffers of its old
    # path, which the longer new path does not need, go with that path
    if {$name eq "port"} {
        set point [rewire_point $point]
    }
    if {[$point getNet] ne "NULL"} {
        lappend old_nets [$point getNet]
    }
    $point disconnect
    $point connect $net
}
puts "eco_b: [llength $eco_new_cells] cells created, [llength $eco_new_flops] of them flops"

# Remove the cells of A that no longer drive anything
set eco_removed {}
array unset destroyed
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    if {[info exists destroyed($net)] || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend old_nets [$iterm getNet]
            }
        }
        lappend eco_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    set destroyed($net) 1
    odb::dbNet_destroy $net
}
puts "eco_b: [llength $eco_removed] cells of A removed"
