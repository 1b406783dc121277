if {![info exists ::env(MODE)]} {
    set ::env(MODE) shift
}
source scripts/flat_design.tcl

# Worst hold and setup slack at each port of the top, flat, in ps, one line
# a port: name, hold, setup ("none" where no path is timed). The ports'
# budgets count from the mean clock arrival of every register, and the
# partitions' registers, which the top reads only as views, hold most of
# them: flat, that mean came some 100 ps after the top's own at the fast
# corner, and the APB outputs missed hold there by 22.6 ps in a layout that
# the top's own timing passed. Outputs are read at their ends, inputs at
# their starts.
proc worst_slack_at {port kind delay} {
    set paths [find_timing_paths -$kind $port -path_delay $delay]
    if {[llength $paths] == 0} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
        return none
    }
    return [format %.1f $slack]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set out [open $::env(OUT) w]
foreach port [concat [all_outputs] [all_inputs]] {
    if {[dict exists $clock_ports [get_full_name $port]]} {
        continue
    }
    set kind [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    set hold [worst_slack_at $port $kind min]
    if {$hold eq "none"} {
        continue
    }
    puts $out "[get_full_name $port] $hold [worst_slack_at $port $kind max]"
}
close $out
