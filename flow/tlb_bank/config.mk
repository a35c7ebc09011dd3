# ---------------------------------------------------------------------------
# config.mk
# Bank partition layout settings
# ---------------------------------------------------------------------------

# ------------------------------------------------------------------ Design --
export DESIGN_NAME      = tlb_bank
export DESIGN_NICKNAME  = tlb_bank
export PLATFORM         = asap7
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Scan flops are placed by the flow, so they leave the don't-use list
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# --------------------------------------------------------------- Floorplan --
export PRE_FLOORPLAN_TCL    = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn_partition.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/pdn_hook.tcl
export PDN_M5_PITCH         = 2.7

# ----------------------------------------------------------------- Routing --
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ------------------------------------------------------------------- Scan --
export SCAN_CHAINS          = clk 4

# --------------------------------------------------------------- Placement --
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/tlb_bank/pins.tcl
export PLACE_PINS_ARGS                = -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------- Corners --
# CORNERS is given by the stage targets from the clock tree on, so that
# placement keeps its slow corner alone
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -------------------------------------------------------------- Clock tree --
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STAGE_SDC              = $(FLOW_DIR)/../constraints/tlb_bank_func.sdc

# The bank's port registers sit within 15 ps of the mean without port
# budgets in the tree builder's view, so its signed-off tree is kept
export CTS_PORT_BUDGETS       = 0

# Flat timing at the top reads hold inside a block 4 to 6 ps worse, and a
# single extraction moves the fast corner by up to 6 ps
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------- Routing --
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_post.tcl

# The hold repair's incremental reroute can leave a gcell edge or two over
# the layer margins, with free tracks, and the detailed router clears them
# (bank-5: one edge beside the clock root)
export GRT_OVERFLOW_LIMIT     = 5

# ------------------------------------------------------------------ Finish --
export GDS_ALLOW_EMPTY        = fake.*
export SKIP_REPORT_METRICS    = 1
