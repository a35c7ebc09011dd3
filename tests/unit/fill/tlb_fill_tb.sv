// ---------------------------------------------------------------------------
// tlb_fill_tb.sv
// Directed unit testbench of the fill partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tlb_fill_tb;
  import tlb_pkg::*;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic                         clk = 1'b0;
  logic                         rst_n;
  logic [FILL_CHAINS-1:0]       scan_out;
  logic                         ready;
  logic [NUM_BANKS-1:0]         lk_valid;
  logic [NUM_BANKS*CTX_W-1:0]   lk_ctx;
  logic [NUM_BANKS-1:0]         c_valid;
  logic [NUM_BANKS-1:0]         c_hit;
  logic [NUM_BANKS*PORT_W-1:0]  c_port;
  logic [NUM_BANKS*REQ_W-1:0]   c_req;
  logic [NUM_BANKS-1:0]         c_size;
  logic [NUM_BANKS-1:0]         c_compr;
  logic [NUM_BANKS*OFS_W-1:0]   c_ofs;
  logic [NUM_BANKS*LINE_W-1:0]  a_line;
  logic [NUM_BANKS-1:0]         slot_take;
  logic                         alloc_take;
  logic [NUM_BANKS-1:0]         rf_valid;
  logic                         rf_lp_valid;
  logic [CTX_W-1:0]             rf_ctx;
  logic [VA_W-1:16]             rf_va;
  logic [PPN_W-1:0]             rf_ppn;
  logic [KIND_W-1:0]            rf_kind;
  logic [PERM_W-1:0]            rf_perm;
  logic                         rf_fault;
  logic [OFS_W-1:0]             rf_ofs;
  logic                         rf_west_lp_valid;
  logic [CTX_W-1:0]             rf_west_ctx;
  logic [VA_W-1:16]             rf_west_va;
  logic [PPN_W-1:0]             rf_west_ppn;
  logic [KIND_W-1:0]            rf_west_kind;
  logic [PERM_W-1:0]            rf_west_perm;
  logic                         rf_west_fault;
  logic [OFS_W-1:0]             rf_west_ofs;
  logic [NUM_PORTS-1:0]         reply_valid;
  logic [NUM_PORTS*RSP_W-1:0]   reply_data;
  logic [NUM_PORTS-1:0]         reply_take;
  logic                         wq_valid;
  logic [WREQ_W-1:0]            wq_data;
  logic                         wq_credit;
  logic                         pte_valid;
  logic [PTE_W-1:0]             pte_data;
  logic                         pte_credit;
  logic                         inv_accept;
  logic                         poison_busy;
  logic                         alloc_req;
  logic [CTX_W-1:0]             alloc_index;
  logic [31:0]                  alloc_data;
  logic                         alloc_done;
  logic [7:0]                   drop_count;

  always #0.5 clk = ~clk;

  tlb_fill dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .ready      (ready),
    .lk_valid   (lk_valid),
    .lk_ctx     (lk_ctx),
    .c_valid    (c_valid),
    .c_hit      (c_hit),
    .c_port     (c_port),
    .c_req      (c_req),
    .c_size     (c_size),
    .c_compr    (c_compr),
    .c_ofs      (c_ofs),
    .a_line     (a_line),
    .slot_take  (slot_take),
    .alloc_take (alloc_take),
    .rf_valid   (rf_valid),
    .rf_east_lp_valid (rf_lp_valid),
    .rf_west_lp_valid (rf_west_lp_valid),
    .rf_east_ctx (rf_ctx),
    .rf_west_ctx (rf_west_ctx),
    .rf_east_va (rf_va),
    .rf_west_va (rf_west_va),
    .rf_east_ppn (rf_ppn),
    .rf_west_ppn (rf_west_ppn),
    .rf_east_kind (rf_kind),
    .rf_west_kind (rf_west_kind),
    .rf_east_perm (rf_perm),
    .rf_west_perm (rf_west_perm),
    .rf_east_fault (rf_fault),
    .rf_west_fault (rf_west_fault),
    .rf_east_ofs (rf_ofs),
    .rf_west_ofs (rf_west_ofs),
    .reply_valid(reply_valid),
    .reply_data (reply_data),
    .reply_take (reply_take),
    .wq_valid   (wq_valid),
    .wq_data    (wq_data),
    .wq_credit  (wq_credit),
    .pte_valid  (pte_valid),
    .pte_data   (pte_data),
    .pte_credit (pte_credit),
    .inv_accept (inv_accept),
    .poison_busy(poison_busy),
    .alloc_req  (alloc_req),
    .alloc_index(alloc_index),
    .alloc_data (alloc_data),
    .alloc_done (alloc_done),
    .drop_count (drop_count)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Allocator model and pending writes
  logic [31:0] alloc_model [256];
  int          take_cycle [$];
  logic [7:0]  take_index_queue [$];
  logic [31:0] take_data_queue [$];
  int          take_count;

  // Hits in flight: issue cycle, bank, fields and the expected line
  typedef struct {
    int          issue;
    int          bank;
    logic [7:0]  ctx;
    logic [48:0] va;
    logic        size;
    logic        compr;
    logic [15:0] ofs;
    logic [23:0] line;
  } hit_t;
  hit_t hit_waiting [$];
  hit_t hit_flight [$];
  int   hit_checked;

  // Misses
  typedef struct {
    int          port;
    logic [11:0] tag;
    logic [48:0] va;
    logic [7:0]  ctx;
    logic [2:0]  access;
    int          seq;
  } miss_t;
  miss_t miss_waiting [NUM_BANKS][$];
  miss_t miss_open [$];
  int    miss_seq;

  // Walks seen at the walker
  logic [40:0] walk_key [32];
  bit          walk_busy [32];
  int          walk_count [logic [40:0]];
  int          walk_total;
  int          wq_credits_owed;
  int          wq_credit_hold;
  int          wq_outstanding;
  logic [5:0]  pte_queue [$];
  int          pte_credits;

  // PTE attributes by granule
  bit          large_key [logic [40:0]];
  logic [2:0]  perm_key [logic [40:0]];

  // Replies
  int          take_at [NUM_PORTS];
  int          last_take [NUM_PORTS];
  bit          hold_port [NUM_PORTS];
  logic [11:0] reply_order [NUM_PORTS][$];
  logic [95:0] seen_reply [NUM_PORTS];

  // Slots and refills
  int          slot_history [NUM_BANKS][$];
  int          slot_total;
  // Both refill copies carry the same word
  always @(posedge clk) begin
    if ({rf_west_lp_valid, rf_west_ctx, rf_west_va, rf_west_ppn, rf_west_kind, rf_west_perm,
         rf_west_fault, rf_west_ofs} !== {rf_lp_valid, rf_ctx, rf_va, rf_ppn, rf_kind, rf_perm,
         rf_fault, rf_ofs}) begin
      fail("west and east refill copies differ");
    end
  end

  int          rf_total;
  int          lp_total;
  int          poisoned_slots;
  logic [NUM_BANKS-1:0] slot_before;

  // Lookups decided at X, driven the cycle after
  logic [NUM_BANKS-1:0]       lk_next;
  logic [NUM_BANKS*CTX_W-1:0] lk_next_ctx;
  bit          inv_pulse;

  // Miss sent a set number of cycles after a PTE
  bit          late_armed;
  int          late_delay;
  int          late_at;
  int          late_bank;
  miss_t       late_miss;

  // =========================================================================
  // PTE contents
  // =========================================================================

  function automatic logic [30:0] pte_ppn(input logic [40:0] key);
    pte_ppn = {key[30:0] ^ {key[40:33], 23'h5a5a5}};
  endfunction

  function automatic logic [7:0] pte_kind(input logic [40:0] key);
    pte_kind = {key[0] ^ key[3], key[9:3]};
  endfunction

  function automatic logic [2:0] pte_perm(input logic [40:0] key);
    if (perm_key.exists(key)) begin
      pte_perm = perm_key[key];
    end else begin
      pte_perm = 3'b111;
    end
  endfunction

  function automatic logic pte_fault(input logic [40:0] key);
    pte_fault = key[5] & key[7] & key[11];
  endfunction

  function automatic logic [15:0] pte_offset(input logic [40:0] key);
    pte_offset = key[15:0] ^ 16'h1234;
  endfunction

  function automatic logic pte_size(input logic [40:0] key);
    pte_size = large_key.exists(key);
  endfunction

  function automatic logic [23:0] line_of(input logic [31:0] entry, input logic compr,
                                          input logic size, input logic [15:0] ofs,
                                          input logic [4:0] va_line);
    if (compr && entry[31]) begin
      line_of = entry[23:0] + 24'(ofs) + (size ? 24'(va_line) : 24'd0);
    end else begin
      line_of = '0;
    end
  endfunction

  function automatic logic [95:0] expected_reply(input miss_t miss);
    logic [40:0] key;
    logic [46:0] pa;
    logic        size;
    logic [7:0]  kind;
    logic [2:0]  perm;
    logic        fault;
    logic [23:0] line;

    key   = {miss.ctx, miss.va[48:16]};
    size  = pte_size(key);
    kind  = pte_kind(key);
    perm  = pte_perm(key);
    fault = pte_fault(key) | (|(miss.access & ~perm));
    pa    = size ? {pte_ppn(key)[30:5], miss.va[20:0]} : {pte_ppn(key), miss.va[15:0]};
    line  = line_of(alloc_model[miss.ctx], kind[7], size, pte_offset(key), miss.va[20:16]);
    expected_reply = {miss.tag, line, fault, perm, kind, size, pa};
  endfunction

  // =========================================================================
  // One cycle: observe the outputs, then drive the inputs
  // =========================================================================

  task automatic observe();
    // Allocator writes land at the end of the second cycle after the take
    while (take_cycle.size() > 0 && take_cycle[0] == cycle - 3) begin
      void'(take_cycle.pop_front());
      alloc_model[take_index_queue.pop_front()] = take_data_queue.pop_front();
    end

    // Expected hit lines, from the entry read at the end of stage B, two
    // cycles after X
    foreach (hit_flight[i]) begin
      if (hit_flight[i].issue == cycle - 3) begin
        hit_flight[i].line = line_of(alloc_model[hit_flight[i].ctx], hit_flight[i].compr,
                                     hit_flight[i].size, hit_flight[i].ofs, hit_flight[i].va[20:16]);
      end
    end
    while (hit_flight.size() > 0 && hit_flight[0].issue == cycle - 5) begin
      hit_t hit;
      hit = hit_flight.pop_front();
      if (a_line[hit.bank*LINE_W +: LINE_W] !== hit.line) begin
        fail($sformatf("bank %0d line %h, expected %h", hit.bank, a_line[hit.bank*LINE_W +: LINE_W], hit.line));
      end
      hit_checked++;
    end

    if (alloc_take && (|slot_take)) begin
      fail("slot taken in an allocator cycle");
    end
    if (alloc_take) begin
      take_count++;
    end

    // Refill broadcast, the cycle after its slot
    if (|slot_take) begin
      slot_total++;
      if ($countones(slot_take) != 1) begin
        fail("more than one slot taken");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (slot_take[b]) begin
          slot_history[b].push_back(cycle);
        end
      end
    end
    if (|slot_before) begin
      logic [40:0] key;
      key = {rf_ctx, rf_va};
      if ((rf_valid & ~slot_before) != 0) begin
        fail("rf_valid outside the cycle after its slot");
      end
      if (slot_before != (NUM_BANKS'(1) << key[1:0])) begin
        fail("slot of the wrong bank");
      end
      if (rf_ppn !== pte_ppn(key) || rf_kind !== pte_kind(key) || rf_ofs !== pte_offset(key) || rf_perm !== pte_perm(key)) begin
        fail("refill fields differ from the PTE");
      end
      if (|rf_valid) begin
        rf_total++;
        if (pte_size(key)) begin
          fail("64 KB refill of a 2 MB page");
        end
      end
      if (rf_lp_valid) begin
        lp_total++;
        if (!pte_size(key)) begin
          fail("2 MB refill of a 64 KB page");
        end
      end
      if (!(|rf_valid) && !rf_lp_valid) begin
        poisoned_slots++;
      end
    end else if ((|rf_valid) || rf_lp_valid) begin
      fail("refill without a slot the cycle before");
    end
    slot_before = slot_take;

    // Walk requests
    if (wq_valid) begin
      logic [4:0]  id;
      logic [40:0] key;
      id  = wq_data[WREQ_ID_LSB +: WID_W];
      key = wq_data[40:0];
      if (walk_busy[id]) begin
        fail($sformatf("walk id %0d reused while outstanding", id));
      end
      if (wq_outstanding >= 4) begin
        fail("walk request without a credit");
      end
      if (wq_data[WREQ_W-1:49] != 0) begin
        fail("reserved walk request bits set");
      end
      walk_busy[id] = 1'b1;
      walk_key[id]  = key;
      walk_total++;
      wq_outstanding++;
      if (walk_count.exists(key)) begin
        walk_count[key]++;
      end else begin
        walk_count[key] = 1;
      end
    end
    if (pte_credit) begin
      pte_credits++;
    end

    // Replies are taken five cycles after they are seen, never in the
    // cycle after a take
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (reply_valid[p] && take_at[p] < 0 && last_take[p] != cycle - 1 && !hold_port[p]) begin
        take_at[p]    = cycle + 5;
        seen_reply[p] = reply_data[p*RSP_W +: RSP_W];
      end
      if (take_at[p] >= 0 && reply_data[p*RSP_W +: RSP_W] !== seen_reply[p]) begin
        fail($sformatf("port %0d reply changed before its take", p));
      end
    end
  endtask

  task automatic check_reply(input int port, input logic [95:0] word);
    logic [11:0] tag;
    int          found;
    tag   = word[95:84];
    found = -1;
    foreach (miss_open[i]) begin
      if (found < 0 && miss_open[i].port == port && miss_open[i].tag == tag) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d reply for unknown tag %h", port, tag));
    end else begin
      if (word !== expected_reply(miss_open[found])) begin
        fail($sformatf("port %0d tag %h reply %h, expected %h", port, tag, word, expected_reply(miss_open[found])));
      end
      miss_open.delete(found);
    end
    reply_order[port].push_back(tag);
  endtask

  task automatic drive();
    logic [NUM_PORTS-1:0] ports_used;
    int                   blocked;

    lk_valid   = lk_next;
    lk_ctx     = lk_next_ctx;
    lk_next    = '0;
    c_valid    = '0;
    c_hit      = '0;
    reply_take = '0;
    pte_valid  = 1'b0;
    wq_credit  = 1'b0;
    inv_accept = inv_pulse;
    inv_pulse  = 1'b0;

    // Lookups that hit, issued in the X stage when the slot is free and
    // driven in the next cycle
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (hit_waiting[i]) begin
        if (hit_waiting[i].bank == b && !lk_next[b] && !alloc_take && !slot_take[b]) begin
          hit_t hit;
          hit       = hit_waiting[i];
          hit.issue = cycle;
          lk_next[b]                    = 1'b1;
          lk_next_ctx[b*CTX_W +: CTX_W] = hit.ctx;
          hit_flight.push_back(hit);
          hit_waiting.delete(i);
          break;
        end
      end
    end
    foreach (hit_flight[i]) begin
      if (hit_flight[i].issue == cycle - 4) begin
        int b;
        b = hit_flight[i].bank;
        c_valid[b]                    = 1'b1;
        c_hit[b]                      = 1'b1;
        c_size[b]                     = hit_flight[i].size;
        c_compr[b]                    = hit_flight[i].compr;
        c_ofs[b*OFS_W +: OFS_W]       = hit_flight[i].ofs;
        c_req[b*REQ_W +: REQ_W]       = {3'd0, 12'd0, hit_flight[i].ctx, hit_flight[i].va};
        c_port[b*PORT_W +: PORT_W]    = '0;
      end
    end

    if (late_at == cycle) begin
      miss_waiting[late_bank].push_back(late_miss);
      late_at = -1;
    end

    // Misses reach stage C four cycles after an X slot that the fill left
    // free, and at most one per port per cycle
    ports_used = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      blocked = 0;
      foreach (slot_history[b][i]) begin
        if (slot_history[b][i] == cycle - 4) begin
          blocked = 1;
        end
      end
      if (!c_valid[b] && !blocked && miss_waiting[b].size() > 0 && !ports_used[miss_waiting[b][0].port]) begin
        miss_t miss;
        miss = miss_waiting[b].pop_front();
        miss.seq = miss_seq++;
        ports_used[miss.port]      = 1'b1;
        c_valid[b]                 = 1'b1;
        c_hit[b]                   = 1'b0;
        c_port[b*PORT_W +: PORT_W] = PORT_W'(miss.port);
        c_req[b*REQ_W +: REQ_W]    = {miss.access, miss.tag, miss.ctx, miss.va};
        c_size[b]                  = 1'b0;
        c_compr[b]                 = 1'b0;
        miss_open.push_back(miss);
      end
    end

    // Replies
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (take_at[p] == cycle) begin
        if (!reply_valid[p]) begin
          fail($sformatf("port %0d reply dropped before its take", p));
        end
        check_reply(p, reply_data[p*RSP_W +: RSP_W]);
        reply_take[p] = 1'b1;
        take_at[p]    = -1;
        last_take[p]  = cycle;
      end
    end

    // Walker: credits back one per cycle unless held, PTEs as queued
    if (wq_outstanding > 0 && wq_credit_hold == 0) begin
      wq_credit = 1'b1;
      wq_outstanding--;
    end
    if (pte_queue.size() > 0 && pte_credits > 0) begin
      logic [5:0]  entry;
      logic [40:0] key;
      entry = pte_queue.pop_front();
      key   = walk_key[entry[4:0]];
      if (entry[5]) begin
        key = '0;
      end
      pte_valid = 1'b1;
      pte_data  = {63'h7fff_ffff_ffff_ffff, pte_offset(key), pte_fault(key), pte_perm(key), pte_kind(key),
                   pte_ppn(key), pte_size(key), entry[4:0]};
      pte_credits--;
      if (late_armed) begin
        late_at    = cycle + late_delay;
        late_armed = 1'b0;
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    observe();
    drive();
  endtask

  task automatic run(input int count);
    repeat (count) begin
      step();
    end
  endtask

  // =========================================================================
  // Test helpers
  // =========================================================================

  task automatic reset_dut();
    rst_n          = 1'b0;
    lk_valid       = '0;
    lk_ctx         = '0;
    lk_next        = '0;
    lk_next_ctx    = '0;
    slot_before    = '0;
    c_valid        = '0;
    c_hit          = '0;
    c_port         = '0;
    c_req          = '0;
    c_size         = '0;
    c_compr        = '0;
    c_ofs          = '0;
    reply_take     = '0;
    wq_credit      = 1'b0;
    pte_valid      = 1'b0;
    pte_data       = '0;
    inv_accept     = 1'b0;
    inv_pulse      = 1'b0;
    alloc_req      = 1'b0;
    alloc_index    = '0;
    alloc_data     = '0;
    pte_credits    = 4;
    wq_outstanding = 0;
    wq_credit_hold = 0;
    take_count     = 0;
    late_armed     = 1'b0;
    late_at        = -1;
    pte_queue.delete();
    take_cycle.delete();
    take_index_queue.delete();
    take_data_queue.delete();
    for (int w = 0; w < 32; w++) begin
      walk_busy[w] = 1'b0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      take_at[p]   = -1;
      last_take[p] = -10;
      hold_port[p] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      alloc_model[i] = 32'hdead_beef;
    end
    repeat (3) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!ready) begin
      if (alloc_take) begin
        take_cycle.push_back(cycle);
        take_index_queue.push_back(8'(take_count - 1));
        take_data_queue.push_back('0);
      end
      step();
      if (cycle - start > 300) begin
        fail("zeroing did not end");
        $finish;
      end
    end
    if (take_count != 256) begin
      fail($sformatf("zeroing took %0d cycles", take_count));
    end
    $display("zeroing done after %0d cycles", cycle - start);
  endtask

  task automatic alloc_write(input logic [7:0] index, input logic [31:0] data);
    int start;
    alloc_req   = 1'b1;
    alloc_index = index;
    alloc_data  = data;
    start       = cycle;
    while (!alloc_done) begin
      if (alloc_take) begin
        take_cycle.push_back(cycle);
        take_index_queue.push_back(index);
        take_data_queue.push_back({data[31], 7'd0, data[23:0]});
      end
      step();
      if (cycle - start > 20) begin
        fail("allocator write not done");
        break;
      end
    end
    alloc_req = 1'b0;
    step();
  endtask

  function automatic logic [48:0] make_va(input int bank, input int granule, input int low);
    make_va = {16'h0, 12'(granule), 3'd0, 2'(bank), 16'(low)};
  endfunction

  task automatic add_miss(input int bank, input int port, input logic [11:0] tag, input logic [7:0] ctx,
                          input logic [48:0] va, input logic [2:0] access);
    miss_t miss;
    miss.port   = port;
    miss.tag    = tag;
    miss.ctx    = ctx;
    miss.va     = va;
    miss.access = access;
    miss_waiting[bank].push_back(miss);
  endtask

  task automatic return_walk(input logic [40:0] key);
    int found;
    found = 0;
    for (int w = 0; w < 32; w++) begin
      if (walk_busy[w] && walk_key[w] == key && !found) begin
        pte_queue.push_back({1'b0, 5'(w)});
        walk_busy[w] = 1'b0;
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("no walk for key %h", key));
    end
  endtask

  task automatic return_all();
    for (int w = 0; w < 32; w++) begin
      if (walk_busy[w]) begin
        pte_queue.push_back({1'b0, 5'(w)});
        walk_busy[w] = 1'b0;
      end
    end
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((miss_open.size() > 0 || pte_queue.size() > 0) && cycle - start < limit) begin
      step();
    end
    run(12);
    if (miss_open.size() > 0) begin
      fail($sformatf("%0d misses never answered", miss_open.size()));
      miss_open.delete();
    end
  endtask

  function automatic int walk_id_of(input logic [40:0] key);
    walk_id_of = -1;
    for (int w = 0; w < 32; w++) begin
      if (walk_busy[w] && walk_key[w] == key) begin
        walk_id_of = w;
      end
    end
  endfunction

  function automatic logic [40:0] key_of(input logic [7:0] ctx, input logic [48:0] va);
    key_of = {ctx, va[48:16]};
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  initial begin
    logic [48:0] va;
    logic [40:0] key;
    int          mark;
    int          busy_seen;

    reset_dut();
    wait_ready();

    // Allocator writes and hit lines, including a write between lookups
    alloc_write(8'd3, 32'h8000_1000);
    alloc_write(8'd4, 32'h0000_2000);
    alloc_write(8'd5, 32'h80ff_fff0);
    for (int i = 0; i < 8; i++) begin
      hit_t hit;
      hit.bank  = i % 4;
      hit.ctx   = 8'(3 + i % 3);
      hit.va    = make_va(i % 4, i, 0) | 49'h1f_0000;
      hit.size  = i[0];
      hit.compr = i != 5;
      hit.ofs   = 16'(16'h0100 * i + 7);
      hit_waiting.push_back(hit);
    end
    run(2);
    alloc_write(8'd3, 32'h8000_3000);
    run(12);
    if (hit_checked != 8 || hit_waiting.size() != 0) begin
      fail($sformatf("%0d hit lines checked", hit_checked));
    end

    // One miss per granule, merges, and a 2 MB page
    va = make_va(0, 1, 16'h0010);
    add_miss(0, 0, 12'h001, 8'd3, va, 3'b001);
    add_miss(0, 1, 12'h002, 8'd3, va | 49'h44, 3'b001);
    add_miss(0, 2, 12'h003, 8'd3, va | 49'h88, 3'b010);
    add_miss(1, 3, 12'h004, 8'd3, make_va(1, 1, 16'h0020), 3'b001);
    add_miss(2, 4, 12'h005, 8'd4, make_va(2, 2, 16'h0030), 3'b001);
    large_key[key_of(8'd5, make_va(3, 3, 0))] = 1'b1;
    add_miss(3, 5, 12'h006, 8'd5, make_va(3, 3, 16'h0040), 3'b100);
    perm_key[key_of(8'd3, va)] = 3'b001;
    run(12);
    if (walk_total != 4) begin
      fail($sformatf("%0d walks for four granules", walk_total));
    end
    if (walk_count[key_of(8'd3, va)] != 1) begin
      fail("consecutive misses to one granule sent two walks");
    end

    // PTEs out of order
    return_walk(key_of(8'd5, make_va(3, 3, 0)));
    return_walk(key_of(8'd4, make_va(2, 2, 0)));
    return_walk(key_of(8'd3, make_va(1, 1, 0)));
    return_walk(key_of(8'd3, va));
    drain(200);
    if (lp_total != 1 || rf_total != 3) begin
      fail($sformatf("refills %0d of 64 KB and %0d of 2 MB", rf_total, lp_total));
    end

    // A miss inside the merge window after the refill slot joins the walk
    mark = walk_total;
    va     = make_va(1, 9, 16'h0100);
    add_miss(1, 0, 12'h010, 8'd4, va, 3'b001);
    run(10);
    return_walk(key_of(8'd4, va));
    while (!(|slot_take)) begin
      step();
    end
    // Stage C of an X slot one cycle before the refill slot, the last
    // lookup that reads the set before the refill is written
    run(2);
    add_miss(1, 1, 12'h011, 8'd4, va | 49'h8, 3'b001);
    drain(100);
    if (walk_total != mark + 1) begin
      fail("miss inside the merge window sent a second walk");
    end

    // Past the window a miss sends its own walk
    mark = walk_total;
    va     = make_va(1, 10, 16'h0100);
    add_miss(1, 0, 12'h012, 8'd4, va, 3'b001);
    run(10);
    return_walk(key_of(8'd4, va));
    while (!(|slot_take)) begin
      step();
    end
    run(4);
    add_miss(1, 1, 12'h013, 8'd4, va | 49'h8, 3'b001);
    run(10);
    return_all();
    drain(100);
    if (walk_total != mark + 2) begin
      fail("miss after the merge window did not walk");
    end

    // A PTE for a walk id with no walk is dropped
    mark = drop_count;
    pte_queue.push_back({1'b1, 5'd17});
    run(10);
    if (drop_count != 8'(mark + 1)) begin
      fail("unmatched PTE not counted");
    end
    if (pte_credits != 4) begin
      fail("PTE credit not returned");
    end

    // Replies per port go oldest first once answered
    hold_port[6] = 1'b1;
    add_miss(0, 6, 12'h021, 8'd4, make_va(0, 20, 1), 3'b001);
    add_miss(1, 6, 12'h022, 8'd4, make_va(1, 21, 2), 3'b001);
    add_miss(2, 6, 12'h023, 8'd4, make_va(2, 22, 3), 3'b001);
    run(12);
    return_walk(key_of(8'd4, make_va(2, 22, 0)));
    run(20);
    return_walk(key_of(8'd4, make_va(1, 21, 0)));
    return_walk(key_of(8'd4, make_va(0, 20, 0)));
    run(20);
    reply_order[6].delete();
    hold_port[6] = 1'b0;
    drain(100);
    if (reply_order[6].size() != 3 || reply_order[6][0] != 12'h023 || reply_order[6][1] != 12'h021 || reply_order[6][2] != 12'h022) begin
      fail("port 6 replies out of order");
    end

    // Walk credits: four requests without a credit back, then the rest
    wq_credit_hold = 1;
    mark = walk_total;
    for (int i = 0; i < 6; i++) begin
      add_miss(i % 4, i, 12'(12'h030 + i), 8'd4, make_va(i % 4, 40 + i, 0), 3'b001);
    end
    run(20);
    if (walk_total != mark + 4) begin
      fail($sformatf("%0d walks sent on four credits", walk_total - mark));
    end
    wq_credit_hold = 0;
    run(10);
    if (walk_total != mark + 6) begin
      fail("walks not sent after credits came back");
    end
    return_all();
    drain(100);

    // Invalidate poisons an outstanding walk and a returned one
    mark = poisoned_slots;
    va     = make_va(2, 50, 16'h0200);
    add_miss(2, 0, 12'h040, 8'd4, va, 3'b001);
    add_miss(3, 1, 12'h041, 8'd4, make_va(3, 51, 0), 3'b001);
    run(12);
    return_walk(key_of(8'd4, make_va(3, 51, 0)));
    run(1);
    inv_pulse = 1'b1;
    run(3);
    if (!poison_busy) begin
      fail("poison_busy low after an invalidate");
    end
    return_walk(key_of(8'd4, va));
    busy_seen = 0;
    while (poison_busy && busy_seen < 100) begin
      step();
      busy_seen++;
    end
    if (poison_busy) begin
      fail("poison_busy stuck high");
    end
    drain(100);
    if (poisoned_slots != mark + 2) begin
      fail($sformatf("%0d poisoned refills", poisoned_slots - mark));
    end

    // A miss after the invalidate walks again
    mark = walk_total;
    add_miss(2, 0, 12'h042, 8'd4, va, 3'b011);
    run(12);
    return_all();
    drain(100);
    if (walk_total != mark + 1) begin
      fail("miss after an invalidate did not walk");
    end

    // A queue entry written in the cycle that the walk id it last held is
    // answered for a newer walk must keep waiting on its own walk
    for (int delay = 1; delay <= 6; delay++) begin
      logic [48:0] va_first;
      logic [48:0] va_second;
      int          first_id;

      va_first  = make_va(0, 200 + delay, 16'h0300);
      va_second = make_va(1, 210 + delay, 16'h0310);
      hold_port[0] = 1'b1;
      add_miss(0, 0, 12'(12'h200 + delay), 8'd4, va_first, 3'b001);
      run(12);
      first_id = walk_id_of(key_of(8'd4, va_first));
      return_walk(key_of(8'd4, va_first));
      run(20);
      add_miss(1, 1, 12'(12'h210 + delay), 8'd4, va_second, 3'b001);
      run(12);
      if (walk_id_of(key_of(8'd4, va_second)) != first_id) begin
        fail("second walk did not reuse the freed walk id");
      end
      hold_port[0] = 1'b0;
      run(8);
      late_miss.port   = 2;
      late_miss.tag    = 12'(12'h220 + delay);
      late_miss.ctx    = 8'd4;
      late_miss.va     = make_va(2, 220 + delay, 16'h0320);
      late_miss.access = 3'b001;
      late_bank        = 2;
      late_delay       = delay;
      late_armed       = 1'b1;
      return_walk(key_of(8'd4, va_second));
      run(16);
      return_all();
      drain(100);
    end

    // Full queue of held walks: two freed records serve two misses of far
    // banks arriving in one cycle
    mark = walk_total;
    for (int i = 0; i < 32; i++) begin
      add_miss(i % 4, i % 8, 12'(12'h300 + i), 8'd6, make_va(i % 4, 100 + i, 16'h0040), 3'b001);
    end
    run(60);
    if (walk_total != mark + 32) begin
      fail($sformatf("%0d walks for a full queue", walk_total - mark));
    end
    return_walk(key_of(8'd6, make_va(0, 100, 0)));
    return_walk(key_of(8'd6, make_va(3, 103, 0)));
    run(40);
    mark = walk_total;
    add_miss(2, 2, 12'h340, 8'd6, make_va(2, 140, 16'h0050), 3'b001);
    add_miss(3, 3, 12'h341, 8'd6, make_va(3, 141, 16'h0050), 3'b001);
    run(12);
    if (walk_total != mark + 2 || walk_id_of(key_of(8'd6, make_va(3, 141, 0))) < 0) begin
      fail("misses on freed records sent no walk");
    end
    return_all();
    drain(400);

    // Many misses spread over ports and banks, walks answered in reverse
    mark = walk_total;
    for (int i = 0; i < 28; i++) begin
      add_miss(i % 4, i % 8, 12'(12'h100 + i), 8'(3 + i % 3), make_va(i % 4, 60 + i % 10, i), 3'(1 + i % 3));
    end
    run(40);
    for (int w = 31; w >= 0; w--) begin
      if (walk_busy[w]) begin
        pte_queue.push_back({1'b0, 5'(w)});
        walk_busy[w] = 1'b0;
      end
    end
    drain(400);

    if (errors == 0) begin
      $display("FILL UNIT PASS: %0d cycles, %0d walks, %0d slots, %0d hits", cycle, walk_total, slot_total, hit_checked);
    end else begin
      $display("FILL UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FILL UNIT FAIL: watchdog");
    $finish;
  end

endmodule
