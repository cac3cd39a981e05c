# ============================================================================
# Makefile : Firozabad-CFE build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp

PROJECT_ROOT := $(CURDIR)
JOBS         ?= 8
FLOW_MAKE     = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/build/$(1) \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk NUM_CORES=$(JOBS) \
                DONT_USE_CELLS="$(DONT_USE)"
DONT_USE      = $(shell $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fetch_channel/config.mk \
                print-FLOW_DONT_USE_CELLS | sed 's/^FLOW_DONT_USE_CELLS: //')

FC_RESULTS   := build/fetch_channel/results/asap7/fetch_channel/base
TOP_RESULTS  := build/cfe_top/results/asap7/cfe_top/base

.PHONY: help ci bench mutants coverage place-fetch_channel route-fetch_channel views-fetch_channel place-cfe_top abstract-placed top-synth eco-cfe_top

help:
	@echo "make ci                   landing checks (the README's test command)"
	@echo "make bench                signoff lock, design and bench at both levels"
	@echo "make mutants coverage     signoff mutants or coverage at both levels"
	@echo "make model                Murphi models (outside CI)"
	@echo "make place-fetch_channel  partition flow through detailed placement"
	@echo "make route-fetch_channel  partition clock tree, routing, fill and GDS"
	@echo "make views-fetch_channel  partition LEF and per-corner Liberty from the routed database"
	@echo "make abstract-placed      partition LEF and timing views of the placed partition"
	@echo "make top-synth            top synthesis against those views"
	@echo "make place-cfe_top        top flow through detailed placement"
	@echo "make route-cfe_top        top clock trees, routing, fill and GDS against the routed partition"
	@echo "make eco-cfe_top          repair round on the routed top, in a work folder of its own, to GDS"
	@echo "make handoff-cfe_top      hand-off views of the top (GDS, LEF, pin order, netlist, SPEF, Liberty and SDC per mode)"
	@echo "make views-commit         copy the hand-off LEF, Liberty, SDC and pin order into views/cfe_top (committed)"
	@echo "make flat-timing          flat timing of the hierarchy in every mode and corner (-fault: planted faults)"
	@echo "make model-compare        hand-off timing models against flat timing (-fault: planted faults)"
	@echo "make core-clock-latency   core_clk latency of every top register on one top database (LATENCY_ODB)"
	@echo "make signoff              both levels from a clean checkout to GDS, sign-off and the project checks"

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

# The back end runs in a work folder of its own, from the same configuration,
# so that CI's placement runs never touch the routed database.
FC_BE       := build/fetch_channel_be
FC_BE_MAKE   = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/$(FC_BE) \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fetch_channel/config.mk NUM_CORES=$(JOBS) \
               DONT_USE_CELLS="$(DONT_USE)"

route-fetch_channel:
	$(FC_BE_MAKE) finish

# Views for the top, one corner a session
views-fetch_channel:
	for corner in slow typical fast; do \
	  VIEW_DIR=$(PROJECT_ROOT)/$(FC_BE)/views VIEW_CLOCK_PORTS="core_clk ch_clk" \
	  $(FC_BE_MAKE) CORNERS=$$corner RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl run \
	    > $(FC_BE)/views_$$corner.log 2>&1 || exit 1; \
	done

# Early views of the placed partition, for the top's synthesis and placement
PLACED_VIEWS := build/fetch_channel/placed_views

abstract-placed:
	for corner in slow typical fast; do \
	  DESIGN_NAME=fetch_channel VIEW_CORNER=$$corner VIEW_DIR=$(PLACED_VIEWS) \
	  VIEW_ODB=$(FC_RESULTS)/3_place.odb VIEW_SDC=constraints/fetch_channel.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit flow/common/placed_views.tcl > build/fetch_channel/placed_views_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's back end runs in a work folder of its own against the routed
# partition's views.
TOP_BE       := build/cfe_top_be
TOP_BE_MAKE   = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/$(TOP_BE) \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/cfe_top/config.mk NUM_CORES=$(JOBS) \
                DONT_USE_CELLS="$(DONT_USE)" PARTITION_VIEWS=$(PROJECT_ROOT)/$(FC_BE)/views

.PHONY: route-cfe_top
# TOP_STAGES names the flow's own stage targets (such as "do-4_1_cts
# do-4_cts") to redo from the databases already in $(TOP_BE).
route-cfe_top:
	$(TOP_BE_MAKE) $(or $(TOP_STAGES),finish)

