# ----------------------------------------------------------------------------
# eco.tcl   scoring lane timing repair on a saved database
# ----------------------------------------------------------------------------

# Setup repair keeps the lane's register names and reset gates, so that the
# equivalence checker still pairs every register.
set_opt_config -keep_reset_gates 1
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -copy_registers off
detailed_placement
