# ---------------------------------------------------------------------------
# top_regions.tcl
# Placement regions for the top's port and crossbar logic
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Partition outlines
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_fill} {
  set box($name) [[$block findInst $name] getBBox]
}
set strip_south [tcl::mathfunc::min {*}[lmap name [array names box] {$box($name) yMin}]]
set strip_north [tcl::mathfunc::max {*}[lmap name [array names box] {$box($name) yMax}]]

# Combinational cells behind a set of input pins, up to registers,
# clock gates, partitions and ports
proc ::top_fan_in {iterms} {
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
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { continue }
      if {[dict exists $cone $inst]} { continue }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend stack $input }
      }
    }
  }
  return [dict keys $cone]
}

# Register behind a port, through its buffers
proc ::top_port_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst findITerm D] ne "NULL"} { return $inst }
      if {[$inst findITerm A] ne "NULL"} { set next [[$inst findITerm A] getNet] }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# Partition pins that a set of registers drives, through inverters and
# buffers
proc ::top_partition_loads {insts} {
  set pins  {}
  set stack {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [list [$iterm getNet] 0] }
    }
  }
  while {[llength $stack]} {
    lassign [lindex $stack end] net depth
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins $iterm
      } elseif {$depth < 3 && [llength [$inst getITerms]] <= 4 && [$inst findITerm CLK] eq "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [list [$output getNet] [expr {$depth + 1}]] }
        }
      }
    }
  }
  return $pins
}

# A cell claimed by two groups stays free
set owner [dict create]
proc ::top_claim {owner_var group insts} {
  upvar $owner_var owner
  foreach inst $insts {
    if {[dict exists $owner $inst] && [dict get $owner $inst] ne $group} {
      dict set owner $inst shared
    } else {
      dict set owner $inst $group
    }
  }
}

# Response crossbar: each port's select and output register in the port's
# strip slot, with the request side's port register. The port queues and
# the X stage stay free: their grant and pop loop runs from every port's
# queue through every bank's arbiter in one cycle, and spread out beside the
# banks it missed by a whole period.
for {set port 0} {$port < 8} {incr port} {
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match "cli${port}_rsp_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} { continue }
    set register [::top_port_register [$bterm getNet]]
    if {$register eq ""} { continue }
    lappend cells $register {*}[::top_fan_in [list [$register findITerm D]]]
  }
  # The response block's own registers (the reply take's copy) and gate
  set response [format {^g_response\\?\[%d\\?\]\.u_response\.} $port]
  foreach inst [$block getInsts] {
    if {[regexp $response [$inst getName]]} { lappend cells $inst }
  }
  # The port register of the request side, its word register's clock gate
  # and the gate's enable, beside the response register: the client's
  # inputs end there within the port budget, a cycle of wire from the
  # port queues in the west channel
  set pattern [format {^g_port\\?\[%d\\?\]\.u_register\.} $port]
  set registers {}
  if {![info exists ::env(TOP_PORT_REGISTERS)] || $::env(TOP_PORT_REGISTERS)} {
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} { lappend registers $inst }
    }
    if {![llength $registers]} { error "regions: no port register of port $port" }
  }
  foreach inst $registers {
    foreach pin {D ENA} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { lappend cells {*}[::top_fan_in [list $iterm]] }
    }
  }
  lappend cells {*}$registers
  ::top_claim owner port$port $cells
}

# Region boxes: the edge strip around the mouth of the channel on the
# port's side of the spine, where the bank's stage-A pins and the fill's
# reply pins for that port come out. The channel itself stays for the
# vertical runs. At 24 um to either side the regions held each pair of
# ports' 600 cells in 60 by 15 um, and their nets overflowed.
set reach $::env(TOP_PORT_REACH)
for {set port 0} {$port < 8} {incr port} {
  set west [expr {$port % 4 < 2}]
  set x0 [expr {($west ? [$box(u_bank0) xMax] : [$box(u_fill) xMax]) - $reach * $dbu}]
  set x1 [expr {($west ? [$box(u_fill) xMin] : [$box(u_bank1) xMin]) + $reach * $dbu}]
  set name [expr {$port < 4 ? "north" : "south"}]_[expr {$west ? "west" : "east"}]
  if {$port < 4} {
    set area($name) [list [expr {int($x0)}] $strip_north [expr {int($x1)}] [$core yMax]]
  } else {
    set area($name) [list [expr {int($x0)}] [$core yMin] [expr {int($x1)}] $strip_south]
  }
  set region_of(port$port) $name
}

