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

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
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

# Cell counts, Vt shares and utilization of the placed block.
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
proc partition_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
        return ""
    }
    return [lindex $bterms 0]
}

# Nets that run from a port straight to a pin of a hardened partition.
proc pass_through_nets {} {
    global partition_names
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $partition_names [[$inst getMaster] getName]] < 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[partition_port $iterm] ne ""} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}
