# ----------------------------------------------------------------------------
# layout.tcl   ECO 2 in metal on the spare cells
# ----------------------------------------------------------------------------
#
# Starts from ECO 1's final top. No cell is added, removed, moved or resized,
# and filler cells and metal fill stay. A spare inverter and a spare NAND2
# gate the owed-step count with load_allow, with ECO 1's inverter of the
# count behind them, revision bit 0 moves to its tie cell's other output, and
# only the nets whose pins changed are routed again.

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl
source flow/eco2/wires.tcl
source $::env(FLOW_ECO_HOOKS)

read_views $::repair_corners
read_db $::env(ECO_BASE_DB)
read_constraints
set ::clock_tree_built 1
read_sdc $::sdc_file
foreach corner $::session_corners {
    read_spef {*}[corner_option $corner] [file rootname $::env(ECO_BASE_DB)].$corner.spef
}

set block [ord::get_db_block]
file mkdir $::build_dir/reports

proc slack_summary {} {
    list \
        setup_slow [format %.3f [sta::worst_slack -max {*}[corner_option slow]]] \
        hold_slow  [format %.3f [sta::worst_slack -min {*}[corner_option slow]]] \
        setup_fast [format %.3f [sta::worst_slack -max {*}[corner_option fast]]] \
        hold_fast  [format %.3f [sta::worst_slack -min {*}[corner_option fast]]]
}
set summary_before [slack_summary]
puts "eco2: ECO 1 slack $summary_before"

# Cells, places and sizes before the edit, for the counts at the end
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set cells_before [llength [$block getInsts]]
set fills_before [llength [$block getFills]]

# ----------------------------------------------------------------------------
# Nets of ECO 1's netlist that the change joins
# ----------------------------------------------------------------------------

# The names are those of ECO 1's routed database. Each is checked against the
# cell that drives it, so that a rebuilt ECO 1 with other names stops here.
set owed_nonzero eco_net28543
set owed_zero    eco_net28544
set load_held    net15467
set expected {
    eco_net28543 eco1_cell_117 X sky130_fd_sc_hd__or3_4
    eco_net28544 eco1_cell_6   Y sky130_fd_sc_hd__inv_2
    net15467     rebuffer15470 X sky130_fd_sc_hd__buf_6
}
foreach {net_name inst_name pin master} $expected {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco2: no net $net_name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $inst_name ||
        [[$driver getMTerm] getName] ne $pin || [[[$driver getInst] getMaster] getName] ne $master} {
        error "eco2: $net_name is not driven by $inst_name/$pin ($master)"
    }
}

