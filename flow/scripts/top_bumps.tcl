# ---------------------------------------------------------------------------
# top_bumps.tcl
# Bump points on the M9 straps, for IR and sign-off
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BUMP_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set die   [$block getDieArea]
set out   [file dirname $::env(RESULTS_DIR)]

# Bumps of each rail stand on M9 straps of the net 21.6 um apart, counted
# from the net's first strap, and 36 um apart along them. The columns keep
# that pitch when the straps are denser. VDD rows count up from the south
# margin and VSS rows down from the north one, so that both rails reach
# both edges.
# A 16 um pad covers its strap over 16 um, so each bump feeds the strap at
# three points across the pad.
set pitch   36.0
set column  21.6
set pad     16.0
set margin  10.0
set volts   {VDD 0.63 VSS 0.0}

# M9 strap centres per net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set straps($net) [lsort -integer -unique $straps($net)]
  if {[llength $straps($net)] < 2} { error "bumps: fewer than two M9 straps on $net" }
}

set x_low  [expr {[$die xMin] + round($margin * 1000)}]
set x_high [expr {[$die xMax] - round($margin * 1000)}]
set y_low  [ord::dbu_to_microns [expr {[$die yMin] + round($margin * 1000)}]]
set y_high [ord::dbu_to_microns [expr {[$die yMax] - round($margin * 1000)}]]

set csv  [open $out/bumps.csv w]
set toml [open $out/bumps.toml w]
puts $csv "net,x_um,y_um,pad_um"
puts $toml "# Bumps from the top grid, for signoff's power sources"
set index 0
foreach net {VDD VSS} {
  set points {}
  set vsrc [open $out/bumps_$net.vsrc w]
  set first [lindex $straps($net) 0]
  foreach x $straps($net) {
    if {$x < $x_low || $x > $x_high || ($x - $first) % round($column * 1000) != 0} { continue }
    set x_um [ord::dbu_to_microns $x]
    set rows [expr {int(($y_high - $y_low) / $pitch)}]
    for {set row 0} {$row <= $rows} {incr row} {
      set y [expr {$index ? $y_high - $row * $pitch : $y_low + $row * $pitch}]
      puts $csv [format "%s,%.3f,%.3f,%.1f" $net $x_um $y $pad]
      foreach offset [list [expr {-$pad / 2 + 1}] 0 [expr {$pad / 2 - 1}]] {
        lappend points [format {["M9", %.3f, %.3f]} $x_um [expr {$y + $offset}]]
        puts $vsrc [format "%.3f, %.3f, 1.6, %s" $x_um [expr {$y + $offset}] [dict get $volts $net]]
      }
    }
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net [expr {[llength $points] / 3}] bumps, [llength $points] source points"
  incr index
}
close $csv
close $toml
