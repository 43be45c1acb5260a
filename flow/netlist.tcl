# Netlist comparison for the revision B ECO

# Pin directions by master, from the database's library
proc master_pins {master} {
    if {![info exists ::pin_directions($master)]} {
        set directions {}
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "eco_b: no cell $master in the library"
        }
        foreach mterm [$db_master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            dict set directions [$mterm getName] [$mterm getIoType]
        }
        set ::pin_directions($master) $directions
        set ::pin_sequential($master) [expr {[$db_master isSequential] || [$db_master isBlock]}]
    }
    return $::pin_directions($master)
}

# Net name in the database's spelling: an escaped Verilog name keeps its
# brackets escaped, a bit of a bus does not
proc database_name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $token 1 end]]
    }
    return $token
}

# Read a flat netlist of written by Yosys into arrays under a tag:
# master(inst), pins(inst) as pin and net pairs, driver(net) as an
# instance and pin or a port, loads(net), and the output ports
proc read_netlist {tag file} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver ${tag}_outputs outputs
    array unset master
    array unset pins
    array unset driver
    set outputs {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
            set bits [list $name]
            if {$range ne ""} {
                set bits {}
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend bits "$name\[$bit\]"
                }
            }
            foreach bit $bits {
                if {$direction eq "input"} {
                    set driver($bit) [list port $bit]
                } else {
                    lappend outputs $bit
                }
            }
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
            continue
        }
        if {$cell in {module wire assign input output}} {
            continue
        }
        set inst [database_name $name]
        set directions [master_pins $cell]
        set master($inst) $cell
        set connections {}
        foreach {-> pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set expression [string trim $expression]
            if {$expression eq ""} {
                continue
            }
            if {[string index $expression 0] eq "\{"} {
                set tokens [split [string trim $expression "{} "] ,]
                set width [llength $tokens]
                set bit_pins {}
                for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
                    lappend bit_pins "$pin\[$bit\]"
                }
            } else {
                set tokens [list $expression]
                set bit_pins [list $pin]
            }
            foreach bit_pin $bit_pins token $tokens {
                set net [database_name $token]
                lappend connections $bit_pin $net
                if {[dict get $directions $bit_pin] eq "OUTPUT"} {
                    set driver($net) [list $inst $bit_pin]
                }
            }
        }
        set pins($inst) $connections
    }
}

# Cell classes by master name
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}
proc is_tie {master} {
    return [regexp {^TIE(LO|HI)} $master]
}

