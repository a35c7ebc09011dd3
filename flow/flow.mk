# ---------------------------------------------------------------------------
# flow.mk
# Floorplan and placement targets for every level
# ---------------------------------------------------------------------------

ifndef PNR_FLOW
-include tools/pnr.mk
endif

PNR_LEVELS    := tlb_bank tlb_fill wooler_tlb
PNR_BUILD     := $(abspath $(BUILD))/pnr
FLOW_DIR      := $(abspath flow)
FLOW_SCRIPTS  := $(FLOW_DIR)/scripts
PLATFORM_LEF  := $(FLOW_HOME)/platforms/asap7/lef

# Inputs of a level: the synthesized netlist and the functional constraints
NETLIST_tlb_bank   ?= $(abspath $(BUILD))/synth/tlb_bank/netlist.v
NETLIST_tlb_fill   ?= $(abspath $(BUILD))/synth/tlb_fill/netlist.v
NETLIST_wooler_tlb ?= $(abspath $(BUILD))/synth/wooler_tlb/netlist.v
SDC_tlb_bank       ?= $(abspath constraints/tlb_bank_func.sdc)
SDC_tlb_fill       ?= $(abspath constraints/tlb_fill_func.sdc)
SDC_wooler_tlb     ?= $(abspath constraints/wooler_tlb_func.sdc)

# Cell and macro views for the floorplan's area count
FLOORPLAN_LEFS := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_LEF)/fakeram7_128x64.lef \
                  $(PLATFORM_LEF)/fakeregfile_128x64.lef \
                  $(PLATFORM_LEF)/fakeram7_256x32.lef

# The bank is shaped from the fill's area, the fill takes the bank's height,
# and the top takes both floorplans
FLOORPLAN_ARGS_tlb_bank    = $(if $(wildcard $(NETLIST_tlb_fill)),--fill-netlist $(NETLIST_tlb_fill))
FLOORPLAN_ARGS_tlb_fill   := --bank $(PNR_BUILD)/tlb_bank/floorplan/floorplan.json
FLOORPLAN_ARGS_wooler_tlb := --bank $(PNR_BUILD)/tlb_bank/floorplan/floorplan.json \
                             --fill $(PNR_BUILD)/tlb_fill/floorplan/floorplan.json
PARTITION_LEFS := $(PNR_BUILD)/tlb_bank/results/tlb_bank.lef $(PNR_BUILD)/tlb_fill/results/tlb_fill.lef
PARTITION_VIEWS = $(PARTITION_LEFS) $(PNR_BUILD)/tlb_bank/results/tlb_bank.lib \
                  $(PNR_BUILD)/tlb_fill/results/tlb_fill.lib

# Set to 0 to place on past a failed check, which is then only listed
PLACE_CHECKS_FATAL ?= 1

# Set to 0 to route on past global-route overflow, which is then only printed
GRT_CHECKS_FATAL ?= 1

# Set to 0 to finish a layout that the detailed router left with markers
ROUTE_CHECKS_FATAL ?= 1

# Stock flow for one level, with every result under build/pnr/LEVEL
pnr_orfs = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
           FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
           FLOORPLAN_DIR=$(PNR_BUILD)/$(1)/floorplan \
           RESULTS_DIR=$(PNR_BUILD)/$(1)/results LOG_DIR=$(PNR_BUILD)/$(1)/logs \
           REPORTS_DIR=$(PNR_BUILD)/$(1)/reports OBJECTS_DIR=$(PNR_BUILD)/$(1)/objects \
           $(PNR_CTS_$(1))

# A stage reruns only when the content of its inputs changes or its
# database is gone. The stamp holds the hash of the inputs of the last good run.
# $(1) stamp, $(2) input files, $(3) commands, $(4) database
define pnr_stage
	@mkdir -p $(dir $(1))
	@sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ -f $(4) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  { $(3); } && echo $$sum > $(1); \
	fi; \
	test -f $(1)
endef

# ------------------------------------------------------------ Per level --

define pnr_level

