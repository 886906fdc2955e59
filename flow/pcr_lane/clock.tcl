# ----------------------------------------------------------------------------
# clock.tcl   scoring lane clock tree
# ----------------------------------------------------------------------------

# One tree from the north clock pin. Skew is bounded, since the tree builder
# otherwise spends it on timing, and the port budgets count from the mean
# arrival at the registers.
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 \
    -max_skew 0.15
