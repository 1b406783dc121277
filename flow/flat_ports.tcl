set ::env(MODE) shift
source scripts/flat_design.tcl

# Worst hold slack at each output port in shift mode, flat, in ps. The
# ports' budgets count from the mean clock arrival of every register, and
# the partitions' registers, which the top reads only as views, hold most of
# them: flat, that mean came some 100 ps after the top's own at the fast
# corner, and the APB outputs missed hold there by 22.6 ps in a layout
# that the top's own timing passed.
set out [open $::env(OUT) w]
foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -path_delay min]
    if {[llength $paths] == 0} {
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    puts $out [format "%s %.1f" [get_full_name $port] $slack]
}
close $out
