source flow/common.tcl
source flow/scan.tcl
# A functional ECO on the released routed top. The patch (flow/eco_patch.py)
# lists the new cells and the pins that change. Existing cells keep their
# places and the released clock tree keeps its cells. New registers take the
# nearest leaf of their clock's existing tree and join the nearest chain.
set work $build_dir/eco
file mkdir $work
read_corner_libraries
read_db $build_dir/release.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The router keeps the released guides of every net it is not given again.
# The channels south of the staging RAMs are full in the release, and new
# nets routed through them left the detailed router hundreds of shorts on
# M6, so the global router sees them at a third of their capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set region [list [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu) - 5}] \
            [expr {[$box xMax] / double($dbu) + 5}] [expr {[$box yMin] / double($dbu) + 1}]]
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 0.67
        }
    }
}
global_route -start_incremental

# NAMES
# The database escapes the separators of flattened names.
proc bare {name} {
    return [string map {\\ ""} $name]
}

proc escaped {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [bare [$inst getName]] $inst
}
set released_nets [dict create]
foreach net [$block getNets] {
    dict set released_nets [$net getName] $net
}

proc existing {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "eco: no instance $name in the released top"
    }
    return [dict get $instances $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {master} {
    return [regexp {^(FILLER|DECAP)} [$master getName]]
}

set released_places [dict create]
foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} {
        dict set released_places [$inst getName] [list $inst {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Every step that can place a cell is followed by this check.
proc check_released_places {step} {
    set moved {}
    dict for {name place} $::released_places {
        lassign $place inst x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
    puts "eco: after $step, [llength $moved] released cells moved [lrange $moved 0 9]"
    return [llength $moved]
}


# Each input port of the release drives one buffer by the pin. New loads
# join the buffer's output, so the port's load stays as released.
proc port_buffer {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getIoType] ne "INPUT"} {
        return ""
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# PATCH
set patch {}
set source [open $work/patch.tsv]
foreach line [split [string trimright [read $source] \n] \n] {
    lappend patch [split $line \t]
}
close $source

# EXPORT
set out [open $work/rows.tsv w]
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    puts $out "[$row getName] $x $y [$row getOrient] [$row getSiteCount] [$site getWidth] [$site getHeight]"
}
close $out
set out [open $work/instances.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "block" : ([is_fill $master] ? "fill" : "cell")}]
    set box [$inst getBBox]
    puts $out "$kind [$inst getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [bare [$inst getName]]"
}
close $out
set out [open $work/masters.tsv w]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        puts $out "[$master getName] [$master getWidth]"
    }
}
close $out

# The places of everything the patch names.
set out [open $work/anchors.tsv w]
set clock_sources {}
foreach entry $patch {
    set kind [lindex $entry 0]
    if {$kind eq "pin"} {
        set endpoint [lindex $entry 3]
    } elseif {$kind eq "rewire"} {
        lassign [center [existing [lindex $entry 1]]] x y
        puts $out "inst [lindex $entry 1]\t$x\t$y"
        continue
    } elseif {$kind eq "port"} {
        set box [[$block findBTerm [lindex $entry 1]] getBBox]
        puts $out "port [lindex $entry 1]\t[$box xCenter]\t[$box yCenter]"
        continue
    } else {
        continue
    }
    switch [lindex $endpoint 0] {
        pin {
            lassign [center [existing [lindex $endpoint 1]]] x y
        }
        port {
            set buffer [port_buffer [lindex $endpoint 1]]
            if {$buffer ne ""} {
                lassign [center $buffer] x y
            } else {
                set box [[$block findBTerm [lindex $endpoint 1]] getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
        }
        net {
            set net [$block findNet [lindex $endpoint 1]]
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                lassign [center [$iterm getInst]] ix iy
                lappend xs $ix
                lappend ys $iy
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
        clock {
            lappend clock_sources $endpoint
            continue
        }
        default {
            continue
        }
    }
    puts $out "$endpoint\t$x\t$y"
}
close $out

# Sinks under each clock source, through its buffers but not past another gate.
set out [open $work/clock_sinks.tsv w]
foreach endpoint [lsort -unique $clock_sources] {
    lassign $endpoint kind driver pin
    set nets [list [[[existing $driver] findITerm $pin] getNet]]
    set count 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [center $inst] x y
                puts $out "$endpoint\t[bare [$inst getName]]\t$x\t$y\t[$net getName]"
                incr count
            }
        }
    }
    if {$count == 0} {
        error "eco: no register sinks under $endpoint"
    }
}
close $out

