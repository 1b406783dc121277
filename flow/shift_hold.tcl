source flow/common.tcl
source flow/clock_plan.tcl

# Shift mode has its own clock on the core pin and every scan input live, so
# its hold misses (scan_in straight into the first SI pin) never show under
# the functional constraints that the other stages read.
load_stage_corners 4_cts
set_dont_use $dont_use_cells
estimate_parasitics -placement

# SHIFT CLOCK ROOTS
# In shift mode scan_clk enters the pclk root mux and the core root mux. The
# core root reaches the div2 registers through the core tree, the divider and
# the div2 tree, about 450 ps after the pclk tree reaches its own, and every
# pclk to div2 path would need that much hold delay. The scan leg of the pclk
# mux gets a delay chain instead, which functional mode never uses. It stops
# a little short, so that the many status paths from div2 back to pclk keep
# their hold too. Its buffers are kept from later repair, which sees them on
# no timed path.
set block [ord::get_db_block]
foreach pin_name $shift_delay_pins {
    set mux [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getNet]
        }
    }
    set own [tree_clock_pins $root]
    set own_names [lmap pin $own {get_full_name $pin}]
    set others {}
    foreach pin [all_registers -clock_pins] {
        if {[lsearch -exact $own_names [get_full_name $pin]] < 0} {
            lappend others $pin
        }
    }
    set target [expr {[mean_arrival $others] - $shift_delay_lead}]
    set added 0
    while {[mean_arrival $own] + $shift_delay_step < $target} {
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $shift_delay_cell \
            -buffer_name shift_clock_delay -net_name shift_clock_delay_net
        estimate_parasitics -placement
        incr added
    }
    foreach inst [$block getInsts] {
        if {[string match shift_clock_delay* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts [format "shift clock: %d buffers before %s, its registers at %.1f ps against %.1f ps" \
        $added $pin_name [mean_arrival $own] $target]
}
detailed_placement
estimate_parasitics -placement

# HELD WORDS AND SCAN OUTPUTS
# The words that cross between pclk and div2 are held still while they are
# taken, so a delay at their source costs nothing in functional mode. Their
# shift hold is mended there, because hold buffers at the receiving pins
# would sit on functional core to div2 paths, and repair under the
# functional constraints takes them out again.
foreach pattern $shift_hold_sources {
    foreach cell [get_cells $pattern] {
        set paths [find_timing_paths -from $cell -path_delay min -corner fast]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set count [expr {int(ceil(($shift_hold_margin - $slack) / $divider_delay_step))}]
        if {$count <= 0} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        for {set index 0} {$index < $count} {incr index} {
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
                -buffer_name shift_hold_delay -net_name shift_hold_delay_net
        }
        puts "shift hold: $count delay buffers after [get_full_name $cell] (slack [format %.1f $slack] ps)"
    }
}
# The scan outputs carry nothing in functional mode, and the command lanes
# meet their functional hold with room to spare, so repair there would take
# out the shift hold delay in front of these ports. It is kept. The scan
# outputs' long wires to the west edge lost 30 ps of hold from placement to
# routing.
foreach pattern $shift_hold_ports {
    foreach port [get_ports $pattern] {
        set paths [find_timing_paths -to $port -path_delay min -corner fast]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set count [expr {int(ceil(($shift_port_hold_margin - $slack) / $divider_delay_step))}]
        # The port nets are held since placement; the hold is lifted for the
        # insertion and put on the port's new net.
        for {set index 0} {$index < $count} {incr index} {
            set net [get_nets -of_objects $port]
            unset_dont_touch $net
            insert_buffer -net $net -buffer_cell $divider_delay_cell \
                -buffer_name shift_hold_delay -net_name shift_hold_delay_net
            set_dont_touch [get_nets -of_objects $port]
        }
        if {$count > 0} {
            puts "shift hold: $count delay buffers before [get_full_name $port] (slack [format %.1f $slack] ps)"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match shift_hold_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_checks -path_delay min -group_path_count 3 -sort_by_slack > $report_dir/4_cts_shift_hold.rpt
