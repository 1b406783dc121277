# OUTLINE
# Sized for 62 % utilization after routing, see the run record of the first synthesis.
set die_width 152.28
set die_height 152.28
set core_margin 1.08
set partition_names {}
set level_lefs {}
set level_libs {}

# PICTURE
set picture_width 700

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set strap_pitch 2.7                  ;# half the top's pitch: at 5.4 um the partition dropped 0.72 % against 0.5 %
set power_pin_layer M6
set power_upper_grid 0

# MACROS
set macro_halo 2.0
set buffer_channel 18.36               ;# rows of 14 um between halos, the least that gets taps
set regfile_gap 4.32

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set divider_clock_pins {u_divider/count*/CLK}
set early_clock_registers {}
set divided_clock_pins {u_divider/u_div2_mux/u_mux/Y u_divider/u_div4_mux/u_mux/Y}
set clock_root_cell BUFx12_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 45                  ;# 60 ps allowed, less what routing adds
set clock_cluster_size 24
set memory_clocks_on_leaves 1
set memory_clock_cell BUFx12_ASAP7_75t_L
set hold_buffer_percent 20
set clock_cluster_diameter 40
set cts_setup_margin 10

# CLOCK PLAN
set clock_tap_pin core_clk
set clock_root_port core_clk
set clock_root_cells {}
set clock_function_leg A1
set clock_scan_legs {u_divider/u_div2_mux/u_mux/B1 u_divider/u_div4_mux/u_mux/B1}
set clock_partition_pins {}
set clock_divided_clocks {div2_clk div4_clk}
set clock_core_target natural
set clock_divided_target lead
set clock_divided_lead 86                ;# 90 left the crossing spread at 82.4 ps against 80
set clock_crossing_target lag
set clock_crossing_lag 33
set clock_divided_lag 0
set clock_pad_cell BUFx4_ASAP7_75t_L
set clock_crossing_cell BUFx6f_ASAP7_75t_L
set eco_rounds 3
set eco_tolerance 3.0
set clock_window_goal 54              ;# ps from the earliest core register to the latest; 60 allowed
set clock_trim_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set shift_hold_margin 10
set shift_hold_sources {}
set shift_hold_ports {}
set shift_port_hold_margin 0
set shift_delay_pins {}
set shift_eco_sources {}   ;# held words whose shift hold is mended again on the routed layout
set shift_eco_margin 10
set shift_flat_ports {}   ;# outputs whose shift hold is mended on flat figures
set shift_flat_port_margin 15
set slvt_goal 30.0                     ;# % of cells; the specification allows 32
set vt_recovery_margin 30              ;# ps of setup slack a cell keeps before it goes back to LVT
set vt_recovery_batch 400
set divider_reader_delays 0    ;# hold repair mends the partition readers without a setup loss
set divider_delay_cell BUFx2_ASAP7_75t_R
set divider_delay_step 10    ;# ps a buffer at the fast corner, a little under what it gives
set divider_delay_slow_step 30    ;# ps a buffer at the slow corner, a little over
set hold_repair_options {-skip_vt_swap}
set cts_hold_margin 15                 ;# hold inside the partition reads 4 to 6 ps worse in flat timing

# ROUTING
set test_control_rtl_cells {}
set route_setup_margin 5
set route_hold_margin 10
set routed_setup_margin 2
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# SCAN
set chain_count 8
set chain_base 0
set scan_exclude {u_divider/count*}   ;# its output is the divided clock, so a chain through it would be timed on the clock tree
set scan_families {}

# The receive buffers sit side by side in the middle of the south edge with
# their pins facing west, so that each channel west of a buffer carries the
# pins of that buffer only. Each engine's register files sit on its outer edge, mirrored
# so that their pins face the engine.
proc place_level_macros {} {
    global die_width die_height core_margin buffer_channel regfile_gap
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]

    # RECEIVE BUFFERS
    set buffer_width 16.72
    set row_width [expr {3 * ($buffer_width + $buffer_channel)}]
    set x [expr {($core_x0 + $core_x1 - $row_width) / 2.0 + $buffer_channel}]
    foreach index {0 1 2} {
        set inst [find_macro "u_buf$index/*" fakeram_256x64]
        place_macro -macro_name [$inst getName] -location [list [snap_x $x] $core_y0] -orientation R0
        set x [expr {$x + $buffer_width + $buffer_channel}]
    }

    # REGISTER FILES
    set regfile_width 8.36
    set regfile_height 33.6
    set middle [expr {($core_y0 + $core_y1) / 2.0}]
    set low_y [snap_y [expr {$middle - $regfile_gap / 2.0 - $regfile_height}]]
    set high_y [snap_y [expr {$middle + $regfile_gap / 2.0}]]
    foreach engine {0 1} side {west east} {
        if {$side eq "west"} {
            set x $core_x0
            set orientation MY
        } else {
            set x [expr {$core_x1 - $regfile_width}]
            set orientation R0
        }
        foreach half {low high} y [list $low_y $high_y] {
            set inst [find_macro "*u_bfe$engine/u_rf_$half/*" fakeregfile_128x64]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        }
    }
}

# The PHY lanes leave on the south edge, everything else on the north edge.
proc place_level_pins {args} {
    global pin_layer
    set south {}
    set north {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match rx_* $name] || [string match cmd_* $name]} {
            lappend south $name
        } elseif {![string match VDD $name] && ![string match VSS $name]} {
            lappend north $name
        }
    }
    set_io_pin_constraint -pin_names $south -region bottom:*
    set_io_pin_constraint -pin_names $north -region top:*
    place_pins -hor_layers M4 -ver_layers $pin_layer {*}$args
}
