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

# A1: the ECO's database of each level, checked under build/own/LEVEL_a1
OWN_A1_ODB_tlb_bank   ?= $(abspath $(BUILD))/eco/tlb_bank/final.odb
OWN_A1_ODB_tlb_fill   ?= $(abspath $(BUILD))/eco/tlb_fill/final.odb
OWN_A1_ODB_wooler_tlb ?= $(abspath $(BUILD))/eco/wooler_tlb/final.odb

# Hold uncertainty in ps: 5 for A0, 10 for A1
OWN_SETUP_UNCERTAINTY   ?= 30
OWN_HOLD_UNCERTAINTY    ?= 5
OWN_A1_HOLD_UNCERTAINTY ?= 10

# Clock-net transition at the slow corner, both steppings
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

# A1 changes sizes, Vt and buffers alone, so its checks are those that
# they can move
OWN_A1_CHECKS            := slvt_share hold_buffers clock_transition
OWN_A1_CHECKS_wooler_tlb := $(OWN_A1_CHECKS) slvt_design \
                            flat_slow_func flat_slow_shift flat_fast_func flat_fast_shift

# Folder, targets and inputs of a level in a stepping: $(2) is empty for A0
# and a1 for A1
own_name  = $(1)$(if $(2),_$(2))
own_dir   = $(OWN_BUILD)/$(call own_name,$(1),$(2))
own_db    = $(call own_dir,$(1),$(2))/db
own_tag   = $(if $(2),$(2)-)
own_var   = $(if $(2),OWN_A1_$(1),OWN_$(1))
own_sdc   = $(abspath constraints/$(if $(2),eco/)$(1)_$(3).sdc)
own_views = $(foreach level,$(PARTITION_LEVELS), \
              $(if $(1),$(abspath $(BUILD))/eco/views,$(VIEWS_BUILD))/$(level)/$(level)_slow.lib)
OWN_ALL    := $(foreach level,$(OWN_LEVELS),$(call own_db,$(level))/source.txt)
OWN_A1_ALL := $(foreach level,$(OWN_LEVELS),$(call own_db,$(level),a1)/source.txt)

# An export of another database than the one asked for is redone
own_stale = $(if $(filter $($(call own_var,ODB_$(1),$(2))),$(word 2,$(shell cat $(call own_db,$(1),$(2))/source.txt 2>/dev/null))),,own-force)
.PHONY: own-force
own-force:

# Runs a script, keeps its log and exit code under build/own/LEVEL/NAME
# $(1) level folder, $(2) name, $(3) command
own_run = set -o pipefail; mkdir -p $(OWN_BUILD)/$(1); \
          { $(3); } 2>&1 | tee $(OWN_BUILD)/$(1)/$(2).log; \
          rc=$${PIPESTATUS[0]}; echo $$rc > $(OWN_BUILD)/$(1)/$(2).rc; exit $$rc

.PHONY: own own-a1 $(addprefix own-,$(OWN_LEVELS)) $(addprefix own-a1-,$(OWN_LEVELS))

# ----------------------------------------------------------- Per level --

# $(1) level, $(2) stepping
define own_level

# Netlist, DEF and parasitics, again whenever the database changes
$(call own_db,$(1),$(2))/source.txt: $$($(call own_var,ODB_$(1),$(2))) $(OWN_SCRIPTS)/export_level.tcl $$(call own_stale,$(1),$(2))
	mkdir -p $(call own_dir,$(1),$(2))/logs
	$$(call pnr_orfs,$(1)) NUM_CORES=$(OWN_THREADS) run RUN_SCRIPT=$(OWN_SCRIPTS)/export_level.tcl \
	  OWN_ODB=$$($(call own_var,ODB_$(1),$(2))) OWN_OUT=$(call own_db,$(1),$(2)) \
	  LOG_DIR=$(call own_dir,$(1),$(2))/logs RUN_LOG_NAME_STEM=export

.PHONY: own-$(call own_tag,$(1),$(2))export-$(1) \
  $(foreach check,$(OWN_CHECKS),own-$(call own_tag,$(1),$(2))$(check)-$(1))
own-$(call own_tag,$(1),$(2))export-$(1): $(call own_db,$(1),$(2))/source.txt

own-$(call own_tag,$(1),$(2))scan_shift-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),scan_shift,python3 $(OWN_SCRIPTS)/scan_shift.py \
	  --netlist $(call own_db,$(1),$(2))/$(1).v --top $(1) --chains $(OWN_CHAINS_$(1)) \
	  --clocks $(OWN_CLOCKS_$(1)) --liberty $(OWN_LIBS_cells) --models $(OWN_MODELS) \
	  --lef $(PARTITION_LEFS) --threads $(OWN_THREADS) --out $(call own_dir,$(1),$(2))/scan_shift)

