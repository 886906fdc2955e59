# ----------------------------------------------------------------------------
# release.mk   earlier releases rebuilt from their commits
# ----------------------------------------------------------------------------

# Release 1.3, the 83.33 MHz grade with ECO 1 and ECO 2, is rebuilt and
# signed off from its own commit in a folder of its own, with the testbench,
# limits and flow of that commit:
#
#     make release-signoff RELEASE_COMMIT=910b4c3
#
# The folder holds the commit's files and a build folder of its own, so that
# nothing of the present grade is read or written.
RELEASE_COMMIT ?= 910b4c3
RELEASE_DIR     = $(BUILD)/release/$(RELEASE_COMMIT)
RELEASE_FLAGS  ?= SIGNOFF_FLAGS=--release FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

.PHONY: release-source release-signoff equiv-fold

$(BUILD)/release/%/Makefile:
	@rm -rf $(BUILD)/release/$* && mkdir -p $(BUILD)/release/$*
	git archive --format=tar $* | tar -x -C $(BUILD)/release/$*
	@mkdir -p $(BUILD)/release/$*/build

release-source: $(RELEASE_DIR)/Makefile

release-signoff: release-source
	$(MAKE) -C $(RELEASE_DIR) signoff $(RELEASE_FLAGS)

# ----------------------------------------------------------------------------
# The folded RTL against release 1.3's
# ----------------------------------------------------------------------------

# Release 1.3's function is its RTL with eco/eco1.patch and then
# eco/eco2.patch applied, as its own make target eco2-source writes them. The
# present RTL holds both patches and, for the 100 MHz grade, a pose output
# that finds its largest term by parallel compares. Its top netlist is
# proved equal to that
# RTL, with the lanes and the SRAMs compared at their pins; the lane's RTL is
# compared as text, since neither patch touches it.
FOLD_BASE    := 910b4c3
FOLD_DIR     := $(BUILD)/release/$(FOLD_BASE)
FOLD_RTL_DIR := $(FOLD_DIR)/build/eco2/src/rtl
# The synthesis folder of the netlist that is proved
FOLD_SYNTH   ?= $(TOP_DIR)/synth

$(FOLD_RTL_DIR)/pcr_top.v: $(FOLD_DIR)/Makefile
	$(MAKE) -C $(FOLD_DIR) --no-print-directory eco2-source > $(FOLD_DIR)/eco2-source.log 2>&1 || \
	    { tail -n 20 $(FOLD_DIR)/eco2-source.log; exit 1; }

equiv-fold: $(FOLD_SYNTH)/netlist.v $(FOLD_RTL_DIR)/pcr_top.v
	@for file in $(LANE_RTL) $(RTL_INCLUDES); do \
	    cmp -s $$file $(FOLD_RTL_DIR)/$$(basename $$file) || { echo "equiv-fold: FAIL, $$file differs from release 1.3"; exit 1; }; \
	done; echo "equiv-fold: lane RTL and headers equal to release 1.3's as text"
	$(EQUIV_ENV) $(EQUIV_RUN) --box pcr_lane $(EQUIV_MACRO_LIBS) pcr_top $(FOLD_SYNTH)/netlist.v \
	    $(FOLD_SYNTH)/stages $(FOLD_SYNTH)/../equiv-fold $$(ls $(FOLD_RTL_DIR)/*.v)
