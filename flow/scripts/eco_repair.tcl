# ---------------------------------------------------------------------------
# eco_repair.tcl
# Timing and slew repair on a routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set input       $::env(ECO_INPUT_ODB)
set sdc         $::env(ECO_SDC)
set hold_margin $::env(ECO_HOLD_MARGIN)
set output      $::env(ECO_OUTPUT_ODB)
set stem        [file rootname $output]

set_thread_count $::env(ECO_THREADS)

# ------------------------------------------------------------------ Load --

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Extracted parasitics for each corner. The SDC comes after them, since its
# port budgets take their reference pin from the clock arrivals.
proc ::eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Scan enable stays free, as in the flow, so that the shift paths are
# repaired with the functional ones and its tree meets the slew limit. Its
# own paths are not timed, since every mode holds it constant.
proc ::eco_constrain {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Pins over their transition limit, as {pin slew limit} on data and on
# clock nets apart
proc ::eco_slew_misses {} {
  set report [sta::with_output_to_variable text {report_check_types -max_slew -violators}; set text]
  set misses {data {} clock {}}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit slew]} { continue }
    set pin [get_pins -quiet $name]
    set kind [expr {$pin ne "" && [sta::is_clock $pin] ? "clock" : "data"}]
    if {[lsearch -exact -index 0 [dict get $misses $kind] $name] < 0} {
      dict lappend misses $kind [list $name $slew $limit]
    }
  }
  return $misses
}

# Master and place of each logic cell and macro; taps and fill stay out
proc ::eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Pins of each signal net, to find the nets whose wires no longer fit
proc ::eco_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Frozen parts: macros in place, clock nets on the same pins, the tree's
# cells unchanged in their places, the grid's shapes. An error here stops
# the repair before anything is written.
proc ::eco_frozen {} {
  set block [ord::get_db_block]
  set frozen {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} { dict set frozen macro [$inst getName] [$inst getLocation] }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
      dict set frozen clock [$net getName] [lsort $pins]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set frozen tree [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      }
    }
    if {[$net isSpecial]} {
      set shapes 0
      foreach swire [$net getSWires] { incr shapes [llength [$swire getWires]] }
      dict set frozen grid [$net getName] $shapes
    }
  }
  return $frozen
}

proc ::eco_check_frozen {start} {
  set now [::eco_frozen]
  foreach part {macro clock tree grid} {
    dict for {name value} [dict get $start $part] {
      if {![dict exists $now $part $name] || [dict get $now $part $name] ne $value} {
        error "eco: frozen $part $name changed"
      }
    }
    if {[dict size [dict get $now $part]] != [dict size [dict get $start $part]]} {
      error "eco: frozen $part count changed"
    }
  }
}

# Nets under the markers of a router report
proc ::eco_marked_nets {report} {
  set marked {}
  if {![file exists $report]} { return $marked }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: router marker on unknown net $name" }
    if {![$net isSpecial]} { dict set marked $name $net }
  }
  return $marked
}

# The nets under a router report's markers routed again, twice at most;
# returns how many were
proc ::eco_route_marked {report} {
  set count 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set marked [::eco_marked_nets $report]
    if {![dict size $marked]} { break }
    puts "eco: [dict size $marked] nets under router markers routed again: [dict keys $marked]"
    remove_fillers
    global_route -start_incremental
    dict for {name net} $marked {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    incr count [dict size $marked]
  }
  return $count
}

