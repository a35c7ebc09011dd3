# ---------------------------------------------------------------------------
# eco.mk
# A1 repair of the partitions and closing repair of the top
# ---------------------------------------------------------------------------

ECO_BUILD   := $(abspath $(BUILD))/eco
ECO_SCRIPT  := $(FLOW_SCRIPTS)/eco_repair.tcl
ECO_SDC_DIR := $(abspath constraints/eco)
ECO_MK      := $(abspath eco/eco.mk)

# The repair keeps 1 ps of hold in hand and aims 5 ps under the transition
# limit, about the spread between its extraction and sign-off's. The top
# keeps 5 ps, because sign-off times it on the partitions' Liberty views,
# and flat timing across them reads hold a few ps worse. The routed A0 top
# is repaired to A1's transition limit already, so that the A1 repair of
# its nets between partitions needs sizing alone.
ECO_A1_HOLD_MARGIN  := 1
ECO_A1_SLEW_LIMIT   := 95
ECO_TOP_HOLD_MARGIN := 5
ECO_A0_SLEW_LIMIT   := 95
ECO_ROUNDS          := 3

# The top's repairs aim 10 ps over setup, because sign-off read the X
# stage's long paths to the far banks' request registers up to 7.5 ps worse
# than the repair's extraction (top-46)
ECO_TOP_SETUP_MARGIN := 10

# The A1 top buffers the partitions' outputs that still miss, and takes
# more rounds, since its long nets between partitions come back over the
# limit after routing
ECO_TOP_ROUNDS      := 5
ECO_PORT_BUFFER     := BUFx12f_ASAP7_75t_R

# A partition's long net that stays over the limit gets a repeater halfway,
# and the pins that the full rounds leave get rounds of sizes and repeaters
ECO_REPEATER        := BUFx4f_ASAP7_75t_L
ECO_SLEW_ROUNDS     := 1

# The routed A1 partition then takes threshold-voltage swaps alone, RVT to
# LVT to SLVT on the same outline: the repair's routing passes move wires
# next to the nets that they open and leave a few ps of setup and a few pins
# over the transition aim, and a swap changes neither cell place nor wire.
# The swap keeps 3 ps of hold through each cell it changes and aims at 3 ps
# of setup. Its sessions, the GDS and the views name the SLVT flavor too,
# so that they read its outlines, layouts and timing.
ECO_SWAP              := $(FLOW_SCRIPTS)/eco_swap.tcl
ECO_SWAP_VT           := ASAP7_USE_VT="RVT LVT SLVT"
ECO_SWAP_SETUP_TARGET := 3
ECO_SWAP_HOLD_FLOOR   := 3
ECO_SWAP_PASSES       := 3

# Stock flow on a level's settings, with its results under folder $(2)
eco_orfs = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
           FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
           FLOORPLAN_DIR=$(PNR_BUILD)/$(1)/floorplan \
           RESULTS_DIR=$(2)/results LOG_DIR=$(2)/logs \
           REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects

# -------------------------------------------------------------- A1 levels --

# A1 starts from the signed-off A0 database of each partition and ends in
# final.odb, final.def and final.gds under build/eco/LEVEL
define eco_partition

ECO_INPUTS_$(1) = $(PNR_BUILD)/$(1)/results/6_final.odb $(ECO_SDC_DIR)/$(1)_func.sdc \
  $$(SDC_$(1)) $(ECO_SCRIPT) $(ECO_SWAP) $(ECO_MK) $(FLOW_SCRIPTS)/stage_report.tcl

ECO_VIEWS_INPUTS_$(1) = $(ECO_BUILD)/$(1)/stamps/eco $$(SDC_$(1)) $(FLOW_SCRIPTS)/views.tcl \
  $(FLOW_DIR)/lef_pins.py

.PHONY: eco-a1-$(1) views-a1-$(1)

