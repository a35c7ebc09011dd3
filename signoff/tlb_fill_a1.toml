# ------------------------------------------------------------------------
# tlb_fill_a1.toml
# Fill partition A1 sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/tlb_fill.limits.toml"
design  = "designs/tlb_fill.json"

# The build folder of the A0 layout and of the A1 repair beside it
[vars]
build = "build"

[files]
synth = "$build/synth/tlb_fill/netlist.v"
def   = "$build/eco/tlb_fill/final.def"
gds   = "$build/eco/tlb_fill/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/tlb_fill_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/tlb_fill_shift.sdc"]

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

# ------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pte_data[65]", "pte_data[66]", "pte_data[67]", "pte_data[68]", "pte_data[69]", "pte_data[70]", "pte_data[71]", "pte_data[72]", "pte_data[73]", "pte_data[74]", "pte_data[75]", "pte_data[76]", "pte_data[77]", "pte_data[78]", "pte_data[79]", "pte_data[80]", "pte_data[81]", "pte_data[82]", "pte_data[83]", "pte_data[84]", "pte_data[85]", "pte_data[86]", "pte_data[87]", "pte_data[88]", "pte_data[89]", "pte_data[90]", "pte_data[91]", "pte_data[92]", "pte_data[93]", "pte_data[94]", "pte_data[95]", "pte_data[96]", "pte_data[97]", "pte_data[98]", "pte_data[99]", "pte_data[100]", "pte_data[101]", "pte_data[102]", "pte_data[103]", "pte_data[104]", "pte_data[105]", "pte_data[106]", "pte_data[107]", "pte_data[108]", "pte_data[109]", "pte_data[110]", "pte_data[111]", "pte_data[112]", "pte_data[113]", "pte_data[114]", "pte_data[115]", "pte_data[116]", "pte_data[117]", "pte_data[118]", "pte_data[119]", "pte_data[120]", "pte_data[121]", "pte_data[122]", "pte_data[123]", "pte_data[124]", "pte_data[125]", "pte_data[126]", "pte_data[127]"]
reason = "bits 127:65 of the PTE return word are reserved and ignored by the block (Wooler-TLB interface, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["alloc_data[24]", "alloc_data[25]", "alloc_data[26]", "alloc_data[27]", "alloc_data[28]", "alloc_data[29]", "alloc_data[30]"]
reason = "bits 30:24 of an allocator entry are reserved and ignored by the block (Wooler-TLB interface, section 2.5)"

# ------------------------------------------------------------------------
# A1 targets
# ------------------------------------------------------------------------

# The A1 repair starts from the signed-off A0 layout. Its tree, macros,
# ports, pins and outline stay, and the netlist changes only by sizes,
# Vt swaps and buffers.
[frozen]
start  = "$build/pnr/tlb_fill/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "A1 is a hold and transition repair on the routed A0 fill"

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
