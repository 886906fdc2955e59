# pcr_lane: limits from the specification of the scoring partition
kind = "block"
kit = "sky130hd"
cells = 32000                      # twice the 16,000 estimate

# Clocks: core 83.33 MHz in func and in at-speed capture, 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[limits]
ir_drop_pct = 1.0                  # lane's share of 3% per rail; the top holds 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Outline at RTL freeze: 367.5 um by 478.7 um at the 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 176000
