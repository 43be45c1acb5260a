# Slew repair from the extraction of a routed design
#
# repair_design judges slew on the extraction read in, but it judges its
# own fixes with wire-load models (EST-0027), so a net whose slew comes
# from the resistance of a long wire, not from its load, looks repaired to
# it and stays as it was. These procedures act on what the extraction
# shows: a buffer between the driver and the far loads of a long data net,
# a larger driver for a clock net whose registers are close together, and
# a second copy of a clock driver next to registers that lie far from it.
# Slews are the worst over the corners loaded.

# Worst slew of a pin, in ps, or empty where the timer has none
proc slew_of {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return {}
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        return {}
    }
    return $slew
}

proc slew_iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Centre of a cell, in database units
proc slew_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver and loads of a net: {driver_iterm {{iterm slew x y} ...}}, or
# empty where the net has no single cell driver
proc slew_net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {$driver ne ""} {
                return {}
            }
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set slew [slew_of [slew_iterm_name $iterm]]
            if {$slew ne ""} {
                lappend loads [list $iterm $slew {*}[slew_centre [$iterm getInst]]]
            }
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
        return {}
    }
    return [list $driver $loads]
}

proc slew_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]}]
}

# Data nets whose worst load slew exceeds limit (ps), as database nets
proc slew_data_violators {block limit} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [slew_of [slew_iterm_name $iterm]]
                if {$slew ne "" && $slew > $limit} {
                    lappend nets $net
                    break
                }
            }
        }
    }
    return $nets
}

# Buffer for a group of loads of n pins
proc slew_buffer_for {n} {
    if {$n <= 6} {
        return BUFx4_ASAP7_75t_L
    } elseif {$n <= 20} {
        return BUFx6f_ASAP7_75t_L
    }
    return BUFx10_ASAP7_75t_L
}

# Split the far loads of each data net over limit ps behind a new buffer.
# Loads over low ps are the far ones; they are taken in two groups, on
# either side of the driver along the axis where they spread most, and a
# group whose worst slew is over limit gets a buffer midway between the
# driver and its centre, or at its centre where that lies close to the
# driver (a load-bound net). Returns the number of buffers.
proc slew_split_data_nets {block limit low {skip {}}} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [slew_data_violators $block $limit] {
        if {[dict exists $skip [$net getName]]} {
            continue
        }
        set pins [slew_net_pins $net]
        if {$pins eq ""} {
            continue
        }
        lassign $pins driver loads
        lassign [slew_centre [$driver getInst]] dx dy
        set far [lmap load $loads {expr {[lindex $load 1] > $low ? $load : [continue]}}]
        if {[llength $far] == 0} {
            continue
        }
        set xs [lmap load $far {lindex $load 2}]
        set ys [lmap load $far {lindex $load 3}]
        set spread_x [expr {[tcl::mathfunc::max {*}$xs $dx] - [tcl::mathfunc::min {*}$xs $dx]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys $dy] - [tcl::mathfunc::min {*}$ys $dy]}]
        set axis [expr {$spread_x >= $spread_y ? 2 : 3}]
        set origin [expr {$axis == 2 ? $dx : $dy}]
        set sides {}
        foreach load $far {
            dict lappend sides [expr {[lindex $load $axis] >= $origin}] $load
        }
        # Groups far from the driver first: once one of them has its
        # buffer, the driver no longer carries its wire, and a group next
        # to the driver is left as it is
        set groups {}
        dict for {side group} $sides {
            set n [llength $group]
            set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($n)}]
            set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / double($n)}]
            set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
            lappend groups [list $distance $cx $cy $group]
        }
        set buffered 0
        foreach entry [lsort -real -decreasing -index 0 $groups] {
            lassign $entry distance cx cy group
            set n [llength $group]
            set worst [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]]
            if {$worst <= $limit || ($buffered && $distance <= 8.0)} {
                continue
            }
            incr buffered
            if {$distance > 8.0} {
                set x [expr {($cx + $dx) / 2.0 / $dbu}]
                set y [expr {($cy + $dy) / 2.0 / $dbu}]
            } else {
                set x [expr {$cx / $dbu}]
                set y [expr {$cy / $dbu}]
            }
            set load_pins [lmap load $group {get_pins [slew_iterm_name [lindex $load 0]]}]
            set cell [slew_buffer_for $n]
            insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
                -buffer_name slew_split_$count -net_name slew_split_net_$count
            puts [format "slew: %s, %d of %d loads up to %.1f ps behind %s at (%.1f, %.1f), %.1f um from the driver" \
                [$net getName] $n [llength $loads] $worst $cell $x $y $distance]
            incr count
        }
    }
    return $count
}

