# ============================================================================
# Makefile : Firozabad-CFE build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp

PROJECT_ROOT := $(CURDIR)
JOBS         ?= 6
FLOW_MAKE     = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/build/$(1) \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk NUM_CORES=$(JOBS) \
                DONT_USE_CELLS="$(DONT_USE)"
DONT_USE      = $(shell $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fetch_channel/config.mk \
                print-FLOW_DONT_USE_CELLS | sed 's/^FLOW_DONT_USE_CELLS: //')

FC_RESULTS   := build/fetch_channel/results/asap7/fetch_channel/base
TOP_RESULTS  := build/cfe_top/results/asap7/cfe_top/base

.PHONY: help ci bench mutants coverage place-fetch_channel place-cfe_top abstract top-synth early

help:
	@echo "make ci                   landing checks (the README's test command)"
	@echo "make bench                signoff lock, design and bench at both levels"
	@echo "make mutants coverage     signoff mutants or coverage at both levels"
	@echo "make model                Murphi models (outside CI)"
	@echo "make place-fetch_channel  partition flow through detailed placement"
	@echo "make abstract             partition LEF and timing views for the top"
	@echo "make place-cfe_top        top flow through detailed placement"
	@echo "make early                signoff --early on both placed levels"

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench mutants coverage:
	signoff run signoff/fetch_channel.toml -j $(JOBS) --out build/signoff/fetch_channel.$@ --only $(if $(filter bench,$@),lock$(,)design$(,)bench,$@)
	signoff run signoff/cfe_top.toml -j $(JOBS) --out build/signoff/cfe_top.$@ --only $(if $(filter bench,$@),lock$(,)design$(,)bench,$@)

, := ,

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

place-fetch_channel:
	scripts/ci_flow.sh --through detailed

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

include model/model.mk
-include flow/cfe_top/top.mk
-include tests/tests.mk
