# ------------------------------------------------------------------------
# tlb_fill.limits.toml
# Fill partition sign-off limits from the specification
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.150

# Macro power for IR
[power]
macro_mw.fakeram7_256x32 = 1.2

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name      = "clk"
modes     = ["func"]
period_ns = 0.943

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 10.0

# Every clock in every mode
[[timing.clock]]
uncertainty_ns = [0.005, 0.030]

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

# 74.412 x 180.900 um, core at 54% starting utilization, rounded up
[[goal]]
figure = "die_area_um2"
max    = 13470

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Total power under the bench's sustained workload (20.0 mW at release 1.0)
[[goal]]
figure = "power_mw"
max    = 18.5
