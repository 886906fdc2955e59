# ----------------------------------------------------------------------------
# clock.tcl   registration engine clock trees
# ----------------------------------------------------------------------------

# Both trees are bounded in skew. The lanes' clock pins are sinks of the
# core tree, whose insertion delay the lane views carry.
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 80 \
    -max_skew 0.25