# Repair rounds on the routed top (flow/cfe_top/eco.tcl), each in a work
# folder of its own (ECO_WORK): from a copy of a routed 5_route.odb
# (ECO_FROM), eco.tcl (mode high) writes the edited and globally routed
# 5_1_grt.odb, and the flow's own detailed route, fill, final report and GDS
# steps follow there. The first round starts from the routed top; the second
# from the first round's routed database, timed on its own extraction, with
# the settings of ECO2_ARGS.
TOP_BE_RESULTS  := $(TOP_BE)/results/asap7/cfe_top/base
TOP_ECO         := build/cfe_top_eco
TOP_ECO_RESULTS := $(TOP_ECO)/results/asap7/cfe_top/base
TOP_ECO2        := build/cfe_top_eco2
TOP_ECO2_RESULTS := $(TOP_ECO2)/results/asap7/cfe_top/base
# The second round makes no clock edits and repairs no setup within a margin:
# it clears the hold endpoints that the first round read on placement
# estimates of its new clock nets (run top-signoff-k: -4.4 ps at FF on one
# scorer scan path, read at +15 ps or more by the first round), with a hold
# margin of 5 ps and no hold buffer where setup would fall below 10 ps.
# The first round's hold session in mode low is not repeated, nor the
# electrical repair after the timing repairs (eco.tcl).
ECO2_ARGS       := ECO_SWITCH_SOURCE_STAGES=0 ECO_CLOCK_LEAF_UM=0 ECO_SETUP_MARGIN=0 \
                   ECO_HOLD_MARGIN=5 ECO_HOLD_SETUP_MARGIN=10 ECO_HOLD_MODES= \
                   ECO_SECOND_DESIGN_REPAIR=0
# The third round, on the second round's routed database, clears what the
# timing sign-off of the first round's routed top missed (run
# top-signoff-q) and the second round left: the clock slew of
# u_scorer/code_q[15] (69.7 ps at TT, at most 60), 59.5 um from its leaf
# driver, which joins the first round's leaf buffer eco_clock_leaf2 beside
# it, and hold in mode shift on scan_in[1] (-13.5 ps at FF), in a hold
# session in shift whose margin of 5 ps leaves the APB data inputs, at +6.1
# ps in that mode, alone. It adds no leaf buffer and no delay stage. The hold
# margin in high is 10 ps for the estimates of the changed clock nets, with
# no hold buffer where setup would fall below 10 ps.
TOP_ECO3        := build/cfe_top_eco3
TOP_ECO3_RESULTS := $(TOP_ECO3)/results/asap7/cfe_top/base
ECO3_ARGS       := ECO_NAME=eco3 ECO_SWITCH_SOURCE_STAGES=0 ECO_CLOCK_LEAF_UM=0 \
                   ECO_CLOCK_JOIN="clknet_2_3__leaf_clknet_gated1_106 50 eco_clock_leaf2_net" \
                   ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10 ECO_HOLD_SETUP_MARGIN=10 \
                   ECO_HOLD_MODES=shift ECO_HOLD_MODE_MARGIN=5 ECO_SECOND_DESIGN_REPAIR=0
# The fourth round, on the third round's routed database, repairs setup
# with a margin of 8 ps: the third round left +3.6 ps on placement
# estimates of the nets that it changed, and the sign-off of its routed top
# read -1.9 ps at SS on two endpoints (run top-signoff-r,
# u_tile_buffer/table_upper to u_tile_buffer/u_table_read/q[92]). No hold
# buffer goes where setup would fall below that margin, and it makes no
# clock edit and no hold session in another mode.
TOP_ECO4        := build/cfe_top_eco4
TOP_ECO4_RESULTS := $(TOP_ECO4)/results/asap7/cfe_top/base
ECO4_ARGS       := ECO_NAME=eco4 ECO_SWITCH_SOURCE_STAGES=0 ECO_CLOCK_LEAF_UM=0 \
                   ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=5 ECO_HOLD_SETUP_MARGIN=8 \
                   ECO_HOLD_MODES= ECO_SECOND_DESIGN_REPAIR=0