eco-a1-$(1): final-$(1)
	$$(call pnr_stage,$(ECO_BUILD)/$(1)/stamps/eco,$$(ECO_INPUTS_$(1)), \
	  $$(call eco_orfs,$(1),$(ECO_BUILD)/$(1)) $(STAGE_CORNERS) run RUN_SCRIPT=$(ECO_SCRIPT) \
	    RUN_LOG_NAME_STEM=eco_repair ECO_INPUT_ODB=$(PNR_BUILD)/$(1)/results/6_final.odb \
	    ECO_SDC=$(ECO_SDC_DIR)/$(1)_func.sdc ECO_HOLD_MARGIN=$(ECO_A1_HOLD_MARGIN) \
	    ECO_SLEW_LIMIT=$(ECO_A1_SLEW_LIMIT) ECO_THREADS=$(PNR_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_KEEP_PORTS=1 ECO_REPEATER=$(ECO_REPEATER) ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) \
	    ECO_OUTPUT_ODB=$(ECO_BUILD)/$(1)/results/6_final.odb \
	    ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL) && \
	  $$(call eco_orfs,$(1),$(ECO_BUILD)/$(1)) $(STAGE_CORNERS) $(ECO_SWAP_VT) run RUN_SCRIPT=$(ECO_SWAP) \
	    RUN_LOG_NAME_STEM=eco_swap ECO_SWAP_INPUT=$(ECO_BUILD)/$(1)/results/6_final.odb \
	    ECO_SWAP_OUTPUT=$(ECO_BUILD)/$(1)/results/6_final.odb ECO_SDC=$(ECO_SDC_DIR)/$(1)_func.sdc \
	    ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) ECO_SWAP_SETUP_TARGET=$(ECO_SWAP_SETUP_TARGET) \
	    ECO_SLEW_LIMIT=$(ECO_A1_SLEW_LIMIT) ECO_SWAP_PASSES=$(ECO_SWAP_PASSES) \
	    ECO_THREADS=$(PNR_THREADS) && \
	  $$(call eco_orfs,$(1),$(ECO_BUILD)/$(1)) $(ECO_SWAP_VT) do-gds && \
	  for kind in odb def gds; do \
	    cp $(ECO_BUILD)/$(1)/results/6_final.$$$$kind $(ECO_BUILD)/$(1)/final.$$$$kind || exit 1; \
	  done, \
	  $(ECO_BUILD)/$(1)/final.gds)

# Views for the A1 top, one corner a session. They are written from the A0
# constraints: the views drop that file's driving cells, which the A1 file
# only sources, and the top adds its own uncertainty and limits.
views-a1-$(1): eco-a1-$(1)
	$$(call pnr_stage,$(ECO_BUILD)/$(1)/stamps/views,$$(ECO_VIEWS_INPUTS_$(1)), \
	  mkdir -p $(ECO_BUILD)/views/$(1) && \
	  for corner in $(VIEW_CORNERS); do \
	    $$(call eco_orfs,$(1),$(ECO_BUILD)/$(1)) CORNERS=$$$$corner $(ECO_SWAP_VT) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$$$corner VIEW_SDC=$$(SDC_$(1)) VIEW_DIR=$(ECO_BUILD)/views/$(1) || exit 1; \
	  done && \
	  python3 $(FLOW_DIR)/lef_pins.py $(ECO_BUILD)/views/$(1)/$(1).lef, \
	  $(ECO_BUILD)/views/$(1)/$(1).lef)

endef

$(foreach level,$(PARTITION_LEVELS),$(eval $(call eco_partition,$(level))))

# ------------------------------------------------------------ A0 top repair --

# The routed top, repaired with the base constraints, beside its route
TOP_REPAIR_INPUTS = $(TOP_BUILD)/results/5_route.odb $(SDC_wooler_tlb) $(ECO_SCRIPT) $(ECO_MK) \
  $(FLOW_SCRIPTS)/stage_report.tcl

