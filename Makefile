# ----------------------------------------------------------------------------
# Makefile   Atemoya-PCR build, test and implementation
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       ?= python3
BUILD        := build

include tools/tools.mk

# A recipe that fails leaves no target behind
.DELETE_ON_ERROR:

# Targets that fragments extend
TESTS        :=

include $(sort $(wildcard mk/*.mk))

.PHONY: test
test: $(TESTS)
	@echo "make test: $(words $(TESTS)) test targets passed"
