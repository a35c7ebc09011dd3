// ---------------------------------------------------------------------------
// tlb_bank.sv
// One L2 TLB bank: 4-way array, large pages, PLRU
// ---------------------------------------------------------------------------

module tlb_bank
  import tlb_pkg::*;
#(
  parameter int LP_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // Lookup from the X stage
  input  logic                   lk_valid,
  input  logic [PORT_W-1:0]      lk_port,
  input  logic [REQ_W-1:0]       lk_req,

  // Invalidate step from the X stage
  input  logic                   inv_valid,
  input  logic [1:0]             inv_op,
  input  logic                   inv_set_en,
  input  logic [SET_W-1:0]       inv_set,
  input  logic [CTX_W-1:0]       inv_ctx,
  input  logic [VA_W-1:16]       inv_va,

  // Refill from the fill
  input  logic                   rf_valid,
  input  logic                   rf_lp_valid,
  input  logic [CTX_W-1:0]       rf_ctx,
  input  logic [VA_W-1:16]       rf_va,
  input  logic [PPN_W-1:0]       rf_ppn,
  input  logic [KIND_W-1:0]      rf_kind,
  input  logic [PERM_W-1:0]      rf_perm,
  input  logic                   rf_fault,
  input  logic [OFS_W-1:0]       rf_ofs,

  // Stage C result, to the fill and the top
  output logic                   c_valid,
  output logic                   c_hit,
  output logic [PORT_W-1:0]      c_port,
  output logic [REQ_W-1:0]       c_req,
  output logic                   c_size,
  output logic                   c_compr,
  output logic [OFS_W-1:0]       c_ofs,

  // Stage A response, to the response crossbar
  output logic                   a_valid,
  output logic [PORT_W-1:0]      a_port,
  output logic [RSP_W-1:0]       a_rsp
);

endmodule
