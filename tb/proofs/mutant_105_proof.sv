// ---------------------------------------------------------------------------
// mutant_105_proof.sv
// Command capture and sequencer against the alloc_req state-match mutant
// ---------------------------------------------------------------------------

module mutant_105_proof
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fabric_rst_n,
  input  logic                 request,
  input  logic [2:0]           held_opcode,
  input  logic [CTX_W-1:0]     held_ctx,
  input  logic [VA_W-1:16]     held_va,
  input  logic [LINE_W:0]      held_alloc,
  input  logic                 fill_ready,
  input  logic [7:0]           drop_count,
  input  logic                 alloc_take,
  input  logic [NUM_BANKS-1:0] slot_take,
  input  logic                 poison_busy,
  input  logic                 alloc_done,
  input  logic                 free_start
);

  // =========================================================================
  // Captured command
  // =========================================================================

  // One capture stage serves both sequencers: it reads the unchanged copy's
  // done, which the properties hold equal to the mutant's, so the mutant's
  // own capture stage would behave alike.
  logic               core_start;
  logic               start;
  logic [2:0]         opcode;
  logic [CTX_W-1:0]   ctx;
  logic [VA_W-1:16]   va;
  logic [LINE_W:0]    alloc;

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
  } seen_t;

  seen_t base;
  seen_t mutant;

  tlb_cmd_core u_cmd_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fabric_rst_n (fabric_rst_n),
    .request      (request),
    .held_opcode  (held_opcode),
    .held_ctx     (held_ctx),
    .held_va      (held_va),
    .held_alloc   (held_alloc),
    .acknowledge  (),
    .core_ready   (),
    .dropped_gray (),
    .fill_ready   (fill_ready),
    .drop_count   (drop_count),
    .start        (core_start),
    .opcode       (opcode),
    .ctx          (ctx),
    .va           (va),
    .alloc        (alloc),
    .done         (base.done)
  );

  // The check variant lets a command start in any cycle
`ifdef FREE_START
  assign start = free_start;
`else
  assign start = core_start;
`endif

  // =========================================================================
  // Two sequencers
  // =========================================================================

  tlb_inval_seq u_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .opcode     (opcode),
    .ctx        (ctx),
    .va         (va),
    .alloc      (alloc),
    .done       (base.done),
    .alloc_take (alloc_take),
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
    .alloc_done (alloc_done)
  );

  tlb_inval_seq_mutant u_seq_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .opcode     (opcode),
    .ctx        (ctx),
    .va         (va),
    .alloc      (alloc),
    .done       (mutant.done),
    .alloc_take (alloc_take),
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
    .alloc_done (alloc_done)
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

  // The set counters load at the gap cycle and are judged only on a step
  always_ff @(posedge clk) begin
    if (armed) begin
      assert ({base.done, base.step_claim, base.inv_valid, base.inv_op, base.inv_set_en,
               base.inv_ctx, base.inv_va, base.inv_accept, base.alloc_req, base.alloc_index,
               base.alloc_data}
           == {mutant.done, mutant.step_claim, mutant.inv_valid, mutant.inv_op, mutant.inv_set_en,
               mutant.inv_ctx, mutant.inv_va, mutant.inv_accept, mutant.alloc_req, mutant.alloc_index,
               mutant.alloc_data});
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (base.inv_valid[b]) begin
          assert (base.inv_set[b*SET_W +: SET_W] == mutant.inv_set[b*SET_W +: SET_W]);
        end
      end
    end
  end

endmodule