# Scan flops with their clock source and scan enable net.
set out [open $work/scan_flops.tsv w]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        puts $out "[bare [$inst getName]]\t$x\t$y\t[clock_root $inst]\t[[[$inst findITerm SE] getNet] getName]"
    }
}
close $out

# NEW CELLS
# Registers are made as the scan flop of the same drive and threshold.
set nets [dict create]
set touched [dict create]
set held_nets [dict create]
proc patch_net {endpoint} {
    global block nets touched
    switch [lindex $endpoint 0] {
        new {
            set name [lindex $endpoint 1]
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block [escaped $name]]
            }
            set net [dict get $nets $name]
        }
        pin {
            set iterm [[existing [lindex $endpoint 1]] findITerm [lindex $endpoint 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[bare [[$iterm getInst] getName]]_[lindex $endpoint 2]"]
                $iterm connect $net
            }
        }
        port {
            set buffer [port_buffer [lindex $endpoint 1]]
            if {$buffer ne ""} {
                set net [[$buffer findITerm Y] getNet]
            } else {
                set net [[$block findBTerm [lindex $endpoint 1]] getNet]
            }
        }
        net {
            set net [$block findNet [lindex $endpoint 1]]
        }
        default {
            error "eco: unknown endpoint $endpoint"
        }
    }
    return [open_net $net]
}

# Port, clock and scan nets are dont_touch in the release, so they are
# opened for the edit and closed again before routing.
proc open_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held_nets [$net getName] $net
    }
    dict set ::touched [$net getName] $net
    return $net
}

set added {}
set new_registers {}
foreach entry $patch {
    if {[lindex $entry 0] ne "cell"} {
        continue
    }
    lassign $entry kind name master_name
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        set master_name SDFHx${drive}_ASAP7_75t_$vt
        lappend new_registers $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    dict set instances $name $inst
    lappend added $inst
}

# FANOUT
# A released net that takes many new loads drives them through one new
# buffer, since repair may not touch released nets. The buffer is placed
# at its loads after they are.
set fanout_loads 4
set counts [dict create]
foreach entry $patch {
    lassign $entry kind name pin endpoint
    if {$kind eq "pin" && [lindex $endpoint 0] in {pin net port} && $pin ne "CLK"} {
        dict incr counts $endpoint
    }
}
set fanout_buffers [dict create]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
dict for {endpoint count} $counts {
    if {$count < $fanout_loads} {
        continue
    }
    set index [dict size $fanout_buffers]
    set buffer [odb::dbInst_create $block $buffer_master eco_fanout_$index]
    [$buffer findITerm A] connect [patch_net $endpoint]
    set net [odb::dbNet_create $block eco_fanout_net_$index]
    [$buffer findITerm Y] connect $net
    dict set touched [$net getName] $net
    dict set fanout_buffers $endpoint [list $buffer $net]
    lappend added $buffer
}

