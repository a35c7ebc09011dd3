# ---------------------------------------------------------------------------
# Makefile
# Wooler-TLB build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  ?= build
LEVELS := tlb_bank tlb_fill wooler_tlb

.PHONY: all ci signoff-function
all: ci

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

# ---------------------------------------------------------------------------
# Function checks of every level
# ---------------------------------------------------------------------------

SIGNOFF_FUNCTION ?= lock,design,bench

signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_$*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_CHECKS := \
  function_tlb_bank="$(MAKE) signoff-function-tlb_bank" \
  function_tlb_fill="$(MAKE) signoff-function-tlb_fill" \
  function_wooler_tlb="$(MAKE) signoff-function-wooler_tlb"

ci:
	mkdir -p $(BUILD)
	scripts/run_checks.sh $(CI_CHECKS)
