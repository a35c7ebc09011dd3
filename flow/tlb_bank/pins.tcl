# ---------------------------------------------------------------------------
# pins.tcl
# Bank pins on the edge that faces the spine
# ---------------------------------------------------------------------------

# Every signal pin on the east edge, in groups from north to south, so
# that the stage-A words leave nearest the response crossbar and the
# refill broadcast enters nearest the spine's centre
set groups {
  {a_valid a_port* a_rsp*}
  {c_*}
  {lk_* scan_* clk rst_n}
  {inv_*}
  {rf_*}
}

set edge_h [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]}]
set step   [expr {$edge_h / [llength $groups]}]
set top    $edge_h
foreach group $groups {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set low [expr {max(0.0, $top - $step)}]
  set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $top]
  set top $low
}
