# ----------------------------------------------------------------------------
# wires.tcl   read and redraw the routed wiring of a net
# ----------------------------------------------------------------------------

# Wiring of a net as a list of steps that wire_write draws again
proc wire_read {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode \
            $odb::dbWireDecoder_END_DECODE { break } \
            $odb::dbWireDecoder_PATH {
                lappend steps [list path [$decoder getLayer] [$decoder getWireType] [$decoder getRule]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getRule]]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend steps [list short [$decoder getJunctionValue] [$decoder getWireType] [$decoder getRule] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend steps [list virtual [$decoder getJunctionValue] [$decoder getWireType] [$decoder getRule] [$decoder getLayer]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend steps [list rect {*}[$decoder getRect]]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend steps [list iterm [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [$decoder getBTerm]]
            } \
            $odb::dbWireDecoder_RULE {
                # A rule belongs to the path that it follows
                set last [lindex $steps end]
                if {[lindex $last 0] ni {path junction short virtual}} { error "wire_read: rule after [lindex $last 0]" }
                lset steps end 3 [$decoder getRule]
            } \
            default {
                error "wire_read: step $opcode not handled"
            }
    }
    return $steps
}

# Draws a net's wiring again from the steps of wire_read
proc wire_write {net steps} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach step $steps {
        set kind [lindex $step 0]
        switch -- $kind {
            path {
                lassign $step - layer type rule
                if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            junction {
                lassign $step - old type rule
                set id [dict get $ids $old]
                if {$rule eq "NULL"} { $encoder newPath $id $type } else { $encoder newPath $id $type $rule }
            }
            short {
                lassign $step - old type rule layer
                set id [dict get $ids $old]
                if {$rule eq "NULL"} { $encoder newPathShort $id $layer $type } else { $encoder newPathShort $id $layer $type $rule }
            }
            virtual {
                lassign $step - old type rule layer
                set id [dict get $ids $old]
                if {$rule eq "NULL"} { $encoder newPathVirtualWire $id $layer $type } else { $encoder newPathVirtualWire $id $layer $type $rule }
            }
            point {
                lassign $step - old x y
                dict set ids $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $step - old x y ext
                dict set ids $old [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $step - old via
                dict set ids $old [$encoder addVia $via]
            }
            tech_via {
                lassign $step - old via
                dict set ids $old [$encoder addTechVia $via]
            }
            rect {
                lassign $step - x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            }
            iterm { $encoder addITerm [lindex $step 1] }
            bterm { $encoder addBTerm [lindex $step 1] }
            default { error "wire_write: step $kind not handled" }
        }
    }
    $encoder end
    return $wire
}
