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

# Nearest free AND2 spare, whose inputs still sit on their tie net
lassign [$spill getLocation] spill_x spill_y
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_L"} {
        continue
    }
    set tie [[$inst findITerm A] getNet]
    if {$tie eq "NULL" || ![string match spare_tie_* [$tie getName]] || [[$inst findITerm B] getNet] ne $tie} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spill_x) + abs($y - $spill_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "eco_v4: no free AND2 spare"
}
set tie_net [[$best findITerm A] getNet]
puts [format "eco_v4: spare %s, %.1f um from the register, tie net %s" [$best getName] [expr {$best_distance / double($dbu)}] [$tie_net getName]]

# Rewire: the register's old next state and the hold term into the spare,
# the spare into the register
set fix_net [odb::dbNet_create $block eco_v4_spill_next]
$best setDoNotTouch 0
$tie_net setDoNotTouch 0
[$best findITerm A] disconnect
[$best findITerm B] disconnect
[$spill findITerm D] disconnect
[$best findITerm A] connect $data_net
[$best findITerm B] connect $hold_net
[$best findITerm Y] connect $fix_net
[$spill findITerm D] connect $fix_net
$tie_net setDoNotTouch 1

# Nets whose pins changed, for the route session
set handle [open $out_dir/eco_v4_nets.txt w]
foreach net [list $data_net $hold_net $fix_net $tie_net] {
    puts $handle [$net getName]
    puts "eco_v4: net [$net getName] rewired, pins [net_pins $net]"
}
close $handle
write_db $out_dir/eco_v4_patched.odb
write_def $out_dir/eco_v4_patched.def
puts "eco_v4: wrote $out_dir/eco_v4_patched.odb and .def"
report_resources eco_v4
