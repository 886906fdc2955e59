# ----------------------------------------------------------------------------
# handoff.mk   hand-off views of both levels and their checks
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_TIMING  := $(BUILD)/handoff_timing
HANDOFF_DESIGNS := pcr_top pcr_lane
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := slow typical fast
# Constraint sets, each a level at an operating point: the grade's keep the
# level's name, and those at 83.33 MHz add _83mhz
HANDOFF_SETS    := pcr_top:100mhz pcr_top:83mhz pcr_lane:100mhz pcr_lane:83mhz
handoff_set      = $(1)$(if $(filter 83mhz,$(2)),_83mhz)

HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_TOP_RTL  = $$(ls rtl/*.v)
HANDOFF_FLAT    := $(CHECKS_OUT)/flat
handoff_dir      = $(if $(filter pcr_top,$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))

.PHONY: handoff handoff-sdc handoff-check handoff-check-bad-sdc integration-tables

# ----------------------------------------------------------------------------
# Stand-alone SDC, one timing session a level, mode and corner
# ----------------------------------------------------------------------------

# Each session also leaves the clock arrivals at the registers (.clocks) and
# the port slacks under the working SDC (.slack) beside its SDC. Arguments:
# level, operating point, mode, corner.
define handoff_sdc_rule
$(HANDOFF_TIMING)/$(call handoff_set,$(1),$(2)).$(3).$(4).sdc: $(call handoff_dir,$(1))/final.odb \
        $(call handoff_dir,$(1))/views/$(1).lef $(call flat_sdc,$(1),$(2),$(3)) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_TIMING)
	$$(FLOW_ENV) FLOW_DESIGN=$(1) FLOW_BUILD=$(call handoff_dir,$(1)) FLOW_CORNER=$(4) HANDOFF_MODE=$(3) \
	    HANDOFF_SET=$(call handoff_set,$(1),$(2)) HANDOFF_SDC_FILE=$(call flat_sdc,$(1),$(2),$(3)) \
	    HANDOFF_OUT=$(HANDOFF_TIMING) $$(PNR_RUN) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_TIMING)/$(call handoff_set,$(1),$(2)).$(3).$(4).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_TIMING)/$(call handoff_set,$(1),$(2)).$(3).$(4).log; exit 1; }
endef

HANDOFF_SDC :=
$(foreach pair,$(HANDOFF_SETS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval level := $(word 1,$(subst :, ,$(pair)))) $(eval point := $(word 2,$(subst :, ,$(pair)))) \
    $(eval $(call handoff_sdc_rule,$(level),$(point),$(mode),$(corner))) \
    $(eval HANDOFF_SDC += $(HANDOFF_TIMING)/$(call handoff_set,$(level),$(point)).$(mode).$(corner).sdc))))

handoff-sdc: $(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Flat timing of the top with its lanes
# ----------------------------------------------------------------------------

FLAT_INPUTS := $(TOP_DIR)/final.odb $(LANE_DIR)/final.odb scripts/flat_timing.tcl $(wildcard constraints/*.sdc)

$(CHECKS_OUT)/flat/%/lane_budgets.txt: $(FLAT_INPUTS)
	@$(MAKE) --no-print-directory flat-$(subst /,-,$*)

# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------

HANDOFF_INPUTS := $(HANDOFF_TOP_DIR)/views/pcr_top.lef $(LANE_VIEW_LEF) $(HANDOFF_TOP_DIR)/final.gds \
                  $(LANE_DIR)/final.gds $(HANDOFF_SDC) $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT)/$(run)/lane_budgets.txt)

# RTL of a level, paths from the repository's root
define rtl_list
	{ echo "// $(1) RTL at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "+incdir+rtl"; for file in $(2); do echo $$file; done; } > $(HANDOFF_DIR)/$(1).f
endef

handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_INPUTS) $(TOP_RTL) $(RTL_INCLUDES)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/flat
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_DIR)/pcr_top.gds
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/pcr_lane.gds
	for pair in pcr_top:$(HANDOFF_TOP_DIR) pcr_lane:$(LANE_DIR); do \
	    design=$${pair%%:*}; dir=$${pair#*:}; \
	    cp $$dir/views/$$design.lef $$dir/views/$${design}_*.lib $(HANDOFF_DIR)/ && \
	    cp $$dir/final.v $(HANDOFF_DIR)/$$design.v && \
	    for corner in $(HANDOFF_CORNERS); do \
	        cp $$dir/views/$$design.$$corner.spef $(HANDOFF_DIR)/ || exit 1; \
	    done || exit 1; \
	done
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/
	for run in $(FLAT_RUNS); do \
	    mkdir -p $(HANDOFF_DIR)/flat/$$run && \
	    cp $(HANDOFF_FLAT)/$$run/*.rpt $(HANDOFF_FLAT)/$$run/*.txt $(HANDOFF_DIR)/flat/$$run/ || exit 1; \
	done
	$(call rtl_list,pcr_top,$(HANDOFF_TOP_RTL))
	$(call rtl_list,pcr_lane,$(LANE_RTL))
	cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Read-back of the gathered views
# ----------------------------------------------------------------------------

# HANDOFF_CHECK_DIR points the check at another copy, to see it fail on a
# damaged one.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check

# Every read runs, and the check fails at the end if any of them failed.
handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK_OUT) && mkdir -p $(HANDOFF_CHECK_OUT)
	@failed=0; \
	(cd $(HANDOFF_CHECK_DIR) && sha256sum --quiet -c MANIFEST) > $(HANDOFF_CHECK_OUT)/manifest.log 2>&1 || \
	    { echo "readback  manifest  FAIL files differ from MANIFEST" >> $(HANDOFF_CHECK_OUT)/readback.txt; \
	      head -n 5 $(HANDOFF_CHECK_OUT)/manifest.log; failed=1; }; \
	for pair in $(HANDOFF_SETS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    design=$${pair%%:*}; set=$$design$$([ $${pair#*:} = 83mhz ] && echo _83mhz); \
	    log=$(HANDOFF_CHECK_OUT)/$$set.$$mode.$$corner.log; \
	    $(FLOW_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_TIMING=$(HANDOFF_TIMING) HANDOFF_DESIGN=$$design \
	        HANDOFF_SET=$$set HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(PNR_RUN) scripts/handoff_check.tcl > $$log 2>&1 || \
	        { failed=1; grep -q '^readback.*FAIL' $$log || echo "readback  $$set $$mode $$corner  FAIL session ended: $$(grep -m1 -E 'ERROR|Error' $$log)" >> $$log; }; \
	    grep -h '^readback' $$log >> $(HANDOFF_CHECK_OUT)/readback.txt; \
	done; done; done; \
	klayout -zz -r scripts/handoff_gds.py -rd dir=$(HANDOFF_CHECK_DIR) -rd "designs=$(HANDOFF_DESIGNS)" \
	    > $(HANDOFF_CHECK_OUT)/gds.log 2>&1 || failed=1; \
	grep -h '^readback' $(HANDOFF_CHECK_OUT)/gds.log >> $(HANDOFF_CHECK_OUT)/readback.txt; \
	cat $(HANDOFF_CHECK_OUT)/readback.txt; \
	if [ $$failed -ne 0 ] || grep -q FAIL $(HANDOFF_CHECK_OUT)/readback.txt; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: every view read back"

# ----------------------------------------------------------------------------
# Read-back of an optimistic SDC
# ----------------------------------------------------------------------------

# A copy of the gathered views gets a top SDC whose maximum input delays are
# 0.05 ns short and whose minimum input delays are 0.05 ns long, with its
# MANIFEST written again. The read-back must fail on exactly that file, on
# input setup and input hold. The outputs are left alone, because their
# hand-off slacks lie below the working SDC's by more than such an edit. The
# other files are hard links to the originals, so the copy costs no space.
HANDOFF_BAD_SDC := pcr_top.func.slow.sdc
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad
HANDOFF_BAD_OUT := $(BUILD)/handoff_bad_check

handoff-check-bad-sdc: handoff
	@rm -rf $(HANDOFF_BAD_DIR) $(HANDOFF_BAD_OUT) && cp -al $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	@rm $(HANDOFF_BAD_DIR)/$(HANDOFF_BAD_SDC) $(HANDOFF_BAD_DIR)/MANIFEST
	@awk '/^set_input_delay/ { for (i = 1; i < NF; i++) { \
	          if ($$i == "-max") $$(i + 1) = sprintf("%.3f", $$(i + 1) - 0.05); \
	          if ($$i == "-min") $$(i + 1) = sprintf("%.3f", $$(i + 1) + 0.05) } } \
	      { print }' $(HANDOFF_DIR)/$(HANDOFF_BAD_SDC) > $(HANDOFF_BAD_DIR)/$(HANDOFF_BAD_SDC)
	@! cmp -s $(HANDOFF_DIR)/$(HANDOFF_BAD_SDC) $(HANDOFF_BAD_DIR)/$(HANDOFF_BAD_SDC) || \
	    { echo "handoff-check-bad-sdc: the edit changed nothing"; exit 1; }
	@cd $(HANDOFF_BAD_DIR) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum > MANIFEST
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BAD_DIR) \
	        HANDOFF_CHECK_OUT=$(HANDOFF_BAD_OUT) > $(HANDOFF_BAD_OUT).log 2>&1; then \
	    echo "handoff-check-bad-sdc: FAIL the read-back passed an optimistic SDC"; exit 1; \
	fi
	@grep FAIL $(HANDOFF_BAD_OUT)/readback.txt
	@expected="input_hold input_setup"; \
	found=$$(grep FAIL $(HANDOFF_BAD_OUT)/readback.txt | \
	    sed -n 's/^readback  pcr_top func slow  FAIL \([a-z_]*\) .* optimistic$$/\1/p' | sort | xargs); \
	others=$$(grep FAIL $(HANDOFF_BAD_OUT)/readback.txt | grep -vc '^readback  pcr_top func slow  FAIL [a-z_]* .* optimistic$$'); \
	if [ "$$found" != "$$expected" ] || [ "$$others" -ne 0 ]; then \
	    echo "handoff-check-bad-sdc: FAIL expected $$expected optimistic in $(HANDOFF_BAD_SDC) alone, found '$$found' and $$others other failures"; \
	    exit 1; \
	fi
	@echo "handoff-check-bad-sdc: the read-back failed on the optimistic $(HANDOFF_BAD_SDC) alone"

# ----------------------------------------------------------------------------
# Figure tables of the integration notes
# ----------------------------------------------------------------------------

# The IR figures come from the last sign-off run of each level, which must
# have been made on the present layouts.
DENSITY_REPORT := $(BUILD)/handoff_density/pcr_top.txt

$(DENSITY_REPORT): $(TOP_DIR)/final.gds scripts/metal_density.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/metal_density.py -rd gds=$< -rd out=$@ -rd threads=$(FLOW_THREADS) \
	    > $(@D)/pcr_top.log 2>&1 || { tail -n 20 $(@D)/pcr_top.log; exit 1; }

integration-tables: $(HANDOFF_SDC) $(DENSITY_REPORT) $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat/$(run)/lane_budgets.txt)
	$(PYTHON) scripts/integration_tables.py $(BUILD) doc/generated
