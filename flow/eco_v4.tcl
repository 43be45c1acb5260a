# Spill fix by spare gates
source flow/settings.tcl
set_thread_count $threads
set rvt_views all
source flow/eco_common.tcl

set start_db $::env(ECO_START)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

read_views {slow fast}
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_one {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_v4: [llength $found] cells match $pattern, not one"
    }
    return [lindex $found 0]
}

# Register whose next state takes the hold
set spill [find_one $block {dict.s3_decision_spill$*}]
set data_net [[$spill findITerm D] getNet]
puts "eco_v4: [$spill getName] takes its next state from [$data_net getName]"

# The gate that reads the six pend and valid registers of stages s3 to s5
# is low exactly while an older key waits for its name compare, since each
# register drives it from QN. Check each input pair before using it.
set hold_gate [$block findInst _118134_]
if {$hold_gate eq "NULL" || [[$hold_gate getMaster] getName] ne "OA222x2_ASAP7_75t_L"} {
    error "eco_v4: _118134_ is not the OA222 of the pending keys"
}
proc register_behind {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [register_behind [[$inst findITerm A] getNet]]
    }
    if {[[$driver getMTerm] getName] ne "QN"} {
        return ""
    }
    return [$inst getName]
}
foreach {pin stage kind} {A1 s3_decision pend A2 s3_decision valid B1 s4 pend B2 s4 valid C1 s5 pend C2 s5 valid} {
    set register [register_behind [[$hold_gate findITerm $pin] getNet]]
    if {![string match "dict.${stage}_${kind}\$*" $register]} {
        error "eco_v4: _118134_/$pin reads '$register', not dict.${stage}_${kind}"
    }
}
set hold_net [[$hold_gate findITerm Y] getNet]
puts "eco_v4: no older key pending on [$hold_net getName]"

# Metal layers of a net's wires
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

# Every changed net is routed again on M1 to M3 alone, so none may use a
# higher layer now, or that layer's mask would change
set low_layers {M1 M2 M3}
proc stays_low {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni $::low_layers} {
            return 0
        }
    }
    return 1
}
if {![stays_low $hold_net]} {
    error "eco_v4: [$hold_net getName] uses [wire_layers $hold_net], above M3"
}

# Free spares of a master, nearest the AND3 first: every input still
# on a spare tie net that stays on M1 to M3. ECO_SKIP_SPARES names spares
# to pass over, such as one whose pin the held wiring leaves the router no
# access to.
set skip_spares [expr {[info exists ::env(ECO_SKIP_SPARES)] ? $::env(ECO_SKIP_SPARES) : ""}]
proc free_spares {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[$inst getName] in $::skip_spares} {
            puts "eco_v4: [$inst getName] passed over, as ECO_SKIP_SPARES asks"
            continue
        }
        set ties {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend ties [$iterm getNet]
            }
        }
        set tie [lindex $ties 0]
        if {$tie eq "NULL" || ![string match spare_tie_* [$tie getName]] || [llength [lsort -unique $ties]] != 1} {
            continue
        }
        if {![stays_low $tie]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend found [list [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}] $inst $tie]
    }
    return [lsort -integer -index 0 $found]
}
proc describe_spare {entry} {
    lassign $entry distance inst tie
    return [format "%s (%s), %.1f um from the AND3, tie net %s" [$inst getName] \
        [[$inst getMaster] getName] [expr {$distance / double($::dbu)}] [$tie getName]]
}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The old next state comes from one AND3. The hold joins the input with
# the most setup slack at SS, on the start database's own extraction, so
# that the path that binds keeps its gates and wires. An input net that
# runs above M3 cannot be rerouted without changing that layer's mask.
set and3 [[$data_net getFirstOutput] getInst]
if {[[$and3 getMaster] getName] ne "AND3x1_ASAP7_75t_L"} {
    error "eco_v4: [$data_net getName] comes from [[$and3 getMaster] getName], not an AND3"
}
eco_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set best_pin ""
foreach pin {A B C} {
    set net [[$and3 findITerm $pin] getNet]
    set slack [get_property [get_pins [$and3 getName]/$pin] slack_max]
    set layers [wire_layers $net]
    puts [format "eco_v4: %s/%s on %s (%s), setup slack %.1f ps" [$and3 getName] $pin [$net getName] $layers $slack]
    if {[stays_low $net] && ($best_pin eq "" || $slack > $best_slack)} {
        set best_pin $pin
        set best_slack $slack
    }
}
if {$best_pin eq ""} {
    error "eco_v4: every input of [$and3 getName] runs above M3"
}
set gated_net [[$and3 findITerm $best_pin] getNet]
puts [format "eco_v4: the hold joins %s/%s (%s), %.1f ps of setup slack" [$and3 getName] $best_pin [$gated_net getName] $best_slack]
lassign [$and3 getLocation] anchor_x anchor_y

# Take an AND2 spare, or else two AOI21 spares, the first as a NAND2 and the
# second as an inverter, since the inputs that stay on the tie net hold
# their AND terms low. The AND2 spares share one tie net, which may run
# above M3.
set fix_net [odb::dbNet_create $block eco_v4_spill_gated]
set changed [list $gated_net $hold_net $fix_net]
set and_spares [free_spares $block AND2x2_ASAP7_75t_L]
set aoi_spares [free_spares $block AOI21x1_ASAP7_75t_L]
foreach entry [concat [lrange $and_spares 0 0] [lrange $aoi_spares 0 1]] {
    [lindex $entry 2] setDoNotTouch 0
}
if {[llength $and_spares] > 0} {
    set used [lrange $and_spares 0 0]
    lassign [lindex $used 0] distance gate tie
    $gate setDoNotTouch 0
    rewire $gate A $gated_net
    rewire $gate B $hold_net
    rewire $gate Y $fix_net
} else {
    puts "eco_v4: no AND2 spare on a tie net that stays on M1 to M3"
    set used [lrange $aoi_spares 0 1]
    if {[llength $used] < 2} {
        error "eco_v4: fewer than two free AOI21 spares on tie nets that stay on M1 to M3"
    }
    set nand [lindex $used 0 1]
    set inverter [lindex $used 1 1]
    set nand_net [odb::dbNet_create $block eco_v4_spill_nand]
    lappend changed $nand_net
    $nand setDoNotTouch 0
    $inverter setDoNotTouch 0
    rewire $nand A1 $gated_net
    rewire $nand A2 $hold_net
    rewire $nand Y $nand_net
    rewire $inverter B $nand_net
    rewire $inverter Y $fix_net
}
[$and3 findITerm $best_pin] disconnect
[$and3 findITerm $best_pin] connect $fix_net
foreach entry [concat [lrange $and_spares 0 0] [lrange $aoi_spares 0 1]] {
    [lindex $entry 2] setDoNotTouch 1
}
foreach entry $used {
    puts "eco_v4: spare [describe_spare $entry]"
    set tie [lindex $entry 2]
    if {$tie ni $changed} {
        lappend changed $tie
    }
}

# Nets whose pins changed, for the route session
set handle [open $out_dir/eco_v4_nets.txt w]
foreach net $changed {
    puts $handle [$net getName]
    puts "eco_v4: net [$net getName] rewired, pins [net_pins $net]"
}
close $handle
write_db $out_dir/eco_v4_patched.odb
write_def $out_dir/eco_v4_patched.def
puts "eco_v4: wrote $out_dir/eco_v4_patched.odb and .def"
report_resources eco_v4
