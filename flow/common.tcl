source flow/platform.tcl

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/$level/level.tcl

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# The tool's own extras are kept out of the flow and sourced here when present.
# The router's option for a setup repair that changes only the cells of
# failing paths, given by the make include; empty, repair sizes every cell.
set few_cells_option [expr {[info exists ::env(PNR_FEW_CELLS)] ? $::env(PNR_FEW_CELLS) : ""}]

proc hook {name} {
    if {[info exists ::env(PNR_HOOKS)]} {
        set file $::env(PNR_HOOKS)/$name.tcl
        if {[file exists $file]} {
            uplevel #0 [list source $file]
        }
    }
}

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs macro_libs level_lefs level_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
        read_lef $lef
    }
    foreach lib [concat [cell_libs SS] $macro_libs $level_libs] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    hook constraints
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
}

# Slow and fast corners in one session, for hold repair after the clock tree.
proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs macro_libs level_lefs level_libs
    define_corners slow fast
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
        read_lef $lef
    }
    foreach corner {slow fast} kit_corner {SS FF} {
        set views [string map [list _slow.lib _$corner.lib] $level_libs]
        foreach lib [concat [cell_libs $kit_corner] $macro_libs $views] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage_corners {stage} {
    global build_dir
    read_corner_libraries
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
}

# Extracted parasitics, written and read back for both corners. Timing in
# the session that extracted them, before they are read back, put the top's
# clock pins some 290 ps early (443 ps against 730 ps on up_phase's register).
proc extract_both {} {
    global platform_dir build_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
}

# Worst setup slack of each clock, in ps, as a dict.
proc clock_slacks {} {
    set slacks [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            dict set slacks $name none
        } else {
            dict set slacks $name [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    return $slacks
}

# Cell counts, Vt shares and utilization of the block, fill left out.
proc report_figures {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set taps 0
    set flops 0
    set scan_flops 0
    set cell_area 0.0
    set macro_area 0.0
    set vt_count [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} {
            incr taps
            continue
        }
        incr cells
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flops
        }
        if {[string match SDFH* $name]} {
            incr scan_flops
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            dict incr vt_count $vt
        }
    }
    set out [open $file w]
    puts $out "core_area_um2 [format %.1f $core_area]"
    puts $out "cells $cells"
    puts $out "taps $taps"
    puts $out "flops $flops"
    puts $out "scan_flops $scan_flops"
    puts $out "cell_area_um2 [format %.1f $cell_area]"
    puts $out "macro_area_um2 [format %.1f $macro_area]"
    puts $out "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
    foreach vt {L R SL} {
        puts $out "vt_${vt}_pct [format %.2f [expr {100.0 * [dict get $vt_count $vt] / max($cells, 1)}]]"
    }
    dict for {clock slack} [clock_slacks] {
        puts $out "wns_${clock}_ps $slack"
    }
    puts $out "wns_ps [format %.1f [worst_slack -max]]"
    puts $out "tns_ps [format %.1f [total_negative_slack -max]]"
    puts $out "hold_ps [format %.1f [worst_slack -min]]"
    close $out
}

# Instance names as the constraints write them, without the escapes of the flat netlist.
proc plain_name {inst} {
    return [string map {\\/ /} [$inst getName]]
}

# The one macro whose instance name and master match.
proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Macro origins on the site grid of the core rows.
proc snap_x {x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    return [expr {$x0 + round(($x - $x0) / 0.054) * 0.054}]
}

proc snap_y {y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    return [expr {$y0 + round(($y - $y0) / 0.54) * 0.54}]
}

# The top port on the other end of a partition pin's net.
# The port that a partition pin meets, straight or through one port buffer.
proc partition_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] == 1 && [llength $iterms] == 1} {
        return [lindex $bterms 0]
    }
    if {[llength $bterms] != 0 || [llength $iterms] != 2} {
        return ""
    }
    foreach other $iterms {
        set buffer [$other getInst]
        if {$buffer eq [$iterm getInst] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        foreach pin [$buffer getITerms] {
            set outer [$pin getNet]
            if {$pin eq $other || [$pin getSigType] ne "SIGNAL" || $outer eq "NULL" || $outer eq $net} {
                continue
            }
            if {[llength [$outer getBTerms]] == 1 && [llength [$outer getITerms]] == 1} {
                return [lindex [$outer getBTerms] 0]
            }
        }
    }
    return ""
}

