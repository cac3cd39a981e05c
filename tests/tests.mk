# ============================================================================
# tests.mk : four-state, scan shift and switching test targets
# ============================================================================

TESTS_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TESTS_BUILD  ?= $(TESTS_ROOT)/build/tests
TESTS_THREADS ?= 3
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
PYTHON       ?= python3

export FLOW_HOME

.PHONY: tests tests-fault four-state four-state-fault scan-shift scan-shift-fault \
        scan-netlist switching switching-fault

tests: four-state scan-shift switching

tests-fault: four-state-fault scan-shift-fault switching-fault

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

four-state:
	@cd $(TESTS_ROOT) && status=0; \
	for level in cfe_top fetch_channel; do \
	  sh tests/four_state/four_state.sh $(TESTS_BUILD)/four_state $$level || status=1; \
	done; \
	exit $$status

# Each case leaves one reset unapplied and passes only if the bench fails.
FOUR_STATE_FAULTS = cfe_top:core cfe_top:mem cfe_top:apb fetch_channel:core fetch_channel:mem

four-state-fault:
	@cd $(TESTS_ROOT) && status=0; \
	for case in $(FOUR_STATE_FAULTS); do \
	  level=$${case%%:*}; reset=$${case##*:}; \
	  output=$$(sh tests/four_state/four_state.sh $(TESTS_BUILD)/four_state_fault/$$reset \
	    $$level +omit_reset=$$reset); \
	  rc=$$?; \
	  echo "$$output" | tail -1; \
	  if [ $$rc = 1 ]; then \
	    echo "four-state-fault $$level without $${reset}_rst_n: caught"; \
	  else \
	    echo "four-state-fault $$level without $${reset}_rst_n: NOT caught (status $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_TOP     ?= fetch_channel
SCAN_ODB     ?= $(TESTS_ROOT)/build/$(SCAN_TOP)/results/asap7/$(SCAN_TOP)/base/3_place.odb
SCAN_REPORT  ?= $(TESTS_ROOT)/build/$(SCAN_TOP)/reports/asap7/$(SCAN_TOP)/base/scan_chains.txt
SCAN_CLOCKS  ?= core_clk ch_clk
SCAN_NETLIST  = $(TESTS_BUILD)/scan/$(SCAN_TOP)/$(notdir $(basename $(SCAN_ODB))).v
SCAN_OPTIONS  = --netlist $(SCAN_NETLIST) --top $(SCAN_TOP) --clocks "$(SCAN_CLOCKS)" \
                $(if $(wildcard $(SCAN_REPORT)),--chains-report $(SCAN_REPORT))

scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(dir $@)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$@ $(OPENROAD) -exit -no_init -threads 1 \
	  $(TESTS_ROOT)/tests/scan/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { echo "scan shift: writing the netlist failed (see $(basename $@).log)"; exit 1; }

scan-shift: $(SCAN_NETLIST)
	@cd $(TESTS_ROOT) && $(PYTHON) tests/scan/scan_shift.py $(SCAN_OPTIONS) \
	  --work $(TESTS_BUILD)/scan/$(SCAN_TOP)/shift

# The faults are planted after the walk, so the expectation is that of the
# good netlist and only the simulation can catch them.
SCAN_FAULTS = cut swap

scan-shift-fault: $(SCAN_NETLIST)
	@cd $(TESTS_ROOT) && for fault in $(SCAN_FAULTS); do \
	  ( $(PYTHON) tests/scan/scan_shift.py $(SCAN_OPTIONS) --fault $$fault \
	      --work $(TESTS_BUILD)/scan/$(SCAN_TOP)/$$fault \
	      > $(TESTS_BUILD)/scan/$(SCAN_TOP)/$$fault.log 2>&1; \
	    echo $$? > $(TESTS_BUILD)/scan/$(SCAN_TOP)/$$fault.status ) & \
	done; wait; \
	status=0; \
	for fault in $(SCAN_FAULTS); do \
	  grep -v '^\S* shift [a-z_]*: \S* -> ' $(TESTS_BUILD)/scan/$(SCAN_TOP)/$$fault.log; \
	  if [ "$$(cat $(TESTS_BUILD)/scan/$(SCAN_TOP)/$$fault.status)" = 1 ]; then \
	    echo "scan-shift-fault $$fault: caught"; \
	  else \
	    echo "scan-shift-fault $$fault: NOT caught"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Switching test
# ----------------------------------------------------------------------------

switching:
	@cd $(TESTS_ROOT) && THREADS=$(TESTS_THREADS) sh tests/switching/switching.sh \
	  $(TESTS_BUILD)/switching/design

# The broken switch is built from a patched copy; the design is not touched.
switching-fault:
	@cd $(TESTS_ROOT) && THREADS=$(TESTS_THREADS) sh tests/switching/switching.sh \
	  $(TESTS_BUILD)/switching/broken tests/switching/broken_switch.patch; \
	status=$$?; \
	if [ $$status = 1 ]; then \
	  echo "switching-fault broken_switch.patch: caught"; \
	else \
	  echo "switching-fault broken_switch.patch: NOT caught (status $$status)"; exit 1; \
	fi
