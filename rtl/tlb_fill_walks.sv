// ---------------------------------------------------------------------------
// tlb_fill_walks.sv
// Walk table, walk requests, PTE decode and refill
// ---------------------------------------------------------------------------

module tlb_fill_walks
  import tlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Resolved misses
  input  logic [NUM_BANKS-1:0]                  miss_valid,
  input  logic [NUM_BANKS-1:0]                  miss_new,
  input  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_walk,
  input  logic [NUM_BANKS-1:0][43:0]            miss_key,

  // Walk table state
  output logic [MQ_ENTRIES-1:0][67:0]           walk_record,
  output logic [MQ_ENTRIES-1:0]                 walk_open,
  output logic [MQ_ENTRIES-1:0]                 walk_answered,
  output logic [MQ_ENTRIES-1:0]                 walk_free,

  // Answer event, one walk per cycle
  output logic                                  answer_valid,
  output logic [WID_W-1:0]                      answer_walk_id,

  // Last waiter of a walk taken for reply
  input  logic                                  drain_valid,
  input  logic [WID_W-1:0]                      drain_walk_id,

  // PTE buffer head
  input  logic                                  head_valid,
  input  logic [64:0]                           head_data,
  output logic                                  head_pop,

  // Allocator side
  input  logic                                  take_next,
  input  logic [NUM_BANKS-1:0]                  entry_enable,
  input  logic [NUM_BANKS*LINE_W-1:0]           entry_base,

  // Refill broadcast
  output logic [NUM_BANKS-1:0]                  slot_take,
  output logic [NUM_BANKS-1:0]                  rf_valid,
  output logic                                  rf_lp_valid,
  output logic [CTX_W-1:0]                      rf_ctx,
  output logic [VA_W-1:16]                      rf_va,
  output logic [PPN_W-1:0]                      rf_ppn,
  output logic [KIND_W-1:0]                     rf_kind,
  output logic [PERM_W-1:0]                     rf_perm,
  output logic                                  rf_fault,
  output logic [OFS_W-1:0]                      rf_ofs,

  // Walker requests
  output logic                                  wq_valid,
  output logic [WREQ_W-1:0]                     wq_data,
  input  logic                                  wq_credit,

  // Commands and status
  input  logic                                  inv_accept,
  output logic                                  poison_busy,
  output logic [7:0]                            drop_count
);

  // Record layout while a walk is open: {access, context, va[48:16]} in bits
  // 43:0. Once answered: {line, fault, perm, kind, size, pa[46:16]}.
  localparam int REC_W = 68;

  function automatic logic [MQ_ENTRIES-1:0] decode(input logic [WID_W-1:0] index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

  function automatic logic [WID_W-1:0] encode(input logic [MQ_ENTRIES-1:0] vector);
    encode = '0;
    for (int i = 0; i < MQ_ENTRIES; i++) begin
      encode = encode | ({WID_W{vector[i]}} & WID_W'(i));
    end
  endfunction

  function automatic logic [MQ_ENTRIES-1:0] lowest(input logic [MQ_ENTRIES-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  // =========================================================================
  // Walk state
  // =========================================================================

  logic [MQ_ENTRIES-1:0] walk_valid;
  logic [MQ_ENTRIES-1:0] walk_sent;
  logic [MQ_ENTRIES-1:0] walk_returned;
  logic [MQ_ENTRIES-1:0] walk_driven;
  logic [MQ_ENTRIES-1:0] walk_poisoned;
  logic [MQ_ENTRIES-1:0] walk_drained;

  logic [MQ_ENTRIES-1:0] alloc_walk;
  logic [MQ_ENTRIES-1:0] merge_walk;
  logic [MQ_ENTRIES-1:0] free_walk;
  logic [MQ_ENTRIES-1:0] poison_set;
  logic [MQ_ENTRIES-1:0] send_walk;
  logic [MQ_ENTRIES-1:0] return_walk;
  logic [MQ_ENTRIES-1:0] drive_walk;
  logic [MQ_ENTRIES-1:0] answer_walk;
  logic [MQ_ENTRIES-1:0] close_walk;
  logic [MQ_ENTRIES-1:0] drain_walk;
  logic [MQ_ENTRIES-1:0] valid_next;

  always_comb begin
    alloc_walk = '0;
    merge_walk = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      alloc_walk = alloc_walk | ({MQ_ENTRIES{miss_valid[b] & miss_new[b]}} & miss_walk[b]);
      merge_walk = merge_walk | ({MQ_ENTRIES{miss_valid[b]}} & miss_walk[b]);
    end
  end

  // A walk is freed once it is closed and its last waiter has gone to a
  // reply register, unless a late merge lands on it in the same cycle.
  assign free_walk  = walk_valid & ~walk_open & walk_drained & ~merge_walk;
  assign poison_set = {MQ_ENTRIES{inv_accept}} & (walk_valid | alloc_walk) & ~(walk_driven | drive_walk);
  assign valid_next = (walk_valid & ~free_walk) | alloc_walk;
  assign drain_walk = {MQ_ENTRIES{drain_valid}} & decode(drain_walk_id);

  assign walk_free = ~walk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid    <= '0;
      walk_sent     <= '0;
      walk_returned <= '0;
      walk_driven   <= '0;
      walk_open     <= '0;
      walk_answered <= '0;
      walk_poisoned <= '0;
      walk_drained  <= '0;
    end else begin
      walk_valid    <= valid_next;
      walk_sent     <= (walk_sent | send_walk) & ~alloc_walk;
      walk_returned <= (walk_returned | return_walk) & ~alloc_walk;
      walk_driven   <= (walk_driven | drive_walk) & ~alloc_walk;
      walk_open     <= (walk_open | alloc_walk) & ~close_walk & ~poison_set;
      walk_answered <= (walk_answered | answer_walk) & ~alloc_walk;
      walk_poisoned <= (walk_poisoned & ~alloc_walk) | poison_set;
      walk_drained  <= (walk_drained | drain_walk) & ~merge_walk;
    end
  end

  // =========================================================================
  // PTE decode
  // =========================================================================

  logic [WID_W-1:0]      head_walk_id;
  logic [MQ_ENTRIES-1:0] head_walk;
  logic                  head_outstanding;
  logic                  head_poisoned;
  logic                  pte_go;
  logic                  pte_drop;

  logic                  slot_valid;
  logic                  slot_poisoned;
  logic [WID_W-1:0]      slot_walk_id;
  logic [1:0]            slot_bank;
  logic                  slot_size;
  logic [CTX_W-1:0]      slot_ctx;
  logic [VA_W-1:16]      slot_va;
  logic [PPN_W-1:0]      slot_ppn;
  logic [KIND_W-1:0]     slot_kind;
  logic [PERM_W-1:0]     slot_perm;
  logic                  slot_fault;
  logic [OFS_W-1:0]      slot_ofs;
  logic                  firing;
  logic                  driving;
  logic [WID_W-1:0]      drive_walk_id;
  logic [1:0]            drive_bank;
  logic                  drive_size;
  logic                  slot_hold;
  logic                  slot_valid_next;
  logic                  slot_poisoned_next;
  logic [1:0]            slot_bank_next;
  logic                  fire_next;

  logic [MQ_ENTRIES-1:0] read_walk;
  logic [43:0]           read_record;

  assign head_walk_id     = head_data[PTE_ID_LSB +: WID_W];
  assign head_walk        = decode(head_walk_id);
  assign head_outstanding = |(head_walk & walk_valid & walk_sent & ~walk_returned);
  assign head_poisoned    = |(head_walk & walk_poisoned);

  assign firing    = |slot_take;
  assign slot_hold = slot_valid & ~firing;
  assign pte_go    = head_valid & head_outstanding & ~slot_hold;
  assign pte_drop  = head_valid & ~head_outstanding;
  assign head_pop  = pte_go | pte_drop;

  assign return_walk = {MQ_ENTRIES{pte_go}} & head_walk;
  assign drive_walk  = {MQ_ENTRIES{driving}} & decode(drive_walk_id);

  // Walk record read, shared by PTE decode and walk requests
  always_comb begin
    read_record = '0;
    for (int w = 0; w < MQ_ENTRIES; w++) begin
      read_record = read_record | ({44{read_walk[w]}} & walk_record[w][43:0]);
    end
  end

  assign slot_valid_next    = pte_go | slot_hold;
  assign slot_poisoned_next = pte_go ? (head_poisoned | inv_accept) : (slot_poisoned | inv_accept);
  assign slot_bank_next     = pte_go ? read_record[1:0] : slot_bank;
  assign fire_next          = slot_valid_next & ~take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 1'b0;
      slot_poisoned <= 1'b0;
      slot_take     <= '0;
    end else begin
      slot_valid    <= slot_valid_next;
      slot_poisoned <= slot_poisoned_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        slot_take[b] <= fire_next & (slot_bank_next == 2'(b));
      end
    end
  end

  logic slot_clk;

  tlb_clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (pte_go),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_walk_id <= head_walk_id;
    slot_bank    <= read_record[1:0];
    slot_size    <= head_data[PTE_SIZE_BIT];
    slot_ctx     <= read_record[40:33];
    slot_va      <= read_record[32:0];
    slot_ppn     <= head_data[PTE_PPN_LSB +: PPN_W];
    slot_kind    <= head_data[PTE_KIND_LSB +: KIND_W];
    slot_perm    <= head_data[PTE_PERM_LSB +: PERM_W];
    slot_fault   <= head_data[PTE_FAULT_BIT];
    slot_ofs     <= head_data[PTE_OFS_LSB +: OFS_W];
  end

  // =========================================================================
  // Refill broadcast, the cycle after the slot
  // =========================================================================

  // The top registers its lookups once more before the banks, so the refill
  // follows its slot by a cycle. An invalidate accepted in the slot cycle
  // still poisons the walk, because its refill is not yet on rf_*.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      driving     <= 1'b0;
      rf_valid    <= '0;
      rf_lp_valid <= 1'b0;
    end else begin
      driving     <= firing;
      rf_valid    <= slot_take & {NUM_BANKS{~slot_size & ~slot_poisoned & ~inv_accept}};
      rf_lp_valid <= firing & slot_size & ~slot_poisoned & ~inv_accept;
    end
  end

  logic drive_clk;

  tlb_clock_gate u_drive_gate (
    .clk      (clk),
    .enable   (firing),
    .scan_en  (scan_en),
    .gated_clk(drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    drive_walk_id <= slot_walk_id;
    drive_bank    <= slot_bank;
    drive_size    <= slot_size;
    rf_ctx        <= slot_ctx;
    rf_va         <= slot_va;
    rf_ppn        <= slot_ppn;
    rf_kind       <= slot_kind;
    rf_perm       <= slot_perm;
    rf_fault      <= slot_fault;
    rf_ofs        <= slot_ofs;
  end

  // =========================================================================
  // Answer pipeline, stages B, C, A and record write
  // =========================================================================

  typedef struct packed {
    logic [WID_W-1:0]  walk_id;
    logic [1:0]        bank;
    logic              size;
    logic [PPN_W-1:0]  pa_high;
    logic [KIND_W-1:0] kind;
    logic [PERM_W-1:0] perm;
    logic              fault;
    logic [OFS_W:0]    offset;
  } answer_t;

  answer_t           stage_next;
  answer_t [3:1]     stage;
  logic [4:1]        stage_valid;
  logic [LINE_W-1:0] result_line;
  logic [LINE_W-1:0] stage_line;

  // A 2 MB page keeps va[20:16] below its ppn[30:5]. Its line offset takes
  // va[20:16] here, so that stage A adds two rows only.
  assign stage_next.walk_id = drive_walk_id;
  assign stage_next.bank    = drive_bank;
  assign stage_next.size    = drive_size;
  assign stage_next.pa_high = drive_size ? {rf_ppn[PPN_W-1:5], rf_va[20:16]} : rf_ppn;
  assign stage_next.kind    = rf_kind;
  assign stage_next.perm    = rf_perm;
  assign stage_next.fault   = rf_fault;
  assign stage_next.offset  = {1'b0, rf_ofs} + (drive_size ? {{(OFS_W-4){1'b0}}, rf_va[20:16]} : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], driving};
    end
  end

  logic [3:1] stage_load;
  answer_t    stage_in [3:1];

  assign stage_load  = {stage_valid[2:1], driving};
  assign stage_in[1] = stage_next;
  assign stage_in[2] = stage[1];
  assign stage_in[3] = stage[2];

  for (genvar s = 1; s <= 3; s++) begin : g_stage
    logic    stage_clk;
    answer_t stage_q;

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load[s]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= stage_in[s];
    end

    assign stage[s] = stage_q;
  end

  // Stage C ends with the allocator entry of the slot's bank registered
  assign answer_valid   = stage_valid[2];
  assign answer_walk_id = stage[2].walk_id;
  assign answer_walk    = {MQ_ENTRIES{stage_valid[2]}} & decode(stage[2].walk_id);

  // Stage A line of the walk
  logic              line_enable;
  logic [LINE_W-1:0] line_base;
  logic [LINE_W-1:0] line_offset;

  assign line_enable = entry_enable[stage[3].bank] & stage[3].kind[KIND_W-1];
  assign line_base   = entry_base[stage[3].bank*LINE_W +: LINE_W];
  assign line_offset = {{(LINE_W-OFS_W-1){1'b0}}, stage[3].offset};
  assign result_line = line_enable ? line_base + line_offset : '0;

  logic [WID_W-1:0]  result_walk_id;
  logic [PPN_W-1:0]  result_pa_high;
  logic              result_size;
  logic [KIND_W-1:0] result_kind;
  logic [PERM_W-1:0] result_perm;
  logic              result_fault;
  logic              result_clk;

  tlb_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (stage_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_walk_id <= stage[3].walk_id;
    result_pa_high <= stage[3].pa_high;
    result_size    <= stage[3].size;
    result_kind    <= stage[3].kind;
    result_perm    <= stage[3].perm;
    result_fault   <= stage[3].fault;
    stage_line     <= result_line;
  end

  // The record is overwritten after the last merge compare of the window
  assign close_walk = {MQ_ENTRIES{stage_valid[4]}} & decode(result_walk_id);

  // =========================================================================
  // Walk records
  // =========================================================================

  logic [REC_W-1:0] result_record;

  assign result_record = {stage_line, result_fault, result_perm, result_kind, result_size, result_pa_high};

  for (genvar w = 0; w < MQ_ENTRIES; w++) begin : g_record
    logic             record_clk;
    logic [43:0]      alloc_key;
    logic [REC_W-1:0] record_q;

    always_comb begin
      alloc_key = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        alloc_key = alloc_key | ({44{miss_valid[b] & miss_new[b] & miss_walk[b][w]}} & miss_key[b]);
      end
    end

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (alloc_walk[w] | close_walk[w]),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q[REC_W-1:44] <= result_record[REC_W-1:44];
      if (close_walk[w]) begin
        record_q[43:0] <= result_record[43:0];
      end else begin
        record_q[43:0] <= alloc_key;
      end
    end

    assign walk_record[w] = record_q;
  end

  // =========================================================================
  // Walk requests
  // =========================================================================

  logic [MQ_ENTRIES-1:0] new_walks;
  logic [MQ_ENTRIES-1:0] masked_walks;
  logic [MQ_ENTRIES-1:0] send_pick;
  logic [MQ_ENTRIES-1:0] round_mask;
  logic [2:0]            credits;
  logic                  credit_q;
  logic                  send_go;
  logic                  request_clk;

  assign new_walks    = walk_valid & ~walk_sent;
  assign masked_walks = new_walks & round_mask;
  assign send_pick    = |masked_walks ? lowest(masked_walks) : lowest(new_walks);
  // The record read port goes to the PTE head whenever one waits, which
  // keeps the walk state lookup off the port's select
  assign send_go      = (credits != 3'd0) & ~head_valid & (|new_walks);
  assign send_walk    = {MQ_ENTRIES{send_go}} & send_pick;
  assign read_walk    = head_valid ? head_walk : send_pick;

  // The returned credit is registered at the pin before the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 3'd4;
      credit_q   <= 1'b0;
      wq_valid   <= 1'b0;
      round_mask <= '0;
    end else begin
      credit_q <= wq_credit;
      credits  <= credits - 3'(send_go) + 3'(credit_q);
      wq_valid <= send_go;
      if (send_go) begin
        round_mask <= ~((send_pick - 1'b1) | send_pick);
      end
    end
  end

  tlb_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (send_go),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    wq_data <= {{(WREQ_W-WREQ_ID_LSB-WID_W){1'b0}}, encode(send_pick), read_record};
  end

  // =========================================================================
  // Status
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_busy <= 1'b0;
      drop_count  <= '0;
    end else begin
      poison_busy <= |(walk_valid & walk_poisoned);
      drop_count  <= drop_count + 8'(pte_drop);
    end
  end

endmodule
