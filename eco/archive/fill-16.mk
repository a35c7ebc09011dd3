# ---------------------------------------------------------------------------
# fill-16.mk
# Settings of the fill-16 layout, not included by any makefile
# ---------------------------------------------------------------------------

# fill-16 was the fill of the reply-pacing mend with two take registers per
# port (50cb078). Its settings ran at 237975e and stopped being needed at
# 35ca65e, where the fill went back to fill-14. Neither the build nor CI
# reads this file.

# Global-route gate: fill-16 left 288 overflowing gcells, each over the
# layer margins by one or two tracks with free tracks (flow/tlb_fill/config.mk)
GRT_OVERFLOW_LIMIT := 300

# A1 repair of the fill: sign-off read hold 2.1 ps under the repair's
# reading (eco/eco.mk, passed as ECO_HOLD_MARGIN to the fill's repair)
ECO_A1_HOLD_MARGIN_tlb_fill := 3
