# ---------------------------------------------------------------------------
# pnr.mk
# Place-and-route tool invocation for the layout flow
# ---------------------------------------------------------------------------

# Tool and threads
PNR_EXE     := $(shell command -v laypnr)
PNR_THREADS := 4

# Stock flow driven by the router, one step at a time even under make -j
PNR_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# Tree builder options of the router, per level: a skew bound (the builder
# otherwise spends skew on timing), useful skew in the partitions, and the
# clock slew limit at the top. The partitions' trees take buffers alone,
# since each macro clock gate joins the tree net beside a register leaf
# (flow/scripts/cts_post.tcl), which must carry the clock uninverted: on a
# new build machine the builder rooted the fill's tree on an INVx8 and left
# no uninverted path from the port to any leaf.
PNR_CTS_tlb_bank   := CTS_ARGS="-repair_clock_nets -no_inverters -max_skew 70 -useful_skew 60"
PNR_CTS_tlb_fill   := CTS_ARGS="-repair_clock_nets -no_inverters -max_skew 70 -useful_skew 60 -max_slew 55 -distance_between_buffers 40"

# At the top, laypnr's CTS-0911 reserve used up a 60 ps skew limit, and
# leaves of 64 pins missed the 60 ps clock slew: top-35 set a lower slew aim,
# a wider skew limit and leaves of 16 sinks
PNR_CTS_wooler_tlb := CTS_ARGS="-repair_clock_nets -max_slew 55 -max_skew 85 -may_skew 25 -sink_clustering_size 16"

# Threads per level: a run repeats exactly only at the same count
PNR_CTS_tlb_bank   += NUM_CORES=4
PNR_CTS_tlb_fill   += NUM_CORES=8
PNR_CTS_wooler_tlb += NUM_CORES=8

# Repair on a routed database (flow/scripts/eco_repair.tcl): laypnr's
# repair_timing keeps every cell in place and maps no logic, and its hold
# pass touches only the ends that miss
export ECO_SETUP_ARGS := -skip_remap -skip_cell_moves
export ECO_HOLD_ARGS  := -hold_missed_only -skip_cell_moves
