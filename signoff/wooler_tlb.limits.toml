# ------------------------------------------------------------------------
# wooler_tlb.limits.toml
# Top-level sign-off limits from the specification
# ------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Own cells, partitions excluded
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.150

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 0.943

[[timing.clock]]
name      = "hclk"
modes     = ["func"]
period_ns = 2.5

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

# Every clock in every mode
[[timing.clock]]
uncertainty_ns = [0.005, 0.030]

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

[[timing.port]]
name       = "cli*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "wlk_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "ahb_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# ------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ------------------------------------------------------------------------

[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 4000

[[goal]]
figure = "bench_hit_latency_max"
max    = 8

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# Partitions, 12 um channels and edge strips at 1.6:1, 366.8 x 229.2 um,
# with 1% for row and site snapping
[[goal]]
figure = "die_area_um2"
max    = 85000

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Total power of the block, every partition copy included, under the
# bench's sustained workload (216.8 mW at release 1.0)
[[goal]]
figure = "power_mw"
max    = 150.0
