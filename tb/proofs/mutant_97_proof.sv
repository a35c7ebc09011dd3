// ---------------------------------------------------------------------------
// mutant_97_proof.sv
// Walker link against its skid-buffer mutant, in context
// ---------------------------------------------------------------------------

module mutant_97_proof
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              async_rst_n,
  input  logic              wq_valid,
  input  logic [WREQ_W-1:0] wq_data,
  input  logic              wlk_req_ready,
  input  logic              wlk_pte_valid,
  input  logic [PTE_W-1:0]  wlk_pte_data,
  input  logic              pte_outstanding,
  input  logic              alloc_req,
  input  logic              any_take
);

  // =========================================================================
  // Resets
  // =========================================================================

  logic       alive;
  logic [1:0] copies;

  tlb_reset_sync #(
    .COPIES (2)
  ) u_reset (
    .clk          (clk),
    .async_rst_n  (async_rst_n),
    .synced_rst_n (alive),
    .rst_n        (copies)
  );

  // =========================================================================
  // Allocator takes and core ready
  // =========================================================================

  logic                        fill_ready;
  logic                        alloc_take;
  logic                        alloc_next;
  logic                        alloc_done;
  logic [NUM_BANKS*LINE_W-1:0] a_line;
  logic [NUM_BANKS-1:0]        entry_enable;
  logic [NUM_BANKS*LINE_W-1:0] entry_base;
  logic                        take_next;
  logic                        core_ready;

  tlb_fill_alloc u_alloc (
    .clk         (clk),
    .rst_n       (copies[1]),
    .scan_en     (1'b0),
    .ready       (fill_ready),
    .lk_valid    ('0),
    .lk_ctx      ('0),
    .slot_take   ('0),
    .refill_ctx  ('0),
    .c_valid     ('0),
    .c_hit       ('0),
    .c_size      ('0),
    .c_compr     ('0),
    .c_ofs       ('0),
    .c_va_line   ('0),
    .a_line      (a_line),
    .entry_enable(entry_enable),
    .entry_base  (entry_base),
    .alloc_take  (alloc_take),
    .take_next   (alloc_next),
    .alloc_req   (alloc_req),
    .alloc_index ('0),
    .alloc_data  ('0),
    .alloc_done  (alloc_done)
  );

  // The check variant lets a take come in any cycle, ready from the start
`ifdef ANY_TAKE
  assign take_next = any_take;

  always_ff @(posedge clk) begin
    core_ready <= copies[0];
  end
`else
  assign take_next = alloc_next;

  always_ff @(posedge clk) begin
    if (!copies[0]) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= fill_ready;
    end
  end
`endif

  // =========================================================================
  // Fill PTE buffer and slot
  // =========================================================================

  logic             pte_valid;
  logic [PTE_W-1:0] pte_data;
  logic             pte_credit;
  logic             head_valid;
  logic [64:0]      head_data;
  logic             head_pop;
  logic             slot_valid;
  logic             firing;
  logic             slot_hold;
  logic             pte_go;
  logic             slot_valid_next;

  tlb_fill_pte u_fill_pte (
    .clk       (clk),
    .rst_n     (copies[1]),
    .scan_en   (1'b0),
    .pte_valid (pte_valid),
    .pte_data  (pte_data[64:0]),
    .pte_credit(pte_credit),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_pop  (head_pop)
  );

  // PTE decode of tlb_fill_walks. Whether the head's walk is outstanding is
  // left free, which covers every mix of answered and stray PTEs.
  assign slot_hold       = slot_valid & ~firing;
  assign pte_go          = head_valid & pte_outstanding & ~slot_hold;
  assign head_pop        = pte_go | (head_valid & ~pte_outstanding);
  assign slot_valid_next = pte_go | slot_hold;

  always_ff @(posedge clk) begin
    if (!copies[1]) begin
      slot_valid <= 1'b0;
      firing     <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      firing     <= slot_valid_next & ~take_next;
    end
  end

  // =========================================================================
  // Walker links
  // =========================================================================

  logic             wq_credit_mutant;
  logic             pte_valid_mutant;
  logic [PTE_W-1:0] pte_data_mutant;
  logic             wq_credit;
  logic             req_valid;
  logic             req_valid_mutant;
  logic [WREQ_W-1:0] req_data;
  logic [WREQ_W-1:0] req_data_mutant;
  logic             pte_ready;
  logic             pte_ready_mutant;

  tlb_walker_link u_link (
    .clk          (clk),
    .rst_n        (copies[0]),
    .scan_en      (1'b0),
    .alive        (alive),
    .enable       (core_ready & alive),
    .wq_valid     (wq_valid),
    .wq_data      (wq_data),
    .wq_credit    (wq_credit),
    .pte_valid    (pte_valid),
    .pte_data     (pte_data),
    .pte_credit   (pte_credit),
    .wlk_req_valid(req_valid),
    .wlk_req_ready(wlk_req_ready),
    .wlk_req_data (req_data),
    .wlk_pte_valid(wlk_pte_valid),
    .wlk_pte_ready(pte_ready),
    .wlk_pte_data (wlk_pte_data)
  );

  // The fill sees the original link alone, which holds up to the first
  // difference
  tlb_walker_link_mutant u_link_mutant (
    .clk          (clk),
    .rst_n        (copies[0]),
    .scan_en      (1'b0),
    .alive        (alive),
    .enable       (core_ready & alive),
    .wq_valid     (wq_valid),
    .wq_data      (wq_data),
    .wq_credit    (wq_credit_mutant),
    .pte_valid    (pte_valid_mutant),
    .pte_data     (pte_data_mutant),
    .pte_credit   (pte_credit),
    .wlk_req_valid(req_valid_mutant),
    .wlk_req_ready(wlk_req_ready),
    .wlk_req_data (req_data_mutant),
    .wlk_pte_valid(wlk_pte_valid),
    .wlk_pte_ready(pte_ready_mutant),
    .wlk_pte_data (wlk_pte_data)
  );

  // =========================================================================
  // Properties
  // =========================================================================

  // Reset for the first four edges, then free
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges < 3'd4) assume (!async_rst_n);
  end

  // Data words count only with their valid
  always_ff @(posedge clk) begin
    if (edges == 3'd7) begin
      assert (pte_ready == pte_ready_mutant);
      assert (pte_valid == pte_valid_mutant);
      assert (!pte_valid || pte_data == pte_data_mutant);
      assert (req_valid == req_valid_mutant);
      assert (!req_valid || req_data == req_data_mutant);
      assert (wq_credit == wq_credit_mutant);
    end
  end

endmodule
