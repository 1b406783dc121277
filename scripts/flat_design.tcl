source flow/platform.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS fast FF} $corner]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# LEVEL DATA
# Sign-off output first, then the flow's final files. A level without SPEF is
# timed on parasitics estimated from its latest placed database, and every
# figure of the run is then marked as an estimate.
set estimates {}

proc level_files {level} {
    global corner_code estimates
    # The top's clock trim reads the routed top before its last stage.
    if {[info exists ::env(TOP_STAGE)]} {
        if {$level eq "nrb_top"} {
            return [list build/nrb_top/$::env(TOP_STAGE).v build/nrb_top/$::env(TOP_STAGE).spef]
        }
        return [list build/$level/final.v build/$level/final.spef]
    }
    set signoff build/signoff/$level
    if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$corner_code.spef]} {
        return [list $signoff/layout/final.v $signoff/parasitics/$corner_code.spef]
    }
    if {[file exists build/$level/final.v] && [file exists build/$level/final.spef]
            && [file mtime build/$level/final.spef] >= [file mtime build/$level/final.v]} {
        return [list build/$level/final.v build/$level/final.spef]
    }
    foreach stage {5_route 4_cts 3_place} {
        if {[file exists build/$level/$stage.v] && [file exists build/estimates/$level/$stage.spef]} {
            lappend estimates "$level $stage"
            return [list build/$level/$stage.v build/estimates/$level/$stage.spef]
        }
    }
    puts "flat: no netlist with parasitics for $level (run the estimate step first)"
    exit 1
}

lassign [level_files nrb_top] top_netlist top_spef
lassign [level_files nrb_chan] partition_netlist partition_spef
puts "flat: nrb_top $top_netlist $top_spef"
puts "flat: nrb_chan $partition_netlist $partition_spef"

# LIBRARIES AND NETLISTS
foreach lib [concat [cell_libs $corner_code] $macro_libs] {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design nrb_top

# PARASITICS
# Read ahead of the constraints, as sign-off does, so that the port budgets'
# reference pins are chosen on the wired clock arrivals.
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/nrb_top.$mode.sdc

# The partitions' own dividers and macros are described only in the
# partition's constraints, which name its ports. They are added here per
# instance, with the same uncertainty and derates.
set partition_macros {fakeram_256x64 fakeregfile_128x64}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $partition_macros {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $partition_macros {string cat */ $macro}]]
if {$mode eq "func"} {
    foreach instance $partitions {
        set div2 div2_clk_$instance
        set div4 div4_clk_$instance
        create_generated_clock -name $div2 -source [get_ports core_clk] -divide_by 2 \
            [get_pins $instance/u_divider/u_div2_inv/Y]
        create_generated_clock -name $div4 -source [get_ports core_clk] -divide_by 4 \
            [get_pins $instance/u_divider/u_div4_inv/Y]
        set_clock_uncertainty -setup 40 [get_clocks $div2]
        set_clock_uncertainty -setup 70 [get_clocks $div4]
        set_clock_uncertainty -hold 8 [get_clocks [list $div2 $div4]]
        set_propagated_clock [get_clocks [list $div2 $div4]]
    }

    # COMMAND LANES
    # Each channel's lanes leave its partition's div4 registers, so their
    # delays count from the mean arrival of that partition's own div4 clock,
    # in place of the top's div4_clk, which reaches no register here.
    set cmd_budget [expr {0.45 * 4 * [get_property [get_clocks core_clk] period]}]
    foreach instance $partitions {
        set lanes [get_ports ch[string index $instance end]_cmd_*]
        set div4 [at_mean_arrival div4_clk_$instance]
        unset_output_delay -clock div4_clk $lanes
        set_output_delay {*}$div4 -max $cmd_budget $lanes
        set_output_delay {*}$div4 -min 0 $lanes
    }
}

proc estimate_note {} {
    global estimates
    if {[llength $estimates] == 0} {
        return ""
    }
    return "ESTIMATE (placed parasitics: [join $estimates {, }])"
}
