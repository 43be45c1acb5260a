# Hold buffer census

# Count the hold buffers by the kind of path that they pad: a port at
# either end, a memory pin at either end, a scan input, or functional
# logic. A buffer whose loads are further hold buffers takes the class of
# the pins at the end of its string.
proc hold_buffer_classes {block} {
    set counts [dict create port 0 memory 0 scan 0 functional 0]
    set chained 0
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} {
            continue
        }
        dict incr masters [[$inst getMaster] getName]

        # Source: walk up the string to the first pin that is not a hold buffer
        set source_kind other
        set current $inst
        while 1 {
            set net [[$current findITerm A] getNet]
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                set source_kind port
                break
            }
            if {$driver eq "" || ![regexp {^hold[0-9]+$} [$driver getName]]} {
                if {$driver ne "" && [[$driver getMaster] isBlock]} {
                    set source_kind memory
                }
                break
            }
            set current $driver
        }

        # Sinks: walk down through hold buffers
        set sink_kinds {}
        set nets [list [[$inst findITerm Y] getNet]]
        set feeds_hold 0
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[llength [$net getBTerms]] > 0} {
                lappend sink_kinds port
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^hold[0-9]+$} [$load getName]]} {
                    if {$load ne $inst} {
                        set feeds_hold 1
                    }
                    lappend nets [[$load findITerm Y] getNet]
                } elseif {[[$load getMaster] isBlock]} {
                    lappend sink_kinds memory
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend sink_kinds scan
                } else {
                    lappend sink_kinds functional
                }
            }
        }
        incr chained $feeds_hold
        if {$source_kind eq "port" || "port" in $sink_kinds} {
            dict incr counts port
        } elseif {$source_kind eq "memory" || "memory" in $sink_kinds} {
            dict incr counts memory
        } elseif {"scan" in $sink_kinds && "functional" ni $sink_kinds} {
            dict incr counts scan
        } else {
            dict incr counts functional
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [list $total $counts $chained $masters]
}

# Print the census under a stage's name
proc report_hold_buffers {stage block} {
    lassign [hold_buffer_classes $block] total counts chained masters
    puts [format "%s: %d hold buffers (scan %d, functional %d, port %d, memory %d), %d of them driving another" \
        $stage $total [dict get $counts scan] [dict get $counts functional] [dict get $counts port] \
        [dict get $counts memory] $chained]
    set cells {}
    dict for {master count} $masters {
        lappend cells "$master $count"
    }
    puts "$stage: hold buffer cells: [join [lsort $cells] {, }]"
}

# Hold repair with the kit's delay cells. The flow otherwise bars every xp
# cell, and repair then pads with strings of BUFx2, up to 15,818 of them in
# the first routed design; the HB cells give more delay for their area.
# Repair takes the one cell with the most delay for its area, HB4. On the
# second pass's tree that left the probe decision 3 ps of setup, where HB2
# alone kept 41.8 ps; on the tree with its far buffers moved, HB4 left it
# 95.3 ps after the tree stage.
proc hold_repair {stage margin utilization} {
    set delay_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_utilization $utilization -max_buffer_percent 20
    set_dont_use $delay_cells
}
