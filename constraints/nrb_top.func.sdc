# CLOCKS
set core_period 709.22
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

# The divided clocks are declared on the inverters behind the count register,
# because the tree builder fails on a clock that starts at a register output.
create_generated_clock -name div2_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clkgen/u_divider/u_div2_inv/Y]
create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 [get_pins u_clkgen/u_divider/u_div4_inv/Y]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks div2_clk]
set_clock_uncertainty -setup 70 [get_clocks div4_clk]
set_clock_uncertainty -setup 70 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports scan_mode]    ;# functional mode: root muxes pass core_clk and pclk, dividers run
set_case_analysis 0 [get_ports scan_en]      ;# functional mode: chains do not shift

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# core_clk: phase outputs
set core [at_mean_arrival core_clk]
set phase_budget [expr {0.40 * $core_period}]
set up_phase_budget [expr {0.65 * $core_period}]
set_output_delay {*}$core -max $phase_budget [get_ports ch*_phase*]
set_output_delay {*}$core -min 0 [get_ports ch*_phase*]
set_output_delay {*}$core -max $up_phase_budget [get_ports up_phase]
set_output_delay {*}$core -min 0 [get_ports up_phase]

# div2_clk: channel receive lanes and the upstream port
set div2 [at_mean_arrival div2_clk]
set rx_budget [expr {0.40 * 2 * $core_period}]
set up_budget [expr {0.65 * 2 * $core_period}]
set rx_in [get_ports ch*_rx_*]
set up_in [get_ports up_ready]
set up_out [get_ports {up_data* up_chan* up_sof up_eof up_valid}]
set_input_delay {*}$div2 -max $rx_budget $rx_in
set_input_delay {*}$div2 -min 0 $rx_in
set_input_delay {*}$div2 -max $up_budget $up_in
set_input_delay {*}$div2 -min 0 $up_in
set_output_delay {*}$div2 -max $up_budget $up_out
set_output_delay {*}$div2 -min 0 $up_out

# div4_clk: command lanes
# The lanes leave the partitions' div4 registers, and their hold counts from
# the mean arrival of div4 at those registers. Where the partitions are read
# as views, the top has no div4 register, and a delay on div4_clk counts from
# the top divider's output. Each channel's minimum is then moved back by the
# lead of its partition's div4 registers over that output: the core clock's
# arrival at the partition's clock pin, plus the partition's own mean div4
# insertion, which is written beside each corner's timing view. With several
# corners loaded the largest lead is taken. Before the tree both times are 0.
# Flat timing, which sees the partitions' registers, sets these delays again
# on each partition's own divided clock.
proc partition_div4_insertion {library} {
    set path [file rootname [get_property $library filename]].div4
    if {![file readable $path]} {
        error "partition_div4_insertion: no div4 insertion beside the view [get_name $library] ($path)"
    }
    set channel [open $path]
    set insertion [string trim [read $channel]]
    close $channel
    if {![string is double -strict $insertion]} {
        error "partition_div4_insertion: $path holds no number"
    }
    return $insertion
}

proc rising_arrival {pin clock options} {
    with_output_to_variable text [list report_arrival {*}$options -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "rising_arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc cmd_lane_lead {instance} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0
    }
    set source [get_pins u_clkgen/u_divider/u_div4_inv/Y]
    set clock_pin [get_pins $instance/core_clk]
    set scenes [sta::scenes]
    set lead {}
    foreach scene $scenes {
        if {[llength $scenes] == 1} {
            set options {}
            set library [get_libs nrb_chan_*]
        } else {
            set options [list -scene [$scene name]]
            set library [get_libs nrb_chan_[$scene name]]
        }
        if {[llength $library] != 1} {
            error "cmd_lane_lead: expected one partition view, found [llength $library]"
        }
        set mean [expr {[rising_arrival $clock_pin core_clk $options] + [partition_div4_insertion $library]}]
        set scene_lead [expr {$mean - [rising_arrival $source div4_clk $options]}]
        set lead [expr {$lead eq {} ? $scene_lead : max($lead, $scene_lead)}]
    }
    return $lead
}

set div4 [at_mean_arrival div4_clk]
set cmd_budget [expr {0.45 * 4 * $core_period}]
set cmd_out [get_ports ch*_cmd_*]
set_output_delay {*}$div4 -max $cmd_budget $cmd_out
if {[llength [get_lib_cells -quiet */nrb_chan]]} {
    foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} channel {0 1 2 3} {
        set lead [cmd_lane_lead $instance]
        puts [format "cmd_lane_lead %s: %.1f ps" $instance $lead]
        set_output_delay {*}$div4 -min [expr {-$lead}] [get_ports ch${channel}_cmd_*]
    }
} else {
    set_output_delay {*}$div4 -min 0 $cmd_out
}

