# ----------------------------------------------------------------------------
# power.mk   workload activity and sign-off power breakdown
# ----------------------------------------------------------------------------

POWER_OUT     := $(BUILD)/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_PROBE   := tests/power/pcr_activity_probe.sv
CELL_LIB_TT   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: activity power-breakdown

# The sign-off bench's workload run on the RTL, with the probe bound into the
# design. ACTIVITY_FLAGS adds words to the simulator's command line.
activity: $(POWER_PROBE)
	@mkdir -p $(POWER_OUT)
	@$(SIM_RUN) $(ACTIVITY_FLAGS) -I rtl $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(POWER_PROBE) \
	    --top pcr_top_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	    > $(POWER_OUT)/activity.log 2>&1; \
	status=$$?; \
	sed -n 's/^ACTIVITY //p' $(POWER_OUT)/activity.log > $(POWER_OUT)/activity.txt; \
	grep '^ERROR\|^ACTIVITY ERROR' $(POWER_OUT)/activity.log | head -n 5; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POWER_OUT)/activity.log && \
	   ! grep -q 'BENCH FAIL' $(POWER_OUT)/activity.log && grep -qx 'PASS' $(POWER_OUT)/activity.txt; then \
	    echo "pass  activity ($(POWER_OUT)/activity.txt)"; \
	else \
	    echo "FAIL  activity ($(POWER_OUT)/activity.log)"; \
	    exit 1; \
	fi

# Power by class, unit and register bank from a sign-off run's tables.
# BREAKDOWN_ARGS adds options of the script, such as --banks 40.
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_OUT)
	@$(PYTHON) scripts/power_breakdown.py --power $(POWER_SIGNOFF)/pcr_top_100mhz --lane-power $(POWER_SIGNOFF)/pcr_lane_100mhz \
	    --liberty $(CELL_LIB_TT) $(addprefix --liberty ,$(wildcard $(POWER_SIGNOFF)/pcr_top_100mhz/power/macro*.lib)) \
	    --design design.json --limits signoff/pcr_top_100mhz.limits.toml $(BREAKDOWN_ARGS) \
	    > $(POWER_OUT)/breakdown.txt; \
	status=$$?; tail -n 1 $(POWER_OUT)/breakdown.txt; \
	if [ $$status -eq 0 ]; then echo "pass  power-breakdown ($(POWER_OUT)/breakdown.txt)"; else exit 1; fi
