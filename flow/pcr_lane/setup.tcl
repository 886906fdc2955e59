# ----------------------------------------------------------------------------
# setup.tcl   scoring lane settings by stage
# ----------------------------------------------------------------------------

set ::design     pcr_lane
set ::netlist    $::build_dir/synth/netlist.v
set ::sdc_file   constraints/pcr_lane.func.sdc
set ::block_lefs {}
set ::block_libs {}

# Inputs bounded by set_max_delay alone
set ::async_inputs {}

# Floorplan
set ::utilization       0.50
set ::aspect_ratio      1.31
set ::core_margin       {5.52 5.44}
set ::min_routing_layer met1
set ::max_routing_layer met4

# Scan
set ::scan_enable_port scan_en
set ::scan_chains      {clk {scan_in[0] scan_out[0]}}
set ::scan_band        20.0
set ::sync_first_stage {}

# Placement
set ::place_density 0.60
