# ---------------------------------------------------------------------------
# tlb_bank_shift.sdc
# Bank partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift is held on, so every chain shifts at each clock edge
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load         8                                  [all_outputs]
set_max_transition 150 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take twice the margin
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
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
# Port budgets, as shares of the period outside the bank
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Lookup, invalidate and refill are registered within a few cells of the
# pin. The X stage of the top or the fill's refill register takes 75%.
set stage_in [get_ports {lk_* inv_* rf_*}]
set_input_delay  {*}$clk_reference -max [expr {0.75 * $clk_period}] $stage_in
set_input_delay  {*}$clk_reference -min 0                           $stage_in

# The synchronized core reset leaves a top register and fans out to every
# register here, so the tree inside keeps half the period
set reset_in [get_ports rst_n]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $reset_in
set_input_delay  {*}$clk_reference -min 0                           $reset_in

# Stage A response, from registers to the response crossbar
set response_out [get_ports a_*]
set_output_delay {*}$clk_reference -max [expr {0.75 * $clk_period}] $response_out
set_output_delay {*}$clk_reference -min 0                           $response_out

# Stage C result, from registers to the fill's comptag adder: 10% for the
# wire across the channel and 65% for the adder, as the fill's c_* inputs
set result_out [get_ports c_*]
set_output_delay {*}$clk_reference -max [expr {0.75 * $clk_period}] $result_out
set_output_delay {*}$clk_reference -min 0                           $result_out

# Scan ports join top ports, which keep 40% outside the chip, and the top's
# wire to them takes another 10%
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_in
set_input_delay  {*}$clk_reference -min 0                           $scan_in
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $scan_out
set_output_delay {*}$clk_reference -min 0                           $scan_out
