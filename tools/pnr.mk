# ---------------------------------------------------------------------------
# pnr.mk
# Place-and-route tool invocation for the layout flow
# ---------------------------------------------------------------------------

# Tool and threads
PNR_EXE     := $(shell command -v laypnr)
PNR_THREADS := 4

# Stock flow driven by the router
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
