# OUTLINE
set partition_size 152.28
set partition_channel 9.72             ;# also west of each partition, for its phase pins
set strip_height 90.72
set core_margin 1.08
set die_width 660.96                   ;# the channel east of the last partition is 1.08 um wider
set port_band 4.32                    ;# rows under the partitions for the buffers of the channel ports
set die_height [expr {$port_band + $partition_size + $strip_height + 2 * $core_margin}]
set partition_names {nrb_chan}
set level_lefs {build/nrb_chan/nrb_chan.lef}
set level_libs {build/nrb_chan/nrb_chan_slow.lib}

# PICTURE
set picture_width 3400

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M5
set strap_pitch 5.4
set power_pin_layer M9
set power_upper_grid 1
# A partition draws 84 mW under the top grid. At a 12.5 um pitch on M7 to M9
# the first routed top dropped 7.3 % there, against 2 % for the top's share.
set upper_pitch 5.4
set upper_offset 3.0

# MACROS
set macro_halo 2.0

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set divider_clock_pins {u_clkgen/u_divider/count*/CLK}
set early_clock_registers {}
set divided_clock_pins {u_clkgen/u_divider/u_div2_mux/u_mux/Y}   ;# div4_clk has no registers here, and synthesis drops its mux
# The tree builder balances the top's core registers against the div2
# registers behind the divider, 22 levels deep. With LVT buffers that put the
# core registers at 722 to 756 ps before the trim (flat mean 688 ps at
# sign-off, against 675 at most), and the trim only adds delay; with SLVT
# buffers the tree came out at 564 to 618 ps and the trim padded it to its
# target.
set clock_root_cell BUFx12_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 45                  ;# 60 ps allowed, less what routing adds
set clock_cluster_size 24
set memory_clocks_on_leaves 1
set memory_clock_cell BUFx12_ASAP7_75t_L
set hold_buffer_percent 40
set clock_cluster_diameter 40
set cts_setup_margin 10

# CLOCK PLAN
set clock_tap_pin u_clkgen/u_core_mux/u_mux/Y
set clock_root_port core_clk
set clock_root_cells {u_clkgen/u_core_mux/u_mux AO22x2_ASAP7_75t_SL}
set clock_function_leg A1
set clock_scan_legs {u_clkgen/u_divider/u_div2_mux/u_mux/B1}
set clock_partition_pins {u_chan*/core_clk}
set clock_divided_clocks {div2_clk}
# Placement parasitics read the top's trees 30 to 70 ps fast, and the clock
# trim after routing can only add delay, so the tree stage pads neither
# root and leaves the absolute targets to the trim.
set clock_core_target natural
set clock_divided_target 0
# Nearly every core flop here is a crossing flop, so the crossing lag of 0
# pads only the core leaves under the core mean up to it, which narrows the
# core window from below (54 to 45 ps in the trial on e4cf077's layouts).
set clock_crossing_target lag
set clock_crossing_lag 0
set clock_divided_lag 70
# The trim reads the partitions on the flow's extraction, which put their
# core means 6 to 10 ps under sign-off's and their divided means at 735.9 to
# 742.1 ps (740 at least); the target sits 8 ps above the plan's 660.
set clock_partition_total 668
set partition_clock_report build/nrb_chan/reports/final_clock_plan.txt
set clock_pad_cell BUFx4_ASAP7_75t_L
set clock_crossing_cell BUFx6f_ASAP7_75t_L
set eco_rounds 3
set eco_tolerance 3.0
# The trim aims each partition's flat core mean here on the route stage's
# reading, but the final flat means of the four came out 653.0 to 665.7 ps
# at 660 (their divided means 88.7 ps later, 740 at least, so 651.3 is the
# lowest core mean that passes), and sign-off's extraction reads the
# partition 2 ps under the flow's. 665 is the middle of what passes.
set clock_core_total 665
set clock_top_core_total 672          ;# flat mean of the top's core tree; the flat reading runs 4 ps over sign-off's
# The top's divided crossing flops are the early edge of its div2 window,
# 15 to 25 ps under its mean, and must lie within 80 ps of the core crossing
# flops, so the top's div2 mean is held 15 ps under the plan's 765 ps (the
# window allows 740 to 790): at 753 the spread read 79.9 ps on the flow's
# extraction of the top.
set clock_divided_total 750
set clock_trim_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_trunk_cell BUFx12_ASAP7_75t_SL           ;# with LVT the trunk to u_chan3 came out 19 ps late
set clock_trunk_spacing 60
set clock_trunk_clearance 3.0
set shift_hold_margin 20
set shift_delay_cell BUFx4_ASAP7_75t_R
set shift_delay_step 30               ;# ps a buffer gives at the slow corner
set shift_delay_lead 40               ;# ps the pclk registers stay ahead of the rest
set shift_hold_sources {u_apb/u_config_xfer/held*}
set shift_hold_ports {scan_out* ch*_cmd_*}
set shift_port_hold_margin 50
set shift_delay_pins {u_clkgen/u_apb_mux/u_mux/B1}   ;# scan leg of the pclk root mux
set shift_eco_sources {u_apb/u_config_xfer/held* u_apb/u_status_xfer/held* u_apb/u_*_xfer/request* u_apb/u_*_xfer/acknowledge*}   ;# held words and handshake flops, whose shift hold is mended again on the routed layout
set shift_eco_margin 20
# Ports whose shift hold is mended on flat figures: every APB port (apb_psel
# read -25.8 ps at SS unlisted) and the upstream outputs (up_data[100] read
# -1.4 ps at FF); their functional setup slack is 200 ps or more.
set shift_flat_ports {apb_p* up_data* up_valid up_sof up_eof up_chan* scan_out* scan_in*}
set shift_flat_port_margin 15
set shift_eco_stage 6_1_port           ;# the shift-mode stage follows the port ECO
set port_eco_setup_margin 15           ;# ps of flat setup that a port keeps
set port_eco_hold_margin 15            ;# ps of flat hold that a port keeps
set port_eco_output_hold_floor 5      ;# ps of flat hold at FF an output keeps as it loses hold buffers
set port_eco_step_slow_least 25        ;# ps a BUFx2 gives at least at the slow corner
set port_eco_step_fast_least 10        ;# and at the fast corner
set port_eco_step_slow_most 35         ;# ps a BUFx2 gives at most at the slow corner
set port_eco_step_fast_most 20         ;# and at the fast corner
set slvt_goal 30.0                     ;# % of cells; the specification allows 32
set vt_recovery_margin 30
set vt_recovery_batch 400
set divider_reader_delays 1
set divider_delay_cell BUFx2_ASAP7_75t_R
set divider_delay_step 10    ;# ps a buffer at the fast corner, a little under what it gives
set divider_delay_slow_step 30    ;# ps a buffer at the slow corner, a little over
# The hold chain from the divider's count into rst_div needs threshold
# swaps to win back its setup. The top is near 1 % SLVT, far below the limit.
set hold_repair_options {}
set cts_hold_margin 15                 ;# hold inside the partition reads 4 to 6 ps worse in flat timing

