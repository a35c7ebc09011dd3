# ---------------------------------------------------------------------------
# pins.tcl
# Fill pins, and reply registers beside their pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Macro spans on the west edge, from the placed allocator copies
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$die dx] / 2} {
    lappend spans [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  }
}
set spans [lsort -real $spans]
if {[llength $spans] != 4} { error "fill pins: expected two allocator copies on the west edge" }
lassign $spans south_low south_high north_low north_high

# Bits of a per-bank or per-port bus that belong to one slice
proc slice_bits {patterns slice slices} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    set width [llength $ports]
    set step  [expr {$width / $slices}]
    foreach port $ports {
      set name [get_full_name $port]
      if {[regexp {\[([0-9]+)\]$} $name -> bit] && $bit / $step == $slice} { lappend names $name }
    }
  }
  return $names
}

# Bank interfaces, on the outer part of each bank's half
set bank_buses {lk_valid* lk_ctx* c_valid* c_hit* c_port* c_req* c_size* c_compr* c_ofs*
                a_line* slot_take* rf_valid*}
set bank_regions [list \
  0 [format "left:%.3f-%.3f"  $north_high $height] \
  1 [format "right:%.3f-%.3f" $north_high $height] \
  2 [format "left:0-%.3f"     $south_low] \
  3 [format "right:0-%.3f"    $south_low]]
foreach {bank region} $bank_regions {
  set_io_pin_constraint -pin_names [slice_bits $bank_buses $bank 4] -region $region
}

# Replies, ports 0 to 3 west to east on the north edge, 4 to 7 on the south
set slot [expr {$width / 4.0}]
for {set port 0} {$port < 8} {incr port} {
  set edge [expr {$port < 4 ? "top" : "bottom"}]
  set low  [expr {($port % 4) * $slot}]
  set names [slice_bits {reply_valid* reply_data* reply_take*} $port 8]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low [expr {$low + $slot}]]
}

# Reply registers beside their pins. The placer would draw each port's
# reply_q toward the queue entries that feed it, up to 115 um from its pins,
# and the output budget (a quarter of the period) holds no such wire. Each
# port's registers, clock gate and take register go to a strip along its
# slot, and the long wire moves to the register's input, which has the cycle.
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set depth  [expr {round(6.0 * $dbu)}]
set strips {}
for {set port 0} {$port < 8} {incr port} {
  set low    [expr {max([$core xMin], round(($port % 4) * $slot * $dbu))}]
  set high   [expr {min([$core xMax], round((($port % 4) + 1) * $slot * $dbu))}]
  set region [odb::dbRegion_create $block reply_$port]
  if {$port < 4} {
    odb::dbBox_create $region $low [expr {[$core yMax] - $depth}] $high [$core yMax]
  } else {
    odb::dbBox_create $region $low [$core yMin] $high [expr {[$core yMin] + $depth}]
  }
  $region setRegionType INCLUSIVE
  dict set strips $port [odb::dbGroup_create $region reply_$port]
}

set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_queue\.g_reply\[([0-9]+)\]\.(reply_q|u_gate)} $name -> port] ||
      [regexp {^u_queue\.(?:reply_valid|take_q)\[([0-9]+)\]} $name -> port]} {
    [dict get $strips $port] addInst $inst
    incr members
  }
}
if {$members < 8 * 96} { error "fill pins: only $members reply registers found for the strips" }
puts "fill pins: $members reply registers and gates in strips along their slots"

# Walker link, clock, reset, scan and the west refill copy toward the west
# channel. The pins keep
# 4 um from the allocator copies, since wires from pins at a macro's corner
# crossed it on M5 alone and overfilled the tracks there.
set middle [format "%.3f-%.3f" [expr {$south_high + 4.0}] [expr {$north_low - 4.0}]]
set west {}
foreach pattern {wq_* pte_* clk rst_n scan_* rf_west_*} {
  foreach port [get_ports $pattern] { lappend west [get_full_name $port] }
}
set_io_pin_constraint -pin_names $west -region "left:$middle"

# East refill copy and the command path toward the east channel
set east {}
foreach pattern {rf_east_* alloc_* inv_accept poison_busy drop_count* ready} {
  foreach port [get_ports $pattern] { lappend east [get_full_name $port] }
}
set_io_pin_constraint -pin_names $east -region "right:$middle"