own-$(call own_tag,$(1),$(2))slvt_share-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),slvt_share,python3 $(OWN_SCRIPTS)/slvt_share.py \
	  --def $(1)=$(call own_db,$(1),$(2))/$(1).def --lef $(OWN_LEFS))

own-$(call own_tag,$(1),$(2))hold_buffers-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),hold_buffers,python3 $(OWN_SCRIPTS)/hold_buffers.py \
	  --def $(1)=$(call own_db,$(1),$(2))/$(1).def --lef $(OWN_LEFS))

own-$(call own_tag,$(1),$(2))cell_counts-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),cell_counts,python3 $(OWN_SCRIPTS)/cell_counts.py \
	  --def $(1)=$(call own_db,$(1),$(2))/$(1).def --lef $(OWN_LEFS))

# Aspect, channels and starting utilization are figures of the placed-design
# check, which the script calls
own-$(call own_tag,$(1),$(2))floorplan-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),floorplan,python3 $(OWN_SCRIPTS)/floorplan.py --level $(1) \
	  --def $(call own_db,$(1),$(2))/$(1).def --config $(FLOW_DIR)/$(1)/config.mk \
	  --floorplan $(PNR_BUILD)/$(1)/floorplan/floorplan.json \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(OWN_LEFS))

# Every pin of every clock net at the slow corner. At the top each partition
# is its timing view, and the pins inside it are judged at its own level.
own-$(call own_tag,$(1),$(2))clock_transition-$(1): $(call own_db,$(1),$(2))/source.txt
	@$$(call own_run,$(call own_name,$(1),$(2)),clock_transition,FLAT_TOP=$(1) \
	  FLAT_TOP_DIR=$(call own_db,$(1),$(2)) FLAT_PARTITIONS= FLAT_OUT=$(call own_dir,$(1),$(2))/clock \
	  FLAT_CORNER=slow FLAT_SDC=$(call own_sdc,$(1),$(2),func) \
	  FLAT_LIBS="$$(OWN_LIBS_slow) $(if $(filter $(1),$(PARTITION_LEVELS)),,$(call own_views,$(2)))" \
	  CLOCK_LIMIT=$(OWN_CLOCK_LIMIT) CLOCK_PARTITIONS="$(if $(filter $(1),$(PARTITION_LEVELS)),,$(PARTITION_LEVELS))" \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/clock_transition.tcl)

# Every check of the level, on past a failure; the summary lists each exit code
own-$(call own_tag,$(1),$(2))$(1): $(call own_db,$(1),$(2))/source.txt \
    $(if $(filter $(1),$(PARTITION_LEVELS)),,$(if $(2),$(OWN_A1_ALL),$(OWN_ALL)))
	@for check in $$(or $$($(call own_var,CHECKS_$(1),$(2))),$$($(call own_var,CHECKS,$(2)))); do \
	  rm -f $(call own_dir,$(1),$(2))/$$$$check.rc; \
	  $(MAKE) --no-print-directory own-$(call own_tag,$(1),$(2))$$$$check-$(1) >/dev/null 2>&1; \
	  rc=$$$$(cat $(call own_dir,$(1),$(2))/$$$$check.rc 2>/dev/null || echo 2); \
	  case $$$$rc in 0) verdict=pass ;; 1) verdict=FAIL ;; *) verdict="CANNOT RUN" ;; esac; \
	  printf '%-16s %s\n' $$$$check "$$$$verdict"; \
	  tail -n +1 $(call own_dir,$(1),$(2))/$$$$check.log 2>/dev/null | grep -E '^(  |[a-z_]+: |Error)' | sed 's/^/    /' | tail -n 24; \
	done | tee $(call own_dir,$(1),$(2))/summary.txt; \
	! grep -qE '^[a-z_]+ +(FAIL|CANNOT RUN)$$$$' $(call own_dir,$(1),$(2))/summary.txt

endef

$(foreach level,$(OWN_LEVELS),$(eval $(call own_level,$(level))))
$(foreach level,$(OWN_LEVELS),$(eval $(call own_level,$(level),a1)))

# ------------------------------------------------------ Whole design --

# Each bank database stands for its four copies
own_design_defs = tlb_bank=$(call own_db,tlb_bank,$(1))/tlb_bank.def*4 \
                  tlb_fill=$(call own_db,tlb_fill,$(1))/tlb_fill.def \
                  wooler_tlb=$(call own_db,wooler_tlb,$(1))/wooler_tlb.def

