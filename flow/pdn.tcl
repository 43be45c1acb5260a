# Power grid
source flow/settings.tcl
set_thread_count $threads

read_views
read_db $build_dir/floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. Rails follow the rows on M1 and M2, M5 and M6 carry
# the current up to an M8 and M9 mesh, and the block's pins are the M9
# straps. Each rail may drop 18.9 mV at 0.23 A, about 0.08 ohm. Mesh straps
# of 1.6 um every 21.6 um spread that current over the whole core, so the
# drop stays in the vias and the lower straps, which the placement run
# measures with the macros' stated power.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so M7 straps join them. The core grid's
# M6 stops at each macro halo, so every channel needs M7 straps of both nets.
# Without them a channel's cells hang on the thin M5 straps alone, which
# dropped 17% at placement. Straps of 0.16 um every 10.8 um carried the whole
# current between the mesh and M6 and still dropped 5.2%, so they are 0.544 um
# every 5.4 um, about 10% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.7

# Space the cuts to the deck's V6, V7 and V8 rules, which the default
# arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid. Every macro gets its own M5 straps across its M4 supply pins,
# tied into the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every macro supply pin reached a net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName] [[$iterm getMTerm] getName] is not connected"
        }
    }
}

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"
report_resources pdn
