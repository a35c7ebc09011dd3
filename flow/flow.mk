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

# Stock flow for one level, with every result under build/pnr/LEVEL
pnr_orfs = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
           FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
           FLOORPLAN_DIR=$(PNR_BUILD)/$(1)/floorplan \
           RESULTS_DIR=$(PNR_BUILD)/$(1)/results LOG_DIR=$(PNR_BUILD)/$(1)/logs \
           REPORTS_DIR=$(PNR_BUILD)/$(1)/reports OBJECTS_DIR=$(PNR_BUILD)/$(1)/objects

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
  $$(wildcard $(FLOW_SCRIPTS)/pdn_$(1).tcl $(FLOW_SCRIPTS)/pdn_partition.tcl) \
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

picture-$(1): place-$(1)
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

# ----------------------------------------------------------- Probes --

.PHONY: $(addprefix congestion-,$(PNR_LEVELS)) $(addprefix ir-,$(PNR_LEVELS))
$(addprefix congestion-,$(PNR_LEVELS)): congestion-%: place-%
	$(call pnr_orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_probe.tcl RUN_LOG_NAME_STEM=route_probe

$(addprefix ir-,$(PNR_LEVELS)): ir-%: place-%
	$(call pnr_orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/ir_probe.tcl RUN_LOG_NAME_STEM=ir_probe

# ------------------------------------------------------------------- CI --

.PHONY: ci-place
ci-place:
	$(MAKE) synth-tlb_bank synth-tlb_fill
	$(MAKE) gpl-tlb_bank
	$(MAKE) check-tlb_bank

