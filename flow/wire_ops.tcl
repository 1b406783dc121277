# Copies of routed wires, for the functional ECO's restore of the released
# clock wires. A wire is read by the wire decoder as a list of operations,
# and written back to its net by the encoder, with its junctions
# renumbered. Every object that an operation names (layer, via, rule,
# instance pin) must still exist when the copy is written back.

# A wire's shapes in order, vias and segments with their boxes, to compare
# two wires by.
proc wire_signature {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set signature {}
    while {[$shapes next $shape]} {
        lappend signature [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    return $signature
}
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType] NULL] }
            1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType] NULL] }
            2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
            3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] NULL] }
            4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
            8 { lappend ops [list rect {*}[$decoder getRect]] }
            9 { lappend ops [list iterm [$decoder getITerm]] }
            10 { lappend ops [list bterm [$decoder getBTerm]] }
            11 {
                # A rule belongs to the path just begun.
                set last [lindex $ops end]
                if {[lindex $last 0] ni {path junction short vwire}} {
                    error "wire_ops: a rule after [lindex $last 0]"
                }
                lset ops end end [$decoder getRule]
            }
            12 { break }
            default { error "wire_ops: unknown operation $op" }
        }
        if {$op in {4 5 6 7} && [$decoder getColor] ne "NULL"} {
            error "wire_ops: a coloured shape, which the copy does not keep"
        }
    }
    return $ops
}

proc write_wire_ops {net ops} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach item $ops {
        set rest [lassign $item kind]
        switch -- $kind {
            path {
                lassign $rest layer type rule
                if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            junction {
                lassign $rest junction type rule
                set id [dict get $ids $junction]
                if {$rule eq "NULL"} { $encoder newPath $id $type } else { $encoder newPath $id $type $rule }
            }
            short {
                lassign $rest junction layer type rule
                set id [dict get $ids $junction]
                if {$rule eq "NULL"} { $encoder newPathShort $id $layer $type } else { $encoder newPathShort $id $layer $type $rule }
            }
            vwire {
                lassign $rest junction layer type rule
                set id [dict get $ids $junction]
                if {$rule eq "NULL"} { $encoder newPathVirtualWire $id $layer $type } else { $encoder newPathVirtualWire $id $layer $type $rule }
            }
            point { lassign $rest id x y; dict set ids $id [$encoder addPoint $x $y] }
            point_ext { lassign $rest id x y ext; dict set ids $id [$encoder addPoint $x $y $ext] }
            via { lassign $rest id via; dict set ids $id [$encoder addVia $via] }
            tech_via { lassign $rest id via; dict set ids $id [$encoder addTechVia $via] }
            rect { $encoder addRect {*}$rest }
            iterm { $encoder addITerm [lindex $rest 0] }
            bterm { $encoder addBTerm [lindex $rest 0] }
        }
    }
    $encoder end
    return $wire
}
