# ---------------------------------------------------------------------------
# tools.mk
# Tool steps of the build
# ---------------------------------------------------------------------------

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
