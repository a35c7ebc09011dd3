# ---------------------------------------------------------------------------
# export_level.tcl
# Netlist, DEF and parasitics of a level's database
# ---------------------------------------------------------------------------

set odb   $::env(OWN_ODB)
set out   $::env(OWN_OUT)
set level $::env(DESIGN_NAME)
if {![file readable $odb]} {
  puts "export: cannot read $odb"
  exit 2
}

# Libraries, database and wire model
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
file mkdir $out

# Physical cells carry no logic and have no Liberty, so they stay out of the
# netlist that simulation and timing read
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $out/$level.v
write_def $out/$level.def

# Parasitics: extracted once the nets are routed, else placement estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$level.spef
  set source extracted
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  set source placement
}

# Clock tree: the tree builder's buffers are named clkbuf
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
}
set tree [expr {$tree_buffers > 0 ? "built" : "none"}]

set stream [open $out/source.txt w]
puts $stream "database   $odb"
puts $stream "parasitics $source"
puts $stream "clock_tree $tree"
close $stream
puts "export: $level from [file tail $odb], $source parasitics, clock tree $tree, into $out"