# Logic function of a cell's output as a Tcl expression over the array v
# of its input values
proc cell_expression {master pin} {
    if {![info exists ::cell_expressions($master/$pin)]} {
        set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
        set function [$port function]
        if {$function eq ""} {
            error "eco_b: $master/$pin has no logic function"
        }
        set text [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
        set text [regsub -all {\m1\M} $text $::all_ones]
        set ::cell_expressions($master/$pin) "(($text) & $::all_ones)"
    }
    return $::cell_expressions($master/$pin)
}

# Random value of a leaf, the same in both netlists for the same name
proc leaf_value {name} {
    if {![info exists ::leaf_values($name)]} {
        expr {srand([zlib crc32 $name] & 0x7fffffff)}
        set value 0
        for {set word 0} {$word < $::pattern_bits / 32} {incr word} {
            set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
        }
        set ::leaf_values($name) $value
    }
    return $::leaf_values($name)
}

# Value of a net on the random patterns, with registers, ports and macro
# pins as leaves named by their register key. Equal values in the two
# netlists mark nets that very likely carry the same function.
proc net_value {tag net} {
    upvar #0 ${tag}_value memo ${tag}_driver driver ${tag}_master master ${tag}_pins pins ${tag}_key key
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    if {![info exists driver($net)]} {
        set value [leaf_value "undriven $tag $net"]
    } else {
        lassign $driver($net) inst pin
        if {$inst eq "port"} {
            set value [leaf_value "port $pin"]
        } elseif {$::pin_sequential($master($inst))} {
            set name [expr {[info exists key($inst)] ? $key($inst) : $inst}]
            set value [expr {$name eq "unnamed" ? 0 : [leaf_value "leaf $name $pin"]}]
        } else {
            foreach {input input_net} $pins($inst) {
                if {$input ne $pin} {
                    set v($input) [net_value $tag $input_net]
                }
            }
            set value [expr [cell_expression $master($inst) $pin]]
        }
    }
    set memo($net) $value
    return $value
}

# Leaves that a net depends on through its gates, as a mask with a few
# bits set for each leaf. Nets are paired only where value and mask are
# both equal, so that a net which differs from another only in rare cases
# (a wide compare or a counter bit) is not taken for it.
proc leaf_mask {name} {
    if {![info exists ::leaf_masks($name)]} {
        expr {srand([zlib crc32 "mask $name"] & 0x7fffffff)}
        set mask 0
        for {set count 0} {$count < 3} {incr count} {
            set mask [expr {$mask | (1 << int(rand() * $::mask_bits))}]
        }
        set ::leaf_masks($name) $mask
    }
    return $::leaf_masks($name)
}
proc net_support {tag net} {
    upvar #0 ${tag}_support memo ${tag}_driver driver ${tag}_master master ${tag}_pins pins ${tag}_key key
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set mask 0
    if {[info exists driver($net)]} {
        lassign $driver($net) inst pin
        if {$inst eq "port"} {
            set mask [leaf_mask "port $pin"]
        } elseif {$::pin_sequential($master($inst))} {
            set name [expr {[info exists key($inst)] ? $key($inst) : $inst}]
            set mask [leaf_mask "leaf $name $pin"]
        } else {
            foreach {input input_net} $pins($inst) {
                if {$input ne $pin} {
                    set mask [expr {$mask | [net_support $tag $input_net]}]
                }
            }
        }
    }
    set memo($net) $mask
    return $mask
}

# Endpoints: every input of a register, clock gate or macro, and every
# output port, with the value of the net that feeds it
proc endpoints {tag} {
    upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_outputs outputs ${tag}_key key
    set result {}
    foreach inst [array names master] {
        if {!$::pin_sequential($master($inst))} {
            continue
        }
        set name $inst
        if {[info exists key($inst)]} {
            set name $key($inst)
        }
        set directions [master_pins $master($inst)]
        foreach {pin net} $pins($inst) {
            if {[dict get $directions $pin] eq "INPUT"} {
                dict set result $name/$pin [net_value $tag $net]
            }
        }
    }
    foreach port $outputs {
        dict set result port/$port [net_value $tag $port]
    }
    return $result
}

# Register keys: the name without the cell type that Yosys appends
proc register_keys {tag} {
    upvar #0 ${tag}_master master ${tag}_key key
    array unset key
    set unnamed {}
    foreach inst [array names master] {
        set cell $master($inst)
        master_pins $cell
        if {!$::pin_sequential($cell) || [[[ord::get_db] findMaster $cell] isBlock]} {
            continue
        }
        if {[regexp {^_\d+_$} $inst]} {
            set key($inst) unnamed
            lappend unnamed $inst
        } else {
            set key($inst) [regsub {\$_\w+_$} $inst {}]
        }
    }
    return [lsort -dictionary $unnamed]
}

# Logic function of a cell, whatever its drive and threshold flavour
proc cell_function {master} {
    return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {}]
}

# Follow a net forward through a port buffer that is its only load
proc past_port_buffer {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] <= 1} {
        set iterm [lindex [$net getITerms] 0]
        if {![is_buffer [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal]} {
            break
        }
        set net [[[$iterm getInst] findITerm Y] getNet]
    }
    return $net
}

