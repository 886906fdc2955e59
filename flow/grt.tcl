# ----------------------------------------------------------------------------
# grt.tcl   global route, repair and antenna stage of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage cts $::repair_corners
set ::clock_tree_built 1
read_sdc $::sdc_file

set_placement_padding -masters $::padded_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Lower layers give up more capacity, which leaves the detailed router room
# around the pins.
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The first route may end over capacity, since repair still moves cells. The
# last route of the stage is the one that counts, and the router keeps the
# report's name for it. Nets are routed without timing weights, which left
# an edge over capacity in one of three placements, and the lane has slack to
# spare.
file mkdir $::build_dir/reports
set congestion_report $::build_dir/reports/grt.congestion.rpt
clear_congestion $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -critical_nets_percentage 0 -verbose
set first_overflow [marker_count $congestion_report]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::slew_margin
pnr_repair_setup $::setup_margin
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The margin covers nets into blocks and macros whose LEF states no antenna
# area, which the top's check can't see.
global_route -start_incremental
repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
detailed_placement
clear_congestion $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Incremental updates route only the nets that the repairs touched, around
# the others, and can leave an edge over its reserve. One global route of
# all nets then spreads them again; the antenna repair that it undoes is
# redone by the router after the detailed route.
set incremental_overflow [marker_count $congestion_report]
if {$incremental_overflow > 0} {
    clear_congestion $congestion_report
    global_route -congestion_report_file $congestion_report -allow_congestion -critical_nets_percentage 0
}
check_placement -verbose
check_antennas -report_file $::build_dir/reports/grt.antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage grt
report_stage grt global_routing [list \
    first_overflow_edges       $first_overflow \
    incremental_overflow_edges $incremental_overflow \
    overflow_edges             [marker_count $congestion_report]]
