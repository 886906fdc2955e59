# ----------------------------------------------------------------------------
# pcr_lane.shift.sdc   scoring lane, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, so the chain, the functional paths and the scan
# enable tree to every scan flop and clock gate are all timed at the shift
# clock. test_mode is a static pin, high for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the lane's registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Half the shift period at every pin: the top's own quarter period at its
# pins and up to another quarter across the top, which the scan enable
# needs to reach the farthest lane.
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_edge -max 20.0 $lane_inputs
set_input_delay {*}$core_edge -min 0.0  $lane_inputs

set lane_outputs [all_outputs]
set_output_delay {*}$core_edge -max 20.0 $lane_outputs
set_output_delay {*}$core_edge -min 0.0  $lane_outputs
