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
# buffers, which the repair leaves alone.
proc ::eco_buffer_for_hold {margin floor} {
  set inserted 0
  foreach end [::eco_hold_ends $margin] {
    set endpoint [get_property $end endpoint]
    set hold [get_property $end slack]
    set candidates {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} { continue }
      lappend candidates [list [get_property $pin slack_max] [get_full_name $pin]]
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
      lassign $candidate slack name
      if {$slack < $floor} { break }
      set buffer [insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $name \
        -buffer_name hold_eco -net_name hold_eco_net]
      set output [get_pins [get_full_name $buffer]/Y]
      if {[get_property $output slack_max] >= $floor && [get_property $endpoint slack_min] > $hold} {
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

# One round: repairs on the extracted wires, the changed cells legalized
# around the others, their nets routed again, and a new extraction.
# Returns the number of nets routed again.
proc ::eco_round {sdc hold_margin drc_report spef} {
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
  set slew [::eco_slew_misses]
  set setup [lindex [::stage_slack max ""] 0]
  set hold  [lindex [::stage_slack min ""] 0]
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d data pins over the slew limit" \
    $round $setup $hold [llength [dict get $slew data]]]
  set margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
  if {$setup >= $margin && $hold >= 0 && ![llength [dict get $slew data]]} { break }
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
