# ----------------------------------------------------------------------------
# pcr_top.shift.sdc   registration engine, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, so the chains, the functional paths and the scan
# enable tree to every scan flop and clock gate are all timed at the shift
# clock. test_mode is a static pin, high for the whole scan session, so
# both resets come straight from their pins to every reset pin.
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

# The SRAMs have a typical view only, so they carry twice the margin.
set sram_masters [get_lib_cells -quiet {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
if {[llength $sram_masters]} {
    set_timing_derate -early 0.90 -cell_delay $sram_masters
    set_timing_derate -late  1.10 -cell_delay $sram_masters
}

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# The SRAMs ask for 0.04 ns on their address and mask pins, which no cell of
# the library can drive, and their setup and hold tables are flat in slew.
# Those pins are held to the design's limit of 0.75 ns instead, half the
# cells' own, which the flow repairs to.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Ports, a quarter of the shift period from the mean register arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival reg_clk]

set control_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[2]}]
set control_outputs [get_ports {reg_ack reg_rdata* scan_out[2]}]
set core_inputs     [get_ports {rst_n test_mode match_valid match_data* match_last pose_ready scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs    [get_ports {match_ready pose_valid pose_data* pose_inliers* scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge    -max 10.0 $core_inputs
set_input_delay  {*}$core_edge    -min 0.0  $core_inputs
set_output_delay {*}$core_edge    -max 10.0 $core_outputs
set_output_delay {*}$core_edge    -min 0.0  $core_outputs
set_input_delay  {*}$control_edge -max 10.0 $control_inputs
set_input_delay  {*}$control_edge -min 0.0  $control_inputs
set_output_delay {*}$control_edge -max 10.0 $control_outputs
set_output_delay {*}$control_edge -min 0.0  $control_outputs

# Scan enable, into the registers and clock gates of both clocks. It changes
# within a quarter period of a shift edge, and a whole shift period passes
# between the last shift edge and the first capture pulse, so its tree has
# the rest of that period.
set_input_delay  {*}$core_edge    -max 10.0 [get_ports scan_en]
set_input_delay  {*}$core_edge    -min 0.0  [get_ports scan_en]
set_input_delay  {*}$control_edge -max 10.0 [get_ports scan_en] -add_delay
set_input_delay  {*}$control_edge -min 0.0  [get_ports scan_en] -add_delay

# ----------------------------------------------------------------------------
# Between the clocks
# ----------------------------------------------------------------------------

# The tester shifts both clocks on one edge, so paths between them are timed
# for setup at the shift period. In shift every register takes its scan
# input and every clock gate is open, no chain changes clock and no SRAM pin
# takes data from the other clock, and capture pulses one clock at a time,
# so nothing ever holds data launched by the other clock on a shared edge.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
