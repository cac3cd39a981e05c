# ============================================================================
# flat_timing.mk : flat timing of the hierarchy and its planted faults
# ============================================================================

FLAT_TIMING_JOBS ?= 4

.PHONY: flat-timing flat-timing-placed flat-timing-fault

# Routed top and routed partition, every mode at the slow and fast corners
flat-timing:
	FLAT_TOP_DIR=$(PROJECT_ROOT)/$(TOP_FINAL_DIR) scripts/flat_timing.sh --jobs $(FLAT_TIMING_JOBS)

# Placed top without parasitics, while the top's back end runs
flat-timing-placed:
	scripts/flat_timing.sh --placed --jobs $(FLAT_TIMING_JOBS)

# Each case plants one fault in mode high at the slow corner and passes only
# if the named item fails. The parasitics faults are planted in the stitched
# SPEF: spef leaves out u_channel2, and boundary leaves out the top segment
# of the net from u_channel5/wr_data[255].
FLAT_TIMING_FAULTS = core_clock:skew/core_clk core_clock:hold channel_clock:skew/ch_clk5 \
                     channel_clock:insertion/ch_clk5 spef:parasitics boundary:parasitics

flat-timing-fault:
	@status=0; \
	for fault in $(sort $(foreach case,$(FLAT_TIMING_FAULTS),$(firstword $(subst :, ,$(case))))); do \
	  FLAT_TOP_DIR=$(PROJECT_ROOT)/$(TOP_FINAL_DIR) scripts/flat_timing.sh --fault $$fault --modes high --corners slow --jobs 1 >/dev/null; \
	  rc=$$?; \
	  [ $$rc = 0 ] && { echo "flat-timing-fault $$fault: NOT caught (passed)"; status=1; }; \
	done; \
	for case in $(FLAT_TIMING_FAULTS); do \
	  fault=$${case%%:*}; item=$${case#*:}; \
	  if grep -q "^FAIL $$item " build/flat_timing/fault_$$fault/high_slow.log; then \
	    echo "flat-timing-fault $$fault: caught on $$item"; \
	  else \
	    echo "flat-timing-fault $$fault: NOT caught on $$item"; status=1; \
	  fi; \
	done; \
	exit $$status
