// ---------------------------------------------------------------------------
// mutant_22_proof.sv
// Bank tag register file of half 1 against the write-enable mutant
// ---------------------------------------------------------------------------

// The bank writes tag half h with enable x_refill & (fill_way[2h] |
// fill_way[2h+1]) and with the two ways' masks, each TAG_W wide. The mutant
// drops the way term of half 1, so that half is written on every refill,
// with an all-zero mask when the refill goes to way 0 or 1. Both copies of
// the register file wrapper, macro model included, take the same inputs.
//
// One word, at a free address that stays fixed, is watched: it must be equal
// in both copies in every cycle, and so must the read words after a read of
// it. Since the address is free, this holds for every word and every read.
// The copies start from the same watched word, whatever it is.

module mutant_22_proof
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 x_lookup,
  input  logic                 x_inv_context,
  input  logic                 x_refill,
  input  logic [NUM_WAYS-1:0]  way_valid,
  input  logic [NUM_WAYS-1:0]  fill_way,
  input  logic [6:0]           x_set,
  input  logic [TAG_W-1:0]     fill_tag,
  input  logic [6:0]           watch
);

  localparam int HALF = 1;

  logic        tag_lookup;
  logic        read_en;
  logic        write_base;
  logic        write_mutant;
  logic [63:0] mask_base;
  logic [63:0] mask_mutant;
  logic [63:0] read_base;
  logic [63:0] read_mutant;

  // The bank's equations of tag half 1, and the mutant's enable
  assign tag_lookup   = x_lookup | x_inv_context;
  assign read_en      = tag_lookup & (way_valid[2*HALF] | way_valid[2*HALF+1]);
  assign write_base   = x_refill & (fill_way[2*HALF] | fill_way[2*HALF+1]);
  assign write_mutant = x_refill;
  assign mask_base    = {{TAG_W{fill_way[2*HALF+1]}}, {TAG_W{fill_way[2*HALF]}}};

`ifdef SEE_BASE
  // Check variant: the mutant's extra writes carry a full mask, and must be
  // seen
  assign mask_mutant  = write_base ? mask_base : '1;
`else
  assign mask_mutant  = mask_base;
`endif

  tlb_rf_128x64 u_base (
    .clk        (clk),
    .scan_en    (1'b0),
    .read_en    (read_en),
    .read_addr  (x_set),
    .read_data  (read_base),
    .write_en   (write_base),
    .write_addr (x_set),
    .write_data ({fill_tag, fill_tag}),
    .write_mask (mask_base)
  );

  tlb_rf_128x64 u_mutant (
    .clk        (clk),
    .scan_en    (1'b0),
    .read_en    (read_en),
    .read_addr  (x_set),
    .read_data  (read_mutant),
    .write_en   (write_mutant),
    .write_addr (x_set),
    .write_data ({fill_tag, fill_tag}),
    .write_mask (mask_mutant)
  );

  // =========================================================================
  // Watched word
  // =========================================================================

  logic [6:0] watch_q;
  logic       started;
  logic       read_watched;

  always_ff @(posedge clk) begin
    watch_q <= watch;
    started <= 1'b1;
    if (read_en) begin
      read_watched <= x_set == watch;
    end
  end

  always_comb begin
    if (started) begin
      assume (watch == watch_q);
    end else begin
      assume (u_base.u_macro.mem[watch] == u_mutant.u_macro.mem[watch]);
      assume (!read_watched);
    end
    assert (u_base.u_macro.mem[watch] == u_mutant.u_macro.mem[watch]);
    if (read_watched) begin
      assert (read_base == read_mutant);
    end
  end

endmodule
