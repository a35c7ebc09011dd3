// ---------------------------------------------------------------------------
// mutant_6_pair.sv
// Allocator and its zeroing-data mutant on shared inputs
// ---------------------------------------------------------------------------

module mutant_6_pair
  import tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [NUM_BANKS-1:0]        lk_valid,
  input  logic [NUM_BANKS*CTX_W-1:0]  lk_ctx,
  input  logic [NUM_BANKS-1:0]        slot_take,
  input  logic [CTX_W-1:0]            refill_ctx,
  input  logic [NUM_BANKS-1:0]        c_valid,
  input  logic [NUM_BANKS-1:0]        c_hit,
  input  logic [NUM_BANKS-1:0]        c_size,
  input  logic [NUM_BANKS-1:0]        c_compr,
  input  logic [NUM_BANKS*OFS_W-1:0]  c_ofs,
  input  logic [NUM_BANKS*5-1:0]      c_va_line,
  input  logic                        alloc_req,
  input  logic [CTX_W-1:0]            alloc_index,
  input  logic [31:0]                 alloc_data,

  output logic                        ready_base,
  output logic [NUM_BANKS*LINE_W-1:0] a_line_base,
  output logic [NUM_BANKS-1:0]        entry_enable_base,
  output logic [NUM_BANKS*LINE_W-1:0] entry_base_base,
  output logic                        alloc_take_base,
  output logic                        take_next_base,
  output logic                        alloc_done_base,

  output logic                        ready_mutant,
  output logic [NUM_BANKS*LINE_W-1:0] a_line_mutant,
  output logic [NUM_BANKS-1:0]        entry_enable_mutant,
  output logic [NUM_BANKS*LINE_W-1:0] entry_base_mutant,
  output logic                        alloc_take_mutant,
  output logic                        take_next_mutant,
  output logic                        alloc_done_mutant
);

  tlb_fill_alloc u_base (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ready       (ready_base),
    .lk_valid    (lk_valid),
    .lk_ctx      (lk_ctx),
    .slot_take   (slot_take),
    .refill_ctx  (refill_ctx),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_size      (c_size),
    .c_compr     (c_compr),
    .c_ofs       (c_ofs),
    .c_va_line   (c_va_line),
    .a_line      (a_line_base),
    .entry_enable(entry_enable_base),
    .entry_base  (entry_base_base),
    .alloc_take  (alloc_take_base),
    .take_next   (take_next_base),
    .alloc_req   (alloc_req),
    .alloc_index (alloc_index),
    .alloc_data  (alloc_data),
    .alloc_done  (alloc_done_base)
  );

  tlb_fill_alloc_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ready       (ready_mutant),
    .lk_valid    (lk_valid),
    .lk_ctx      (lk_ctx),
    .slot_take   (slot_take),
    .refill_ctx  (refill_ctx),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_size      (c_size),
    .c_compr     (c_compr),
    .c_ofs       (c_ofs),
    .c_va_line   (c_va_line),
    .a_line      (a_line_mutant),
    .entry_enable(entry_enable_mutant),
    .entry_base  (entry_base_mutant),
    .alloc_take  (alloc_take_mutant),
    .take_next   (take_next_mutant),
    .alloc_req   (alloc_req),
    .alloc_index (alloc_index),
    .alloc_data  (alloc_data),
    .alloc_done  (alloc_done_mutant)
  );

endmodule
