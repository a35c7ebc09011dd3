// ---------------------------------------------------------------------------
// tlb_fill_miss.sv
// Miss intake, granule merge and entry allocation
// ---------------------------------------------------------------------------

module tlb_fill_miss
  import tlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Stage C results
  input  logic [NUM_BANKS-1:0]                  c_valid,
  input  logic [NUM_BANKS-1:0]                  c_hit,
  input  logic [NUM_BANKS*PORT_W-1:0]           c_port,
  input  logic [NUM_BANKS*REQ_W-1:0]            c_req,

  // Walk table state
  input  logic [MQ_ENTRIES-1:0][67:0]           walk_record,
  input  logic [MQ_ENTRIES-1:0]                 walk_open,
  input  logic [MQ_ENTRIES-1:0]                 walk_free,
  input  logic [MQ_ENTRIES-1:0]                 entry_free,

  // Resolved misses
  output logic [NUM_BANKS-1:0]                  miss_valid,
  output logic [NUM_BANKS-1:0]                  miss_new,
  output logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_walk,
  output logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_join,
  output logic [NUM_BANKS-1:0][WID_W-1:0]       miss_walk_id,
  output logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_entry,
  output logic [NUM_BANKS-1:0][43:0]            miss_key,
  output logic [NUM_BANKS-1:0][15:0]            miss_offset,
  output logic [NUM_BANKS-1:0][CTAG_W-1:0]      miss_tag,
  output logic [NUM_BANKS-1:0][ACC_W-1:0]       miss_access,
  output logic [NUM_BANKS-1:0][PORT_W-1:0]      miss_port
);

  localparam int KEY_W = 41;

  // =========================================================================
  // Intake registers
  // =========================================================================

  logic [NUM_BANKS-1:0]                  in_valid;
  logic [NUM_BANKS-1:0][KEY_W-1:0]       in_key;
  logic [NUM_BANKS-1:0][15:0]            in_offset;
  logic [NUM_BANKS-1:0][CTAG_W-1:0]      in_tag;
  logic [NUM_BANKS-1:0][ACC_W-1:0]       in_access;
  logic [NUM_BANKS-1:0][PORT_W-1:0]      in_port;
  logic [NUM_BANKS-1:0]                  in_load;

  assign in_load = c_valid & ~c_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= in_load;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_intake
    logic              intake_clk;
    logic [KEY_W-1:0]  key_q;
    logic [15:0]       offset_q;
    logic [CTAG_W-1:0] tag_q;
    logic [ACC_W-1:0]  access_q;
    logic [PORT_W-1:0] port_q;

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_load[b]),
      .scan_en  (scan_en),
      .gated_clk(intake_clk)
    );

    // Key is {context, va[48:16]}, the layout of the walk request word
    always_ff @(posedge intake_clk) begin
      key_q    <= {c_req[b*REQ_W+REQ_CTX_LSB +: CTX_W], c_req[b*REQ_W+16 +: VA_W-16]};
      offset_q <= c_req[b*REQ_W +: 16];
      tag_q    <= c_req[b*REQ_W+REQ_TAG_LSB +: CTAG_W];
      access_q <= c_req[b*REQ_W+REQ_ACC_LSB +: ACC_W];
      port_q   <= c_port[b*PORT_W +: PORT_W];
    end

    assign in_key[b]    = key_q;
    assign in_offset[b] = offset_q;
    assign in_tag[b]    = tag_q;
    assign in_access[b] = access_q;
    assign in_port[b]   = port_q;
  end

  // =========================================================================
  // Merge compare
  // =========================================================================

  // A walk holds a granule of one bank, va[17:16] = key bits 1:0, so each
  // walk compares its key only with the incoming miss of that bank.
  logic [MQ_ENTRIES-1:0]                 walk_equal;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  match;
  logic [NUM_BANKS-1:0]                  bypass;

  for (genvar w = 0; w < MQ_ENTRIES; w++) begin : g_compare
    logic [1:0]       walk_bank;
    logic [KEY_W-1:2] probe;

    assign walk_bank     = walk_record[w][1:0];
    assign probe         = in_key[walk_bank][KEY_W-1:2];
    assign walk_equal[w] = walk_open[w] & in_valid[walk_bank] & (walk_record[w][KEY_W-1:2] == probe);

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign match[b][w] = walk_equal[w] & (walk_bank == 2'(b));
    end
  end

  // =========================================================================
  // Resolve stage registers
  // =========================================================================

  logic [NUM_BANKS-1:0]                  res_valid;
  logic [NUM_BANKS-1:0]                  res_matched;
  logic [NUM_BANKS-1:0]                  res_bypass;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  res_match;
  logic [NUM_BANKS-1:0][KEY_W-1:0]       res_key;
  logic [NUM_BANKS-1:0][15:0]            res_offset;
  logic [NUM_BANKS-1:0][CTAG_W-1:0]      res_tag;
  logic [NUM_BANKS-1:0][ACC_W-1:0]       res_access;
  logic [NUM_BANKS-1:0][PORT_W-1:0]      res_port;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  res_walk;
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  last_walk;

  // A miss one cycle behind another of its bank on the same granule takes
  // that miss's walk, which the table does not show yet.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bypass
    logic target_open;

    assign target_open = (~res_matched[b] & ~res_bypass[b]) | (res_bypass[b] & |(last_walk[b] & walk_open)) | (res_matched[b] & |(res_match[b] & walk_open));
    assign bypass[b]   = res_valid[b] & target_open & (res_key[b] == in_key[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= in_valid;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_resolve
    logic                  resolve_clk;
    logic                  walk_clk;
    logic                  matched_q;
    logic                  bypass_q;
    logic [MQ_ENTRIES-1:0] match_q;
    logic [KEY_W-1:0]      key_q;
    logic [15:0]           offset_q;
    logic [CTAG_W-1:0]     tag_q;
    logic [ACC_W-1:0]      access_q;
    logic [PORT_W-1:0]     port_q;
    logic [MQ_ENTRIES-1:0] last_q;

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid[b]),
      .scan_en  (scan_en),
      .gated_clk(resolve_clk)
    );

    always_ff @(posedge resolve_clk) begin
      matched_q <= |match[b];
      bypass_q  <= bypass[b];
      match_q   <= match[b];
      key_q     <= in_key[b];
      offset_q  <= in_offset[b];
      tag_q     <= in_tag[b];
      access_q  <= in_access[b];
      port_q    <= in_port[b];
    end

    assign res_matched[b] = matched_q;
    assign res_bypass[b]  = bypass_q;
    assign res_match[b]   = match_q;
    assign res_key[b]     = key_q;
    assign res_offset[b]  = offset_q;
    assign res_tag[b]     = tag_q;
    assign res_access[b]  = access_q;
    assign res_port[b]    = port_q;

    tlb_clock_gate u_walk_gate (
      .clk      (clk),
      .enable   (res_valid[b]),
      .scan_en  (scan_en),
      .gated_clk(walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      last_q <= res_walk[b];
    end

    assign last_walk[b] = last_q;
  end

  // =========================================================================
  // Free walk and entry picks
  // =========================================================================

  // Four distinct free positions, taken in rank order by the banks that
  // need one: lowest, highest, second lowest, second highest. The picks of
  // the next cycle come from the registered free vectors less the picks
  // that this cycle uses, so a position freed in this cycle waits a cycle.
  function automatic logic [MQ_ENTRIES-1:0] reverse(input logic [MQ_ENTRIES-1:0] vector);
    for (int i = 0; i < MQ_ENTRIES; i++) begin
      reverse[i] = vector[MQ_ENTRIES-1-i];
    end
  endfunction

  // Lowest and second lowest set bits, by a prefix count saturating at two
  function automatic logic [1:0][MQ_ENTRIES-1:0] lowest_two(input logic [MQ_ENTRIES-1:0] vector);
    logic [MQ_ENTRIES-1:0] any;
    logic [MQ_ENTRIES-1:0] many;
    logic [MQ_ENTRIES-1:0] any_next;
    logic [MQ_ENTRIES-1:0] many_next;

    any  = {vector[MQ_ENTRIES-2:0], 1'b0};
    many = '0;
    for (int span = 1; span < MQ_ENTRIES; span = span * 2) begin
      any_next  = any;
      many_next = many;
      for (int i = span; i < MQ_ENTRIES; i++) begin
        any_next[i]  = any[i] | any[i-span];
        many_next[i] = many[i] | many[i-span] | (any[i] & any[i-span]);
      end
      any  = any_next;
      many = many_next;
    end

    lowest_two[0] = vector & ~any;
    lowest_two[1] = vector & any & ~many;
  endfunction

  // At least k + 1 of four bits set
  function automatic logic [3:0] at_least(input logic [3:0] bits);
    at_least[0] = |bits;
    at_least[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
    at_least[2] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
    at_least[3] = &bits;
  endfunction

  logic [3:0][MQ_ENTRIES-1:0] walk_pick;
  logic [3:0][MQ_ENTRIES-1:0] entry_pick;
  logic [3:0][MQ_ENTRIES-1:0] walk_pick_next;
  logic [3:0][MQ_ENTRIES-1:0] entry_pick_next;
  logic [MQ_ENTRIES-1:0]      walk_used;
  logic [MQ_ENTRIES-1:0]      entry_used;
  logic [MQ_ENTRIES-1:0]      walk_left;
  logic [MQ_ENTRIES-1:0]      entry_left;
  logic [NUM_BANKS-1:0]       need_walk;
  logic [3:0]                 walk_count;
  logic [3:0]                 entry_count;

  assign need_walk   = res_valid & ~res_matched & ~res_bypass;
  assign walk_count  = at_least(need_walk);
  assign entry_count = at_least(res_valid);

  always_comb begin
    walk_used  = '0;
    entry_used = '0;
    for (int k = 0; k < 4; k++) begin
      walk_used  = walk_used | ({MQ_ENTRIES{walk_count[k]}} & walk_pick[k]);
      entry_used = entry_used | ({MQ_ENTRIES{entry_count[k]}} & entry_pick[k]);
    end
  end

  assign walk_left  = walk_free & ~walk_used;
  assign entry_left = entry_free & ~entry_used;

  always_comb begin
    logic [1:0][MQ_ENTRIES-1:0] low;
    logic [1:0][MQ_ENTRIES-1:0] high;

    low                = lowest_two(walk_left);
    high               = lowest_two(reverse(walk_left));
    walk_pick_next[0]  = low[0];
    walk_pick_next[1]  = reverse(high[0]);
    walk_pick_next[2]  = low[1];
    walk_pick_next[3]  = reverse(high[1]);

    low                = lowest_two(entry_left);
    high               = lowest_two(reverse(entry_left));
    entry_pick_next[0] = low[0];
    entry_pick_next[1] = reverse(high[0]);
    entry_pick_next[2] = low[1];
    entry_pick_next[3] = reverse(high[1]);
  end

  always_ff @(posedge clk) begin
    walk_pick  <= walk_pick_next;
    entry_pick <= entry_pick_next;
  end

  // =========================================================================
  // Resolve
  // =========================================================================

  // An existing walk that the miss joins, zero for a new walk
  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0] res_join;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_join
    assign res_join[b] = res_bypass[b] ? last_walk[b] : res_match[b];
  end

  always_comb begin
    logic [1:0] walk_rank;
    logic [1:0] entry_rank;

    walk_rank  = '0;
    entry_rank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (need_walk[b]) begin
        res_walk[b] = walk_pick[walk_rank];
      end else begin
        res_walk[b] = res_join[b];
      end
      miss_entry[b] = entry_pick[entry_rank];
      walk_rank     = walk_rank + 2'(need_walk[b]);
      entry_rank    = entry_rank + 2'(res_valid[b]);
    end
  end

  function automatic logic [WID_W-1:0] encode(input logic [MQ_ENTRIES-1:0] vector);
    encode = '0;
    for (int i = 0; i < MQ_ENTRIES; i++) begin
      encode = encode | ({WID_W{vector[i]}} & WID_W'(i));
    end
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_out
    assign miss_walk_id[b] = encode(res_walk[b]);
    assign miss_key[b]     = {res_access[b], res_key[b]};
  end

  assign miss_valid  = res_valid;
  assign miss_new    = need_walk;
  assign miss_walk   = res_walk;
  assign miss_join   = res_join;
  assign miss_offset = res_offset;
  assign miss_tag    = res_tag;
  assign miss_access = res_access;
  assign miss_port   = res_port;

endmodule
