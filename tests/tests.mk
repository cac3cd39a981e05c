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
        scan-netlist switching switching-fault top-netlist scan-shift-top scan-shift-top-fault \
        scan-shift-unknown scan-shift-unknown-fault \
        switching-netlist switching-netlist-fault

tests: four-state scan-shift scan-shift-unknown switching

tests-fault: four-state-fault scan-shift-fault scan-shift-unknown-fault switching-fault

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

# Shift with every flop that is on no chain (the partition's synchronizer
# stages) held at X from the start: the chains must shift as before, so in
# shift no value of those flops reaches a scan flop or a scan output. Flat
# timing leaves the hold of the synchronizers' first stages unchecked in
# shift on this ground (scripts/flat_timing.tcl). The fault holds one chain
# flop at X as well, and passes only if the shift fails.
scan-shift-unknown: $(SCAN_NETLIST)
	@cd $(TESTS_ROOT) && $(PYTHON) tests/scan/scan_shift.py $(SCAN_OPTIONS) --unknown-nonscan \
	  --work $(TESTS_BUILD)/scan/$(SCAN_TOP)/unknown

scan-shift-unknown-fault: $(SCAN_NETLIST)
	@cd $(TESTS_ROOT) && $(PYTHON) tests/scan/scan_shift.py $(SCAN_OPTIONS) --unknown-nonscan \
	  --fault unknown:1 --work $(TESTS_BUILD)/scan/$(SCAN_TOP)/unknown_fault \
	  > $(TESTS_BUILD)/scan/$(SCAN_TOP)/unknown_fault.log 2>&1; \
	status=$$?; \
	grep -v '^\S* shift [a-z_]*: \S* -> ' $(TESTS_BUILD)/scan/$(SCAN_TOP)/unknown_fault.log; \
	if [ $$status = 1 ]; then echo "scan-shift-unknown-fault: caught"; \
	else echo "scan-shift-unknown-fault: NOT caught (status $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Netlists of the top and the partition
# ----------------------------------------------------------------------------

# The top is taken from its routed database once the back end has written
# it, and from the placed one until then. The routed partition's netlist stands
# in every fetch_channel instance.
NETLIST_BUILD    ?= $(TESTS_ROOT)/build/nl
TOP_FINAL_ODB    ?= $(TESTS_ROOT)/build/cfe_top_be/results/asap7/cfe_top/base/6_final.odb
TOP_PLACED_ODB    = $(TESTS_ROOT)/build/cfe_top/results/asap7/cfe_top/base/3_place.odb
TOP_ODB          ?= $(firstword $(wildcard $(TOP_FINAL_ODB)) $(TOP_PLACED_ODB))
TOP_RUN           = $(notdir $(patsubst %/results/asap7/cfe_top/base/,%,$(dir $(TOP_ODB))))
TOP_NETLIST       = $(NETLIST_BUILD)/$(TOP_RUN)/$(notdir $(basename $(TOP_ODB))).v
TOP_REPORT       ?= $(subst /results/,/reports/,$(dir $(TOP_ODB)))scan_chains.txt
PARTITION_NETLIST ?= $(TESTS_ROOT)/build/fetch_channel_be/results/asap7/fetch_channel/base/6_final.v
PARTITION_REPORT ?= $(subst /results/,/reports/,$(dir $(PARTITION_NETLIST)))scan_chains.txt

