// ---------------------------------------------------------------------------
// fill_model.sv
// Behavioural fill partition for the top's unit testbench
// ---------------------------------------------------------------------------

// Misses are answered after a random delay with pa = va ^ 1 and line
// 0x5A5A5A. A hit's line is its context. The model checks the top's side of
// the partition contract and keeps figures for the testbench.
module tlb_fill
  import tlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [FILL_CHAINS-1:0]         scan_in,
  output logic [FILL_CHAINS-1:0]         scan_out,
  output logic                           ready,
  input  logic [NUM_BANKS-1:0]           lk_valid,
  input  logic [NUM_BANKS*CTX_W-1:0]     lk_ctx,
  input  logic [NUM_BANKS-1:0]           c_valid,
  input  logic [NUM_BANKS-1:0]           c_hit,
  input  logic [NUM_BANKS*PORT_W-1:0]    c_port,
  input  logic [NUM_BANKS*REQ_W-1:0]     c_req,
  input  logic [NUM_BANKS-1:0]           c_size,
  input  logic [NUM_BANKS-1:0]           c_compr,
  input  logic [NUM_BANKS*OFS_W-1:0]     c_ofs,
  output logic [NUM_BANKS*LINE_W-1:0]    a_line,
  output logic [NUM_BANKS-1:0]           slot_take,
  output logic                           alloc_take,
  output logic [NUM_BANKS-1:0]           rf_valid,
  output logic                           rf_west_lp_valid,
  output logic                           rf_east_lp_valid,
  output logic [CTX_W-1:0]               rf_west_ctx,
  output logic [CTX_W-1:0]               rf_east_ctx,
  output logic [VA_W-1:16]               rf_west_va,
  output logic [VA_W-1:16]               rf_east_va,
  output logic [PPN_W-1:0]               rf_west_ppn,
  output logic [PPN_W-1:0]               rf_east_ppn,
  output logic [KIND_W-1:0]              rf_west_kind,
  output logic [KIND_W-1:0]              rf_east_kind,
  output logic [PERM_W-1:0]              rf_west_perm,
  output logic [PERM_W-1:0]              rf_east_perm,
  output logic                           rf_west_fault,
  output logic                           rf_east_fault,
  output logic [OFS_W-1:0]               rf_west_ofs,
  output logic [OFS_W-1:0]               rf_east_ofs,
  output logic [NUM_PORTS-1:0]           reply_valid,
  output logic [NUM_PORTS*RSP_W-1:0]     reply_data,
  input  logic [NUM_PORTS-1:0]           reply_take,
  output logic                           wq_valid,
  output logic [WREQ_W-1:0]              wq_data,
  input  logic                           wq_credit,
  input  logic                           pte_valid,
  input  logic [PTE_W-1:0]               pte_data,
  output logic                           pte_credit,
  input  logic                           inv_accept,
  output logic                           poison_busy,
  input  logic                           alloc_req,
  input  logic [CTX_W-1:0]               alloc_index,
  input  logic [31:0]                    alloc_data,
  output logic                           alloc_done,
  output logic [7:0]                     drop_count
);

  // Knobs and figures, set and read by the testbench
  int          slot_rate;
  int          poison_cycles;
  int          reply_delay;
  int          errors;
  int          outstanding;
  int          outstanding_max;
  int          reply_wait_max;
  int          ptes_received;
  int          pte_held;
  int          alloc_writes;
  logic [7:0]  alloc_log_index [64];
  logic [31:0] alloc_log_data [64];
  longint      cycle;
  longint      accept_cycle;
  longint      poison_end_cycle;

  typedef struct packed {
    longint           due;
    logic [RSP_W-1:0] word;
  } reply_t;

  reply_t              replies [NUM_PORTS][$];
  logic [WREQ_W-1:0]   walks [$];
  int                  ready_count;
  int                  reply_hold [NUM_PORTS];
  logic [NUM_PORTS-1:0] reply_gap;
  int                  wq_credits;
  int                  alloc_phase;
  logic [CTX_W-1:0]    line_pipe [NUM_BANKS][3];
  logic [2:0]          pte_return;
  logic [NUM_BANKS-1:0] slot_turn;
  logic                alloc_turn;
  logic [4:0]          walk_id;

  initial begin
    slot_rate        = 0;
    poison_cycles    = 10;
    reply_delay      = 20;
    errors           = 0;
    outstanding      = 0;
    outstanding_max  = 0;
    reply_wait_max   = 0;
    ptes_received    = 0;
    pte_held         = 0;
    alloc_writes     = 0;
    cycle            = 0;
    accept_cycle     = -100;
    poison_end_cycle = 0;
  end

  assign scan_out    = '0;
  assign rf_west_lp_valid  = 1'b0;
  assign rf_east_lp_valid  = 1'b0;
  assign rf_west_ctx       = '0;
  assign rf_east_ctx       = '0;
  assign rf_west_va        = '0;
  assign rf_east_va        = '0;
  assign rf_west_ppn       = '0;
  assign rf_east_ppn       = '0;
  assign rf_west_kind      = '0;
  assign rf_east_kind      = '0;
  assign rf_west_perm      = '0;
  assign rf_east_perm      = '0;
  assign rf_west_fault     = 1'b0;
  assign rf_east_fault     = 1'b0;
  assign rf_west_ofs       = '0;
  assign rf_east_ofs       = '0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ready after a short zeroing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 0;
      ready       <= 1'b0;
    end else begin
      ready_count <= ready_count + 1;
      ready       <= ready | (ready_count == 40);
    end
  end

  // Lines in step with the bank's stage A
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      line_pipe[b][0]                <= lk_ctx[b*CTX_W +: CTX_W];
      line_pipe[b][1]                <= line_pipe[b][0];
      line_pipe[b][2]                <= line_pipe[b][1];
      a_line[b*LINE_W +: LINE_W]     <= {16'd0, line_pipe[b][2]};
    end
  end

  // Random slot takes, with refills written now and then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_take <= '0;
      rf_valid  <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        slot_take[b] <= ($urandom_range(99) < slot_rate);
        rf_valid[b]  <= 1'b0;
      end
    end
  end

  // Lookups arrive a cycle after the X stage, beside the slot they own
  always_ff @(posedge clk) begin
    slot_turn  <= slot_take;
    alloc_turn <= alloc_take;
  end

  // Queue entries in use never pass the pool
  always_ff @(posedge clk) begin
    automatic int change = 0;
    if (!rst_n) begin
      outstanding <= 0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        change = change + int'(lk_valid[b]) - int'(c_valid[b] & c_hit[b]);
        if (lk_valid[b] && (slot_turn[b] || alloc_turn)) begin
          $error("lookup issued in bank %0d while the fill owns its slot", b);
          errors <= errors + 1;
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        change = change - int'(reply_take[p]);
      end
      outstanding <= outstanding + change;
      if (outstanding + change > MQ_ENTRIES) begin
        $error("%0d queue entries in use", outstanding + change);
        errors <= errors + 1;
      end
      if (outstanding + change > outstanding_max) begin
        outstanding_max <= outstanding + change;
      end
    end
  end

  // Replies and walks for misses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= '0;
      reply_gap   <= '0;
      wq_valid    <= 1'b0;
      wq_credits  <= 4;
      walk_id     <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        replies[p].delete();
        reply_hold[p] <= 0;
      end
      walks.delete();
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (c_valid[b] && !c_hit[b]) begin
          automatic logic [REQ_W-1:0] req = c_req[b*REQ_W +: REQ_W];
          automatic reply_t r;
          r.due  = cycle + longint'($urandom_range(reply_delay));
          r.word = {req[REQ_TAG_LSB +: CTAG_W], 24'h5A5A5A, 1'b0, 3'd5, 8'd0, 1'b0, req[PA_W-1:0] ^ 47'd1};
          replies[c_port[b*PORT_W +: PORT_W]].push_back(r);
          walks.push_back({15'd0, walk_id, req[REQ_ACC_LSB +: ACC_W], req[REQ_CTX_LSB +: CTX_W], req[VA_W-1:16]});
          walk_id <= walk_id + 5'd1;
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        reply_gap[p] <= 1'b0;
        if (reply_take[p]) begin
          if (!reply_valid[p]) begin
            $error("reply_take[%0d] without a reply", p);
            errors <= errors + 1;
          end
          void'(replies[p].pop_front());
          reply_valid[p] <= 1'b0;
          reply_gap[p]   <= 1'b1;
          if (reply_hold[p] > reply_wait_max) begin
            reply_wait_max <= reply_hold[p];
          end
          reply_hold[p] <= 0;
        end else if (reply_valid[p]) begin
          reply_hold[p] <= reply_hold[p] + 1;
        end else if (!reply_gap[p] && replies[p].size() > 0 && replies[p][0].due <= cycle) begin
          reply_valid[p]                 <= 1'b1;
          reply_data[p*RSP_W +: RSP_W]   <= replies[p][0].word;
        end
      end
      wq_valid <= 1'b0;
      if (walks.size() > 0 && wq_credits > 0) begin
        wq_valid   <= 1'b1;
        wq_data    <= walks.pop_front();
        wq_credits <= wq_credits - 1 + int'(wq_credit);
      end else begin
        wq_credits <= wq_credits + int'(wq_credit);
      end
    end
  end

  // PTEs: credit back three cycles later, walk ID 31 is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pte_return <= '0;
      pte_credit <= 1'b0;
      pte_held   <= 0;
      drop_count <= '0;
    end else begin
      pte_return <= {pte_return[1:0], pte_valid};
      pte_credit <= pte_return[2];
      pte_held   <= pte_held + int'(pte_valid) - int'(pte_return[2]);
      if (pte_valid) begin
        ptes_received <= ptes_received + 1;
        if (pte_data[PTE_W-1:PTE_OFS_LSB+OFS_W] != '0) begin
          $error("reserved PTE bits forwarded");
          errors <= errors + 1;
        end
        if (pte_data[PTE_ID_LSB +: WID_W] == 5'd31) begin
          drop_count <= drop_count + 8'd1;
        end
      end
      if (pte_held + int'(pte_valid) > 4) begin
        $error("PTE buffer overrun");
        errors <= errors + 1;
      end
    end
  end

  // Invalidate accept and poison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_busy <= 1'b0;
    end else begin
      if (inv_accept) begin
        accept_cycle     <= cycle;
        poison_end_cycle <= cycle + longint'(poison_cycles);
        poison_busy      <= 1'b1;
      end else if (cycle >= poison_end_cycle) begin
        poison_busy <= 1'b0;
      end
    end
  end

  // Allocator write takes every slot for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_phase <= 0;
      alloc_take  <= 1'b0;
      alloc_done  <= 1'b0;
    end else begin
      alloc_take <= 1'b0;
      alloc_done <= 1'b0;
      if (alloc_req && !alloc_done) begin
        alloc_phase <= alloc_phase + 1;
        if (alloc_phase == 3) begin
          alloc_take <= 1'b1;
        end
        if (alloc_phase == 4) begin
          alloc_done                   <= 1'b1;
          alloc_log_index[alloc_writes % 64] <= alloc_index;
          alloc_log_data[alloc_writes % 64]  <= alloc_data;
          alloc_writes                 <= alloc_writes + 1;
          alloc_phase                  <= 0;
        end
      end
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, c_size, c_compr, c_ofs};

endmodule
