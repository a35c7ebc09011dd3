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
-include signoff/own.mk
-include signoff/signoff.mk
-include eco/eco.mk

# ---------------------------------------------------------------------------
# Function checks of every level
# ---------------------------------------------------------------------------

SIGNOFF_FUNCTION      ?= lock,design,bench
SIGNOFF_FUNCTION_JOBS ?= 8

signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_FUNCTION_JOBS) \
	  --out $(BUILD)/signoff/function_$*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Netlist of the bank's global placement, scan chains included
GPL_NETLIST_tlb_bank := $(abspath $(BUILD))/pnr/tlb_bank/results/3_3_place_gp.v

.PHONY: gpl-netlist-tlb_bank
gpl-netlist-tlb_bank: gpl-tlb_bank
	$(call pnr_orfs,tlb_bank) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_netlist.tcl \
	  NETLIST_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=write_netlist

CI_CHECKS := \
  model="$(MAKE) model-test" \
  function_wooler_tlb="$(MAKE) signoff-function-wooler_tlb SIGNOFF_FUNCTION=lock,design,bench,coverage,mutants" \
  function_tlb_bank="$(MAKE) signoff-function-tlb_bank SIGNOFF_FUNCTION=lock,design,bench,coverage" \
  function_tlb_fill="$(MAKE) signoff-function-tlb_fill SIGNOFF_FUNCTION=lock,design,bench,coverage" \
  xcheck="$(MAKE) xcheck" \
  place_tlb_bank="$(MAKE) ci-place" \
  equiv_tlb_bank="$(MAKE) equiv-gpl-tlb_bank" \
  early_tlb_bank="signoff run signoff/tlb_bank.toml --early $(BUILD)/pnr/tlb_bank/placed.def --out $(BUILD)/signoff/early_tlb_bank" \
  early_tlb_fill="$(MAKE) synth-tlb_fill && signoff run signoff/tlb_fill.toml --early $(BUILD)/synth/tlb_fill/netlist.v --out $(BUILD)/signoff/early_tlb_fill" \
  early_wooler_tlb="$(MAKE) synth-wooler_tlb && signoff run signoff/wooler_tlb.toml --early $(BUILD)/synth/wooler_tlb/netlist.v --out $(BUILD)/signoff/early_wooler_tlb"

ci:
	mkdir -p $(BUILD)
	scripts/run_checks.sh $(CI_CHECKS)
