# ---------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps on a repaired, routed database
# ---------------------------------------------------------------------------
# A cell takes its faster twin (RVT to LVT, LVT to SLVT), which has the same
# outline, pins and pin shapes: no cell moves and no wire changes, so the
# swaps need neither legalization nor routing, and the router cannot move
# a neighbour. The fill's A1 repair left a few ps of setup and a few pins
# over the transition limit, because each of its routing passes moved the
# wires of nets next to the ones it opened.
#
# Swaps are taken on the paths under the setup target and on the drivers
# of pins over the transition aim, each one kept only where it gains and
# leaves hold through the cell above the margin.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set input        $::env(ECO_SWAP_INPUT)
set output       $::env(ECO_SWAP_OUTPUT)
set sdc          $::env(ECO_SDC)
set hold_floor   $::env(ECO_SWAP_HOLD_FLOOR)
set setup_target $::env(ECO_SWAP_SETUP_TARGET)
set slew_aim     $::env(ECO_SLEW_LIMIT)
set passes       $::env(ECO_SWAP_PASSES)
set stem         [file rootname $output]

set_thread_count $::env(ECO_THREADS)

# ------------------------------------------------------------------ Load --

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input

# The database holds the flavors that the layout used. The faster twins'
# outlines come from the flavors' LEFs, which the platform lists once the
# flavor is named in ASAP7_USE_VT.
set db [ord::get_db]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {![regexp {asap7sc7p5t_28_([A-Z]+)_1x} [file tail $lef] -> flavor]} { continue }
  if {[$db findMaster INVx1_ASAP7_75t_$flavor] ne "NULL"} { continue }
  read_lef -library $lef
}
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  error "eco_swap: no SLVT cells: ASAP7_USE_VT must name SLVT"
}

set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# The wires do not change, so one extraction serves every step
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_swap.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${stem}_swap.spef
}

# As in the repair: scan enable stays free, so that shift paths are timed
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_max_transition $slew_aim [current_design]

# ---------------------------------------------------------------- Twins --

# The next faster flavor of a cell with the same outline and pins, or ""
proc ::swap_twin {cell} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $cell -> base flavor]} { return "" }
  set twin ${base}[expr {$flavor eq "R" ? "L" : "SL"}]
  set db [ord::get_db]
  set master [$db findMaster $cell]
  set other  [$db findMaster $twin]
  if {$other eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} { return "" }
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} { return "" }
  set pins  [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set other_pins [lsort [lmap mterm [$other getMTerms] { $mterm getName }]]
  if {$pins ne $other_pins} { return "" }
  return $twin
}

# The session holds the SLVT cells as dont_use, so that no repair of its
# own takes them; replace_cell puts them in all the same, with a warning
# at each swap.
#
# Cells that may swap: logic outside the frozen clock tree, no register,
# latch or clock gate (sinks of the tree)
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] { dict set tree [[$iterm getInst] getName] 1 }
}
proc ::swap_allowed {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} { return 0 }
  if {[dict exists $::tree [get_full_name $inst]]} { return 0 }
  return 1
}

# One swap, kept where the check (a command that returns true or false)
# holds. The hold slack through the cell stays above the floor, or at its
# old value where it was already below it. The floor lies above the
# repair's hold margin, since sign-off read the fill's hold 0.4 ps worse
# than the repair's extraction.
set swapped {}
proc ::swap_try {inst check} {
  set cell [get_property $inst ref_name]
  set twin [::swap_twin $cell]
  if {$twin eq ""} { return 0 }
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  set hold_before [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  set db_inst [sta::sta_to_db_inst $inst]
  set kept_flag [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  set hold_after [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  set ok [expr {[{*}$check] && $hold_after >= min($::hold_floor, $hold_before)}]
  if {!$ok} { replace_cell $inst [lindex [get_lib_cells */$cell] 0] }
  $db_inst setDoNotTouch $kept_flag
  if {$ok} { dict set ::swapped [get_full_name $inst] $twin }
  return $ok
}

# Pins over the transition aim, data nets only
proc ::swap_slew_misses {} {
  set report [sta::with_output_to_variable text {report_check_types -max_slew -violators}; set text]
  set misses {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit slew]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::is_clock $pin]} { continue }
    lappend misses [list $name $slew]
  }
  return $misses
}

