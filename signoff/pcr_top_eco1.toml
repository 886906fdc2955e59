# ----------------------------------------------------------------------------
# pcr_top_eco1.toml   sign-off configuration of ECO 1 on the top
# ----------------------------------------------------------------------------
include  = ["signoff/pcr_top.limits.toml", "signoff/pcr_top.common.toml"]
name     = "pcr_top-eco1"
design   = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/synth/netlist.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# The workload with the SRAM port clock checker, on the patched testbench
[[extra_bench]]
top       = "pcr_top_tb"
files     = ["build/eco1/src/tb/pcr_tb_monitor.sv", "build/eco1/src/tb/pcr_top_tb.sv",
             "tests/checks/pcr_sram_port_check.sv"]
inc       = ["build/eco1/src/rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+period_ns=12.0"]

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Every base cell keeps its place. The ECO's own cells, the dead cells of the
# changed cones and the filler cells around the new cells are the exceptions.
[frozen]
start  = "build/pcr_top/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
except = ["eco1_cell_*", "u_sprt_ctrl.u_bound.owed*", "u_sprt_ctrl.u_bound.restart*", "FILLER_*"]
reason = "ECO 1 is an all-layer functional change: its new cells, the dead cells of the changed logic and the filler cells beside them differ from the base"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Reload of a lane behind a busy bound unit, review finding C5
[[goal]]
figure = "bench_reload_busy_cycles"
max = 7

# No base cell moves
[[goal]]
figure = "cells_moved"
max = 0

# Recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
