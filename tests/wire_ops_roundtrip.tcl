# The wire copy that the functional ECO uses to put the released clock wires
# back (flow/wire_ops.tcl), on the top after detailed routing: every clock net's
# wire is copied, destroyed and written back from the copy, and must come
# back shape for shape. Then the bad input: a copy with one point moved by
# 10 database units must not come back equal, and the test fails if it does.
source flow/wire_ops.tcl
read_db build/nrb_top/5_2_route.odb
set block [ord::get_db_block]
set copies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set copies [$net getName] [list [wire_signature [$net getWire]] [wire_ops [$net getWire]]]
    }
}
if {[dict size $copies] == 0} {
    puts "wire_ops: FAIL, no routed clock net read"
    exit 1
}
set differ 0
dict for {name copy} $copies {
    lassign $copy signature ops
    set net [$block findNet $name]
    write_wire_ops $net $ops
    if {[wire_signature [$net getWire]] ne $signature} {
        incr differ
        puts "wire_ops: $name differs after the copy"
    }
}
# The bad input: the first net's copy with its last point moved.
set name [lindex [dict keys $copies] 0]
lassign [dict get $copies $name] signature ops
set index [lindex [lsearch -all -index 0 $ops point] end]
set broken [lset ops $index 2 [expr {[lindex $ops $index 2] + 10}]]
set caught [catch {write_wire_ops [$block findNet $name] $broken} message]
set wire [[$block findNet $name] getWire]
set same [expr {!$caught && $wire ne "NULL" && [wire_signature $wire] eq $signature}]
puts "wire_ops: bad copy of $name [expr {$same ? "came back equal" : "told apart"}]\
    ([expr {$caught ? "encoder: $message" : "shapes differ"}])"
if {$differ > 0 || $same} {
    puts "wire_ops: FAIL, $differ of [dict size $copies] clock nets differ after the copy"
    exit 1
}
puts "wire_ops: PASS, [dict size $copies] clock nets copied and written back equal, the bad copy told apart"
exit 0
