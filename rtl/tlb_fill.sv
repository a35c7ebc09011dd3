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

  // Refill broadcast, one copy for each bank column
  output logic [NUM_BANKS-1:0]           rf_valid,
  output logic                           rf_west_lp_valid,
  output logic [CTX_W-1:0]               rf_west_ctx,
  output logic [VA_W-1:16]               rf_west_va,
  output logic [PPN_W-1:0]               rf_west_ppn,
  output logic [KIND_W-1:0]              rf_west_kind,
  output logic [PERM_W-1:0]              rf_west_perm,
  output logic                           rf_west_fault,
  output logic [OFS_W-1:0]               rf_west_ofs,
  output logic                           rf_east_lp_valid,
  output logic [CTX_W-1:0]               rf_east_ctx,
  output logic [VA_W-1:16]               rf_east_va,
  output logic [PPN_W-1:0]               rf_east_ppn,
  output logic [KIND_W-1:0]              rf_east_kind,
  output logic [PERM_W-1:0]              rf_east_perm,
  output logic                           rf_east_fault,
  output logic [OFS_W-1:0]               rf_east_ofs,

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

  // =========================================================================
  // Allocator copies
  // =========================================================================

  logic                          take_next;
  logic [NUM_BANKS-1:0]          entry_enable;
  logic [NUM_BANKS*LINE_W-1:0]   entry_base;
  logic [NUM_BANKS*5-1:0]        c_va_line;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_va_line
    assign c_va_line[b*5 +: 5] = c_req[b*REQ_W+16 +: 5];
  end

  tlb_fill_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ready       (ready),
    .lk_valid    (lk_valid),
    .lk_ctx      (lk_ctx),
    .slot_take   (slot_take),
    .refill_ctx  (rf_ctx),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_size      (c_size),
    .c_compr     (c_compr),
    .c_ofs       (c_ofs),
    .c_va_line   (c_va_line),
    .a_line      (a_line),
    .entry_enable(entry_enable),
    .entry_base  (entry_base),
    .alloc_take  (alloc_take),
    .take_next   (take_next),
    .alloc_req   (alloc_req),
    .alloc_index (alloc_index),
    .alloc_data  (alloc_data),
    .alloc_done  (alloc_done)
  );

  // =========================================================================
  // Miss intake and merge
  // =========================================================================

  logic [MQ_ENTRIES-1:0][67:0]           walk_record;
  logic [MQ_ENTRIES-1:0]                 walk_open;
  logic [MQ_ENTRIES-1:0]                 walk_answered;
  logic [MQ_ENTRIES-1:0]                 walk_free;
  logic [MQ_ENTRIES-1:0]                 entry_free;

  logic [NUM_BANKS-1:0]                  miss_valid;
  logic [NUM_BANKS-1:0]                  miss_new;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_walk;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_join;
  logic [NUM_BANKS-1:0][WID_W-1:0]       miss_walk_id;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_entry;
  logic [NUM_BANKS-1:0][43:0]            miss_key;
  logic [NUM_BANKS-1:0][15:0]            miss_offset;
  logic [NUM_BANKS-1:0][CTAG_W-1:0]      miss_tag;
  logic [NUM_BANKS-1:0][ACC_W-1:0]       miss_access;
  logic [NUM_BANKS-1:0][PORT_W-1:0]      miss_port;

  tlb_fill_miss u_miss (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .c_valid        (c_valid),
    .c_hit          (c_hit),
    .c_port         (c_port),
    .c_req          (c_req),
    .walk_record    (walk_record),
    .walk_open      (walk_open),
    .walk_free      (walk_free),
    .entry_free     (entry_free),
    .miss_valid     (miss_valid),
    .miss_new       (miss_new),
    .miss_walk      (miss_walk),
    .miss_join      (miss_join),
    .miss_walk_id   (miss_walk_id),
    .miss_entry     (miss_entry),
    .miss_key       (miss_key),
    .miss_offset    (miss_offset),
    .miss_tag       (miss_tag),
    .miss_access    (miss_access),
    .miss_port      (miss_port)
  );

  // =========================================================================
  // Walks, PTEs and refills
  // =========================================================================

  logic                          rf_lp_valid;
  logic [CTX_W-1:0]              rf_ctx;
  logic [VA_W-1:16]              rf_va;
  logic [PPN_W-1:0]              rf_ppn;
  logic [KIND_W-1:0]             rf_kind;
  logic [PERM_W-1:0]             rf_perm;
  logic                          rf_fault;
  logic [OFS_W-1:0]              rf_ofs;

  logic             head_valid;
  logic [64:0]      head_data;
  logic             head_pop;
  logic             answer_valid;
  logic [WID_W-1:0] answer_walk_id;
  logic             drain_valid;
  logic [WID_W-1:0] drain_walk_id;

  tlb_fill_pte u_pte (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pte_valid (pte_valid),
    .pte_data  (pte_data[64:0]),
    .pte_credit(pte_credit),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_pop  (head_pop)
  );

  tlb_fill_walks u_walks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_new      (miss_new),
    .miss_walk     (miss_walk),
    .miss_key      (miss_key),
    .walk_record   (walk_record),
    .walk_open     (walk_open),
    .walk_answered (walk_answered),
    .walk_free     (walk_free),
    .answer_valid  (answer_valid),
    .answer_walk_id(answer_walk_id),
    .drain_valid   (drain_valid),
    .drain_walk_id (drain_walk_id),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .take_next     (take_next),
    .entry_enable  (entry_enable),
    .entry_base    (entry_base),
    .slot_take     (slot_take),
    .rf_valid      (rf_valid),
    .rf_lp_valid   (rf_lp_valid),
    .rf_ctx        (rf_ctx),
    .rf_va         (rf_va),
    .rf_ppn        (rf_ppn),
    .rf_kind       (rf_kind),
    .rf_perm       (rf_perm),
    .rf_fault      (rf_fault),
    .rf_ofs        (rf_ofs),
    .wq_valid      (wq_valid),
    .wq_data       (wq_data),
    .wq_credit     (wq_credit),
    .inv_accept    (inv_accept),
    .poison_busy   (poison_busy),
    .drop_count    (drop_count)
  );

  // The west copy leaves on the west edge for banks 0 and 2, the east copy
  // on the east edge for banks 1 and 3, so that no top net crosses the spine
  assign rf_west_lp_valid  = rf_lp_valid;
  assign rf_west_ctx       = rf_ctx;
  assign rf_west_va        = rf_va;
  assign rf_west_ppn       = rf_ppn;
  assign rf_west_kind      = rf_kind;
  assign rf_west_perm      = rf_perm;
  assign rf_west_fault     = rf_fault;
  assign rf_west_ofs       = rf_ofs;
  assign rf_east_lp_valid  = rf_lp_valid;
  assign rf_east_ctx       = rf_ctx;
  assign rf_east_va        = rf_va;
  assign rf_east_ppn       = rf_ppn;
  assign rf_east_kind      = rf_kind;
  assign rf_east_perm      = rf_perm;
  assign rf_east_fault     = rf_fault;
  assign rf_east_ofs       = rf_ofs;

  // =========================================================================
  // Queue entries and replies
  // =========================================================================

  tlb_fill_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_join      (miss_join),
    .miss_walk_id   (miss_walk_id),
    .miss_entry     (miss_entry),
    .miss_offset    (miss_offset),
    .miss_tag       (miss_tag),
    .miss_access    (miss_access),
    .miss_port      (miss_port),
    .entry_free     (entry_free),
    .walk_record    (walk_record),
    .walk_answered  (walk_answered),
    .answer_valid   (answer_valid),
    .answer_walk_id (answer_walk_id),
    .drain_valid    (drain_valid),
    .drain_walk_id  (drain_walk_id),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_take     (reply_take)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
