# Flavour swap check on a placed database
source flow/settings.tcl
set_thread_count 2
# Every RVT view, since the design may hold RVT cells of any kind
set rvt_views all
read_views
read_db $::env(SOURCE_ODB)
source flow/eco_common.tcl
source flow/vt_swap.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Pick two LVT cells with an SLVT twin
set picked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[vt_flavour $master] eq "L" && [$db findMaster [vt_master_name $master SL]] ne "NULL"} {
        lappend picked $inst
        if {[llength $picked] == 2} {
            break
        }
    }
}
lassign $picked first second
set misses 0
proc expect {label wanted} {
    global block misses
    set failed [catch {vt_check_swaps test $block} message]
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    if {$verdict eq $wanted} {
        puts "test-vt-swap: $label gives $verdict as expected ($message)"
    } else {
        puts "test-vt-swap: MISS $label gives $verdict, expected $wanted ($message)"
        incr misses
    }
}

# Swap one cell to SLVT: allowed
eco_snapshot $block
set old [[$first getMaster] getName]
$first swapMaster [$db findMaster [vt_master_name $old SL]]
expect "a flavour swap" PASS

# Move the other one by a site: refused
lassign [$second getLocation] x y
$second setLocation [expr {$x + 54}] $y
expect "a moved cell" FAIL
$second setLocation $x $y

# Swap to another cell of the same size: refused
$first swapMaster [$db findMaster $old]
set other {}
set width [[$first getMaster] getWidth]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {$other eq "" && [$master getWidth] == $width && [vt_flavour [$master getName]] eq "L" && [regsub {L$} [$master getName] {}] ne [regsub {L$} $old {}] && [llength [$master getMTerms]] == [llength [[$first getMaster] getMTerms]]} {
            set other $master
        }
    }
}
$first swapMaster $other
expect "a swap to [$other getName]" FAIL

if {$misses > 0} {
    puts "test-vt-swap: $misses misses"
    exit 1
}
puts "test-vt-swap: all cases as expected"
