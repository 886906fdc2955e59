# pcr_top: limits from the specification of the registration engine
kind = "block"
kit = "sky130hd"
cells = 34000                      # top's own cells, twice the 17,000 estimate

[timing]
max_delay_ns = 12.0                # crossings between clk and reg_clk, asynchronous inputs

# Clocks: core 83.33 MHz and control 50 MHz in func and in at-speed capture
# (scan_en low, test_mode high, launch and capture at the functional
# period), 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 12.0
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
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# Pose output
[[timing.port]]
name = ["pose_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan and test pins while the design runs functionally or captures
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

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

[power]
mode = "func"
corner = "tt_025C_1v80"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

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

# Outline at RTL freeze: 3,085.7 um by 1,928.5 um, set by the macro column and row
[[goal]]
figure = "die_area_um2"
max = 5951000

# Power on the workload, release 1.1: at least 11% below release 1.0 (163.6 mW)
[[goal]]
figure = "power_mw"
max = 145.0