# Request crossbar register, with TOP_STAGE_REGIONS: each g_stage group in
# the channel beside its bank, over the span of the partition pins that it
# drives (the bank's lookup and invalidate pins, the fill's lookup pins for
# that bank). Only the registers are bound. Bound so, they put the wire to
# the far bank into the X cycle, and global-route setup read 128 ps worse
# than with the registers free (top-17 against top-18).
set stage_banks [expr {$::env(TOP_STAGE_REGIONS) ? {0 1 2 3} : {}}]
foreach bank $stage_banks {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_stage\\?\[([0-9])\\?\]\.} [$inst getName] -> index] && $index == $bank} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} { error "regions: no register of g_stage\[$bank\]" }
  set low  [$core yMax]
  set high [$core yMin]
  foreach pin [::top_partition_loads $cells] {
    set pin_box [$pin getBBox]
    set low  [expr {min($low, [$pin_box yMin])}]
    set high [expr {max($high, [$pin_box yMax])}]
  }
  if {$low >= $high} { error "regions: g_stage\[$bank\] drives no partition pin" }
  set west [expr {[$box(u_bank$bank) xMax] <= [$box(u_fill) xMin]}]
  set x0 [expr {$west ? [$box(u_bank$bank) xMax] : [$box(u_fill) xMax]}]
  set x1 [expr {$west ? [$box(u_fill) xMin] : [$box(u_bank$bank) xMin]}]
  set margin [expr {int(2.0 * $dbu)}]
  set area(stage$bank) [list $x0 [expr {$low - $margin}] $x1 [expr {$high + $margin}]]
  set region_of(stage$bank) stage$bank
  ::top_claim owner stage$bank $cells
}

# X cluster, with TOP_X_REGION: the port queues, the X stage's arbiters,
# credits and reply slots, and the muxes into the request crossbar
# registers, in the channel between banks 0 and 2 from the core's west edge
# to the spine, and in the west strip TOP_X_STRIP_REACH um up and down from
# that channel. Left free, the placer spread the queues over the whole die
# (queue 6 from x = 16 to 329 um) and the loop through them missed by
# 260 ps at placement. Reaching up and down the west channel, the cluster
# took the tracks that the channel's vertical runs need (top-22 to top-32).
if {[info exists ::env(TOP_X_REGION)] && $::env(TOP_X_REGION)} {
  set cells {}
  set ends  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_port\\?\[[0-9]\\?\]\.u_queue\.} $name] || [regexp {^(g_issue|u_credit|u_reply_slot)} $name]} {
      lappend cells $inst
      foreach pin {D ENA} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { lappend ends $iterm }
      }
    }
    if {[regexp {^g_stage\\?\[[0-9]\\?\]\.} $name]} {
      set iterm [$inst findITerm D]
      if {$iterm ne "NULL"} { lappend ends $iterm }
    }
  }
  if {![llength $cells]} { error "regions: no port queue or X-stage register" }
  lappend cells {*}[::top_fan_in $ends]
  set crossing_low  [$box(u_bank2) yMax]
  set crossing_high [$box(u_bank0) yMin]
  set middle [expr {($crossing_low + $crossing_high) / 2}]
  set reach  [expr {int($::env(TOP_X_STRIP_REACH) * $dbu)}]
  set area(x)  [list [$core xMin] $crossing_low [$box(u_fill) xMin] $crossing_high]
  set extra(x) [list [$core xMin] [expr {$middle - $reach}] [$box(u_bank0) xMin] [expr {$middle + $reach}]]
  set region_of(x) x
  ::top_claim owner x $cells
}

# Walker link, with TOP_X_REGION: in the west strip south of the X
# cluster's strip, beside its pins
if {[info exists ::env(TOP_X_REGION)] && $::env(TOP_X_REGION)} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_walker_link\.} [$inst getName]]} { lappend cells $inst }
  }
  if {![llength $cells]} { error "regions: no walker link cell" }
  set top [expr {$middle - $reach - int(1.0 * $dbu)}]
  set area(walker) [list [$core xMin] [expr {$top - int(45.0 * $dbu)}] [$box(u_bank2) xMin] $top]
  set region_of(walker) walker
  ::top_claim owner walker $cells
}

# Edge strips: only the walker link and the AHB-Lite slave sit at the
# west and east edges, beside their pins. With cells swelling for routes,
# the port queues, the X stage and the stage registers spilled there, up
# to 100 um from the channels. The blockages are soft, because the strips'
# fixed tap and end cells lie under them.
if {$::env(TOP_EDGE_BLOCKAGE)} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set open   [expr {int(45.0 * $dbu)}]
  set west   [tcl::mathfunc::min {*}[lmap name [array names box] {$box($name) xMin}]]
  set east   [tcl::mathfunc::max {*}[lmap name [array names box] {$box($name) xMax}]]
  foreach {x0 x1 low} [list [$core xMin] $west [expr {[info exists area(walker)] ? [lindex $area(walker) 1] : $middle - $open}] \
                          $east [$core xMax] [expr {$middle - $open}]] {
    foreach {y0 y1} [list [$core yMin] $low [expr {$middle + $open}] [$core yMax]] {
      [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    }
  }
}

# Regions
set count [dict create]
foreach name [array names area] {
  set region($name) [odb::dbRegion_create $block top_$name]
  $region($name) setRegionType INCLUSIVE
  odb::dbBox_create $region($name) {*}$area($name)
  if {[info exists extra($name)]} { odb::dbBox_create $region($name) {*}$extra($name) }
}
dict for {inst group} $owner {
  if {$group eq "shared"} { continue }
  odb::dbRegion_addInst $region($region_of($group)) $inst
  dict incr count $group
}
foreach group [lsort [dict keys $count]] {
  puts [format "regions: %-8s %5d cells in %s um" $group [dict get $count $group] \
    [lmap value $area($region_of($group)) {format %.1f [expr {double($value) / $dbu}]}]]
}
