# ----------------------------------------------------------------------------
# eco.mk   patched copy of the frozen design and its tests
# ----------------------------------------------------------------------------

ECO_DIR      := $(BUILD)/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCH    := eco/eco1.patch
ECO_PARTS    := rtl tb tests model constraints
ECO_INPUTS   := $(shell find $(ECO_PARTS) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort) \
                design.json
ECO_RUNS     := +test=reload_busy
ECO_OUT      := $(ECO_DIR)/out

ECO_RTL       = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_MODELS    = $(sort $(wildcard $(ECO_SRC)/tb/models/*.v))
ECO_GATE      = $(ECO_SRC)/rtl/pcr_clock_gate.v $(ECO_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v

.PHONY: eco-source eco-bench eco-tests eco-reload-frozen eco-latency eco-frames-check eco-model-checks \
        eco-test-sprt-ctrl eco-test-sprt-ctrl-flow eco-test-reg-bridge eco-test-top-smoke eco-xprop

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

# The copy is made again only when the frozen sources, the patch or this
# file change. A patch that does not apply leaves no copy behind.
$(ECO_DIR)/source.stamp: FORCE
	@scripts/content_stamp.sh $@ $(ECO_INPUTS) $(ECO_PATCH) scripts/eco_design.py mk/eco.mk

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_PARTS) design.json $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) || { rm -rf $(ECO_SRC); exit 1; }
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) $@ $(ECO_RUNS)

eco-source: $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Top-level testbench, every run of the copy's design.json
# ----------------------------------------------------------------------------

ECO_BENCH_TESTS = $(patsubst +test=%,%,$(shell $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["plusargs"]))'))

eco-bench: eco-source
	@mkdir -p $(ECO_OUT)/bench
	@failed=0; \
	for test in $(ECO_BENCH_TESTS); do \
	    log=$(ECO_OUT)/bench/$$test.log; \
	    $(SIM_RUN) -I $(ECO_SRC)/rtl $(ECO_RTL) $(ECO_MODELS) $(ECO_SRC)/tb/pcr_tb_monitor.sv \
	        $(ECO_SRC)/tb/pcr_top_tb.sv --top pcr_top_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    grep -h '^FIGURE' $$log | sed "s/^/    /"; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  eco1 $$test"; \
	    else \
	        echo "FAIL  eco1 $$test ($$log)"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# The copy's run reload_busy on the frozen RTL must fail: the frozen
# controller holds the reject behind the bound unit far past 7 cycles
eco-reload-frozen: eco-source
	@mkdir -p $(ECO_OUT)
	@$(SIM_RUN) -I rtl $(BENCH_RTL) $(BENCH_MODELS) $(ECO_SRC)/tb/pcr_tb_monitor.sv $(ECO_SRC)/tb/pcr_top_tb.sv \
	    --top pcr_top_tb +test=reload_busy +period_ns=$(BENCH_PERIOD) > $(ECO_OUT)/reload_frozen.log 2>&1; \
	grep -h '^FIGURE' $(ECO_OUT)/reload_frozen.log | sed "s/^/    /"; \
	figure=$$(sed -n 's/^FIGURE reload_busy_cycles //p' $(ECO_OUT)/reload_frozen.log); \
	if [ "$$(tail -n 1 $(ECO_OUT)/reload_frozen.log)" = "BENCH FAIL" ] && [ -n "$$figure" ] && [ "$$figure" -gt 7 ]; then \
	    echo "pass  eco1 reload_busy fails on the frozen RTL with $$figure cycles"; \
	else \
	    echo "FAIL  eco1 reload_busy did not show the wait on the frozen RTL ($(ECO_OUT)/reload_frozen.log)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Unit tests and model checks whose design or test the patch changes
# ----------------------------------------------------------------------------

# One simulation from the root, logged to $(ECO_OUT)/NAME.log; passes on a
# zero exit with the testbench's PASS line
define eco_sim
	@mkdir -p $(ECO_OUT)
	@$(SIM_RUN) +incdir+$(ECO_SRC)/rtl $(2) --top $(1)_tb > $(ECO_OUT)/$(1).log 2>&1; \
	status=$$?; grep "^$(1)_tb:" $(ECO_OUT)/$(1).log | tail -4; \
	if test $$status -eq 0 && grep -q "^$(1)_tb: PASS" $(ECO_OUT)/$(1).log; then exit 0; fi; \
	tail -n 5 $(ECO_OUT)/$(1).log; exit 1
endef

eco-test-sprt-ctrl: eco-source
	$(call eco_sim,sprt_ctrl,$(ECO_SRC)/tests/unit/sprt_ctrl_tb.sv $(ECO_SRC)/rtl/pcr_sprt_ctrl_steps.v \
	    $(ECO_SRC)/rtl/pcr_sprt_ctrl_bound.v $(ECO_GATE))

eco-test-sprt-ctrl-flow: eco-source
	$(call eco_sim,sprt_ctrl_flow,$(ECO_SRC)/tests/unit/sprt_ctrl_flow_tb.sv $(ECO_SRC)/rtl/pcr_sprt_ctrl.v \
	    $(ECO_SRC)/rtl/pcr_sprt_ctrl_steps.v $(ECO_SRC)/rtl/pcr_sprt_ctrl_bound.v $(ECO_GATE))

eco-test-reg-bridge: eco-source
	$(call eco_sim,reg_bridge,$(ECO_SRC)/tests/unit/reg_bridge_tb.sv $(addprefix $(ECO_SRC)/rtl/, \
	    pcr_reg_bridge.v pcr_regs.v pcr_revision.v pcr_sync.v pcr_reset_sync.v) \
	    $(ECO_SRC)/tb/models/sky130_fd_sc_hd__conb_1.v $(ECO_GATE))

eco-test-top-smoke: eco-source
	$(call eco_sim,top_smoke,$(ECO_SRC)/tests/unit/top_smoke_tb.sv $(ECO_RTL) $(ECO_MODELS))

eco-xprop: eco-source
	@mkdir -p $(ECO_OUT)
	@$(SIM_RUN) +incdir+$(ECO_SRC)/rtl $(ECO_RTL) $(ECO_MODELS) $(ECO_SRC)/tests/xprop/pcr_reset_x_tb.sv \
	    --top pcr_reset_x_tb > $(ECO_OUT)/xprop.log 2>&1; \
	grep -E '^(XPROP|ERROR)' $(ECO_OUT)/xprop.log | tail -n 5; \
	grep -qx 'XPROP PASS' $(ECO_OUT)/xprop.log

eco-latency: eco-source
	@mkdir -p $(ECO_OUT)
	@$(SIM_RUN) -I $(ECO_SRC)/rtl $(ECO_RTL) $(ECO_MODELS) $(ECO_SRC)/tests/latency/pcr_latency_tb.sv \
	    --top pcr_latency_tb +period_ns=$(BENCH_PERIOD) > $(ECO_OUT)/latency.log 2>&1; \
	grep -h '^FIGURE' $(ECO_OUT)/latency.log | sed "s/^/    /"; \
	if [ "$$(tail -n 1 $(ECO_OUT)/latency.log)" = "BENCH PASS" ]; then \
	    echo "pass  eco1 latency"; \
	else \
	    echo "FAIL  eco1 latency ($(ECO_OUT)/latency.log)"; \
	    exit 1; \
	fi

# The copy's frames are exactly what its generator writes
eco-frames-check: eco-source
	@rm -rf $(ECO_OUT)/frames
	@$(PYTHON) $(ECO_SRC)/tests/gen/gen_frames.py $(ECO_OUT)/frames > /dev/null
	@diff -r -q $(ECO_SRC)/tests/cases/frames $(ECO_OUT)/frames && echo "pass  eco1 frames-check"

eco-model-checks: eco-source
	$(PYTHON) $(ECO_SRC)/tests/unit/bound_model_check.py
	$(PYTHON) $(ECO_SRC)/tests/unit/frame_model_check.py

eco-tests: eco-test-sprt-ctrl eco-test-sprt-ctrl-flow eco-test-reg-bridge eco-test-top-smoke eco-xprop \
           eco-latency eco-frames-check eco-model-checks eco-reload-frozen
	@echo "make eco-tests: every test of the patched copy passed"

# The ECO's bench and changed tests run with the base's
TESTS += eco-bench eco-tests
