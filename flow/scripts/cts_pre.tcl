# ---------------------------------------------------------------------------
# cts_pre.tcl
# Clock wire values and macro clock pins off the tree
# ---------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins leave the net while the tree is
# built, and cts_post.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins off the net"

# Port budgets against a register of the tree, so that skew on purpose
# weighs the port paths as sign-off will. Before the tree every register
# hangs on the clock net alone, and the reference pin's latency follows the
# tree as it is built. A level that closed without it sets CTS_PORT_BUDGETS
# to 0.
if {![info exists ::env(CTS_PORT_BUDGETS)] || $::env(CTS_PORT_BUDGETS)} {
  set ::clock_tree_built 1
  source $::env(STAGE_SDC)
}