# Register clock pins of a clock net, as {iterm slew x y}, with the driver
proc slew_clock_sinks {net} {
    set pins [slew_net_pins $net]
    if {$pins eq ""} {
        return {}
    }
    lassign $pins driver loads
    set sinks [lmap load $loads {expr {[slew_is_register [[lindex $load 0] getInst]] ? $load : [continue]}}]
    return [list $driver $sinks]
}

# Clock nets whose register clock pins exceed limit ps. A net whose
# driver is a buffer smaller than BUFx8 gets the BUFx8 of its flavour; a
# net whose registers lie beyond reach um of its driver gets a copy of the
# driver, on the same input net and at the centre of those registers,
# which then drives them, unless they are all the loads that it has.
# Returns the number of cells changed or added.
proc slew_repair_clock_nets {block limit reach} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins [slew_clock_sinks $net]
        if {$pins eq "" || [llength [lindex $pins 1]] == 0} {
            continue
        }
        lassign $pins driver sinks
        set worst [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
        if {$worst <= $limit} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [slew_centre $inst] dx dy
        set far [lmap sink $sinks {expr {(abs([lindex $sink 2] - $dx) + abs([lindex $sink 3] - $dy)) / double($dbu) > $reach ? $sink : [continue]}}]
        if {[regexp {^BUFx(2|3|4f?|5|6f)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
            set new BUFx8_ASAP7_75t_$flavour
            replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$new] 0]
            puts [format "slew: clock net %s, %d registers up to %.1f ps, driver %s from %s to %s" \
                [$net getName] [llength $sinks] $worst [$inst getName] $master $new]
            incr count
        } elseif {[llength $far] > 0 && [llength $far] < [llength [lindex [slew_net_pins $net] 1]] && [string match BUF* $master]} {
            set n [llength $far]
            set cx [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double($n))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 3}]] / double($n))}]
            set input [$inst findITerm A]
            set name [$inst getName]_near
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set copy_net [odb::dbNet_create $block [$net getName]_near]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            [$copy findITerm Y] connect $copy_net
            foreach sink $far {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$cx - [[$copy getMaster] getWidth] / 2}] [expr {$cy - [[$copy getMaster] getHeight] / 2}]
            $copy setPlacementStatus PLACED
            puts [format "slew: clock net %s, %d of %d registers up to %.1f ps beyond %.0f um, copy %s of %s at (%.1f, %.1f)" \
                [$net getName] $n [llength $sinks] $worst $reach $name $master [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            incr count
        } else {
            puts [format "slew: clock net %s, %d registers up to %.1f ps, driver %s %s left as it is" \
                [$net getName] [llength $sinks] $worst [$inst getName] $master]
        }
    }
    return $count
}

# Worst slew at the register clock pins of the net that a cell drives
proc slew_clock_worst {cell_name} {
    set inst [[ord::get_db_block] findInst $cell_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set worst 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pins [slew_clock_sinks [$iterm getNet]]
        foreach sink [lindex $pins 1] {
            set worst [expr {max($worst, [lindex $sink 1])}]
        }
    }
    return $worst
}
