# Clock balance: close the registers of one clock up on their mean arrival,
# from both sides. Sourced by the clock tree stage (placement parasitics)
# and by global routing (routed parasitics), after the caller has set the
# parasitics estimate that each round reads.
#
# Port budgets count from the mean arrival at the registers, and the
# registers on port paths must lie within 30 ps of it. The tree builder
# balances gated branches against free ones only coarsely and pads some
# gated branches with delay buffers. One round measures every register of the clock and then
#   - removes a delay buffer of the tree builder whose registers all lie
#     late, by more than half the buffer's own delay on average,
#   - on a leaf whose registers lie late on average, removes the balance
#     buffer that drives it, where that brings them nearer the mean,
#   - gives the registers of a leaf that lie early a buffer of their own,
#     placed at their centre.
# A removal needs the registers late by 0.6 of the buffer's own delay, and
# an insertion early by the margin, about half a balance buffer's delay, so
# that a group does not swing from one side to the other between rounds.
# Arrivals are the late arrivals at the slowest corner loaded.

set balance_buffer BUFx4_ASAP7_75t_L

# Driver instance of a net, or {} for a port or an undriven net
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Input pin name on the clock path of a tree cell
proc clock_input {inst} {
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Trace a clock net up to its port, through tree buffers and clock gates
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set net [[$driver findITerm [clock_input $driver]] getNet]
    }
    return {}
}

# Register clock pins on a net (clock gates and memories left out)
proc clock_register_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Register instances anywhere below a net, through buffers and clock gates
proc clock_registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [[$iterm getMTerm] getName]
            if {[string match ICG* [$master getName]]} {
                if {$name eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$master isSequential]} {
                if {$name eq "CLK"} {
                    lappend found [$inst getName]
                }
            } elseif {$name eq "A" && [llength [$master getMTerms]] <= 4} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Late clock arrival at a pin, in ps
proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Take a buffer out: its loads move to its input net
proc clock_remove_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# One round. Returns the number of changes made.
proc balance_round {clock round margin} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Every register of the clock, by leaf net
    set leaves {}
    set times {}
    set all {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
            continue
        }
        set iterms [clock_register_iterms $net]
        if {[llength $iterms] == 0 || [clock_port_of $net] ne $clock} {
            continue
        }
        set sinks {}
        foreach iterm $iterms {
            set name [[$iterm getInst] getName]
            set time [clock_arrival $name/CLK]
            dict set times $name $time
            lappend all $time
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $time $name $x $y]
        }
        lappend leaves [list $net $sinks]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]

    # Every decision is taken on the arrivals measured above; the netlist
    # changes afterwards, insertions first, since a buffer insertion after
    # another edit in the same round finds the parasitics out of date.
    #
    # Delay buffers of the tree builder whose registers all lie late. Of
    # buffers in one chain, the first met serves, and registers once
    # counted are not counted again this round.
    set remove {}
    set claimed {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match delaybuf* [$inst getName]]} {
            continue
        }
        set out_net [[$inst findITerm Y] getNet]
        if {[clock_port_of $out_net] ne $clock} {
            continue
        }
        set regs [clock_registers_below $out_net]
        if {[llength $regs] == 0} {
            continue
        }
        set overlap 0
        foreach reg $regs {
            if {[dict exists $claimed $reg]} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            continue
        }
        set step [expr {[clock_arrival [$inst getName]/Y] - [clock_arrival [$inst getName]/A]}]
        set regs_times [lmap reg $regs {dict get $times $reg}]
        set regs_mean [expr {[tcl::mathop::+ {*}$regs_times] / [llength $regs_times]}]
        set regs_low [tcl::mathfunc::min {*}$regs_times]
        if {$regs_mean - $mean > 0.6 * $step && $regs_low - $step >= $mean - 2 * $margin} {
            foreach reg $regs {
                dict set claimed $reg 1
            }
            lappend remove $inst
        }
    }
    set removed_delay [llength $remove]

    # Leaves: a late leaf behind a balance buffer loses it where that brings
    # it nearer the mean, and early registers get a balance buffer. Leaves
    # under a removed delay buffer wait for the next round.
    set removed_balance 0
    set inserts {}
    foreach leaf $leaves {
        lassign $leaf net sinks
        if {[dict exists $claimed [lindex $sinks 0 1]]} {
            continue
        }
        set leaf_times [lmap sink $sinks {lindex $sink 0}]
        set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
        set driver [clock_driver $net]
        if {$driver ne "" && [string match clkbalance* [$driver getName]]} {
            set step [expr {[clock_arrival [$driver getName]/Y] - [clock_arrival [$driver getName]/A]}]
            if {$leaf_mean - $mean > 0.6 * $step} {
                lappend remove $driver
                incr removed_balance
                continue
            }
        }
        set names {}
        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign $sink time name x y
            if {$time < $mean - $margin} {
                lappend names $name
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $names] == 0} {
            continue
        }
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
        lappend inserts [list $names $centre]
    }

    set early 0
    foreach insert $inserts {
        lassign $insert names centre
        set pins [lmap name $names {get_pins $name/CLK}]
        insert_buffer -buffer_cell $::balance_buffer -load_pins $pins -location $centre \
            -buffer_name clkbalance_${round}_$early -net_name clkbalance_net_${round}_$early
        incr early
    }
    foreach inst $remove {
        clock_remove_buffer $inst
    }
    puts [format "balance: %s round %s, %d registers, mean %.1f ps, from %.1f to %.1f ps; %d delay buffers and %d balance buffers removed, %d balance buffers added" \
        $clock $round [llength $all] $mean $low $high $removed_delay $removed_balance $early]
    return [expr {$removed_delay + $removed_balance + $early}]
}

# Figures of the registers of a clock: count, mean, earliest, latest
proc balance_figures {clock} {
    set block [ord::get_db_block]
    set all {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
            continue
        }
        set iterms [clock_register_iterms $net]
        if {[llength $iterms] == 0 || [clock_port_of $net] ne $clock} {
            continue
        }
        foreach iterm $iterms {
            lappend all [clock_arrival [[$iterm getInst] getName]/CLK]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    return [list [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
