# ---------------------------------------------------------------------------
# model.mk
# Protocol models and reference model tests
# ---------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_NAMES   := tlb_messages tlb_pipeline
MODEL_RUNS    := $(MODEL_NAMES) tlb_pipeline_alloc
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Each switch names a rule of the block; turning it off must make the
# checker report an error.
BROKEN_tlb_messages := POISON_DECODED MERGE_WINDOW LP_OVERWRITE LINE_AT_LOOKUP
BROKEN_tlb_pipeline := POISON_WALKS MERGE_WINDOW REPLY_HOLD
BROKEN_RUNS := $(foreach name,$(MODEL_NAMES),$(addprefix $(name):,$(BROKEN_$(name))))

.PHONY: model model-test model-broken

# ===========================================================================
# Reference model tests
# ===========================================================================

model-test:
	python3 -m pytest -q model/tests

# ===========================================================================
# Murphi models
# ===========================================================================

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# The pipeline with allocator writes is too large for the liveness proof
# within the time limit, so this run checks the invariants only.
$(MODEL_BUILD)/tlb_pipeline_alloc.m: $(MODEL_DIR)/tlb_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  ALLOC_WRITES *\): false;/\1: true;/' \
	    -e 's/^\(  PROGRESS *\): true;/\1: false;/' $< > $@
	grep -q "ALLOC_WRITES *: true" $@
	grep -q "PROGRESS *: false" $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m model/model.mk
	rumur $(RUMUR_FLAGS) --output $@.c $<
	gcc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A run passes only when the checker itself says so within the time limit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $@.tmp 2>&1; status=$$?; \
	echo "wall seconds: $$(( $$(date +%s) - start ))" >> $@.tmp; \
	tail -n 8 $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  echo "$*: FAILED (exit $$status)"; exit 1; \
	fi; \
	mv $@.tmp $@; echo "$*: PASSED"

# ===========================================================================
# Broken variants
# ===========================================================================

model-broken:
	@mkdir -p $(MODEL_BUILD)/broken
	@fail=0; \
	for pair in $(BROKEN_RUNS); do \
	  name=$${pair%%:*}; switch=$${pair#*:}; \
	  out=$(MODEL_BUILD)/broken/$$name-$$switch; \
	  sed "s/^\(  $$switch *\): true;/\1: false;/" $(MODEL_DIR)/$$name.m > $$out.m; \
	  if cmp -s $$out.m $(MODEL_DIR)/$$name.m; then \
	    echo "$$name $$switch: switch not found"; fail=1; continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $$out.c $$out.m > /dev/null && \
	  gcc $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || { fail=1; continue; }; \
	  timeout $(MODEL_SECONDS) $$out > $$out.log 2>&1; \
	  if grep -q "error(s) found" $$out.log && ! grep -q "No error found" $$out.log; then \
	    echo "$$name $$switch: error found as expected: $$(grep -A2 'error trace for' $$out.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name $$switch: NO ERROR FOUND"; fail=1; \
	  fi; \
	done; \
	exit $$fail

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
