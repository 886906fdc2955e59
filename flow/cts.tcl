# ----------------------------------------------------------------------------
# cts.tcl   clock tree stage of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_stage place
source flow/$::design/clock.tcl

# Port budgets follow the tree, so the constraints are read again once it
# stands.
set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -copy_registers off
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

save_stage cts
report_stage cts