foreach entry $patch {
    if {[lindex $entry 0] ne "pin"} {
        continue
    }
    lassign $entry kind name pin endpoint
    if {[lindex $endpoint 0] eq "clock" || ($pin eq "CLK" && [lindex $endpoint 0] eq "port")} {
        continue
    }
    if {[dict exists $fanout_buffers $endpoint] && $pin ne "CLK"} {
        [[existing $name] findITerm $pin] connect [lindex [dict get $fanout_buffers $endpoint] 1]
    } else {
        [[existing $name] findITerm $pin] connect [patch_net $endpoint]
    }
}
foreach entry $patch {
    lassign $entry kind name pin endpoint
    if {$kind eq "rewire"} {
        set iterm [[existing $name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            open_net $old
        }
        $iterm disconnect
        $iterm connect [patch_net $endpoint]
    } elseif {$kind eq "port"} {
        error "eco: output port [lindex $entry 1] changes, which this script does not do"
    }
}
set out [open $work/new_roots.tsv w]
foreach entry $patch {
    lassign $entry kind name pin endpoint
    if {$kind eq "pin" && $pin eq "CLK" && [lsearch -exact $new_registers $name] >= 0} {
        lassign $endpoint source driver driver_pin
        set inst [existing $driver]
        set root [expr {[string match ICG* [[$inst getMaster] getName]] ? [clock_root $inst] : "[plain_name $inst]/$driver_pin"}]
        puts $out "$name\t$root"
    }
}
close $out

# PLACEMENT
exec python3 flow/eco_place.py $work >@ stdout 2>@ stderr
set source [open $work/fill_removed.tsv]
set removed 0
foreach id [split [string trim [read $source]] \n] {
    if {$id ne ""} {
        odb::dbInst_destroy [odb::dbInst_getInst $block $id]
        incr removed
    }
}
close $source
set source [open $work/placement.tsv]
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] name x y orient
    set inst [existing $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
close $source
dict for {endpoint item} $fanout_buffers {
    lassign $item buffer net
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
}
check_released_places placement
puts "eco: [llength $added] cells added, [dict size $fanout_buffers] of them fanout buffers,\
    $removed fill cells under them removed"

# CLOCK AND SCAN
set source [open $work/clock_leaves.tsv]
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] name net_name
    [[existing $name] findITerm CLK] connect [open_net [$block findNet $net_name]]
}
close $source

# A new flop goes into the chain just ahead of the flop named with it: it
# takes that flop's scan input net and drives its scan input.
set source [open $work/scan_insert.tsv]
set stitched 0
foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] name following enable
    set inst [existing $name]
    set input [[existing $following] findITerm SI]
    set chain_net [open_net [$input getNet]]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "eco_[bare $name]_QN"]
        [$inst findITerm QN] connect $output
    }
    $input disconnect
    $input connect [open_net $output]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [open_net [$block findNet $enable]]
    incr stitched
}
close $source
puts "eco: $stitched flops stitched into the chains"

dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

# REPAIR
# Sizing and buffering on the new cells and nets, and buffering on released
# signal nets that took new loads, since their drivers can't be sized.
# Every released cell and every other released net is dont_touch for it,
# and every released cell is locked while the new ones are legalized.
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}

proc protect_released {free_signals} {
    global block new_cells released_nets bufferable
    set protected {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]] && ![is_fill [$inst getMaster]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend protected $inst
        }
    }
    dict for {name net} $released_nets {
        if {($free_signals || [dict exists $bufferable $name]) && [$net getSigType] eq "SIGNAL"} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend protected $net
        }
    }
    return $protected
}

# Cells from before a repair are locked through it and the legalization
# that follows, since repair also legalizes near its own cells: the
# released ones always, and the ECO's own once they are routed.
proc lock_cells {before lock_new} {
    global block new_cells
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ($lock_new || ![dict exists $new_cells $name])} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

