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
# Macros
# ------------------------------------------------------------------------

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
