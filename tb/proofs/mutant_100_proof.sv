// ---------------------------------------------------------------------------
// mutant_100_proof.sv
// Allocator and sequencer against the unreset alloc_done mutant
// ---------------------------------------------------------------------------

module mutant_100_proof
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [2:0]           opcode,
  input  logic [CTX_W-1:0]     ctx,
  input  logic [VA_W-1:16]     va,
  input  logic [LINE_W:0]      alloc,
  input  logic [NUM_BANKS-1:0] slot_take,
  input  logic                 poison_busy
);

  // =========================================================================
  // Two copies
  // =========================================================================

  typedef struct packed {
    logic                       done;
    logic [NUM_BANKS-1:0]       step_claim;
    logic [NUM_BANKS-1:0]       inv_valid;
    logic [1:0]                 inv_op;
    logic [NUM_BANKS-1:0]       inv_set_en;
    logic [NUM_BANKS*SET_W-1:0] inv_set;
    logic [CTX_W-1:0]           inv_ctx;
    logic [VA_W-1:16]           inv_va;
    logic                       inv_accept;
    logic                       alloc_req;
    logic [CTX_W-1:0]           alloc_index;
    logic [31:0]                alloc_data;
    logic                       ready;
    logic                       alloc_take;
    logic                       take_next;
    logic                       alloc_done;
  } seen_t;

  seen_t base;
  seen_t mutant;

  tlb_fill_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ready       (base.ready),
    .lk_valid    ('0),
    .lk_ctx      ('0),
    .slot_take   (slot_take),
    .refill_ctx  ('0),
    .c_valid     ('0),
    .c_hit       ('0),
    .c_size      ('0),
    .c_compr     ('0),
    .c_ofs       ('0),
    .c_va_line   ('0),
    .a_line      (),
    .entry_enable(),
    .entry_base  (),
    .alloc_take  (base.alloc_take),
    .take_next   (base.take_next),
    .alloc_req   (base.alloc_req),
    .alloc_index (base.alloc_index),
    .alloc_data  (base.alloc_data),
    .alloc_done  (base.alloc_done)
  );

  tlb_inval_seq u_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .opcode     (opcode),
    .ctx        (ctx),
    .va         (va),
    .alloc      (alloc),
    .done       (base.done),
    .alloc_take (base.alloc_take),
    .slot_take  (slot_take),
    .step_claim (base.step_claim),
    .inv_valid  (base.inv_valid),
    .inv_op     (base.inv_op),
    .inv_set_en (base.inv_set_en),
    .inv_set    (base.inv_set),
    .inv_ctx    (base.inv_ctx),
    .inv_va     (base.inv_va),
    .inv_accept (base.inv_accept),
    .poison_busy(poison_busy),
    .alloc_req  (base.alloc_req),
    .alloc_index(base.alloc_index),
    .alloc_data (base.alloc_data),
    .alloc_done (base.alloc_done)
  );

  tlb_fill_alloc_mutant u_alloc_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ready       (mutant.ready),
    .lk_valid    ('0),
    .lk_ctx      ('0),
    .slot_take   (slot_take),
    .refill_ctx  ('0),
    .c_valid     ('0),
    .c_hit       ('0),
    .c_size      ('0),
    .c_compr     ('0),
    .c_ofs       ('0),
    .c_va_line   ('0),
    .a_line      (),
    .entry_enable(),
    .entry_base  (),
    .alloc_take  (mutant.alloc_take),
    .take_next   (mutant.take_next),
    .alloc_req   (mutant.alloc_req),
    .alloc_index (mutant.alloc_index),
    .alloc_data  (mutant.alloc_data),
    .alloc_done  (mutant.alloc_done)
  );

  tlb_inval_seq u_seq_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .opcode     (opcode),
    .ctx        (ctx),
    .va         (va),
    .alloc      (alloc),
    .done       (mutant.done),
    .alloc_take (mutant.alloc_take),
    .slot_take  (slot_take),
    .step_claim (mutant.step_claim),
    .inv_valid  (mutant.inv_valid),
    .inv_op     (mutant.inv_op),
    .inv_set_en (mutant.inv_set_en),
    .inv_set    (mutant.inv_set),
    .inv_ctx    (mutant.inv_ctx),
    .inv_va     (mutant.inv_va),
    .inv_accept (mutant.inv_accept),
    .poison_busy(poison_busy),
    .alloc_req  (mutant.alloc_req),
    .alloc_index(mutant.alloc_index),
    .alloc_data (mutant.alloc_data),
    .alloc_done (mutant.alloc_done)
  );

  // =========================================================================
  // Properties
  // =========================================================================

  // Both copies start in reset, and the reset is free after that
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= 1'b1;
  end

  always_comb begin
    if (!armed) assume (!rst_n);
  end

  // The set counters load at the gap cycle and are judged only on a step.
  // alloc_done itself goes no further than the sequencer, and the check
  // variant judges it too.
  always_ff @(posedge clk) begin
    if (armed) begin
      assert ({base.done, base.step_claim, base.inv_valid, base.inv_op, base.inv_set_en,
               base.inv_ctx, base.inv_va, base.inv_accept, base.alloc_req, base.alloc_index,
               base.alloc_data, base.ready, base.alloc_take, base.take_next}
           == {mutant.done, mutant.step_claim, mutant.inv_valid, mutant.inv_op, mutant.inv_set_en,
               mutant.inv_ctx, mutant.inv_va, mutant.inv_accept, mutant.alloc_req, mutant.alloc_index,
               mutant.alloc_data, mutant.ready, mutant.alloc_take, mutant.take_next});
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (base.inv_valid[b]) begin
          assert (base.inv_set[b*SET_W +: SET_W] == mutant.inv_set[b*SET_W +: SET_W]);
        end
      end
`ifdef SEE_DONE
      assert (base.alloc_done == mutant.alloc_done);
`endif
    end
  end

endmodule
