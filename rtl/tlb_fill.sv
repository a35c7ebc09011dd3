// ---------------------------------------------------------------------------
// tlb_fill.sv
// Miss queue, walks, refills and allocator copies
// ---------------------------------------------------------------------------

module tlb_fill
  import tlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [FILL_CHAINS-1:0]         scan_in,
  output logic [FILL_CHAINS-1:0]         scan_out,

  // Allocator zeroing finished
  output logic                           ready,

  // Allocator address from the X stage, per bank
  input  logic [NUM_BANKS-1:0]           lk_valid,
  input  logic [NUM_BANKS*CTX_W-1:0]     lk_ctx,

  // Stage C results, per bank
  input  logic [NUM_BANKS-1:0]           c_valid,
  input  logic [NUM_BANKS-1:0]           c_hit,
  input  logic [NUM_BANKS*PORT_W-1:0]    c_port,
  input  logic [NUM_BANKS*REQ_W-1:0]     c_req,
  input  logic [NUM_BANKS-1:0]           c_size,
  input  logic [NUM_BANKS-1:0]           c_compr,
  input  logic [NUM_BANKS*OFS_W-1:0]     c_ofs,

  // Comptag line at stage A, per bank
  output logic [NUM_BANKS*LINE_W-1:0]    a_line,

  // Bank slots taken by the fill
  output logic [NUM_BANKS-1:0]           slot_take,
  output logic                           alloc_take,

  // Refill broadcast
  output logic [NUM_BANKS-1:0]           rf_valid,
  output logic                           rf_lp_valid,
  output logic [CTX_W-1:0]               rf_ctx,
  output logic [VA_W-1:16]               rf_va,
  output logic [PPN_W-1:0]               rf_ppn,
  output logic [KIND_W-1:0]              rf_kind,
  output logic [PERM_W-1:0]              rf_perm,
  output logic                           rf_fault,
  output logic [OFS_W-1:0]               rf_ofs,

  // Miss replies, per client port
  output logic [NUM_PORTS-1:0]           reply_valid,
  output logic [NUM_PORTS*RSP_W-1:0]     reply_data,
  input  logic [NUM_PORTS-1:0]           reply_take,

  // Walker link
  output logic                           wq_valid,
  output logic [WREQ_W-1:0]              wq_data,
  input  logic                           wq_credit,
  input  logic                           pte_valid,
  input  logic [PTE_W-1:0]               pte_data,
  output logic                           pte_credit,

  // Commands from the invalidate sequencer
  input  logic                           inv_accept,
  output logic                           poison_busy,
  input  logic                           alloc_req,
  input  logic [CTX_W-1:0]               alloc_index,
  input  logic [31:0]                    alloc_data,
  output logic                           alloc_done,

  // Status
  output logic [7:0]                     drop_count
);

endmodule
