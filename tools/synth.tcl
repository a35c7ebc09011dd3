# ---------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with gatesyn
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..

set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner; the first file sets the units (ps, fF)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {LVT RVT}
if {[info exists ::env(SYNTH_VTS)]} {
  set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The clock gate wrapper names the RVT cell
if {"RVT" ni $vts} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}

# Macros last
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# The platform's barred sizes, scan flops (placed later by the scan swap),
# DFFHQx4 (no scan twin) and the flop with asynchronous set and reset
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN*}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so later checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
if {$level eq "wooler_tlb"} {
  set blackboxes {tlb_bank tlb_fill}
}
# Modules that the design file does not list are found in rtl/ by name
set read_options [list -top $level -library_dir rtl]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set sdc constraints/${level}_func.sdc
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival, where the tree's latency
# cancels, so the estimate takes the clocks as ideal too
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/netlist.v
file copy -force $sdc $out_dir/netlist.sdc

# The partitions are hardened with their own parameters, and neither the
# layout tools nor eqcheck take parameters on an instance, so drop them
if {[llength $blackboxes]} {
  set channel [open $out_dir/netlist.v]
  set netlist [read $channel]
  close $channel
  foreach box $blackboxes {
    regsub -all "(\\m$box) #\\((\[^()\]|\\(\[^()\]*\\))*\\)" $netlist {\1} netlist
  }
  set channel [open $out_dir/netlist.v w]
  puts -nonewline $channel $netlist
  close $channel
}

# The estimate holds the paths that synthesis built for, with wires and
# buffers; report_checks times the netlist before any buffering
report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate                > $out_dir/timing.txt
report_checks -path_delay max  > $out_dir/timing_unbuffered.txt
report_self_check              > $out_dir/self_check.txt
