# ---------------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops with their scan twins
# ---------------------------------------------------------------------------

# Settings
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*sync.stage*"}]
set twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan: no scan_en net" }

# Swap
set swapped 0
set kept    0
set other   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> stem suffix]} { continue }
  if {[string match $scan_exclude [$inst getName]]} {
    incr kept
    continue
  }
  if {![dict exists $twins $stem]} {
    lappend other [$inst getName]
    continue
  }
  set twin [$db findMaster "[dict get $twins $stem]_$suffix"]
  if {$twin eq "NULL"} { error "scan: no master for [dict get $twins $stem]_$suffix" }

  # The twin has more pins, so the flop is rebuilt under its own name
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped, $kept synchronizer flops kept, [llength $other] without a scan twin"
if {[llength $other] > 0} {
  error "scan: flops without a scan twin: [lrange $other 0 9]"
}
