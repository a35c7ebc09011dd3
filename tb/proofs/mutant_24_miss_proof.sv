// ---------------------------------------------------------------------------
// mutant_24_miss_proof.sv
// Miss intake: no miss joins a walk that another allocates in its cycle
// ---------------------------------------------------------------------------

// Second half of the proof of mutant 24 of the fill's draw. A miss either
// allocates a new walk or joins one. Under the first half's results on the
// walk table's free and open walks, no walk that a miss joins is allocated
// by another miss in the same cycle. Every other input is free in every
// cycle, the reset included.

module mutant_24_miss_proof
  import tlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [NUM_BANKS-1:0]                  c_valid,
  input  logic [NUM_BANKS-1:0]                  c_hit,
  input  logic [NUM_BANKS*PORT_W-1:0]           c_port,
  input  logic [NUM_BANKS*REQ_W-1:0]            c_req,
  input  logic [MQ_ENTRIES-1:0][67:0]           walk_record,
  input  logic [MQ_ENTRIES-1:0]                 walk_open,
  input  logic [MQ_ENTRIES-1:0]                 walk_free,
  input  logic [MQ_ENTRIES-1:0]                 entry_free
);

  logic [NUM_BANKS-1:0]                 miss_valid;
  logic [NUM_BANKS-1:0]                 miss_new;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0] miss_walk;

  tlb_fill_miss u_miss (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_port      (c_port),
    .c_req       (c_req),
    .walk_record (walk_record),
    .walk_open   (walk_open),
    .walk_free   (walk_free),
    .entry_free  (entry_free),
    .miss_valid  (miss_valid),
    .miss_new    (miss_new),
    .miss_walk   (miss_walk),
    .miss_join   (),
    .miss_walk_id(),
    .miss_entry  (),
    .miss_key    (),
    .miss_offset (),
    .miss_tag    (),
    .miss_access (),
    .miss_port   ()
  );

  // Walks allocated and landed on, as the walk table forms alloc_walk and
  // merge_walk, and walks joined
  logic [MQ_ENTRIES-1:0] allocated;
  logic [MQ_ENTRIES-1:0] merged;
  logic [MQ_ENTRIES-1:0] joined;

  always_comb begin
    allocated = '0;
    merged    = '0;
    joined    = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      allocated = allocated | ({MQ_ENTRIES{miss_valid[b] & miss_new[b]}} & miss_walk[b]);
      merged    = merged | ({MQ_ENTRIES{miss_valid[b]}} & miss_walk[b]);
      joined    = joined | ({MQ_ENTRIES{miss_valid[b] & ~miss_new[b]}} & miss_walk[b]);
    end
  end

  logic [MQ_ENTRIES-1:0] allocated_q;
  logic [MQ_ENTRIES-1:0] merged_q;
  logic [MQ_ENTRIES-1:0] open_q;
  logic [MQ_ENTRIES-1:0] free_q;
  logic                  reset_q;

  always_ff @(posedge clk) begin
    allocated_q <= allocated;
    merged_q    <= merged;
    open_q      <= walk_open;
    free_q      <= walk_free;
    reset_q     <= !rst_n;
  end

  // The registers start at zero; the reset is free. The check variant
  // drops the walk table's guarantees, and must fail.
  always_comb begin
`ifndef FREE_TABLE
    assume ((walk_open & walk_free) == '0);
    assume (reset_q || (allocated_q & walk_free) == '0);
    assume (reset_q || (open_q & walk_free) == '0);
    assume (reset_q || (merged_q & ~free_q & walk_free) == '0);
`endif
    assert ((joined & allocated) == '0);
  end

endmodule
