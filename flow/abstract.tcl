source flow/common.tcl

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output and hides hold at
# the top.
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
}
set views [string map [list _slow.lib _$corner.lib] $level_libs]
foreach lib [concat [cell_libs $kit_corner] $macro_libs $views] {
    read_liberty $lib
}
read_db $build_dir/$::env(STAGE).odb

# The clock pin's driving cell would be counted into every arc of the view,
# so the constraints are read without set_driving_cell.
set sdc_dir $build_dir/abstract
file mkdir $sdc_dir
set source [open $::env(SDC_FILE)]
set target [open $sdc_dir/$level.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
# A routed partition is timed with its tree and extracted wires.
set routed [expr {$::env(STAGE) eq "final"}]
set ::clock_tree_built $routed
read_sdc $sdc_dir/$level.sdc
source $platform_dir/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $sdc_dir/$level.spef
    read_spef $sdc_dir/$level.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# The view has one clock pin, so the top reads the mean insertion of the
# partition's div4 registers, which launch the command lanes, from this file.
if {$level eq "nrb_chan"} {
    set insertion [open $build_dir/${level}_$corner.div4 w]
    puts $insertion [format %.3f [mean_clock_arrival div4_clk]]
    close $insertion
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
