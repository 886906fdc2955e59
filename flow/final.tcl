# ----------------------------------------------------------------------------
# final.tcl   final database, checks and timing of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage fill $::repair_corners
set ::clock_tree_built 1
read_sdc $::sdc_file

# The database is saved before extraction, which drops the router's patches.
save_stage final

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

file mkdir $::build_dir/reports
check_placement -verbose
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $::build_dir/reports/final.antenna.rpt]
if {[info exists ::port_buffer_cell]} {
    if {[check_port_buffers $::build_dir/reports/final.port_buffers.rpt $::port_buffer_reach] > 0} {
        error "final: pin-side buffers missing or far, see $::build_dir/reports/final.port_buffers.rpt"
    }
}
set drc_report $::build_dir/reports/final.drc.rpt
drt::check_drc -output_file $drc_report

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_corners $::build_dir/final
report_clock_skew > $::build_dir/reports/final.skew.rpt
report_stage final extracted [list \
    drc_markers   [marker_count $drc_report] \
    antenna_nets  $antenna_nets]