# Repair's new cells join the new ones, and the nets of cells that it added
# or resized join the touched ones.
proc legalize_repair {before protected statuses} {
    global block new_cells touched
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_fill [$inst getMaster]]} {
            continue
        }
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
        if {![dict exists $before $name]} {
            dict set new_cells $name 1
        }
        if {$changed} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    foreach object $protected {
        $object setDoNotTouch 0
    }
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill [$inst getMaster]]} {
            dict set names [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $names
}

# The constraints are read again, so that their exceptions on groups of
# registers (the status word's hold register, say) take the new ones too.
read_constraints
set eco_hold_margin 15                 ;# as the tree stage, since flat hold reads a few ps worse
set bufferable $touched
set protected [protect_released 0]
remove_fillers
estimate_parasitics -placement
set before [instance_names]
set statuses [lock_cells $before 0]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $eco_hold_margin
puts "eco: repair added [expr {[llength [$block getInsts]] - [dict size $before]}] cells"
check_released_places repair
legalize_repair $before $protected $statuses
check_released_places legalization

# ROUTING
# Only nets whose pins changed lose their wires, and the router keeps the
# rest. A detailed route that stops with violations left is run again,
# after the signal nets in them lose their wires. Clock nets keep theirs.
lassign [split $signal_layers -] bottom_layer top_layer

# RELEASED CLOCK WIRES
# The detailed router moves wires of nets beside those that it routes, the
# released clock trees' too, which moved the top's core insertion mean from
# 674.0 to 678.0 ps in the first trial. Three ways of holding the trees'
# wires were tried, each with the trees' unchanged nets made special for the
# router, their wires taken off and their shapes copied as special wires:
# the copies alone (the trees kept every wire, but a special wire keeps only
# the layer's own spacing, the router laid new wires at the least spacing
# along them, and the core mean went to 687.6 ps); copies widened across by
# the trees' extra spacing (5,765 violations left, against released wires
# and the trees' own vias); and the copies with the routed nets given twice
# the spacing on M4 and above (1,450 left). None closed or held the mean,
# so the routes below keep the router's own rule, in which new wires keep
# the trees' doubled spacing, and the released clock wires that the router
# changed are put back after the last of them (RELEASED CLOCK WIRES AGAIN).
source flow/wire_ops.tcl

set clock_signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        dict set clock_signatures [$net getName] [wire_signature [$net getWire]]
    }
}

# A copy of each such net's released wire, as the wire decoder reads it,
# for the restore after the last route (RELEASED CLOCK WIRES AGAIN).
set clock_copies [dict create]
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set clock_pins [dict create]
dict for {name signature} $clock_signatures {
    set net [$block findNet $name]
    dict set clock_copies $name [wire_ops [$net getWire]]
    dict set clock_pins $name [pin_names $net]
}

proc route_touched {round} {
    global block touched report_dir fill_cells bottom_layer top_layer
    set rerouted 0
    dict for {name net} $touched {
        # Repair may have merged a touched net away.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: round $round, $rerouted routed nets lose their wires"
    global_connect
    filler_placement $fill_cells
    check_placement -verbose
    check_released_places "fill $round"
    global_route -end_incremental -congestion_report_file $report_dir/function_eco_congestion_$round.rpt
    detail_route_repair $round
    global_connect
    extract_both
}

# A detailed route that stops with violations left is run again, after the
# signal nets in them lose their wires. With blockages_only set, a violation
# between blockages and special nets alone is not counted: the restore's
# blockages lie beside the held clock wires, which are special then, and
# the route after the blockages are taken away is judged in full.
proc detail_route_repair {round {blockages_only 0}} {
    global block touched report_dir bottom_layer top_layer
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $report_dir/function_eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
        set source [open $report_dir/function_eco_route_drc.rpt]
        set text [read $source]
        close $source
        set violations 0
        set ignored 0
        set nets {}
        foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            if {![regexp -line {^\s*srcs:(.*)$} $item -> sources]} {
                error "eco: a violation without sources in the router's report: [string range $item 0 80]"
            }
            set own 1
            foreach source $sources {
                if {[string match net:* $source]} {
                    set net [$block findNet [string range $source 4 end]]
                    if {$net eq "NULL" || ![$net isSpecial]} {
                        set own 0
                    }
                } elseif {![string match obstruction:* $source]} {
                    set own 0
                }
            }
            if {$blockages_only && $own} {
                incr ignored
                continue
            }
            incr violations
            lappend nets {*}[regexp -all -inline {net:[^ \n]+} $item]
        }
        puts "eco: round $round, detailed route call $call left $violations violations\
            ([expr {$blockages_only ? "$ignored between blockages and special nets alone not counted" : "all counted"}])"
        if {$violations == 0} {
            break
        }
        set ripped 0
        foreach item [lsort -unique $nets] {
            set net [$block findNet [string range $item 4 end]]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] $net
            incr ripped
        }
        puts "eco: $ripped nets in violations routed again"
    }
    if {$violations > 0} {
        error "eco: round $round, $violations routing violations left after four calls"
    }
}

