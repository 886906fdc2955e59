# ----------------------------------------------------------------------------
# setup.tcl   registration engine settings by stage
# ----------------------------------------------------------------------------

set ::design     pcr_top
set ::netlist    $::build_dir/synth/netlist.v
set ::sdc_file   constraints/pcr_top.func.sdc
set ::lane_views $::env(FLOW_LANE_VIEWS)
set ::block_lefs [list $::lane_views/pcr_lane.lef]
set ::block_libs [list $::lane_views/pcr_lane_slow.lib]

# Inputs bounded by set_max_delay alone
set ::async_inputs {rst_n reg_rst_n}

# Floorplan, in um
set ::aspect_ratio      1.6
set ::core_margin       {5.52 5.44}
set ::west_channel      70.0
set ::south_margin      40.0
set ::north_margin      20.0
set ::macro_gap         60.0
set ::column_to_row_gap 100.0
set ::lane_channel      30.0
set ::sram_keepout      10.0
set ::min_routing_layer met1
set ::max_routing_layer met5

# Scan
set ::scan_enable_port scan_en
set ::scan_chains {
    clk     {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
    reg_clk {scan_in[2] scan_out[2]}
}
set ::scan_band        20.0
set ::sync_first_stage *stage1*

# Placement
set ::place_density 0.60

# Clock tree and repair, both corners in one session
set ::repair_corners {slow fast}
set ::setup_margin   0.05
set ::hold_margin    0.10