ECO_WORK        ?= $(TOP_ECO)
ECO_FROM        ?= $(TOP_BE_RESULTS)
ECO_ARGS        ?=
ECO_RESULTS      = $(ECO_WORK)/results/asap7/cfe_top/base
ECO_MAKE         = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/$(ECO_WORK) \
                   DESIGN_CONFIG=$(PROJECT_ROOT)/flow/cfe_top/config.mk NUM_CORES=$(JOBS) \
                   DONT_USE_CELLS="$(DONT_USE)" PARTITION_VIEWS=$(PROJECT_ROOT)/$(FC_BE)/views $(ECO_ARGS)
# TOP_ROUND names the round that gives the top its final database: route
# (the routed top), eco (the first repair round), eco2, eco3 or eco4 (the
# second to fourth).
TOP_ROUND      ?= eco4
ifeq ($(TOP_ROUND),eco4)
TOP_FINAL_DIR  := $(TOP_ECO4_RESULTS)
TOP_FINAL_WORK := $(TOP_ECO4)
else ifeq ($(TOP_ROUND),eco3)
TOP_FINAL_DIR  := $(TOP_ECO3_RESULTS)
TOP_FINAL_WORK := $(TOP_ECO3)
else ifeq ($(TOP_ROUND),eco2)
TOP_FINAL_DIR  := $(TOP_ECO2_RESULTS)
TOP_FINAL_WORK := $(TOP_ECO2)
else ifeq ($(TOP_ROUND),eco)
TOP_FINAL_DIR  := $(TOP_ECO_RESULTS)
TOP_FINAL_WORK := $(TOP_ECO)
else
TOP_FINAL_DIR  := $(TOP_BE_RESULTS)
TOP_FINAL_WORK := $(TOP_BE)
endif
TOP_FINAL_MAKE  = $(MAKE) -C $(FLOW_HOME) WORK_HOME=$(PROJECT_ROOT)/$(TOP_FINAL_WORK) \
                  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/cfe_top/config.mk NUM_CORES=$(JOBS) \
                  DONT_USE_CELLS="$(DONT_USE)" PARTITION_VIEWS=$(PROJECT_ROOT)/$(FC_BE)/views
# The project's tests take the top's netlist from the same database.
TOP_FINAL_ODB  := $(PROJECT_ROOT)/$(TOP_FINAL_DIR)/6_final.odb
.PHONY: eco-cfe_top eco-round-cfe_top eco2-cfe_top eco3-cfe_top eco4-cfe_top
eco-cfe_top:
	$(MAKE) eco-round-cfe_top
	$(MAKE) eco2-cfe_top
	$(MAKE) eco3-cfe_top
	$(MAKE) eco4-cfe_top

# The fourth round alone, on the third round's routed database
eco4-cfe_top:
	$(MAKE) eco-round-cfe_top ECO_WORK=$(TOP_ECO4) ECO_FROM=$(TOP_ECO3_RESULTS) ECO_ARGS='$(ECO4_ARGS)'

# The third round alone, on the second round's routed database
eco3-cfe_top:
	$(MAKE) eco-round-cfe_top ECO_WORK=$(TOP_ECO3) ECO_FROM=$(TOP_ECO2_RESULTS) ECO_ARGS='$(ECO3_ARGS)'

# The second round alone, on the first round's routed database
eco2-cfe_top:
	$(MAKE) eco-round-cfe_top ECO_WORK=$(TOP_ECO2) ECO_FROM=$(TOP_ECO_RESULTS) ECO_ARGS="$(ECO2_ARGS)"

eco-round-cfe_top:
	$(MAKE) eco-high-cfe_top
	$(MAKE) eco-route-cfe_top

