# ---------------------------------------------------------------------------
# signoff.mk
# Whole design to GDS, sign-off and own checks
# ---------------------------------------------------------------------------

SIGNOFF_LEVELS := tlb_bank tlb_fill wooler_tlb
SIGNOFF_BUILD  := $(BUILD)/signoff

# Jobs of each run. make signoff runs up to four partition runs side by
# side with the layout steps, and then the two tops side by side.
SIGNOFF_JOBS     ?= 3
SIGNOFF_TOP_JOBS ?= 7

.PHONY: layout signoff signoff-levels own-record transition-a0

# ------------------------------------------------------------------ Layout --

# Partitions first, each to its routed views, then the top on those views
# and its hand-off views
layout:
	$(MAKE) synth
	$(MAKE) views-tlb_bank
	$(MAKE) views-tlb_fill
	$(MAKE) top-final
	$(MAKE) handoff-a0

# ---------------------------------------------------------------- Sign-off --

# Every level in every mode, partitions first. A failing level does not
# stop the next one; the summary lists each verdict.
signoff-levels:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --record --out $(SIGNOFF_BUILD)/$$level -j $(SIGNOFF_JOBS) \
	    > $(SIGNOFF_BUILD)/$$level.log 2>&1; \
	  rc=$$?; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|FAIL|OPEN)' $(SIGNOFF_BUILD)/$$level.log | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict, exit $$rc}"; \
	  [ $$rc -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "sign-off: $$failed of $(words $(SIGNOFF_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

# Own checks, then their figures into the run record
own-record:
	-$(MAKE) --no-print-directory own
	python3 scripts/signoff/own_record.py --own $(OWN_BUILD) --levels $(OWN_LEVELS) \
	  --commit $$(git rev-parse --short HEAD) --out runs/own_checks.rst

# Every level of both steppings to GDS and through a recorded whole run, the
# runs side by side as far as each top's wait on its partitions allows,
# then the own checks. It fails if any configuration or own check did.
signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	-MAKE="$(MAKE)" scripts/signoff/signoff_all.sh $(SIGNOFF_BUILD) $(SIGNOFF_JOBS) $(SIGNOFF_TOP_JOBS) \
	  2>&1 | tee $(SIGNOFF_BUILD)/signoff_all.log
	$(MAKE) --no-print-directory own-record
	@! grep -qE '^[a-z_]+ +(FAIL|CANNOT RUN)$$' $(OWN_BUILD)/*/summary.txt
	@for level in $(SIGNOFF_LEVELS); do grep -qE '^SIGNOFF PASS' $(SIGNOFF_BUILD)/$$level.log || exit 1; done

# ------------------------------------------------- A0 data transition --

# At 150 ps, sign-off's electrical check names the pin of least slack, which
# at the top can be a partition input held to its model's tighter limit
# rather than the pin of largest transition. Each A0 layout is timed again
# under its A1 constraints, whose 100 ps holds every pin, so that the pin
# named is the one of largest transition whenever its limit is 100 ps. A
# level with pins over 100 ps fails that run, which is expected at A0; the
# target fails only where a run left no slew items.
TRANSITION_BUILD  := $(SIGNOFF_BUILD)/a0_under_a1
TRANSITION_LEVELS := tlb_bank tlb_fill wooler_tlb

transition-a0:
	@rm -rf $(TRANSITION_BUILD) && mkdir -p $(TRANSITION_BUILD)
	@for level in $(TRANSITION_LEVELS); do \
	  sed -e "s|constraints/$${level}_|constraints/eco/$${level}_|" signoff/$$level.toml \
	    > $(TRANSITION_BUILD)/$${level}_a0_under_a1.toml; \
	  grep -q "constraints/eco/$${level}_func.sdc" $(TRANSITION_BUILD)/$${level}_a0_under_a1.toml || exit 1; \
	  signoff run $(TRANSITION_BUILD)/$${level}_a0_under_a1.toml --only electrical -j $(SIGNOFF_JOBS) \
	    --out $(TRANSITION_BUILD)/$$level > $(TRANSITION_BUILD)/$$level.log 2>&1; \
	  python3 -c "import json, sys; items = [i for i in json.load(open(sys.argv[1]))['checks']['electrical']['items'] if i['name'].startswith('slew/')]; assert items, 'no slew items'; [print(sys.argv[2], i['name'], i['text']) for i in items]" \
	    $(TRANSITION_BUILD)/$$level/report.json $$level || exit 1; \
	done