.PHONY: repair-wooler_tlb
repair-wooler_tlb: top-route
	$(call pnr_stage,$(TOP_BUILD)/stamps/repair,$(TOP_REPAIR_INPUTS), \
	  $(call eco_orfs,$(TOP),$(TOP_BUILD)) $(TOP_CORNERS) run RUN_SCRIPT=$(ECO_SCRIPT) \
	    RUN_LOG_NAME_STEM=repair ECO_INPUT_ODB=$(TOP_BUILD)/results/5_route.odb \
	    ECO_SDC=$(SDC_wooler_tlb) ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) \
	    ECO_SLEW_LIMIT=$(ECO_A0_SLEW_LIMIT) ECO_THREADS=$(PNR_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_OUTPUT_ODB=$(TOP_BUILD)/results/5_route_repaired.odb ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL), \
	  $(TOP_BUILD)/results/5_route_repaired.odb)

# -------------------------------------------------------------- A1 top --

# The A1 top starts from the repaired A0 top. The partitions' A1 views
# time it, and their A1 layouts go into its GDS.
ECO_TOP_PARTITIONS = VIEW_ROOT=$(ECO_BUILD)/views PNR_ROOT=$(ECO_BUILD)

# Each partition's A0 and A1 abstracts: the top's nets near the shapes that
# only the A1 abstract has are routed again
ECO_ABSTRACTS = $(foreach level,$(PARTITION_LEVELS),$(level) \
  $(VIEWS_BUILD)/$(level)/$(level).lef $(ECO_BUILD)/views/$(level)/$(level).lef)

ECO_INPUTS_$(TOP) = $(TOP_BUILD)/results/5_route_repaired.odb $(ECO_SDC_DIR)/$(TOP)_func.sdc \
  $(SDC_$(TOP)) $(ECO_SCRIPT) $(ECO_MK) $(FLOW_SCRIPTS)/stage_report.tcl \
  $(foreach level,$(PARTITION_LEVELS),$(VIEWS_BUILD)/$(level)/$(level).lef \
    $(ECO_BUILD)/views/$(level)/$(level).lef \
    $(ECO_BUILD)/views/$(level)/$(level)_slow.lib $(ECO_BUILD)/views/$(level)/$(level)_fast.lib \
    $(ECO_BUILD)/$(level)/final.gds)

.PHONY: eco-a1-$(TOP)
eco-a1-$(TOP): repair-$(TOP) $(foreach level,$(PARTITION_LEVELS),views-a1-$(level))
	$(call pnr_stage,$(ECO_BUILD)/$(TOP)/stamps/eco,$(ECO_INPUTS_$(TOP)), \
	  $(call eco_orfs,$(TOP),$(ECO_BUILD)/$(TOP)) $(ECO_TOP_PARTITIONS) $(TOP_CORNERS) run \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_repair \
	    ECO_INPUT_ODB=$(TOP_BUILD)/results/5_route_repaired.odb \
	    ECO_SDC=$(ECO_SDC_DIR)/$(TOP)_func.sdc ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) \
	    ECO_SLEW_LIMIT=$(ECO_A1_SLEW_LIMIT) ECO_THREADS=$(PNR_THREADS) \
	    ECO_ROUNDS=$(ECO_TOP_ROUNDS) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_ABSTRACTS="$(ECO_ABSTRACTS)" \
	    ECO_OUTPUT_ODB=$(ECO_BUILD)/$(TOP)/results/6_final.odb ROUTE_CHECKS_FATAL=$(ROUTE_CHECKS_FATAL) && \
	  $(call eco_orfs,$(TOP),$(ECO_BUILD)/$(TOP)) $(ECO_TOP_PARTITIONS) do-gds && \
	  for kind in odb def gds; do \
	    cp $(ECO_BUILD)/$(TOP)/results/6_final.$$kind $(ECO_BUILD)/$(TOP)/final.$$kind || exit 1; \
	  done, \
	  $(ECO_BUILD)/$(TOP)/final.gds)

# ---------------------------------------------------------------- Sign-off --

# make signoff builds the A1 levels once the A0 layout is done, and signs
# them off after the A0 levels, partitions first
SIGNOFF_LEVELS += tlb_bank_a1 tlb_fill_a1 wooler_tlb_a1

.PHONY: layout-a1
layout-a1:
	$(MAKE) views-a1-tlb_bank
	$(MAKE) views-a1-tlb_fill
	$(MAKE) eco-a1-$(TOP)
	$(MAKE) handoff-a1

signoff-levels: layout-a1
