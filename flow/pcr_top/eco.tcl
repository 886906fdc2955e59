# ----------------------------------------------------------------------------
# eco.tcl   registration engine timing repair after placement
# ----------------------------------------------------------------------------

# Setup repair keeps register names and reset gates, so that the equivalence
# checker still pairs every register.
set_opt_config -keep_reset_gates 1
repair_timing -setup -setup_margin 0.05 -skip_gate_cloning -copy_registers off
detailed_placement
