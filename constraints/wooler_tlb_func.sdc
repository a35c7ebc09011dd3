# ---------------------------------------------------------------------------
# wooler_tlb_func.sdc
# Top level constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  943
set hclk_period 2500

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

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
set_max_transition 150 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# Client ports
set client_in  [get_ports -filter "direction == input"  cli*]
set client_out [get_ports -filter "direction == output" cli*]
set_input_delay  {*}$clk_reference  -max [expr {0.50 * $clk_period}]  $client_in
set_input_delay  {*}$clk_reference  -min 0                            $client_in
set_output_delay {*}$clk_reference  -max [expr {0.50 * $clk_period}]  $client_out
set_output_delay {*}$clk_reference  -min 0                            $client_out

# Walker link
set walker_in  [get_ports -filter "direction == input"  wlk_*]
set walker_out [get_ports -filter "direction == output" wlk_*]
set_input_delay  {*}$clk_reference  -max [expr {0.40 * $clk_period}]  $walker_in
set_input_delay  {*}$clk_reference  -min 0                            $walker_in
set_output_delay {*}$clk_reference  -max [expr {0.40 * $clk_period}]  $walker_out
set_output_delay {*}$clk_reference  -min 0                            $walker_out

# AHB-Lite slave
set ahb_in  [get_ports -filter "direction == input"  ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$hclk_reference -max [expr {0.45 * $hclk_period}] $ahb_in
set_input_delay  {*}$hclk_reference -min 0                            $ahb_in
set_output_delay {*}$hclk_reference -max [expr {0.45 * $hclk_period}] $ahb_out
set_output_delay {*}$hclk_reference -min 0                            $ahb_out

# Scan, chains 0 to 23 on clk and chain 24 on hclk
set fabric_chain 24
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_in_core   [get_ports [concat scan_en $core_scan_in]]
set scan_out_core  [get_ports $core_scan_out]
set scan_in_fabric  [get_ports "scan_in\[$fabric_chain\]"]
set scan_out_fabric [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay  {*}$clk_reference  -max [expr {0.40 * $clk_period}]  $scan_in_core
set_input_delay  {*}$clk_reference  -min 0                            $scan_in_core
set_output_delay {*}$clk_reference  -max [expr {0.40 * $clk_period}]  $scan_out_core
set_output_delay {*}$clk_reference  -min 0                            $scan_out_core
set_input_delay  {*}$hclk_reference -max [expr {0.40 * $hclk_period}] $scan_in_fabric
set_input_delay  {*}$hclk_reference -min 0                            $scan_in_fabric
set_output_delay {*}$hclk_reference -max [expr {0.40 * $hclk_period}] $scan_out_fabric
set_output_delay {*}$hclk_reference -min 0                            $scan_out_fabric

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both resets are asserted and released at any time and reach only their
# synchronizers. Bound the wire to one core period and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold                            -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------------------
# Fabric and core crossing
# ---------------------------------------------------------------------------

# Fabric to core: the held command word, qualified by the synchronized
# request, and the request and fabric reset into their synchronizers. The
# word is loaded only while the handshake is idle, so one core period of
# data path keeps it settled before the request can be seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold                            -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric: the acknowledge, core_ready and core reset synchronizers
# and the Gray-coded drop count. One core period bounds the skew between the
# Gray bits to less than one step of the count.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold                            -from [get_clocks clk] -to [get_clocks hclk]
