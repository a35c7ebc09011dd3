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

# Partitions: abstracts and timing from their routed views once both
# exist, else from their placed databases. The routed abstracts carry the
# exact shapes of the partitions' edges, so the top's wires keep clear of
# them; the placement abstracts leave the outer 1 um open.
PARTITION_NAMES         = tlb_bank tlb_fill
PNR_ROOT                = $(FLOORPLAN_DIR)/../..
VIEW_ROOT               = $(PNR_ROOT)/../views
ROUTED_VIEWS            = $(foreach name,$(PARTITION_NAMES),$(wildcard $(VIEW_ROOT)/$(name)/$(name).lef))
ifeq ($(words $(ROUTED_VIEWS)),2)
export ADDITIONAL_LEFS  = $(ROUTED_VIEWS)
PARTITION_SLOW_LIBS     = $(foreach name,$(PARTITION_NAMES),$(VIEW_ROOT)/$(name)/$(name)_slow.lib)
PARTITION_FAST_LIBS     = $(foreach name,$(PARTITION_NAMES),$(VIEW_ROOT)/$(name)/$(name)_fast.lib)
PARTITION_TYPICAL_LIBS  = $(foreach name,$(PARTITION_NAMES),$(VIEW_ROOT)/$(name)/$(name)_typical.lib)
else
export ADDITIONAL_LEFS  = $(foreach name,$(PARTITION_NAMES),$(PNR_ROOT)/$(name)/results/$(name).lef)
PARTITION_SLOW_LIBS     = $(foreach name,$(PARTITION_NAMES),$(PNR_ROOT)/$(name)/results/$(name).lib)
PARTITION_FAST_LIBS     = $(PARTITION_SLOW_LIBS)
PARTITION_TYPICAL_LIBS  = $(PARTITION_SLOW_LIBS)
endif
export ADDITIONAL_LIBS  = $(PARTITION_SLOW_LIBS)
export ADDITIONAL_GDS   = $(foreach name,$(PARTITION_NAMES),$(PNR_ROOT)/$(name)/final.gds)

# Scan flops are placed by the flow, so they leave the don't-use list
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# --------------------------------------------------------------- Floorplan --
export PRE_FLOORPLAN_TCL    = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_ties.tcl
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
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/top_fastroute.tcl

# ------------------------------------------------------------------- Scan --
export SCAN_CHAINS          = clk 4 hclk 1
export SCAN_EXCLUDE         = *sync.stage*

# --------------------------------------------------------------- Placement --
export PLACE_DENSITY                  = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(FLOW_SCRIPTS)/top_regions.tcl

# Response regions reach 36 um to either side of each channel's mouth.
# The request crossbar's registers stay free: bound beside their banks
# they cost 128 ps of setup at global route (top-17 against top-18). The
# edge strips are kept for the walker link and the AHB-Lite slave (top-19).
export TOP_PORT_REACH                 = 36.0
export TOP_STAGE_REGIONS              = 0

# The port queues and the X stage stand in one region: the channel between
# banks 0 and 2 from the core's west edge to the spine, and the west strip
# 45 um up and down from it. Reaching 30 to 60 um up and down the west
# channel instead, they took the tracks of the channel's vertical runs, and
# global routing overflowed by 5,911 to 14,956 gcell edges (top-22 to
# top-32), against 241 here.
export TOP_X_REGION                   = 1
export TOP_X_STRIP_REACH              = 45.0
export TOP_EDGE_BLOCKAGE              = 1

# Cells swell until the routes reach three quarters of capacity, as in the
# fill: the response regions and the crossings of the channels with the
# strips between the banks overflowed on M2 to M4
export GLOBAL_PLACEMENT_ARGS          = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL           = $(FLOW_DIR)/wooler_tlb/pins.tcl
export PLACE_PINS_ARGS                = -min_distance 1 -min_distance_in_tracks

# Repair buffers join the regions of their neighbours before each
# legalization, which else pushes them out of the regions
export PRE_DETAIL_PLACE_TCL              = $(FLOW_SCRIPTS)/top_join_regions.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_join_regions.tcl

# Long crossbar nets grow at global route, where repair is skipped: 161
# nets passed the 150 ps slew limit in top-10 after meeting it here. The
# repair aims at 90 ps, so that A1's 100 ps limit needs no more than sizing
# on the nets between partitions: aimed at 120 ps, the repaired top-38 had
# 507 pins over 100 ps, and the A1 repair, which may add few cells, left 14.
export SLEW_MARGIN                    = 40

# ----------------------------------------------------------------- Corners --
# CORNERS is given by the stage targets from the clock tree on
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_TYPICAL_LIBS)

# -------------------------------------------------------------- Clock tree --
# The partitions are sinks of the tree, balanced by the insertion delay of
# their views; their SRAM clock pins lie inside them
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STAGE_SDC              = $(FLOW_DIR)/../constraints/wooler_tlb_func.sdc
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------- Routing --
export GLOBAL_ROUTE_ARGS      = -allow_congestion -congestion_iterations 30 -verbose

# Repairs on the global routes reroute incrementally. Over top-10's
# placement they left six times the overflow of the full route, over
# top-16's the repair of slew alone had not ended after ten minutes, and
# over top-32's it had not ended after fifteen. Over top-33's (241 edges)
# they ended, but left setup at -620.2 ps, hold at -274.5 ps and 17,723
# overflowing edges, against -125.4 ps, -49.0 ps and 241 without them.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_OVERFLOW_LIMIT = 8000
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_grt_post.tcl

# Each pass of the detailed router took about ten minutes over the top's
# 500 markers while global routing overflowed by 839 gcell edges (top-20).
# At 241 (top-33) eight passes of about a minute each left 29 markers, and
# passes 9 to 17 went between 11 and 63 markers in 33 minutes without
# closing, so the router stops after eight.
export DETAILED_ROUTE_END_ITERATION = 8

# ------------------------------------------------------------------ Finish --
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/top_final_pre.tcl
export GDS_ALLOW_EMPTY        = fake.*
export SKIP_REPORT_METRICS    = 1
