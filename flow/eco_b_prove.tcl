# Endpoints whose next state differs between revisions A and B
yosys -import
source flow/settings.tcl
set build_dir build/flow_b
set miter_dir [expr {[info exists ::env(MITER_DIR)] ? $::env(MITER_DIR) : $build_dir}]

# Logic cells of every flavour; registers and macros are cut away
foreach vt $vt_all {
    foreach lib [lrange [corner_libs $vt slow] 0 end-1] {
        read_liberty -ignore_miss_func $lib
    }
}
read_verilog $miter_dir/eco_b_miter.v
hierarchy -top eco_b_miter
flatten
techmap
opt_clean -purge
aigmap
opt_clean -purge
write_aiger -map $miter_dir/eco_b_miter.map $miter_dir/eco_b_miter.aig

# Prove each output 0. Proved outputs become constant 0 in the written
# graph, and every other one is taken as changed.
puts "eco_b: proving every endpoint of the miter"
set log [exec yosys-abc -c "&r $miter_dir/eco_b_miter.aig; &sat -a -z -C 100000; &w $miter_dir/eco_b_proved.aig"]
puts $log
set handle [open $miter_dir/eco_b_proved.aig rb]
set header [gets $handle]
lassign $header format variables inputs latches outputs
set literals {}
for {set index 0} {$index < $outputs} {incr index} {
    lappend literals [gets $handle]
}
close $handle
set names {}
set handle [open $miter_dir/eco_b_miter.map]
foreach line [split [read $handle] \n] {
    if {[regexp {^output (\d+) \d+ (.*)$} $line -> index name]} {
        dict set names $index [string range $name [string length diff:] end]
    }
}
close $handle
if {[dict size $names] != $outputs} {
    error "eco_b: the proved graph has $outputs outputs, the miter [dict size $names]"
}
set handle [open $miter_dir/eco_b_changed.txt w]
set changed 0
for {set index 0} {$index < $outputs} {incr index} {
    if {[lindex $literals $index] ne "0"} {
        puts $handle [dict get $names $index]
        incr changed
    }
}
close $handle
puts "eco_b: $changed of $outputs endpoints not proved equal, in $miter_dir/eco_b_changed.txt"
