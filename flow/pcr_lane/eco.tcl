# ----------------------------------------------------------------------------
# eco.tcl   scoring lane timing repair on a saved database
# ----------------------------------------------------------------------------

# Setup repair keeps the lane's register names and reset gates, so that the
# equivalence checker still pairs every register.
pnr_keep_reset_gates
pnr_repair_setup 0.05 -skip_gate_cloning
detailed_placement
