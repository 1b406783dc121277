# Usage, from the project's root:
#   tclsh signoff/power_sources.tcl build/nrb_top/final.def > signoff/nrb_top.power.toml

# BUMP ARRAY
# One VDD and one VSS bump every 50 um in each direction, the VSS array moved
# 25 um from the VDD array in both. Only bumps whose pad lies on the die count.
set bump_pitch 50.0
set bump_offset {VDD 25.0 VSS 50.0}
set pad_size 16.0
set layer M9

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh signoff/power_sources.tcl LAYOUT.def"
    exit 2
}
set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

# DIE AND STRAPS
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    puts stderr "no UNITS in the DEF"
    exit 1
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    puts stderr "no rectangular DIEAREA in the DEF"
    exit 1
}
lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }] die_x0 die_y0 die_x1 die_y1

set start [string first "\nSPECIALNETS" $text]
set end [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $end < 0} {
    puts stderr "no SPECIALNETS in the DEF"
    exit 1
}
set straps [dict create VDD {} VSS {}]
set net ""
foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net $name
    }
    if {![dict exists $straps $net]} {
        continue
    }
    if {[regexp "$layer (\\d+) \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\d+|\\*) (\\d+|\\*) \\)" $line -> width sx sy ex ey]} {
        if {$ex ne "*" && $ex != $sx} {
            puts stderr "a $layer strap of $net is not upright: $line"
            exit 1
        }
        if {$ey eq "*"} {
            set ey $sy
        }
        dict lappend straps $net [list [expr {$sx / double($dbu)}] [expr {min($sy, $ey) / double($dbu)}] \
            [expr {max($sy, $ey) / double($dbu)}] [expr {$width / double($dbu)}]]
    }
}

# FEED POINTS
# A pad lands on every strap of its net that passes under it, over the pad's
# whole height. Sign-off takes each point as a square of the strap's width,
# so the points stand one strap width apart from one pad edge to the other.
set half [expr {$pad_size / 2.0}]
foreach net {VDD VSS} {
    if {![llength [dict get $straps $net]]} {
        puts stderr "$net has no $layer straps"
        exit 1
    }
    set points {}
    set first [dict get $bump_offset $net]
    for {set y [expr {$die_y0 + $first}]} {$y + $half <= $die_y1} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$die_x0 + $first}]} {$x + $half <= $die_x1} {set x [expr {$x + $bump_pitch}]} {
            set fed 0
            foreach strap [dict get $straps $net] {
                lassign $strap sx sy0 sy1 width
                if {abs($sx - $x) > $half || $y - $half < $sy0 || $y + $half > $sy1} {
                    continue
                }
                for {set point [expr {$y - $half + $width / 2.0}]} {$point < $y + $half} {set point [expr {$point + $width}]} {
                    lappend points [format {["%s", %.3f, %.3f]} $layer $sx $point]
                }
                set fed 1
            }
            if {!$fed} {
                puts stderr [format "no %s strap under the %s bump at (%.1f, %.1f)" $layer $net $x $y]
                exit 1
            }
        }
    }
    dict set sources $net $points
}

puts "\[power\]"
foreach net {VDD VSS} {
    puts "sources.$net = \["
    puts "    [join [dict get $sources $net] ",\n    "],"
    puts "\]"
}
