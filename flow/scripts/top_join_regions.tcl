# ---------------------------------------------------------------------------
# top_join_regions.tcl
# New buffers join the placement region of their neighbours
# ---------------------------------------------------------------------------

# Buffers and inverters that repair puts in join no region, and legalizing
# pushes every cell that is not a member out of a region. In top-35 and
# top-36 such buffers stood at the corners of the X cluster's strip and
# drove wires of 150 to 200 um, some 600 pins over the slew limit at
# sign-off. A free buffer or inverter whose neighbours lie mostly in one
# region joins it at their middle, and the cells are legalized again.
set block  [ord::get_db_block]
set joined 0
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed]} { continue }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }

    # Neighbours: the driver and the loads of its nets
    set votes [dict create]
    set count 0
    set x 0
    set y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} { continue }
        set region [$neighbour getRegion]
        dict incr votes [expr {$region eq "NULL" ? "" : [$region getName]}]
        lassign [$neighbour getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {!$count} { continue }

    set best ""
    set most 0
    dict for {name votes_for} $votes {
      if {$name ne "" && $votes_for > $most} {
        set best $name
        set most $votes_for
      }
    }
    if {$best eq "" || 2 * $most <= $count} { continue }
    odb::dbRegion_addInst [$block findRegion $best] $inst
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    incr joined
    incr changed
  }
  if {!$changed} { break }
}
puts "regions: $joined buffers and inverters joined their neighbours' regions"

if {$joined} {
  detailed_placement
}
