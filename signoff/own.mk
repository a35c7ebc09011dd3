# ---------------------------------------------------------------------------
# own.mk
# The project's own sign-off scripts for every level
# ---------------------------------------------------------------------------

OWN_BUILD    := $(abspath $(BUILD))/own
OWN_SCRIPTS  := $(abspath scripts/signoff)
OWN_LEVELS   := tlb_bank tlb_fill wooler_tlb
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_THREADS  := 4

# Database of a level: the routed one once it exists, else the placement.
# Give OWN_ODB_LEVEL on the command line to judge another stage.
own_odb = $(firstword $(wildcard $(PNR_BUILD)/$(1)/results/6_final.odb) \
            $(PNR_BUILD)/$(1)/results/3_6_place_repair_timing.odb)
OWN_ODB_tlb_bank   ?= $(call own_odb,tlb_bank)
OWN_ODB_tlb_fill   ?= $(call own_odb,tlb_fill)
OWN_ODB_wooler_tlb ?= $(call own_odb,wooler_tlb)

# Hold uncertainty in ps: 5 for A0, 10 for A1
OWN_SETUP_UNCERTAINTY ?= 30
OWN_HOLD_UNCERTAINTY  ?= 5

# Clock-net transition at the slow corner
OWN_CLOCK_LIMIT ?= 80

# ------------------------------------------------------------------ Views --

OWN_LEFS := $(FLOORPLAN_LEFS) $(PARTITION_LEFS)

