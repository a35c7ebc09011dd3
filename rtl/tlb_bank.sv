// ---------------------------------------------------------------------------
// tlb_bank.sv
// One L2 TLB bank: 4-way array, large pages, PLRU
// ---------------------------------------------------------------------------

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

  // Lookup from the X stage
  input  logic                   lk_valid,
  input  logic [PORT_W-1:0]      lk_port,
  input  logic [REQ_W-1:0]       lk_req,

  // Invalidate step from the X stage
  input  logic                   inv_valid,
  input  logic [1:0]             inv_op,
  input  logic                   inv_set_en,
  input  logic [SET_W-1:0]       inv_set,
  input  logic [CTX_W-1:0]       inv_ctx,
  input  logic [VA_W-1:16]       inv_va,

  // Refill from the fill
  input  logic                   rf_valid,
  input  logic                   rf_lp_valid,
  input  logic [CTX_W-1:0]       rf_ctx,
  input  logic [VA_W-1:16]       rf_va,
  input  logic [PPN_W-1:0]       rf_ppn,
  input  logic [KIND_W-1:0]      rf_kind,
  input  logic [PERM_W-1:0]      rf_perm,
  input  logic                   rf_fault,
  input  logic [OFS_W-1:0]       rf_ofs,

  // Stage C result, to the fill and the top
  output logic                   c_valid,
  output logic                   c_hit,
  output logic [PORT_W-1:0]      c_port,
  output logic [REQ_W-1:0]       c_req,
  output logic                   c_size,
  output logic                   c_compr,
  output logic [OFS_W-1:0]       c_ofs,

  // Stage A response, to the response crossbar
  output logic                   a_valid,
  output logic [PORT_W-1:0]      a_port,
  output logic [RSP_W-1:0]       a_rsp
);

  // ---------------------------------------------------------------------------
  // Field positions
  // ---------------------------------------------------------------------------

  localparam int SET_LSB     = 18;
  localparam int TAG_VA_LSB  = 25;
  localparam int LP_VA_LSB   = 21;
  localparam int DATA_W      = PPN_W + KIND_W + PERM_W + 1;
  localparam int LP_PPN_LSB  = 5;
  localparam int TAG_CTX_LSB = TAG_W - CTX_W;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers (end of X)
  // ---------------------------------------------------------------------------

  logic               x_lookup;
  logic               x_inv_all;
  logic               x_inv_context;
  logic               x_inv_page;
  logic               x_inv_page_set;
  logic               x_refill;
  logic               x_lp_refill;
  logic [SET_W-1:0]   x_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_lookup       <= 1'b0;
      x_inv_all      <= 1'b0;
      x_inv_context  <= 1'b0;
      x_inv_page     <= 1'b0;
      x_inv_page_set <= 1'b0;
      x_refill       <= 1'b0;
      x_lp_refill    <= 1'b0;
    end else begin
      x_lookup       <= lk_valid;
      x_inv_all      <= inv_valid & (inv_op == INV_ALL);
      x_inv_context  <= inv_valid & (inv_op == INV_CONTEXT);
      x_inv_page     <= inv_valid & (inv_op == INV_PAGE);
      x_inv_page_set <= inv_valid & (inv_op == INV_PAGE) & inv_set_en;
      x_refill       <= rf_valid;
      x_lp_refill    <= rf_lp_valid;
    end
  end

  // One owner per slot: the set comes from the refill, the step or the lookup
  always_ff @(posedge clk) begin
    if (rf_valid) begin
      x_set <= rf_va[SET_LSB +: SET_W];
    end else if (inv_valid) begin
      x_set <= inv_set;
    end else begin
      x_set <= lk_req[SET_LSB +: SET_W];
    end
  end

  // Request word, which carries the step's context and page for an invalidate
  logic [PORT_W-1:0]  x_port;
  logic [REQ_W-1:0]   x_req;
  logic [REQ_W-1:0]   request_word;

  always_comb begin
    request_word = lk_req;
    if (inv_valid) begin
      request_word[REQ_CTX_LSB +: CTX_W] = inv_ctx;
      request_word[VA_W-1:LP_VA_LSB]     = inv_va[VA_W-1:LP_VA_LSB];
    end
  end

  // Loaded every cycle: a clock gate here would need its enable from the
  // pin well before the registers' clock, which the port budget does not leave
  always_ff @(posedge clk) begin
    x_port <= lk_port;
    x_req  <= request_word;
  end

  // Refill word
  logic [CTX_W-1:0]        x_rf_ctx;
  logic [VA_W-1:LP_VA_LSB] x_rf_va;
  logic [PPN_W-1:0]        x_rf_ppn;
  logic [KIND_W-1:0]       x_rf_kind;
  logic [PERM_W-1:0]       x_rf_perm;
  logic                    x_rf_fault;
  logic [OFS_W-1:0]        x_rf_ofs;

  // Loaded every cycle, for the same reason as the request word
  always_ff @(posedge clk) begin
    x_rf_ctx   <= rf_ctx;
    x_rf_va    <= rf_va[VA_W-1:LP_VA_LSB];
    x_rf_ppn   <= rf_ppn;
    x_rf_kind  <= rf_kind;
    x_rf_perm  <= rf_perm;
    x_rf_fault <= rf_fault;
    x_rf_ofs   <= rf_ofs;
  end

  // ---------------------------------------------------------------------------
  // Stage B: valid flops, replacement and large pages
  // ---------------------------------------------------------------------------

  logic                b_lookup;
  logic                b_inv_context;
  logic [SET_W-1:0]    b_set;
  logic [REQ_W-1:0]    b_req;
  logic [NUM_WAYS-1:0] context_clear;
  logic                fill_cancel;
  logic [NUM_WAYS-1:0] way_valid;
  logic [NUM_WAYS-1:0] fill_way;
  logic                c_touch;
  logic [SET_W-1:0]    c_set;
  logic [1:0]          c_way;

  // A refill that the context step in C names is dropped
  assign fill_cancel = b_inv_context & (b_set == x_set) & (b_req[REQ_CTX_LSB +: CTX_W] == x_rf_ctx);

  tlb_bank_sets u_sets (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_set     (x_set),
    .read_valid   (way_valid),
    .fill         (x_refill),
    .fill_cancel  (fill_cancel),
    .fill_way     (fill_way),
    .clear_all    (x_inv_all),
    .clear_set    (x_inv_page_set),
    .context_set  (b_set),
    .context_ways (context_clear),
    .touch        (c_touch),
    .touch_set    (c_set),
    .touch_way    (c_way)
  );

  logic                      lp_hit;
  logic [PPN_W-1:LP_PPN_LSB] lp_ppn;
  logic [KIND_W-1:0]         lp_kind;
  logic [PERM_W-1:0]         lp_perm;
  logic                      lp_fault;
  logic [OFS_W-1:0]          lp_ofs;

  tlb_bank_large_pages #(
    .LP_ENTRIES (LP_ENTRIES)
  ) u_large_pages (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .key           ({x_req[REQ_CTX_LSB +: CTX_W], x_req[VA_W-1:LP_VA_LSB]}),
    .hit           (lp_hit),
    .hit_ppn       (lp_ppn),
    .hit_kind      (lp_kind),
    .hit_perm      (lp_perm),
    .hit_fault     (lp_fault),
    .hit_ofs       (lp_ofs),
    .clear_all     (x_inv_all),
    .clear_context (x_inv_context),
    .clear_page    (x_inv_page),
    .write         (x_lp_refill),
    .write_tag     ({x_rf_ctx, x_rf_va}),
    .write_ppn     (x_rf_ppn[PPN_W-1:LP_PPN_LSB]),
    .write_kind    (x_rf_kind),
    .write_perm    (x_rf_perm),
    .write_fault   (x_rf_fault),
    .write_ofs     (x_rf_ofs)
  );

  // ---------------------------------------------------------------------------
  // Macros: addressed in B, read data in C
  // ---------------------------------------------------------------------------

  logic [TAG_W-1:0]   fill_tag;
  logic [DATA_W-1:0]  fill_data;
  logic [63:0]        tag_read [2];
  logic [63:0]        data_read [NUM_WAYS];
  logic [63:0]        ofs_read;
  logic [63:0]        ofs_mask;
  logic               tag_lookup;

  assign fill_tag   = {x_rf_ctx, x_rf_va[VA_W-1:TAG_VA_LSB]};
  assign fill_data  = {x_rf_fault, x_rf_perm, x_rf_kind, x_rf_ppn};
  assign tag_lookup = x_lookup | x_inv_context;

  // Tags, two ways per macro
  for (genvar half = 0; half < 2; half++) begin : tag_half
    tlb_rf_128x64 u_rf (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (tag_lookup & (way_valid[2*half] | way_valid[2*half+1])),
      .read_addr  (x_set),
      .read_data  (tag_read[half]),
      .write_en   (x_refill & (fill_way[2*half] | fill_way[2*half+1])),
      .write_addr (x_set),
      .write_data ({fill_tag, fill_tag}),
      .write_mask ({{TAG_W{fill_way[2*half+1]}}, {TAG_W{fill_way[2*half]}}})
    );
  end

  // Data, one way per macro
  for (genvar way = 0; way < NUM_WAYS; way++) begin : data_way
    tlb_ram_128x64 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .chip_en    ((x_lookup & way_valid[way]) | (x_refill & fill_way[way])),
      .write_en   (x_refill),
      .addr       (x_set),
      .write_data (64'(fill_data)),
      .read_data  (data_read[way])
    );
  end

  // Comptag offsets, one 16-bit field per way
  for (genvar way = 0; way < NUM_WAYS; way++) begin : offset_field
    assign ofs_mask[OFS_W*way +: OFS_W] = {OFS_W{fill_way[way]}};
  end

  tlb_rf_128x64 u_offset (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (x_lookup & (|way_valid)),
    .read_addr  (x_set),
    .read_data  (ofs_read),
    .write_en   (x_refill),
    .write_addr (x_set),
    .write_data ({NUM_WAYS{x_rf_ofs}}),
    .write_mask (ofs_mask)
  );

  // ---------------------------------------------------------------------------
  // Stage B registers
  // ---------------------------------------------------------------------------

  logic                      lookup_clk;
  logic [PORT_W-1:0]         b_port;
  logic [NUM_WAYS-1:0]       b_way_valid;
  logic                      b_lp_hit;
  logic [PPN_W-1:LP_PPN_LSB] b_lp_ppn;
  logic [KIND_W-1:0]         b_lp_kind;
  logic [PERM_W-1:0]         b_lp_perm;
  logic                      b_lp_fault;
  logic [OFS_W-1:0]          b_lp_ofs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup      <= 1'b0;
      b_inv_context <= 1'b0;
    end else begin
      b_lookup      <= x_lookup;
      b_inv_context <= x_inv_context;
    end
  end

  tlb_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (x_lookup | x_inv_context),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  // A large-page hit wins, so it takes every way out of the select
  always_ff @(posedge lookup_clk) begin
    b_port      <= x_port;
    b_req       <= x_req;
    b_set       <= x_set;
    b_way_valid <= way_valid & ~{NUM_WAYS{x_lookup & lp_hit}};
    b_lp_hit    <= lp_hit;
    b_lp_ppn    <= lp_ppn;
    b_lp_kind   <= lp_kind;
    b_lp_perm   <= lp_perm;
    b_lp_fault  <= lp_fault;
    b_lp_ofs    <= lp_ofs;
  end

  // ---------------------------------------------------------------------------
  // Stage C: tag compare and hit-way select
  // ---------------------------------------------------------------------------

  logic [NUM_WAYS-1:0]  context_equal;
  logic [NUM_WAYS-1:0]  address_equal;
  logic [NUM_WAYS-1:0]  way_hit;
  logic                 set_hit;
  logic [1:0]           hit_way;
  logic [PPN_W-1:0]     hit_ppn;
  logic [KIND_W-1:0]    hit_kind;
  logic [PERM_W-1:0]    hit_perm;
  logic                 hit_fault;
  logic [OFS_W-1:0]     hit_ofs;

  for (genvar way = 0; way < NUM_WAYS; way++) begin : compare
    logic [TAG_W-1:0] tag;

    assign tag                = tag_read[way/2][TAG_W*(way%2) +: TAG_W];
    assign context_equal[way] = tag[TAG_W-1:TAG_CTX_LSB] == b_req[REQ_CTX_LSB +: CTX_W];
    assign address_equal[way] = tag[TAG_CTX_LSB-1:0] == b_req[VA_W-1:TAG_VA_LSB];
  end

  assign way_hit       = b_way_valid & context_equal & address_equal;
  assign set_hit       = |way_hit;
  assign hit_way       = {way_hit[2] | way_hit[3], way_hit[1] | way_hit[3]};
  assign context_clear = {NUM_WAYS{b_inv_context}} & b_way_valid & context_equal;

  // One-hot select; the large-page fields are zero without a large-page hit
  always_comb begin
    hit_ppn   = {b_lp_ppn, LP_PPN_LSB'(0)};
    hit_kind  = b_lp_kind;
    hit_perm  = b_lp_perm;
    hit_fault = b_lp_fault;
    hit_ofs   = b_lp_ofs;
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (way_hit[way]) begin
        hit_ppn   = hit_ppn | data_read[way][PPN_W-1:0];
        hit_kind  = hit_kind | data_read[way][PPN_W +: KIND_W];
        hit_perm  = hit_perm | data_read[way][PPN_W+KIND_W +: PERM_W];
        hit_fault = hit_fault | data_read[way][DATA_W-1];
        hit_ofs   = hit_ofs | ofs_read[OFS_W*way +: OFS_W];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C registers
  // ---------------------------------------------------------------------------

  logic                result_clk;
  logic [PPN_W-1:0]    c_ppn;
  logic [KIND_W-1:0]   c_kind;
  logic [PERM_W-1:0]   c_perm;
  logic                c_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_hit   <= 1'b0;
      c_touch <= 1'b0;
    end else begin
      c_valid <= b_lookup;
      c_hit   <= b_lookup & (b_lp_hit | set_hit);
      c_touch <= b_lookup & set_hit;
    end
  end

  tlb_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (b_lookup),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // The set has its own copy, to keep the set decoder off the c_req outputs
  always_ff @(posedge result_clk) begin
    c_port  <= b_port;
    c_req   <= b_req;
    c_set   <= b_set;
    c_size  <= b_lp_hit;
    c_way   <= hit_way;
    c_ppn   <= hit_ppn;
    c_kind  <= hit_kind;
    c_perm  <= hit_perm;
    c_fault <= hit_fault;
    c_ofs   <= hit_ofs;
  end

  assign c_compr = c_kind[KIND_W-1];

  // ---------------------------------------------------------------------------
  // Stage A: response word
  // ---------------------------------------------------------------------------

  logic                response_clk;
  logic [PA_W-1:0]     response_pa;
  logic [ACC_W-1:0]    access;
  logic                response_fault;
  logic [PA_W-1:0]     a_pa;
  logic                a_size;
  logic [KIND_W-1:0]   a_kind;
  logic [PERM_W-1:0]   a_perm;
  logic                a_fault;
  logic [CTAG_W-1:0]   a_client_tag;

  assign access         = c_req[REQ_ACC_LSB +: ACC_W];
  assign response_fault = c_fault | (|(access & ~c_perm));
  assign response_pa    = c_size ? {c_ppn[PPN_W-1:LP_PPN_LSB], c_req[LP_VA_LSB-1:0]} : {c_ppn, c_req[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= c_valid & c_hit;
    end
  end

  tlb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (c_valid & c_hit),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    a_port       <= c_port;
    a_pa         <= response_pa;
    a_size       <= c_size;
    a_kind       <= c_kind;
    a_perm       <= c_perm;
    a_fault      <= response_fault;
    a_client_tag <= c_req[REQ_TAG_LSB +: CTAG_W];
  end

  // The comptag line is added by the fill
  assign a_rsp = {a_client_tag, LINE_W'(0), a_fault, a_perm, a_kind, a_size, a_pa};

endmodule