# The shapes of a net, as {layer x0 y0 x1 y1}: its routed wire with each
# via's boxes on their layers, and its special wires, whose vias count on
# the two metal layers they join
proc ::eco_net_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      } else {
        lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach vbox [$via getBoxes] {
        lappend boxes [list [[$vbox getTechLayer] getName] [expr {$x + [$vbox xMin]}] \
          [expr {$y + [$vbox yMin]}] [expr {$x + [$vbox xMax]}] [expr {$y + [$vbox yMax]}]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# ----------------------------------------------------------- Edge margin --

# Free rectangles of box {x0 y0 x1 y1} outside the given boxes, slab by slab
# along y
proc ::eco_free {band boxes} {
  lassign $band bx0 by0 bx1 by1
  set cuts [list $by0 $by1]
  set inside {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} { continue }
    set box [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
    lappend inside $box
    lappend cuts [lindex $box 1] [lindex $box 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set free {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set ya [lindex $cuts $i]
    set yb [lindex $cuts [expr {$i + 1}]]
    set taken {}
    foreach box $inside {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $ya && $y1 >= $yb} { lappend taken [list $x0 $x1] }
    }
    set x $bx0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x0 > $x} { lappend free [list $x $ya $x0 $yb] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $bx1} { lappend free [list $x $ya $bx1 $yb] }
  }
  return $free
}

# A partition's edge margin is the part of its abstract that stays open:
# the parent routes there to reach the pins, against the A0 abstract, which
# holds the partition's own wires in the margin exactly. Through the
# repair, obstructions close the free space of the margin on each routing
# layer, so that new routes stay out and the router, which also moves wires
# it did not open, finds no other way through for those it does move. They
# stand clear of the shapes already there by the layer's spacing to a wide
# shape (0.072 um on M4 to M7, 0.031 um end to end on M2 and M3), and
# closer than one track more: 0.1 um let the bank's repair lay a new M3
# wire beside an old one in the margin.
proc ::eco_close_margin {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set width $units
  set die   [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
  set low  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  # Shapes within reach of the margin, by layer
  set taken {}
  proc ::eco_take {name x0 y0 x1 y1} {
    upvar 1 taken taken width width dx0 dx0 dy0 dy0 dx1 dx1 dy1 dy1
    set reach [expr {2 * $width}]
    if {$x0 > $dx0 + $reach && $x1 < $dx1 - $reach && $y0 > $dy0 + $reach && $y1 < $dy1 - $reach} { return }
    dict lappend taken $name [list $x0 $y0 $x1 $y1]
  }
  foreach net [$block getNets] {
    foreach box [::eco_net_boxes $net] {
      ::eco_take {*}$box
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        ::eco_take [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # The four strips, the horizontal ones turned on their side for the
  # slab sweep
  set obstructions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} { continue }
    set name  [$layer getName]
    set gap   [expr {round(([$layer getPitch] < 0.04 * $units ? 0.04 : 0.08) * $units)}]
    set boxes {}
    if {[dict exists $taken $name]} {
      foreach box [dict get $taken $name] {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      }
    }
    set turned [lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
    set free {}
    foreach band [list [list $dx0 $dy0 [expr {$dx0 + $width}] $dy1] [list [expr {$dx1 - $width}] $dy0 $dx1 $dy1]] {
      lappend free {*}[::eco_free $band $boxes]
    }
    foreach band [list [list $dy0 $dx0 [expr {$dy0 + $width}] $dx1] [list [expr {$dy1 - $width}] $dx0 $dy1 $dx1]] {
      foreach box [::eco_free $band $turned] {
        lassign $box y0 x0 y1 x1
        lappend free [list $x0 $y0 $x1 $y1]
      }
    }
    foreach box $free {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} { continue }
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $obstructions]} { error "eco: no free space in the edge margin" }
  puts "eco: edge margin closed by [llength $obstructions] obstructions on\
    $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  return $obstructions
}

set margin_obstructions {}
if {[env_var_equals ECO_KEEP_PORTS 1]} {
  set margin_obstructions [::eco_close_margin]
}

# ------------------------------------------------------------ Abstracts --

# Obstruction shapes of an abstract, as {layer x0 y0 x1 y1} in microns
proc ::eco_abstract_shapes {lef} {
  set shapes {}
  set inside 0
  set layer ""
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set inside 1 }
      LAYER { if {$inside} { set layer [lindex $words 1] } }
      RECT  { if {$inside} { dict set shapes [list $layer {*}[lrange $words 1 4]] 1 } }
      END   { set inside 0 }
    }
  }
  close $stream
  if {![dict size $shapes]} { error "eco: no obstruction in $lef" }
  return $shapes
}

# A box of a block's master in the top's units, by the instance's place
proc ::eco_place_box {inst x0 y0 x1 y1} {
  set box   [$inst getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }] x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0   { }
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
  }
  list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
    [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
}

# The A1 top keeps the A0 top's wires, which were routed against the
# partitions' A0 abstracts. Wiring that a partition's A1 repair added
# outside its closed area (the edge margin and the M6 bands) reached the
# top's wires there: 14 shorts in the A1 top's LVS. Each new shape of an
# A1 abstract becomes an obstruction of the top, the top's nets within
# reach of one are routed again around it, and the obstructions go once
# routed, since the partitions' views hold the shapes.
set ::eco_clock_rerouted {}
set abstract_rerouted 0
if {[env_var_exists_and_non_empty ECO_ABSTRACTS]} {
  set tech  [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set reach [expr {round(0.2 * $units)}]
  set bucket [expr {5 * $units}]
  set obstructions {}
  set near {}
  foreach {master before after} $::env(ECO_ABSTRACTS) {
    set old [::eco_abstract_shapes $before]
    set new {}
    dict for {shape _} [::eco_abstract_shapes $after] {
      if {[dict exists $old $shape]} { continue }
      set layer [$tech findLayer [lindex $shape 0]]
      if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} { continue }
      lappend new $shape
    }
    set insts [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }]
    if {![llength $insts]} { error "eco: no instance of $master" }
    puts "eco: $master has [llength $new] new routing and cut shapes in its A1 abstract"
    foreach inst $insts {
      foreach shape $new {
        set layer [$tech findLayer [lindex $shape 0]]
        lassign [::eco_place_box $inst {*}[lrange $shape 1 4]] x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        set box [list [lindex $shape 0] [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
          [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        for {set bx [expr {($x0 - $reach) / $bucket}]} {$bx <= ($x1 + $reach) / $bucket} {incr bx} {
          for {set by [expr {($y0 - $reach) / $bucket}]} {$by <= ($y1 + $reach) / $bucket} {incr by} {
            dict lappend near "$bx,$by" $box
          }
        }
      }
    }
  }

  # The top's nets with a wire or cut within reach of a new shape on its
  # layer
  proc ::eco_near {near bucket layer x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $near "$bx,$by"]} { continue }
        foreach box [dict get $near "$bx,$by"] {
          lassign $box name left bottom right top
          if {$name eq $layer && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 1 }
        }
      }
    }
    return 0
  }
  set hit {}
  set held {}
  foreach net [$block getNets] {
    set boxes [::eco_net_boxes $net]
    foreach box $boxes {
      if {[::eco_near $near $bucket {*}$box]} {
        if {[$net isSpecial]} {
          dict set held [$net getName] 1
        } else {
          dict set hit [$net getName] $net
          if {[$net getSigType] eq "CLOCK"} { lappend ::eco_clock_rerouted [$net getName] }
        }
        break
      }
    }
  }
  if {[dict size $held]} {
    error "eco: the grid's [dict keys $held] within reach of new partition shapes"
  }
  # A clock net there is routed again too, since a short is worse than a
  # changed wire; the report names it, and sign-off judges its slew and skew
  if {[llength $::eco_clock_rerouted]} {
    puts "eco: clock nets within reach of new partition shapes routed again: $::eco_clock_rerouted"
  }
  puts "eco: [dict size $hit] top nets within reach of new partition shapes routed again: [lrange [dict keys $hit] 0 19]"
  set abstract_rerouted [dict size $hit]
  if {[dict size $hit]} {
    global_route -start_incremental
    dict for {name net} $hit {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set abstract_drc $::env(REPORTS_DIR)/[file tail $stem]_abstract_drc.rpt
    detailed_route -output_drc $abstract_drc -verbose 1
    ::eco_route_marked $abstract_drc
    set stream [open $abstract_drc]
    set markers [regexp -all -nocase -line {violation\s*type} [read $stream]]
    close $stream
    puts "eco: $markers router markers after routing around the new partition shapes"
    if {$markers} { error "eco: $markers router markers around the new partition shapes, see $abstract_drc" }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Nets under the router's markers are routed again first, since the
# extraction refuses a layout with shorts
set marked {}
foreach category [$block getMarkerCategories] {
  if {[$category getName] ne "DRC"} { continue }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      foreach source [$marker getSources] {
        if {[string match *dbNet $source]} { dict set marked [$source getName] $source }
      }
    }
  }
}
if {[dict size $marked]} {
  puts "eco: [dict size $marked] nets under router markers routed again: [dict keys $marked]"
  global_route -start_incremental
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/[file tail $stem]_start_drc.rpt -verbose 1
}

