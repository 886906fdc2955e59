# ----------------------------------------------------------------------------
# spares.tcl   spare-cell islands over the placed logic
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Islands are planned on a legal placement, so that a cell that global
# placement left over a macro is served where it will stand.
detailed_placement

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

# Clock nets of the region's flops, by place
set clocks_of [dict create]
foreach inst $registers {
    if {[$inst findITerm Q] ne "NULL"} {
        dict lappend clocks_of $region_of($inst) [list {*}[centre $inst] [[$inst findITerm CLK] getNet]]
    }
}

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

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# An island may stand on any 10 um bin whose middle lies on a row, off every
# macro and hard blockage. Soft blockages, which keep channels clear for the
# wires of macro pins, are open to it, since the buffers that repair puts on
# those wires there must be served too, but not within the clearance of an
# open bin: an island at a channel's mouth left four gcell edges one track
# over there on the 10 ns top.
set bin [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([expr {([$box yMin] - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] } else { lappend soft [$blockage getBBox] }
}

array set site_at {}
set die [$block getDieArea]
for {set column 0} {$column * $bin < [$die xMax]} {incr column} {
    set x [expr {$column * $bin + $bin / 2}]
    for {set row 0} {$row * $bin < [$die yMax]} {incr row} {
        set y [expr {$row * $bin + $bin / 2}]
        if {$y < [$core yMin]} continue
        set index [expr {($y - [$core yMin]) / $row_height}]
        if {![info exists row_spans($index)]} continue
        set free 0
        foreach span $row_spans($index) {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set free 1 }
        }
        foreach box $blocked {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set free 0 }
        }
        if {$free} {
            set site_at($column,$row) [list [expr {$x + $y}] [expr {$x - $y}]]
            foreach box $soft {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set in_channel($column,$row) 1 }
            }
        }
    }
}
set clearance [expr {int(ceil($::spare_channel_clearance / 10.0))}]
foreach key [array names in_channel] {
    lassign [split $key ,] column row
    set near_open 0
    for {set i [expr {-$clearance}]} {$i <= $clearance && !$near_open} {incr i} {
        for {set j [expr {-$clearance}]} {$j <= $clearance} {incr j} {
            set other [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists site_at($other)] && ![info exists in_channel($other)]} { set near_open 1; break }
        }
    }
    if {$near_open} { unset site_at($key) }
}
set sites [lmap {key site} [array get site_at] { set site }]

# The free site nearest to a place, in u and v
proc nearest_site {x y} {
    set column [expr {$x / $::bin}]
    set row    [expr {$y / $::bin}]
    for {set ring 0} {$ring < 100} {incr ring} {
        set best {}
        set best_distance Inf
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            set height [expr {$ring - abs($i)}]
            foreach j [lsort -unique [list [expr {-$height}] $height]] {
                set key [expr {$column + $i}],[expr {$row + $j}]
                if {![info exists ::site_at($key)]} continue
                lassign $::site_at($key) u v
                set distance [expr {abs(($u + $v) / 2 - $x) + abs(($u - $v) / 2 - $y)}]
                if {$distance < $best_distance} {
                    set best $::site_at($key)
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    list [expr {$x + $y}] [expr {$x - $y}]
}

# ----------------------------------------------------------------------------
# Points to serve
# ----------------------------------------------------------------------------

# Every placed cell, and every signal pin of the level and of its macros
# that a net joins, taken at the free site nearest to it. The pins stand for
# the input buffers and the repair and antenna buffers at macro pins that
# later stages add. Points are kept as {u v region} with u = x + y and
# v = x - y, in which the Manhattan distance is the larger of the two
# differences.
set points {}
foreach inst $logic_cells {
    lassign [centre $inst] x y
    set region [expr {[info exists region_of($inst)] ? $region_of($inst) : ""}]
    lappend points [list [expr {$x + $y}] [expr {$x - $y}] $region]
}
set pin_points 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getITermCount] == 0} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend points [list {*}[nearest_site $x $y] ""]
    incr pin_points
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend points [list {*}[nearest_site $x $y] ""]
        incr pin_points
    }
}

# Free sites within the gap distance of a placed cell are served too, since
# the timing repair after this step puts buffers into the gaps beside the
# logic.
set gap [expr {[ord::microns_to_dbu $::spare_gap] / $bin}]
array set logic_bins {}
foreach inst $logic_cells {
    lassign [centre $inst] x y
    set logic_bins([expr {$x / $bin}],[expr {$y / $bin}]) 1
}
array set near_logic {}
foreach key [array names logic_bins] {
    lassign [split $key ,] column row
    for {set i [expr {-$gap}]} {$i <= $gap} {incr i} {
        set height [expr {$gap - abs($i)}]
        for {set j [expr {-$height}]} {$j <= $height} {incr j} {
            set near_logic([expr {$column + $i}],[expr {$row + $j}]) 1
        }
    }
}
foreach key [array names near_logic] {
    if {[info exists site_at($key)]} { lappend points [list {*}$site_at($key) ""] }
}

