source flow/common.tcl
source flow/clock_plan.tcl
# Read with the shift-mode constraints: scan_clk on every root mux and the
# scan inputs live.
# The top's shift stage follows its port ECO; a partition's follows the trim.
set shift_input [expr {[info exists shift_eco_stage] ? $shift_eco_stage : "6_1_eco"}]
load_stage_corners $shift_input
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/shift_eco_route_drc.rpt

# The stage's edits are placed and routed again, and the layout extracted.
proc shift_eco_route {} {
    global report_dir bottom_layer top_layer fill_cells
    remove_fillers
    detailed_placement
    global_route -congestion_report_file $report_dir/shift_eco_congestion.rpt
    detailed_route -output_drc $report_dir/shift_eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_both
}

extract_both

# The flat port figures were read before the legs move. Each listed port's
# worst launch is noted here, so that the move of its clock can be added to
# the flat figure below.
proc launch_arrivals {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set port_launch {}
foreach pattern $shift_flat_ports {
    foreach port [get_ports $pattern] {
        set paths [find_timing_paths -to $port -path_delay min]
        if {[llength $paths] == 0} {
            continue
        }
        # A register's launch is its output pin; a top-level input has no
        # cell, and its figure stands as read.
        set start [get_property [lindex $paths 0] startpoint]
        if {[get_cells -quiet -of_objects $start] ne ""} {
            dict set port_launch [get_full_name $port] [list $start {*}[launch_arrivals $start]]
        }
    }
}

# SHIFT CLOCK LEGS
# In shift mode scan_clk reaches the divided registers and the pclk registers
# through the scan legs of their root muxes, which functional mode never
# uses. The clock trim before this stage moves the core root and the
# partitions' pins later in both modes (up to 106 ps on the top's core root
# at the 151.2 um outline), and the legs stay where the tree stage put them,
# which left the top's shift mode 33 ps short of hold. Each leg is padded
# again, on extracted parasitics: a divided leg to the mean of the core
# registers, the pclk leg to the mean of all the others less the lead that
# the tree stage gives it.
set legs {}
foreach pin $clock_scan_legs {
    lappend legs $pin divided
}
foreach pin $shift_delay_pins {
    lappend legs $pin pclk
}
set leg_sinks {}
set all_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
        dict set all_sinks [get_full_name $pin] $pin
    }
}
foreach {pin kind} $legs {
    set mux [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getNet]
        }
    }
    set own {}
    foreach sink [tree_clock_pins $root] {
        if {[dict exists $all_sinks [get_full_name $sink]]} {
            dict set own [get_full_name $sink] $sink
        }
    }
    dict set leg_sinks $pin $own
}
set leg_padded 0
foreach {pin kind} $legs {
    set own [dict get $leg_sinks $pin]
    set others {}
    dict for {name sink} $all_sinks {
        if {[dict exists $own $name]} {
            continue
        }
        if {$kind eq "divided"} {
            set skip 0
            foreach {other other_kind} $legs {
                if {[dict exists [dict get $leg_sinks $other] $name]} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
        }
        lappend others $sink
    }
    if {[dict size $own] == 0 || [llength $others] == 0} {
        error "shift eco: no registers to measure on either side of $pin"
    }
    set own_pins [dict values $own]
    set lead [expr {$kind eq "pclk" ? $shift_delay_lead : 0.0}]
    set target [expr {[plan_mean $others] - $lead}]
    set error [expr {$target - [plan_mean $own_pins]}]
    puts [format "shift eco: %s leg, %d registers at %.1f ps against %.1f" $pin [dict size $own] \
        [plan_mean $own_pins] $target]
    if {$error > $eco_tolerance} {
        estimate_parasitics -placement
        set name [string map {/ _} $pin]
        lassign [pad_to_target $name [get_pins $pin] $own_pins [expr {[plan_mean $own_pins] + $error}] \
            [pins_centroid [get_pins $pin]]] added mean
        incr leg_padded $added
        set_dont_touch [get_cells ${name}_pad*]
    }
}
if {$leg_padded > 0} {
    shift_eco_route
    foreach {pin kind} $legs {
        puts [format "shift eco: %s leg routed, its registers at %.1f ps" $pin [plan_mean [dict values [dict get $leg_sinks $pin]]]]
    }
}

# SHIFT HOLD ON THE ROUTED LAYOUT
# The tree stage mends shift hold on placement parasitics. Routed, the
# divided tree's scan leg and the pclk tree's scan leg came out apart by
# about 50 ps more than placement had them, and the status words that div2
# hands to pclk missed hold in shift mode by up to 30 ps at the slow corner
# (make signoff at 9f19a96). Those words are held still while pclk takes
# them, so a delay at their source costs nothing in functional mode; it is
# added here, on extracted parasitics, until each meets the margin at both
# corners.
proc hold_from {cell corner} {
    set paths [find_timing_paths -from $cell -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set added 0
set steps [dict create slow $divider_delay_slow_step fast $divider_delay_step]
# A buffer at a time, each measured, since a buffer's delay on the routed
# layout came out below the step that the tree stage assumes.
proc worst_hold_from {cell} {
    set worst ""
    foreach corner {slow fast} {
        set slack [hold_from $cell $corner]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
foreach pattern $shift_eco_sources {
    foreach cell [get_cells -quiet $pattern] {
        set start [worst_hold_from $cell]
        if {$start eq "" || $start >= $shift_eco_margin} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set count 0
        set slack $start
        while {$slack < $shift_eco_margin} {
            if {$count >= 12} {
                error "shift eco: [get_full_name $cell] still at [format %.1f $slack] ps of hold after 12 buffers"
            }
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
                -buffer_name shift_eco_delay -net_name shift_eco_delay_net
            incr count
            set slack [worst_hold_from $cell]
        }
        incr added $count
        puts [format "shift eco: %d delay buffers after %s (hold %.1f ps to %.1f)" $count [get_full_name $cell] $start $slack]
    }
}

# PORTS, FLAT
# The top's port budgets in shift mode count from the mean clock arrival of
# every register in the block, which only a flat reading shows (the flat
# port check on this stage's input). The ports listed here carry slow
# functional paths or none, so a delay in front of an output's buffer, or
# behind an input's, costs nothing. An input's figure is taken as the flat
# run gave it: its capture registers are the partitions' chain heads, which
# this stage does not move.
foreach pattern $shift_flat_ports {
    foreach corner {slow fast} {
        set file $report_dir/${shift_input}_flat_ports_$corner.txt
        if {![file exists $file]} {
            error "shift eco: no flat port figures in $file"
        }
        set handle [open $file]
        foreach line [split [string trim [read $handle]] \n] {
            lassign $line name slack
            dict set flat $corner $name $slack
        }
        close $handle
    }
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set count 0
        set worst ""
        foreach corner {slow fast} {
            if {![dict exists $flat $corner $name]} {
                continue
            }
            set slack [dict get $flat $corner $name]
            if {[dict exists $port_launch $name]} {
                lassign [dict get $port_launch $name] start slow_before fast_before
                lassign [launch_arrivals $start] slow_after fast_after
                set slack [expr {$slack + ($corner eq "slow" ? $slow_after - $slow_before : $fast_after - $fast_before)}]
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set need [expr {int(ceil(($shift_flat_port_margin - $slack) / [dict get $steps $corner]))}]
            if {$need > $count} {
                set count $need
            }
        }
        if {$count <= 0} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                -filter "direction == input"]
            set where after
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
            set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            set where before
        }
        insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
            -buffer_name shift_eco_delay -net_name shift_eco_delay_net
        for {set index 1} {$index < $count} {incr index} {
            # Each further buffer goes next to the port's own buffer again.
            if {$where eq "after"} {
                set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                    -filter "direction == input"]
            }
            insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
                -buffer_name shift_eco_delay -net_name shift_eco_delay_net
        }
        incr added $count
        puts [format "shift eco: %d delay buffers %s the buffer of %s (flat hold %.1f ps, its launch clock's move included)" \
            $count $where $name $worst]
    }
}

# SCAN DATA PINS, PARTITION
# The trim's early-leaf buffers move some capture registers later than the
# tree stage's shift hold repair saw them: scan_in[5] missed hold into
# u_rx/lost_plus_one[2]/SI by 3.9 ps at FF at sign-off. A scan data pin
# short of hold gets delay buffers in front of it, on the scan path only.
if {$level eq "nrb_chan"} {
    set si_margin 10.0
    set short {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $si_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            if {[string match */SI [get_full_name $end]]} {
                dict set short [get_full_name $end] 1
            }
        }
    }
    set si_added 0
    foreach name [dict keys $short] {
        set pin [get_pins $name]
        set count 0
        while {1} {
            set worst ""
            foreach corner {slow fast} {
                set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
                if {[llength $paths] > 0} {
                    set slack [get_property [lindex $paths 0] slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst eq "" || $worst >= $si_margin || $count >= 6} {
                break
            }
            insert_buffer -load_pins $pin -buffer_cell $divider_delay_cell \
                -buffer_name shift_eco_delay -net_name shift_eco_delay_net
            incr count
        }
        incr si_added $count
        puts [format "shift eco: %d delay buffers before %s (hold %.1f ps)" $count $name $worst]
    }
    incr added $si_added
}
puts "shift eco: $added delay buffers in all"

if {$added > 0} {
    foreach inst [$block getInsts] {
        if {[string match shift_eco_delay* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    shift_eco_route
}

# REPORTS
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner]
    if {[llength $paths] > 0} {
        puts [format "shift eco: worst shift hold at %s %.1f ps" $corner [get_property [lindex $paths 0] slack]]
    }
}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack > $report_dir/shift_eco_hold.rpt
check_placement
save_stage 6_2_shift
file delete $build_dir/eco.spef
