# ----------------------------------------------------------------------------
# matcher_paths.tcl   setup and hold of the matcher inputs
# ----------------------------------------------------------------------------

set corner   $::env(MATCH_CORNER)
set mode     $::env(MATCH_MODE)
set build    $::env(MATCH_BUILD)
set out      $::env(MATCH_OUT)
set lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $out

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

set corner_lib [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $lib_dir/sky130_fd_sc_hd__${corner_lib}.lib
foreach lib [glob $::env(MATCH_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_liberty $build/pcr_lane/views/pcr_lane_$corner.lib
read_verilog $build/pcr_top/final.v
link_design pcr_top

set ::clock_tree_built 1
read_sdc constraints/pcr_top.$mode.sdc
read_spef $build/pcr_top/final.$corner.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Delay of the hold cells on a path, from the arrivals at their pins
proc hold_cell_delay {path} {
    set total 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set master [get_property [get_property $pin instance] ref_name]
        set arrival [get_property $point arrival]
        if {[regexp {dlygate|dlymetal|clkdlybuf} $master] && [get_property $pin direction] eq "output"} {
            set total [expr {$total + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $total
}

set table [open $out/summary.txt w]
puts $table [format "%-12s %-6s %-6s %9s %9s %11s" inputs mode corner setup hold hold_cells]
foreach {label pattern} {match_valid match_valid match_last match_last match_data match_data*} {
    set ports [get_ports $pattern]
    set setup_path [lindex [find_timing_paths -path_delay max -through $ports] 0]
    set hold_path  [lindex [find_timing_paths -path_delay min -through $ports] 0]
    set setup_slack [expr {$setup_path eq "" ? "none" : [format %.3f [get_property $setup_path slack]]}]
    set hold_slack  [expr {$hold_path  eq "" ? "none" : [format %.3f [get_property $hold_path slack]]}]
    set cells [expr {$setup_path eq "" ? 0.0 : [hold_cell_delay $setup_path]}]
    puts $table [format "%-12s %-6s %-6s %9s %9s %11.3f" $label $mode $corner $setup_slack $hold_slack $cells]
    report_checks -path_delay max -through $ports -format full_clock_expanded -digits 3 > $out/$label.setup.rpt
    report_checks -path_delay min -through $ports -format full_clock_expanded -digits 3 > $out/$label.hold.rpt
}
close $table
puts [exec cat $out/summary.txt]
