# ----------------------------------------------------------------------------
# clock.tcl   registration engine clock trees
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }

proc lanes_west_to_east {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "pcr_lane"} { lappend found $inst }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The core clock runs from its south pin up the channel between the second
# and third lanes, with one buffer at the channel's mouth and one at the
# centre of the band, from which the tree spreads.
set lanes [lanes_west_to_east]
set channel_x [expr {([microns [[[lindex $lanes 1] getBBox] xMax]] + [microns [[[lindex $lanes 2] getBBox] xMin]]) / 2}]
set lane_top  [microns [[[lindex $lanes 0] getBBox] yMax]]
set row_floor [expr {$lane_top + $::lane_pin_strip + 3.0}]

set queue_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set queue_bottom [expr {min($queue_bottom, [microns [[$inst getBBox] yMin]])}]
    }
}
set band_centre_y [expr {($lane_top + $queue_bottom) / 2}]

set mouth [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk \
    -location [list $channel_x $row_floor] -buffer_name clk_trunk_mouth -net_name clk_trunk]
set mouth_net [[[ord::get_db_block] findInst [get_name $mouth]] findITerm X]
set centre [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$mouth_net getNet] getName] \
    -location [list $channel_x $band_centre_y] -buffer_name clk_trunk_centre -net_name clk_band]
set_dont_touch [list $mouth $centre]
puts "clock: trunk buffers at ($channel_x, $row_floor) and ($channel_x, $band_centre_y)"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The matcher's capture registers are clocked early. Its inputs have a
# minimum delay of 0.0 ns from the mean arrival, and with the 5% derates on
# both clock paths the registers' hold then asked for about 0.27 ns of delay
# at ff, which the delay cells made 1.5 ns at ss.
set matcher_registers {}
foreach name [pnr_endpoint_instances [get_ports {match_valid match_data* match_last}]] {
    lappend matcher_registers [get_pins $name/CLK]
}
set_clock_latency $::matcher_clock_advance $matcher_registers
puts "clock: [llength $matcher_registers] matcher registers $::matcher_clock_advance ns from the tree"

# Skew is bounded, since the builder otherwise spends it on timing. The lanes'
# clock pins are sinks, and the insertion delay that their views carry is
# balanced against the registers. Four fifths of the registers sit behind
# clock gates whose registers spread over hundreds of microns, so leaves of
# up to 32 sinks over 100 um and the 16x buffer keep those subtrees shallow.
pnr_clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 100 \
    -max_skew 0.25
