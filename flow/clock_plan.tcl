# Clock plan: latencies from the block pin set to the plan's targets after
# the tree builder has balanced each tree at its own natural latency. Every
# figure here is the midpoint of early and late arrival at the slow corner,
# which with the constraints' uniform 0.95 and 1.05 derates is the late
# arrival over 1.05.

proc plan_latency {pin} {
    set late [clock_arrival $pin max]
    if {$late eq ""} {
        return ""
    }
    return [expr {$late / 1.05}]
}

proc plan_mean {pins} {
    set values {}
    foreach pin $pins {
        set latency [plan_latency $pin]
        if {$latency eq ""} {
            error "clock plan: no clock arrival at [get_full_name $pin]"
        }
        lappend values $latency
    }
    if {[llength $values] == 0} {
        error "clock plan: no sinks to measure"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc odb_pin {pin} {
    return [[ord::get_db_block] findITerm [get_full_name $pin]]
}

proc sta_pin {iterm} {
    return [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
}

proc is_macro_pin {pin} {
    set iterm [odb_pin $pin]
    return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

proc inst_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc pins_centroid {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[odb_pin $pin] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set count [llength $pins]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# The net below a pin, followed down through buffers with a single load to
# the first net that branches.
proc branch_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set net [[$block findITerm $name] getNet]
    }
    while 1 {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
    }
}

# Delay buffers are added one at a time in front of the same loads until the
# measured mean comes within half a step of the target. The step is measured
# on each buffer, so the chain adapts to what it drives.
proc pad_to_target {name loads measured target {location {}} {cell ""}} {
    global clock_pad_cell
    if {$cell eq ""} {
        set cell $clock_pad_cell
    }
    set step 20.0
    set added 0
    set mean [plan_mean $measured]
    while {$target - $mean > $step / 2.0} {
        if {$added >= 40} {
            error "clock plan: $name still at [format %.1f $mean] ps after 40 buffers, target $target"
        }
        set options [list -load_pins $loads -buffer_cell $cell -buffer_name ${name}_pad \
            -net_name ${name}_pad_net -load_pins_on_diff_nets]
        if {$location ne ""} {
            lappend options -location $location
        }
        set ::plan_last_buffer [insert_buffer {*}$options]
        estimate_parasitics -placement
        set before $mean
        set mean [plan_mean $measured]
        set step [expr {$mean - $before}]
        # A buffer gives 15 ps or more here. Less means that the chain
        # reaches only part of the sinks that are measured.
        if {$step < 8.0} {
            error "clock plan: a buffer on $name moved its sinks by [format %.1f $step] ps only"
        }
        incr added
    }
    puts [format "clock plan: %s %d buffers, mean %.1f ps, target %.1f" $name $added $mean $target]
    return [list $added $mean]
}

# SINKS
proc sink_pins {clock exclude} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $exclude $name] || [is_macro_pin $pin]} {
            continue
        }
        lappend found $pin
    }
    return $found
}

proc crossing_pins {core divided exclude} {
    set found {}
    foreach {from to} [list $core $divided $divided $core] {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_property $end is_port]} {
                    continue
                }
                set cell [get_cells -of_objects $end]
                set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {$clock_pin eq "" || [dict exists $exclude [get_full_name $clock_pin]]} {
                    continue
                }
                dict set found [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $found]
}

proc clock_plan_figures {file} {
    global clock_divided_clocks clock_partition_pins
    set exclude [plan_excluded]
    global clock_tap_pin
    # A partition's figures count from its pin, after the driver that its
    # constraints put on the port, as the top's tree sees them.
    set origin 0.0
    if {[llength [get_ports -quiet $clock_tap_pin]] == 1} {
        set origin [plan_latency [get_ports $clock_tap_pin]]
    }
    set out [open $file w]
    set core [sink_pins core_clk $exclude]
    puts $out [format "core_mean_ps %.1f" [expr {[plan_mean $core] - $origin}]]
    puts $out "core_sinks [llength $core]"
    foreach clock $clock_divided_clocks {
        set pins [sink_pins $clock {}]
        puts $out [format "%s_mean_ps %.1f" $clock [expr {[plan_mean $pins] - $origin}]]
    }
    puts $out [format "port_driver_ps %.1f" $origin]
    foreach pin $clock_partition_pins {
        foreach macro_pin [get_pins $pin] {
            puts $out [format "pin %s %.1f" [get_full_name $macro_pin] [plan_latency $macro_pin]]
        }
    }
    close $out
}

# Registers of the divided clocks, the divider count and the registers into
# it stand outside the core family.
proc plan_excluded {} {
    global clock_divided_clocks divider_clock_pins early_clock_registers
    set exclude {}
    foreach clock $clock_divided_clocks {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set exclude [get_full_name $pin] 1
        }
    }
    foreach pin [get_pins $divider_clock_pins] {
        dict set exclude [get_full_name $pin] 1
    }
    foreach pattern $early_clock_registers {
        foreach pin [get_pins $pattern/CLK] {
            dict set exclude [get_full_name $pin] 1
        }
    }
    return $exclude
}

proc read_figure {file name} {
    if {![file exists $file]} {
        error "clock plan: $file is missing"
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $name} {
            return [lindex $line 1]
        }
    }
    error "clock plan: no $name in $file"
}

# Nets from a pin back to the registers that drive it, through combinational
# cells only.
proc source_nets {name} {
    set found {}
    set queue [list [[[ord::get_db_block] findITerm $name] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} {
            continue
        }
        lappend found $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $found
}

# A chain ends within half a step of its target. Its last buffer then takes
# whichever size or threshold of buffer comes nearest.
proc pad_chain {name loads measured target location} {
    global clock_trim_cells
    lassign [pad_to_target $name $loads $measured $target $location] added mean
    if {$added == 0} {
        return
    }
    set inst $::plan_last_buffer
    if {[catch {$inst getName} inst_name]} {
        set inst_name [get_full_name $inst]
    }
    set best [get_property [get_lib_cells -of_objects [get_cells $inst_name]] name]
    set best_error [expr {abs($mean - $target)}]
    foreach cell $clock_trim_cells {
        replace_cell $inst_name [lindex [get_lib_cells */$cell] 0]
        estimate_parasitics -placement
        set trial [plan_mean $measured]
        if {abs($trial - $target) < $best_error} {
            set best $cell
            set best_error [expr {abs($trial - $target)}]
        }
    }
    replace_cell $inst_name [lindex [get_lib_cells */$best] 0]
    estimate_parasitics -placement
    puts [format "clock plan: %s ends on %s, mean %.1f ps, target %.1f" $name $best [plan_mean $measured] $target]
}

# SHIFT-MODE LEGS
# The register clock pins that a net reaches through buffers, inverters and
# clock gates.
proc tree_clock_pins {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [get_pins [plain_name $inst]/CLK]
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin max]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
