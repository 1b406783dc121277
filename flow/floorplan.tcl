source flow/common.tcl
source flow/scan.tcl

# DESIGN
read_libraries
set_dont_use $dont_use_cells
read_verilog $build_dir/synth.v
link_design $level

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
place_level_macros

# TAPS
# Rows under 14 um beside a macro get no taps, so they are removed.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# POWER
source flow/pdn.tcl

# PINS
place_level_pins

# SCAN SWAP
# The constraints are read after the swap, which replaces the flops that
# their exceptions name.
swap_scan_flops
read_constraints

hook floorplan
save_stage 2_floorplan
report_figures $report_dir/2_floorplan.txt