::eco_extract ${stem}_start.spef
::eco_constrain $sdc

# ------------------------------------------------------------ Start state --

set start_slack {}
foreach corner $::env(CORNERS) {
  dict set start_slack $corner setup [lindex [::stage_slack max $corner] 0]
  dict set start_slack $corner hold  [lindex [::stage_slack min $corner] 0]
}
set start_slew   [::eco_slew_misses]
set start_cells  [::eco_cells]
set start_frozen [::eco_frozen]
stage_report eco_start extracted

# The clock tree is frozen: its nets, the cells that drive them and its
# sinks, which keep their cells and places. The cells are locked through
# every step, since the repairs otherwise shift a neighbour a site aside
# to make room for a larger cell.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getType] eq "CORE"} {
      set_dont_touch [get_cells [$inst getName]]
      if {![$inst isFixed]} { dict set tree_cells [$inst getName] $inst }
    }
  }
}
dict for {name inst} $tree_cells {
  $inst setPlacementStatus LOCKED
}

# The shapes of a net's wire, as a list to compare
proc ::eco_wire_shapes {net} {
  lsort [::eco_net_boxes $net]
}

# A partition's ports keep their nets and the cells on them. The parent's
# wires reach the pins through the edge margin, routed against the A0
# abstract: the fill's A1 repair slowed its port buffers for hold and
# rerouted 162 nets in the margin, which touched the top's wires there.
# With the cells free to change size, a test of the fill's repair rerouted
# 134 port nets against 60 with them held, and ended no better.
set port_wires {}
if {[env_var_equals ECO_KEEP_PORTS 1]} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
    if {[dict exists $port_wires [$net getName]]} { continue }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept
    }
    dict set port_wires [$net getName] [::eco_wire_shapes $net]
  }
  puts "eco: [dict size $port_wires] port nets and $kept cells on them kept"
}