# ----------------------------------------------------------------------------
# Island sites
# ----------------------------------------------------------------------------

# Islands first serve the tiles of a diamond lattice (squares in u and v),
# each from the free site nearest to the middle of its points. Points that
# no such site serves within reach are then taken in order of u, each by the
# site within reach of it that serves most of the rest. Last, islands that
# others make redundant are dropped.
proc tile_points {points tile offset_u offset_v} {
    set side [expr {2 * $tile}]
    set tiles [dict create]
    foreach point $points {
        lassign $point u v
        dict lappend tiles [expr {($u - $offset_u) / $side}],[expr {($v - $offset_v) / $side}] $point
    }
    dict values $tiles
}

proc extent {group} {
    set us [lmap point $group { lindex $point 0 }]
    set vs [lmap point $group { lindex $point 1 }]
    list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]
}

proc radius {bounds site} {
    lassign $bounds u1 u2 v1 v2
    lassign $site u v
    expr {max($u - $u1, $u2 - $u, $v - $v1, $v2 - $v)}
}

# The free site nearest the middle of the group's points, ring by ring out
# to the reach, or else the one that serves them all most closely
proc best_site {group reach} {
    set bounds [extent $group]
    lassign $bounds u1 u2 v1 v2
    set column [expr {($u1 + $u2 + $v1 + $v2) / 4 / $::bin}]
    set row    [expr {($u1 + $u2 - $v1 - $v2) / 4 / $::bin}]
    set best {}
    set best_radius Inf
    for {set ring 0} {$ring <= $reach / $::bin} {incr ring} {
        for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
            set height [expr {$ring - abs($i)}]
            foreach j [lsort -unique [list [expr {-$height}] $height]] {
                set key [expr {$column + $i}],[expr {$row + $j}]
                if {![info exists ::site_at($key)]} continue
                set radius [radius $bounds $::site_at($key)]
                if {$radius < $best_radius} {
                    set best $::site_at($key)
                    set best_radius $radius
                }
            }
        }
        if {$best_radius <= $reach} { return [list $best $best_radius] }
    }
    foreach site $::sites {
        set radius [radius $bounds $site]
        if {$radius < $best_radius} {
            set best $site
            set best_radius $radius
        }
    }
    list $best $best_radius
}

proc served {points site reach} {
    lassign $site su sv
    set inside {}
    set outside {}
    foreach point $points {
        lassign $point u v
        if {abs($u - $su) <= $reach && abs($v - $sv) <= $reach} {
            lappend inside $point
        } else {
            lappend outside $point
        }
    }
    list $inside $outside
}

proc cover_rest {rest reach} {
    set groups {}
    set span [expr {$reach / $::bin}]
    set rest [lsort -integer -index 0 $rest]
    while {[llength $rest] > 0} {
        lassign [lindex $rest 0] pu pv
        set near {}
        foreach point $rest {
            lassign $point u v
            if {abs($u - $pu) <= 2 * $reach && abs($v - $pv) <= 2 * $reach} { lappend near $point }
        }
        set column [expr {($pu + $pv) / 2 / $::bin}]
        set row    [expr {($pu - $pv) / 2 / $::bin}]
        set best [list $pu $pv]
        set best_count 0
        for {set i [expr {-$span}]} {$i <= $span} {incr i} {
            set height [expr {$span - abs($i)}]
            for {set j [expr {-$height}]} {$j <= $height} {incr j} {
                set key [expr {$column + $i}],[expr {$row + $j}]
                if {![info exists ::site_at($key)]} continue
                lassign $::site_at($key) su sv
                if {abs($su - $pu) > $reach || abs($sv - $pv) > $reach} continue
                set count 0
                foreach point $near {
                    lassign $point u v
                    if {abs($u - $su) <= $reach && abs($v - $sv) <= $reach} { incr count }
                }
                if {$count > $best_count} {
                    set best $::site_at($key)
                    set best_count $count
                }
            }
        }

        # A point with no site within reach is served from the nearest site,
        # with every other point as near to it.
        set serve $reach
        if {$best_count == 0} {
            lassign [best_site [list [lindex $rest 0]] 0] best serve
        }
        lassign [served $rest $best $serve] inside rest
        if {[llength $inside] == 0} {
            set inside [list [lindex $rest 0]]
            set rest [lrange $rest 1 end]
        }
        lappend groups [list $best [radius [extent $inside] $best] $inside]
    }
    return $groups
}

