# ----------------------------------------------------------------------------
# pcr_top_eco2.toml   sign-off configuration of ECO 2 on the top
# ----------------------------------------------------------------------------
include  = ["signoff/pcr_top.limits.toml", "signoff/pcr_top.common.toml"]
name     = "pcr_top-eco2"
design   = "build/eco2/design.json"
patience = 4

[files]
synth = "build/eco2/synth/netlist.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# The workload with the SRAM port clock checker, on the twice-patched
# testbench
[[extra_bench]]
top       = "pcr_top_tb"
files     = ["build/eco2/src/tb/pcr_tb_monitor.sv", "build/eco2/src/tb/pcr_top_tb.sv",
             "tests/checks/pcr_sram_port_check.sv"]
inc       = ["build/eco2/src/rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+period_ns=12.0"]

# ----------------------------------------------------------------------------
# Frozen layout of ECO 1
# ----------------------------------------------------------------------------

# A metal-only change: every cell of ECO 1's layout keeps its master and its
# place, filler cells included
[frozen]
start  = "build/eco1/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Drain after a stop with steps owed, review finding D11
[[goal]]
figure = "bench_stop_drain_cycles"
max = 3

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded
[[goal]]
figure = "nets_rerouted"
