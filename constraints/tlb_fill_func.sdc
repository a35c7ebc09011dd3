# ---------------------------------------------------------------------------
# tlb_fill_func.sdc
# Fill partition constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set clk_period 943

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is held off, so the scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load         8                                  [all_outputs]

# Each refill copy runs from the spine's edge along a whole channel to two
# banks. Its pins drive 30 fF, about 100 um of wire and two buffers: at
# 8 fF, rf_ofs[4] reached 220.7 ps at the top.
set_load         30                                 [get_ports rf_*]
set_max_transition 150 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM model has a typical view only, so it takes twice the margin
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Each macro clock pin sits behind its own clock gate and a buffer, which
# join the tree where the registers' leaf buffers do (cts_post.tcl), so the
# pins are clocked later than the registers. While the clocks are ideal,
# the pins take that difference as latency: the pins' mean arrival less the
# registers' at the slow corner after the tree, 60 ps in the bank (bank-7,
# 31 to 79 ps over its ten pins) and in the fill (fill-17, 48 to 82 ps over
# its four).
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
  set_clock_latency 60 [get_pins -of_objects $macro_cells -filter "direction == input && name =~ *clk"]
}

# ---------------------------------------------------------------------------
# Port budgets, as shares of the period outside the fill
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Allocator address, reply take, walker credits and PTEs, and sequencer
# commands are registered within a few cells of the pin. The top's register
# and logic take 75%.
set stage_in [get_ports {lk_* reply_take* wq_credit pte_valid pte_data* inv_accept alloc_req alloc_index* alloc_data*}]
set_input_delay  {*}$clk_reference -max [expr {0.75 * $clk_period}] $stage_in
set_input_delay  {*}$clk_reference -min 0                           $stage_in

# Stage C results feed the comptag adder unregistered. The bank's register
# takes 25% and the wire across the channel 10%, which leaves 65% for the
# adder and the line select into a_line.
set result_in [get_ports c_*]
set_input_delay  {*}$clk_reference -max [expr {0.35 * $clk_period}] $result_in
set_input_delay  {*}$clk_reference -min 0                           $result_in

# The synchronized core reset leaves a top register and fans out to every
# register here, so the tree inside keeps half the period
set reset_in [get_ports rst_n]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $reset_in
set_input_delay  {*}$clk_reference -min 0                           $reset_in

# Every output leaves a register
set stage_out [get_ports -filter "direction == output" {ready a_line* slot_take* alloc_take rf_* reply_* wq_valid wq_data* pte_credit poison_busy alloc_done drop_count*}]
set_output_delay {*}$clk_reference -max [expr {0.75 * $clk_period}] $stage_out
set_output_delay {*}$clk_reference -min 0                           $stage_out

# Scan ports join top ports, which keep 40% outside the chip, and the top's
# wire to them takes another 10%
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_in
set_input_delay  {*}$clk_reference -min 0                           $scan_in
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_out
set_output_delay {*}$clk_reference -min 0                           $scan_out
