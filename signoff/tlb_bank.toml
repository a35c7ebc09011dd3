# ------------------------------------------------------------------------
# tlb_bank.toml
# Bank partition sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/tlb_bank.limits.toml"
design  = "designs/tlb_bank.json"

[files]
synth = "build/synth/tlb_bank/netlist.v"
def   = "build/pnr/tlb_bank/final.def"
gds   = "build/pnr/tlb_bank/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tlb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlb_bank_shift.sdc"]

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

