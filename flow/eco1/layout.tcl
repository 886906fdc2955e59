# ----------------------------------------------------------------------------
# layout.tcl   ECO 1 on the base's final top database
# ----------------------------------------------------------------------------
#
# No base cell moves. The revision bits are rewired in metal, the rest of the
# change comes in as new cells beside the base's, and only the nets that
# changed are routed again. Filler cells and metal fill are taken out here
# and put back by the fill stage.

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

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
set summary_before [list \
    setup_slow [format %.3f [sta::worst_slack -max {*}[corner_option slow]]] \
    hold_slow  [format %.3f [sta::worst_slack -min {*}[corner_option slow]]] \
    setup_fast [format %.3f [sta::worst_slack -max {*}[corner_option fast]]] \
    hold_fast  [format %.3f [sta::worst_slack -min {*}[corner_option fast]]]]
puts "eco1: base slack $summary_before"

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------

set fill_shapes 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_shapes
}
remove_fillers
puts "eco1: $fill_shapes metal fill shapes and the filler cells removed"

# ----------------------------------------------------------------------------
# Revision bits in metal
# ----------------------------------------------------------------------------

# Each bit's read net moves to the tie cell's other output where the ECO
# netlist has it there.
set flipped 0
set channel [open $::env(ECO_REVISION)]
while {[gets $channel line] >= 0} {
    set words [split $line " "]
    set pin  [lindex $words end]
    set inst [$block findInst [join [lrange $words 0 end-1] " "]]
    if {$inst eq "NULL"} { error "eco1: no revision cell [lrange $words 0 end-1]" }
    set other [expr {$pin eq "HI" ? "LO" : "HI"}]
    set net [[$inst findITerm $other] getNet]
    if {$net eq "NULL" || [$net getITermCount] < 2} continue
    $inst setDoNotTouch 0
    [$inst findITerm $other] disconnect
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    odb::dbWire_destroy [$net getWire]
    puts "eco1: [$inst getName] $other -> $pin"
    incr flipped
}
close $channel

# ----------------------------------------------------------------------------
# New netlist
# ----------------------------------------------------------------------------

# Every placed base cell is locked, with its connections kept for the dead
# cells that the new netlist drops.
set before [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        lappend connections [[$iterm getMTerm] getName] [$net getName] [$iterm isOutputSignal]
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] $status $connections]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::padded_masters -left 1 -right 1
pnr_update_layout $::env(ECO_NETLIST) -setup_margin $::setup_margin

# Cells of the new netlist are the ones left unlocked. Gates get names of
# their own, so that none takes the name of a base cell; new registers keep
# the names of the RTL.
set added {}
set resized 0
set moved 0
set serial 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$location ne [$inst getLocation]} {
            puts "eco1: base cell $name moved"
            incr moved
        }
        continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 3] ne "PLACED"} continue
    if {![[$inst getMaster] isSequential]} {
        $inst rename eco1_cell_[incr serial]
    }
    lappend added [$inst getName]
}
if {$moved > 0} { error "eco1: $moved base cells moved" }

# ----------------------------------------------------------------------------
# Dead cells stay
# ----------------------------------------------------------------------------

# A base cell that the new netlist no longer needs is put back where it
# stood, on the nets it had. An output goes back only onto a net that has no
# other driver, so a dead cell never drives live logic.
global_route -start_incremental
set db [ord::get_db]
set removed {}
dict for {name value} $before {
    lassign $value master location orient status connections
    if {$status ne "PLACED" || [$block findInst $name] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    foreach {pin net_name is_output} $connections {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        } elseif {$is_output && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] > 0)} {
            continue
        }
        [$inst findITerm $pin] connect $net
    }
    lappend removed $name
}
global_connect

# Spare flip-flops go back onto the clock leaves that the base gave them,
# which the new netlist does not name.
set spare_clocks 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    foreach {pin net_name is_output} [lindex [dict get $before [$inst getName]] 4] {
        if {$pin ne "CLK"} continue
        set iterm [$inst findITerm CLK]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco1: clock net $net_name of [$inst getName] is gone" }
        if {[$iterm getNet] eq $net} continue
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {$old ne "NULL" && [$old getITermCount] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        incr spare_clocks
    }
}
puts "eco1: $spare_clocks spare flip-flops back on their clock leaves"

# The new registers get a clock buffer of their own, so that the leaf that
# they join keeps its slew and its sinks their arrival.
set new_clock_pins {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend new_clock_pins [get_pins [$inst getName]/CLK]
    }
}
if {[llength $new_clock_pins] > 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $new_clock_pins \
        -buffer_name eco1_clock_buffer -net_name eco1_clock
}

# Timing is repaired on the new cells alone: base and dead cells are held
# from sizing while repair buffers and sizes the ECO's gates.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -global_routing
pnr_repair_design_all -slew_margin $::slew_margin
pnr_repair_setup $::setup_margin

# Hold is repaired only where the ECO broke it. The base's own paths were
# closed with its margin, and padding them again would add buffers on nets
# that the ECO does not change.
set hold_worst [expr {min([sta::worst_slack -min {*}[corner_option slow]], [sta::worst_slack -min {*}[corner_option fast]])}]
puts "eco1: worst hold slack before repair [format %.3f $hold_worst] ns"
if {$hold_worst < 0.0} {
    repair_timing -hold -hold_margin -0.001
}
foreach inst $held {
    $inst setDoNotTouch 0
}

# New cells that took a dead cell's sites move aside; base and dead cells
# stay locked.
detailed_placement
global_route -end_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Repair cells join the ECO's own
set known [dict create]
foreach name $added { dict set known $name 1 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [dict exists $known $name]} continue
    $inst rename eco1_cell_[incr serial]
    lappend added [$inst getName]
    dict set known [$inst getName] 1
}
puts "eco1: [llength $added] cells added, [llength $removed] dead cells kept in place, $resized resized"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

set drc_report $::build_dir/reports/eco.drc.rpt
file delete $drc_report
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1
set antenna_nets [check_antennas -report_file $::build_dir/reports/eco.antenna.rpt]
check_placement -verbose

# Diodes of the router's antenna repair join the ECO's cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [dict exists $known $name]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst rename eco1_cell_[incr serial]
    lappend added [$inst getName]
    dict set known [$inst getName] 1
}

# Lists for the record and the frozen comparison
set channel [open $::build_dir/reports/eco1.cells.txt w]
set count 0
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    puts $channel "added $name [[$inst getMaster] getName]"
    incr count
}
foreach name $removed { puts $channel "dead $name [lindex [dict get $before $name] 0]" }
close $channel

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage eco
extract_corners $::build_dir/eco
report_stage eco extracted [list \
    revision_bits_flipped $flipped \
    cells_added           $count \
    dead_cells_kept       [llength $removed] \
    cells_resized         $resized \
    cells_moved           $moved \
    drc_markers           [marker_count $drc_report] \
    antenna_nets          $antenna_nets]