FLOORPLAN_INPUTS_$(1) = $$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOW_DIR)/$(1)/config.mk \
  $(FLOW_DIR)/floorplan.py $(abspath rtl/tlb_pkg.sv) $(FLOW_SCRIPTS)/scan_swap.tcl \
  $(FLOW_SCRIPTS)/tapcell.tcl $(FLOW_SCRIPTS)/pdn_hook.tcl \
  $$(wildcard $(FLOW_SCRIPTS)/pdn_$(1).tcl $(FLOW_SCRIPTS)/pdn_partition.tcl $(FLOW_DIR)/$(1)/fastroute.tcl) \
  $$(wildcard $$(patsubst --%,,$$(FLOORPLAN_ARGS_$(1))))

GPL_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/floorplan $(FLOW_SCRIPTS)/scan_stitch.tcl \
  $(FLOW_DIR)/$(1)/pins.tcl $(FLOW_SCRIPTS)/report_place.tcl

PLACE_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/gpl $(FLOW_SCRIPTS)/report_place.tcl \
  $(FLOW_SCRIPTS)/write_views.tcl

.PHONY: floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) check-$(1)

floorplan-$(1):
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/floorplan,$$(FLOORPLAN_INPUTS_$(1)), \
	  python3 $(FLOW_DIR)/floorplan.py --level $(1) --netlist $$(NETLIST_$(1)) \
	    --lef $(FLOORPLAN_LEFS) $$(wildcard $(PARTITION_LEFS)) --package $(abspath rtl/tlb_pkg.sv) \
	    $$(FLOORPLAN_ARGS_$(1)) --out $(PNR_BUILD)/$(1)/floorplan && \
	  mkdir -p $(PNR_BUILD)/$(1)/results && \
	  cp $$(NETLIST_$(1)) $(PNR_BUILD)/$(1)/results/1_2_yosys.v && \
	  cp $$(SDC_$(1)) $(PNR_BUILD)/$(1)/results/1_2_yosys.sdc && \
	  $$(call pnr_orfs,$(1)) do-1_synth do-floorplan, \
	  $(PNR_BUILD)/$(1)/results/2_floorplan.odb)

