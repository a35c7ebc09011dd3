# ---------------------------------------------------------------------------
# flat_load.tcl
# Loads the top and its partitions flat, for one corner
# ---------------------------------------------------------------------------

# Each level comes from its export folder: LEVEL.v, LEVEL.spef, source.txt
proc ::flat_source {dir level} {
  foreach name [list $level.v $level.spef source.txt] {
    if {![file readable $dir/$name]} {
      puts "flat: cannot read $dir/$name"
      exit 2
    }
  }
  set stream [open $dir/source.txt]
  set facts {}
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} { dict set facts {*}$line }
  }
  close $stream
  return $facts
}

set ::flat_top     $::env(FLAT_TOP)
set ::flat_top_dir $::env(FLAT_TOP_DIR)
set ::flat_levels  [dict create $::flat_top $::flat_top_dir {*}$::env(FLAT_PARTITIONS)]

# Libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} {
    puts "flat: cannot read $lib"
    exit 2
  }
  read_liberty $lib
}

# Netlists, linked with the hierarchy kept so that each partition's
# parasitics land under its instance
set ::flat_facts {}
dict for {level dir} $::flat_levels {
  dict set ::flat_facts $level [::flat_source $dir $level]
  read_verilog $dir/$level.v
}
link_design -hier $::flat_top

set ::flat_instances {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module ne $::flat_top && [dict exists $::flat_levels $module]} {
    dict lappend ::flat_instances $module [get_full_name $cell]
  }
}
dict for {module dir} $::env(FLAT_PARTITIONS) {
  if {![dict exists $::flat_instances $module]} {
    puts "flat: no instance of $module in $::flat_top"
    exit 2
  }
}

# Parasitics
read_spef $::flat_top_dir/$::flat_top.spef
dict for {module names} $::flat_instances {
  foreach name $names {
    read_spef -path $name [dict get $::flat_levels $module]/$module.spef
  }
}

# Clocks are propagated only once every level has its tree
set ::flat_tree 1
set ::flat_sources {}
dict for {level facts} $::flat_facts {
  if {[dict get $facts clock_tree] ne "built"} { set ::flat_tree 0 }
  lappend ::flat_sources "$level [dict get $facts parasitics]"
}
if {$::flat_tree} { set ::clock_tree_built 1 }

# Constraints of the mode
if {![file readable $::env(FLAT_SDC)]} {
  puts "flat: cannot read $::env(FLAT_SDC)"
  exit 2
}

# The top's sign-off times each partition by its timing view, so the port
# budgets count from the mean clock arrival over the top's own registers.
# Every partition input is cut while the SDC picks its reference register,
# and joined again after. Over the whole hierarchy the reference fell 36 ps
# before the port registers' clock.
set cut {}
if {$::flat_tree} {
  dict for {module names} $::flat_instances {
    foreach name $names {
      foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input"} { continue }
        set net [get_nets -quiet $name/[get_name $pin]]
        if {[llength $net] != 1} {
          puts "flat: no net inside $name for its input [get_name $pin]"
          exit 2
        }
        lappend cut {*}[get_pins -quiet -of_objects $net]
      }
    }
  }
  set_disable_timing $cut
}
read_sdc $::env(FLAT_SDC)
if {$::flat_tree} { set_propagated_clock [all_clocks] }

# Registers that the reference was taken from, by clock; none may lie in a
# partition
set ::flat_reference {}
if {$::flat_tree} {
  foreach clock [all_clocks] {
    set own 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      dict for {module names} $::flat_instances {
        foreach inst $names {
          if {[string match "$inst/*" $name]} {
            puts "flat: $name inside $inst reached by [get_name $clock] while the SDC was read"
            exit 2
          }
        }
      }
      incr own
    }
    dict set ::flat_reference [get_name $clock] $own
  }
  unset_disable_timing $cut
}
