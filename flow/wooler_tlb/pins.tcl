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

# Scan chains leave on the edge beside their flops: the chains of banks 1
# and 3 and the fabric's chain on the east edge, the others on the west.
# From the west edge alone, bank 1's chains missed their port budgets by
# up to 33 ps (top-20).
set east_chains {}
foreach bank {1 3} {
  for {set chain [expr {$bank * 4}]} {$chain < $bank * 4 + 4} {incr chain} { lappend east_chains $chain }
}
lappend east_chains 24
set east_scan {}
set west_scan {scan_en}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {![regexp {\[([0-9]+)\]$} $name -> chain]} { error "pins: scan port $name without an index" }
  if {[lsearch -exact $east_chains $chain] >= 0} { lappend east_scan $name } else { lappend west_scan $name }
}
if {[llength $east_scan] != 2 * [llength $east_chains]} { error "pins: [llength $east_scan] east scan ports" }

# The core clock, its reset and the west scan ports in the middle of the
# west edge. The walker link enters the west edge south of the X cluster's
# strip (TOP_X_STRIP_REACH), beside the walker link's own region: in the
# middle, its PTE buffer was pushed out by the X cluster and spread from
# x = 78 to 210 um (top-33, setup -46.6 ps).
set middle [expr {$height / 2.0}]
set_io_pin_constraint -pin_names [concat [port_names {clk rst_n}] $west_scan] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]
set walker_top [expr {$middle - $::env(TOP_X_STRIP_REACH) - 2.0}]
set_io_pin_constraint -pin_names [port_names {wlk_*}] \
  -region [format "left:%.3f-%.3f" [expr {$walker_top - 40.0}] $walker_top]

# AHB-Lite and the fabric clock on the east edge
set_io_pin_constraint -pin_names [concat [port_names {ahb_* hclk hresetn}] $east_scan] \
  -region [format "right:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]
