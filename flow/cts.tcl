source flow/common.tcl
read_corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform estimates clock nets at 51 ohm/um, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a branch of their own, clocked well
# before the registers beside them. They come off now and go back onto the
# leaf of the nearest register on the same clock once the tree is built.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch $macro_names [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {!$memory_clocks_on_leaves || [lsearch {clk wclk rclk} $pin] < 0 || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set neighbours {}
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {![[$cell getMaster] isBlock] && [[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[$cell getMaster] getName]]} {
                lappend neighbours $cell
            }
        }
        lappend memory_pins [list $iterm $net $neighbours]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree"

# TREE
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# DIVIDER
# The tree builder clocks a divider register early only if registers hang on
# the divided clock behind it. At the top div4_clk has none, so count[1] sat
# on a leaf 500 ps after count[0], and hold between the two took a chain of
# buffers. Every count register goes on the net of the earliest one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set earliest ""
foreach pin [get_pins $divider_clock_pins] {
    set arrival [clock_arrival $pin max]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
        set earliest $pin
        set earliest_arrival $arrival
    }
}
set divider_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $earliest]]]
foreach pin [get_pins $divider_clock_pins] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {[$iterm getNet] ne $divider_net} {
        $iterm disconnect
        $iterm connect $divider_net
    }
}

# EARLY REGISTERS
# A register that feeds the divider count, which sits on the earliest net of
# the tree, can miss setup on skew alone. Such a register moves up the tree by
# early_clock_levels buffers, each time onto the net that drives its buffer.
foreach pattern $early_clock_registers {
    foreach pin [get_pins $pattern/CLK] {
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        for {set level 0} {$level < $early_clock_levels} {incr level} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $upper
            puts "cts: [get_full_name $pin] moved above [[$driver getInst] getName]"
        }
    }
}

# SMALL CLOCKS
# The tree builder leaves a clock net of ten registers or fewer as it is, and
# sign-off then finds no tree on it.
foreach pin $divided_clock_pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set registers 0
    foreach load $loads {
        if {[get_property $load is_register_clock]} {
            incr registers
        }
    }
    if {$registers > 0 && [llength $loads] <= 10} {
        insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name small_clock_buffer -net_name small_clock_net
    }
}

# MEMORY CLOCK PINS BACK
# A memory clock pin loads a net like fifty register pins, so each memory
# gets a buffer of its own just outside the pin edge, fed from the net above
# the leaf of the nearest register. Its clock then lands with that leaf.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set memory_loads [dict create]
foreach entry $memory_pins {
    lassign $entry iterm net neighbours
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set best ""
    set best_distance 0
    foreach cell $neighbours {
        set location [$cell getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    set target $net
    if {$best ne ""} {
        set target [[$best findITerm CLK] getNet]
        set driver [$target getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set target [[[$driver getInst] findITerm A] getNet]
        }
    }
    $iterm connect $target
    dict lappend memory_loads [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $memory_loads {
    set memory [[lindex $iterms 0] getInst]
    set box [$memory getBBox]
    set pin_x [[[lindex $iterms 0] getBBox] xCenter]
    set pin_y [expr {[[[lindex $iterms 0] getBBox] yCenter] / double($dbu)}]
    set offset [expr {$macro_halo + 1.0}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] / double($dbu) - $offset}]
    } else {
        set buffer_x [expr {[$box xMax] / double($dbu) + $offset}]
    }
    set loads {}
    foreach iterm $iterms {
        lappend loads [get_pins [plain_name $memory]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -load_pins $loads -location [list $buffer_x $pin_y] -buffer_cell $memory_clock_cell \
        -buffer_name memory_clock_buffer -net_name memory_clock_net -load_pins_on_diff_nets
}
detailed_placement

# DIVIDER READERS
# Registers that read the count sit on ordinary leaves, hundreds of ps after
# the count registers. Hold repair would pad their D pins, which also delays
# the other inputs of the same gate: at the top that cost rst_div 139 ps of
# setup from chan_rst_n. The delay goes on the gate input that the count
# drives instead, also behind the inverters that the divided clocks share.
if {$divider_reader_delays} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set clock_cone {}
    set clock_muxes {}
    foreach pin $divided_clock_pins {
        set mux [get_cells -of_objects [get_pins $pin]]
        lappend clock_muxes [get_full_name $mux]
        foreach cell [get_fanin -to [get_pins -of_objects $mux -filter "direction == input"] -only_cells -flat] {
            lappend clock_cone [get_full_name $cell]
        }
    }
    set readers {}
    foreach pin [get_pins $divider_clock_pins] {
        set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        set nets [list [get_nets -of_objects $output]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property [get_lib_cells -of_objects $cell] name]
                set name [get_full_name $cell]
                if {[lsearch -exact $clock_muxes $name] >= 0 || [get_property $load is_register_clock]} {
                    continue
                }
                if {[string match BUF* $master] || [lsearch -exact $clock_cone $name] >= 0} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend readers $load
                }
            }
        }
    }
    foreach load $readers {
        set paths [find_timing_paths -path_delay min -through $load -corner fast]
        if {[llength $paths] == 0} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set count [expr {int(ceil(($cts_hold_margin - $slack) / $divider_delay_step))}]
        # The count's own next state runs through some of these gates, so
        # the chain stops short of what setup through the pin can give.
        set setup_slack [get_property [lindex [find_timing_paths -path_delay max -through $load -corner slow] 0] slack]
        set count [expr {min($count, int(($setup_slack - $cts_setup_margin) / $divider_delay_slow_step))}]
        set name [get_full_name $load]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [get_pins $name] -buffer_cell $divider_delay_cell \
                -buffer_name divider_delay -net_name divider_delay_net
        }
        if {$count > 0} {
            puts "cts: $count delay buffers before $name (hold slack [format %.1f $slack] ps)"
        }
    }
    detailed_placement
}

# TIMING REPAIR
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# SLVT may take at most 32 % of the cells, so sizing and buffering go first,
# and threshold swaps only take the worst tenth of the ends that are left.
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap
repair_timing -setup -repair_tns 10
detailed_placement

# HOLD REPAIR
# Both corners are loaded, so hold is repaired against the fast libraries too.
# Left free to win back the setup that its buffers cost, hold repair swapped
# 41,000 cells of the partition to other thresholds and took SLVT from 21 %
# to 38 %, so the partition bars threshold swaps here.
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
save_stage 4_cts
report_figures $report_dir/4_cts.txt
report_clock_figures $report_dir/4_cts_clocks.txt
report_clock_latency > $report_dir/4_cts_latency.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/4_cts_hold.rpt
