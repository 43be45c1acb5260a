# Cells changed by an ECO
set limit 300
set before_file $::env(BEFORE_ODB)
set after_file $::env(AFTER_ODB)

# Cells of a database by name: master and location. Fillers are left out,
# because the ECO takes them out and the final stage fills again.
proc read_cells {file} {
    if {![file exists $file]} {
        puts "eco_count: $file does not exist, FAIL"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        puts "eco_count: $file holds no design, FAIL"
        exit 1
    }
    set cells {}
    set ::dbu [[$chip getBlock] getDbUnitsPerMicron]
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
        if {[string match spare_* [$inst getName]]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend pins [[$iterm getMTerm] getName] [$net getName]
                }
            }
            dict set ::spare_pins $file [$inst getName] $pins
        }
    }
    odb::dbDatabase_destroy $db
    puts "eco_count: read [dict size $cells] cells from $file"
    return $cells
}
set spare_pins {}
set before [read_cells $before_file]
set after [read_cells $after_file]

# Compare cell by cell
set added 0
set resized 0
set moved 0
set rows {}
proc list_row {name kind cell} {
    lassign $cell master x y
    return [list $name $kind $master [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double($y) / $::dbu}]]]
}
dict for {name now} $after {
    if {![dict exists $before $name]} {
        incr added
        lappend rows [list_row $name added $now]
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [lindex $now 0]} {
        incr resized
        lappend rows [list_row $name resized $now]
    } elseif {[list $x $y] ne [lrange $now 1 2]} {
        incr moved
        lappend rows [list_row $name moved $now]
    }
}
set removed 0
dict for {name was} $before {
    if {![dict exists $after $name]} {
        incr removed
        lappend rows [list_row $name removed $was]
    }
}

# The changed cells, one a line (name, change, master, x and y in um, of
# the removed cells where they stood), where ECO_COUNT_LIST names a file
if {[info exists ::env(ECO_COUNT_LIST)] && $::env(ECO_COUNT_LIST) ne ""} {
    set handle [open $::env(ECO_COUNT_LIST) w]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
    puts "eco_count: [llength $rows] changed cells listed in $::env(ECO_COUNT_LIST)"
}
puts "eco_count: $added added, $removed removed, $resized resized, $moved moved"

# Spare gates whose connections changed
set rewired {}
dict for {name pins} [dict get $::spare_pins $before_file] {
    set now [expr {[dict exists $::spare_pins $after_file $name] ? [dict get $::spare_pins $after_file $name] : ""}]
    if {$now ne $pins} {
        lappend rewired $name
        puts "eco_count: spare $name rewired, now $now"
    }
}
puts "eco_count: [llength $rewired] spare gates rewired"

# A metal-only change adds, removes, resizes and moves nothing
if {[info exists ::env(ECO_COUNT_METAL_ONLY)] && $::env(ECO_COUNT_METAL_ONLY) eq "1"} {
    set changed [expr {$added + $removed + $resized + $moved}]
    if {$changed > 0} {
        puts "eco_count: metal only, $changed cells added, removed, resized or moved, FAIL"
        exit 1
    }
    puts "eco_count: metal only, 0 cells added, removed, resized or moved, PASS"
    exit 0
}

# Added, resized and moved cells count against the limit; removed ones
# leave only free sites behind
set changed [expr {$added + $resized + $moved}]
if {$changed > $limit} {
    puts "eco_count: $changed cells added, resized or moved, over $limit, FAIL"
    exit 1
}
puts "eco_count: $changed cells added, resized or moved, at most $limit, PASS"
