# ----------------------------------------------------------------------------
# mutants.mk   proofs of mutants that no port shows
# ----------------------------------------------------------------------------

MUTANT_BUILD   := $(BUILD)/mutants
MUTANT_THREADS ?= 3
MUTANT_BUDGET  ?= 900
MUTANT_LIST    ?= tests/mutants/proofs.txt
MUTANT_ENV      = MUTANT_PROOF=$(MUTANT_PROOF_RUN) FLOW_THREADS=$(MUTANT_THREADS) PROOF_BUDGET_S=$(MUTANT_BUDGET)

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-eco1

mutant-proofs:
	$(MUTANT_ENV) scripts/mutant_proofs.sh $(MUTANT_LIST) $(MUTANT_BUILD)

# Passes only where the same script finds every caught mutant different
mutant-proofs-bad:
	status=0; $(MUTANT_ENV) scripts/mutant_proofs.sh tests/mutants/caught.txt $(MUTANT_BUILD)/caught || status=$$?; \
	others=$$(awk 'NR > 1 && $$3 != "different"' $(MUTANT_BUILD)/caught/caught.summary | wc -l); \
	if [ $$status -eq 1 ] && [ $$others -eq 0 ]; then echo "mutant-proofs-bad: every caught mutant was found different"; \
	else echo "mutant-proofs-bad: FAIL, the proofs gave $$status and $$others caught mutants not found different"; exit 1; fi

# Survivors of ECO 1's mutant draw on the bound unit, proved against the
# RTL
mutant-proofs-eco1:
	$(MUTANT_ENV) scripts/mutant_proofs.sh tests/mutants/eco1.txt $(MUTANT_BUILD)/eco1

# ----------------------------------------------------------------------------
# Mutant patches against the RTL
# ----------------------------------------------------------------------------

PATCHES_BAD := $(MUTANT_BUILD)/patches-bad

.PHONY: mutant-patches mutant-patches-bad

mutant-patches:
	@scripts/mutant_patches.sh .

# A line added at the top of the lane moves the lane's patches, and exactly
# those must fail
mutant-patches-bad:
	@rm -rf $(PATCHES_BAD)
	@mkdir -p $(PATCHES_BAD)
	@cp -r rtl $(PATCHES_BAD)/rtl
	@sed -i '1i // moved' $(PATCHES_BAD)/rtl/pcr_lane.v
	@status=0; scripts/mutant_patches.sh $(PATCHES_BAD) > $(PATCHES_BAD)/check.txt 2>&1 || status=$$?; \
	expected=$$(grep -l '^+++ b/rtl/pcr_lane.v' tests/mutants/*.patch | xargs -n 1 basename | sed 's/\.patch$$//' | sort); \
	failed=$$(awk '$$1 == "FAIL" {print $$2}' $(PATCHES_BAD)/check.txt | sort); \
	if [ $$status -eq 1 ] && [ -n "$$expected" ] && [ "$$failed" = "$$expected" ]; then \
	    echo "pass  mutant-patches fails on the moved lane alone:" $$failed; \
	else \
	    echo "FAIL  mutant-patches-bad: the check gave $$status and failed on:" $$failed; \
	    exit 1; \
	fi

TESTS += mutant-patches mutant-patches-bad

# ----------------------------------------------------------------------------
# Tests that catch survivors of the bound unit
# ----------------------------------------------------------------------------

BOUND_TEST       := tests/unit/bound_computing_tb.sv
BOUND_TEST_GATE  := rtl/pcr_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v
BOUND_OUT        := $(BUILD)/tests/bound
BOUND_MUTANT_DIR := $(BOUND_OUT)/mutant-108

.PHONY: test-bound-computing test-bound-computing-mutant

test-bound-computing:
	@mkdir -p $(BOUND_OUT)
	@$(SIM_RUN) $(BOUND_TEST) rtl/pcr_sprt_ctrl_bound.v $(BOUND_TEST_GATE) \
	    --top bound_computing_tb > $(BOUND_OUT)/bound_computing.log 2>&1; \
	status=$$?; grep '^bound_computing_tb:' $(BOUND_OUT)/bound_computing.log | tail -n 3; \
	test $$status -eq 0 && grep -q '^bound_computing_tb: PASS' $(BOUND_OUT)/bound_computing.log

# The same test on a copy of the RTL with mutant 108 (computing stuck at 0)
# must fail
test-bound-computing-mutant:
	@rm -rf $(BOUND_MUTANT_DIR)
	@mkdir -p $(BOUND_MUTANT_DIR) $(BOUND_OUT)
	@cp -r rtl $(BOUND_MUTANT_DIR)/rtl
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(BOUND_MUTANT_DIR) < tests/mutants/pcr_top-eco1-108.patch
	@$(SIM_RUN) $(BOUND_TEST) $(BOUND_MUTANT_DIR)/rtl/pcr_sprt_ctrl_bound.v $(BOUND_TEST_GATE) \
	    --top bound_computing_tb > $(BOUND_OUT)/bound_computing_mutant.log 2>&1; \
	status=$$?; grep -m 1 '^bound_computing_tb: N' $(BOUND_OUT)/bound_computing_mutant.log; \
	if [ $$status -ne 0 ] && grep -q 'bound_computing_tb: FAIL' $(BOUND_OUT)/bound_computing_mutant.log; then \
	    echo "pass  bound_computing fails on mutant 108"; \
	else \
	    echo "FAIL  bound_computing passed on mutant 108 ($(BOUND_OUT)/bound_computing_mutant.log)"; \
	    exit 1; \
	fi

TESTS += test-bound-computing test-bound-computing-mutant
