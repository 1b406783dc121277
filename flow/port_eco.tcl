source flow/common.tcl
source flow/clock_plan.tcl
# PORT ECO (the top, functional constraints)
# The top's port budgets count from the mean clock arrival of every register
# in the block, and most of those registers sit in the partitions, which the
# top reads only as views. A flat run of this stage's input (both netlists,
# both corners) gives each port's worst hold and setup, and this stage
# mends the ports on those figures:
# - an input whose flat setup is short loses hold buffers that the top's
#   repair put on it, where its flat hold has room for them. At the 151.2 um
#   outline the receive inputs carried up to 16 such buffers, repaired
#   against the top's divided tree before the clock trim moved that tree
#   157 ps later, and ch0_rx_data[20] missed setup by 18.4 ps flat at SS
#   with 128 ps of hold to spare at FF;
# - a port whose flat hold is short gets delay buffers next to its port
#   buffer, where its flat setup has room for them (up_phase missed hold by
#   5.1 ps at FF flat).
# A port that has no room on the other side is left as it is and named.
load_stage_corners 6_1_eco
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/port_eco_route_drc.rpt
extract_both
set block [ord::get_db_block]

# FLAT FIGURES
set flat {}
foreach corner {slow fast} {
    set file $report_dir/6_1_eco_flat_func_$corner.txt
    if {![file exists $file]} {
        error "port eco: no flat port figures in $file"
    }
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 3} {
            error "port eco: unreadable line in $file: $line"
        }
        lassign $line name hold setup
        dict set flat $name $corner [list $hold $setup]
    }
    close $handle
}

# What one buffer moves, in ps, bounded on the side that is to be kept:
# what a BUFx2 hold buffer or delay buffer gives at least (gain) and at most
# (cost) at each corner.
set step_least [dict create slow $port_eco_step_slow_least fast $port_eco_step_fast_least]
set step_most [dict create slow $port_eco_step_slow_most fast $port_eco_step_fast_most]

proc figure {name corner kind} {
    global flat
    lassign [dict get $flat $name $corner] hold setup
    return [expr {$kind eq "hold" ? $hold : $setup}]
}

# The hold buffers in a single line from an input's port buffer, nearest
# the port first.
proc hold_chain {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set chain {}
    set first 1
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > ($first ? 1 : 0)} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set name [$inst getName]
        if {[string first / $name] >= 0 || ![string match {BUF*} [[$inst getMaster] getName]]} {
            break
        }
        if {[string match hold* $name]} {
            lappend chain $inst
        } elseif {!$first} {
            break
        }
        set first 0
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            break
        }
    }
    return $chain
}

# The hold buffers in a single line in front of an output's port buffer,
# nearest the port buffer first.
proc output_hold_chain {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set buffer [$net getFirstOutput]
    if {$buffer eq "NULL"} {
        return {}
    }
    set chain {}
    set inst [$buffer getInst]
    while {1} {
        set in_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set in_net [$iterm getNet]
            }
        }
        if {$in_net eq "" || $in_net eq "NULL" || [llength [$in_net getITerms]] != 2} {
            break
        }
        set driver [$in_net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
    }
    return $chain
}