# Clock arrival at a register's clock pin, late or early, in ps.
proc clock_arrival {pin which} {
    set value [get_property $pin arrival_${which}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

proc window {values} {
    if {[llength $values] == 0} {
        return {none none}
    }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Insertion from the block's clock pin, skew and the spread between the core
# and divided flops that talk to each other, by late arrivals at the slow corner.
proc report_clock_figures {file} {
    set out [open $file w]
    # A register behind a clock mux is listed under the master clock too, so
    # it is counted only under the divided clock.
    set divided_pins {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne "core_clk"} {
            foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
                lappend divided_pins [get_full_name $pin]
            }
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set late {}
        foreach pin [all_registers -clock $name -clock_pins] {
            if {$name eq "core_clk" && [lsearch -exact $divided_pins [get_full_name $pin]] >= 0} {
                continue
            }
            set value [clock_arrival $pin max]
            if {$value ne ""} {
                lappend late $value
            }
        }
        lassign [window $late] low high
        if {$low eq "none"} {
            puts $out "clock $name sinks 0"
            continue
        }
        puts $out [format "clock %s sinks %d insertion %.1f to %.1f skew %.1f" \
            $name [llength $late] $low $high [expr {$high - $low}]]
    }

    foreach divided {div2_clk div4_clk} {
        if {[llength [get_clocks -quiet $divided]] == 0} {
            continue
        }
        set core_pins {}
        set divided_pins {}
        foreach {from to} [list core_clk $divided $divided core_clk] {
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
                set launch [get_property $path startpoint]
                set capture [get_property $path endpoint_clock_pin]
                if {$launch eq "" || $capture eq ""} {
                    continue
                }
                if {$from eq "core_clk"} {
                    lappend core_pins $launch
                    lappend divided_pins $capture
                } else {
                    lappend divided_pins $launch
                    lappend core_pins $capture
                }
            }
        }
        set core_late {}
        set divided_early {}
        foreach pin $core_pins {
            set value [clock_arrival $pin max]
            if {$value ne "" && [get_property $pin is_register_clock]} {
                lappend core_late $value
            }
        }
        foreach pin $divided_pins {
            set value [clock_arrival $pin max]
            if {$value ne "" && [get_property $pin is_register_clock]} {
                lappend divided_early $value
            }
        }
        lassign [window $core_late] core_low core_high
        lassign [window $divided_early] divided_low divided_high
        if {$core_low eq "none" || $divided_low eq "none"} {
            puts $out "crossing core_clk $divided none"
            continue
        }
        set spread [expr {max($core_high, $divided_high) - min($core_low, $divided_low)}]
        puts $out [format "crossing core_clk %s flops %d/%d core %.1f to %.1f divided %.1f to %.1f spread %.1f" \
            $divided [llength [lsort -unique $core_late]] [llength $divided_early] \
            $core_low $core_high $divided_low $divided_high $spread]
    }
    close $out
}

# What the flow check holds a routed level to, one line per finding.
proc write_flow_checks {file drc_report} {
    set block [ord::get_db_block]
    set out [open $file w]

    # PLACEMENT
    if {[catch {check_placement} message]} {
        puts $out "placement\t$message"
    }

    # SUPPLIES AND WIRES
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                puts $out "supply\t[plain_name $inst]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [$net getWire] eq "NULL"} {
            puts $out "unrouted\t[$net getName]"
        }
    }

    # ROUTER DRC
    if {[file exists $drc_report]} {
        set source [open $drc_report]
        foreach line [split [read $source] \n] {
            if {[regexp {^\s*violation type:\s*(.*)$} $line -> rule]} {
                puts $out "drc\t$rule"
            }
        }
        close $source
    } else {
        puts $out "drc\tno report"
    }

    # TIMING
    foreach corner {slow fast} {
        foreach delay {max min} check {setup hold} {
            foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set endpoint [get_full_name [get_property $path endpoint]]
                puts $out "$check\t$corner\t$endpoint\t[format %.1f [get_property $path slack]]"
            }
        }
    }
    close $out
}