route_touched 1

# SHIFT HOLD
# In shift mode the status word's hold register is launched by the div2 leg
# of scan_clk and taken by the pclk leg, and the ECO's new bits of it missed
# shift hold by 0.1 ps at the slow corner in flat timing, since the repair
# above reads the functional constraints only. The release mends its own
# bits by delay buffers after the register (the shift-mode stage), which
# cost nothing in functional mode, since the word is held still while pclk
# takes it; the new bits get the same. Their shift hold is read on the
# routed, extracted layout in a session of its own with the shift-mode
# constraints, a buffer is added for each step that it lacks, the buffers
# are routed, and it is read again.
set new_register_names [dict create]
foreach name $new_registers {
    dict set new_register_names $name 1
}
set shift_sources {}
set shift_cells [dict create]
foreach pattern $shift_eco_sources {
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $new_register_names $name] && ![dict exists $shift_cells $name]} {
            lappend shift_sources $name
            dict set shift_cells $name $cell
        }
    }
}
puts "eco: [llength $shift_sources] new registers get their shift hold read"
set out [open $work/shift_sources.tsv w]
puts $out [join $shift_sources \n]
close $out

proc shift_slacks {database spef tag {sources_file ""} {count ""}} {
    global work build_dir
    if {$sources_file eq ""} {
        set sources_file $work/shift_sources.tsv
        set count [llength $::shift_sources]
    }
    set slacks [dict create]
    foreach corner {slow fast} {
        set log $build_dir/logs/7_1_function_eco_shift_${tag}_$corner.log
        set file $work/shift_slacks_${tag}_$corner.tsv
        exec env SDC_FILE=$::env(ECO_SHIFT_SDC) ECO_CORNER=$corner ECO_DB=$database ECO_SPEF=$spef \
            ECO_SOURCES=$sources_file ECO_SLACKS=$file {*}$::env(ECO_PNR) flow/function_shift_hold.tcl \
            > $log 2>@1
        set source [open $file]
        foreach line [split [string trim [read $source]] \n] {
            lassign [split $line \t] name slack
            dict lappend slacks $name $slack
        }
        close $source
    }
    dict for {name pair} $slacks {
        if {[llength $pair] != 2} {
            error "eco: shift hold of $name read at [llength $pair] corners"
        }
    }
    if {[dict size $slacks] != $count} {
        error "eco: [dict size $slacks] shift hold figures for $count registers"
    }
    return $slacks
}

