# Usage, from the project's root:
#   NETLIST=build/nrb_chan/synth.v TOP=nrb_chan SDC=constraints/nrb_chan.func.sdc sta -no_init -exit constraints/check_clock_edges.tcl
# Prints CLOCK EDGES PASS, or each mismatch and CLOCK EDGES FAIL with exit status 1.
source flow/platform.tcl
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
sta::update_generated_clks

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc picoseconds {seconds} {
    expr {round([sta::time_sta_ui $seconds] * 100) / 100.0}
}

# EXPECTED WAVEFORMS
# Both divided clocks rise on the core edge at which the count wraps to 0.
# div2 falls one core period later and div4 two.
set core [get_clocks -quiet core_clk]
if {$core eq ""} {
    fail "core_clk is not declared"
    set period 0
} else {
    set period [picoseconds [$core period]]
}
set expected [dict create \
    core_clk [list 1 {} [list 0.0 [expr {$period / 2}]]] \
    div2_clk [list 2 u_divider/u_div2_inv/Y [list 0.0 $period]] \
    div4_clk [list 4 u_divider/u_div4_inv/Y [list 0.0 [expr {2 * $period}]]]]

# COMPARISON
dict for {name spec} $expected {
    lassign $spec ratio source waveform
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "$name is not declared"
        continue
    }
    set actual_period [picoseconds [$clock period]]
    set actual_waveform [lmap edge [$clock waveform] { picoseconds $edge }]
    if {abs($actual_period - $ratio * $period) > 0.01} {
        fail "$name has a period of $actual_period ps, not $ratio x $period ps"
    }
    foreach want $waveform have $actual_waveform {
        if {$have eq "" || $want eq "" || abs($have - $want) > 0.01} {
            fail "$name has edges at {$actual_waveform} ps, not {$waveform} ps"
            break
        }
    }
    if {$source eq ""} {
        continue
    }
    if {![$clock is_generated]} {
        fail "$name is not a generated clock"
    }
    set pins [lmap pin [get_property $clock sources] { get_full_name $pin }]
    if {[llength $pins] != 1 || ![string match "*$source" [lindex $pins 0]]} {
        fail "$name is declared on {$pins}, not on the divider's $source"
    }
    puts "$name: period $actual_period ps, edges {$actual_waveform} ps, on [lindex $pins 0]"
}

if {$failures} {
    puts "CLOCK EDGES FAIL"
    exit 1
}
puts "CLOCK EDGES PASS"