# Database net that carries the same function as a net of netlist A, or
# an empty string where repair has changed its driver
proc database_net_a {net} {
    upvar #0 A_driver driver A_master master A_pins pins
    set block [ord::get_db_block]
    if {![info exists driver($net)]} {
        return {}
    }
    lassign $driver($net) inst pin
    if {$inst eq "port"} {
        set bterm [$block findBTerm $pin]
        return [expr {$bterm eq "NULL" ? {} : [past_port_buffer [$bterm getNet]]}]
    }
    if {[is_tie $master($inst)]} {
        return {}
    }
    set db_inst [$block findInst $inst]
    if {$db_inst ne "NULL" && [cell_function [[$db_inst getMaster] getName]] eq [cell_function $master($inst)]} {
        set iterm [$db_inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    if {[is_buffer $master($inst)]} {
        return [database_net_a [dict get $pins($inst) A]]
    }
    return {}
}

# Database net for a net of netlist B: an existing net where A has the
# same structure, else new gates copied from B
proc build_net {net} {
    upvar #0 B_driver driver B_master master B_pins pins B_key key
    if {[info exists ::built($net)]} {
        return $::built($net)
    }
    set block [ord::get_db_block]
    set value [list [net_value B $net] [net_support B $net]]
    if {[info exists ::A_nets_by_value($value)]} {
        foreach net_a $::A_nets_by_value($value) {
            set found [database_net_a $net_a]
            if {$found ne ""} {
                set ::built($net) $found
                return $found
            }
        }
    }
    if {![info exists driver($net)]} {
        error "eco_b: net $net of netlist B has no driver"
    }
    lassign $driver($net) inst pin
    set cell [expr {$inst eq "port" ? {} : $master($inst)}]
    if {$inst eq "port"} {
        set found [past_port_buffer [[$block findBTerm $pin] getNet]]
    } elseif {$::pin_sequential($cell)} {
        set name [expr {[info exists key($inst)] ? $key($inst) : $inst}]
        if {[info exists ::new_flop_net($name)]} {
            set found $::new_flop_net($name)
        } else {
            set found [[[$block findInst $::A_inst_of_key($name)] findITerm $pin] getNet]
        }
    } elseif {[is_buffer $cell]} {
        set found [build_net [dict get $pins($inst) A]]
    } else {
        set index [incr ::eco_count]
        set db_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_b_cell_$index]
        lappend ::eco_new_cells $db_inst
        foreach {input input_net} $pins($inst) {
            if {$input ne $pin} {
                [$db_inst findITerm $input] connect [build_net $input_net]
            }
        }
        set found [odb::dbNet_create $block eco_b_net_$index]
        [$db_inst findITerm $pin] connect $found
    }
    set ::built($net) $found
    return $found
}

# The pin to rewire for an output port: the input of the port buffer chain
# that serves it alone
proc rewire_point {point} {
    while {1} {
        set net [$point getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            return $point
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]
            || [[$driver getInst] isDoNotTouch]} {
            return $point
        }
        set point [[$driver getInst] findITerm A]
    }
}

# Scan flop whose scan input a net reaches, through buffers
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[is_buffer $master] && ![string match spare_* [$inst getName]]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return {}
}

# Random patterns on every leaf
set pattern_bits 2048
set pattern_margin 32
set mask_bits 1024
set all_ones [expr {(1 << $pattern_bits) - 1}]

# Read two netlists as A and B, key their registers, and pair the
# registers that synthesis left unnamed by the function of their inputs,
# in order where several share it
proc read_pair {file_a file_b} {
    global A_master B_master A_pins B_pins A_key B_key A_inst_of_key B_inst_of_key A_value B_value
    puts "netlist: reading $file_a and $file_b"
    read_netlist A $file_a
    read_netlist B $file_b
    puts "netlist: [array size A_master] cells in A, [array size B_master] in B"
    set unnamed_a [register_keys A]
    set unnamed_b [register_keys B]
    set groups {}
    foreach inst $unnamed_a {
        dict lappend groups [net_value A [dict get $A_pins($inst) D]] A $inst
    }
    foreach inst $unnamed_b {
        dict lappend groups [net_value B [dict get $B_pins($inst) D]] B $inst
    }
    set paired 0
    dict for {id members} $groups {
        set from_a {}
        set from_b {}
        foreach {tag inst} $members {
            lappend from_[string tolower $tag] $inst
        }
        if {[llength $from_a] == [llength $from_b]} {
            foreach inst_a $from_a inst_b $from_b {
                set A_key($inst_a) $inst_a
                set B_key($inst_b) $inst_a
                incr paired
            }
        } else {
            foreach inst $from_a {
                set A_key($inst) $inst
            }
            foreach inst $from_b {
                set B_key($inst) $inst
            }
        }
    }
    puts "netlist: [llength $unnamed_a] unnamed registers in A, [llength $unnamed_b] in B, $paired paired"
    array unset A_value
    array unset B_value
    foreach tag {A B} {
        upvar #0 ${tag}_key key ${tag}_master master ${tag}_inst_of_key inst_of_key
        array unset inst_of_key
        foreach {inst name} [array get key] {
            set inst_of_key($name) $inst
        }
        foreach inst [array names master] {
            if {![info exists key($inst)]} {
                set inst_of_key($inst) $inst
            }
        }
    }
}