# Lattice offsets in steps of two bins, fewest tiles holding points first
proc lattice_offsets {points tile} {
    set binned [dict create]
    foreach point $points {
        lassign $point u v
        dict set binned [expr {$u / $::bin}],[expr {$v / $::bin}] [list $u $v]
    }
    set binned [dict values $binned]
    set steps [expr {max(1, 2 * $tile / $::bin)}]
    set offsets {}
    for {set step_u 0} {$step_u < $steps} {incr step_u 2} {
        for {set step_v 0} {$step_v < $steps} {incr step_v 2} {
            set offset [list [expr {$step_u * $::bin}] [expr {$step_v * $::bin}]]
            lappend offsets [list [llength [tile_points $binned $tile {*}$offset]] $offset]
        }
    }
    lmap entry [lsort -integer -index 0 $offsets] { lindex $entry 1 }
}

proc island_groups {points reach tile offset} {
    set groups {}
    set missed {}
    foreach group [tile_points $points $tile {*}$offset] {
        lassign [best_site $group $reach] site radius
        if {$radius <= $reach} {
            lappend groups [list $site $radius $group]
        } else {
            lappend missed {*}$group
        }
    }
    foreach group $groups {
        set missed [lindex [served $missed [lindex $group 0] $reach] 1]
    }
    prune [concat $groups [cover_rest $missed $reach]] $reach
}

# An island whose every point another island serves within reach is
# dropped, those that serve fewest points first, and its points go to the
# islands that serve them.
proc prune {groups reach} {
    set count [llength $groups]
    set alive [lrepeat $count 1]
    foreach index [lsort -integer -indices [lmap group $groups { llength [lindex $group 2] }]] {
        lassign [lindex $groups $index] site radius members
        lassign $site su sv
        set neighbours {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other == $index || ![lindex $alive $other]} continue
            lassign [lindex $groups $other 0] ou ov
            if {abs($ou - $su) <= 2 * $reach && abs($ov - $sv) <= 2 * $reach} { lappend neighbours $other }
        }
        set moves [dict create]
        set home 0
        foreach point $members {
            lassign $point u v
            set home -1
            foreach other $neighbours {
                lassign [lindex $groups $other 0] ou ov
                if {abs($u - $ou) <= $reach && abs($v - $ov) <= $reach} {
                    set home $other
                    break
                }
            }
            if {$home < 0} break
            dict lappend moves $home $point
        }
        if {$home < 0} continue

        lset alive $index 0
        dict for {other points} $moves {
            set site [lindex $groups $other 0]
            set served [concat [lindex $groups $other 2] $points]
            lset groups $other [list $site [radius [extent $served] $site] $served]
        }
    }
    set kept {}
    foreach group $groups flag $alive {
        if {$flag} { lappend kept $group }
    }
    return $kept
}

# The reach less the margin is kept at every point. A lattice somewhat finer
# than that reach misses fewer tiles, so seven sizes down to 15 um finer are
# tried, each at its three best offsets, and the trial with the fewest
# islands is kept. The usable spares come to the share of the placed cells
# at least; where the reach alone needs fewer islands, it shrinks until
# they suffice.
set usable 0
foreach {kind master count} $::spare_mix { incr usable $count }
set island_floor [expr {int(ceil($::spare_share * [llength $logic_cells] / $usable))}]
set reach [ord::microns_to_dbu [expr {$::spare_reach - $::spare_margin}]]
while 1 {
    set groups {}
    foreach shrink {0 1 2 3 4 5 6} {
        set tile [expr {$reach - $shrink * $bin / 2}]
        foreach offset [lrange [lattice_offsets $points $tile] 0 2] {
            set trial [island_groups $points $reach $tile $offset]
            if {$groups eq "" || [llength $trial] < [llength $groups]} { set groups $trial }
        }
    }
    if {[llength $groups] >= $island_floor} break
    set reach [expr {$reach * 9 / 10}]
}

# ----------------------------------------------------------------------------
# Regions of the islands
# ----------------------------------------------------------------------------

