# ---------------------------------------------------------------------------
# config.mk
# Top level layout settings
# ---------------------------------------------------------------------------

# ------------------------------------------------------------------ Design --
export DESIGN_NAME      = wooler_tlb
export DESIGN_NICKNAME  = wooler_tlb
export PLATFORM         = asap7
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT

# Partitions from the abstracts of their placed databases
PARTITIONS              = $(FLOORPLAN_DIR)/../../tlb_bank/results/tlb_bank \
                          $(FLOORPLAN_DIR)/../../tlb_fill/results/tlb_fill
export ADDITIONAL_LEFS  = $(addsuffix .lef,$(PARTITIONS))
export ADDITIONAL_LIBS  = $(addsuffix .lib,$(PARTITIONS))

# Scan flops are placed by the flow, so they leave the don't-use list
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# --------------------------------------------------------------- Floorplan --
export PRE_FLOORPLAN_TCL    = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn_wooler_tlb.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/pdn_hook.tcl

# ----------------------------------------------------------------- Routing --
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------- Scan --
export SCAN_CHAINS          = clk 4 hclk 1
export SCAN_EXCLUDE         = *sync.stage*

# --------------------------------------------------------------- Placement --
export PLACE_DENSITY                  = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/wooler_tlb/pins.tcl
export PLACE_PINS_ARGS                = -min_distance 1 -min_distance_in_tracks
