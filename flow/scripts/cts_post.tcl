# ---------------------------------------------------------------------------
# cts_post.tcl
# Macro clocks on the register tree, port budgets and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A buffer that only buffers lead up to from the clock port, with no clock
# gate on the way, so that a macro behind it sees the free clock
proc ::free_running {buffer} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return 0 }
  }
  return 0
}

# Leaf buffers of the free-running tree: their output net reaches register
# clock pins. The pins of each one's input net are where a macro's buffer
# can join the tree at the registers' depth.
set sources {}
foreach inst [$block getInsts] {
  if {![string match {*DF*} [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![::free_running $driver]} { continue }
  set parent [[$driver findITerm A] getNet]
  if {[dict exists $sources [$parent getName]]} { continue }
  set places {}
  foreach iterm [$parent getITerms] { lappend places [[$iterm getInst] getLocation] }
  dict set sources [$parent getName] $places
}
if {![dict size $sources]} { error "cts: no leaf buffers on the free-running tree" }

# A macro clock pin loads as much as 40 register pins, which an ICGx1 drives
# with about 184 ps of delay and 357 ps of transition at the slow corner.
# So each macro gate drives a buffer of its own, which stands beside the
# macro's clock pin, outside the halo, with the gate next to it. The gate
# joins the tree net that passes closest, where the registers' leaf buffers
# join it. Beside the nearest register-only leaf instead, a macro buffer
# drove up to 88 um of wire into the pins (104 to 114 ps at the slow
# corner), and at the pins but all on that leaf's input net, the buffers
# read 96 ps at their own inputs.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach entry $::macro_clock_pins {
  lassign $entry gate_name name pin
  set gate  [$block findInst $gate_name]
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box   [$iterm getBBox]
  set px    [expr {([$box xMin] + [$box xMax]) / 2}]
  set py    [expr {([$box yMin] + [$box yMax]) / 2}]

  # Out of the macro and its halo, across the edge nearest to the pin
  set outline [$inst getBBox]
  set halo    $dbu
  if {[$inst getHalo] ne "NULL"} { set halo [expr {$dbu + [[$inst getHalo] xMin]}] }
  set width [expr {[$buffer_master getWidth] + [[$gate getMaster] getWidth]}]
  set edges [list \
    [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $halo - $width}] $py] \
    [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $halo}] $py] \
    [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $halo - [$buffer_master getHeight]}]] \
    [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y

  set best ""
  dict for {source places} $sources {
    foreach place $places {
      lassign $place sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_distance $distance
        set best_place $place
      }
    }
  }

  # The buffer goes between the gate and the pin
  set stem   [string map {/ _ . _ [ _ ] _ \\ {}} $name]_$pin
  set gated  [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$stem]
  set net    [odb::dbNet_create $block clknet_macro_$stem]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # A repeater halfway carries the clock over a reach longer than 20 um.
  # At 40 um one buffer's input read 96 ps at the slow corner, and two
  # gates 28 to 30 um from a leaf net read 82.6 ps at their clock pins
  # against the limit of 80.
  set feed [$block findNet $best]
  if {$best_distance > 20 * $dbu} {
    lassign $best_place sx sy
    set repeater [odb::dbInst_create $block $buffer_master clkbuf_macro_feed_$stem]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_$stem]
    $feed_net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $feed_net
    $repeater setLocation [expr {($sx + $x) / 2}] [expr {($sy + $y) / 2}]
    $repeater setPlacementStatus PLACED
    set feed $feed_net
  }
  [$gate findITerm CLK] connect $feed

  # The buffer at the pin's edge, the gate beside it, away from the macro
  set gate_width [[$gate getMaster] getWidth]
  if {$x < [$outline xMin]} {
    $gate setLocation $x $y
    $buffer setLocation [expr {$x + $gate_width}] $y
  } elseif {$x >= [$outline xMax]} {
    $buffer setLocation $x $y
    $gate setLocation [expr {$x + [$buffer_master getWidth]}] $y
  } else {
    $buffer setLocation $x $y
    set row [$buffer_master getHeight]
    $gate setLocation $x [expr {$y < [$outline yMin] ? $y - $row : $y + $row}]
  }
  $buffer setPlacementStatus PLACED
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/%s clocked by %s behind %s, from %s, %.1f um away" \
    $name $pin [$buffer getName] $gate_name $best [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# A tie cell is too weak for the port's load: a buffer drives the port
set tie_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} { continue }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} { continue }
    set port   [$bterm getName]
    set stem   [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block $tie_buffer tiebuf_$stem]
    set out    [odb::dbNet_create $block tienet_$stem]
    $bterm disconnect
    $bterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: $port driven by [$buffer getName] behind [[$iterm getInst] getName]"
  }
}

# A port net that reaches a cell other than a buffer, an inverter or a
# delay cell
proc ::bare_port {net} {
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Every input port meets a buffer, an inverter or a delay cell, as sign-off
# asks. Placement's repair can fold a port's buffer into a rebuilt gate
# (lk_ctx[7] into an AND2 in fill-8), so such a port gets a buffer again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  if {![::bare_port $net]} { continue }
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set stem [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name portbuf_$stem -net_name portnet_$stem
  puts "cts: [$bterm getName] given a buffer again"
}

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree stands
set ::clock_tree_built 1
source $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# The macro clock pins' latency, which the SDC sets while the clocks are
# ideal, would keep them ideal from there on: the built tree replaces it
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
unset_clock_latency [get_pins -of_objects $macro_cells -filter "direction == input && name =~ *clk"]

# Scan enable stays free in the flow, so that the shift paths between
# neighbouring flops get their hold repair; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

stage_report cts placement
