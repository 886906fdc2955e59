# ----------------------------------------------------------------------------
# bench.mk   top-level testbench, its frames and the latency testbench
# ----------------------------------------------------------------------------

BENCH_RTL     := $(sort $(wildcard rtl/*.v))
BENCH_MODELS  := $(sort $(wildcard tb/models/*.v))
BENCH_FILES   := tb/pcr_tb_monitor.sv tb/pcr_top_tb.sv
BENCH_TESTS   := workload throughput solver reset_core reset_reg reset_both registers \
                 backpressure small counts geometry reload_busy
BENCH_PERIOD  := 10
BENCH_OUT     := $(BUILD)/bench
FRAMES_DIR    := tests/cases/frames

# Every run of the top-level testbench; $(1) names the set, $(2) adds options,
# $(3) leaves runs out
define bench_runs
	@mkdir -p $(BENCH_OUT)/$(1)
	@failed=0; \
	for test in $(filter-out $(3),$(BENCH_TESTS)); do \
	    log=$(BENCH_OUT)/$(1)/$$test.log; \
	    $(SIM_RUN) $(2) -I rtl $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) --top pcr_top_tb \
	        +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    grep -h '^FIGURE' $$log | sed "s/^/    /"; \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  $(1) $$test"; \
	    else \
	        echo "FAIL  $(1) $$test ($$log)"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-lm5 bench-lm3 latency frames frames-check
bench:
	$(call bench_runs,lm9,)

bench-lm5:
	$(call bench_runs,lm5,+define+PCR_LANE_MULTS=5)

# Frame reload_busy orders its first results by the lane's schedule at 9
# and 5 multipliers. At 3 the first result is a reject, so the run's pass at
# HYP_LIMIT 1 ends without the known pose, and the run is left out here.
bench-lm3:
	$(call bench_runs,lm3,+define+PCR_LANE_MULTS=3,reload_busy)

# LATENCY_ARGS may give +match_read_limit=N and +reload_limit=N, tighter
# than the architecture's 5 and 7, to see the bench fail.
latency:
	@mkdir -p $(BENCH_OUT)
	@$(SIM_RUN) -I rtl $(BENCH_RTL) $(BENCH_MODELS) tests/latency/pcr_latency_tb.sv \
	    --top pcr_latency_tb +period_ns=$(BENCH_PERIOD) $(LATENCY_ARGS) > $(BENCH_OUT)/latency.log 2>&1; \
	grep -h '^FIGURE' $(BENCH_OUT)/latency.log | sed "s/^/    /"; \
	if [ "$$(tail -n 1 $(BENCH_OUT)/latency.log)" = "BENCH PASS" ]; then \
	    echo "pass  latency"; \
	else \
	    echo "FAIL  latency ($(BENCH_OUT)/latency.log)"; \
	    exit 1; \
	fi

# Frames are committed; regenerate them only after changing the generator
frames:
	$(PYTHON) tests/gen/gen_frames.py $(FRAMES_DIR)

frames-check:
	@rm -rf $(BENCH_OUT)/frames
	@$(PYTHON) tests/gen/gen_frames.py $(BENCH_OUT)/frames > /dev/null
	@diff -r -q $(FRAMES_DIR) $(BENCH_OUT)/frames && echo "pass  frames-check"

TESTS += frames-check bench bench-lm5 bench-lm3 latency test-sram-model

# ----------------------------------------------------------------------------
# Kit SRAM models
# ----------------------------------------------------------------------------

KIT_SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
KIT_SRAM_MODELS := $(KIT_SRAM_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                   $(KIT_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
KIT_GATE_MODEL  := tb/models/sky130_fd_sc_hd__sdlclkp_4.v
KIT_BENCH_OUT   := $(BENCH_OUT)/kit
QUIET_SRAM_MODELS := $(sort $(wildcard tb/models/sky130_sram_*.v))

# Both kinds of model against the port timing of the specification. Only the
# quiet models are held to an unknown result where port 1 reads the word that
# port 0 writes, because the kit's models leave it to simulator order.
define sram_model_run
	@mkdir -p $(BENCH_OUT)
	@$(SIM_RUN) $(3) $(2) tests/unit/sram_model_tb.sv --top sram_model_tb \
	    > $(BENCH_OUT)/sram_model_$(1).log 2>&1; \
	status=$$?; grep '^sram_model_tb:' $(BENCH_OUT)/sram_model_$(1).log; \
	if [ $$status -eq 0 ] && grep -q '^sram_model_tb: PASS' $(BENCH_OUT)/sram_model_$(1).log; then exit 0; fi; \
	grep -v '^sram_model_tb:\| Reading \| Writing ' $(BENCH_OUT)/sram_model_$(1).log | head -n 10; exit 1
endef

.PHONY: test-sram-model
test-sram-model: $(QUIET_SRAM_MODELS) tests/unit/sram_model_tb.sv
	$(call sram_model_run,quiet,$(QUIET_SRAM_MODELS),+collision_unknown)

# The top testbench on the kit's own SRAM models, read from the PDK in place.
# Their access reports fill the log, and the simulator's warnings come after
# the verdict, so they go to a file of their own. The kit's model warns of a
# port 1 read of the word that port 0 writes in the same cycle, which the
# design must never do, so any such warning fails the run.
.PHONY: bench-kit-sram
bench-kit-sram: $(KIT_SRAM_MODELS) tests/unit/sram_model_tb.sv
	$(call sram_model_run,kit,$(KIT_SRAM_MODELS))
	@mkdir -p $(KIT_BENCH_OUT)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    log=$(KIT_BENCH_OUT)/$$test.log; \
	    $(SIM_RUN) -I rtl $(BENCH_RTL) $(KIT_GATE_MODEL) $(KIT_SRAM_MODELS) $(BENCH_FILES) \
	        --top pcr_top_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2> $(KIT_BENCH_OUT)/$$test.err; \
	    status=$$?; \
	    collisions=$$(grep -c 'WARNING: Writing and reading' $$log); \
	    grep -h '^FIGURE' $$log | sed "s/^/    /"; \
	    if [ $$status -eq 0 ] && [ $$collisions -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "pass  kit $$test"; \
	    else \
	        echo "FAIL  kit $$test, $$collisions same-word write and read ($$log)"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# SRAM port clock checker
# ----------------------------------------------------------------------------

# The workload with the checker bound to every macro, and once on a copy of
# the RTL whose match port 0 gate is always enabled, which must fail
PORT_CHECK_OUT   := $(BENCH_OUT)/port_check
PORT_CHECK_FILES := $(BENCH_MODELS) $(BENCH_FILES) tests/checks/pcr_sram_port_check.sv

.PHONY: sram-port-check sram-port-check-bad
TESTS += sram-port-check sram-port-check-bad

sram-port-check:
	@mkdir -p $(PORT_CHECK_OUT)
	@$(SIM_RUN) -I rtl $(BENCH_RTL) $(PORT_CHECK_FILES) --top pcr_top_tb +test=workload \
	    +period_ns=$(BENCH_PERIOD) > $(PORT_CHECK_OUT)/workload.log 2>&1 \
	    || { tail -n 5 $(PORT_CHECK_OUT)/workload.log; exit 1; }
	@test "$$(tail -n 1 $(PORT_CHECK_OUT)/workload.log)" = "BENCH PASS" && echo "sram-port-check: pass"

sram-port-check-bad:
	@rm -rf $(PORT_CHECK_OUT)/bad && mkdir -p $(PORT_CHECK_OUT)/bad
	@cp $(BENCH_RTL) rtl/pcr_defines.vh $(PORT_CHECK_OUT)/bad/
	@sed -i 's/(p0_enable | p0_enable_last)/(1'"'"'b1)/' $(PORT_CHECK_OUT)/bad/pcr_sram_512x32.v
	@grep -q "(1'b1)" $(PORT_CHECK_OUT)/bad/pcr_sram_512x32.v
	@if $(SIM_RUN) -I $(PORT_CHECK_OUT)/bad $(PORT_CHECK_OUT)/bad/*.v $(PORT_CHECK_FILES) --top pcr_top_tb \
	    +test=workload +period_ns=$(BENCH_PERIOD) > $(PORT_CHECK_OUT)/bad.log 2>&1; then \
	    echo "sram-port-check-bad: FAIL, the checker passed a gate that is always enabled"; exit 1; fi
	@grep -q "clocked at .* while idle" $(PORT_CHECK_OUT)/bad.log && echo "sram-port-check-bad: pass, the checker failed the changed RTL"
