# ------------------------------------------------------------------------
# wooler_tlb_a1.toml
# Top-level A1 sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/wooler_tlb.limits.toml"
design  = "design.json"
patience = 3

# The build folder of the A0 layout and of the A1 repair beside it
[vars]
build = "build"

[files]
synth = "$build/synth/wooler_tlb/netlist.v"
def   = "$build/eco/wooler_tlb/final.def"
gds   = "$build/eco/wooler_tlb/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco/wooler_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco/wooler_tlb_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets in the other mode
# ------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "cli*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "wlk_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "ahb_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

[[timing.port]]
name       = "*"
driver     = "BUFx4f_ASAP7_75t_L"
load_ff    = 8

# ------------------------------------------------------------------------
# Hardened partitions and macros
# ------------------------------------------------------------------------

[[macro]]
name   = "tlb_bank"
lef    = "$build/eco/views/tlb_bank/tlb_bank.lef"
gds    = "$build/eco/tlb_bank/final.gds"
lib    = { slow = "$build/eco/views/tlb_bank/tlb_bank_slow.lib", typical = "$build/eco/views/tlb_bank/tlb_bank_typical.lib", fast = "$build/eco/views/tlb_bank/tlb_bank_fast.lib" }
report = "$build/signoff/tlb_bank_a1/report.json"

[[macro]]
name   = "tlb_fill"
lef    = "$build/eco/views/tlb_fill/tlb_fill.lef"
gds    = "$build/eco/tlb_fill/final.gds"
lib    = { slow = "$build/eco/views/tlb_fill/tlb_fill_slow.lib", typical = "$build/eco/views/tlb_fill/tlb_fill_typical.lib", fast = "$build/eco/views/tlb_fill/tlb_fill_fast.lib" }
report = "$build/signoff/tlb_fill_a1/report.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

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
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the top's own outputs low"

# ------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_core.acknowledge", "u_cmd_core.core_ready", "u_cmd_core.dropped_gray", "u_cmd_fabric.request"]
reason = "command handshake, core ready and the Gray-coded drop count, each bit through two registers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_cmd_fabric.u_core_reset_sync.stage1", "u_core_reset.u_sync.stage1"]
modes  = ["func"]
reason = "the core reset is synchronized in each domain that must see it"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_cmd_core.u_fabric_reset_sync.stage1", "u_fabric_reset.u_sync.stage1"]
modes  = ["func"]
reason = "the fabric reset is synchronized in each domain that must see it"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fabric.held_va", "u_cmd_fabric.held_opcode", "u_cmd_fabric.held_ctx", "u_cmd_fabric.held_alloc"]
reason = "held command word, loaded only while the handshake is idle and captured by the core when its synchronized request rises"

# ------------------------------------------------------------------------
# Unused inputs
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite carries them; the slave has no burst or protection behaviour"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes address bits 11 to 0; the fabric decoder selects the block"

[[allow]]
what   = "unread_input"
names  = ["wlk_pte_data[65]", "wlk_pte_data[66]", "wlk_pte_data[67]", "wlk_pte_data[68]", "wlk_pte_data[69]", "wlk_pte_data[70]", "wlk_pte_data[71]", "wlk_pte_data[72]", "wlk_pte_data[73]", "wlk_pte_data[74]", "wlk_pte_data[75]", "wlk_pte_data[76]", "wlk_pte_data[77]", "wlk_pte_data[78]", "wlk_pte_data[79]", "wlk_pte_data[80]", "wlk_pte_data[81]", "wlk_pte_data[82]", "wlk_pte_data[83]", "wlk_pte_data[84]", "wlk_pte_data[85]", "wlk_pte_data[86]", "wlk_pte_data[87]", "wlk_pte_data[88]", "wlk_pte_data[89]", "wlk_pte_data[90]", "wlk_pte_data[91]", "wlk_pte_data[92]", "wlk_pte_data[93]", "wlk_pte_data[94]", "wlk_pte_data[95]", "wlk_pte_data[96]", "wlk_pte_data[97]", "wlk_pte_data[98]", "wlk_pte_data[99]", "wlk_pte_data[100]", "wlk_pte_data[101]", "wlk_pte_data[102]", "wlk_pte_data[103]", "wlk_pte_data[104]", "wlk_pte_data[105]", "wlk_pte_data[106]", "wlk_pte_data[107]", "wlk_pte_data[108]", "wlk_pte_data[109]", "wlk_pte_data[110]", "wlk_pte_data[111]", "wlk_pte_data[112]", "wlk_pte_data[113]", "wlk_pte_data[114]", "wlk_pte_data[115]", "wlk_pte_data[116]", "wlk_pte_data[117]", "wlk_pte_data[118]", "wlk_pte_data[119]", "wlk_pte_data[120]", "wlk_pte_data[121]", "wlk_pte_data[122]", "wlk_pte_data[123]", "wlk_pte_data[124]", "wlk_pte_data[125]", "wlk_pte_data[126]", "wlk_pte_data[127]"]
reason = "reserved bits of the PTE return word, ignored by the block"

