source flow/common.tcl
source flow/clock_plan.tcl
load_stage_corners 5_2_route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file delete -force $report_dir/eco_route_drc.rpt

# The tree stage set the clock plan on placement parasitics, which read long
# trunks up to 60 ps slow and short leaves some 20 ps fast. Each round here
# measures the routed and extracted layout and moves what is off target:
# buffers are added near the loads, and the last buffer of a chain is
# resized, after which the layout is routed again.

proc chain_end {name} {
    set last ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}_pad* [$inst getName]]} {
            set last $inst
        }
    }
    return $last
}

# A group's chain is lengthened in front of its loads until it comes
# within half a step of the target, and its last buffer is then resized to
# the nearest cell.
proc retrim {name loads measured target location} {
    global clock_trim_cells
    set start [plan_mean $measured]
    set end ""
    foreach load $loads {
        set driver [[[odb_pin $load] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ${name}_pad* [[$driver getInst] getName]]} {
            set end [[$driver getInst] getName]
        }
    }
    lassign [pad_to_target $name $loads $measured $target $location] added mean
    if {$added > 0} {
        set end $::plan_last_buffer
        if {[catch {$end getName} end]} {
            set end [get_full_name $::plan_last_buffer]
        }
    }
    if {$end eq ""} {
        return
    }
    set best [get_property [get_lib_cells -of_objects [get_cells $end]] name]
    set best_error [expr {abs($mean - $target)}]
    foreach cell $clock_trim_cells {
        replace_cell $end [lindex [get_lib_cells */$cell] 0]
        estimate_parasitics -placement
        set trial [plan_mean $measured]
        if {abs($trial - $target) < $best_error} {
            set best $cell
            set best_error [expr {abs($trial - $target)}]
        }
    }
    replace_cell $end [lindex [get_lib_cells */$best] 0]
    estimate_parasitics -placement
    puts [format "eco: %s from %.1f ps to %.1f against %.1f, %d buffers added, last buffer %s" $name $start \
        [plan_mean $measured] $target $added $best]
}

# The chain of buffers named after a group ends on the buffer whose loads
# are not its own kind; without a chain the group's own loads are used.
proc group_loads {name default} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match ${name}_pad* [$inst getName]]} {
            continue
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set loads {}
        set chained 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match ${name}_pad* [[$iterm getInst] getName]]} {
                set chained 1
            }
            lappend loads [sta_pin $iterm]
        }
        if {!$chained} {
            return $loads
        }
    }
    return $default
}

# GROUPS
# Each group is a chain name, the pins it drives without a chain, the sinks
# that are measured and a target in the plan's own measure.
set flat_file $report_dir/5_2_route_flat_clocks.txt
set_propagated_clock [all_clocks]
extract_both
set exclude [plan_excluded]
set core_sinks [sink_pins core_clk $exclude]
set groups {}
# The count's chain moves every divided tree, and the tree builder's plan
# gave a root chain of its own to each divided tree but the latest. The
# count is therefore judged on the tree without a root chain.
set latest ""
foreach clock $clock_divided_clocks {
    dict set divided_sinks $clock [sink_pins $clock {}]
    if {[chain_end ${clock}_root] eq ""} {
        set latest $clock
    }
}
if {$latest eq ""} {
    error "eco: every divided tree has a root chain, so none fixes the count"
}
if {[llength $clock_partition_pins] == 0} {
    # A partition's divided trees lead its own core tree by the plan's lead.
    set goal(core) ""
    set goal(divided) [expr {[plan_mean $core_sinks] + $clock_divided_lead}]
} else {
    # The top's figures and the partitions' are judged flat, at the midpoint
    # of early and late, so each target is this session's figure moved by
    # what the flat run found missing.
    set goal(core) [expr {[plan_mean $core_sinks] + $clock_top_core_total - [read_figure $flat_file nrb_top_core]}]
    set goal(divided) [expr {[plan_mean [dict get $divided_sinks $latest]] + $clock_divided_total \
        - [read_figure $flat_file nrb_top_$latest]}]
    foreach pin [get_pins $clock_partition_pins] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        set goal($instance) [expr {[plan_latency $pin] + $clock_core_total - [read_figure $flat_file ${instance}_core]}]
        lappend groups [list [string map {/ _} [get_full_name $pin]] $pin $pin $goal($instance)]
    }
}
if {$goal(core) ne ""} {
    # Without a chain the root's loads are the tree's own buffers on the tap.
    set root_loads {}
    foreach iterm [[branch_net $clock_tap_pin] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            lappend root_loads [sta_pin $iterm]
        }
    }
    lappend groups [list core_root $root_loads $core_sinks $goal(core)]
}
lappend groups [list count [get_pins $divider_clock_pins] [dict get $divided_sinks $latest] $goal(divided)]
foreach clock $clock_divided_clocks pin $divided_clock_pins {
    if {$clock ne $latest} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
        lappend groups [list ${clock}_root $loads [dict get $divided_sinks $clock] $goal(divided)]
    }
}