gpl-$(1): floorplan-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/gpl,$$(GPL_INPUTS_$(1)), \
	  $$(call pnr_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $$(call pnr_orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl \
	    PLACE_STAGE=gpl PLACE_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_gpl \
	    PLACE_CHECKS_FATAL=$(PLACE_CHECKS_FATAL), \
	  $(PNR_BUILD)/$(1)/results/3_3_place_gp.odb)

place-$(1): gpl-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/place,$$(PLACE_INPUTS_$(1)), \
	  $$(call pnr_orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	    do-3_6_place_repair_timing && \
	  $$(call pnr_orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl \
	    PLACE_STAGE=place PLACE_ODB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=report_place \
	    PLACE_CHECKS_FATAL=$(PLACE_CHECKS_FATAL) && \
	  $$(if $$(filter wooler_tlb,$(1)),true,$$(call pnr_orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl \
	    PLACE_ODB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=write_views), \
	  $(PNR_BUILD)/$(1)/results/3_6_place_repair_timing.odb)

picture-$(1): $(if $(filter wooler_tlb,$(1)),top-place,place-$(1))
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=$(PNR_BUILD)/$(1) \
	  PICTURE_LEFS="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(FLOORPLAN_LEFS) \
	    $$(wildcard $(PARTITION_LEFS))" \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	mkdir -p doc/img && cp $(PNR_BUILD)/$(1)/$(1).png doc/img/$(1).png

check-$(1):
	python3 $(FLOW_DIR)/check_placed.py --level $(1) --def $(PNR_BUILD)/$(1)/placed.def \
	  --config $(FLOW_DIR)/$(1)/config.mk --floorplan $(PNR_BUILD)/$(1)/floorplan/floorplan.json \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(FLOORPLAN_LEFS) \
	    $$(wildcard $(PARTITION_LEFS))

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

floorplan-tlb_fill: floorplan-tlb_bank
floorplan-wooler_tlb: place-tlb_bank place-tlb_fill
FLOORPLAN_INPUTS_wooler_tlb += $(PARTITION_VIEWS)

# ------------------------------------------------------- Partitions --

# Clock tree to views, for the partitions. From the clock tree on, every
# step sees the slow and fast corners; each view has its corner alone.
PARTITION_LEVELS  := tlb_bank tlb_fill
STAGE_CORNERS     := CORNERS="slow fast"
VIEW_CORNERS      := slow typical fast
VIEWS_BUILD       := $(abspath $(BUILD))/views

# Partitions whose routed database gets the scripted repair before the final
# step. The fill's tree leaves an input path of its reply queue 1.4 ps short
# of setup behind three hold buffers (fill-11), which the flow's repairs
# before routing can't see and sizing on the routed database mends. It keeps
# 5 ps of hold, as the top's repair does. One round is enough: the later
# rounds of fill-13 traded setup for hold buffers on the fill's input paths
# (-10.3, -10.7, -14.3 ps by the repair's own extraction) and left a pin at
# 157.8 ps.
#
# The bank joined with its gated macro clocks (bank-7). Its final step read
# +4.5 ps of setup where sign-off read -0.8 ps on an input path behind two
# hold buffers (rf_ppn[13]); the fill aimed at 3 ps and sign-off read
# -1.3 ps on pte_valid, also behind two hold buffers (fill-19). Both aim for
# 10 ps.
ROUTE_REPAIR_LEVELS      := tlb_bank tlb_fill
ROUTE_REPAIR_HOLD_MARGIN := 5
ROUTE_REPAIR_SLEW_LIMIT  := 145
ROUTE_REPAIR_ROUNDS      := 1
ROUTE_REPAIR_SETUP_MARGIN := 10

# The bank takes a second round. Its set index registers sample the lookup,
# refill and invalidate ports through one gate, clocked about 22 ps after
# the registers' mean at FF and 38 ps before it at SS, so these inputs have
# little room either way. Rebuilt on a new machine (bank-8), one round left
# rf_va[18] to x_set[0] at -1.9 ps of hold in sign-off; with a second round
# sign-off read +6.8 ps of hold and +2.7 ps of setup.
ROUTE_REPAIR_ROUNDS_tlb_bank := 2

define pnr_partition

# The tree builder's options join the inputs as a file, rewritten only when
# they change
CTS_ARGS_FILE_$(1) := $(PNR_BUILD)/$(1)/stamps/cts_args.txt
$$(shell mkdir -p $(PNR_BUILD)/$(1)/stamps && printf '%s\n' '$(PNR_CTS_$(1))' | \
  cmp -s - $$(CTS_ARGS_FILE_$(1)) || printf '%s\n' '$(PNR_CTS_$(1))' > $$(CTS_ARGS_FILE_$(1)))

CTS_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/place $$(SDC_$(1)) $(FLOW_SCRIPTS)/cts_pre.tcl \
  $(FLOW_SCRIPTS)/cts_post.tcl $(FLOW_SCRIPTS)/stage_report.tcl $$(CTS_ARGS_FILE_$(1))

GRT_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/cts $(FLOW_SCRIPTS)/grt_post.tcl $(FLOW_SCRIPTS)/stage_report.tcl

# The routed repair's settings join the inputs in the same way
ROUTE_ARGS_FILE_$(1) := $(PNR_BUILD)/$(1)/stamps/route_args.txt
ROUTE_ARGS_$(1) := hold $(ROUTE_REPAIR_HOLD_MARGIN) slew $(ROUTE_REPAIR_SLEW_LIMIT) \
  rounds $(or $(ROUTE_REPAIR_ROUNDS_$(1)),$(ROUTE_REPAIR_ROUNDS)) setup $(ROUTE_REPAIR_SETUP_MARGIN)
$$(shell printf '%s\n' '$$(ROUTE_ARGS_$(1))' | cmp -s - $$(ROUTE_ARGS_FILE_$(1)) || \
  printf '%s\n' '$$(ROUTE_ARGS_$(1))' > $$(ROUTE_ARGS_FILE_$(1)))

ROUTE_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/grt $(FLOW_SCRIPTS)/route_check.tcl \
  $$(if $$(filter $(1),$(ROUTE_REPAIR_LEVELS)),$(FLOW_SCRIPTS)/eco_repair.tcl $$(ROUTE_ARGS_FILE_$(1)))

FINAL_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/route $(FLOW_SCRIPTS)/final_report.tcl

VIEWS_INPUTS_$(1) = $(PNR_BUILD)/$(1)/stamps/final $$(SDC_$(1)) $(FLOW_SCRIPTS)/views.tcl \
  $(FLOW_DIR)/lef_pins.py

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)

# The tree starts from the repaired placement, which the stock step reads
# under the name of the placement before repair
cts-$(1): place-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/cts,$$(CTS_INPUTS_$(1)), \
	  cp $(PNR_BUILD)/$(1)/results/3_6_place_repair_timing.odb $(PNR_BUILD)/$(1)/results/3_place.odb && \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) do-cts, \
	  $(PNR_BUILD)/$(1)/results/4_cts.odb)

