# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# Flops with an asynchronous reset have no scan twin and stay out of the chains.
proc swap_scan_flops {} {
    global scan_exclude
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set plain [plain_name $inst]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set skip 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $plain]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# The clock source of a register: its clock net traced back through clock
# gates and buffers to a port or to the first other cell.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return "[plain_name $cell]/[[$driver getMTerm] getName]"
        }
    }
    return [$net getName]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The clock family of a flop: the first of scan_families whose root pattern
# matches its clock source, else "core". Families are clocks with no timed
# paths between them, so they never share a chain.
proc clock_family {root} {
    global scan_families
    foreach {family pattern} $scan_families {
        if {[string match $pattern $root]} {
            return $family
        }
    }
    return core
}

# Chains of each family, in proportion to its flops and at least one.
proc family_chains {counts} {
    global chain_count
    set total 0
    dict for {family count} $counts {
        incr total $count
    }
    set chains [dict create]
    set largest ""
    set given 0
    dict for {family count} $counts {
        set share [expr {max(1, round(double($chain_count) * $count / $total))}]
        dict set chains $family $share
        incr given $share
        if {$largest eq "" || $count > [dict get $counts $largest]} {
            set largest $family
        }
    }
    dict incr chains $largest [expr {$chain_count - $given}]
    return $chains
}

# SCAN STITCH
# The flops of each clock family are cut into vertical strips of equal count,
# one chain a strip. A chain runs down the west half of its strip and back up
# the east half, so it starts and ends near the north edge. Flops of one clock
# source follow each other, and a lockup latch on the earlier clock joins two
# sources.
proc stitch_scan_chains {} {
    global chain_count chain_base lockup_cell
    set db [ord::get_db]
    set block [ord::get_db_block]
    set families [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set location [$inst getLocation]
            set root [clock_root $inst]
            dict lappend families [clock_family $root] [list $inst [lindex $location 0] [lindex $location 1] $root]
        }
    }
    set counts [dict map {family flops} $families {llength $flops}]
    set strips {}
    dict for {family share} [family_chains $counts] {
        set flops [lsort -integer -index 1 [dict get $families $family]]
        set total [llength $flops]
        for {set index 0} {$index < $share} {incr index} {
            set first [expr {$index * $total / $share}]
            set last [expr {($index + 1) * $total / $share - 1}]
            lappend strips [list $family [lrange $flops $first $last]]
        }
    }
    set lockups 0
    set report {}
    set chain 0
    foreach entry $strips {
        lassign $entry family strip
        set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 1]
        set ordered {}
        foreach root [lsort -unique [lmap flop $strip {lindex $flop 3}]] {
            set down {}
            set up {}
            foreach flop $strip {
                if {[lindex $flop 3] ne $root} {
                    continue
                }
                if {[lindex $flop 1] < $middle} {
                    lappend down $flop
                } else {
                    lappend up $flop
                }
            }
            set ordered [concat $ordered [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]]
        }

        set port [expr {$chain_base + $chain}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
        set previous_inst ""
        set previous_root ""
        foreach flop $ordered {
            lassign $flop inst x y root
            if {$previous_inst ne "" && $root ne $previous_root} {
                set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_${port}_$lockups"]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set location [$previous_inst getLocation]
                $latch setLocation [lindex $location 0] [lindex $location 1]
                $latch setPlacementStatus PLACED
                set previous [output_net $latch Q]
                incr lockups
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            set previous_inst $inst
            set previous_root $root
        }
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_dead_drivers $tied
        lappend report "chain $port ($family): [llength $ordered] flops, [llength [lsort -unique [lmap flop $ordered {lindex $flop 3}]]] clock sources"
        incr chain
    }
    puts "scan: [llength $strips] chains, $lockups lockup latches"
    foreach line $report {
        puts "scan: $line"
    }
}

# The constant that drove a scan output before stitching, with its buffers,
# once nothing else reads it.
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
        return
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        remove_dead_drivers $input
    } elseif {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
    }
}