# ---------------------------------------------------------------- Repairs --

# Hold ends under the margin, worst first
proc ::eco_hold_ends {margin} {
  find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin
}

# Other forms of a cell, nearest first: slower ones (the RVT twin, then
# lower drives of the same function) or faster ones. Cells that the flow
# does not use stay out.
proc ::eco_other_cells {cell direction} {
  set form {^(.+)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([LR])$}
  if {![regexp $form $cell -> base whole part vt]} { return {} }
  set speed [expr {($whole + [string map {p 0.} "0$part"]) * ($vt eq "L" ? 1.25 : 1.0)}]
  set ranked {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_?] {
    set name [get_property $lib_cell name]
    if {![regexp $form $name -> other_base other_whole other_part other_vt] || $other_base ne $base} { continue }
    if {[lsearch -exact -index 1 $ranked $name] >= 0} { continue }
    set skip 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    set other_speed [expr {($other_whole + [string map {p 0.} "0$other_part"]) * ($other_vt eq "L" ? 1.25 : 1.0)}]
    if {$skip || $other_speed == $speed || ($other_speed > $speed) != ($direction eq "faster")} { continue }
    lappend ranked [list [expr {abs($other_speed - $speed)}] $name]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# The driver of each data net over the transition limit takes the nearest
# faster form that brings every load under it, or the fastest one
proc ::eco_resize_for_slew {} {
  set changed 0
  set done {}
  foreach miss [dict get [::eco_slew_misses] data] {
    lassign $miss name slew limit
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} { continue }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { continue }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} { continue }
    set faster [::eco_other_cells $cell faster]
    foreach other $faster {
      replace_cell $inst [lindex [get_lib_cells */$other] 0]
      if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $limit} { break }
    }
    if {[llength $faster]} { incr changed }
  }
  return $changed
}

# Each cell on a failing hold path takes the nearest slower form that
# gains hold and keeps setup through it above the floor. Registers and
# clock gates keep their cells, since they are sinks of the frozen tree.
proc ::eco_resize_for_hold {margin floor} {
  set changed 0
  foreach end [::eco_hold_ends $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} { continue }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} { continue }
      if {[get_property $pin slack_max] < $floor} { continue }
      set hold [get_property $pin slack_min]
      foreach slower [::eco_other_cells $cell slower] {
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        if {[get_property $pin slack_max] >= $floor && [get_property $pin slack_min] > $hold} {
          incr changed
          break
        }
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      }
    }
  }
  return $changed
}

