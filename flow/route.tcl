# ----------------------------------------------------------------------------
# route.tcl   detailed route stage of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage grt $::repair_corners
set ::clock_tree_built 1
read_sdc $::sdc_file

# The router places its own antenna diodes and repeaters.
set_placement_padding -masters $::padded_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------

# Detailed routing costs most of the flow and can't cure a crowded global
# route or a far-missed clock, so either stops the stage here.
set overflow [marker_count $::build_dir/reports/grt.congestion.rpt]
if {$overflow > 0} {
    error "route: the global route has $overflow gcell edges over capacity, see reports/grt.congestion.rpt"
}

estimate_parasitics -global_routing
foreach corner $::session_corners {
    set slack [sta::worst_slack -max {*}[corner_option $corner]]
    if {$slack < $::route_gate_wns} {
        error "route: setup slack [format %.3f $slack] ns at the $corner corner on global routes, under $::route_gate_wns ns"
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::build_dir/reports/route.drc.rpt
file delete $drc_report
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer \
    -verbose 1

# A second repair of antennas, only where the drawn wires broke the rule
set antenna_nets [check_antennas -report_file $::build_dir/reports/route.antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
    detailed_placement
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer \
        -verbose 1
    set antenna_nets [check_antennas -report_file $::build_dir/reports/route.antenna.rpt]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is saved before extraction, which drops the router's patches.
save_stage route
report_wire_length -summary > $::build_dir/reports/route.wires.rpt
extract_corners $::build_dir/route
report_stage route extracted [list \
    drc_markers  [marker_count $drc_report] \
    antenna_nets $antenna_nets]
