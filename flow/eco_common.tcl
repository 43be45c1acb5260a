# ECO steps shared by revision A's repair and revision B's change

# Pins of a net, sorted, to tell whether an ECO changed them
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

# Record each cell's master and place in ::before, and each net's pins in
# ::pins_before
proc eco_snapshot {block} {
    set ::before {}
    foreach inst [$block getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::pins_before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::pins_before [$net getName] [net_pins $net]
        }
    }
}

# Legalize the cells given alone: every other placed cell is locked for
# the legalizer and placed again after it
proc eco_legalize {block free} {
    set movable {}
    foreach inst $free {
        dict set movable $inst 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Remove the wires of every net whose pins changed since the snapshot, and
# of the nets given, so that they are routed again; returns their count
proc eco_free_nets {block nets} {
    set dirty {}
    foreach net $nets {
        dict set dirty [$net getName] $net
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net])} {
            dict set dirty $name $net
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $dirty]
}