proc eco_route {} {
    global report_dir bottom_layer top_layer fill_cells
    remove_fillers
    detailed_placement
    global_route -congestion_report_file $report_dir/eco_congestion.rpt
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    hook route
    filler_placement $fill_cells
    global_connect
    extract_both
}

# ROUNDS
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set errors {}
    foreach group $groups {
        lassign $group name default measured target
        dict set errors $name [expr {$target - [plan_mean $measured]}]
    }
    puts "eco: round $round, off by [join [lmap {name error} $errors {format {%s %.1f} $name $error}] {, }]"
    set worst [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
    if {$worst <= $eco_tolerance} {
        break
    }
    estimate_parasitics -placement
    foreach group $groups {
        lassign $group name default measured target
        set error [dict get $errors $name]
        if {abs($error) <= $eco_tolerance} {
            continue
        }
        set loads [group_loads $name $default]
        retrim $name $loads $measured [expr {[plan_mean $measured] + $error}] [pins_centroid $loads]
    }
    eco_route
}

# EARLY LEAVES
# The partition's core window runs from its earliest register to the
# crossing flops, which the tree stage pads to the late edge. Routed, it
# came out 64 to 68 ps wide against 60, with some twenty leaves 10 to 23 ps
# under the mean. Each leaf whose registers sit before the
# window's goal from the latest gets at least one buffer, where its own
# latest register stays clear of the window's late edge, so the latest
# register does not move.
if {[info exists clock_window_goal]} {
    set latencies {}
    foreach pin $core_sinks {
        dict set latencies [get_full_name $pin] [plan_latency $pin]
    }
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
    set floor [expr {$latest - $clock_window_goal}]
    set leaves {}
    foreach pin $core_sinks {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set shifts {}
    dict for {net pins} $leaves {
        set values [lmap pin $pins {dict get $latencies [get_full_name $pin]}]
        set low [tcl::mathfunc::min {*}$values]
        if {$low >= $floor} {
            continue
        }
        set room [expr {$latest - 2.0 - [tcl::mathfunc::max {*}$values]}]
        if {$room >= 22.0} {
            dict set shifts $net [expr {min($room, max($floor - $low, 12.0))}]
        }
    }
    puts [format "eco: core window %.1f ps (%.1f to %.1f), %d leaves padded toward %.1f" \
        [expr {$latest - $earliest}] $earliest $latest [dict size $shifts] $floor]
    if {[dict size $shifts] > 0} {
        estimate_parasitics -placement
        set index 0
        dict for {net shift} $shifts {
            set pins [dict get $leaves $net]
            pad_to_target early_leaf_$index $pins $pins [expr {[plan_mean $pins] + $shift}] [pins_centroid $pins]
            incr index
        }
        eco_route
        set values [lmap pin $core_sinks {plan_latency $pin}]
        puts [format "eco: core window now %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# SETUP AFTER THE TRIM
# The trim delays clock roots and leaves after the route stage's repair. At
# the top a 26 ps chain on the core root left div_run 3.1 ps short into the
# divider count, which sits on the tap, so setup is repaired once more on
# the routed layout, a few cells at a time. Repair leaves the registers'
# thresholds alone, and div_run's SDFHx1 took 104 ps from clock to output,
# so the launch registers of paths still short then go to their SLVT twins,
# which share footprint and pins.
set trimmed_setup [worst_slack -max]
if {$trimmed_setup < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin {*}$few_cells_option
    eco_route
    set swapped {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell eq ""} {
            continue
        }
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^(SDFH\w+)_ASAP7_75t_(R|L)$} $master -> base vt] && [lsearch -exact $swapped [get_full_name $cell]] < 0} {
            replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
            lappend swapped [get_full_name $cell]
        }
    }
    puts [format "eco: setup after the trim %.1f ps, repaired to %.1f, %d launch registers to SLVT: %s" \
        $trimmed_setup [worst_slack -max] [llength $swapped] [join $swapped {, }]]
}

