# ----------------------------------------------------------------------------
# power.mk   workload activity and sign-off power breakdown
# ----------------------------------------------------------------------------

POWER_OUT     := $(BUILD)/power
POWER_PROBE   := tests/power/pcr_activity_probe.sv

.PHONY: activity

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
