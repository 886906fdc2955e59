# ----------------------------------------------------------------------------
# eco.tcl   repair of a routed level on its extracted parasitics
# ----------------------------------------------------------------------------
#
# Runs between the detailed route and fill, for a level whose setup names
# an ECO script (::route_eco). Cells that were placed before the ECO stay
# where they are; new and resized cells are legalized around them, and only
# the nets that the edits touched are routed again.

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage route $::repair_corners
set ::clock_tree_built 1
read_sdc $::sdc_file

# The route stage's extraction times the unchanged nets; nets that the edits
# make or cut are estimated from their global routes.
foreach corner $::session_corners {
    read_spef {*}[corner_option $corner] $::build_dir/route.$corner.spef
}

set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::padded_masters -left 1 -right 1

# Cells and masters before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

file mkdir $::build_dir/reports
set antenna_before [check_antennas -report_file $::build_dir/reports/eco.antenna_before.rpt]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::route_eco

# Only new and resized cells move: the rest are locked while these are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

set congestion_report $::build_dir/reports/eco.congestion.rpt
clear_congestion $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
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

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is saved before extraction, which drops the router's patches.
save_stage eco
extract_corners $::build_dir/eco
report_stage eco extracted [list \
    cells_added        $added \
    cells_resized      $resized \
    drc_markers        [marker_count $drc_report] \
    antenna_nets_before $antenna_before \
    antenna_nets       $antenna_nets]