# Flat timing and clock arrival: the top with every partition, one corner
# and mode in each session. The tool is called as the flow calls it, with the
# inputs in the environment.
own_flat_inputs = FLAT_TOP=wooler_tlb FLAT_TOP_DIR=$(call own_db,wooler_tlb,$(1)) \
  FLAT_PARTITIONS="tlb_bank $(call own_db,tlb_bank,$(1)) tlb_fill $(call own_db,tlb_fill,$(1))" \
  FLAT_OUT=$(call own_dir,wooler_tlb,$(1))/flat

# $(1) stepping
define own_design
.PHONY: own-$(call own_tag,,$(1))slvt_design-wooler_tlb own-$(call own_tag,,$(1))cell_totals-wooler_tlb
own-$(call own_tag,,$(1))slvt_design-wooler_tlb: $(if $(1),$(OWN_A1_ALL),$(OWN_ALL))
	@$$(call own_run,$(call own_name,wooler_tlb,$(1)),slvt_design,python3 $(OWN_SCRIPTS)/slvt_share.py \
	  --def $(call own_design_defs,$(1)) --lef $(OWN_LEFS))

own-$(call own_tag,,$(1))cell_totals-wooler_tlb: $(if $(1),$(OWN_A1_ALL),$(OWN_ALL))
	@$$(call own_run,$(call own_name,wooler_tlb,$(1)),cell_totals,python3 $(OWN_SCRIPTS)/cell_counts.py \
	  --def $(call own_design_defs,$(1)) --lef $(OWN_LEFS))
endef

# $(1) corner, $(2) mode, $(3) stepping
define own_flat
.PHONY: own-$(call own_tag,,$(3))flat_$(1)_$(2)-wooler_tlb
own-$(call own_tag,,$(3))flat_$(1)_$(2)-wooler_tlb: $(if $(3),$(OWN_A1_ALL),$(OWN_ALL))
	@mkdir -p $(call own_dir,wooler_tlb,$(3))/flat
	@$$(call own_run,$(call own_name,wooler_tlb,$(3)),flat_$(1)_$(2),$(call own_flat_inputs,$(3)) \
	  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$$(OWN_LIBS_$(1))" \
	  FLAT_SDC=$(call own_sdc,wooler_tlb,$(3),$(2)) FLAT_SETUP_UNCERTAINTY=$$(OWN_SETUP_UNCERTAINTY) \
	  FLAT_HOLD_UNCERTAINTY=$$($(call own_var,HOLD_UNCERTAINTY,$(3))) \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/flat_timing.tcl)
endef

# $(1) corner, $(2) stepping
define own_clock
.PHONY: own-$(call own_tag,,$(2))clock_$(1)-wooler_tlb
own-$(call own_tag,,$(2))clock_$(1)-wooler_tlb: $(if $(2),$(OWN_A1_ALL),$(OWN_ALL))
	@mkdir -p $(call own_dir,wooler_tlb,$(2))/flat
	@$$(call own_run,$(call own_name,wooler_tlb,$(2)),clock_$(1),$(call own_flat_inputs,$(2)) \
	  FLAT_CORNER=$(1) FLAT_LIBS="$$(OWN_LIBS_$(1))" FLAT_SDC=$(call own_sdc,wooler_tlb,$(2),func) \
	  $$(PNR_EXE) -threads $(OWN_THREADS) -exit -no_splash $(OWN_SCRIPTS)/top_clock.tcl)
endef

$(foreach stepping,_ a1,$(eval $(call own_design,$(stepping:_=))))
$(foreach stepping,_ a1,$(foreach corner,slow fast,$(foreach mode,func shift, \
  $(eval $(call own_flat,$(corner),$(mode),$(stepping:_=))))))
$(foreach stepping,_ a1,$(foreach corner,slow fast,$(eval $(call own_clock,$(corner),$(stepping:_=)))))

# -------------------------------------------------------------- All --

# Every level of A0, then of A1
own:
	@failed=0; \
	for level in $(OWN_LEVELS) $(addprefix a1-,$(OWN_LEVELS)); do \
	  echo "== $$level"; \
	  $(MAKE) --no-print-directory own-$$level || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_LEVELS) $(OWN_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

own-a1:
	@failed=0; \
	for level in $(OWN_LEVELS); do \
	  echo "== a1-$$level"; \
	  $(MAKE) --no-print-directory own-a1-$$level || failed=$$((failed + 1)); \
	done; \
	echo "own checks, A1: $$failed of $(words $(OWN_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]
