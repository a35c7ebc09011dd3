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
