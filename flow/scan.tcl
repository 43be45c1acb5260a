# Scan flop swap
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every plain flop for its scan twin in place. The masters differ in
# pin count, so odb cannot swap them: each flop is rebuilt under its own
# name with the same nets and its scan enable on the scan_en port. The scan
# input waits on the data net until stitching, so that placement sees it
# loaded and timing finds no floating endpoint.
set scan_master [$db findMaster $scan_flop_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for $scan_flop_cell"

# Database
write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"
report_resources scan
