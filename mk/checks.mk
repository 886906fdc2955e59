# ----------------------------------------------------------------------------
# checks.mk   project checks that the sign-off command does not make
# ----------------------------------------------------------------------------

CHECKS_OUT := $(BUILD)/checks

.PHONY: xprop-rtl xprop-netlist flat-timing matcher-paths

# Four-state run: no control output is unknown after the resets
define xprop_run
	@mkdir -p $(CHECKS_OUT)
	@$(SIM_RUN) $(2) tests/xprop/pcr_reset_x_tb.sv --top pcr_reset_x_tb > $(CHECKS_OUT)/$(1).log 2>&1; \
	grep -E '^(XPROP|ERROR)' $(CHECKS_OUT)/$(1).log | tail -n 5; \
	grep -qx 'XPROP PASS' $(CHECKS_OUT)/$(1).log
endef

xprop-rtl:
	$(call xprop_run,xprop-rtl,+incdir+rtl $(sort $(wildcard rtl/*.v)) $(wildcard tb/models/*.v))

xprop-netlist: $(BUILD)/pcr_top/place.odb $(BUILD)/pcr_lane/final.odb
	$(call xprop_run,xprop-netlist,$(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(BUILD)/pcr_top/place.v \
	    $(BUILD)/pcr_lane/final.v $(wildcard tb/models/sky130_sram_*.v))

TESTS += xprop-rtl

# Flat timing of the routed top with the four routed lanes, each lane's SPEF
# read at its instance, in every mode at both corners and both operating
# points. Shift is the same 25 MHz mode at both points.
FLAT_POINTS  := 100mhz 83mhz
FLAT_MODES   := func shift capture
FLAT_CORNERS := slow fast
FLAT_RUNS    := $(foreach point,$(FLAT_POINTS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(point)/$(mode)/$(corner))))
flat_sdc      = constraints/$(1)$(if $(and $(filter 83mhz,$(2)),$(filter-out shift,$(3))),_83mhz).$(3).sdc
FLAT_JOBS    ?= 4

# One run: point, mode, corner
define flat_run
	@mkdir -p $(CHECKS_OUT)/flat/$(1)/$(2)
	@FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_TOP_SDC=$(call flat_sdc,pcr_top,$(1),$(2)) \
	    FLAT_LANE_SDC=$(call flat_sdc,pcr_lane,$(1),$(2)) FLAT_LANE_FLOW_SDC=constraints/pcr_lane.flow.sdc \
	    FLAT_BUILD=$(BUILD) \
	    FLAT_OUT=$(CHECKS_OUT)/flat/$(1)/$(2)/$(3) FLAT_VIEWS=$(BUILD)/views \
	    $$(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$(1)/$(2)/$(3).log 2>&1; status=$$$$?; \
	echo "$(1) $(2) $(3): $$$$(tail -n 1 $(CHECKS_OUT)/flat/$(1)/$(2)/$(3).log)"; exit $$$$status
endef

$(foreach run,$(FLAT_RUNS),$(eval .PHONY: flat-$(subst /,-,$(run))))
$(foreach run,$(FLAT_RUNS),$(eval flat-$(subst /,-,$(run)): ; $(call flat_run,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))),$(word 3,$(subst /, ,$(run))))))

# The sign-off configurations take the lane's budgets from the SDCs through
# generated includes, which must match the SDCs that flat timing read.
LANE_BUDGET_TOMLS := 100mhz:pcr_lane_100mhz 83mhz:pcr_lane

flat-timing:
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(foreach run,$(FLAT_RUNS),flat-$(subst /,-,$(run)))
	@for run in $(FLAT_RUNS); do cat $(CHECKS_OUT)/flat/$$run/lane_budgets.txt | grep -c FAIL | grep -qx 0 || exit 1; done
	@for pair in $(LANE_BUDGET_TOMLS); do \
	    $(PYTHON) scripts/lane_budget_toml.py $(CHECKS_OUT)/flat $${pair%%:*} $${pair#*:} \
	        > $(CHECKS_OUT)/flat/$${pair#*:}.budgets.toml || exit 1; \
	    cmp -s $(CHECKS_OUT)/flat/$${pair#*:}.budgets.toml signoff/$${pair#*:}.budgets.toml || \
	        { echo "flat-timing: signoff/$${pair#*:}.budgets.toml differs from the lane's SDCs (make lane-budget-tomls)"; exit 1; }; \
	done
	@echo "flat-timing: every lane budget met, and the sign-off includes match the lane's SDCs"

.PHONY: lane-budget-tomls
lane-budget-tomls:
	@for pair in $(LANE_BUDGET_TOMLS); do \
	    $(PYTHON) scripts/lane_budget_toml.py $(CHECKS_OUT)/flat $${pair%%:*} $${pair#*:} \
	        > signoff/$${pair#*:}.budgets.toml || exit 1; echo "wrote signoff/$${pair#*:}.budgets.toml"; \
	done

# The flat check seen to fail on a bad budget: a copy of the lane's func
# constraints gives the lane pin with the least margin a budget 0.1 ns
# tighter than what the top takes there, and only that pin may fail.
FLAT_BAD_OUT := $(CHECKS_OUT)/flat_bad
FLAT_BAD_REPORT := $(CHECKS_OUT)/flat/100mhz/func/slow/lane_budgets.txt

.PHONY: flat-timing-bad-budget
flat-timing-bad-budget: flat-100mhz-func-slow
	@rm -rf $(FLAT_BAD_OUT) && mkdir -p $(FLAT_BAD_OUT)
	@awk '$$4 == "max" && $$6 == "<=" { margin = $$7 - $$5; if (!found || margin < least) { \
	          found = 1; least = margin; pins = $$2; side = $$3; used = $$5 } } \
	      END { if (!found) exit 1; printf "%s %s %.3f\n", pins, side, used - 0.1 }' $(FLAT_BAD_REPORT) \
	    > $(FLAT_BAD_OUT)/tightened.txt || { echo "flat-timing-bad-budget: no judged pin in $(FLAT_BAD_REPORT)"; exit 1; }
	@read pins side budget < $(FLAT_BAD_OUT)/tightened.txt; \
	{ cat constraints/pcr_lane.func.sdc; echo; \
	  echo "set_$${side}_delay {*}\$$core_edge -max $$budget [get_ports {$$pins $$pins[*]}]"; } \
	    > $(FLAT_BAD_OUT)/pcr_lane.func.sdc; \
	echo "flat-timing-bad-budget: $$pins $$side budget $$budget ns in $(FLAT_BAD_OUT)/pcr_lane.func.sdc"; \
	if FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP_SDC=constraints/pcr_top.func.sdc \
	        FLAT_LANE_SDC=$(FLAT_BAD_OUT)/pcr_lane.func.sdc FLAT_LANE_FLOW_SDC=constraints/pcr_lane.flow.sdc \
	        FLAT_BUILD=$(BUILD) FLAT_OUT=$(FLAT_BAD_OUT) FLAT_VIEWS=$(BUILD)/views \
	        $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BAD_OUT)/flat.log 2>&1; then \
	    echo "flat-timing-bad-budget: FAIL the flat check passed the tightened budget"; exit 1; \
	fi; \
	tail -n 1 $(FLAT_BAD_OUT)/flat.log; grep FAIL $(FLAT_BAD_OUT)/lane_budgets.txt; \
	others=$$(grep FAIL $(FLAT_BAD_OUT)/lane_budgets.txt | awk -v pins=$$pins '$$2 != pins || $$4 != "max"' | wc -l); \
	grep -qx 'lane_pins_untimed 0' $(FLAT_BAD_OUT)/summary.txt && grep -qx 'lane_flow_looser 0' $(FLAT_BAD_OUT)/summary.txt && \
	grep -qx 'empty_reports 0' $(FLAT_BAD_OUT)/summary.txt && [ "$$others" -eq 0 ] && \
	grep -q "FAIL$$" $(FLAT_BAD_OUT)/lane_budgets.txt || \
	    { echo "flat-timing-bad-budget: FAIL the run failed for another reason than $$pins"; exit 1; }; \
	echo "flat-timing-bad-budget: the flat check failed on the tightened $$pins alone"

# Setup and hold of the matcher inputs at both corners in every mode
MATCHER_OUT = $(CHECKS_OUT)/matcher

matcher-paths:
	@mkdir -p $(MATCHER_OUT)
	@for mode in func shift capture; do for corner in slow fast; do \
	    MATCH_CORNER=$$corner MATCH_MODE=$$mode MATCH_BUILD=$(BUILD) MATCH_VIEWS=$(BUILD)/views \
	        MATCH_OUT=$(MATCHER_OUT)/$$mode-$$corner $(PNR_RUN) scripts/matcher_paths.tcl \
	        > $(MATCHER_OUT)/$$mode-$$corner.log 2>&1 || { echo "FAIL  matcher-paths ($(MATCHER_OUT)/$$mode-$$corner.log)"; exit 1; }; \
	done; done
	@head -n 1 $(MATCHER_OUT)/func-slow/summary.txt
	@for run in func-slow func-fast shift-slow shift-fast capture-slow capture-fast; do \
	    tail -n +2 $(MATCHER_OUT)/$$run/summary.txt; done

# Scan shift through every chain of the routed top and its lanes, against
# the lengths that the flow's chain reports give. Chains 3 to 6 hold their
# lane's chain and then their top segment.
TOP_CHAINS  = $(BUILD)/pcr_top/reports/scan_chains.txt
LANE_CHAINS = $(BUILD)/pcr_lane/reports/scan_chains.txt

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(CHECKS_OUT)
	@lane=$$(grep -c . $(LANE_CHAINS)); \
	lengths=""; \
	for chain in 0 1 2 3 4 5 6; do \
	    length=$$(grep -c "^scan_in\[$$chain\]" $(TOP_CHAINS)); \
	    [ $$chain -lt 3 ] || length=$$((length + lane)); \
	    lengths="$$lengths +chain$$chain=$$length"; \
	done; \
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(BUILD)/pcr_top/final.v $(BUILD)/pcr_lane/final.v \
	    $(wildcard tb/models/sky130_sram_*.v) tests/scan/pcr_scan_tb.sv --top pcr_scan_tb $$lengths \
	    > $(CHECKS_OUT)/scan-shift.log 2>&1; \
	grep -E '^(chain|SCAN|ERROR)' $(CHECKS_OUT)/scan-shift.log; \
	grep -qx 'SCAN PASS' $(CHECKS_OUT)/scan-shift.log

# Worst setup slack and failing endpoints by unit at the slow corner, for
# any saved STAGE of either level (place by default)
.PHONY: unit-slack-lane unit-slack-top
STAGE ?= place

define unit_slack_run
	@$(FLOW_ENV) FLOW_DESIGN=$(1) FLOW_BUILD=$(2) FLOW_CORNER=slow FLOW_STAGE=$(STAGE) \
	    UNIT_SLACK_OUT=$(2)/reports/$(STAGE).endpoints.txt $(PNR_RUN) scripts/unit_slack.tcl \
	    > $(2)/logs/unit_slack_$(STAGE).log 2>&1 || { tail -n 5 $(2)/logs/unit_slack_$(STAGE).log; exit 1; }
	@$(PYTHON) scripts/unit_slack.py $(2)/reports/$(STAGE).endpoints.txt | tee $(2)/reports/$(STAGE).units.txt
endef

unit-slack-lane:
	$(call unit_slack_run,pcr_lane,$(LANE_DIR))

unit-slack-top:
	$(call unit_slack_run,pcr_top,$(TOP_DIR))

# ----------------------------------------------------------------------------
# No net of a final DEF bears a port's name unless it is that port's net
# ----------------------------------------------------------------------------

.PHONY: def-port-nets def-port-nets-lane def-port-nets-top def-port-nets-bad

def-port-nets: def-port-nets-lane def-port-nets-top

def-port-nets-lane: $(BUILD)/pcr_lane/final.odb
	$(PYTHON) scripts/def_port_nets.py $(BUILD)/pcr_lane/final.def

def-port-nets-top: $(BUILD)/pcr_top/final.odb
	$(PYTHON) scripts/def_port_nets.py $(BUILD)/pcr_top/final.def

# Passes only where the check fails on a copy of the lane's DEF with one port
# moved off the net of its name
def-port-nets-bad: $(BUILD)/pcr_lane/final.odb
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/def_port_nets.py --bad $(BUILD)/pcr_lane/final.def $(CHECKS_OUT)/def-port-nets-bad.def
	@if $(PYTHON) scripts/def_port_nets.py $(CHECKS_OUT)/def-port-nets-bad.def; then \
	    echo "def-port-nets-bad: FAIL, the check passed a DEF with a port moved off its net"; exit 1; \
	else echo "def-port-nets-bad: the moved port was found"; fi

TESTS += def-port-nets-lane def-port-nets-bad
