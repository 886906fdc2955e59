# ----------------------------------------------------------------------------
# mutants.mk   proofs of mutants that no port shows
# ----------------------------------------------------------------------------

MUTANT_BUILD   := $(BUILD)/mutants
MUTANT_THREADS ?= 3
MUTANT_LIST    ?= tests/mutants/proofs.txt
MUTANT_ENV      = MUTANT_PROOF=$(MUTANT_PROOF_RUN) FLOW_THREADS=$(MUTANT_THREADS)

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	$(MUTANT_ENV) scripts/mutant_proofs.sh $(MUTANT_LIST) $(MUTANT_BUILD)

# Passes only where the same script finds the difference of a caught mutant
mutant-proofs-bad:
	status=0; $(MUTANT_ENV) scripts/mutant_proofs.sh tests/mutants/caught.txt $(MUTANT_BUILD) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "mutant-proofs-bad: the caught mutant was found different"; \
	else echo "mutant-proofs-bad: FAIL, the proofs gave $$status on a caught mutant"; exit 1; fi