# A hold buffer in front of a load pin of each path that the repair left,
# tried at the pins with the most setup slack first and taken out again
# where setup through it falls below the floor. It mends ends behind port
# buffers, which the repair leaves alone. Several paths of one end are
# taken, each judged by the slack through its own buffer: the bank's set
# index registers take eight VA bits through one gate, and an end judged
# by its worst slack kept no buffer while two of its paths missed alike.
proc ::eco_buffer_for_hold {margin floor} {
  set inserted 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint -slack_max $margin]
  foreach end $paths {
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    set now [find_timing_paths -path_delay min -from $start -to $endpoint]
    if {$now eq "" || [get_property $now slack] >= $margin} { continue }
    set hold [get_property $now slack]
    set candidates {}
    foreach point [get_property $now points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} { continue }

      # Cells and nets kept at the ports take no buffer
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} { continue }
      lappend candidates [list [get_property $pin slack_max] [get_full_name $pin]]
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
      lassign $candidate slack name
      if {$slack < $floor} { break }
      set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $name \
        -buffer_name hold_eco -net_name hold_eco_net]
      set output [get_pins [get_full_name $buffer]/Y]
      if {[get_property $output slack_max] >= $floor && [get_property $output slack_min] > $hold} {
        incr inserted
        break
      }
      # An empty argument strips every buffer of the design, clock tree too
      set name [get_full_name $buffer]
      if {[get_cells -quiet $name] eq ""} { error "eco: hold buffer $name not found" }
      remove_buffers [get_cells $name]
    }
  }
  return $inserted
}

# A partition's output that still misses drives a wire across a block,
# where repair_design finds no room for a buffer. A strong buffer at the
# pin takes the whole net off the partition's port driver.
proc ::eco_buffer_block_outputs {} {
  if {![env_var_exists_and_non_empty ECO_PORT_BUFFER]} { return 0 }
  set inserted 0
  set done {}
  foreach miss [dict get [::eco_slew_misses] data] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $miss 0]]]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} { continue }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { continue }
    set iterm [sta::sta_to_db_pin $driver]
    if {![[$iterm getInst] isBlock]} { continue }
    set box [$iterm getBBox]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_full_name $net] \
      -location $location -buffer_name block_out -net_name block_out_net
    incr inserted
  }
  return $inserted
}

# A net over the limit that the sizes and repair_design left is most often
# a long one with a few loads close together: repair_design prices its new
# wire by the estimate, which is lower than the routed wire on M2 and M3
# reads (the fill's rebuffer nets of 51 um left at 101 to 123 ps after three
# rounds). Such a net gets a repeater halfway from its driver to its loads.
proc ::eco_pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc ::eco_split_long_nets {} {
  set inserted 0
  set done {}
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach miss [dict get [::eco_slew_misses] data] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $miss 0]]]
    if {$net eq "" || [dict exists $done [get_full_name $net]]} { continue }
    dict set done [get_full_name $net] 1
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} { continue }
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [llength $loads] > 3} { continue }
    if {[[$driver getInst] isDoNotTouch]} { continue }
    lassign [::eco_pin_xy $driver] dx dy
    set lx 0.0
    set ly 0.0
    set spread 0
    foreach load $loads {
      lassign [::eco_pin_xy $load] x y
      set lx [expr {$lx + $x / double([llength $loads])}]
      set ly [expr {$ly + $y / double([llength $loads])}]
    }
    foreach load $loads {
      lassign [::eco_pin_xy $load] x y
      set spread [expr {max($spread, abs($x - $lx) + abs($y - $ly))}]
    }
    set reach [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$reach < 25 * $units || $spread > 10 * $units} { continue }
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -net [get_full_name $net] \
      -location [list [expr {($dx + $lx) / 2.0 / $units}] [expr {($dy + $ly) / 2.0 / $units}]] \
      -buffer_name long_net -net_name long_net
    incr inserted
  }
  return $inserted
}

# The repairs of a full round after the sizes: repair_design on the nets
# still over the limit, buffers at block outputs, setup, then hold
proc ::eco_full_repairs {hold_margin} {
  set block [ord::get_db_block]
  set open {}
  foreach miss [dict get [::eco_slew_misses] data] {
    set object [get_pins -quiet [lindex $miss 0]]
    if {$object eq ""} { set object [get_ports -quiet [lindex $miss 0]] }
    foreach net [get_nets -quiet -of_objects $object] {
      dict set open [sta::sta_to_db_net $net] 1
    }
  }
  set closed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $open $net]} { continue }
    $net setDoNotTouch 1
    lappend closed $net
  }
  puts "eco: [dict size $open] nets open to the slew repair"
  repair_design
  foreach net $closed {
    $net setDoNotTouch 0
  }
  puts "eco: [::eco_buffer_block_outputs] buffers at the output pins of blocks"

  # Setup by sizes and Vt swaps first, then by buffers where they are not
  # enough. A margin, where one is given, covers the final step's own
  # extraction: the fill's repair met setup at 0.0 ps and its final report
  # read -1.2 ps.
  set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
  if {[lindex [::stage_slack max ""] 0] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering {*}$::env(ECO_SETUP_ARGS) -verbose
  }
  if {[lindex [::stage_slack max ""] 0] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_SETUP_ARGS) -verbose
  }

  # Sizes and Vt swaps ahead of buffers. Setup through a changed cell keeps
  # 5 ps, about the spread between this extraction and sign-off's.
  set setup_floor 5.0
  puts "eco: [::eco_resize_for_hold $hold_margin $setup_floor] cells slowed for hold"
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
  for {set pass 0} {$pass < 3} {incr pass} {
    set inserted [::eco_buffer_for_hold $hold_margin $setup_floor]
    puts "eco: $inserted hold buffers at single load pins"
    if {!$inserted} { break }
  }
}