[[allow]]
what   = "constant_output"
names  = ["wlk_req_data[49]", "wlk_req_data[50]", "wlk_req_data[51]", "wlk_req_data[52]", "wlk_req_data[53]", "wlk_req_data[54]", "wlk_req_data[55]", "wlk_req_data[56]", "wlk_req_data[57]", "wlk_req_data[58]", "wlk_req_data[59]", "wlk_req_data[60]", "wlk_req_data[61]", "wlk_req_data[62]", "wlk_req_data[63]"]
reason = "reserved bits of the walk request word, driven low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a slave acts on NONSEQ and SEQ alike and ignores IDLE and BUSY, so only bit 1 is read"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Bump points on the M9 straps, three to each 16 um pad. They are written
# by flow/scripts/top_bumps.tcl into build/pnr/wooler_tlb/bumps.toml, and
# `make top-bumps` writes them again after a change of the top grid.
[power]
sources.VDD = [
  ["M9", 29.280, 3.000], ["M9", 29.280, 10.000], ["M9", 29.280, 17.000], ["M9", 29.280, 39.000],
  ["M9", 29.280, 46.000], ["M9", 29.280, 53.000], ["M9", 29.280, 75.000], ["M9", 29.280, 82.000],
  ["M9", 29.280, 89.000], ["M9", 29.280, 111.000], ["M9", 29.280, 118.000], ["M9", 29.280, 125.000],
  ["M9", 29.280, 147.000], ["M9", 29.280, 154.000], ["M9", 29.280, 161.000], ["M9", 29.280, 183.000],
  ["M9", 29.280, 190.000], ["M9", 29.280, 197.000], ["M9", 50.880, 3.000], ["M9", 50.880, 10.000],
  ["M9", 50.880, 17.000], ["M9", 50.880, 39.000], ["M9", 50.880, 46.000], ["M9", 50.880, 53.000],
  ["M9", 50.880, 75.000], ["M9", 50.880, 82.000], ["M9", 50.880, 89.000], ["M9", 50.880, 111.000],
  ["M9", 50.880, 118.000], ["M9", 50.880, 125.000], ["M9", 50.880, 147.000], ["M9", 50.880, 154.000],
  ["M9", 50.880, 161.000], ["M9", 50.880, 183.000], ["M9", 50.880, 190.000], ["M9", 50.880, 197.000],
  ["M9", 72.480, 3.000], ["M9", 72.480, 10.000], ["M9", 72.480, 17.000], ["M9", 72.480, 39.000],
  ["M9", 72.480, 46.000], ["M9", 72.480, 53.000], ["M9", 72.480, 75.000], ["M9", 72.480, 82.000],
  ["M9", 72.480, 89.000], ["M9", 72.480, 111.000], ["M9", 72.480, 118.000], ["M9", 72.480, 125.000],
  ["M9", 72.480, 147.000], ["M9", 72.480, 154.000], ["M9", 72.480, 161.000], ["M9", 72.480, 183.000],
  ["M9", 72.480, 190.000], ["M9", 72.480, 197.000], ["M9", 94.080, 3.000], ["M9", 94.080, 10.000],
  ["M9", 94.080, 17.000], ["M9", 94.080, 39.000], ["M9", 94.080, 46.000], ["M9", 94.080, 53.000],
  ["M9", 94.080, 75.000], ["M9", 94.080, 82.000], ["M9", 94.080, 89.000], ["M9", 94.080, 111.000],
  ["M9", 94.080, 118.000], ["M9", 94.080, 125.000], ["M9", 94.080, 147.000], ["M9", 94.080, 154.000],
  ["M9", 94.080, 161.000], ["M9", 94.080, 183.000], ["M9", 94.080, 190.000], ["M9", 94.080, 197.000],
  ["M9", 115.680, 3.000], ["M9", 115.680, 10.000], ["M9", 115.680, 17.000], ["M9", 115.680, 39.000],
  ["M9", 115.680, 46.000], ["M9", 115.680, 53.000], ["M9", 115.680, 75.000], ["M9", 115.680, 82.000],
  ["M9", 115.680, 89.000], ["M9", 115.680, 111.000], ["M9", 115.680, 118.000], ["M9", 115.680, 125.000],
  ["M9", 115.680, 147.000], ["M9", 115.680, 154.000], ["M9", 115.680, 161.000], ["M9", 115.680, 183.000],
  ["M9", 115.680, 190.000], ["M9", 115.680, 197.000], ["M9", 137.280, 3.000], ["M9", 137.280, 10.000],
  ["M9", 137.280, 17.000], ["M9", 137.280, 39.000], ["M9", 137.280, 46.000], ["M9", 137.280, 53.000],
  ["M9", 137.280, 75.000], ["M9", 137.280, 82.000], ["M9", 137.280, 89.000], ["M9", 137.280, 111.000],
  ["M9", 137.280, 118.000], ["M9", 137.280, 125.000], ["M9", 137.280, 147.000], ["M9", 137.280, 154.000],
  ["M9", 137.280, 161.000], ["M9", 137.280, 183.000], ["M9", 137.280, 190.000], ["M9", 137.280, 197.000],
  ["M9", 158.880, 3.000], ["M9", 158.880, 10.000], ["M9", 158.880, 17.000], ["M9", 158.880, 39.000],
  ["M9", 158.880, 46.000], ["M9", 158.880, 53.000], ["M9", 158.880, 75.000], ["M9", 158.880, 82.000],
  ["M9", 158.880, 89.000], ["M9", 158.880, 111.000], ["M9", 158.880, 118.000], ["M9", 158.880, 125.000],
  ["M9", 158.880, 147.000], ["M9", 158.880, 154.000], ["M9", 158.880, 161.000], ["M9", 158.880, 183.000],
  ["M9", 158.880, 190.000], ["M9", 158.880, 197.000], ["M9", 180.480, 3.000], ["M9", 180.480, 10.000],
  ["M9", 180.480, 17.000], ["M9", 180.480, 39.000], ["M9", 180.480, 46.000], ["M9", 180.480, 53.000],
  ["M9", 180.480, 75.000], ["M9", 180.480, 82.000], ["M9", 180.480, 89.000], ["M9", 180.480, 111.000],
  ["M9", 180.480, 118.000], ["M9", 180.480, 125.000], ["M9", 180.480, 147.000], ["M9", 180.480, 154.000],
  ["M9", 180.480, 161.000], ["M9", 180.480, 183.000], ["M9", 180.480, 190.000], ["M9", 180.480, 197.000],
  ["M9", 202.080, 3.000], ["M9", 202.080, 10.000], ["M9", 202.080, 17.000], ["M9", 202.080, 39.000],
  ["M9", 202.080, 46.000], ["M9", 202.080, 53.000], ["M9", 202.080, 75.000], ["M9", 202.080, 82.000],
  ["M9", 202.080, 89.000], ["M9", 202.080, 111.000], ["M9", 202.080, 118.000], ["M9", 202.080, 125.000],
  ["M9", 202.080, 147.000], ["M9", 202.080, 154.000], ["M9", 202.080, 161.000], ["M9", 202.080, 183.000],
  ["M9", 202.080, 190.000], ["M9", 202.080, 197.000], ["M9", 223.680, 3.000], ["M9", 223.680, 10.000],
  ["M9", 223.680, 17.000], ["M9", 223.680, 39.000], ["M9", 223.680, 46.000], ["M9", 223.680, 53.000],
  ["M9", 223.680, 75.000], ["M9", 223.680, 82.000], ["M9", 223.680, 89.000], ["M9", 223.680, 111.000],
  ["M9", 223.680, 118.000], ["M9", 223.680, 125.000], ["M9", 223.680, 147.000], ["M9", 223.680, 154.000],
  ["M9", 223.680, 161.000], ["M9", 223.680, 183.000], ["M9", 223.680, 190.000], ["M9", 223.680, 197.000],
  ["M9", 245.280, 3.000], ["M9", 245.280, 10.000], ["M9", 245.280, 17.000], ["M9", 245.280, 39.000],
  ["M9", 245.280, 46.000], ["M9", 245.280, 53.000], ["M9", 245.280, 75.000], ["M9", 245.280, 82.000],
  ["M9", 245.280, 89.000], ["M9", 245.280, 111.000], ["M9", 245.280, 118.000], ["M9", 245.280, 125.000],
  ["M9", 245.280, 147.000], ["M9", 245.280, 154.000], ["M9", 245.280, 161.000], ["M9", 245.280, 183.000],
  ["M9", 245.280, 190.000], ["M9", 245.280, 197.000], ["M9", 266.880, 3.000], ["M9", 266.880, 10.000],
  ["M9", 266.880, 17.000], ["M9", 266.880, 39.000], ["M9", 266.880, 46.000], ["M9", 266.880, 53.000],
  ["M9", 266.880, 75.000], ["M9", 266.880, 82.000], ["M9", 266.880, 89.000], ["M9", 266.880, 111.000],
  ["M9", 266.880, 118.000], ["M9", 266.880, 125.000], ["M9", 266.880, 147.000], ["M9", 266.880, 154.000],
  ["M9", 266.880, 161.000], ["M9", 266.880, 183.000], ["M9", 266.880, 190.000], ["M9", 266.880, 197.000],
  ["M9", 288.480, 3.000], ["M9", 288.480, 10.000], ["M9", 288.480, 17.000], ["M9", 288.480, 39.000],
  ["M9", 288.480, 46.000], ["M9", 288.480, 53.000], ["M9", 288.480, 75.000], ["M9", 288.480, 82.000],
  ["M9", 288.480, 89.000], ["M9", 288.480, 111.000], ["M9", 288.480, 118.000], ["M9", 288.480, 125.000],
  ["M9", 288.480, 147.000], ["M9", 288.480, 154.000], ["M9", 288.480, 161.000], ["M9", 288.480, 183.000],
  ["M9", 288.480, 190.000], ["M9", 288.480, 197.000], ["M9", 310.080, 3.000], ["M9", 310.080, 10.000],
  ["M9", 310.080, 17.000], ["M9", 310.080, 39.000], ["M9", 310.080, 46.000], ["M9", 310.080, 53.000],
  ["M9", 310.080, 75.000], ["M9", 310.080, 82.000], ["M9", 310.080, 89.000], ["M9", 310.080, 111.000],
  ["M9", 310.080, 118.000], ["M9", 310.080, 125.000], ["M9", 310.080, 147.000], ["M9", 310.080, 154.000],
  ["M9", 310.080, 161.000], ["M9", 310.080, 183.000], ["M9", 310.080, 190.000], ["M9", 310.080, 197.000],
  ["M9", 331.680, 3.000], ["M9", 331.680, 10.000], ["M9", 331.680, 17.000], ["M9", 331.680, 39.000],
  ["M9", 331.680, 46.000], ["M9", 331.680, 53.000], ["M9", 331.680, 75.000], ["M9", 331.680, 82.000],
  ["M9", 331.680, 89.000], ["M9", 331.680, 111.000], ["M9", 331.680, 118.000], ["M9", 331.680, 125.000],
  ["M9", 331.680, 147.000], ["M9", 331.680, 154.000], ["M9", 331.680, 161.000], ["M9", 331.680, 183.000],
  ["M9", 331.680, 190.000], ["M9", 331.680, 197.000], ["M9", 353.280, 3.000], ["M9", 353.280, 10.000],
  ["M9", 353.280, 17.000], ["M9", 353.280, 39.000], ["M9", 353.280, 46.000], ["M9", 353.280, 53.000],
  ["M9", 353.280, 75.000], ["M9", 353.280, 82.000], ["M9", 353.280, 89.000], ["M9", 353.280, 111.000],
  ["M9", 353.280, 118.000], ["M9", 353.280, 125.000], ["M9", 353.280, 147.000], ["M9", 353.280, 154.000],
  ["M9", 353.280, 161.000], ["M9", 353.280, 183.000], ["M9", 353.280, 190.000], ["M9", 353.280, 197.000],
]
sources.VSS = [
  ["M9", 26.680, 212.230], ["M9", 26.680, 219.230], ["M9", 26.680, 226.230], ["M9", 26.680, 176.230],
  ["M9", 26.680, 183.230], ["M9", 26.680, 190.230], ["M9", 26.680, 140.230], ["M9", 26.680, 147.230],
  ["M9", 26.680, 154.230], ["M9", 26.680, 104.230], ["M9", 26.680, 111.230], ["M9", 26.680, 118.230],
  ["M9", 26.680, 68.230], ["M9", 26.680, 75.230], ["M9", 26.680, 82.230], ["M9", 26.680, 32.230],
  ["M9", 26.680, 39.230], ["M9", 26.680, 46.230], ["M9", 48.280, 212.230], ["M9", 48.280, 219.230],
  ["M9", 48.280, 226.230], ["M9", 48.280, 176.230], ["M9", 48.280, 183.230], ["M9", 48.280, 190.230],
  ["M9", 48.280, 140.230], ["M9", 48.280, 147.230], ["M9", 48.280, 154.230], ["M9", 48.280, 104.230],
  ["M9", 48.280, 111.230], ["M9", 48.280, 118.230], ["M9", 48.280, 68.230], ["M9", 48.280, 75.230],
  ["M9", 48.280, 82.230], ["M9", 48.280, 32.230], ["M9", 48.280, 39.230], ["M9", 48.280, 46.230],
  ["M9", 69.880, 212.230], ["M9", 69.880, 219.230], ["M9", 69.880, 226.230], ["M9", 69.880, 176.230],
  ["M9", 69.880, 183.230], ["M9", 69.880, 190.230], ["M9", 69.880, 140.230], ["M9", 69.880, 147.230],
  ["M9", 69.880, 154.230], ["M9", 69.880, 104.230], ["M9", 69.880, 111.230], ["M9", 69.880, 118.230],
  ["M9", 69.880, 68.230], ["M9", 69.880, 75.230], ["M9", 69.880, 82.230], ["M9", 69.880, 32.230],
  ["M9", 69.880, 39.230], ["M9", 69.880, 46.230], ["M9", 91.480, 212.230], ["M9", 91.480, 219.230],
  ["M9", 91.480, 226.230], ["M9", 91.480, 176.230], ["M9", 91.480, 183.230], ["M9", 91.480, 190.230],
  ["M9", 91.480, 140.230], ["M9", 91.480, 147.230], ["M9", 91.480, 154.230], ["M9", 91.480, 104.230],
  ["M9", 91.480, 111.230], ["M9", 91.480, 118.230], ["M9", 91.480, 68.230], ["M9", 91.480, 75.230],
  ["M9", 91.480, 82.230], ["M9", 91.480, 32.230], ["M9", 91.480, 39.230], ["M9", 91.480, 46.230],
  ["M9", 113.080, 212.230], ["M9", 113.080, 219.230], ["M9", 113.080, 226.230], ["M9", 113.080, 176.230],
  ["M9", 113.080, 183.230], ["M9", 113.080, 190.230], ["M9", 113.080, 140.230], ["M9", 113.080, 147.230],
  ["M9", 113.080, 154.230], ["M9", 113.080, 104.230], ["M9", 113.080, 111.230], ["M9", 113.080, 118.230],
  ["M9", 113.080, 68.230], ["M9", 113.080, 75.230], ["M9", 113.080, 82.230], ["M9", 113.080, 32.230],
  ["M9", 113.080, 39.230], ["M9", 113.080, 46.230], ["M9", 134.680, 212.230], ["M9", 134.680, 219.230],
  ["M9", 134.680, 226.230], ["M9", 134.680, 176.230], ["M9", 134.680, 183.230], ["M9", 134.680, 190.230],
  ["M9", 134.680, 140.230], ["M9", 134.680, 147.230], ["M9", 134.680, 154.230], ["M9", 134.680, 104.230],
  ["M9", 134.680, 111.230], ["M9", 134.680, 118.230], ["M9", 134.680, 68.230], ["M9", 134.680, 75.230],
  ["M9", 134.680, 82.230], ["M9", 134.680, 32.230], ["M9", 134.680, 39.230], ["M9", 134.680, 46.230],
  ["M9", 156.280, 212.230], ["M9", 156.280, 219.230], ["M9", 156.280, 226.230], ["M9", 156.280, 176.230],
  ["M9", 156.280, 183.230], ["M9", 156.280, 190.230], ["M9", 156.280, 140.230], ["M9", 156.280, 147.230],
  ["M9", 156.280, 154.230], ["M9", 156.280, 104.230], ["M9", 156.280, 111.230], ["M9", 156.280, 118.230],
  ["M9", 156.280, 68.230], ["M9", 156.280, 75.230], ["M9", 156.280, 82.230], ["M9", 156.280, 32.230],
  ["M9", 156.280, 39.230], ["M9", 156.280, 46.230], ["M9", 177.880, 212.230], ["M9", 177.880, 219.230],
  ["M9", 177.880, 226.230], ["M9", 177.880, 176.230], ["M9", 177.880, 183.230], ["M9", 177.880, 190.230],
  ["M9", 177.880, 140.230], ["M9", 177.880, 147.230], ["M9", 177.880, 154.230], ["M9", 177.880, 104.230],
  ["M9", 177.880, 111.230], ["M9", 177.880, 118.230], ["M9", 177.880, 68.230], ["M9", 177.880, 75.230],
  ["M9", 177.880, 82.230], ["M9", 177.880, 32.230], ["M9", 177.880, 39.230], ["M9", 177.880, 46.230],
  ["M9", 199.480, 212.230], ["M9", 199.480, 219.230], ["M9", 199.480, 226.230], ["M9", 199.480, 176.230],
  ["M9", 199.480, 183.230], ["M9", 199.480, 190.230], ["M9", 199.480, 140.230], ["M9", 199.480, 147.230],
  ["M9", 199.480, 154.230], ["M9", 199.480, 104.230], ["M9", 199.480, 111.230], ["M9", 199.480, 118.230],
  ["M9", 199.480, 68.230], ["M9", 199.480, 75.230], ["M9", 199.480, 82.230], ["M9", 199.480, 32.230],
  ["M9", 199.480, 39.230], ["M9", 199.480, 46.230], ["M9", 221.080, 212.230], ["M9", 221.080, 219.230],
  ["M9", 221.080, 226.230], ["M9", 221.080, 176.230], ["M9", 221.080, 183.230], ["M9", 221.080, 190.230],
  ["M9", 221.080, 140.230], ["M9", 221.080, 147.230], ["M9", 221.080, 154.230], ["M9", 221.080, 104.230],
  ["M9", 221.080, 111.230], ["M9", 221.080, 118.230], ["M9", 221.080, 68.230], ["M9", 221.080, 75.230],
  ["M9", 221.080, 82.230], ["M9", 221.080, 32.230], ["M9", 221.080, 39.230], ["M9", 221.080, 46.230],
  ["M9", 242.680, 212.230], ["M9", 242.680, 219.230], ["M9", 242.680, 226.230], ["M9", 242.680, 176.230],
  ["M9", 242.680, 183.230], ["M9", 242.680, 190.230], ["M9", 242.680, 140.230], ["M9", 242.680, 147.230],
  ["M9", 242.680, 154.230], ["M9", 242.680, 104.230], ["M9", 242.680, 111.230], ["M9", 242.680, 118.230],
  ["M9", 242.680, 68.230], ["M9", 242.680, 75.230], ["M9", 242.680, 82.230], ["M9", 242.680, 32.230],
  ["M9", 242.680, 39.230], ["M9", 242.680, 46.230], ["M9", 264.280, 212.230], ["M9", 264.280, 219.230],
  ["M9", 264.280, 226.230], ["M9", 264.280, 176.230], ["M9", 264.280, 183.230], ["M9", 264.280, 190.230],
  ["M9", 264.280, 140.230], ["M9", 264.280, 147.230], ["M9", 264.280, 154.230], ["M9", 264.280, 104.230],
  ["M9", 264.280, 111.230], ["M9", 264.280, 118.230], ["M9", 264.280, 68.230], ["M9", 264.280, 75.230],
  ["M9", 264.280, 82.230], ["M9", 264.280, 32.230], ["M9", 264.280, 39.230], ["M9", 264.280, 46.230],
  ["M9", 285.880, 212.230], ["M9", 285.880, 219.230], ["M9", 285.880, 226.230], ["M9", 285.880, 176.230],
  ["M9", 285.880, 183.230], ["M9", 285.880, 190.230], ["M9", 285.880, 140.230], ["M9", 285.880, 147.230],
  ["M9", 285.880, 154.230], ["M9", 285.880, 104.230], ["M9", 285.880, 111.230], ["M9", 285.880, 118.230],
  ["M9", 285.880, 68.230], ["M9", 285.880, 75.230], ["M9", 285.880, 82.230], ["M9", 285.880, 32.230],
  ["M9", 285.880, 39.230], ["M9", 285.880, 46.230], ["M9", 307.480, 212.230], ["M9", 307.480, 219.230],
  ["M9", 307.480, 226.230], ["M9", 307.480, 176.230], ["M9", 307.480, 183.230], ["M9", 307.480, 190.230],
  ["M9", 307.480, 140.230], ["M9", 307.480, 147.230], ["M9", 307.480, 154.230], ["M9", 307.480, 104.230],
  ["M9", 307.480, 111.230], ["M9", 307.480, 118.230], ["M9", 307.480, 68.230], ["M9", 307.480, 75.230],
  ["M9", 307.480, 82.230], ["M9", 307.480, 32.230], ["M9", 307.480, 39.230], ["M9", 307.480, 46.230],
  ["M9", 329.080, 212.230], ["M9", 329.080, 219.230], ["M9", 329.080, 226.230], ["M9", 329.080, 176.230],
  ["M9", 329.080, 183.230], ["M9", 329.080, 190.230], ["M9", 329.080, 140.230], ["M9", 329.080, 147.230],
  ["M9", 329.080, 154.230], ["M9", 329.080, 104.230], ["M9", 329.080, 111.230], ["M9", 329.080, 118.230],
  ["M9", 329.080, 68.230], ["M9", 329.080, 75.230], ["M9", 329.080, 82.230], ["M9", 329.080, 32.230],
  ["M9", 329.080, 39.230], ["M9", 329.080, 46.230], ["M9", 350.680, 212.230], ["M9", 350.680, 219.230],
  ["M9", 350.680, 226.230], ["M9", 350.680, 176.230], ["M9", 350.680, 183.230], ["M9", 350.680, 190.230],
  ["M9", 350.680, 140.230], ["M9", 350.680, 147.230], ["M9", 350.680, 154.230], ["M9", 350.680, 104.230],
  ["M9", 350.680, 111.230], ["M9", 350.680, 118.230], ["M9", 350.680, 68.230], ["M9", 350.680, 75.230],
  ["M9", 350.680, 82.230], ["M9", 350.680, 32.230], ["M9", 350.680, 39.230], ["M9", 350.680, 46.230],
]

# ------------------------------------------------------------------------
# A1 targets
# ------------------------------------------------------------------------

# The A1 repair starts from the repaired A0 top, with the partitions'
# A1 layouts in place of their A0 ones. Tree, macros, ports, pins and
# outline stay, and the netlist changes only by sizes, Vt swaps and buffers.
[frozen]
start  = "$build/pnr/wooler_tlb/results/5_route_repaired.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "A1 is a hold and transition repair on the routed A0 top"

# A1 hold uncertainty in both modes. The 100 ps data transition limit is
# set by the A1 constraints alone, since the included limits already give
# max_slew_ns and an included value can't be replaced.
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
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