# A round's session in mode high, on a fresh copy of the routed top
# (eco.tcl), a hold session for each mode of ECO_HOLD_MODES that adds its
# edits to the round's (eco_hold.tcl), then the session that applies the
# edits to the routed top and routes the changed nets globally
# (eco_route.tcl)
.PHONY: eco-high-cfe_top
eco-high-cfe_top:
	test -f $(ECO_FROM)/5_route.odb || { echo "eco-cfe_top: no routed $(ECO_FROM)/5_route.odb"; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/reports/asap7/cfe_top/base $(ECO_WORK)/logs/asap7/cfe_top/base
	cp $(TOP_BE)/reports/asap7/cfe_top/base/scan_chains.txt $(ECO_WORK)/reports/asap7/cfe_top/base/
	cd $(ECO_FROM) && cp 5_route.odb 5_route.sdc $(PROJECT_ROOT)/$(ECO_RESULTS)/
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_MAKE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/cfe_top/eco.tcl RUN_LOG_NAME_STEM=5_0_eco run
	for mode in $$($(ECO_MAKE) -s print-ECO_HOLD_MODES | sed -n 's/^ECO_HOLD_MODES: *//p'); do \
	  ECO_HOLD_MODE=$$mode $(ECO_MAKE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/cfe_top/eco_hold.tcl \
	    RUN_LOG_NAME_STEM=5_0_eco_hold_$$mode run || exit 1; \
	done
	$(ECO_MAKE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/cfe_top/eco_route.tcl RUN_LOG_NAME_STEM=5_0_eco_route run
	test -f $(ECO_RESULTS)/5_1_grt.odb || { echo "eco-cfe_top: no 5_1_grt.odb written"; exit 1; }

# A round's detailed route, fill, final report and GDS: the flow's own
# steps, from the 5_1_grt.odb that eco-high-cfe_top wrote
.PHONY: eco-route-cfe_top
# The detailed route can stop on a pin without an access point (DRT-1231) on
# a net whose wires were kept. Those pins' nets then lose their wires too,
# the changed nets are routed globally again, and the route is repeated.
ECO_ROUTE_LOG = $(ECO_WORK)/logs/asap7/cfe_top/base/5_2_route.log
eco-route-cfe_top:
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/6_*
	pins=""; for attempt in 1 2 3; do \
	  if $(ECO_MAKE) do-5_2_route; then break; fi; \
	  new=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROUTE_LOG)); \
	  test -n "$$new" -a $$attempt -lt 3 || exit 1; \
	  pins="$$pins $$new"; echo "eco-route-cfe_top: wires of the nets on$$pins removed too"; \
	  ECO_EXTRA_PINS="$$pins" $(ECO_MAKE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/cfe_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_0_eco_route run || exit 1; \
	done
	$(ECO_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ECO_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views of the top from its final database: GDS, LEF, pin
# order, netlist, SPEF, and a timing model and SDC for each mode, one mode
# and corner a session. The three modes run side by side (each session is
# single-threaded, and only mode high writes the LEF and pin order).
TOP_HANDOFF     := build/handoff/cfe_top
TOP_CLOCK_PORTS := core_clk mem_hi_clk mem_lo_clk apb_clk scan_clk
.PHONY: handoff-cfe_top
handoff-cfe_top:
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF) $(TOP_HANDOFF)_logs
	pids=""; \
	for mode in high low shift; do \
	  ( for corner in slow typical fast; do \
	      VIEW_DIR=$(PROJECT_ROOT)/$(TOP_HANDOFF) VIEW_MODE=$$mode VIEW_CLOCK_PORTS="$(TOP_CLOCK_PORTS)" \
	      $(TOP_FINAL_MAKE) CORNERS=$$corner RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner run \
	        > $(TOP_HANDOFF)_logs/$${mode}_$$corner.log 2>&1 || { echo "handoff: mode $$mode, $$corner corner failed"; exit 1; }; \
	    done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	cp $(TOP_FINAL_DIR)/6_final.gds $(TOP_HANDOFF)/cfe_top.gds
	cp $(TOP_FINAL_DIR)/6_final.v $(TOP_HANDOFF)/cfe_top.v
	cp $(TOP_FINAL_DIR)/6_final.spef $(TOP_HANDOFF)/cfe_top.spef
	ls -l $(TOP_HANDOFF)

# The hand-off views that stay under version control (views/cfe_top: LEF,
# Liberty and SDC of each mode, pin order), copied from the hand-off folder.
# The sign-off's [[rebuilt]] entries hold them equal to the ones that
# handoff-cfe_top builds; GDS, netlist and SPEF stay in the build folder.
TOP_VIEWS := views/cfe_top
.PHONY: views-commit
views-commit:
	test -f $(TOP_HANDOFF)/cfe_top.lef || { echo "views-commit: run make handoff-cfe_top first"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/*
	cp $(TOP_HANDOFF)/cfe_top.lef $(TOP_HANDOFF)/cfe_top_pins.csv $(TOP_HANDOFF)/cfe_top_*.lib \
	  $(TOP_HANDOFF)/cfe_top_*.sdc $(TOP_VIEWS)/
	ls -l $(TOP_VIEWS)

# core_clk late latency of every top register and partition pin on one of
# the top's databases, in mode high at the slow corner alone. The parasitics
# are placement, global_routing or a SPEF file.
LATENCY_ODB        ?= $(TOP_BE_RESULTS)/4_cts.odb
LATENCY_PARASITICS ?= placement
LATENCY_OUT        ?= build/latency/core_clk.txt
.PHONY: core-clock-latency
core-clock-latency:
	mkdir -p $(dir $(LATENCY_OUT))
	CORE_LATENCY_ODB=$(abspath $(LATENCY_ODB)) CORE_LATENCY_OUT=$(abspath $(LATENCY_OUT)) \
	CORE_LATENCY_PARASITICS=$(if $(filter placement global_routing,$(LATENCY_PARASITICS)),$(LATENCY_PARASITICS),$(abspath $(LATENCY_PARASITICS))) \
	$(TOP_BE_MAKE) CORNERS=slow RUN_SCRIPT=$(PROJECT_ROOT)/scripts/core_clock_latency.tcl \
	  RUN_LOG_NAME_STEM=core_clock_latency run > $(basename $(LATENCY_OUT)).log 2>&1
	grep '^core_clock_latency' $(basename $(LATENCY_OUT)).log

# The top is synthesized and placed against the placed partition's views
# until the routed partition's views replace them.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/$(PLACED_VIEWS)

include model/model.mk
-include flow/cfe_top/top.mk
-include tests/tests.mk
-include flow/flat_timing.mk
-include flow/model_compare.mk

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

.PHONY: signoff project-checks floorplan-final floorplan-final-fault

signoff:
	scripts/signoff.sh --jobs $(JOBS)

FC_FINAL  := $(FC_BE)/results/asap7/fetch_channel/base/6_final.odb
TOP_FINAL := $(TOP_FINAL_DIR)/6_final.odb
SETTINGS_NAMES = print-MAX_ROUTING_LAYER print-IO_PLACER_H print-IO_PLACER_V \
                 print-SCAN_CHAIN_ROOTS print-SCAN_CHAIN_BITS

# Floorplan, utilization, gap and SLVT targets on both routed databases
floorplan-final:
	@status=0; \
	settings="$$($(FC_BE_MAKE) -s $(SETTINGS_NAMES) | grep ': ')"; \
	CHECK_ODB=$(FC_FINAL) CHECK_LEVEL=fetch_channel CHECK_SETTINGS="$$settings" \
	  openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	settings="$$($(TOP_BE_MAKE) -s $(SETTINGS_NAMES) | grep ': ')"; \
	CHECK_ODB=$(TOP_FINAL) CHECK_LEVEL=cfe_top CHECK_SETTINGS="$$settings" \
	  openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Planted faults at the top, each caught only when the check fails on the
# item named after it
TOP_FLOORPLAN_FAULTS := gap:partition_gaps pin_order:pin_order/south orientation:macro_orientation

floorplan-final-fault:
	@settings="$$($(TOP_BE_MAKE) -s $(SETTINGS_NAMES) | grep ': ')"; status=0; \
	for case in $(TOP_FLOORPLAN_FAULTS); do \
	  fault=$${case%%:*}; item=$${case#*:}; log=build/floorplan_$${fault}_fault.log; \
	  if CHECK_FAULT=$$fault CHECK_ODB=$(TOP_FINAL) CHECK_LEVEL=cfe_top CHECK_SETTINGS="$$settings" \
	      openroad -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "floorplan-final-fault $$fault: NOT caught"; status=1; \
	  elif ! grep -q "^FAIL $$item " $$log; then \
	    echo "floorplan-final-fault $$fault: NOT caught on $$item (see $$log)"; status=1; \
	  else \
	    echo "floorplan-final-fault $$fault: caught"; grep "^FAIL $$item " $$log | cut -c1-200; \
	  fi; \
	done; \
	exit $$status

# The project's own checks on the routed levels, each with its planted faults.
# Scan shift is a prerequisite of its own, so that make -k still runs it when
# another check fails.
.PHONY: scan-checks
project-checks: four-state four-state-fault switching switching-fault \
                switching-netlist switching-netlist-fault flat-timing flat-timing-fault \
                floorplan-final floorplan-final-fault scan-checks

scan-checks:
	$(MAKE) scan-shift scan-shift-fault scan-shift-unknown scan-shift-unknown-fault \
	  SCAN_ODB=$(PROJECT_ROOT)/$(FC_FINAL)
	$(MAKE) scan-shift-top scan-shift-top-fault
