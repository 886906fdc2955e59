# pcr_top_100mhz: limits from the specification of the registration engine's
# 100 MHz speed grade: the core clock for a depth sensor with a 50 MHz pixel
# clock, the same function, outline and pin plan as the 83.33 MHz grade
kind = "block"
kit = "sky130hd"
cells = 34000                      # top's own cells, twice the 17,000 estimate

[timing]
max_delay_ns = 10.0                # crossings between clk and reg_clk, asynchronous inputs

# Clocks: core 100 MHz and control 50 MHz in func and in at-speed capture
# (scan_en low, test_mode high, launch and capture at the functional
# period), 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Matcher interface, 65% of the core period; in capture the parent's own
# scan registers launch and capture at speed, so the budgets stay
[[timing.port]]
name = ["match_*"]
modes = ["func", "capture"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Pose output, 45% of the core period as in the 83.33 MHz grade
[[timing.port]]
name = ["pose_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan and test pins while the design runs functionally or captures, half
# the core period
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift, a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0                  # top's share of 3% per rail; each lane holds 1%

# SRAM power: 6 mW per macro at 83.33 MHz, scaled to 100 MHz
[power]
mode = "func"
corner = "tt_025C_1v80"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Scoring: four hypotheses against 512 matches in 512 cycles plus fill
[[goal]]
figure = "bench_score_cycles"
max = 544

# Solver: one hypothesis every 40 cycles or better
[[goal]]
figure = "bench_solver_cycles"
max = 40

# The outline of the 83.33 MHz grade: 3,085.7 um by 1,928.5 um
[[goal]]
figure = "die_area_um2"
max = 5951000

# Power on the workload: the 83.33 MHz grade's budget of 145 mW scaled to 100 MHz
[[goal]]
figure = "power_mw"
max = 174.0
