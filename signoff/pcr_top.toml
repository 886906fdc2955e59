# ----------------------------------------------------------------------------
# pcr_top.toml   registration engine, 83.33 MHz operating point
# ----------------------------------------------------------------------------
# The 100 MHz grade's layout, signed off at 12 ns
include  = ["signoff/pcr_top.limits.toml", "signoff/pcr_top.common.toml"]
design   = "designs/pcr_top_83mhz.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pcr_top_83mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcr_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pcr_top_83mhz.capture.sdc"]

# The lane as signed off at the same operating point
[[macro]]
name   = "pcr_lane"
lef    = "build/pcr_top/lef/pcr_lane.lef"
gds    = "build/pcr_lane/final.gds"
lib    = { slow = "build/pcr_lane/views/pcr_lane_slow.lib", typical = "build/pcr_lane/views/pcr_lane_typical.lib", fast = "build/pcr_lane/views/pcr_lane_fast.lib" }
report = "build/signoff/pcr_lane/report.json"

[files]
synth = "build/pcr_top/synth/netlist.v"
def   = "build/pcr_top/final.def"
gds   = "build/pcr_top/final.gds"

# The top testbench's workload with the SRAM port clock checker bound to
# every macro: each port is clocked only in its access cycles and the one
# after each, and never stops with its chip select registered low
[[extra_bench]]
top       = "pcr_top_tb"
files     = ["tb/pcr_tb_monitor.sv", "tb/pcr_top_tb.sv", "tests/checks/pcr_sram_port_check.sv"]
inc       = ["rtl"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+period_ns=12.0"]

