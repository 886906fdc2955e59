# ----------------------------------------------------------------------------
# top_eco2.mk   ECO 2 on ECO 1's final top, in metal on the spares
# ----------------------------------------------------------------------------

ECO2_FLOW  := flow/eco2/layout.tcl flow/eco2/wires.tcl $(PNR_ECO_HOOKS) flow/final.tcl $(TOP_FLOW)
ECO2_LEFS  := $(patsubst $(TOP_DIR)/lef/%,$(ECO2_DIR)/lef/%,$(SRAM_LEFS) $(TOP_LANE_LEF))

.PHONY: eco2-synth eco2-layout eco2-final eco2-gds

$(ECO2_DIR)/lef/%.lef: $(TOP_DIR)/lef/%.lef
	@mkdir -p $(ECO2_DIR)/lef
	cp $< $@

# ----------------------------------------------------------------------------
# Synthesis of the twice-patched RTL, as the base's
# ----------------------------------------------------------------------------

# The netlist is the reference of sign-off's equivalence check. The layout
# takes none of its cells.
eco2-synth: $(ECO2_DIR)/synth/netlist.v

$(ECO2_DIR)/synth.stamp: eco2-source $(LANE_VIEW_LEF) FORCE
	@$(STAMP) $@ tools/synth.tcl constraints/pcr_top.func.sdc $(ECO2_SRC)/rtl/*.v $(RTL_INCLUDES) $(LANE_VIEW_LIB)

$(ECO2_DIR)/synth/netlist.v: $(ECO2_DIR)/synth.stamp
	@mkdir -p $(ECO2_DIR)/synth
	$(SYNTH) tools/synth.tcl top=pcr_top out=$(ECO2_DIR)/synth \
	    sdc=constraints/pcr_top.func.sdc threads=$(FLOW_THREADS) \
	    blackbox=pcr_lane blackbox_lib=$(LANE_VIEW_LIB) \
	    "files=$$(ls $(ECO2_SRC)/rtl/*.v | tr '\n' ' ')" 2>&1 | tee $(ECO2_DIR)/synth/log.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# ECO stage and final database
# ----------------------------------------------------------------------------

ECO2_BASE_ENV = ECO_BASE_DB=$(ECO_DIR)/final.odb FLOW_ECO_HOOKS=$(PNR_ECO_HOOKS)

eco2-layout: $(ECO2_DIR)/fill.odb

$(ECO2_DIR)/fill.stamp: $(ECO_DIR)/final.odb $(ECO2_LEFS) FORCE
	@$(STAMP) $@ $(ECO_DIR)/final.odb $(ECO_DIR)/final.slow.spef $(ECO_DIR)/final.fast.spef $(ECO2_FLOW)

$(ECO2_DIR)/fill.odb: $(ECO2_DIR)/fill.stamp
	@mkdir -p $(ECO2_DIR)/logs/eco2
	export $(ECO2_BASE_ENV); $(call run_stage,pcr_top,$(ECO2_DIR),eco2/layout)

eco2-final: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/final.stamp: $(ECO2_DIR)/fill.odb FORCE
	@$(STAMP) $@ $(ECO2_DIR)/fill.odb $(ECO2_FLOW)

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.stamp
	$(call run_stage,pcr_top,$(ECO2_DIR),final)

eco2-gds: $(ECO2_DIR)/final.gds

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.odb $(LANE_DIR)/final.gds flow/stream_gds.py flow/pcr_top/merge_gds.py
	$(GDS_RUN) -rd def_file=$(ECO2_DIR)/final.def -rd gds=$(ECO2_DIR)/stream.gds \
	    -rd "lefs=$(ECO2_LEFS)" -rd "cells=$(MACRO_GDS)" \
	    2>&1 | tee $(ECO2_DIR)/logs/gds.log; exit $${PIPESTATUS[0]}
	klayout -zz -r flow/pcr_top/merge_gds.py -rd top_gds=$(ECO2_DIR)/stream.gds -rd gds=$@ \
	    -rd "cells=$(MACRO_GDS)" 2>&1 | tee -a $(ECO2_DIR)/logs/gds.log; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Checks of ECO 2's final top
# ----------------------------------------------------------------------------

.PHONY: equiv-eco2 equiv-eco2-bad flat-timing-eco2 signoff-eco2 xprop-netlist-eco2 scan-shift-eco2 \
        clock-check-eco2 eco2-layers

# The twice-patched RTL against ECO 2's final netlist, lanes and SRAMs at
# their pins
equiv-eco2: $(ECO2_DIR)/final.odb eco2-synth
	$(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(ECO2_DIR)/final.v \
	    $(ECO2_DIR)/synth/stages $(ECO2_DIR)/equiv-final $$(ls $(ECO2_SRC)/rtl/*.v)

# The same proof on a netlist whose spare takes one input from the wrong net
# must fail, and name the bound unit's registers as those that differ. The
# checker finds no trace from reset to the difference, which needs a run
# with steps owed, so it ends without an answer (exit 2) rather than with
# one (exit 1); a pass or another failure fails this target.
equiv-eco2-bad: $(ECO2_DIR)/final.odb eco2-synth
	$(PYTHON) scripts/spare_input_fault.py $(ECO2_DIR)/final.v $(ECO2_DIR)/reports/eco2.spares.txt \
	    $(ECO2_DIR)/final.bad.v
	status=0; $(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(ECO2_DIR)/final.bad.v \
	    $(ECO2_DIR)/synth/stages $(ECO2_DIR)/equiv-bad $$(ls $(ECO2_SRC)/rtl/*.v) || status=$$?; \
	differing=$$(grep -c '^  differs *u_sprt_ctrl\.u_bound\.' $(ECO2_DIR)/equiv-bad/summary.txt); \
	if [ $$status -ne 0 ] && [ $$differing -gt 0 ]; then \
	    echo "equiv-eco2-bad: the miswired spare fails the proof (exit $$status), $$differing bound unit points differ"; \
	else echo "equiv-eco2-bad: FAIL, exit $$status and $$differing differing bound unit points on a miswired netlist"; exit 1; fi

define flat_eco2_run
	@mkdir -p $(CHECKS_OUT)/flat-eco2
	@FLAT_CORNER=$(1) FLAT_BUILD=$(BUILD) FLAT_TOP=$(ECO2_DIR) FLAT_OUT=$(CHECKS_OUT)/flat-eco2/$(1) \
	    FLAT_VIEWS=$(BUILD)/views $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat-eco2/$(1).log 2>&1; \
	status=$$?; tail -n 1 $(CHECKS_OUT)/flat-eco2/$(1).log; cat $(CHECKS_OUT)/flat-eco2/$(1)/lane_budgets.txt; exit $$status
endef

flat-timing-eco2: $(ECO2_DIR)/final.odb
	$(call flat_eco2_run,slow)
	$(call flat_eco2_run,fast)

signoff-eco2: eco2-source eco2-synth $(ECO2_DIR)/final.gds
	$(SIGNOFF) run signoff/pcr_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcr_top-eco2

xprop-netlist-eco2: eco2-source $(ECO2_DIR)/final.odb
	@mkdir -p $(CHECKS_OUT)
	@$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(ECO2_DIR)/final.v $(LANE_DIR)/final.v \
	    $(wildcard tb/models/sky130_sram_*.v) $(ECO2_SRC)/tests/xprop/pcr_reset_x_tb.sv --top pcr_reset_x_tb \
	    > $(CHECKS_OUT)/xprop-netlist-eco2.log 2>&1; \
	grep -E '^(XPROP|ERROR)' $(CHECKS_OUT)/xprop-netlist-eco2.log | tail -n 5; \
	grep -qx 'XPROP PASS' $(CHECKS_OUT)/xprop-netlist-eco2.log

# ECO 2 keeps ECO 1's chains
scan-shift-eco2: $(ECO2_DIR)/final.odb $(ECO_DIR)/final.odb
	@mkdir -p $(CHECKS_OUT)
	@lane=$$(grep -c . $(LANE_CHAINS)); \
	lengths="+chain3=$$lane +chain4=$$lane +chain5=$$lane +chain6=$$lane"; \
	for chain in 0 1 2; do \
	    lengths="$$lengths +chain$$chain=$$(grep -c "^scan_in\[$$chain\]" $(ECO_CHAINS_FILE))"; \
	done; \
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_CELL_MODELS) $(ECO2_DIR)/final.v $(LANE_DIR)/final.v \
	    $(wildcard tb/models/sky130_sram_*.v) tests/scan/pcr_scan_tb.sv --top pcr_scan_tb $$lengths \
	    > $(CHECKS_OUT)/scan-shift-eco2.log 2>&1; \
	grep -E '^(chain|SCAN|ERROR)' $(CHECKS_OUT)/scan-shift-eco2.log; \
	grep -qx 'SCAN PASS' $(CHECKS_OUT)/scan-shift-eco2.log

clock-check-eco2: $(ECO2_DIR)/final.odb
	$(FLOW_ENV) FLOW_DESIGN=pcr_top FLOW_BUILD=$(ECO2_DIR) FLOW_STAGE=final \
	    $(PNR_RUN) flow/pcr_top/clock_report.tcl > $(ECO2_DIR)/logs/clock_report_final.log 2>&1; \
	    status=$$?; tail -n 70 $(ECO2_DIR)/logs/clock_report_final.log | grep -E '^(corner|  |clock_report)'; exit $$status

# Nets and routing layers whose wiring ECO 2 changed against ECO 1
eco2-layers: $(ECO2_DIR)/final.odb
	$(PYTHON) scripts/eco_layers.py $(ECO_DIR)/final.def $(ECO2_DIR)/final.def | tee $(ECO2_DIR)/reports/eco2.layers.txt

# ----------------------------------------------------------------------------
# Views of ECO 2's top, one corner a session, for the hand-off
# ----------------------------------------------------------------------------

.PHONY: eco2-views

eco2-views: $(ECO2_DIR)/views/pcr_top.lef

$(ECO2_DIR)/views.stamp: $(ECO2_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ECO2_DIR)/final.odb flow/views.tcl $(TOP_FLOW)

$(ECO2_DIR)/views/pcr_top.lef: $(ECO2_DIR)/views.stamp
	$(call run_stage,pcr_top,$(ECO2_DIR),views)
	$(call run_stage,pcr_top,$(ECO2_DIR),views,typical)
	$(call run_stage,pcr_top,$(ECO2_DIR),views,fast)

# Pictures of the spares that ECO 2 used, over the final top and around the
# change
ECO2_IMAGE_AREA := 2520 740 2730 800

runs/images/pcr_top_eco2.png: $(ECO2_DIR)/final.def scripts/eco2_image.tcl
	@mkdir -p runs/images $(ECO2_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(ECO2_LEFS)" IMAGE_DEF=$< IMAGE_OUT=$@ \
	    IMAGE_ZOOM=runs/images/pcr_top_eco2_zoom.png IMAGE_AREA="$(ECO2_IMAGE_AREA)" \
	    IMAGE_SPARES=$(ECO2_DIR)/reports/eco2.spares.txt IMAGE_NETS=$(ECO2_DIR)/reports/eco2.nets.txt \
	    openroad -no_init -no_splash -exit scripts/eco2_image.tcl > $(ECO2_DIR)/logs/eco2_image.log 2>&1

pictures: runs/images/pcr_top_eco2.png
