# ----------------------------------------------------------------------------
# spares.tcl   spare-cell islands over the placed logic
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set logic_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { lappend logic_cells $inst }
}

# Gates take the region of the nearest register in the netlist, found by a
# search that starts from every register at once. Clock, reset and scan pins
# and nets of more than 32 pins are not followed, since they join regions
# that the data does not.
set follow_limit 32
set control_pins {CLK GCLK GATE SCE SCD RESET_B SET_B}
array set region_of {}
array set candidate {}
foreach inst $logic_cells { set candidate($inst) 1 }
set registers {}
foreach inst $logic_cells {
    set region [spare_region $inst]
    if {$region ne ""} {
        set region_of($inst) $region
        lappend registers $inst
    }
}
set queue $registers

array set visited {}
for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists visited($net)]} continue
        if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $control_pins} continue
        set visited($net) 1
        if {[$net getITermCount] > $follow_limit} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[info exists region_of($cell)] || ![info exists candidate($cell)]} continue
            set region_of($cell) $region_of($inst)
            lappend queue $cell
        }
    }
}

set members [dict create]
foreach inst $logic_cells {
    if {[info exists region_of($inst)]} {
        dict lappend members $region_of($inst) [centre $inst]
    }
}

# Clock nets of the region's flops, by place
set clocks_of [dict create]
foreach inst $registers {
    if {[$inst findITerm Q] ne "NULL"} {
        dict lappend clocks_of $region_of($inst) [list {*}[centre $inst] [[$inst findITerm CLK] getNet]]
    }
}

# ----------------------------------------------------------------------------
# Number of islands
# ----------------------------------------------------------------------------

# The usable spares come to the share of the placed cells, shared out over
# the regions by their cells, with one island at least in each.
set usable 0
foreach {kind master count} $::spare_mix { incr usable $count }
set island_total [expr {int(ceil($::spare_share * [llength $logic_cells] / $usable))}]
set assigned 0
dict for {region points} $members { incr assigned [llength $points] }

set islands_of [dict create]
dict for {region points} $members {
    dict set islands_of $region [expr {max(1, round($island_total * double([llength $points]) / $assigned))}]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Sites start on a grid over the region's cells and move to the centroid of
# the cells nearest each, four times over. Each then takes the place of the
# region's cell nearest to it, so that no island lands in an empty channel
# or over a macro.
proc nearest {points x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc island_sites {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set width  [expr {max($x2 - $x1, 1)}]
    set height [expr {max($y2 - $y1, 1)}]

    set rows [expr {min($count, max(1, round(sqrt($count * double($height) / $width))))}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        set in_row [expr {($row + 1) * $count / $rows - $row * $count / $rows}]
        set y [expr {$y1 + ($row + 0.5) * $height / $rows}]
        for {set column 0} {$column < $in_row} {incr column} {
            lappend sites [list [expr {$x1 + ($column + 0.5) * $width / $in_row}] $y]
        }
    }

    for {set pass 0} {$pass < 4} {incr pass} {
        set sums [lrepeat [llength $sites] {0 0 0}]
        foreach point $points {
            set index [nearest $sites {*}$point]
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
        }
        set sites [lmap site $sites sum $sums {
            lassign $sum sx sy n
            expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $site}
        }]
    }

    set placed [lmap site $sites { lindex $points [nearest $points {*}$site] }]
    lsort -integer -index 1 [lsort -integer -index 0 $placed]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# An island is drawn as two short rows at its site, which legalization then
# spreads onto free sites nearby. One conb_1 holds every input low, so the
# gates rest at a known level and the flops stay in reset. Outputs stay open
# for the ECO to connect.
#
# The flops' clock pins are the exception. Sign-off takes a register whose
# clock pin is tied as one that no clock reaches, so each flop takes the
# clock net of the nearest flop of its region, gated or not. The tree builder
# then serves it with that flop's neighbours. Held on the root clock instead,
# the spare flops grew the top's tree by a sixth.
set db   [ord::get_db]
set core [$block getCoreArea]
set tie_width  [[$db findMaster $::spare_tie] getWidth]
set row_height [[$db findMaster $::spare_tie] getHeight]
set island_width $tie_width
foreach {kind master_name count} $::spare_mix {
    incr island_width [expr {$count * [[$db findMaster $master_name] getWidth] / 2}]
}

proc add_spare {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set island_count 0
dict for {region points} $members {
    set index 0
    foreach site [island_sites $points [dict get $islands_of $region]] {
        incr index
        set stem spare_${region}_$index
        lassign $site x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $island_width)}]
        set y [expr {min(max($y, [$core yMin] + $row_height), [$core yMax] - $row_height)}]

        set flops [dict get $clocks_of $region]
        set clock_net [lindex $flops [nearest $flops $x $y] 2]
        set tie [add_spare $block [$db findMaster $::spare_tie] ${stem}_tie $x $y]
        set low [odb::dbNet_create $block ${stem}_lo]
        [$tie findITerm LO] connect $low

        set cells {}
        set ends [list [expr {$x + $tie_width}] $x]
        set row 0
        foreach {kind master_name count} $::spare_mix {
            set master [$db findMaster $master_name]
            for {set number 1} {$number <= $count} {incr number} {
                set inst [add_spare $block $master ${stem}_${kind}_$number [lindex $ends $row] [expr {$y - $row * $row_height}]]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
                lappend cells $inst
                lset ends $row [expr {[lindex $ends $row] + [$master getWidth]}]
                set row [expr {1 - $row}]
            }
        }

        # The clock tree builder stops at a sink that is kept from change, so
        # only the gates, the tie cell and its net are kept from repair.
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        foreach inst $cells {
            if {![string match *_dfrtp_* [$inst getName]]} { $inst setDoNotTouch 1 }
        }
        incr island_count
    }
    puts [format "spares: %-16s %6d cells  %2d islands" $region [llength $points] $index]
}
global_connect
puts "spares: $island_count islands of [expr {$usable + 1}] cells over [dict size $members] regions,\
    [llength $logic_cells] placed cells"
