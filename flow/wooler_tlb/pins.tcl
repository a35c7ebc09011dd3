# ---------------------------------------------------------------------------
# pins.tcl
# Top pins: client ports, walker, AHB-Lite
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# Client ports 0 to 3 west to east on the north edge, 4 to 7 on the south,
# request and response pins of a port in one slot, over the partitions' span
set west  [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMin]]
set east  [ord::dbu_to_microns [[[$block findInst u_bank1] getBBox] xMax]]
set slot  [expr {($east - $west) / 4.0}]
for {set port 0} {$port < 8} {incr port} {
  set edge [expr {$port < 4 ? "top" : "bottom"}]
  set low  [expr {$west + ($port % 4) * $slot}]
  set_io_pin_constraint -pin_names [port_names "cli${port}_*"] \
    -region [format "%s:%.3f-%.3f" $edge $low [expr {$low + $slot}]]
}

# Walker link into the west channel between banks 0 and 2
set middle [expr {$height / 2.0}]
set_io_pin_constraint -pin_names [port_names {wlk_* clk rst_n scan_*}] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]

# AHB-Lite and the fabric clock on the east edge
set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn}] \
  -region [format "right:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]
