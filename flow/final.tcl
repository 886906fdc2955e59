# ----------------------------------------------------------------------------
# final.tcl   final database, checks and timing of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage fill $::repair_corners
set ::clock_tree_built 1
read_sdc $::sdc_file

# A net that bears a port's name but is not on that port is renamed as the
# netlist writer names it (net_ and the name with its brackets as _). The
# scan stitching moves a port to the end of a chain's top segment and leaves
# the lane's scan output on the port's old net, and a reader of the DEF that
# joins a port to the net of its name would give that net two drivers.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [$bterm getNet] eq $net} continue
    set base "net_[regsub -all {[^A-Za-z0-9_]} $name _]"
    set new $base
    set index 1
    while {[$block findNet $new] ne "NULL" && [$block findNet $new] ne ""} {
        set new ${base}_$index
        incr index
    }
    if {![$net rename $new]} { error "final: net $name could not be renamed to $new" }
    puts "final: net $name, which is not on port $name, renamed $new"
}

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
