# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by location, per clock
# ---------------------------------------------------------------------------

# Settings
set chains_per_clock $::env(SCAN_CHAINS)
set scan_exclude     [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*sync.stage*"}]
set stripe           [expr {[info exists ::env(SCAN_STRIPE_UM)] ? $::env(SCAN_STRIPE_UM) : 10.0}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock root of a sink, through buffers, inverters and clock gates
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Port bits that are free for chains, in index order
proc ::scan_free_ports {block base direction} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${base}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} { continue }
    set net [$bterm getNet]
    set used 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$direction eq "in" && [$iterm isInputSignal]} { set used 1 }
      if {$direction eq "out" && [$iterm isOutputSignal]
          && [$master getType] eq "BLOCK"} { set used 1 }
    }
    if {!$used} { lappend ports [list $index $bterm] }
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[string match $scan_exclude [$inst getName]]} { continue }
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "scan: no clock root for [$inst getName]" }
  dict lappend flops $root $inst
}

set scan_in  [::scan_free_ports $block scan_in in]
set scan_out [::scan_free_ports $block scan_out out]

# Stitch
set chain 0
foreach {clock count} $chains_per_clock {
  if {![dict exists $flops $clock]} { error "scan: no flops on clock $clock" }

  # Serpentine order in horizontal stripes
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($stripe * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set total   [llength $ordered]

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set in_port  [lindex $scan_in $chain]
    set out_port [lindex $scan_out $chain]
    if {$in_port eq "" || $out_port eq ""} { error "scan: no free scan port for chain $chain" }

    set previous [$in_port getNet]
    foreach inst [lrange $ordered $first $last] {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # The RTL ties each scan output low: drop that driver
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {$loads == 0} { odb::dbInst_destroy $driver }
      }
    }
    $out_port disconnect
    $out_port connect $previous

    puts [format "scan: chain %2d  %-5s %5d flops  %s -> %s" $chain $clock \
      [expr {$last - $first + 1}] [$in_port getName] [$out_port getName]]
    incr chain
  }
}
