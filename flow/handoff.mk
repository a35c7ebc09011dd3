# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of every level, A0 and A1
# ---------------------------------------------------------------------------

HANDOFF_BUILD     := $(abspath $(BUILD))/handoff
HANDOFF_ECO       := $(abspath $(BUILD))/eco
HANDOFF_SCRIPT    := $(FLOW_SCRIPTS)/handoff_views.tcl
HANDOFF_STEPPINGS := a0 a1
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := $(VIEW_CORNERS)

# ------------------------------------------------------------- Inputs --

# Constraints of each stepping. Every timing model is written from the
# base functional file, as the partitions' A1 views are: the parent adds
# its own uncertainty and limits.
HANDOFF_SDC_a0 := $(abspath constraints)
HANDOFF_SDC_a1 := $(abspath constraints/eco)

# Partition views that the partitions' own targets write
HANDOFF_VIEWS_a0 ?= $(VIEWS_BUILD)
HANDOFF_VIEWS_a1 ?= $(HANDOFF_ECO)/views

# Databases and layouts. Each can point elsewhere, to a read-only copy
# for instance, since the hand-off only reads them.
define handoff_sources
HANDOFF_ODB_a0_$(1) ?= $(PNR_BUILD)/$(1)/results/6_final.odb
HANDOFF_GDS_a0_$(1) ?= $(PNR_BUILD)/$(1)/final.gds
HANDOFF_ODB_a1_$(1) ?= $(HANDOFF_ECO)/$(1)/final.odb
HANDOFF_GDS_a1_$(1) ?= $(HANDOFF_ECO)/$(1)/final.gds
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_sources,$(level))))

# Flavors that the sessions read: the A1 partitions hold SLVT cells from
# their swaps (ECO_SWAP_VT, set in eco.mk, which is read later)
HANDOFF_VT_a0 :=
HANDOFF_VT_a1 = $(ECO_SWAP_VT)

# Targets that make them
HANDOFF_AFTER_a0_tlb_bank   := views-tlb_bank
HANDOFF_AFTER_a0_tlb_fill   := views-tlb_fill
HANDOFF_AFTER_a0_wooler_tlb := top-final
HANDOFF_AFTER_a1_tlb_bank   := views-a1-tlb_bank
HANDOFF_AFTER_a1_tlb_fill   := views-a1-tlb_fill
HANDOFF_AFTER_a1_wooler_tlb := eco-a1-wooler_tlb

# ------------------------------------------------------------ Helpers --

# Every file of the folder of stepping $(1) and level $(2)
handoff_files = $(addprefix $(HANDOFF_BUILD)/$(1)/$(2)/$(2), .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Fails on a view that is missing or empty
handoff_check = missing=0; \
  for file in $(call handoff_files,$(1),$(2)); do \
    [ -s $$file ] || { echo "handoff: $$file is missing or empty"; missing=1; }; \
  done; \
  [ $$missing = 0 ] && echo "handoff: $(1)/$(2) holds all $(words $(call handoff_files,$(1),$(2))) views"

# One session of the stock flow on the level's settings. The top reads the
# partitions' timing views from the hand-off folders of its own stepping.
handoff_orfs = $(PNR_FLOW) DESIGN_CONFIG=$(FLOW_DIR)/$(2)/config.mk \
  FLOW_DIR=$(FLOW_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOORPLAN_DIR=$(PNR_BUILD)/$(2)/floorplan \
  RESULTS_DIR=$(HANDOFF_BUILD)/run/$(1)/$(2) OBJECTS_DIR=$(HANDOFF_BUILD)/run/$(1)/$(2) \
  REPORTS_DIR=$(HANDOFF_BUILD)/run/$(1)/$(2) LOG_DIR=$(HANDOFF_BUILD)/run/$(1)/$(2) \
  VIEW_ROOT=$(HANDOFF_BUILD)/$(1) $(HANDOFF_VT_$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPT) \
  HANDOFF_ODB=$(HANDOFF_ODB_$(1)_$(2)) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1)/$(2) \
  HANDOFF_MODEL_SDC=$(HANDOFF_SDC_a0)/$(2)_func.sdc HANDOFF_SDC_DIR=$(HANDOFF_SDC_$(1)) \
  HANDOFF_MODES="$(HANDOFF_MODES)"

# Sessions of one corner each ($(3) names their views), then one session
# with every corner for the netlist, constraints and views $(4)
handoff_sessions = \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_orfs,$(1),$(2)) CORNERS=$$corner HANDOFF_WRITE="parasitics $(3)" \
      RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
  done && \
  $(call handoff_orfs,$(1),$(2)) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WRITE="netlist constraints $(4)" \
    RUN_LOG_NAME_STEM=handoff_design