# Verilog name of a database name
proc verilog_name {name} {
    return "\\[string map {\\\[ \[ \\\] \]} $name] "
}

# Write both netlists cut at their registers, macros and clock gates into
# one module: each leaf becomes a shared input, and each endpoint that both
# have an output that is 1 where their next states differ. scan_en is held
# at 0, so a scan flop's next state is its D input.
proc write_miter {file} {
    set ports {}
    set body {}
    set wires {}
    foreach tag {A B} {
        upvar #0 ${tag}_master master ${tag}_pins pins ${tag}_driver driver ${tag}_outputs outputs ${tag}_key key
        set ends($tag) {}
        foreach {net source} [array get driver] {
            dict set wires $tag:$net 1
            lassign $source inst pin
            if {$inst ne "port"} {
                continue
            }
            if {$pin eq "scan_en"} {
                lappend body "  assign [verilog_name $tag:$net] = 1'b0;"
            } else {
                dict set ports "input [verilog_name in:$pin]" 1
                lappend body "  assign [verilog_name $tag:$net] = [verilog_name in:$pin];"
            }
        }
        foreach inst [array names master] {
            set cell $master($inst)
            set directions [master_pins $cell]
            if {"OUTPUT" ni [dict values $directions]} {
                continue
            }
            set connections {}
            foreach {pin net} $pins($inst) {
                dict set wires $tag:$net 1
                dict set connections $pin $net
            }
            if {!$::pin_sequential($cell)} {
                set text {}
                dict for {pin net} $connections {
                    lappend text ".$pin\([verilog_name $tag:$net]\)"
                }
                lappend body "  $cell [verilog_name $tag:$inst] ([join $text {, }]);"
                continue
            }
            set name [expr {[info exists key($inst)] ? $key($inst) : $inst}]
            dict for {pin net} $connections {
                set direction [dict get $directions $pin]
                if {$direction eq "OUTPUT"} {
                    dict set ports "input [verilog_name leaf:$name/$pin]" 1
                    lappend body "  assign [verilog_name $tag:$net] = [verilog_name leaf:$name/$pin];"
                } elseif {$direction eq "INPUT" && $pin ni {SI SE}} {
                    set value [verilog_name $tag:$net]
                    if {$pin eq "D" && [dict exists $connections SE]} {
                        set value "[verilog_name $tag:[dict get $connections SE]] ? [verilog_name $tag:[dict get $connections SI]] : $value"
                    }
                    dict set ends($tag) $name/$pin $value
                }
            }
        }
        foreach port $outputs {
            dict set ends($tag) port/$port [verilog_name $tag:$port]
        }
    }
    set new {}
    dict for {endpoint value} $ends(B) {
        if {![dict exists $ends(A) $endpoint]} {
            lappend new $endpoint
            continue
        }
        dict set ports "output [verilog_name diff:$endpoint]" 1
        lappend body "  assign [verilog_name diff:$endpoint] = [dict get $ends(A) $endpoint] ^ $value;"
    }
    set dropped [lmap endpoint [dict keys $ends(A)] {expr {[dict exists $ends(B) $endpoint] ? [continue] : $endpoint}}]
    set handle [open $file w]
    puts $handle "module eco_b_miter ([join [lmap port [dict keys $ports] {string range $port [string first " " $port]+1 end}] {, }]);"
    foreach port [dict keys $ports] {
        puts $handle "  $port;"
    }
    foreach wire [dict keys $wires] {
        puts $handle "  wire [verilog_name $wire];"
    }
    puts $handle [join $body \n]
    puts $handle "endmodule"
    close $handle
    puts "netlist: wrote $file, [dict size $ends(B)] endpoints, [llength $new] new, [llength $dropped] dropped"
    return [list $new $dropped]
}
