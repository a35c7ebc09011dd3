// ---------------------------------------------------------------------------
// tlb_fill_queue.sv
// Miss queue entries and per-port miss replies
// ---------------------------------------------------------------------------

module tlb_fill_queue
  import tlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Resolved misses
  input  logic [NUM_BANKS-1:0]                  miss_valid,
  input  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_join,
  input  logic [NUM_BANKS-1:0][WID_W-1:0]       miss_walk_id,
  input  logic [NUM_BANKS-1:0][MQ_ENTRIES-1:0]  miss_entry,
  input  logic [NUM_BANKS-1:0][15:0]            miss_offset,
  input  logic [NUM_BANKS-1:0][CTAG_W-1:0]      miss_tag,
  input  logic [NUM_BANKS-1:0][ACC_W-1:0]       miss_access,
  input  logic [NUM_BANKS-1:0][PORT_W-1:0]      miss_port,

  output logic [MQ_ENTRIES-1:0]                 entry_free,

  // Walk table
  input  logic [MQ_ENTRIES-1:0][67:0]           walk_record,
  input  logic [MQ_ENTRIES-1:0]                 walk_answered,
  input  logic                                  answer_valid,
  input  logic [WID_W-1:0]                      answer_walk_id,
  output logic                                  drain_valid,
  output logic [WID_W-1:0]                      drain_walk_id,

  // Replies
  output logic [NUM_PORTS-1:0]                  reply_valid,
  output logic [NUM_PORTS*RSP_W-1:0]            reply_data,
  input  logic [NUM_PORTS-1:0]                  reply_take
);

  localparam int AGE_W = MQ_ENTRIES * (MQ_ENTRIES - 1) / 2;

  // Position of the pair (i, j), i < j, in the age triangle
  function automatic int age_index(input int i, input int j);
    age_index = i * (2 * MQ_ENTRIES - i - 1) / 2 + (j - i - 1);
  endfunction

  // =========================================================================
  // Entry writes
  // =========================================================================

  logic [MQ_ENTRIES-1:0] entry_valid;
  logic [MQ_ENTRIES-1:0] entry_answered;
  logic [MQ_ENTRIES-1:0] entry_loaded;
  logic [MQ_ENTRIES-1:0] entry_write;
  logic [MQ_ENTRIES-1:0] entry_write_answered;
  logic [MQ_ENTRIES-1:0] entry_answer;
  logic [MQ_ENTRIES-1:0] entry_take;
  logic [MQ_ENTRIES-1:0] entry_select;
  logic [MQ_ENTRIES-1:0] valid_next;
  logic [NUM_BANKS-1:0]  miss_answered;

  logic [MQ_ENTRIES-1:0][15:0]         entry_offset;
  logic [MQ_ENTRIES-1:0][CTAG_W-1:0]   entry_tag;
  logic [MQ_ENTRIES-1:0][ACC_W-1:0]    entry_access;
  logic [MQ_ENTRIES-1:0][WID_W-1:0]    entry_walk_id;
  logic [MQ_ENTRIES-1:0][NUM_PORTS-1:0] entry_port_hot;
  logic [NUM_PORTS-1:0]                 take_q;

  // The top pulses reply_take two cycles before it reads the reply. The
  // pulse is registered at the pin, and in the cycle after it the entry is
  // freed, reply_valid falls and the port is released for the next select,
  // which reaches the reply register one cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= '0;
    end else begin
      take_q <= reply_take;
    end
  end

  // A miss landing on an answered walk is answered at once. A new walk
  // still shows the state of the walk that last held its id, so only a
  // joined walk counts.
  logic [MQ_ENTRIES-1:0] answer_hot;

  always_comb begin
    answer_hot = '0;
    answer_hot[answer_walk_id] = answer_valid;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_miss
    assign miss_answered[b] = |(miss_join[b] & (walk_answered | answer_hot));
  end

  always_comb begin
    entry_write          = '0;
    entry_write_answered = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      entry_write          = entry_write | ({MQ_ENTRIES{miss_valid[b]}} & miss_entry[b]);
      entry_write_answered = entry_write_answered | ({MQ_ENTRIES{miss_valid[b] & miss_answered[b]}} & miss_entry[b]);
    end
  end

  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [15:0]          offset_q;
    logic [CTAG_W-1:0]    tag_q;
    logic [ACC_W-1:0]     access_q;
    logic [NUM_PORTS-1:0] port_q;
    logic [WID_W-1:0]     walk_id_q;

    assign entry_answer[e] = answer_valid & (entry_walk_id[e] == answer_walk_id);
    assign entry_take[e]   = entry_loaded[e] & |(entry_port_hot[e] & take_q);

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      offset_q  <= '0;
      tag_q     <= '0;
      access_q  <= '0;
      port_q    <= '0;
      walk_id_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (miss_entry[b][e] && miss_valid[b]) begin
          offset_q  <= miss_offset[b];
          tag_q     <= miss_tag[b];
          access_q  <= miss_access[b];
          port_q    <= NUM_PORTS'(1) << miss_port[b];
          walk_id_q <= miss_walk_id[b];
        end
      end
    end

    assign entry_offset[e]   = offset_q;
    assign entry_tag[e]      = tag_q;
    assign entry_access[e]   = access_q;
    assign entry_port_hot[e] = port_q;
    assign entry_walk_id[e]  = walk_id_q;
  end

  assign valid_next = (entry_valid & ~entry_take) | entry_write;
  assign entry_free = ~entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_answered <= '0;
      entry_loaded   <= '0;
    end else begin
      entry_valid    <= valid_next;
      entry_answered <= ((entry_answered | entry_answer) & ~entry_write) | entry_write_answered;
      entry_loaded   <= (entry_loaded | entry_select) & ~entry_write;
    end
  end

  // =========================================================================
  // Age triangle
  // =========================================================================

  // Bit (i, j) is set when entry i is older than entry j. Entries written in
  // one cycle come from different ports, so their order is arbitrary.
  logic [AGE_W-1:0] age;
  logic [AGE_W-1:0] age_next;
  logic             age_clk;

  always_comb begin
    for (int i = 0; i < MQ_ENTRIES; i++) begin
      for (int j = i + 1; j < MQ_ENTRIES; j++) begin
        age_next[age_index(i, j)] = entry_write[j] | (~entry_write[i] & age[age_index(i, j)]);
      end
    end
  end

  tlb_clock_gate u_age_gate (
    .clk      (clk),
    .enable   (|miss_valid),
    .scan_en  (scan_en),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    age <= age_next;
  end

  // =========================================================================
  // Reply select
  // =========================================================================

  // A port is busy from the select of its entry until the cycle after the
  // take pulse, while that entry is loaded and still valid. The oldest answered
  // entry of all ports that are not busy goes to the reply pipeline.
  logic [MQ_ENTRIES-1:0] candidate;
  logic [MQ_ENTRIES-1:0] port_candidate;
  logic [MQ_ENTRIES-1:0] in_flight;
  logic [NUM_PORTS-1:0]  port_busy;
  logic                  select_go;

  logic                  mux_valid;
  logic [MQ_ENTRIES-1:0] mux_select;
  logic [NUM_PORTS-1:0]  mux_port;
  logic                  build_valid;
  logic [NUM_PORTS-1:0]  build_port;

  assign candidate = entry_valid & entry_answered & ~entry_loaded;
  assign in_flight = entry_valid & entry_loaded;

  always_comb begin
    port_busy = '0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      port_busy = port_busy | ({NUM_PORTS{in_flight[e]}} & entry_port_hot[e]);
    end
    port_busy = port_busy & ~take_q;
  end

  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : g_candidate
    assign port_candidate[e] = candidate[e] & ~|(entry_port_hot[e] & port_busy);
  end

  assign select_go = |port_candidate;

  // Oldest candidate
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      logic blocked;

      blocked = 1'b0;
      for (int j = 0; j < MQ_ENTRIES; j++) begin
        if (j < e) begin
          blocked = blocked | (port_candidate[j] & age[age_index(j, e)]);
        end else if (j > e) begin
          blocked = blocked | (port_candidate[j] & ~age[age_index(e, j)]);
        end
      end
      entry_select[e] = port_candidate[e] & ~blocked;
    end
  end

  logic mux_clk;

  tlb_clock_gate u_mux_gate (
    .clk      (clk),
    .enable   (select_go),
    .scan_en  (scan_en),
    .gated_clk(mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_select <= entry_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid   <= 1'b0;
      build_valid <= 1'b0;
    end else begin
      mux_valid   <= select_go;
      build_valid <= mux_valid;
    end
  end

  // =========================================================================
  // Entry read and last-waiter check
  // =========================================================================

  logic [15:0]           mux_offset;
  logic [CTAG_W-1:0]     mux_tag;
  logic [ACC_W-1:0]      mux_access;
  logic [WID_W-1:0]      mux_walk_id;
  logic                  walk_waiting;

  always_comb begin
    mux_port    = '0;
    mux_offset  = '0;
    mux_tag     = '0;
    mux_access  = '0;
    mux_walk_id = '0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      mux_port    = mux_port | ({NUM_PORTS{mux_select[e]}} & entry_port_hot[e]);
      mux_offset  = mux_offset | ({16{mux_select[e]}} & entry_offset[e]);
      mux_tag     = mux_tag | ({CTAG_W{mux_select[e]}} & entry_tag[e]);
      mux_access  = mux_access | ({ACC_W{mux_select[e]}} & entry_access[e]);
      mux_walk_id = mux_walk_id | ({WID_W{mux_select[e]}} & entry_walk_id[e]);
    end
  end

  always_comb begin
    walk_waiting = 1'b0;
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      walk_waiting = walk_waiting | (entry_valid[e] & ~entry_loaded[e] & (entry_walk_id[e] == mux_walk_id));
    end
  end

  assign drain_valid   = mux_valid & ~walk_waiting;
  assign drain_walk_id = mux_walk_id;

  logic [15:0]       build_offset;
  logic [CTAG_W-1:0] build_tag;
  logic [ACC_W-1:0]  build_access;
  logic [WID_W-1:0]  build_walk_id;
  logic              build_clk;

  tlb_clock_gate u_build_gate (
    .clk      (clk),
    .enable   (mux_valid),
    .scan_en  (scan_en),
    .gated_clk(build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_port    <= mux_port;
    build_offset  <= mux_offset;
    build_tag     <= mux_tag;
    build_access  <= mux_access;
    build_walk_id <= mux_walk_id;
  end

  // =========================================================================
  // Reply build
  // =========================================================================

  logic [67:0]      record;
  logic [RSP_W-1:0] reply_word;
  logic [PERM_W-1:0] record_perm;

  assign record      = walk_record[build_walk_id];
  assign record_perm = record[42:40];
  assign reply_word  = {build_tag,
                        record[67:44],
                        record[43] | (|(build_access & ~record_perm)),
                        record_perm,
                        record[39:32],
                        record[31],
                        record[30:0],
                        build_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= '0;
    end else begin
      reply_valid <= (reply_valid & ~take_q) | ({NUM_PORTS{build_valid}} & build_port);
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_reply
    logic             reply_clk;
    logic [RSP_W-1:0] reply_q;

    tlb_clock_gate u_gate (
      .clk      (clk),
      .enable   (build_valid & build_port[p]),
      .scan_en  (scan_en),
      .gated_clk(reply_clk)
    );

    always_ff @(posedge reply_clk) begin
      reply_q <= reply_word;
    end

    assign reply_data[p*RSP_W +: RSP_W] = reply_q;
  end

endmodule
