# ---------------------------------------------------------------------------
# top_ties.tcl
# Scan flops, then one tie cell for each output port that a constant drives
# ---------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Synthesis drives every reserved output bit of a port group from one tie
# cell, through a buffer per port. Once the buffers are removed the placer
# keeps that cell with the group, and in top-20 the walker request's
# reserved bits were driven across the die (3.4 ns slew). Each such port
# gets a tie cell of its own, of the polarity that it sees, which the
# placer puts at its pin; buffers and inverters left without a load go.
set block [ord::get_db_block]
set db    [ord::get_db]

# Driver of a net, or NULL
proc ::tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Constant that a net carries through buffers and inverters: 0, 1 or "".
# The cells passed on the way are listed in the variable named by chain.
proc ::tie_constant {net chain_var} {
  upvar $chain_var chain
  set invert 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [::tie_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "TIELO*" $master]} { return [expr {$invert}] }
    if {[string match "TIEHI*" $master]} { return [expr {!$invert}] }
    if {[string match "BUF*" $master]} {
      lappend chain $inst
    } elseif {[string match "INV*" $master]} {
      lappend chain $inst
      set invert [expr {!$invert}]
    } else {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set masters [dict create 0 [$db findMaster TIELOx1_ASAP7_75t_R] 1 [$db findMaster TIEHIx1_ASAP7_75t_R]]
dict for {value master} $masters {
  if {$master eq "NULL"} { error "ties: no tie cell for $value" }
}
set pins [dict create 0 L 1 H]

set split 0
set chains {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set chain {}
  set value [::tie_constant [$bterm getNet] chain]
  if {$value eq ""} { continue }
  set name  "tie_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inst  [odb::dbInst_create $block [dict get $masters $value] $name]
  set owned [odb::dbNet_create $block "${name}_net"]
  if {$inst eq "NULL" || $owned eq "NULL"} { error "ties: cannot make $name" }
  $bterm disconnect
  $bterm connect $owned
  [$inst findITerm [dict get $pins $value]] connect $owned
  lappend chains {*}$chain
  incr split
}

# Buffers and inverters of the old chains that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $chains] {
    if {[catch {$inst getName}]} { continue }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { continue }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set chains [lsearch -all -inline -not -exact $chains $inst]
    incr removed
    set again 1
    break
  }
}

# Every constant output now has a tie cell of its own beside nothing else
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set net [$bterm getNet]
  set driver [::tie_driver $net]
  if {$driver eq "NULL"} { continue }
  if {[string match "TIE*" [[[$driver getInst] getMaster] getName]] \
      && [llength [$net getBTerms]] + [llength [$net getITerms]] > 2} {
    error "ties: [$net getName] still drives [llength [$net getBTerms]] ports"
  }
}
puts "ties: $split output ports given a tie cell of their own, $removed buffers and inverters removed"
