# Copy of a database with some cells moved one site east
set count $::env(MOVE_COUNT)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCE_ODB)
set block [[$db getChip] getBlock]
set step [[lindex [$block getRows] 0] getSite]
set step [$step getWidth]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == $count} {
        break
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr moved
}
if {$moved != $count} {
    error "move_cells: only $moved of $count cells could be moved"
}
odb::write_db $db $::env(TARGET_ODB)
puts "move_cells: $moved cells moved into $::env(TARGET_ODB)"
