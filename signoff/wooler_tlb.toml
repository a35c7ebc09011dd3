# ------------------------------------------------------------------------
# wooler_tlb.toml
# Top-level sign-off configuration
# ------------------------------------------------------------------------

include = "signoff/wooler_tlb.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/wooler_tlb/netlist.v"
def   = "build/pnr/wooler_tlb/final.def"
gds   = "build/pnr/wooler_tlb/final.gds"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wooler_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wooler_tlb_shift.sdc"]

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
name = "tlb_bank"
lef  = "build/views/tlb_bank/tlb_bank.lef"
gds  = "build/pnr/tlb_bank/final.gds"
lib  = { slow = "build/views/tlb_bank/tlb_bank_slow.lib", typical = "build/views/tlb_bank/tlb_bank_typical.lib", fast = "build/views/tlb_bank/tlb_bank_fast.lib" }

[[macro]]
name = "tlb_fill"
lef  = "build/views/tlb_fill/tlb_fill.lef"
gds  = "build/pnr/tlb_fill/final.gds"
lib  = { slow = "build/views/tlb_fill/tlb_fill_slow.lib", typical = "build/views/tlb_fill/tlb_fill_typical.lib", fast = "build/views/tlb_fill/tlb_fill_fast.lib" }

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
