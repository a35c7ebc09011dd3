# ---------------------------------------------------------------------------
# tapcell.tcl
# Well taps, end caps and macro keep-outs
# ---------------------------------------------------------------------------

# Rows within the halo of a macro are cut, which keeps cells off its edges
tapcell \
  -distance         20 \
  -tapcell_master   $::env(TAP_CELL_NAME) \
  -endcap_master    $::env(TAP_CELL_NAME) \
  -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y     $::env(MACRO_ROWS_HALO_Y)
