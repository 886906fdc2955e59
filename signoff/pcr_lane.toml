# ----------------------------------------------------------------------------
# pcr_lane.toml   sign-off configuration of the scoring partition
# ----------------------------------------------------------------------------
include = "signoff/pcr_lane.limits.toml"
design  = "designs/pcr_lane.json"

[files]
synth = "build/pcr_lane/synth/netlist.v"
def   = "build/pcr_lane/final.def"
gds   = "build/pcr_lane/final.gds"

# Port budgets from the top floorplan
[[timing.port]]
name      = ["rst_n", "bc_*", "hyp_*", "cfg_*", "res_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pcr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcr_lane.shift.sdc"]

# Scan inserted by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the top's core reset synchronizer drives the lane reset"
