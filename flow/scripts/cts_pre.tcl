# ---------------------------------------------------------------------------
# cts_pre.tcl
# Clock wire values and macro clock gates off the tree
# ---------------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer M5

# Each macro clock pin hangs on a clock gate of its own, which the RAM
# wrappers enable only in the cycles that use the port. The tree builder
# would give those gates a tree of their own, clocked well before the
# registers. Each gate's clock pin leaves the net while the tree is built,
# and cts_post.tcl places the gate beside its macro pin, behind a buffer on
# the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    set gate ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} { set gate [$pin getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      error "cts: the gate [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend ::macro_clock_pins [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName]]
    [$gate findITerm CLK] disconnect
  }
}
if {![llength $::macro_clock_pins]} { error "cts: no macro clock pin" }
puts "cts: [llength $::macro_clock_pins] macro clock gates off the net"

# Port budgets against a register of the tree, so that skew on purpose
# weighs the port paths as sign-off will. Before the tree every register
# hangs on the clock net alone, and the reference pin's latency follows the
# tree as it is built. A level that closed without it sets CTS_PORT_BUDGETS
# to 0.
if {![info exists ::env(CTS_PORT_BUDGETS)] || $::env(CTS_PORT_BUDGETS)} {
  set ::clock_tree_built 1
  source $::env(STAGE_SDC)
}
