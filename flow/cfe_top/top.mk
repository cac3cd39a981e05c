# ============================================================================
# top.mk : flow targets of the cfe_top level
# ============================================================================

TOP_TIMING_LIBS = $(shell $(call FLOW_MAKE,cfe_top) PARTITION_VIEWS=$(PARTITION_VIEWS) -s print-SLOW_LIB_FILES | grep ': ' | sed 's/^SLOW_LIB_FILES: //')
TOP_LEFS        = $(shell $(call FLOW_MAKE,cfe_top) PARTITION_VIEWS=$(PARTITION_VIEWS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | grep ': ' | sed 's/^[A-Z_]*: //')

.PHONY: top-timing top-picture

top-synth: abstract-placed
	$(call FLOW_MAKE,cfe_top) PARTITION_VIEWS=$(PARTITION_VIEWS) synth

place-cfe_top: abstract-placed
	$(call FLOW_MAKE,cfe_top) PARTITION_VIEWS=$(PARTITION_VIEWS) place

# Setup timing of the placed top in each functional mode, slow corner
top-timing: $(TOP_RESULTS)/3_place.odb
	set -o pipefail; for mode in high low; do \
	  SIGNOFF_MODE=$$mode TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=constraints/cfe_top.sdc \
	  TIMING_LIBS="$(TOP_TIMING_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit flow/cfe_top/mode_timing.tcl | tee build/cfe_top/timing_$$mode.log || exit 1; \
	done

# Picture of the top, coloured by unit: the placed top, or any other stage's
# database given as PICTURE_ODB (doc/images/cfe_top_cts.png is the top back
# end's 4_1_cts.odb)
PICTURE_ODB ?= $(TOP_RESULTS)/3_place.odb
PICTURE_PNG ?= build/cfe_top/$(basename $(notdir $(PICTURE_ODB))).png

top-picture: $(PICTURE_ODB)
	mkdir -p build/cfe_top
	openroad -no_init -exit <(echo 'read_db $(PICTURE_ODB); write_def build/cfe_top/picture.def')
	klayout -zz -r scripts/layout_picture.py -rd def=build/cfe_top/picture.def \
	  -rd png=$(PICTURE_PNG) -rd lefs="$(TOP_LEFS)" -rd width=1800

# Picture of the clock distribution: trunk (red), channel spines (blue),
# regional gates' trees (orange) and other tree nets (green), each net drawn
# from its driver to every load (doc/images/cfe_top_clock.png is the top back
# end's 4_1_tree.odb)
CLOCK_PICTURE_ODB ?= build/cfe_top_be/results/asap7/cfe_top/base/4_1_tree.odb
CLOCK_PICTURE_PNG ?= build/cfe_top/clock.png

.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE_ODB)
	mkdir -p build/cfe_top
	SEGMENT_ODB=$(CLOCK_PICTURE_ODB) SEGMENT_OUT=build/cfe_top/clock_segments.txt \
	  openroad -exit -no_init scripts/clock_segments.tcl
	klayout -zz -r scripts/clock_picture.py -rd segments=build/cfe_top/clock_segments.txt \
	  -rd png=$(CLOCK_PICTURE_PNG) -rd width=1800