# One round: repairs on the extracted wires, the changed cells legalized
# around the others, their nets routed again, and a new extraction.
# Returns the number of nets routed again.
proc ::eco_round {sdc hold_margin drc_report spef {mode full}} {
  set block       [ord::get_db_block]
  set before      [::eco_cells]
  set connections [::eco_connections]

  remove_fillers
  global_route -start_incremental

  # Repairs aim below the SDC's transition limit where a lower one is
  # given, because routing the new buffers adds a few ps
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }

  # Sizes first. Then only the nets still over the limit are open to the
  # repair, and the others keep their buffering and wires.
  puts "eco: [::eco_resize_for_slew] drivers sized up for slew"
  if {[env_var_exists_and_non_empty ECO_REPEATER]} {
    puts "eco: [::eco_split_long_nets] repeaters halfway along long nets"
  }
  if {$mode eq "full"} { ::eco_full_repairs $hold_margin }

  # Legalize: cells that kept their master and place are locked, so that
  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst isFixed]} { continue }
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed (buffers, removals, pin swaps) and the nets of
  # resized and moved cells no longer fit their wires, so they are routed anew
  set touched {}
  dict for {name pins} [::eco_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} { continue }
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  ::eco_extract $spef
  ::eco_constrain $sdc
  return [dict size $touched]
}

# Rounds until nothing fails on the new wires: routing a new buffer can
# push its neighbours past the transition limit again
set drc_report $::env(REPORTS_DIR)/[file tail $stem]_drc.rpt
set rerouted 0
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  incr rerouted [::eco_round $sdc $hold_margin $drc_report ${stem}.spef]

  # A round ends on the repair's own aim, not the SDC's limit: the fill's
  # repair stopped with a pin at 149.6 ps, which sign-off read at 150.1
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  set slew [::eco_slew_misses]
  ::eco_constrain $sdc
  set setup [lindex [::stage_slack max ""] 0]
  set hold  [lindex [::stage_slack min ""] 0]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d data pins over the slew limit" \
    $round $setup $hold [llength [dict get $slew data]]]
  set margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
  set clean [expr {$hold >= 0 && ![llength [dict get $slew data]]}]
  if {$clean && $setup >= $margin} { break }

  # A round that leaves hold and slew clean and gains no setup ends the
  # repair: the fill's third round took setup from -10.7 to -14.3 ps and
  # left a pin at 157.8 ps
  if {$clean && [info exists last_setup] && $setup < $last_setup + 0.5} { break }
  set last_setup $setup
}

# Markers that the last round left: the nets under them are routed again,
# twice at most. The fill's A1 repair ended once on one cut-spacing marker
# in the middle of the block, on a net that its last round had not opened.
set marked_count [::eco_route_marked $drc_report]
if {$marked_count} {
  ::eco_extract ${stem}.spef
  ::eco_constrain $sdc
  incr rerouted $marked_count
}