proc port_slack {port check corner} {
    set paths [find_timing_paths -to $port -path_delay $check -corner $corner]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# A buffer is taken out by moving its loads onto its input net.
proc take_out {inst} {
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    foreach net [list $in_net $out_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

set removed 0
set added 0
set restored 0
set left {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $flat $name slow] || ![dict exists $flat $name fast]} {
        continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    # Setup short: hold buffers out, as far as hold allows.
    set setup [figure $name slow setup]
    if {$input && $setup ne "none" && $setup < $port_eco_setup_margin} {
        set need [expr {int(ceil(($port_eco_setup_margin - $setup) / [dict get $step_least slow]))}]
        set room $need
        foreach corner {slow fast} {
            set hold [figure $name $corner hold]
            set room [expr {min($room, int(floor(($hold - $port_eco_hold_margin) / [dict get $step_most $corner])))}]
        }
        set chain [hold_chain $port]
        set count [expr {max(0, min($room, [llength $chain]))}]
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
            take_out $inst
        }
        incr removed $count
        puts [format "port eco: %s flat setup %.1f ps, %d hold buffers of %d taken out (%d wanted, hold allows %d)" \
            $name $setup $count [llength $chain] $need $room]
        if {$count < $need} {
            lappend left $name
        }
    }
    # An output whose flat setup is short loses hold buffers one at a time
    # while its flat hold, moved by what this session measures for each,
    # stays above its floor; a buffer that would break it goes back. The
    # bounds above are too coarse for a port whose window is a buffer wide
    # (up_phase: one of its two hold buffers gives 28 ps at SS).
    if {!$input && $setup ne "none" && $setup < $port_eco_setup_margin} {
        set hold [figure $name fast hold]
        set taken 0
        estimate_parasitics -placement
        foreach inst [output_hold_chain $port] {
            set master [[$inst getMaster] getName]
            set port_buffer [[[[ord::get_db_block] findBTerm $name] getNet] getFirstOutput]
            set before_hold [port_slack $port min fast]
            set before_setup [port_slack $port max slow]
            take_out $inst
            estimate_parasitics -placement
            set moved [expr {[port_slack $port min fast] - $before_hold}]
            if {$hold + $moved < $port_eco_output_hold_floor} {
                set input_pin [get_pins [[$port_buffer getInst] getName]/[[$port_buffer getMTerm] getName]]
                foreach pin [get_pins -of_objects [get_cells [[$port_buffer getInst] getName]] -filter "direction == input"] {
                    set input_pin $pin
                }
                insert_buffer -load_pins $input_pin -buffer_cell [get_lib_cells */$master] \
                    -buffer_name port_eco_hold -net_name port_eco_hold_net
                estimate_parasitics -placement
                incr restored
                break
            }
            set hold [expr {$hold + $moved}]
            set setup [expr {$setup + [port_slack $port max slow] - $before_setup}]
            incr taken
            if {$setup >= $port_eco_setup_margin} {
                break
            }
        }
        incr removed $taken
        puts [format "port eco: %s flat setup short, %d hold buffers taken out, flat setup now about %.1f ps, FF hold %.1f" \
            $name $taken $setup $hold]
        if {$setup < 0} {
            lappend left $name
        }
    }
    # Hold short: delay buffers in, as far as setup allows.
    set need 0
    foreach corner {slow fast} {
        set hold [figure $name $corner hold]
        if {$hold < $port_eco_hold_margin} {
            set need [expr {max($need, int(ceil(($port_eco_hold_margin - $hold) / [dict get $step_least $corner])))}]
        }
    }
    if {$need > 0} {
        set room $need
        if {$setup ne "none"} {
            set room [expr {min($need, int(floor(($setup - $port_eco_setup_margin) / [dict get $step_most slow])))}]
        }
        set count [expr {max(0, $room)}]
        if {$input} {
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                -filter "direction == input"]
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
            set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
                -buffer_name port_eco_delay -net_name port_eco_delay_net
            if {$input} {
                set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                    -filter "direction == input"]
            }
        }
        incr added $count
        puts [format "port eco: %s flat hold %.1f ps at SS, %.1f at FF, %d delay buffers (%d wanted, setup allows %d)" \
            $name [figure $name slow hold] [figure $name fast hold] $count $need $room]
        if {$count < $need} {
            lappend left $name
        }
    }
}
puts "port eco: $removed hold buffers taken out, $added delay buffers added"
if {[llength $left] > 0} {
    puts "port eco: left short, no room on the other side: [join $left {, }]"
}

if {$removed + $added + $restored > 0} {
    foreach inst [$block getInsts] {
        if {[string match port_eco_delay* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    remove_fillers
    detailed_placement
    global_route -congestion_report_file $report_dir/port_eco_congestion.rpt
    detailed_route -output_drc $report_dir/port_eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    extract_both
}

foreach corner {slow fast} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner]
        if {[llength $paths] > 0} {
            puts [format "port eco: worst %s at %s %.1f ps (the top with the partitions as views)" \
                [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack]]
        }
    }
}
check_placement
save_stage 6_1_port
file rename -force $build_dir/eco.spef $build_dir/6_1_port.spef