# pclk: APB
set apb [at_mean_arrival pclk]
set apb_budget [expr {0.50 * $apb_period}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max $apb_budget $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN PINS
# The chains shift only in shift mode, whose constraints time these pins.
# Here scan_en is 0 and the pins carry nothing, but a chain head or tail may
# sit on any clock. They keep a delay on core_clk, so that every port has one,
# and a loose bound of one scan_clk period in place of the clock relation.
set scan_budget [expr {0.50 * $core_period}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_max_delay 10000 -ignore_clock_latency -from $scan_in    ;# chain inputs, used in shift mode only
set_false_path -hold -from $scan_in                         ;# chain inputs, no hold check in this mode
set_max_delay 10000 -ignore_clock_latency -to $scan_out     ;# chain outputs, used in shift mode only
set_false_path -hold -to $scan_out                          ;# chain outputs, no hold check in this mode

# PARTITION VIEWS
# A partition's timing view has one clock pin, so its div2 and div4 pins come
# out timed on core_clk. Inside, they are registered on the partition's own
# divided clocks, which rise with the top's because one release restarts every
# divider. Paths through these pins get their divided cycle back: two core
# periods on div2 pins and four on the command lane, with hold on the edge
# where both clocks rise. This holds only where the partitions are read as
# views: flat timing, which sees their dividers, leaves it out.
if {[llength [get_lib_cells -quiet */nrb_chan]]} {
    set partition_div2_out [get_pins {u_chan*/lnk_data* u_chan*/lnk_valid u_chan*/sts_*}]
    set partition_div2_in [get_pins {u_chan*/rx_* u_chan*/lnk_ready u_chan*/cfg_*}]
    set partition_div4_out [get_pins u_chan*/cmd_*]
    set_multicycle_path 2 -setup -start -through $partition_div2_out    ;# link and status launched on the partition's div2
    set_multicycle_path 1 -hold -start -through $partition_div2_out     ;# hold on the common div2 edge
    set_multicycle_path 2 -setup -end -to $partition_div2_in            ;# receive, ready and configuration taken on its div2
    set_multicycle_path 1 -hold -end -to $partition_div2_in             ;# hold on the common div2 edge
    set_multicycle_path 4 -setup -start -through $partition_div4_out    ;# command lane launched on the partition's div4
    set_multicycle_path 3 -hold -start -through $partition_div4_out     ;# hold on the common div4 edge
}

# RESET INPUTS
# rst_n and presetn assert asynchronously and are released through two-flop
# reset synchronizers at the west end. Each is bounded to one period of its
# own clock from the pin and has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]    ;# core reset into its synchronizer
set_false_path -hold -from [get_ports rst_n]                                ;# asynchronous assertion, no removal check
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]   ;# APB reset into its synchronizer
set_false_path -hold -from [get_ports presetn]                              ;# asynchronous assertion, no removal check

# APB CROSSINGS
# pclk and div2_clk are asynchronous, and every path between them belongs to
# a toggle handshake. The request and acknowledge go into the first stage of
# an nrb_sync. The held word stays still until the synchronized request has
# passed both stages, so it only needs to arrive within the same bound. All
# are held to one div2 period. The scan inputs of these flops stay timed.
set crossing_bound [expr {2 * $core_period}]

set handshake_launch [get_cells {u_apb/u_*_xfer/request* u_apb/u_*_xfer/acknowledge*}]
set handshake_first [get_pins u_apb/u_*_xfer/u_*_sync/stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from $handshake_launch -to $handshake_first    ;# request and acknowledge
set_false_path -hold -from $handshake_launch -to $handshake_first                                  ;# unrelated edges, no hold check

set config_held [get_cells u_apb/u_config_xfer/held*]
set_max_delay $crossing_bound -ignore_clock_latency -from $config_held -to [get_clocks div2_clk]    ;# configuration word to div2
set_false_path -hold -from $config_held -to [get_clocks div2_clk]                                  ;# unrelated edges, no hold check

set status_held [get_cells u_apb/u_status_xfer/held*]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_held -to [get_clocks pclk]        ;# status word to pclk
set_false_path -hold -from $status_held -to [get_clocks pclk]                                      ;# unrelated edges, no hold check
