// ---------------------------------------------------------------------------
// tlb_walker_link.sv
// Walk request queue and PTE input buffer
// ---------------------------------------------------------------------------

module tlb_walker_link
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              alive,
  input  logic              enable,

  // Walk requests from the fill
  input  logic              wq_valid,
  input  logic [WREQ_W-1:0] wq_data,
  output logic              wq_credit,

  // PTEs to the fill
  output logic              pte_valid,
  output logic [PTE_W-1:0]  pte_data,
  input  logic              pte_credit,

  // Walker link
  output logic              wlk_req_valid,
  input  logic              wlk_req_ready,
  output logic [WREQ_W-1:0] wlk_req_data,
  input  logic              wlk_pte_valid,
  output logic              wlk_pte_ready,
  input  logic [PTE_W-1:0]  wlk_pte_data
);

  // Used parts of the words
  localparam int WREQ_USED = WREQ_ID_LSB + WID_W;
  localparam int PTE_USED  = PTE_OFS_LSB + OFS_W;
  localparam int DEPTH     = 4;

  // -------------------------------------------------------------------------
  // Walk request queue
  // -------------------------------------------------------------------------

  logic [DEPTH-1:0]           entry_valid;
  logic [WREQ_USED-1:0]       entry_data [DEPTH+1];
  logic [DEPTH-1:0]           entry_load;
  logic [DEPTH-1:0]           entry_shift;
  logic [DEPTH-1:0]           push_slot;
  logic [DEPTH-1:0]           entry_valid_next;
  logic [DEPTH-1:0]           entry_clk;
  logic [DEPTH:0]             valid_above;
  logic                       request_sent;
  logic [WREQ_W-WREQ_USED-1:0] wq_data_unused;

  assign wq_data_unused = wq_data[WREQ_W-1:WREQ_USED];
  assign request_sent   = entry_valid[0] & wlk_req_ready;
  assign valid_above    = {1'b0, entry_valid};

  // Entries move toward the head as the head leaves, and a new request
  // goes to the first entry that is free after the move.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_shift[i] = request_sent & valid_above[i+1];
      if (request_sent) begin
        push_slot[i] = entry_valid[i] & ~valid_above[i+1];
      end else if (i == 0) begin
        push_slot[i] = ~entry_valid[i];
      end else begin
        push_slot[i] = ~entry_valid[i] & entry_valid[i-1];
      end
      entry_load[i]       = entry_shift[i] | (wq_valid & push_slot[i]);
      entry_valid_next[i] = (request_sent ? valid_above[i+1] : entry_valid[i]) | (wq_valid & push_slot[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      wq_credit   <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next & {DEPTH{alive}};
      wq_credit   <= request_sent;
    end
  end

  // The entry above the last one is never valid
  assign entry_data[DEPTH] = wq_data[WREQ_USED-1:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WREQ_USED-1:0] word;

    tlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= entry_shift[i] ? entry_data[i+1] : wq_data[WREQ_USED-1:0];
    end

    assign entry_data[i] = word;
  end

  assign wlk_req_valid = entry_valid[0];
  assign wlk_req_data  = {{(WREQ_W-WREQ_USED){1'b0}}, entry_data[0]};

  // -------------------------------------------------------------------------
  // PTE input
  // -------------------------------------------------------------------------

  logic                       pte_head_valid;
  logic [PTE_USED-1:0]        pte_head;
  logic [2:0]                 pte_credits;
  logic                       pte_send;
  logic [PTE_W-PTE_USED-1:0]  pte_data_unused;

  assign pte_data_unused = wlk_pte_data[PTE_W-1:PTE_USED];

  tlb_skid_buffer #(
    .WIDTH (PTE_USED)
  ) u_pte_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .in_valid   (wlk_pte_valid),
    .in_ready   (wlk_pte_ready),
    .in_data    (wlk_pte_data[PTE_USED-1:0]),
    .pop        (pte_send),
    .head_valid (pte_head_valid),
    .head_data  (pte_head)
  );

  // Four credits for the fill's PTE buffer
  assign pte_send  = pte_head_valid & (pte_credits != 3'd0);
  assign pte_valid = pte_send;
  assign pte_data  = {{(PTE_W-PTE_USED){1'b0}}, pte_head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pte_credits <= 3'd4;
    end else begin
      pte_credits <= pte_credits - 3'(pte_send) + 3'(pte_credit);
    end
  end

endmodule