proc ::swap_worst_setup {} { lindex [::stage_slack max ""] 0 }
proc ::swap_worst_hold {} { lindex [::stage_slack min ""] 0 }

# Checks: the worst transition on a set of pins falls, or an end's setup
# slack gains
proc ::swap_slew_of {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}
proc ::swap_slew_falls {pins worst} {
  expr {[::swap_slew_of $pins] < $worst - 0.5}
}
proc ::swap_setup_gains {endpoint slack} {
  expr {[get_property $endpoint slack_max] > $slack + 0.2}
}

# ------------------------------------------------------------ Start state --

set start_setup [::swap_worst_setup]
set start_hold  [::swap_worst_hold]
set start_slew  [::swap_slew_misses]
set start_misses [llength [find_timing_paths -path_delay max -slack_max $setup_target \
  -group_path_count 100000 -endpoint_path_count 1]]

# ------------------------------------------------------------------ Slew --

# The driver of each net over the aim takes its faster twin where the
# worst load's transition falls
foreach miss $start_slew {
  lassign $miss name
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} { continue }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { continue }
  set inst [get_cells -of_objects $driver]
  if {![::swap_allowed $inst]} { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  set targets [concat $loads $ports $driver]
  # Two steps at most: RVT to LVT, then LVT to SLVT
  for {set step 0} {$step < 2} {incr step} {
    if {![::swap_try $inst [list ::swap_slew_falls $targets [::swap_slew_of $targets]]]} { break }
  }
}

# ----------------------------------------------------------------- Setup --

# Each path under the target, worst first: its cells by stage delay,
# longest first, each kept where the end's slack gains
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { break }
  set gained 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_target} { continue }
    set stages {}
    set last ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend stages [list [expr {$arrival - $last}] [get_full_name $pin]]
      }
      set last $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set inst [get_cells -of_objects [get_pins [lindex $stage 1]]]
      if {![::swap_allowed $inst]} { continue }
      if {[::swap_try $inst [list ::swap_setup_gains $endpoint $slack]]} {
        incr gained
        set slack [get_property $endpoint slack_max]
        if {$slack >= $setup_target} { break }
      }
    }
  }
  puts [format "eco_swap: pass %d, %d swaps, worst setup %.1f ps, hold %.1f ps" \
    $pass $gained [::swap_worst_setup] [::swap_worst_hold]]
  if {!$gained} { break }
}

# ---------------------------------------------------------------- Result --

set end_setup [::swap_worst_setup]
set end_hold  [::swap_worst_hold]
set end_slew  [::swap_slew_misses]
set end_misses [llength [find_timing_paths -path_delay max -slack_max $setup_target \
  -group_path_count 100000 -endpoint_path_count 1]]
stage_report eco_swap extracted

write_db  $output
write_def ${stem}.def

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set to_l  [llength [lsearch -all [dict values $swapped] *_L]]
set to_sl [llength [lsearch -all [dict values $swapped] *_SL]]

set lines [list "$::env(DESIGN_NAME) threshold-voltage swaps on [file tail $input] with [file tail $sdc]"]
lappend lines [format "  setup, worst        %.1f ps before, %.1f ps after (target %.1f ps)" \
  $start_setup $end_setup $setup_target]
lappend lines [format "  ends under target   %d before, %d after" $start_misses $end_misses]
lappend lines [format "  hold, worst         %.1f ps before, %.1f ps after" $start_hold $end_hold]
lappend lines [format "  pins over %.0f ps    %d before, %d after" $slew_aim [llength $start_slew] [llength $end_slew]]
lappend lines [format "  cells swapped       %d (%d to LVT, %d to SLVT), none moved" [dict size $swapped] $to_l $to_sl]
lappend lines [format "  SLVT                %.2f %% of cells" [expr {100.0 * $slvt / $cells}]]
foreach miss $end_slew {
  lappend lines [format "  over the aim        %s %.1f ps" {*}$miss]
}
set stream [open ${stem}_swap.rpt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
