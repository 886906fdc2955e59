# ----------------------------------------------------------------------------
# checks.mk   project checks that the sign-off command does not make
# ----------------------------------------------------------------------------

CHECKS_OUT := $(BUILD)/checks

.PHONY: xprop-rtl xprop-netlist flat-timing flat-timing-slow flat-timing-fast

# Four-state run: no control output is unknown after the resets
define xprop_run
	@mkdir -p $(CHECKS_OUT)
	@$(SIM_RUN) $(2) tests/xprop/pcr_reset_x_tb.sv --top pcr_reset_x_tb > $(CHECKS_OUT)/$(1).log 2>&1; \
	tail -n 1 $(CHECKS_OUT)/$(1).log; \
	[ "$$(tail -n 1 $(CHECKS_OUT)/$(1).log)" = "XPROP PASS" ]
endef

xprop-rtl:
	$(call xprop_run,xprop-rtl,+incdir+rtl $(sort $(wildcard rtl/*.v)) $(wildcard tb/models/*.v))

xprop-netlist: $(BUILD)/pcr_top/place.odb $(BUILD)/pcr_lane/final.odb
	$(call xprop_run,xprop-netlist,$(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(BUILD)/pcr_top/place.v \
	    $(BUILD)/pcr_lane/final.v $(wildcard tb/models/sky130_sram_*.v))

TESTS += xprop-rtl

# Flat timing of the routed top with the four routed lanes, each lane's SPEF
# read at its instance, at the slow and the fast corner
define flat_run
	@mkdir -p $(CHECKS_OUT)/flat
	@FLAT_CORNER=$(1) FLAT_BUILD=$(BUILD) FLAT_OUT=$(CHECKS_OUT)/flat/$(1) FLAT_VIEWS=$(BUILD)/views \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$(1).log 2>&1; status=$$?; \
	tail -n 1 $(CHECKS_OUT)/flat/$(1).log; cat $(CHECKS_OUT)/flat/$(1)/lane_budgets.txt; exit $$status
endef

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow:
	$(call flat_run,slow)

flat-timing-fast:
	$(call flat_run,fast)
