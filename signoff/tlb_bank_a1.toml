# ------------------------------------------------------------------------
# tlb_bank_a1.toml
# Bank partition A1 sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/tlb_bank.limits.toml"
design  = "designs/tlb_bank.json"

# The build folder of the A0 layout and of the A1 repair beside it
[vars]
build = "build"

[files]
synth = "$build/synth/tlb_bank/netlist.v"
def   = "$build/eco/tlb_bank/final.def"
gds   = "$build/eco/tlb_bank/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/tlb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/tlb_bank_shift.sdc"]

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
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# The rest of the design, simulated around this partition
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# ------------------------------------------------------------------------
# Unused bits
# ------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["a_rsp[60]", "a_rsp[61]", "a_rsp[62]", "a_rsp[63]", "a_rsp[64]", "a_rsp[65]", "a_rsp[66]", "a_rsp[67]", "a_rsp[68]", "a_rsp[69]", "a_rsp[70]", "a_rsp[71]", "a_rsp[72]", "a_rsp[73]", "a_rsp[74]", "a_rsp[75]", "a_rsp[76]", "a_rsp[77]", "a_rsp[78]", "a_rsp[79]", "a_rsp[80]", "a_rsp[81]", "a_rsp[82]", "a_rsp[83]"]
reason = "the comptag line field of the stage-A word is zero; the fill's line is inserted at the response crossbar"

[[allow]]
what   = "unread_input"
names  = ["inv_va[16]", "inv_va[17]", "inv_va[18]", "inv_va[19]", "inv_va[20]", "rf_va[16]", "rf_va[17]"]
reason = "va[20:16] does not take part in an invalidate step's tags, and a refill's bank bits va[17:16] are implied by the bank it is sent to"


# ------------------------------------------------------------------------
# A1 targets
# ------------------------------------------------------------------------

# The A1 repair starts from the signed-off A0 layout. Its tree, macros,
# ports, pins and outline stay, and the netlist changes only by sizes,
# Vt swaps and buffers.
[frozen]
start  = "$build/pnr/tlb_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "A1 is a hold and transition repair on the routed A0 bank"

# A1 hold uncertainty in both modes. The 100 ps data transition limit is
# set by the A1 constraints alone, since the included limits already give
# max_slew_ns and an included value can't be replaced.
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.010, 0.030]

# At most 3 % of the instances added and 5 % moved
[[goal]]
figure = "cells_added_pct"
value  = "100 * cells_added / placed_cells"
max    = 3.0

[[goal]]
figure = "cells_moved_pct"
value  = "100 * cells_moved / placed_cells"
max    = 5.0
