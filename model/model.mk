# ============================================================================
# model.mk : Murphi models of the fetch path
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := messages tile_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Rejected alternatives: each must give a counterexample
MODEL_VARIANTS := messages:TOP_FLUSH messages:SWITCH_ALONE messages:RESET_COVERS_ALL \
                  tile_pipeline:COUNT_WITH_DATA tile_pipeline:REOPEN_AT_END \
                  tile_pipeline:ACCEPT_CHECKS

.PHONY: model model-variants

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "== $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name: FAIL (exit $$status, see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  echo "$$name: PASS"; \
	done

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@for entry in $(MODEL_VARIANTS); do \
	  name=$${entry%%:*}; \
	  flag=$${entry##*:}; \
	  base=$(MODEL_BUILD)/variants/$$name-$$flag; \
	  sed "s/^\(  $$flag *: *\)true;/\1false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  $$flag *: *false;" $$base.m || { echo "$$flag: not found in $$name.m"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; \
	  if grep -q "error trace for" $$base.log; then \
	    echo "$$name $$flag=false: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name $$flag=false: FAIL, no counterexample"; exit 1; \
	  fi; \
	done