grt-$(1): cts-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/grt,$$(GRT_INPUTS_$(1)), \
	  rm -f $(PNR_BUILD)/$(1)/reports/congestion*.rpt && \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) GRT_CHECKS_FATAL=$(GRT_CHECKS_FATAL) do-5_1_grt, \
	  $(PNR_BUILD)/$(1)/results/5_1_grt.odb)

route-$(1): grt-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/route,$$(ROUTE_INPUTS_$(1)), \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_check.tcl ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL) \
	    RUN_LOG_NAME_STEM=route_check && \
	  $$(if $$(filter $(1),$(ROUTE_REPAIR_LEVELS)),$$(call pnr_orfs,$(1)) $(STAGE_CORNERS) run \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=repair \
	    ECO_INPUT_ODB=$(PNR_BUILD)/$(1)/results/5_route.odb ECO_SDC=$$(SDC_$(1)) \
	    ECO_HOLD_MARGIN=$(ROUTE_REPAIR_HOLD_MARGIN) ECO_SLEW_LIMIT=$(ROUTE_REPAIR_SLEW_LIMIT) \
	    ECO_THREADS=$(PNR_THREADS) ECO_ROUNDS=$(or $(ROUTE_REPAIR_ROUNDS_$(1)),$(ROUTE_REPAIR_ROUNDS)) ECO_SETUP_MARGIN=$(ROUTE_REPAIR_SETUP_MARGIN) \
	    ECO_OUTPUT_ODB=$(PNR_BUILD)/$(1)/results/5_route.odb ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL),true), \
	  $(PNR_BUILD)/$(1)/results/5_route.odb)

# The stock final step writes the DEF ahead of its extraction
final-$(1): route-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/final,$$(FINAL_INPUTS_$(1)), \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) do-gds && \
	  cp $(PNR_BUILD)/$(1)/results/6_final.def $(PNR_BUILD)/$(1)/final.def && \
	  cp $(PNR_BUILD)/$(1)/results/6_final.gds $(PNR_BUILD)/$(1)/final.gds && \
	  $$(call pnr_orfs,$(1)) $(STAGE_CORNERS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/final_report.tcl \
	    RUN_LOG_NAME_STEM=final_report, \
	  $(PNR_BUILD)/$(1)/results/6_final.odb)

views-$(1): final-$(1)
	$$(call pnr_stage,$(PNR_BUILD)/$(1)/stamps/views,$$(VIEWS_INPUTS_$(1)), \
	  mkdir -p $(VIEWS_BUILD)/$(1) && \
	  for corner in $(VIEW_CORNERS); do \
	    $$(call pnr_orfs,$(1)) CORNERS=$$$$corner run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$$$corner VIEW_SDC=$$(SDC_$(1)) VIEW_DIR=$(VIEWS_BUILD)/$(1) || exit 1; \
	  done && \
	  python3 $(FLOW_DIR)/lef_pins.py $(VIEWS_BUILD)/$(1)/$(1).lef, \
	  $(VIEWS_BUILD)/$(1)/$(1).lef)

endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call pnr_partition,$(level))))

# -------------------------------------------------------------------- Top --

# The top from its floorplan to the merged GDS, on the partitions' views as
# they stand: these targets never rebuild a partition. Routed views under
# build/views replace the placement abstracts once both partitions have them.
TOP          := wooler_tlb
TOP_BUILD    := $(PNR_BUILD)/$(TOP)
TOP_CORNERS  := CORNERS="slow fast"
TOP_VIEWS     = $(wildcard $(VIEWS_BUILD)/*/*.lef $(VIEWS_BUILD)/*/*.lib)
TOP_GDS       = $(PNR_BUILD)/tlb_bank/final.gds $(PNR_BUILD)/tlb_fill/final.gds
TOP_MADE     := -o place-tlb_bank -o place-tlb_fill

