source scripts/flat_design.tcl

# CLOCK PAIRS
# Worst setup and hold slack of the paths launched by one clock and captured
# by another, in ps. A pair with no path is left out.
set rows {}
set failures 0
set checked 0
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        set row [list [get_name $launch] [get_name $capture]]
        set found 0
        foreach check {max min} {
            set paths [find_timing_paths -from $launch -to $capture -path_delay $check -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                lappend row none
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {$slack eq "INF" || $slack eq ""} {
                lappend row none
                continue
            }
            set found 1
            lappend row [format %.1f $slack]
            if {$slack < 0} {
                incr failures
            }
        }
        if {$found} {
            lappend rows $row
            incr checked
        }
    }
}

# COMMAND LANES
# Hold at the command-lane pins counts from each partition's own div4 mean
# arrival (flat_design.tcl), and is reported on its own line.
set lanes_line ""
if {$mode eq "func"} {
    set paths [find_timing_paths -to [get_ports ch*_cmd_*] -path_delay min -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "flat_timing: no timed hold path to the command lanes"
        exit 1
    }
    set lanes_hold [format %.1f [get_property [lindex $paths 0] slack]]
    set lanes_line "command lanes ch*_cmd_*: worst hold $lanes_hold ps"
    if {$lanes_hold < 0} {
        incr failures
    }
}

# REPORT
set note [estimate_note]
file mkdir build/flat
set report [open build/flat/timing_${mode}_$corner.txt w]
puts $report "netlists $top_netlist $partition_netlist"
puts $report "parasitics $top_spef $partition_spef"
if {$note ne ""} {
    puts $report $note
}
set header [format "%-20s %-20s %10s %10s" launch capture setup_ps hold_ps]
puts $header
puts $report $header
foreach row $rows {
    set line [format "%-20s %-20s %10s %10s" {*}$row]
    puts $line
    puts $report $line
}
set worst_setup [format %.1f [worst_slack -max]]
set worst_hold [format %.1f [worst_slack -min]]
set summary "flat_timing $mode $corner: $checked clock pairs, $failures negative slacks, worst setup $worst_setup ps, worst hold $worst_hold ps"
if {$lanes_line ne ""} {
    puts $lanes_line
    puts $report $lanes_line
}
if {$note ne ""} {
    append summary " $note"
}
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/flat/paths_setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/flat/paths_hold_${mode}_$corner.rpt
puts $summary
if {$checked == 0} {
    puts "flat_timing: no clock pair has a timed path"
    exit 1
}
exit [expr {$failures > 0}]
