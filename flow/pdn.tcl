# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$power_upper_grid} {
    # VDD and VSS straps alternate at half the pitch.
    foreach {layer width} {M7 0.544 M8 1.6 M9 1.6} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$upper_pitch / 2.0 - $width}] \
            -pitch $upper_pitch -offset $upper_offset
    }
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MEMORIES
# Their supply pins run on M4 across the whole macro, under the core grid's M5 straps.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_names [$master getName]] >= 0} {
        lappend memories [$master getName]
    }
}
if {[llength $memories] > 0} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    # The core straps cross a register file's M4 pins only once or twice, and
    # the first routed partition dropped 1.3 % there. Denser M5 straps over
    # every memory give its pins more vias.
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}

# PARTITIONS
if {[llength $level_lefs] > 0} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_names
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
