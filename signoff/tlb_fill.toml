# ------------------------------------------------------------------------
# tlb_fill.toml
# Fill partition sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/tlb_fill.limits.toml"
design  = "designs/tlb_fill.json"

[files]
synth = "build/synth/tlb_fill/netlist.v"
def   = "build/pnr/tlb_fill/final.def"
gds   = "build/pnr/tlb_fill/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tlb_fill_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlb_fill_shift.sdc"]

# ------------------------------------------------------------------------
# Partition port budgets, share of the period outside the partition
# ------------------------------------------------------------------------

# The reset leaves a top register and fans out inside
[[timing.port]]
name       = "rst_n"
input_pct  = [0, 50]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# Scan: the top port keeps 40% and the top's wire 10%
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "clk"
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# Comptag adder input: bank register 25%, channel wire 10%, adder 65%
[[timing.port]]
name       = "c_*"
input_pct  = [0, 35]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# Registered within a few cells of the pin, or driven by a register
[[timing.port]]
name       = "*"
input_pct  = [0, 75]
output_pct = [0, 75]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# The rest of the design, simulated around this partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"