FLOORPLAN_INPUTS_wooler_tlb += $(TOP_VIEWS) $(FLOW_SCRIPTS)/top_ties.tcl
GPL_INPUTS_wooler_tlb       += $(FLOW_SCRIPTS)/top_regions.tcl $(FLOW_SCRIPTS)/top_fastroute.tcl
PLACE_INPUTS_wooler_tlb     += $(FLOW_SCRIPTS)/top_join_regions.tcl

TOP_CTS_INPUTS   = $(TOP_BUILD)/stamps/place $(SDC_wooler_tlb) $(FLOW_SCRIPTS)/top_cts_pre.tcl \
                   $(FLOW_SCRIPTS)/top_cts_post.tcl $(FLOW_SCRIPTS)/stage_report.tcl
TOP_GRT_INPUTS   = $(TOP_BUILD)/stamps/cts $(FLOW_SCRIPTS)/top_grt_post.tcl
TOP_ROUTE_INPUTS = $(TOP_BUILD)/stamps/grt $(FLOW_SCRIPTS)/route_check.tcl
TOP_FINAL_INPUTS = $(TOP_BUILD)/stamps/repair $(FLOW_SCRIPTS)/final_report.tcl $(TOP_GDS)

.PHONY: top-place top-bumps top-congestion top-ir top-clock-probe top-cts top-grt top-route top-final

