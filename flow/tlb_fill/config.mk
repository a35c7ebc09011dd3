# ---------------------------------------------------------------------------
# config.mk
# Fill partition layout settings
# ---------------------------------------------------------------------------

# ------------------------------------------------------------------ Design --
export DESIGN_NAME      = tlb_fill
export DESIGN_NICKNAME  = tlb_fill
export PLATFORM         = asap7
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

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

# The fill's vertical layers are its tightest: M5 straps at twice the
# bank's pitch give back M3 and M5 tracks for IR of well under 1 %
export PDN_M5_PITCH         = 5.4

# ----------------------------------------------------------------- Routing --
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export FASTROUTE_TCL        = $(FLOW_DIR)/tlb_fill/fastroute.tcl

# ------------------------------------------------------------------- Scan --
export SCAN_CHAINS          = clk 4

# --------------------------------------------------------------- Placement --
export PLACE_DENSITY                  = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/tlb_fill/pins.tcl
export PLACE_PINS_ARGS                = -min_distance 1 -min_distance_in_tracks

# The tree, the repairs and the reply strips add routing demand after
# placement, so cells swell until the routes reach three quarters of capacity
export GLOBAL_PLACEMENT_ARGS          = -routability_target_rc_metric 0.75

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
export STAGE_SDC              = $(FLOW_DIR)/../constraints/tlb_fill_func.sdc

# Flat timing at the top reads hold inside a block 4 to 6 ps worse, and a
# single extraction moves the fast corner by up to 6 ps
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------- Routing --
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_post.tcl

# About ten gcell edges stay over the layer margins after the repairs, each
# with free tracks, and the detailed router clears them (fill-10). With the
# refill pins' stronger drivers, 40 edges stayed, scattered and mostly
# vertical, each over by one track (fill-12), and 125 with half of the
# height kept free on M6 (fill-13). The route check after detailed routing
# admits no marker.
export GRT_OVERFLOW_LIMIT     = 200

# ------------------------------------------------------------------ Finish --
export GDS_ALLOW_EMPTY        = fake.*
export SKIP_REPORT_METRICS    = 1