top-netlist: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_ODB)
	@mkdir -p $(dir $@)
	SCAN_ODB=$(TOP_ODB) SCAN_NETLIST=$@ $(OPENROAD) -exit -no_init -threads 1 \
	  $(TESTS_ROOT)/tests/scan/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { echo "writing the top netlist failed (see $(basename $@).log)"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift at the top
# ----------------------------------------------------------------------------

# All 20 chains in one simulation: 16 through the partitions' netlists and the
# top's own 4. Only scan_clk runs, as in test mode.
SCAN_TOP_BUILD   = $(TESTS_BUILD)/scan/$(TOP_RUN)
SCAN_TOP_OPTIONS = --netlist $(TOP_NETLIST) --top cfe_top --blocks $(PARTITION_NETLIST) \
                   --models $(TESTS_ROOT)/sim/fakeram7_256x256.sv --clocks scan_clk \
                   $(if $(wildcard $(TOP_REPORT)),--chains-report $(TOP_REPORT)) \
                   $(if $(wildcard $(PARTITION_REPORT)),--chains-report fetch_channel=$(PARTITION_REPORT))

scan-shift-top: $(TOP_NETLIST)
	@cd $(TESTS_ROOT) && $(PYTHON) tests/scan/scan_shift.py $(SCAN_TOP_OPTIONS) \
	  --work $(SCAN_TOP_BUILD)/shift

# A cut in the middle of u_channel2's channel clock chain (scan_in[5]), which
# goes into a copy of the partition that only u_channel2 uses, and a swap in
# the middle of the top's own chain on scan_in[17].
SCAN_TOP_FAULTS = cut:5 swap:17

scan-shift-top-fault: $(TOP_NETLIST)
	@cd $(TESTS_ROOT) && mkdir -p $(SCAN_TOP_BUILD) && for fault in $(SCAN_TOP_FAULTS); do \
	  name=$$(echo $$fault | tr : _); \
	  ( $(PYTHON) tests/scan/scan_shift.py $(SCAN_TOP_OPTIONS) --fault $$fault \
	      --work $(SCAN_TOP_BUILD)/$$name > $(SCAN_TOP_BUILD)/$$name.log 2>&1; \
	    echo $$? > $(SCAN_TOP_BUILD)/$$name.status ) & \
	done; wait; \
	status=0; \
	for fault in $(SCAN_TOP_FAULTS); do \
	  name=$$(echo $$fault | tr : _); \
	  grep -v '^\S* shift [a-z_]*: \S* -> ' $(SCAN_TOP_BUILD)/$$name.log | grep -v ': PASS$$'; \
	  if [ "$$(cat $(SCAN_TOP_BUILD)/$$name.status)" = 1 ]; then \
	    echo "scan-shift-top-fault $$fault: caught"; \
	  else \
	    echo "scan-shift-top-fault $$fault: NOT caught"; status=1; \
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

# The top's netlist, with its clock switches, and the partition's netlist in
# every fetch_channel run under the RTL run's bench. SWITCHING_SCOPE=units
# puts only the switches, cut from the top's netlist, and the partitions
# into the RTL top.
SWITCHING_SCOPE ?= top
SWITCHING_BUILD  = $(TESTS_BUILD)/switching/netlist_$(SWITCHING_SCOPE)

switching-netlist: $(TOP_NETLIST)
	@cd $(TESTS_ROOT) && THREADS=$(TESTS_THREADS) sh tests/switching/switching.sh \
	  $(SWITCHING_BUILD) --netlist $(TOP_NETLIST) $(PARTITION_NETLIST) $(SWITCHING_SCOPE)

# Every switch's synchronized peer enables (lo_enable_hi, hi_enable_lo) are
# cut in the netlist and read as 0, so the two clock gates can overlap.
switching-netlist-fault: $(TOP_NETLIST)
	@cd $(TESTS_ROOT) && THREADS=$(TESTS_THREADS) sh tests/switching/switching.sh \
	  $(SWITCHING_BUILD)_cut_peer --netlist $(TOP_NETLIST) $(PARTITION_NETLIST) \
	  $(SWITCHING_SCOPE) cut_peer; \
	status=$$?; \
	if [ $$status = 1 ]; then \
	  echo "switching-netlist-fault cut_peer: caught"; \
	else \
	  echo "switching-netlist-fault cut_peer: NOT caught (status $$status)"; exit 1; \
	fi
