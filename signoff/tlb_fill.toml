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
# Macros
# ------------------------------------------------------------------------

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
