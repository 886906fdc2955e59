# ----------------------------------------------------------------------------
# eco2.mk   copy of the design with both patches, and its tests
# ----------------------------------------------------------------------------

ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCHES  := eco/eco1.patch eco/eco2.patch
ECO2_OUT      := $(ECO2_DIR)/out

ECO2_RTL       = $(sort $(wildcard $(ECO2_SRC)/rtl/*.v))
ECO2_MODELS    = $(sort $(wildcard $(ECO2_SRC)/tb/models/*.v))
ECO2_GATE      = $(ECO2_SRC)/rtl/pcr_clock_gate.v $(ECO2_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v

.PHONY: eco2-source eco2-bench eco2-tests eco2-drain-eco1 eco2-frames-check eco2-model-checks \
        eco2-test-sprt-ctrl eco2-test-sprt-ctrl-flow eco2-test-reg-bridge eco2-test-top-smoke eco2-xprop \
        eco2-latency

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# ECO 2 applies on top of ECO 1, whose patch stays as released
$(ECO2_DIR)/source.stamp: FORCE
	@mkdir -p $(ECO2_DIR)
	@scripts/content_stamp.sh $@ $(ECO_INPUTS) $(ECO2_PATCHES) scripts/eco_design.py mk/eco2.mk

$(ECO2_DIR)/design.json: $(ECO2_DIR)/source.stamp
	rm -rf $(ECO2_SRC) $@
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_PARTS) design.json $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { rm -rf $(ECO2_SRC); exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC) $@ $(ECO_RUNS)

eco2-source: $(ECO2_DIR)/design.json

# ----------------------------------------------------------------------------
# Top-level testbench, every run of the copy's design.json
# ----------------------------------------------------------------------------

ECO2_BENCH_TESTS = $(patsubst +test=%,%,$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(ECO2_DIR)/design.json"))["bench"]["plusargs"]))'))

eco2-bench: eco2-source
	@mkdir -p $(ECO2_OUT)/bench
	@failed=0; \
	for test in $(ECO2_BENCH_TESTS); do \
	    log=$(ECO2_OUT)/bench/$$test.log; \
	    $(SIM_RUN) -I $(ECO2_SRC)/rtl $(ECO2_RTL) $(ECO2_MODELS) $(ECO2_SRC)/tb/pcr_tb_monitor.sv \
	        $(ECO2_SRC)/tb/pcr_top_tb.sv --top pcr_top_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    grep -h '^FIGURE' $$log | sed "s/^/    /"; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  eco2 $$test"; \
	    else \
	        echo "FAIL  eco2 $$test ($$log)"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# The copy's run reload_busy on ECO 1's RTL must fail: ECO 1 takes the owed
# steps after the stop, past the drain's tail with no step owed
eco2-drain-eco1: eco2-source eco-source
	@mkdir -p $(ECO2_OUT)
	@$(SIM_RUN) -I $(ECO_SRC)/rtl $(ECO_RTL) $(ECO2_MODELS) $(ECO2_SRC)/tb/pcr_tb_monitor.sv \
	    $(ECO2_SRC)/tb/pcr_top_tb.sv --top pcr_top_tb +test=reload_busy +period_ns=$(BENCH_PERIOD) \
	    > $(ECO2_OUT)/drain_eco1.log 2>&1; \
	grep -h '^FIGURE' $(ECO2_OUT)/drain_eco1.log | sed "s/^/    /"; \
	figure=$$(sed -n 's/^FIGURE stop_drain_cycles //p' $(ECO2_OUT)/drain_eco1.log); \
	limit=$$(sed -n 's/^LIMIT stop_drain_cycles //p' $(ECO2_OUT)/drain_eco1.log); \
	if [ "$$(tail -n 1 $(ECO2_OUT)/drain_eco1.log)" = "BENCH FAIL" ] && [ -n "$$figure" ] && [ -n "$$limit" ] && \
	   [ "$$figure" -gt "$$limit" ]; then \
	    echo "pass  eco2 reload_busy fails on ECO 1's RTL with a tail of $$figure cycles (limit $$limit)"; \
	else \
	    echo "FAIL  eco2 reload_busy did not show the tail on ECO 1's RTL ($(ECO2_OUT)/drain_eco1.log)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unit tests and model checks of the copy
# ----------------------------------------------------------------------------

define eco2_sim
	@mkdir -p $(ECO2_OUT)
	@$(SIM_RUN) +incdir+$(ECO2_SRC)/rtl $(2) --top $(1)_tb > $(ECO2_OUT)/$(1).log 2>&1; \
	status=$$?; grep "^$(1)_tb:" $(ECO2_OUT)/$(1).log | tail -4; \
	if test $$status -eq 0 && grep -q "^$(1)_tb: PASS" $(ECO2_OUT)/$(1).log; then exit 0; fi; \
	tail -n 5 $(ECO2_OUT)/$(1).log; exit 1
endef

eco2-test-sprt-ctrl: eco2-source
	$(call eco2_sim,sprt_ctrl,$(ECO2_SRC)/tests/unit/sprt_ctrl_tb.sv $(ECO2_SRC)/rtl/pcr_sprt_ctrl_steps.v \
	    $(ECO2_SRC)/rtl/pcr_sprt_ctrl_bound.v $(ECO2_GATE))

eco2-test-sprt-ctrl-flow: eco2-source
	$(call eco2_sim,sprt_ctrl_flow,$(ECO2_SRC)/tests/unit/sprt_ctrl_flow_tb.sv $(ECO2_SRC)/rtl/pcr_sprt_ctrl.v \
	    $(ECO2_SRC)/rtl/pcr_sprt_ctrl_steps.v $(ECO2_SRC)/rtl/pcr_sprt_ctrl_bound.v $(ECO2_GATE))

eco2-test-reg-bridge: eco2-source
	$(call eco2_sim,reg_bridge,$(ECO2_SRC)/tests/unit/reg_bridge_tb.sv $(addprefix $(ECO2_SRC)/rtl/, \
	    pcr_reg_bridge.v pcr_regs.v pcr_revision.v pcr_sync.v pcr_reset_sync.v) \
	    $(ECO2_SRC)/tb/models/sky130_fd_sc_hd__conb_1.v $(ECO2_GATE))

eco2-test-top-smoke: eco2-source
	$(call eco2_sim,top_smoke,$(ECO2_SRC)/tests/unit/top_smoke_tb.sv $(ECO2_RTL) $(ECO2_MODELS))

eco2-xprop: eco2-source
	@mkdir -p $(ECO2_OUT)
	@$(SIM_RUN) +incdir+$(ECO2_SRC)/rtl $(ECO2_RTL) $(ECO2_MODELS) $(ECO2_SRC)/tests/xprop/pcr_reset_x_tb.sv \
	    --top pcr_reset_x_tb > $(ECO2_OUT)/xprop.log 2>&1; \
	grep -E '^(XPROP|ERROR)' $(ECO2_OUT)/xprop.log | tail -n 5; \
	grep -qx 'XPROP PASS' $(ECO2_OUT)/xprop.log

eco2-latency: eco2-source
	@mkdir -p $(ECO2_OUT)
	@$(SIM_RUN) -I $(ECO2_SRC)/rtl $(ECO2_RTL) $(ECO2_MODELS) $(ECO2_SRC)/tests/latency/pcr_latency_tb.sv \
	    --top pcr_latency_tb +period_ns=$(BENCH_PERIOD) > $(ECO2_OUT)/latency.log 2>&1; \
	grep -h '^FIGURE' $(ECO2_OUT)/latency.log | sed "s/^/    /"; \
	if [ "$$(tail -n 1 $(ECO2_OUT)/latency.log)" = "BENCH PASS" ]; then \
	    echo "pass  eco2 latency"; \
	else \
	    echo "FAIL  eco2 latency ($(ECO2_OUT)/latency.log)"; \
	    exit 1; \
	fi

eco2-frames-check: eco2-source
	@rm -rf $(ECO2_OUT)/frames
	@$(PYTHON) $(ECO2_SRC)/tests/gen/gen_frames.py $(ECO2_OUT)/frames > /dev/null
	@diff -r -q $(ECO2_SRC)/tests/cases/frames $(ECO2_OUT)/frames && echo "pass  eco2 frames-check"

eco2-model-checks: eco2-source
	$(PYTHON) $(ECO2_SRC)/tests/unit/bound_model_check.py
	$(PYTHON) $(ECO2_SRC)/tests/unit/frame_model_check.py

eco2-tests: eco2-test-sprt-ctrl eco2-test-sprt-ctrl-flow eco2-test-reg-bridge eco2-test-top-smoke eco2-xprop \
            eco2-latency eco2-frames-check eco2-model-checks eco2-drain-eco1
	@echo "make eco2-tests: every test of the second patched copy passed"

TESTS += eco2-bench eco2-tests
