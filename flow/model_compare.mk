# ============================================================================
# model_compare.mk : hand-off timing models against flat timing
# ============================================================================

MODEL_COMPARE_JOBS  ?= 4
MODEL_COMPARE_BUILD ?= $(PROJECT_ROOT)/build
MODEL_COMPARE_ARGS   = --build $(MODEL_COMPARE_BUILD) \
                       --top $(MODEL_COMPARE_BUILD)/$(patsubst build/%,%,$(TOP_FINAL_DIR)) \
                       --views $(MODEL_COMPARE_BUILD)/$(patsubst build/%,%,$(TOP_HANDOFF))

.PHONY: model-compare model-compare-fault

# Every mode at the slow and fast corners
model-compare:
	scripts/model_compare.sh $(MODEL_COMPARE_ARGS) --jobs $(MODEL_COMPARE_JOBS)

# Each case drops arcs of one pin from a copy of the high-rate slow view
# (all of its arcs, or those of one timing type after the slash) and passes
# only if the comparison fails on the group named after the colon, for that
# pin's missing setup arc.
MODEL_COMPARE_FAULTS = code_ready:engine_out code_valid/setup_rising:code_in

model-compare-fault:
	@mkdir -p build/model_compare; status=0; \
	for case in $(MODEL_COMPARE_FAULTS); do \
	  fault=$${case%%:*}; name=$${fault//\//_}; \
	  ( scripts/model_compare.sh $(MODEL_COMPARE_ARGS) --fault $$fault --modes high --corners slow --jobs 1 \
	      > build/model_compare/fault_$$name.log 2>&1; \
	    echo $$? > build/model_compare/fault_$$name.status ) & \
	done; \
	wait; \
	for case in $(MODEL_COMPARE_FAULTS); do \
	  fault=$${case%%:*}; group=$${case#*:}; pin=$${fault%%/*}; name=$${fault//\//_}; \
	  log=build/model_compare/fault_$$name.log; \
	  if [ "$$(cat build/model_compare/fault_$$name.status)" = 0 ]; then \
	    echo "model-compare-fault $$fault: NOT caught (passed)"; status=1; \
	  elif grep -qE "^FAIL high/slow/$$group .*no model setup arc on [0-9]+ \((.* )?$$pin( .*)?\)" $$log; then \
	    echo "model-compare-fault $$fault: caught on $$group"; \
	    grep -E "^FAIL high/slow/$$group " $$log | cut -c1-200; \
	  else \
	    echo "model-compare-fault $$fault: NOT caught on $$group (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
