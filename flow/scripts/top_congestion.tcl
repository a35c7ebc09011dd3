# ---------------------------------------------------------------------------
# top_congestion.tcl
# Top global route guides, crossbar cones and net ends
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_ODB) 2_floorplan.sdc

set out   [file dirname $::env(RESULTS_DIR)]/congestion
set block [ord::get_db_block]
file mkdir $out

# Global route with guides
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -guide_file $out/route.guide \
  -congestion_report_file $out/congestion.rpt -verbose

# Combinational fan-in of a set of input pins, stopping at registers,
# clock gates, partitions and ports
proc fan_in {iterms} {
  set cone  [dict create]
  set stack $iterms
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} { continue }
      if {[dict exists $cone [$inst getName]]} { continue }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend stack $input }
      }
    }
  }
  return [dict keys $cone]
}

# X stage: the cone of each bank's lookup pins
set group [dict create]
for {set bank 0} {$bank < 4} {incr bank} {
  set pins {}
  foreach iterm [[$block findInst u_bank$bank] getITerms] {
    if {[string match lk_* [[$iterm getMTerm] getName]]} { lappend pins $iterm }
  }
  foreach name [fan_in $pins] { dict set group $name xstage$bank }
}

# Response: the cone of the registers behind each client response port
proc port_register {net} {
  # Through the port buffers to the register
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst findITerm D] ne "NULL"} { return $inst }
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

foreach bterm [$block getBTerms] {
  if {![regexp {^cli([0-7])_rsp_data} [$bterm getName] -> port]} { continue }
  set inst [port_register [$bterm getNet]]
  if {$inst ne ""} {
    dict set group [$inst getName] rspreg$port
    foreach name [fan_in [list [$inst findITerm D]]] {
      if {![dict exists $group $name]} { dict set group $name response$port }
    }
  }
}

# Cells with their group
set stream [open $out/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  lassign [$inst getLocation] x y
  set name [$inst getName]
  set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "other"}]
  if {$kind eq "other" && [$inst findITerm CLK] ne "NULL"} { set kind register }
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s" $name [$master getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $kind]
}
close $stream

# Signal nets with every end: port, partition pin or cell
set stream [open $out/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set ends {}
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ends [format "port:%s:%s:%.2f:%.2f" [$bterm getName] [$bterm getIoType] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set owner "[$inst getName].[[$iterm getMTerm] getName]"
    } else {
      lassign [$inst getLocation] x y
      set owner [$inst getName]
    }
    lappend ends [format "pin:%s:%s:%.2f:%.2f" $owner $direction \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $stream "[$net getName]\t[join $ends { }]"
}
close $stream
write_def $out/routed_global.def
