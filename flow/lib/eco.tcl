# ----------------------------------------------------------------------------
# eco.tcl   reusable steps of a metal-only ECO on a final database
# ----------------------------------------------------------------------------
#
# Spare choice by query, pin moves past dont_touch, and the wiring of a net
# read and drawn again, as ECO 2 of release 1.3 used them. The route of the
# changed nets with metal bridges only is the hook pnr_route_metal_only.

# Middle of an instance pin, or of the instance where the pin has no shape
proc eco_iterm_center {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set box [$inst getBBox]
    set iterm [$inst findITerm $pin]
    if {[$iterm getAvgXY] ne "0"} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Unused spares of a type, nearest first to the middle of the pins that the
# spare joins, as {distance name} in database units. A spare is unused while
# every input is on its island's tie.
proc eco_nearest_spares {type pins} {
    set sum_x 0
    set sum_y 0
    foreach {inst_name pin} $pins {
        lassign [eco_iterm_center $inst_name $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $pins] / 2}]
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_${type}_*" [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "spare_*_lo" [$net getName]]} { set used 1 }
        }
        if {$used} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        lappend found [list $distance [$inst getName]]
    }
    lsort -integer -index 0 $found
}

# The nearest unused spare of a type, reported with the next three
proc eco_choose_spare {type pins} {
    set candidates [eco_nearest_spares $type $pins]
    if {[llength $candidates] == 0} { error "eco: no unused spare $type" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set name [lindex $candidates 0 1]
    puts "eco: spare $name, [format %.1f [expr {double([lindex $candidates 0 0]) / $dbu}]] um from the pins that it joins"
    foreach candidate [lrange $candidates 1 3] {
        puts "eco:   next [lindex $candidate 1] at [format %.1f [expr {double([lindex $candidate 0]) / $dbu}]] um"
    }
    return $name
}

# Moves one pin to another net. Spares, their tie nets and the revision
# cells are dont_touch, which is lifted for the move alone.
proc eco_rewire {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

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