# An island takes the region that holds most of the cells it serves. A
# region left with none then takes over the island that serves most of its
# cells from a region that keeps another, or else gets one of its own.
set islands {}
set count_of [dict create]
foreach group $groups {
    lassign $group site radius members
    set votes [dict create]
    foreach point $members {
        set region [lindex $point 2]
        if {$region ne ""} { dict incr votes $region }
    }
    set region ""
    if {[dict size $votes] > 0} {
        set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
    lappend islands [list $site $radius $region $votes $members]
    if {$region ne ""} { dict incr count_of $region }
}

set all_regions [lsort -unique [lmap inst $registers { set region_of($inst) }]]
foreach region $all_regions {
    if {[dict exists $count_of $region]} continue
    set best -1
    set best_votes 0
    set index 0
    foreach island $islands {
        set owner [lindex $island 2]
        set votes [lindex $island 3]
        if {[dict exists $votes $region] && [dict get $votes $region] > $best_votes &&
            ($owner eq "" || [dict get $count_of $owner] > 1)} {
            set best $index
            set best_votes [dict get $votes $region]
        }
        incr index
    }
    if {$best >= 0} {
        set owner [lindex $islands $best 2]
        if {$owner ne ""} { dict incr count_of $owner -1 }
        lset islands $best 2 $region
    } else {
        set members [lsearch -all -inline -exact -index 2 $points $region]
        lassign [best_site $members $reach] site radius
        lappend islands [list $site $radius $region {} $members]
    }
    dict incr count_of $region
}

# An island that serves no cell of a region takes the region of the flop
# nearest to it
set flops {}
dict for {region placed} $clocks_of {
    foreach flop $placed { lappend flops [list {*}[lrange $flop 0 1] $region] }
}
set islands [lmap island $islands {
    if {[lindex $island 2] eq ""} {
        lassign [lindex $island 0] u v
        set flop [lindex $flops [nearest $flops [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]]
        lset island 2 [lindex $flop 2]
    }
    set island
}]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# An island is drawn as four short rows centred on its site, which
# legalization then spreads onto free sites nearby, so that every cell stays
# within a few um of the site. One conb_1 holds every input low, so the gates
# rest at a known level and the flops stay in reset. Outputs stay open for
# the ECO to connect.
#
# The flops' clock pins are the exception. Sign-off takes a register whose
# clock pin is tied as one that no clock reaches, so each flop takes the
# clock net of the nearest flop of its region, gated or not. The tree builder
# then serves it with that flop's neighbours. Held on the root clock instead,
# the spare flops grew the top's tree by a sixth.
set db [ord::get_db]

# Cells widest first, each into the shortest row
set cells [list [list tie [$db findMaster $::spare_tie]]]
foreach {kind master_name count} $::spare_mix {
    for {set number 1} {$number <= $count} {incr number} {
        lappend cells [list ${kind}_$number [$db findMaster $master_name]]
    }
}
set cells [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells]
set row_widths {0 0 0 0}
set layout {}
foreach cell $cells {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lappend layout [list {*}$cell $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $cell 1] getWidth]}]
}
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2}]

proc add_spare {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set islands [lmap island $islands {
    lassign [lindex $island 0] u v
    lset island 0 [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
    set island
}]
set islands [lsort -integer -index {0 1} [lsort -integer -index {0 0} $islands]]

set index_of [dict create]
set worst 0
foreach island $islands {
    lassign $island site radius region votes members
    dict incr index_of $region
    set index [dict get $index_of $region]
    set stem spare_${region}_$index
    lassign $site x y
    set x [expr {min(max($x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
    set worst [expr {max($worst, $radius)}]

    set flops [dict get $clocks_of $region]
    set clock_net [lindex $flops [nearest $flops $x $y] 2]
    set low [odb::dbNet_create $block ${stem}_lo]

    set spares {}
    foreach cell $layout {
        lassign $cell suffix master row offset
        set inst [add_spare $block $master ${stem}_$suffix \
            [expr {$x - [lindex $row_widths $row] / 2 + $offset}] [expr {$y + ($row - 2) * $row_height}]]
        if {$suffix eq "tie"} {
            set tie $inst
            [$tie findITerm LO] connect $low
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        lappend spares $inst
    }

    # The clock tree builder stops at a sink that is kept from change, so
    # only the gates, the tie cell and its net are kept from repair.
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    foreach inst $spares {
        if {![string match *_dfrtp_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
global_connect

dict for {region count} $index_of {
    puts [format "spares: %-16s %2d islands" $region $count]
}
puts [format "spares: %d islands of %d cells over %d regions for %d placed cells and %d pins" \
    [llength $islands] [expr {$usable + 1}] [dict size $index_of] [llength $logic_cells] $pin_points]
puts [format "spares: every point within %.1f um of its island's site, planned for %.1f um" \
    [ord::dbu_to_microns $worst] [ord::dbu_to_microns $reach]]
