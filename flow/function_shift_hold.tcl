source flow/common.tcl
# Shift-mode hold of the functional ECO's new registers, read in a session
# of its own with the shift-mode constraints, since the ECO stage itself
# reads the functional ones, and with one corner loaded, since with both the
# divided clocks' latency mixes them. The clock trees are routed, and their
# extracted wires are read: placement estimates had the scan legs of the
# divided and pclk trees some 50 ps closer than routing left them, and
# showed 49 ps of shift hold where flat timing read -0.1 ps. Nets that are
# not routed yet get no wire, which makes their delay shorter and their hold
# no better than it will be. It changes nothing: it writes each listed
# register's worst shift hold slack at the corner, in ps.
#   ECO_CORNER   slow or fast
#   ECO_DB       the database to read
#   ECO_SPEF     its extracted wires, or empty to extract them here
#   ECO_SOURCES  the registers, one name a line
#   ECO_SLACKS   the output: name and slack
set corner $::env(ECO_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
}
set views [string map [list _slow.lib _$corner.lib] $level_libs]
foreach lib [concat [cell_libs $kit_corner] $macro_libs $views] {
    read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_constraints
if {$::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    set spef [file rootname $::env(ECO_SLACKS)].spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# The names hold brackets, so the cells are found by the patterns they came from.
set cells [dict create]
foreach pattern $shift_eco_sources {
    foreach cell [get_cells -quiet $pattern] {
        dict set cells [get_full_name $cell] $cell
    }
}
set source [open $::env(ECO_SOURCES)]
set names [split [string trim [read $source]] \n]
close $source
set out [open $::env(ECO_SLACKS) w]
set read 0
foreach name $names {
    if {$name eq ""} {
        continue
    }
    if {![dict exists $cells $name]} {
        error "eco shift hold: no cell $name"
    }
    set paths [find_timing_paths -from [dict get $cells $name] -path_delay min]
    if {[llength $paths] == 0} {
        error "eco shift hold: no hold path from $name"
    }
    puts $out [format "%s\t%.1f" $name [get_property [lindex $paths 0] slack]]
    incr read
}
close $out
set paths [find_timing_paths -path_delay min]
if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts [format "eco shift hold: worst shift hold at %s %.1f ps, %s to %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "eco shift hold: $read registers read at $corner"