own_libs = $(foreach vt,R L SL, \
             $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
             $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
OWN_MACRO_LIBS := $(OWN_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
                  $(OWN_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
                  $(OWN_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
OWN_LIBS_slow  := $(call own_libs,SS) $(OWN_MACRO_LIBS)
OWN_LIBS_fast  := $(call own_libs,FF) $(OWN_MACRO_LIBS)
OWN_LIBS_cells := $(call own_libs,TT)
OWN_VIEWS_slow := $(foreach level,$(PARTITION_LEVELS),$(VIEWS_BUILD)/$(level)/$(level)_slow.lib)
OWN_MODELS     := $(abspath $(wildcard sim/macros/*.sv))

# Scan chains of each level's own and the clocks that shift them
OWN_CHAINS_tlb_bank   := 0:3
OWN_CHAINS_tlb_fill   := 0:3
OWN_CHAINS_wooler_tlb := 20:24
OWN_CLOCKS_tlb_bank   := clk
OWN_CLOCKS_tlb_fill   := clk
OWN_CLOCKS_wooler_tlb := clk hclk

# Checks of every level, and those of the whole design at the top
OWN_CHECKS            := scan_shift slvt_share hold_buffers cell_counts floorplan clock_transition
OWN_CHECKS_wooler_tlb := $(OWN_CHECKS) slvt_design cell_totals \
                         flat_slow_func flat_slow_shift flat_fast_func flat_fast_shift \
                         clock_slow clock_fast

own_db  = $(OWN_BUILD)/$(1)/db
OWN_ALL := $(foreach level,$(OWN_LEVELS),$(call own_db,$(level))/source.txt)

# An export of another database than the one asked for is redone
own_stale = $(if $(filter $(OWN_ODB_$(1)),$(word 2,$(shell cat $(call own_db,$(1))/source.txt 2>/dev/null))),,own-force)
.PHONY: own-force
own-force:

# Runs a script, keeps its log and exit code under build/own/LEVEL/NAME
# $(1) level, $(2) name, $(3) command
own_run = set -o pipefail; mkdir -p $(OWN_BUILD)/$(1); \
          { $(3); } 2>&1 | tee $(OWN_BUILD)/$(1)/$(2).log; \
          rc=$${PIPESTATUS[0]}; echo $$rc > $(OWN_BUILD)/$(1)/$(2).rc; exit $$rc

.PHONY: own $(addprefix own-,$(OWN_LEVELS))

# ----------------------------------------------------------- Per level --

define own_level

# Netlist, DEF and parasitics, again whenever the database changes
$(call own_db,$(1))/source.txt: $$(OWN_ODB_$(1)) $(OWN_SCRIPTS)/export_level.tcl $$(call own_stale,$(1))
	mkdir -p $(OWN_BUILD)/$(1)/logs
	$$(call pnr_orfs,$(1)) NUM_CORES=$(OWN_THREADS) run RUN_SCRIPT=$(OWN_SCRIPTS)/export_level.tcl \
	  OWN_ODB=$$(OWN_ODB_$(1)) OWN_OUT=$(call own_db,$(1)) \
	  LOG_DIR=$(OWN_BUILD)/$(1)/logs RUN_LOG_NAME_STEM=export

.PHONY: own-export-$(1) $(foreach check,$(OWN_CHECKS),own-$(check)-$(1))
own-export-$(1): $(call own_db,$(1))/source.txt

own-scan_shift-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),scan_shift,python3 $(OWN_SCRIPTS)/scan_shift.py \
	  --netlist $(call own_db,$(1))/$(1).v --top $(1) --chains $(OWN_CHAINS_$(1)) \
	  --clocks $(OWN_CLOCKS_$(1)) --liberty $(OWN_LIBS_cells) --models $(OWN_MODELS) \
	  --lef $(PARTITION_LEFS) --threads $(OWN_THREADS) --out $(OWN_BUILD)/$(1)/scan_shift)

own-slvt_share-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),slvt_share,python3 $(OWN_SCRIPTS)/slvt_share.py \
	  --def $(1)=$(call own_db,$(1))/$(1).def --lef $(OWN_LEFS))

own-hold_buffers-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),hold_buffers,python3 $(OWN_SCRIPTS)/hold_buffers.py \
	  --def $(1)=$(call own_db,$(1))/$(1).def --lef $(OWN_LEFS))

own-cell_counts-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),cell_counts,python3 $(OWN_SCRIPTS)/cell_counts.py \
	  --def $(1)=$(call own_db,$(1))/$(1).def --lef $(OWN_LEFS))

# Aspect, channels and starting utilization are figures of the placed-design
# check, which the script calls
own-floorplan-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),floorplan,python3 $(OWN_SCRIPTS)/floorplan.py --level $(1) \
	  --def $(call own_db,$(1))/$(1).def --config $(FLOW_DIR)/$(1)/config.mk \
	  --floorplan $(PNR_BUILD)/$(1)/floorplan/floorplan.json \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(OWN_LEFS))

# Every pin of every clock net at the slow corner. At the top each partition
# is its timing view, and the pins inside it are judged at its own level.
own-clock_transition-$(1): $(call own_db,$(1))/source.txt
	@$$(call own_run,$(1),clock_transition,FLAT_TOP=$(1) FLAT_TOP_DIR=$(call own_db,$(1)) \
	  FLAT_PARTITIONS= FLAT_OUT=$(OWN_BUILD)/$(1)/clock FLAT_CORNER=slow \
	  FLAT_SDC=$(abspath constraints/$(1)_func.sdc) \
	  FLAT_LIBS="$$(OWN_LIBS_slow) $(if $(filter $(1),$(PARTITION_LEVELS)),,$(OWN_VIEWS_slow))" \
	  CLOCK_LIMIT=$(OWN_CLOCK_LIMIT) CLOCK_PARTITIONS="$(if $(filter $(1),$(PARTITION_LEVELS)),,$(PARTITION_LEVELS))" \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/clock_transition.tcl)

# Every check of the level, on past a failure; the summary lists each exit code
own-$(1): $(call own_db,$(1))/source.txt $(if $(filter wooler_tlb,$(1)),$(OWN_ALL))
	@for check in $$(or $$(OWN_CHECKS_$(1)),$(OWN_CHECKS)); do \
	  rm -f $(OWN_BUILD)/$(1)/$$$$check.rc; \
	  $(MAKE) --no-print-directory own-$$$$check-$(1) >/dev/null 2>&1; \
	  rc=$$$$(cat $(OWN_BUILD)/$(1)/$$$$check.rc 2>/dev/null || echo 2); \
	  case $$$$rc in 0) verdict=pass ;; 1) verdict=FAIL ;; *) verdict="CANNOT RUN" ;; esac; \
	  printf '%-16s %s\n' $$$$check "$$$$verdict"; \
	  tail -n +1 $(OWN_BUILD)/$(1)/$$$$check.log 2>/dev/null | grep -E '^(  |[a-z_]+: |Error)' | sed 's/^/    /' | tail -n 24; \
	done | tee $(OWN_BUILD)/$(1)/summary.txt; \
	! grep -qE '^[a-z_]+ +(FAIL|CANNOT RUN)$$$$' $(OWN_BUILD)/$(1)/summary.txt

endef

$(foreach level,$(OWN_LEVELS),$(eval $(call own_level,$(level))))

# ------------------------------------------------------ Whole design --

# Each bank database stands for its four copies
OWN_DESIGN_DEFS := tlb_bank=$(call own_db,tlb_bank)/tlb_bank.def*4 \
                   tlb_fill=$(call own_db,tlb_fill)/tlb_fill.def \
                   wooler_tlb=$(call own_db,wooler_tlb)/wooler_tlb.def

.PHONY: own-slvt_design-wooler_tlb own-cell_totals-wooler_tlb
own-slvt_design-wooler_tlb: $(OWN_ALL)
	@$(call own_run,wooler_tlb,slvt_design,python3 $(OWN_SCRIPTS)/slvt_share.py \
	  --def $(OWN_DESIGN_DEFS) --lef $(OWN_LEFS))

own-cell_totals-wooler_tlb: $(OWN_ALL)
	@$(call own_run,wooler_tlb,cell_totals,python3 $(OWN_SCRIPTS)/cell_counts.py \
	  --def $(OWN_DESIGN_DEFS) --lef $(OWN_LEFS))

# Flat timing and clock arrival: the top with every partition, one corner
# and mode in each session. The tool is called as the flow calls it, with the
# inputs in the environment.
OWN_FLAT = FLAT_TOP=wooler_tlb FLAT_TOP_DIR=$(call own_db,wooler_tlb) \
  FLAT_PARTITIONS="tlb_bank $(call own_db,tlb_bank) tlb_fill $(call own_db,tlb_fill)" \
  FLAT_OUT=$(OWN_BUILD)/wooler_tlb/flat

define own_flat
.PHONY: own-flat_$(1)_$(2)-wooler_tlb
own-flat_$(1)_$(2)-wooler_tlb: $(OWN_ALL)
	@mkdir -p $(OWN_BUILD)/wooler_tlb/flat
	@$$(call own_run,wooler_tlb,flat_$(1)_$(2),$$(OWN_FLAT) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	  FLAT_LIBS="$$(OWN_LIBS_$(1))" FLAT_SDC=$(abspath constraints/wooler_tlb_$(2).sdc) \
	  FLAT_SETUP_UNCERTAINTY=$$(OWN_SETUP_UNCERTAINTY) FLAT_HOLD_UNCERTAINTY=$$(OWN_HOLD_UNCERTAINTY) \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/flat_timing.tcl)
endef

define own_clock
.PHONY: own-clock_$(1)-wooler_tlb
own-clock_$(1)-wooler_tlb: $(OWN_ALL)
	@mkdir -p $(OWN_BUILD)/wooler_tlb/flat
	@$$(call own_run,wooler_tlb,clock_$(1),$$(OWN_FLAT) FLAT_CORNER=$(1) \
	  FLAT_LIBS="$$(OWN_LIBS_$(1))" FLAT_SDC=$(abspath constraints/wooler_tlb_func.sdc) \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/top_clock.tcl)
endef

$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call own_flat,$(corner),$(mode)))))
$(foreach corner,slow fast,$(eval $(call own_clock,$(corner))))

# -------------------------------------------------------------- All --

own:
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	  echo "== $$level"; \
	  $(MAKE) --no-print-directory own-$$level || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]