handoff_inputs = $(HANDOFF_ODB_$(1)_$(2)) $(HANDOFF_GDS_$(1)_$(2)) $(HANDOFF_SCRIPT) \
  $(HANDOFF_SDC_a0)/$(2)_func.sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1))/$(2)_$(mode).sdc)

# A folder is rebuilt whole when its inputs change or a view is missing,
# and checked after every run
define handoff_stage
	@( $(call handoff_check,$(1),$(2)) ) >/dev/null || rm -f $(HANDOFF_BUILD)/stamps/$(1)_$(2)
	$(call pnr_stage,$(HANDOFF_BUILD)/stamps/$(1)_$(2),$(3), \
	  rm -rf $(HANDOFF_BUILD)/$(1)/$(2) && mkdir -p $(HANDOFF_BUILD)/$(1)/$(2) && \
	  cp $(HANDOFF_GDS_$(1)_$(2)) $(HANDOFF_BUILD)/$(1)/$(2)/$(2).gds && $(4), \
	  $(HANDOFF_BUILD)/$(1)/$(2)/$(2).v)
	@$(call handoff_check,$(1),$(2))
endef

# -------------------------------------------------------- Partitions --

# The partitions' abstracts and timing views are those that the top is
# built on, copied from their own targets' folders
handoff_partition_views = $(HANDOFF_VIEWS_$(1))/$(2)/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/$(2)/$(2)_$(corner).lib)

define handoff_partition
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_AFTER_$(1)_$(2))
	$$(call handoff_stage,$(1),$(2),$$(call handoff_inputs,$(1),$(2)) $$(call handoff_partition_views,$(1),$(2)), \
	  cp $$(call handoff_partition_views,$(1),$(2)) $(HANDOFF_BUILD)/$(1)/$(2) && \
	  $$(call handoff_sessions,$(1),$(2),,))
endef

# --------------------------------------------------------------- Top --

# The top's netlist carries the partitions' modules after its own
handoff_top_parts = $(foreach level,$(PARTITION_LEVELS),$(HANDOFF_BUILD)/$(1)/$(level)/$(level).v)

define handoff_top
.PHONY: handoff-$(1)-$(TOP)
handoff-$(1)-$(TOP): $(HANDOFF_AFTER_$(1)_$(TOP)) $(foreach level,$(PARTITION_LEVELS),handoff-$(1)-$(level))
	$$(call handoff_stage,$(1),$(TOP),$$(call handoff_inputs,$(1),$(TOP)) \
	    $(foreach level,$(PARTITION_LEVELS),$(HANDOFF_BUILD)/stamps/$(1)_$(level)), \
	  $$(call handoff_sessions,$(1),$(TOP),model,abstract) && \
	  cat $$(call handoff_top_parts,$(1)) >> $(HANDOFF_BUILD)/$(1)/$(TOP)/$(TOP).v)
endef

# ------------------------------------------------------------ Targets --

$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(PARTITION_LEVELS), \
  $(eval $(call handoff_partition,$(stepping),$(level)))))
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_top,$(stepping))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_STEPPINGS))
$(addprefix handoff-,$(HANDOFF_STEPPINGS)): handoff-%: handoff-%-$(TOP)
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))
