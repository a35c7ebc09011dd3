// ---------------------------------------------------------------------------
// bank_model.sv
// Behavioural bank for the top's unit testbench
// ---------------------------------------------------------------------------

// A lookup hits when va[40] is low. A hit returns pa = va[46:0], and a miss
// goes to the fill model. Invalidate steps are counted for the testbench.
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
  input  logic                   lk_valid,
  input  logic [PORT_W-1:0]      lk_port,
  input  logic [REQ_W-1:0]       lk_req,
  input  logic                   inv_valid,
  input  logic [1:0]             inv_op,
  input  logic                   inv_set_en,
  input  logic [SET_W-1:0]       inv_set,
  input  logic [CTX_W-1:0]       inv_ctx,
  input  logic [VA_W-1:16]       inv_va,
  input  logic                   rf_valid,
  input  logic                   rf_lp_valid,
  input  logic [CTX_W-1:0]       rf_ctx,
  input  logic [VA_W-1:16]       rf_va,
  input  logic [PPN_W-1:0]       rf_ppn,
  input  logic [KIND_W-1:0]      rf_kind,
  input  logic [PERM_W-1:0]      rf_perm,
  input  logic                   rf_fault,
  input  logic [OFS_W-1:0]       rf_ofs,
  output logic                   c_valid,
  output logic                   c_hit,
  output logic [PORT_W-1:0]      c_port,
  output logic [REQ_W-1:0]       c_req,
  output logic                   c_size,
  output logic                   c_compr,
  output logic [OFS_W-1:0]       c_ofs,
  output logic                   a_valid,
  output logic [PORT_W-1:0]      a_port,
  output logic [RSP_W-1:0]       a_rsp
);

  logic              in_valid;
  logic [PORT_W-1:0] in_port;
  logic [REQ_W-1:0]  in_req;
  logic              b_valid;
  logic [PORT_W-1:0] b_port;
  logic [REQ_W-1:0]  b_req;

  // Step log, read by the testbench
  int                step_count [4];
  int                step_set_en;
  logic [SET_W-1:0]  last_set;
  logic [127:0]      sets_seen;
  int                lookups;
  int                refills;

  initial begin
    step_count  = '{default: 0};
    step_set_en = 0;
    sets_seen   = '0;
    lookups     = 0;
    refills     = 0;
  end

  assign scan_out = '0;
  assign c_size   = 1'b0;
  assign c_compr  = 1'b0;
  assign c_ofs    = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      in_valid <= lk_valid;
      b_valid  <= in_valid;
      c_valid  <= b_valid;
      a_valid <= c_valid & c_hit;
    end
    in_port <= lk_port;
    in_req  <= lk_req;
    b_port  <= in_port;
    b_req   <= in_req;
    c_port <= b_port;
    c_req  <= b_req;
    c_hit  <= ~b_req[40];
    a_port <= c_port;
    a_rsp  <= {c_req[REQ_TAG_LSB +: CTAG_W], 24'd0, 1'b0, 3'd7, 8'd0, 1'b0, c_req[PA_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      step_count[inv_op] <= step_count[inv_op] + 1;
      step_set_en        <= step_set_en + int'(inv_set_en);
      last_set           <= inv_set;
      sets_seen[inv_set] <= 1'b1;
    end
    if (lk_valid) begin
      lookups <= lookups + 1;
    end
    if (rf_valid) begin
      refills <= refills + 1;
    end
  end

  // Unused in the model
  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, inv_ctx, inv_va, rf_lp_valid, rf_ctx, rf_va, rf_ppn,
                           rf_kind, rf_perm, rf_fault, rf_ofs};

endmodule