# Rounds of sizes and repeaters alone on the pins that the last round left
# over the aim. Each full round opens some 500 nets, and the router takes
# a few of them, and of their neighbours, round the crowded middle of the
# fill, so that every full round leaves new misses: three left 14 to 26
# pins over 95 ps. These rounds open only the nets of the misses. Even so
# the router moves some neighbours: in a test on the fill one such round
# took 35 pins to 22, and a second took them back to 41.
set slew_rounds [expr {[env_var_exists_and_non_empty ECO_SLEW_ROUNDS] ? $::env(ECO_SLEW_ROUNDS) : 0}]
for {set pass 1} {$pass <= $slew_rounds} {incr pass} {
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  set slew [::eco_slew_misses]
  ::eco_constrain $sdc
  if {![llength [dict get $slew data]]} { break }
  incr rerouted [::eco_round $sdc $hold_margin $drc_report ${stem}.spef slew]
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  set slew [::eco_slew_misses]
  ::eco_constrain $sdc
  puts [format "eco: slew round %d, setup %.1f ps, hold %.1f ps, %d data pins over the slew limit" \
    $pass [lindex [::stage_slack max ""] 0] [lindex [::stage_slack min ""] 0] [llength [dict get $slew data]]]
}

# ----------------------------------------------------------------- Result --

::eco_check_frozen $start_frozen
stage_report eco extracted

set end_slack {}
foreach corner $::env(CORNERS) {
  dict set end_slack $corner setup [lindex [::stage_slack max $corner] 0]
  dict set end_slack $corner hold  [lindex [::stage_slack min $corner] 0]
}
set end_slew [::eco_slew_misses]

# Cells against the start
set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} { continue }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne [list $x $y]} { incr moved }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

dict for {name inst} $tree_cells {
  $inst setPlacementStatus PLACED
}
foreach obstruction $margin_obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db  $output
write_def ${stem}.def

# Shares of the standard cells, by count for SLVT and by area for hold
set cells 0
set area 0.0
set slvt 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set size [expr {[$master getWidth] * [$master getHeight]}]
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $size}] }
}
set start_count [dict size $start_cells]

set lines [list "$::env(DESIGN_NAME) repair of [file tail $input] with [file tail $sdc]"]
lappend lines [format "  %-8s %8s %8s %8s %8s" corner "setup" "" "hold" ""]
lappend lines [format "  %-8s %8s %8s %8s %8s" "" before after before after]
foreach corner $::env(CORNERS) {
  lappend lines [format "  %-8s %8.1f %8.1f %8.1f %8.1f" $corner \
    [dict get $start_slack $corner setup] [dict get $end_slack $corner setup] \
    [dict get $start_slack $corner hold] [dict get $end_slack $corner hold]]
}
foreach kind {data clock} {
  lappend lines [format "  %-19s %d before, %d after" "slew misses, $kind" \
    [llength [dict get $start_slew $kind]] [llength [dict get $end_slew $kind]]]
}
lappend lines [format "  instances           %d at start" $start_count]
foreach {label count} [list added $added moved $moved resized $resized removed $removed] {
  lappend lines [format "  %-19s %d (%.2f %%)" $label $count [expr {100.0 * $count / $start_count}]]
}
lappend lines [format "  hold cells          %.2f %% of cell area" [expr {100.0 * $hold_area / $area}]]
lappend lines [format "  SLVT                %.2f %% of cells" [expr {100.0 * $slvt / $cells}]]
lappend lines [format "  nets rerouted       %d in %d rounds" $rerouted [expr {min($round, $rounds)}]]
foreach kind {data clock} {
  foreach miss [dict get $end_slew $kind] {
    lappend lines [format "  over the limit, %-5s %s %.1f ps (%.1f)" $kind {*}$miss]
  }
}

if {[env_var_exists_and_non_empty ECO_ABSTRACTS]} {
  lappend lines [format "  near new partition shapes  %d nets routed again, clock nets among them: %s" \
    $abstract_rerouted [expr {[llength $::eco_clock_rerouted] ? $::eco_clock_rerouted : "none"}]]
}

# Port nets whose wires the router moved all the same
if {[dict size $port_wires]} {
  set moved_wires {}
  dict for {name shapes} $port_wires {
    if {[::eco_wire_shapes [$block findNet $name]] ne $shapes} { lappend moved_wires $name }
  }
  lappend lines [format "  port nets rerouted  %d of %d kept: %s" [llength $moved_wires] \
    [dict size $port_wires] [lrange $moved_wires 0 9]]
}

# Markers the router left, one "violation type" line each
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [regexp -all -nocase -line {violation\s*type} [read $stream]]
  close $stream
}
lappend lines [format "  router markers      %d" $markers]

set stream [open ${stem}.rpt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

set fatal [expr {[info exists ::env(ROUTE_CHECKS_FATAL)] ? $::env(ROUTE_CHECKS_FATAL) : 1}]
if {$markers && $fatal} { error "eco: $markers router markers, see $drc_report" }