# A BUFx2 gave 10.6 to 18.1 ps of shift hold at SS on the routed ECO (the
# trial's first round), under the release's 30 ps step for placement.
set eco_shift_slow_step 10
set shift_delays 0
# Delay buffers after each source register whose shift hold is under the
# margin, for at most three rounds; with restore set, the released clock
# wires are put back after each round's route.
proc mend_shift_hold {sources cells margin tag restore} {
    global work build_dir block touched eco_shift_slow_step divider_delay_step divider_delay_cell shift_delays
    set sources_file $work/shift_sources_$tag.tsv
    set out [open $sources_file w]
    puts $out [join $sources \n]
    close $out
    for {set pass 1} {$pass <= 4} {incr pass} {
        write_db $work/shift_probe.odb
        set slacks [shift_slacks $work/shift_probe.odb $build_dir/eco.spef $tag$pass $sources_file [llength $sources]]
        set needs [dict create]
        dict for {name pair} $slacks {
            lassign $pair slow fast
            set count [expr {max(int(ceil(($margin - $slow) / double($eco_shift_slow_step))), \
                int(ceil(($margin - $fast) / double($divider_delay_step))), 0)}]
            if {$count > 0} {
                dict set needs $name [list $count $slow $fast]
            }
        }
        if {[dict size $needs] == 0} {
            break
        }
        if {$pass == 4} {
            error "eco: shift hold still short after three rounds of delay buffers"
        }
        set touched [dict create]
        global_route -start_incremental
        remove_fillers
        set before [instance_names]
        # Every earlier cell is locked before the buffers go in, since the
        # insertion legalizes round them: unlocked, it moved three released
        # cells beside released bits by a site.
        set statuses [lock_cells $before 1]
        set added_now 0
        # The buffers of earlier rounds take the next one ahead of them.
        foreach inst [$block getInsts] {
            if {[string match eco_shift_delay* [$inst getName]]} {
                $inst setDoNotTouch 0
            }
        }
        dict for {name need} $needs {
            lassign $need count slow fast
            set output [get_pins -of_objects [dict get $cells $name] -filter "direction == output"]
            for {set index 0} {$index < $count} {incr index} {
                set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                # A released bit's load may be the release's own dont_touch
                # delay buffer, which keeps its cell and only takes the new
                # buffer's net.
                set held {}
                foreach load $loads {
                    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
                    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
                        $inst setDoNotTouch 0
                        lappend held $inst
                    }
                }
                insert_buffer -load_pins $loads -buffer_cell $divider_delay_cell \
                    -buffer_name eco_shift_delay -net_name eco_shift_delay_net
                foreach inst $held {
                    $inst setDoNotTouch 1
                }
            }
            incr added_now $count
            puts "eco: shift $tag pass $pass, $count delay buffers after $name (shift hold $slow ps slow, $fast ps fast)"
        }
        incr shift_delays $added_now
        # Only the delay buffers move, and their nets are routed again.
        legalize_repair $before {} $statuses
        check_released_places "shift $tag pass $pass"
        foreach inst [$block getInsts] {
            if {[string match eco_shift_delay* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        route_touched shift$tag$pass
        if {$restore} {
            restore_clock_wires shift$tag$pass
        }
    }
    return $slacks
}
mend_shift_hold $shift_sources $shift_cells $shift_eco_margin "" 0
puts "eco: $shift_delays shift delay buffers in all"


# POST-ROUTE REPAIR
# Routed wires made some slews up to 12 % worse than their estimates, and
# the router's detours round new wires cost released paths up to 30 ps
# (the staging RAM's write data). Slew, capacitance and setup are judged
# again on the extracted wires, and where they miss, repair buffers released
# and new nets alike, sizes new cells only, and the changed nets are routed
# again.
set eco_setup_margin 10                ;# ps kept for sign-off's own extraction
for {set round 2} {$round <= 3} {incr round} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set worst [worst_slack -max]
    puts "eco: $misses slew and capacitance misses after routing, worst setup slack $worst ps"
    if {$misses == 0 && $worst >= $eco_setup_margin} {
        break
    }
    set protected [protect_released 1]
    set touched [dict create]
    global_route -start_incremental
    remove_fillers
    set before [instance_names]
    set statuses [lock_cells $before 1]
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin -skip_vt_swap
    check_released_places "repair $round"
    legalize_repair $before $protected $statuses
    check_released_places "legalization $round"
    puts "eco: post-route repair added [expr {[llength [$block getInsts]] - [dict size $before]}] cells"
    route_touched $round
}

# RELEASED CLOCK WIRES AGAIN
# On commit 86648d7's layout the router had changed the wires of 58 released
# clock nets, 6 of them in the core tree, and the top's core insertion mean
# read 679.9 ps against the release's 674.0: a detour of four vias round a
# new via on the M6 wire of clknet_2_0__f__04653_, above every core sink,
# cost 3.2 ps, and trunk_net5996 took 2.0 um more and new wires beside it.
# Each changed net gets its released wire back. Then every released clock
# net that the ECO did not touch is held for one more detailed route as a
# special net, its wire taken off and its shapes copied as special wires,
# so that the router moves only the signal wires that now conflict with
# them; after it, each net gets its wire again and loses the copies.
proc changed_clock_nets {} {
    global block clock_signatures
    set changed {}
    dict for {name signature} $clock_signatures {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
            lappend changed $name
        }
    }
    return $changed
}

