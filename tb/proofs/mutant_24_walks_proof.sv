// ---------------------------------------------------------------------------
// mutant_24_walks_proof.sv
// Walk table: an open walk is never free
// ---------------------------------------------------------------------------

// First half of the proof of mutant 24 of the fill's draw. The walk table
// frees a walk only once it is closed and no miss lands on it, so it never
// shows free to the miss intake a walk that is open. Nor does it show free,
// unless the reset acted at the edge between, a walk that in the cycle
// before was allocated, open, or not free and landed on by a miss. Every
// input is free in every cycle, the reset included.

module mutant_24_walks_proof
  import tlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [NUM_BANKS-1:0]                  miss_valid,
  input  logic [NUM_BANKS-1:0]                  miss_new,
  input  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_walk,
  input  logic [NUM_BANKS-1:0][43:0]            miss_key,
  input  logic                                  drain_valid,
  input  logic [WID_W-1:0]                      drain_walk_id,
  input  logic                                  head_valid,
  input  logic [64:0]                           head_data,
  input  logic                                  take_next,
  input  logic [NUM_BANKS-1:0]                  entry_enable,
  input  logic [NUM_BANKS*LINE_W-1:0]           entry_base,
  input  logic                                  wq_credit,
  input  logic                                  inv_accept
);

  logic [MQ_ENTRIES-1:0] walk_open;
  logic [MQ_ENTRIES-1:0] walk_free;

  tlb_fill_walks u_walks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .miss_valid    (miss_valid),
    .miss_new      (miss_new),
    .miss_walk     (miss_walk),
    .miss_key      (miss_key),
    .walk_record   (),
    .walk_open     (walk_open),
    .walk_answered (),
    .walk_free     (walk_free),
    .answer_valid  (),
    .answer_walk_id(),
    .drain_valid   (drain_valid),
    .drain_walk_id (drain_walk_id),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (),
    .take_next     (take_next),
    .entry_enable  (entry_enable),
    .entry_base    (entry_base),
    .slot_take     (),
    .rf_valid      (),
    .rf_lp_valid   (),
    .rf_ctx        (),
    .rf_va         (),
    .rf_ppn        (),
    .rf_kind       (),
    .rf_perm       (),
    .rf_fault      (),
    .rf_ofs        (),
    .wq_valid      (),
    .wq_data       (),
    .wq_credit     (wq_credit),
    .inv_accept    (inv_accept),
    .poison_busy   (),
    .drop_count    ()
  );

  // Walks allocated and landed on, as the walk table forms alloc_walk and
  // merge_walk, and the table's state one cycle on
  logic [MQ_ENTRIES-1:0] allocated;
  logic [MQ_ENTRIES-1:0] merged;
  logic [MQ_ENTRIES-1:0] allocated_q;
  logic [MQ_ENTRIES-1:0] merged_q;
  logic [MQ_ENTRIES-1:0] open_q;
  logic [MQ_ENTRIES-1:0] free_q;
  logic                  reset_q;

  always_comb begin
    allocated = '0;
    merged    = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      allocated = allocated | ({MQ_ENTRIES{miss_valid[b] & miss_new[b]}} & miss_walk[b]);
      merged    = merged | ({MQ_ENTRIES{miss_valid[b]}} & miss_walk[b]);
    end
  end

  always_ff @(posedge clk) begin
    allocated_q <= allocated;
    merged_q    <= merged;
    open_q      <= walk_open;
    free_q      <= walk_free;
    reset_q     <= !rst_n;
  end

  // The registers start at zero; the reset is free
  always_comb begin
`ifdef SEE_CLOSED
    // Check variant: a walk that is closed and not yet freed must be seen
    assert ((~walk_open & ~walk_free) == '0);
`else
    assert ((walk_open & walk_free) == '0);
    assert (reset_q || (allocated_q & walk_free) == '0);
    assert (reset_q || (open_q & walk_free) == '0);
    assert (reset_q || (merged_q & ~free_q & walk_free) == '0);
`endif
  end

endmodule