# Loads of the owed count that read it as a reason to step or to stay busy:
# the next state of the unit, its clock enable and its busy output. The
# count's own decrement (eco1_cell_101) keeps the plain count. net15467 is
# NOT load_allow, high from a stop by bound or hypothesis limit.
set live_loads {eco1_cell_42 A1  eco1_cell_96 B}
set idle_loads {_42146_ B  _70950_ B}
foreach {inst_name pin} $live_loads {
    if {[[[$block findInst $inst_name] findITerm $pin] getNet] ne [$block findNet $owed_nonzero]} {
        error "eco2: $inst_name/$pin is not on $owed_nonzero"
    }
}
foreach {inst_name pin} $idle_loads {
    if {[[[$block findInst $inst_name] findITerm $pin] getNet] ne [$block findNet $owed_zero]} {
        error "eco2: $inst_name/$pin is not on $owed_zero"
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

proc iterm_center {inst_name pin} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    if {[$iterm getAvgXY] ne "0"} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Unused spares of a type, nearest first to the middle of the pins that the
# spare joins. A spare is unused while every input is on its island's tie.
proc nearest_spares {type pins} {
    set sum_x 0
    set sum_y 0
    foreach {inst_name pin} $pins {
        lassign [iterm_center $inst_name $pin] x y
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

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc choose_spare {type pins} {
    set candidates [nearest_spares $type $pins]
    if {[llength $candidates] == 0} { error "eco2: no unused spare $type" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set name [lindex $candidates 0 1]
    puts "eco2: spare $name, [format %.1f [expr {double([lindex $candidates 0 0]) / $dbu}]] um from the pins that it joins"
    foreach candidate [lrange $candidates 1 3] {
        puts "eco2:   next [lindex $candidate 1] at [format %.1f [expr {double([lindex $candidate 0]) / $dbu}]] um"
    }
    return $name
}

# The NAND2 forms NOT((owed != 0) AND load_allow), the unit's idle reason,
# for the idle loads and for ECO 1's inverter, which then gives the live
# count to the other loads. The spare inverter makes load_allow from the
# design's NOT load_allow. A NOR2 of the count's inverse and NOT load_allow
# would save a spare, but no NOR2 in reach can drive the long net to the live
# loads within the slew limit.
set nand_name [choose_spare nand2 [list eco1_cell_117 X eco1_cell_6 A {*}$idle_loads]]
set inv_name [choose_spare inv [list rebuffer15470 X $nand_name B]]
set spares [list $nand_name $inv_name]

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set changed_nets [list $owed_nonzero $owed_zero $load_held]
foreach name $spares {
    lappend changed_nets [[[[$block findInst $name] findITerm A] getNet] getName]
}
set changed_nets [lsort -unique $changed_nets]

# Moves one pin to another net. Spares, their tie nets and the revision
# cells are dont_touch, which is lifted for the move alone.
proc rewire {inst_name pin net} {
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
    puts "eco2: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

set load_allow [odb::dbNet_create $block eco2_load_allow]
set owed_idle [odb::dbNet_create $block eco2_owed_idle]
lappend changed_nets [$load_allow getName] [$owed_idle getName]
rewire $inv_name A [$block findNet $load_held]
rewire $inv_name Y $load_allow
rewire $nand_name A [$block findNet $owed_nonzero]
rewire $nand_name B $load_allow
rewire $nand_name Y $owed_idle
rewire eco1_cell_6 A $owed_idle
foreach {inst_name pin} $idle_loads {
    rewire $inst_name $pin $owed_idle
}
foreach {inst_name pin} $live_loads {
    rewire $inst_name $pin [$block findNet $owed_zero]
}

# Revision bit 0 moves from LO to HI of its tie cell
set revision [$block findInst {u_regs.u_revision.g_bit\[0\].u_cell}]
if {$revision eq "NULL"} { error "eco2: no revision cell of bit 0" }
set revision_net [[$revision findITerm LO] getNet]
if {$revision_net eq "NULL" || [[$revision findITerm HI] getNet] ne "NULL"} {
    error "eco2: revision bit 0 is not on LO alone"
}
$revision setDoNotTouch 0
set held [$revision_net isDoNotTouch]
$revision_net setDoNotTouch 0
[$revision findITerm LO] disconnect
$revision_net setDoNotTouch $held
$revision setDoNotTouch 1
rewire [$revision getName] HI $revision_net
lappend changed_nets [$revision_net getName]

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The wiring of every net before the route, so that a net far from the
# change that the router draws anew can take its wiring back
set wiring_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wiring_before [$net getName] [wire_read [$net getWire]]
    }
}

set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Antennas of the new wires are cured by metal bridges alone, so that no
# diode or repeater joins the layout.
set drc_report $::build_dir/reports/eco.drc.rpt
file delete $drc_report
pnr_route_metal_only \
    -output_drc $drc_report \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1

# The router also draws anew wiring that it finds out of rule, such as a
# clock trunk's met5 bridge under its non-default rule, even where nothing
# changed (seen on ECO 1's top with no edit at all). A net whose wiring
# changed away from the ECO's nets takes its old wiring back. Nets beside
# them that made way keep the new one.
set margin [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set region {}
foreach net_name $changed_nets {
    set box [[[$block findNet $net_name] getWire] getBBox]
    if {$box eq "NULL"} continue
    lappend region [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set restored {}
set made_way {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {$net_name in $changed_nets || ![dict exists $wiring_before $net_name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_read $wire] eq [dict get $wiring_before $net_name]} continue
    set near 0
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        foreach area $region {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set near 1 }
        }
    }
    if {$near} {
        lappend made_way $net_name
        continue
    }
    wire_write $net [dict get $wiring_before $net_name]
    if {[wire_read [$net getWire]] ne [dict get $wiring_before $net_name]} {
        error "eco2: wiring of $net_name not restored"
    }
    lappend restored $net_name
}
puts "eco2: wiring restored on [llength $restored] nets away from the change: $restored"
puts "eco2: [llength $made_way] nets beside the change made way: $made_way"
drt::check_drc -output_file $::build_dir/reports/eco.drc_after.rpt
if {[marker_count $::build_dir/reports/eco.drc_after.rpt] > 0} {
    error "eco2: rule violations after the route, see $::build_dir/reports/eco.drc_after.rpt"
}
set antenna_nets [check_antennas -report_file $::build_dir/reports/eco.antenna.rpt]
check_placement -verbose

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco2: cell $name added"
        incr added
        continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed [expr {$cells_before + $added - [llength [$block getInsts]]}]
set fills_after [llength [$block getFills]]
if {$added || $removed || $moved || $resized || $fills_after != $fills_before} {
    error "eco2: cells added $added, removed $removed, moved $moved, resized $resized, fill $fills_before -> $fills_after"
}

set channel [open $::build_dir/reports/eco2.spares.txt w]
foreach inst_name $spares {
    lassign [[$block findInst $inst_name] getLocation] x y
    puts $channel "$inst_name [[[$block findInst $inst_name] getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
close $channel
set channel [open $::build_dir/reports/eco2.nets.txt w]
foreach net_name $changed_nets { puts $channel "changed $net_name" }
foreach net_name $made_way { puts $channel "made_way $net_name" }
foreach net_name $restored { puts $channel "restored $net_name" }
close $channel

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The ECO keeps ECO 1's filler cells and metal fill, so its database is this
# build's fill stage.
save_stage fill
extract_corners $::build_dir/fill
puts "eco2: slack before $summary_before"
puts "eco2: slack after  [slack_summary]"
report_stage eco extracted [list \
    revision_bits_flipped 1 \
    spares_used           [llength $spares] \
    nets_changed          [llength $changed_nets] \
    drc_markers           [marker_count $drc_report] \
    antenna_nets          $antenna_nets]