# A via's shape is its box; the via's own box, from its origin, gives where
# it stands.
proc via_origin {shape via} {
    set box [$via getBBox]
    return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

proc hold_as_special {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_origin $shape $via] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Restored wires alone held the core mean at 679.1 ps: the new wires beside
# the trees add the capacitance. On clknet_2_0__f__04653_'s M6 wire the
# release has neighbours three tracks away or more, save 3 um two tracks
# away; the ECO laid 20 um of new wire on the next track and 49 um two
# tracks away, and its capacitance rose from 20.1 to 22.6 fF. So for the
# restore's route the trees' wires on M4 and above, of at least
# clock_keepout_length, get a blockage over the two tracks on either side,
# and the router moves the wires there out to the third track, as in the
# release. A blockage counts at the layer's least width for spacing, and
# ends a least spacing short of a wire three tracks away. The wires so kept
# are the core tree's, clock gates' branches included, the div2 tree's
# trunk above its clock gates, and the branch of the status word's hold
# register below its clock gate. With the core tree's alone, the core mean
# came back to the release's, but the div2 trunk kept 9 ps of the same
# (clknet_2_0__f__04663_ from 8.2 to 11.6 fF; setup of
# u_stage1/link_data[18] to the staging RAM fell to 7.6 ps, and the top's
# crossing spread rose to 80.7 ps). With the div2 trunk's too, the hold
# register's branch kept 22 ps (clknet_0__04679_ from 25.7 to 32.7 fF),
# and the latest div2 sink, held[398], put the div2 skew across levels at
# 125.9 ps against 120. With blockages beside every released
# clock wire, 1,679 violations were left after the first call and 172
# after the third, and it was stopped.
proc clock_family {net through_gates} {
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getIoType] ne "INPUT" || !([regexp {^(BUFx|INVx|CKINV|HB)} $master]
                    || ($through_gates && [string match ICG* $master]) || [string match *u_core_mux* [$inst getName]])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $seen]
}

proc output_net {name} {
    global block
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    error "eco: no output net on $name"
}

set clock_keepout_length 2.0           ;# um
proc clock_keepouts {names} {
    global block dbu clock_keepout_length
    set blockages {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < 4} {
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            if {max($dx, $dy) < $clock_keepout_length * $dbu} {
                continue
            }
            # A band on either side, from a least spacing off the wire's
            # edge to a least spacing short of the third track, and ended a
            # track short of the wire's ends, so that the wire's own ends,
            # corners and vias stay clear of it.
            set pitch [$layer getPitch]
            set width [$layer getWidth]
            set spacing [expr {$pitch - $width}]
            set near [expr {$width / 2 + $spacing}]
            set far [expr {2 * $pitch + $width / 2}]
            if {$dx >= $dy} {
                set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set low [expr {[$shape xMin] + $pitch}]
                set high [expr {[$shape xMax] - $pitch}]
                set boxes [list [list $low [expr {$center + $near}] $high [expr {$center + $far}]] \
                    [list $low [expr {$center - $far}] $high [expr {$center - $near}]]]
            } else {
                set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set low [expr {[$shape yMin] + $pitch}]
                set high [expr {[$shape yMax] - $pitch}]
                set boxes [list [list [expr {$center + $near}] $low [expr {$center + $far}] $high] \
                    [list [expr {$center - $far}] $low [expr {$center - $near}] $high]]
            }
            foreach box $boxes {
                set blockage [odb::dbObstruction_create $block $layer {*}$box]
                $blockage setEffectiveWidth $width
                lappend blockages $blockage
            }
        }
    }
    return $blockages
}

