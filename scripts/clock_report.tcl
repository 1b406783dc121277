set ::env(MODE) func
set ::env(CORNER) slow
source scripts/flat_design.tcl

set core_target 650.0
set divided_target 765.0
set mean_tolerance 25.0
set partition_skew_limit 60.0
set level_skew_limit 120.0
set spread_limit 80.0

# SINKS
# The latency of a register clock pin is midway between its early and late
# arrival, counted from the block's core_clk pin. Memories and the divider
# count registers, which start the divided clocks, are not sinks of the tree.
proc sink_latencies {clock} {
    global macro_names unclocked
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $macro_names [get_property $cell ref_name]] >= 0} {
            continue
        }
        if {[string match *u_divider/count* [get_full_name $cell]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            dict set unclocked [get_full_name $pin] $clock
            continue
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc level_of {name} {
    if {[regexp {^(u_chan\d)/} $name -> instance]} {
        return $instance
    }
    return nrb_top
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

set failures 0
set lines {}
set unclocked {}
proc judge {text value limit} {
    global failures lines
    if {$value > $limit} {
        incr failures
        lappend lines "FAIL $text"
    } else {
        lappend lines "PASS $text"
    }
}

# Each level's clocks by family: the top's own and each partition's dividers.
set families {}
foreach level [concat nrb_top $partitions] {
    set suffix [expr {$level eq "nrb_top" ? "" : "_$level"}]
    dict set families $level [list core core_clk div2 div2_clk$suffix div4 div4_clk$suffix]
}

# INSERTION AND SKEW
# A register behind a divided clock's mux is reached by core_clk too, so it
# is counted only under the divided clock.
set divided_pins {}
foreach clock [all_clocks] {
    if {[get_name $clock] ne "core_clk"} {
        foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
            dict set divided_pins [get_full_name $pin] 1
        }
    }
}
set all_latency {}
set latency_of {}
foreach level [dict keys $families] {
    dict for {family clock} [dict get $families $level] {
        set pins {}
        dict for {pin latency} [sink_latencies $clock] {
            if {$family eq "core" && [dict exists $divided_pins $pin]} {
                continue
            }
            if {[level_of $pin] eq $level} {
                dict set pins $pin $latency
            }
        }
        if {[dict size $pins] == 0} {
            set registers [all_registers -clock $clock -edge_triggered]
            if {[llength [lsearch -all -inline [lmap cell $registers {level_of [get_full_name $cell]}] $level]] == 0} {
                lappend lines "INFO $level $clock: no registers"
            } else {
                incr failures
                lappend lines "FAIL $level $clock: registers but no propagated clock arrival"
            }
            continue
        }
        set latency_of [dict merge $latency_of $pins]
        dict lappend all_latency $family {*}[dict values $pins]
        lassign [stats [dict values $pins]] mean low high
        set target [expr {$family eq "core" ? $core_target : $divided_target}]
        set ranked [lsort -real -stride 2 -index 1 $pins]
        set text [format "%s %s: %d sinks, mean %.1f ps against %.0f +/- %.0f, earliest %.1f (%s), latest %.1f (%s)" \
            $level $clock [dict size $pins] $mean $target $mean_tolerance $low [lindex $ranked 0] $high [lindex $ranked end-1]]
        judge $text [expr {abs($mean - $target)}] $mean_tolerance
        if {$level ne "nrb_top"} {
            judge [format "%s %s: skew %.1f ps" $level $clock [expr {$high - $low}]] \
                [expr {$high - $low}] $partition_skew_limit
        } else {
            lappend lines [format "INFO %s %s: skew %.1f ps" $level $clock [expr {$high - $low}]]
        }
    }
}
# A register that no clock reaches at all (an open clock pin, or one tied
# off) is listed the same way.
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $macro_names [get_property $cell ref_name]] >= 0} {
        continue
    }
    if {![dict exists $clocked [get_full_name $pin]]} {
        dict set unclocked [get_full_name $pin] "no clock"
    }
}

# A register of a clock that has no arrival at its clock pin is an open or
# a break in the tree, and fails the report.
dict for {pin clock} $unclocked {
    incr failures
    lappend lines [expr {$clock eq "no clock" ? "FAIL $pin: a register that no clock reaches"
                         : "FAIL $pin: a register of $clock with no clock arrival"}]
}

dict for {family values} $all_latency {
    lassign [stats $values] mean low high
    judge [format "all levels %s: skew %.1f ps over %d sinks" $family [expr {$high - $low}] [llength $values]] \
        [expr {$high - $low}] $level_skew_limit
}

# CROSSING SPREAD
# Crossing flops are the registers at either end of the worst path to each
# endpoint of a core-to-divided or divided-to-core path.
foreach level [dict keys $families] {
    set clocks [dict get $families $level]
    set core [get_clocks [dict get $clocks core]]
    set divided [get_clocks [list [dict get $clocks div2] [dict get $clocks div4]]]
    set crossing {}
    foreach {from to} [list $core $divided $divided $core] {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
            foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
                if {[get_property $end is_port]} {
                    continue
                }
                set clock_pin [get_full_name [get_cells -of_objects $end]]/CLK
                if {[dict exists $latency_of $clock_pin] && [level_of $clock_pin] eq $level} {
                    dict set crossing $clock_pin [dict get $latency_of $clock_pin]
                }
            }
        }
    }
    if {[dict size $crossing] == 0} {
        lappend lines "INFO $level: no crossing flops"
        continue
    }
    lassign [stats [dict values $crossing]] mean low high
    judge [format "%s crossing flops: %d, spread %.1f ps (%.1f to %.1f)" $level [dict size $crossing] \
        [expr {$high - $low}] $low $high] [expr {$high - $low}] $spread_limit
}

# REPORT
set note [estimate_note]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/flat/clock_report.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "netlists $top_netlist $partition_netlist"
puts $report "parasitics $top_spef $partition_spef"
if {$note ne ""} {
    puts $report $note
}
foreach line $lines {
    puts $line
    puts $report $line
}
set summary "clock_report: [llength $lines] figures, $failures above target $note"
puts $report $summary
close $report
puts $summary
exit [expr {$failures > 0}]
