source flow/common.tcl
source flow/scan.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_level_pins
global_placement -timing_driven -density $place_density

# SCAN STITCH
# The scan ports follow the chains, which did not exist when the pins were placed.
stitch_scan_chains
place_level_pins
detailed_placement

# REPAIR
estimate_parasitics -placement
buffer_ports
# Each data port meets one buffer. Left free, timing repair after the tree
# moved logic onto the nets of apb_paddr[6] and apb_paddr[8], beside their
# buffers, which sign-off's port check fails. The nets between the ports and
# their buffers are held from then on.
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
puts "place: [llength $port_nets] port nets held"
repair_design
detailed_placement
estimate_parasitics -placement

# Threshold swaps are kept for after the clock tree. Left free here they took
# SLVT from 15 % to 28 % of the partition's cells against a limit of 32 %.
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
hook place
save_stage 3_place
report_figures $report_dir/3_place.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