# ROUTING
set test_control_rtl_cells {u_clkgen/u_apb_mux/u_sel_inv}   ;# an INVx2 on the scan_mode tree reached 355 ps
set test_port_reach 100               ;# um from the scan_en or scan_mode pin beyond which a load gets its own buffer
set test_port_buffer BUFx12_ASAP7_75t_R
set route_setup_margin 5
set route_hold_margin 10
set routed_setup_margin 12                ;# sign-off reads the staging memory inputs 6 ps worse than the flow
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# SCAN
set chain_count 4
set chain_base 32
set scan_exclude {*_sync/stage1* u_clkgen/u_divider/count*}   ;# a synchronizer's first stage, and the divider whose output is a clock
set scan_families {apb u_clkgen/u_apb_mux/*}

proc core_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# The partitions stand in a row on the south edge in one orientation, above
# a band of rows for the buffers of the PHY ports. Each
# staging buffer stands above its partition in the strip, its pins facing
# the arbiter in the middle.
proc place_level_macros {} {
    global partition_size partition_channel strip_height port_band
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set partition_y [expr {$core_y0 + $port_band}]
    set strip_y [expr {$partition_y + $partition_size}]
    set stage_height 84.0
    set stage_width 16.72
    set stage_y [snap_y [expr {$strip_y + ($strip_height - $stage_height) / 2.0}]]
    foreach channel {0 1 2 3} {
        set x [expr {$core_x0 + $partition_channel + $channel * ($partition_size + $partition_channel)}]
        set partition [find_macro u_chan$channel nrb_chan]
        place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0

        set stage [find_macro "u_stage$channel/*" fakeram_256x128]
        set stage_x [snap_x [expr {$x + ($partition_size - $stage_width) / 2.0}]]
        set orientation [expr {$channel < 2 ? "MY" : "R0"}]
        place_macro -macro_name [$stage getName] -location [list $stage_x $stage_y] -orientation $orientation
    }
}

# PHY lanes sit on the south edge under the pins of their partition, and each
# channel's phase pins in the channel west of it. The upstream port is on the
# north edge between channels 1 and 2, and the clocks, resets, APB and scan
# pins are on the west edge beside the strip.
proc place_level_pins {args} {
    global partition_size partition_channel pin_layer port_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set placed {}
    foreach channel {0 1 2 3} {
        set partition [find_macro u_chan$channel nrb_chan]
        foreach iterm [$partition getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match rx_* $pin] && ![string match cmd_* $pin]} {
                continue
            }
            set port [partition_port $iterm]
            if {$port eq ""} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name [$port getName] -layer $pin_layer -location [list $x 0] -force_to_die_boundary
            lappend placed [$port getName]
        }
        set channel_x [expr {$core_x0 + $channel * ($partition_size + $partition_channel)}]
        set_io_pin_constraint -pin_names [list ch${channel}_phase\[0\] ch${channel}_phase\[1\]] \
            -region bottom:$channel_x-[expr {$channel_x + $partition_channel}]
        lappend placed ch${channel}_phase\[0\] ch${channel}_phase\[1\]
    }

    set centre1 [expr {$core_x0 + $partition_channel + 1.5 * $partition_size + $partition_channel}]
    set centre2 [expr {$centre1 + $partition_size + $partition_channel}]
    set north {}
    set west {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $placed $name] >= 0 || $name eq "VDD" || $name eq "VSS"} {
            continue
        }
        if {[string match up_* $name]} {
            lappend north $name
        } else {
            lappend west $name
        }
    }
    set_io_pin_constraint -pin_names $north -region top:$centre1-$centre2
    set strip_y [expr {$core_y0 + $port_band + $partition_size}]
    set_io_pin_constraint -pin_names $west -region left:$strip_y-$core_y1
    place_pins -hor_layers M4 -ver_layers $pin_layer {*}$args
}