# The placement check lists the reset synchronizers' first stages as
# unconstrained, though set_max_delay bounds them. The top's own check
# passes an end only where such a bound reaches it, and fails on the rest.
top-place:
	$(MAKE) $(TOP_MADE) place-$(TOP) PLACE_CHECKS_FATAL=0
	$(call pnr_orfs,$(TOP)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_place_check.tcl \
	  RUN_LOG_NAME_STEM=top_place_check

# Bump points on the M9 straps, for the IR probe and sign-off's sources
top-bumps: top-place
	$(call pnr_orfs,$(TOP)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_bumps.tcl BUMP_ODB=2_floorplan.odb \
	  RUN_LOG_NAME_STEM=top_bumps

top-congestion: top-place
	$(call pnr_orfs,$(TOP)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_congestion.tcl \
	  PLACE_ODB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=top_congestion
	python3 $(FLOW_SCRIPTS)/top_congestion_map.py --def $(TOP_BUILD)/congestion/routed_global.def \
	  --guides $(TOP_BUILD)/congestion/route.guide \
	  --lef $(PNR_BUILD)/tlb_bank/results/tlb_bank.lef $(PNR_BUILD)/tlb_fill/results/tlb_fill.lef \
	  --cells $(TOP_BUILD)/congestion/cells.tsv --nets $(TOP_BUILD)/congestion/nets.tsv \
	  --out $(TOP_BUILD)/congestion

# IR of the top grid on the latest database, partitions at their own power
TOP_IR_ODB ?= 3_6_place_repair_timing.odb
TOP_IR_SDC ?= 3_place.sdc
top-ir: top-bumps
	$(call pnr_orfs,$(TOP)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_ir.tcl IR_ODB=$(TOP_IR_ODB) \
	  IR_SDC=$(TOP_IR_SDC) RUN_LOG_NAME_STEM=top_ir

# Clock pin slew at the typical corner and port register spread at the
# slow one, from estimates on a database of the top
TOP_PROBE_ODB ?= 4_cts.odb
TOP_PROBE_PARASITICS ?= placement
top-clock-probe:
	for corner in slow typical; do \
	  $(call pnr_orfs,$(TOP)) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_clock_probe.tcl \
	    PROBE_ODB=$(TOP_PROBE_ODB) PROBE_PARASITICS=$(TOP_PROBE_PARASITICS) \
	    RUN_LOG_NAME_STEM=clock_probe_$$corner || exit 1; \
	done

# The tree starts from the repaired placement, which the stock step reads
# under the name of the placement before repair
top-cts: top-place
	$(call pnr_stage,$(TOP_BUILD)/stamps/cts,$(TOP_CTS_INPUTS), \
	  cp $(TOP_BUILD)/results/3_6_place_repair_timing.odb $(TOP_BUILD)/results/3_place.odb && \
	  $(call pnr_orfs,$(TOP)) $(TOP_CORNERS) do-cts, \
	  $(TOP_BUILD)/results/4_cts.odb)

top-grt: top-cts
	$(call pnr_stage,$(TOP_BUILD)/stamps/grt,$(TOP_GRT_INPUTS), \
	  rm -f $(TOP_BUILD)/reports/congestion*.rpt && \
	  $(call pnr_orfs,$(TOP)) $(TOP_CORNERS) do-5_1_grt, \
	  $(TOP_BUILD)/results/5_1_grt.odb)

top-route: top-grt
	$(call pnr_stage,$(TOP_BUILD)/stamps/route,$(TOP_ROUTE_INPUTS), \
	  $(call pnr_orfs,$(TOP)) $(TOP_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(call pnr_orfs,$(TOP)) $(TOP_CORNERS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_check.tcl ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL) \
	    RUN_LOG_NAME_STEM=route_check, \
	  $(TOP_BUILD)/results/5_route.odb)

# The final steps run on the repaired route (repair-wooler_tlb, in
# eco/eco.mk), in a results folder of their own, since the stock steps read
# the route under its own name. The partitions' GDS go into the top's by
# the stock merge. The stock report writes the final database and DEF
# before it extracts, and its extraction refuses a layout with shorts: with
# ROUTE_CHECKS_FATAL=0 such a layout still gets its GDS, and the extracted
# report is left out, as the log says.
TOP_FINAL_DIR := $(TOP_BUILD)/final
top_final_orfs = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(TOP)/config.mk \
                 FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                 FLOORPLAN_DIR=$(TOP_BUILD)/floorplan RESULTS_DIR=$(TOP_FINAL_DIR)/results \
                 LOG_DIR=$(TOP_FINAL_DIR)/logs REPORTS_DIR=$(TOP_FINAL_DIR)/reports \
                 OBJECTS_DIR=$(TOP_FINAL_DIR)/objects $(PNR_CTS_$(TOP)) $(TOP_CORNERS)

top-final: repair-$(TOP)
	$(call pnr_stage,$(TOP_BUILD)/stamps/final,$(TOP_FINAL_INPUTS), \
	  rm -rf $(TOP_FINAL_DIR) && mkdir -p $(TOP_FINAL_DIR)/results && \
	  cp $(TOP_BUILD)/results/5_route_repaired.odb $(TOP_FINAL_DIR)/results/5_route.odb && \
	  cp $(TOP_BUILD)/results/5_route.sdc $(TOP_FINAL_DIR)/results/5_route.sdc && \
	  $(top_final_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  if $(top_final_orfs) do-6_report; then extracted=1; \
	  elif [ "$(ROUTE_CHECKS_FATAL)" = 0 ] && [ -f $(TOP_FINAL_DIR)/results/6_final.def ]; then extracted=0; \
	    echo "final: extraction refused the routed layout; GDS without the extracted report"; \
	  else false; fi && \
	  $(top_final_orfs) do-gds && \
	  cp $(TOP_FINAL_DIR)/results/6_final.def $(TOP_BUILD)/final.def && \
	  cp $(TOP_FINAL_DIR)/results/6_final.gds $(TOP_BUILD)/final.gds && \
	  cp $(TOP_FINAL_DIR)/results/6_final.odb $(TOP_BUILD)/results/6_final.odb && \
	  if [ $$extracted = 1 ]; then $(top_final_orfs) run \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/final_report.tcl RUN_LOG_NAME_STEM=final_report; fi, \
	  $(TOP_BUILD)/results/6_final.odb)

# ----------------------------------------------------------- Probes --

.PHONY: $(addprefix congestion-,$(PNR_LEVELS)) $(addprefix ir-,$(PNR_LEVELS))
$(addprefix congestion-,$(PNR_LEVELS)): congestion-%: place-%
	$(call pnr_orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

$(addprefix ir-,$(PNR_LEVELS)): ir-%: place-%
	$(call pnr_orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/ir_probe.tcl RUN_LOG_NAME_STEM=ir_probe

# --------------------------------------------------------------- Hand-off --

include $(FLOW_DIR)/handoff.mk

# ------------------------------------------------------------------- CI --

.PHONY: ci-place
ci-place:
	$(MAKE) synth-tlb_bank synth-tlb_fill
	$(MAKE) gpl-tlb_bank
	$(MAKE) check-tlb_bank

