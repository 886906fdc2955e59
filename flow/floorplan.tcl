# ----------------------------------------------------------------------------
# floorplan.tcl   floorplan stage of one level
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(FLOW_DESIGN)/setup.tcl

load_netlist
source flow/$::design/floorplan.tcl

# Scan flops
swap_scan_flops $::scan_enable_port
global_connect

save_stage floorplan