set kept_names {}
foreach name [concat [clock_family [[$block findBTerm core_clk] getNet] 1] \
        [clock_family [output_net u_clkgen/u_divider/u_div2_mux/u_mux] 0] \
        [clock_family [output_net u_apb/u_status_xfer/u_held_gate/u_icg] 1]] {
    if {[dict exists $clock_signatures $name] && $name ni $kept_names} {
        lappend kept_names $name
    }
}

proc restore_clock_wires {tag} {
    global block clock_signatures clock_pins clock_copies kept_names
    set changed_before [changed_clock_nets]
    puts "eco: $tag, the router changed the wires of [llength $changed_before] of [dict size $clock_signatures]\
        released clock nets that the ECO did not touch: $changed_before"
    dict for {name pins} $clock_pins {
        if {[pin_names [$block findNet $name]] ne $pins} {
            error "eco: the pins of released clock net $name changed, and its released wire can't be put back"
        }
    }
    foreach name $changed_before {
        write_wire_ops [$block findNet $name] [dict get $clock_copies $name]
    }
    if {[llength [changed_clock_nets]] > 0} {
        error "eco: the copies of the released clock wires differ from the release"
    }
    set keepouts [clock_keepouts $kept_names]
    puts "eco: $tag, [llength $keepouts] blockages beside [llength $kept_names] released nets of the core tree,\
        the div2 trunk and the hold register's branch"
    dict for {name signature} $clock_signatures {
        hold_as_special [$block findNet $name]
    }
    puts "eco: $tag, [dict size $clock_signatures] released clock nets held as special nets,\
        [llength $changed_before] of them with their released wires put back"
    detail_route_repair $tag 1
    foreach blockage $keepouts {
        odb::dbObstruction_destroy $blockage
    }
    detail_route_repair ${tag}_checked
    dict for {name ops} $clock_copies {
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        write_wire_ops $net $ops
    }
    global_connect
    extract_both
}
restore_clock_wires restore

# SHIFT HOLD OF THE WHOLE WORD
# With the clock wires put back, the new pclk sinks still delay the status
# copy's clock (copy_short[21] from 733.8 to 759.9 ps at SS in flat timing
# of the first such layout), and 17 released bits of the status word missed
# shift hold there (held[85] by 10.5 ps), 224 of them under the release's
# 20 ps margin. Every held word and handshake register, released and new,
# has its shift hold read again; those under eco_word_shift_margin get
# delay buffers after the register, which are routed, and the clock wires
# are put back again.
set eco_word_shift_margin 5            ;# ps
set word_sources {}
set word_cells [dict create]
foreach pattern $shift_eco_sources {
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {![dict exists $word_cells $name]} {
            lappend word_sources $name
            dict set word_cells $name $cell
        }
    }
}
puts "eco: [llength $word_sources] held word and handshake registers get their shift hold read again"
set word_slacks [mend_shift_hold $word_sources $word_cells $eco_word_shift_margin word 1]
puts "eco: $shift_delays shift delay buffers in all"

# REPORTS
set changed [changed_clock_nets]
puts "eco: after the restore, [llength $changed] of [dict size $clock_signatures] released clock nets that the ECO\
    did not touch differ from the release: [lrange $changed 0 19]"
if {[llength $changed] > 0} {
    error "eco: released clock wires differ after the restore"
}
if {[check_released_places "the last round"] > 0} {
    error "eco: released cells moved"
}
save_stage final
write_spef $build_dir/final.spef
file delete $build_dir/eco.spef
report_figures $report_dir/final.txt
report_clock_figures $report_dir/final_clocks.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
# Shift hold of every held word and handshake register on the extracted
# wires, for the record.
set slacks [shift_slacks $build_dir/final.odb $build_dir/final.spef final $work/shift_sources_word.tsv \
    [llength $word_sources]]
set out [open $report_dir/final_shift_hold.tsv w]
puts $out "register\tslow_ps\tfast_ps"
dict for {name pair} $slacks {
    puts $out "$name\t[join $pair \t]"
}
close $out
check_setup -verbose > $report_dir/final_check_setup.rpt
write_flow_checks $report_dir/final_checks.tsv $report_dir/function_eco_route_drc.rpt
