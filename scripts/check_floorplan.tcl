source flow/common.tcl
source flow/scan.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$stage.odb"}]
set failures 0
set checks 0

proc result {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Each check runs alone, so that one that cannot run fails without hiding the rest.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The edge of the die that a port lies on.
proc port_side {bterm} {
    lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
    lassign [box_microns [$bterm getBBox]] px0 py0 px1 py1
    set slack 0.1
    if {$py0 <= $y0 + $slack} {
        return south
    } elseif {$py1 >= $y1 - $slack} {
        return north
    } elseif {$px0 <= $x0 + $slack} {
        return west
    } elseif {$px1 >= $x1 - $slack} {
        return east
    }
    return inside
}

# The side of a macro on which its signal pins lie, after orientation.
proc pin_side {inst} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set sides [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
        set distance [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
                                  south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        dict incr sides $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

proc memories {} {
    global macro_names
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $macro_names [[$inst getMaster] getName]] >= 0} {
            lappend found $inst
        }
    }
    return $found
}

read_libraries
read_db $database
read_constraints
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

# PLACEMENT
check placement {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    result placement [expr {$unplaced == 0}] "$unplaced instances unplaced"
}

# UTILIZATION
# Partition cells, taps and macros over the core, held at placement to the
# target for the routed partition.
check utilization {
    report_figures $report_dir/check_floorplan_figures.txt
    set figures [open $report_dir/check_floorplan_figures.txt]
    set values [dict create {*}[read $figures]]
    close $figures
    set utilization [dict get $values utilization_pct]
    if {$level eq "nrb_chan"} {
        result utilization [expr {$utilization <= 62.0}] "$utilization % against 62 %"
    } else {
        result utilization 1 "$utilization % (no target at the top)"
    }
    set slvt [dict get $values vt_SL_pct]
    result slvt_share [expr {$slvt <= 32.0}] "$slvt % of cells against 32 %"
}

# KEEP-OUTS
check keep_outs {
    set intruders 0
    foreach macro [memories] {
        lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
        set x0 [expr {$x0 - $macro_halo + 0.01}]
        set y0 [expr {$y0 - $macro_halo + 0.01}]
        set x1 [expr {$x1 + $macro_halo - 0.01}]
        set y1 [expr {$y1 + $macro_halo - 0.01}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
            if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
                incr intruders
            }
        }
    }
    result keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a memory"
}

# MACROS
check macros {
    set faults {}
    if {$level eq "nrb_chan"} {
        set centres 0.0
        foreach index {0 1 2} {
            set inst [find_macro "u_buf$index/*" fakeram_256x64]
            lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
            if {abs($y0 - $core_y0) > 0.1} {
                lappend faults "u_buf$index not on the south edge"
            }
            set centres [expr {$centres + ($x0 + $x1) / 2.0}]
            if {[pin_side $inst] ne "west"} {
                lappend faults "u_buf$index pins face [pin_side $inst]"
            }
        }
        set offset [expr {$centres / 3.0 - ($core_x0 + $core_x1) / 2.0}]
        if {abs($offset) > $core_width / 10.0} {
            lappend faults "receive buffers [format %.1f $offset] um off the middle"
        }
        foreach engine {0 1} edge {west east} facing {east west} {
            foreach half {low high} {
                set inst [find_macro "*u_bfe$engine/u_rf_$half/*" fakeregfile_128x64]
                lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
                set on_edge [expr {$edge eq "west" ? abs($x0 - $core_x0) < 0.1 : abs($x1 - $core_x1) < 0.1}]
                if {!$on_edge} {
                    lappend faults "engine $engine $half register file not on the $edge edge"
                }
                if {[pin_side $inst] ne $facing} {
                    lappend faults "engine $engine $half register file pins face [pin_side $inst]"
                }
            }
        }
    } else {
        set orientations {}
        set previous_x1 ""
        foreach channel {0 1 2 3} {
            set partition [find_macro u_chan$channel nrb_chan]
            lappend orientations [$partition getOrient]
            lassign [box_microns [$partition getBBox]] x0 y0 x1 y1
            if {abs($y0 - $core_y0 - $port_band) > 0.1} {
                lappend faults "u_chan$channel not on the port band"
            }
            if {$previous_x1 ne "" && $x0 - $previous_x1 > 12.0} {
                lappend faults "channel west of u_chan$channel is [format %.2f [expr {$x0 - $previous_x1}]] um wide"
            }
            if {$previous_x1 ne "" && $x0 < $previous_x1} {
                lappend faults "u_chan$channel overlaps its west neighbour"
            }
            set previous_x1 $x1
            set staging [find_macro "u_stage$channel/*" fakeram_256x128]
            lassign [box_microns [$staging getBBox]] sx0 sy0 sx1 sy1
            if {$sx0 < $x0 || $sx1 > $x1 || $sy0 < $y1} {
                lappend faults "u_stage$channel not above u_chan$channel"
            }
            set facing [expr {$channel < 2 ? "east" : "west"}]
            if {[pin_side $staging] ne $facing} {
                lappend faults "u_stage$channel pins face [pin_side $staging]"
            }
        }
        if {[llength [lsort -unique $orientations]] != 1} {
            lappend faults "partitions in orientations $orientations"
        }
    }
    result macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : "places, edges and pin sides as planned"}]
}