# TEST CONTROL TREES
# The route stage gives the flow's own cells on the scan_en and scan_mode
# trees four times drive, which repair leaves alone since both are constant.
# Rerouted here, a BUFx4 with 76 scan-enable loads reached 359 ps at SS
# against the 320 ps limit, so drivers of more than 16 loads get more. A
# buffer or inverter load counts half its drive: an INVx4 with 14 loads,
# an INVx11 among them, reached 396 ps at sign-off.
set resized 0
foreach port {scan_en scan_mode} {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set weight 0.0
        foreach load $loads {
            set load_master [get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name]
            if {[regexp {^(BUF|INV)x([0-9]+)} $load_master -> load_kind load_size]} {
                set weight [expr {$weight + max(1.0, $load_size / 2.0)}]
            } else {
                set weight [expr {$weight + 1.0}]
            }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            if {[string first / [get_full_name $cell]] < 0 && $weight > 16
                    && [regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
                set size [expr {$kind eq "BUF" ? ($weight > 32 ? "x12" : "x8") : ($weight > 32 ? "x11" : "x8")}]
                replace_cell $cell [lindex [get_lib_cells */${kind}${size}_ASAP7_75t_$vt] 0]
                incr resized
            }
        }
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $cell] name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
puts "eco: $resized drivers on the test control trees resized"
# The ports themselves drive the first net of each tree: an input held by
# case analysis gets no port buffer, and the port's net is held from the
# placement on. In the run of commit edf18dd the driving cell of the
# constraints (BUFx4) reached 341.8 ps at SS on the pclk root mux's select,
# 234 um from the scan_mode pin, against the 320 ps limit. Loads farther
# than test_port_reach from their port get a buffer of their own, placed
# near the port, a tenth of the way to their centroid, so that it drives
# the long wire. Placed at the centroid, a BUFx8 took the long wire on its
# own input and reached 370.6 ps there.
if {[info exists test_port_reach]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach port {scan_en scan_mode} {
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        set far {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin_box [$iterm getBBox]
            set distance [expr {(abs([$pin_box xCenter] - [$box xCenter]) + abs([$pin_box yCenter] - [$box yCenter])) / double($dbu)}]
            if {$distance > $test_port_reach} {
                lappend far [sta_pin $iterm]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set net [get_nets -of_objects [get_ports $port]]
        unset_dont_touch $net
        lassign [pins_centroid $far] far_x far_y
        set port_x [expr {[$box xCenter] / double($dbu)}]
        set port_y [expr {[$box yCenter] / double($dbu)}]
        set location [list [expr {$port_x + 0.1 * ($far_x - $port_x)}] [expr {$port_y + 0.1 * ($far_y - $port_y)}]]
        insert_buffer -load_pins $far -buffer_cell $test_port_buffer -location $location \
            -buffer_name ${port}_far -net_name ${port}_far_net
        set_dont_touch $net
        incr resized
        puts "eco: [llength $far] loads of $port farther than $test_port_reach um buffered: [join [lmap pin $far {get_full_name $pin}] {, }]"
    }
}
if {$resized > 0} {
    remove_fillers
    detailed_placement
    global_route -congestion_report_file $report_dir/eco_congestion.rpt
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    hook route
    filler_placement $fill_cells
    global_connect
    extract_both
}

# THRESHOLD RECOVERY
# SLVT may take at most 32 % of the cells. At the 151.2 um outline the
# partition came out of routing at 32.3 %, from threshold swaps in the tree
# stage's repair. Cells with room to spare go back to LVT, whose footprint
# and pins are the same, so no wire moves. The cells with the most setup
# slack go first, in batches, and a batch that costs the worst slack is taken
# back.
proc vt_share {} {
    set sl 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            continue
        }
        incr total
        if {$vt eq "SL"} {
            incr sl
        }
    }
    return [list $sl $total]
}

proc vt_candidates {margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
            continue
        }
        set lvt [get_lib_cells -quiet */[string range $master 0 end-2]L]
        if {$lvt eq ""} {
            continue
        }
        set slack ""
        set clock 0
        foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set clock 1
            }
            foreach property {slack_max_rise slack_max_fall} {
                set value [get_property $pin $property]
                if {$value ne "" && $value ne "INF" && ($slack eq "" || $value < $slack)} {
                    set slack $value
                }
            }
        }
        if {!$clock && $slack ne "" && $slack > $margin} {
            lappend found [list $slack [plain_name $inst] [lindex $lvt 0]]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

lassign [vt_share] sl total
set start_share [expr {100.0 * $sl / $total}]
if {$start_share > $slvt_goal} {
    set start_wns [worst_slack -max]
    set swapped 0
    set margin $vt_recovery_margin
    set batch_size $vt_recovery_batch
    while {100.0 * $sl / $total > $slvt_goal && $margin < 1000} {
        set need [expr {int(ceil($sl - $slvt_goal * $total / 100.0))}]
        set batch [lrange [vt_candidates $margin] 0 [expr {min($need, $batch_size) - 1}]]
        if {[llength $batch] == 0} {
            break
        }
        set undo {}
        foreach entry $batch {
            lassign $entry slack name lvt
            lappend undo [list $name [get_lib_cells -of_objects [get_cells $name]]]
            replace_cell $name $lvt
        }
        # A rejected batch is halved first: a few cells on one path can cost
        # the whole batch. The margin rises only once batches are small.
        if {[worst_slack -max] < $start_wns - 1.0} {
            foreach entry $undo {
                replace_cell {*}$entry
            }
            if {$batch_size > 25} {
                set batch_size [expr {$batch_size / 2}]
            } else {
                set margin [expr {$margin + 20}]
                set batch_size $vt_recovery_batch
            }
            puts "eco: a batch of [llength $batch] threshold swaps cost setup, taken back; batch now $batch_size, margin $margin ps"
            continue
        }
        incr swapped [llength $batch]
        incr sl -[llength $batch]
    }
    puts [format "eco: %d cells from SLVT to LVT, SLVT %.2f %% to %.2f %% of %d cells, worst setup %.1f ps to %.1f ps" \
        $swapped $start_share [expr {100.0 * $sl / $total}] $total $start_wns [worst_slack -max]]
    # The slower edges of swapped drivers put 15 partition pins over the
    # 320 ps slew limit at sign-off (396 ps at rebuffer462/A): repair mends
    # them, and the layout is routed again.
    if {$swapped > 0} {
        repair_design -slew_margin 10 -cap_margin 10
        eco_route
    }
}

# The shift-mode hold stage and the final reports follow on this database;
# the top's flat port check reads it with its parasitics.
save_stage 6_1_eco
file rename -force $build_dir/eco.spef $build_dir/6_1_eco.spef