# PIN SIDES
check pin_sides {
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side [port_side $bterm]
        if {$level eq "nrb_chan"} {
            set expected [expr {[string match rx_* $name] || [string match cmd_* $name] ? "south" : "north"}]
        } elseif {[regexp {^ch[0-3]_} $name]} {
            set expected south
        } elseif {[string match up_* $name]} {
            set expected north
        } else {
            set expected west
        }
        if {$side ne $expected} {
            lappend faults "$name on the $side edge"
        }
    }
    result pin_sides [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] ports: [join [lrange $faults 0 9] {; }]" : "every port on its planned edge"}]
}

# PIN ALIGNMENT
# At the top each PHY pin lies under the partition pin that it feeds.
if {$level eq "nrb_top"} {
    check pin_alignment {
        set misaligned 0
        set count 0
        foreach channel {0 1 2 3} {
            set partition [find_macro u_chan$channel nrb_chan]
            foreach iterm [$partition getITerms] {
                set port [partition_port $iterm]
                if {$port eq "" || ![regexp {^(rx|cmd)_} [[$iterm getMTerm] getName]]} {
                    continue
                }
                incr count
                lassign [box_microns [$iterm getBBox]] ix0 iy0 ix1 iy1
                lassign [box_microns [$port getBBox]] px0 py0 px1 py1
                if {abs(($ix0 + $ix1) / 2.0 - ($px0 + $px1) / 2.0) > 0.1} {
                    incr misaligned
                }
            }
        }
        result pin_alignment [expr {$misaligned == 0 && $count > 0}] "$misaligned of $count PHY pins off their partition pin"
    }
}

# ROUTING LAYERS
check routing_layers {
    set tech [ord::get_db_tech]
    lassign [split $signal_layers -] low high
    set highest [[$tech findLayer $high] getRoutingLevel]
    set top_layer [$block getMaxRoutingLayer]
    set faults {}
    if {$top_layer != $highest} {
        lappend faults "routing stops at level $top_layer, not $high"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                    lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[lsort -unique $supply_layers] ne $power_pin_layer} {
        lappend faults "supply pins on [lsort -unique $supply_layers], not $power_pin_layer"
    }
    result routing_layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "signals up to $high, supply pins on $power_pin_layer"}]
}

# SCAN CHAINS
# The scan pins and ports that a net reaches through buffers and inverters,
# which placement puts on long chain links.
proc chain_ends {net} {
    set ends {}
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                lappend ends [list inst $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $ends
}

# Each chain is followed from its scan input through the SI pins to its scan
# output. Every scan flop must lie on exactly one chain, a change of clock
# source must pass a lockup latch, and no chain may take in a synchronizer's
# first stage.
check chains {
    set faults {}
    set seen [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$chain_base + $chain}]
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set previous_root ""
        set after_lockup 0
        set reached_out 0
        while 1 {
            set ends [chain_ends $net]
            set cells [lsearch -all -inline -index 0 $ends inst]
            if {[lsearch -exact $ends [list port "scan_out\[$port\]"]] >= 0} {
                set reached_out 1
            }
            if {[llength $cells] > 1} {
                lappend faults "chain $port forks at [$net getName]"
            }
            if {[llength $cells] == 0} {
                break
            }
            set inst [lindex [lindex $cells 0] 1]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set after_lockup 1
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                lappend faults "chain $port loops at [plain_name $inst]"
                break
            }
            dict set seen [$inst getName] $port
            foreach pattern $scan_exclude {
                if {[string match $pattern [plain_name $inst]]} {
                    lappend faults "chain $port takes in [plain_name $inst]"
                }
            }
            set root [clock_root $inst]
            if {$previous_root ne "" && $root ne $previous_root && !$after_lockup} {
                lappend faults "chain $port changes clock at [plain_name $inst] without a lockup latch"
            }
            set previous_root $root
            set after_lockup 0
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $port ends open at [plain_name $inst]"
                break
            }
        }
        if {!$reached_out} {
            lappend faults "chain $port does not reach scan_out\[$port\]"
        }
        lappend lengths $length
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
            if {![dict exists $seen [$inst getName]]} {
                lappend faults "[plain_name $inst] on no chain"
            }
        }
    }
    result chains [expr {[llength $faults] == 0 && $scan_flops > 0}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : "$chain_count chains of $lengths flops, $scan_flops scan flops"}]
}

# SCAN ENABLE
check scan_enable {
    set faults {}
    foreach port {scan_en scan_mode} {
        set net [[$block findBTerm $port] getNet]
        set pending [list $net]
        set visited [dict create]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF|DLL|DHL)} $master] && [[$iterm getMTerm] getName] in {D SI}} {
                    lappend faults "$port reaches the data pin of [plain_name $inst]"
                } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    result scan_enable [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "scan_en and scan_mode reach no chain through their buffer trees"}]
}

puts "check_floorplan $level $stage: $checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
    exit 1
}
