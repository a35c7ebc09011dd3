// ---------------------------------------------------------------------------
// tlb_bank_tb.sv
// Directed unit testbench of one bank
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tlb_bank_tb;
  import tlb_pkg::*;

  localparam int LP_ENTRIES = 16;

  // ---------------------------------------------------------------------------
  // Clock, reset and bank
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                   lk_valid;
  logic [PORT_W-1:0]      lk_port;
  logic [REQ_W-1:0]       lk_req;
  logic                   inv_valid;
  logic [1:0]             inv_op;
  logic                   inv_set_en;
  logic [SET_W-1:0]       inv_set;
  logic [CTX_W-1:0]       inv_ctx;
  logic [VA_W-1:16]       inv_va;
  logic                   rf_valid;
  logic                   rf_lp_valid;
  logic [CTX_W-1:0]       rf_ctx;
  logic [VA_W-1:16]       rf_va;
  logic [PPN_W-1:0]       rf_ppn;
  logic [KIND_W-1:0]      rf_kind;
  logic [PERM_W-1:0]      rf_perm;
  logic                   rf_fault;
  logic [OFS_W-1:0]       rf_ofs;
  logic                   c_valid;
  logic                   c_hit;
  logic [PORT_W-1:0]      c_port;
  logic [REQ_W-1:0]       c_req;
  logic                   c_size;
  logic                   c_compr;
  logic [OFS_W-1:0]       c_ofs;
  logic                   a_valid;
  logic [PORT_W-1:0]      a_port;
  logic [RSP_W-1:0]       a_rsp;
  logic [BANK_CHAINS-1:0] scan_out;

  tlb_bank #(
    .LP_ENTRIES (LP_ENTRIES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .lk_valid    (lk_valid),
    .lk_port     (lk_port),
    .lk_req      (lk_req),
    .inv_valid   (inv_valid),
    .inv_op      (inv_op),
    .inv_set_en  (inv_set_en),
    .inv_set     (inv_set),
    .inv_ctx     (inv_ctx),
    .inv_va      (inv_va),
    .rf_valid    (rf_valid),
    .rf_lp_valid (rf_lp_valid),
    .rf_ctx      (rf_ctx),
    .rf_va       (rf_va),
    .rf_ppn      (rf_ppn),
    .rf_kind     (rf_kind),
    .rf_perm     (rf_perm),
    .rf_fault    (rf_fault),
    .rf_ofs      (rf_ofs),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_port      (c_port),
    .c_req       (c_req),
    .c_size      (c_size),
    .c_compr     (c_compr),
    .c_ofs       (c_ofs),
    .a_valid     (a_valid),
    .a_port      (a_port),
    .a_rsp       (a_rsp)
  );

  // ---------------------------------------------------------------------------
  // Macro read counts
  // ---------------------------------------------------------------------------

  int tag_reads [2];
  int data_reads [4];
  int ofs_reads;

  always @(posedge clk) begin
    if (dut.tag_half[0].u_rf.read_en) tag_reads[0] <= tag_reads[0] + 1;
    if (dut.tag_half[1].u_rf.read_en) tag_reads[1] <= tag_reads[1] + 1;
    if (dut.data_way[0].u_ram.chip_en && !dut.data_way[0].u_ram.write_en) data_reads[0] <= data_reads[0] + 1;
    if (dut.data_way[1].u_ram.chip_en && !dut.data_way[1].u_ram.write_en) data_reads[1] <= data_reads[1] + 1;
    if (dut.data_way[2].u_ram.chip_en && !dut.data_way[2].u_ram.write_en) data_reads[2] <= data_reads[2] + 1;
    if (dut.data_way[3].u_ram.chip_en && !dut.data_way[3].u_ram.write_en) data_reads[3] <= data_reads[3] + 1;
    if (dut.u_offset.read_en) ofs_reads <= ofs_reads + 1;
  end

  // ---------------------------------------------------------------------------
  // Expected results
  // ---------------------------------------------------------------------------

  typedef struct {
    int                  due;
    logic                hit;
    logic [PORT_W-1:0]   port;
    logic [REQ_W-1:0]    req;
    logic                size;
    logic                compr;
    logic [OFS_W-1:0]    ofs;
    logic [RSP_W-1:0]    rsp;
  } expect_t;

  expect_t c_queue [$];
  expect_t a_queue [$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Stage C result in cycle x+3, response in cycle x+4
  expect_t seen;

  always @(negedge clk) begin
    if (rst_n) begin
      if (c_queue.size() > 0 && c_queue[0].due < cycle) begin
        fail($sformatf("no c_valid for request %h", c_queue[0].req));
        void'(c_queue.pop_front());
      end
      if (a_queue.size() > 0 && a_queue[0].due < cycle) begin
        fail($sformatf("no a_valid for request %h", a_queue[0].rsp));
        void'(a_queue.pop_front());
      end
      if (c_valid) begin
        if (c_queue.size() == 0 || c_queue[0].due != cycle) begin
          fail("unexpected c_valid");
        end else begin
          seen = c_queue.pop_front();
          if (c_hit !== seen.hit) fail($sformatf("c_hit %b, expected %b for %h", c_hit, seen.hit, seen.req));
          if (c_port !== seen.port) fail("c_port");
          if (c_req !== seen.req) fail("c_req");
          if (seen.hit && c_size !== seen.size) fail("c_size");
          if (seen.hit && c_compr !== seen.compr) fail("c_compr");
          if (seen.hit && c_ofs !== seen.ofs) fail($sformatf("c_ofs %h, expected %h", c_ofs, seen.ofs));
        end
      end
      if (a_valid) begin
        if (a_queue.size() == 0 || a_queue[0].due != cycle) begin
          fail("unexpected a_valid");
        end else begin
          seen = a_queue.pop_front();
          if (a_port !== seen.port) fail("a_port");
          if (a_rsp !== seen.rsp) fail($sformatf("a_rsp %h, expected %h", a_rsp, seen.rsp));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic idle();
    lk_valid    = 1'b0;
    inv_valid   = 1'b0;
    rf_valid    = 1'b0;
    rf_lp_valid = 1'b0;
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
    idle();
  endtask

  function automatic logic [REQ_W-1:0] request(input logic [VA_W-1:0] va, input logic [CTX_W-1:0] ctx,
                                               input logic [CTAG_W-1:0] client_tag, input logic [ACC_W-1:0] access);
    return {access, client_tag, ctx, va};
  endfunction

  // Drives a lookup in this cycle and records what it must return
  task automatic lookup(input logic [VA_W-1:0] va, input logic [CTX_W-1:0] ctx, input logic [ACC_W-1:0] access,
                        input logic hit, input logic size = 1'b0, input logic [PPN_W-1:0] ppn = '0,
                        input logic [KIND_W-1:0] kind = '0, input logic [PERM_W-1:0] perm = '0,
                        input logic pte_fault = 1'b0, input logic [OFS_W-1:0] ofs = '0);
    expect_t          e;
    logic [PA_W-1:0]  pa;
    logic             fault;
    logic [CTAG_W-1:0] client_tag;

    client_tag = CTAG_W'($urandom);
    lk_valid   = 1'b1;
    lk_port    = PORT_W'($urandom);
    lk_req     = request(va, ctx, client_tag, access);
    pa         = size ? {ppn[PPN_W-1:5], va[20:0]} : {ppn, va[15:0]};
    fault      = pte_fault | ((access & ~perm) != 0);
    e.due      = cycle + 3;
    e.hit      = hit;
    e.port     = lk_port;
    e.req      = lk_req;
    e.size     = size;
    e.compr    = kind[7];
    e.ofs      = ofs;
    e.rsp      = {client_tag, 24'b0, fault, perm, kind, size, pa};
    c_queue.push_back(e);
    if (hit) begin
      e.due = cycle + 4;
      a_queue.push_back(e);
    end
  endtask

  task automatic refill(input logic large_page, input logic [VA_W-1:0] va, input logic [CTX_W-1:0] ctx,
                        input logic [PPN_W-1:0] ppn, input logic [KIND_W-1:0] kind,
                        input logic [PERM_W-1:0] perm, input logic fault, input logic [OFS_W-1:0] ofs);
    rf_valid    = ~large_page;
    rf_lp_valid = large_page;
    rf_ctx      = ctx;
    rf_va       = va[VA_W-1:16];
    rf_ppn      = ppn;
    rf_kind     = kind;
    rf_perm     = perm;
    rf_fault    = fault;
    rf_ofs      = ofs;
  endtask

  task automatic invalidate(input logic [1:0] op, input logic set_en, input logic [SET_W-1:0] set,
                            input logic [CTX_W-1:0] ctx, input logic [VA_W-1:0] va);
    inv_valid  = 1'b1;
    inv_op     = op;
    inv_set_en = set_en;
    inv_set    = set;
    inv_ctx    = ctx;
    inv_va     = va[VA_W-1:16];
  endtask

  // Address in set and way tag, with random page offset bits
  function automatic logic [VA_W-1:0] address(input logic [23:0] high, input logic [SET_W-1:0] set);
    return {high, set, 2'b01, 16'($urandom)};
  endfunction

  function automatic logic [VA_W-1:0] large_address(input logic [27:0] high);
    return {high, 21'($urandom)};
  endfunction

  function automatic int lp_count();
    return $countones(dut.u_large_pages.valid);
  endfunction

  task automatic drain();
    step(6);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [VA_W-1:0] va_a;
  logic [VA_W-1:0] va_b;
  logic [VA_W-1:0] va_c;
  logic [VA_W-1:0] va_d;
  logic [VA_W-1:0] va_e;
  logic [VA_W-1:0] va_large;
  int              reads_before;

  initial begin
    idle();
    lk_port    = '0;
    lk_req     = '0;
    inv_op     = '0;
    inv_set_en = 1'b0;
    inv_set    = '0;
    inv_ctx    = '0;
    inv_va     = '0;
    rf_ctx     = '0;
    rf_va      = '0;
    rf_ppn     = '0;
    rf_kind    = '0;
    rf_perm    = '0;
    rf_fault   = 1'b0;
    rf_ofs     = '0;
    step(4);
    rst_n = 1'b1;
    step(2);

    // Empty bank misses and reads no macro
    $display("test: miss on an empty bank");
    va_a = address(24'h12_3456, 7'd5);
    lookup(va_a, 8'h11, 3'b001, 1'b0);
    step();
    drain();
    if (tag_reads[0] + tag_reads[1] + data_reads[0] + data_reads[1] + data_reads[2] + data_reads[3] + ofs_reads != 0) begin
      fail("macro read with no valid way");
    end

    // 64 KB refill, then hit with latency 4 from the input
    $display("test: 64 KB refill and hit");
    refill(1'b0, va_a, 8'h11, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    drain();
    if (data_reads[0] != 1 || data_reads[1] + data_reads[2] + data_reads[3] != 0) fail("data reads with one valid way");
    if (tag_reads[0] != 1 || tag_reads[1] != 0 || ofs_reads != 1) fail("tag or offset reads with one valid way");

    // Other context and other tag miss
    lookup(va_a, 8'h12, 3'b001, 1'b0);
    step();
    lookup({va_a[48:25] ^ 24'h1, va_a[24:0]}, 8'h11, 3'b001, 1'b0);
    step();
    drain();

    // Fault per access type: read-only page
    $display("test: fault per access type");
    for (int access = 1; access < 8; access++) begin
      lookup(va_a, 8'h11, 3'(access), 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
      step();
    end
    drain();
    va_b = address(24'h00_0777, 7'd5);
    refill(1'b0, va_b, 8'h11, 31'h0000_0042, 8'h07, 3'b111, 1'b1, 16'h0001);
    step();
    for (int access = 1; access < 8; access++) begin
      lookup(va_b, 8'h11, 3'(access), 1'b1, 1'b0, 31'h0000_0042, 8'h07, 3'b111, 1'b1, 16'h0001);
      step();
    end
    drain();

    // Four ways, back-to-back hits, then a pseudo-LRU victim
    $display("test: four ways and pseudo-LRU victim");
    va_c = address(24'h00_0aaa, 7'd5);
    va_d = address(24'h00_0bbb, 7'd5);
    refill(1'b0, va_c, 8'h11, 31'h3, 8'h03, 3'b001, 1'b0, 16'h0003);
    step();
    refill(1'b0, va_d, 8'h11, 31'h4, 8'h84, 3'b001, 1'b0, 16'h0004);
    step();
    reads_before = data_reads[0] + data_reads[1] + data_reads[2] + data_reads[3];
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    lookup(va_b, 8'h11, 3'b100, 1'b1, 1'b0, 31'h0000_0042, 8'h07, 3'b111, 1'b1, 16'h0001);
    step();
    lookup(va_c, 8'h11, 3'b001, 1'b1, 1'b0, 31'h3, 8'h03, 3'b001, 1'b0, 16'h0003);
    step();
    lookup(va_d, 8'h11, 3'b010, 1'b1, 1'b0, 31'h4, 8'h84, 3'b001, 1'b0, 16'h0004);
    step();
    drain();
    if (data_reads[0] + data_reads[1] + data_reads[2] + data_reads[3] - reads_before != 16) fail("data reads with four valid ways");

    // Refills went to ways 0 to 3, hits touched 0 to 3 in order, so way 0 is
    // the victim; touch way 0 again to make way 2 (va_c) the victim.
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    drain();
    va_e = address(24'h00_0eee, 7'd5);
    refill(1'b0, va_e, 8'h11, 31'h5, 8'h05, 3'b001, 1'b0, 16'h0005);
    step();
    lookup(va_c, 8'h11, 3'b001, 1'b0);
    step();
    lookup(va_e, 8'h11, 3'b001, 1'b1, 1'b0, 31'h5, 8'h05, 3'b001, 1'b0, 16'h0005);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    lookup(va_b, 8'h11, 3'b001, 1'b1, 1'b0, 31'h0000_0042, 8'h07, 3'b111, 1'b1, 16'h0001);
    step();
    lookup(va_d, 8'h11, 3'b001, 1'b1, 1'b0, 31'h4, 8'h84, 3'b001, 1'b0, 16'h0004);
    step();
    drain();

    // 2 MB refill, hit anywhere in the page, same-tag overwrite
    $display("test: 2 MB refill and overwrite");
    va_large = large_address(28'h0abc_def);
    refill(1'b1, va_large, 8'h21, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    step();
    for (int i = 0; i < 4; i++) begin
      lookup({va_large[48:21], 21'($urandom)}, 8'h21, 3'b010, 1'b1, 1'b1, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
      step();
    end
    refill(1'b1, {va_large[48:21], 21'($urandom)}, 8'h21, 31'h1111_1111, 8'h10, 3'b001, 1'b0, 16'h0456);
    step();
    lookup(va_large, 8'h21, 3'b010, 1'b1, 1'b1, 31'h1111_1111, 8'h10, 3'b001, 1'b0, 16'h0456);
    step();
    drain();
    if (lp_count() != 1) fail($sformatf("%0d large-page entries after an overwrite", lp_count()));

    // Large page wins over a set hit on the same address
    $display("test: large page wins over the set");
    refill(1'b1, va_a, 8'h11, 31'h2222_2222, 8'h22, 3'b011, 1'b0, 16'h0777);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b1, 31'h2222_2222, 8'h22, 3'b011, 1'b0, 16'h0777);
    step();
    drain();

    // Fill the array, then the round-robin victim is entry 0 (va_large)
    $display("test: large-page round robin");
    for (int i = lp_count(); i < LP_ENTRIES; i++) begin
      refill(1'b1, {28'h0100_000 + 28'(i), 21'h0}, 8'h31, 31'(i), 8'h00, 3'b001, 1'b0, 16'(i));
      step();
    end
    step(2);
    if (lp_count() != LP_ENTRIES) fail("large-page array not full");
    refill(1'b1, {28'h0200_000, 21'h0}, 8'h31, 31'h6000_0000, 8'h00, 3'b001, 1'b0, 16'h0999);
    step();
    lookup(va_large, 8'h21, 3'b010, 1'b0);
    step();
    lookup({28'h0200_000, 21'h1234}, 8'h31, 3'b001, 1'b1, 1'b1, 31'h6000_0000, 8'h00, 3'b001, 1'b0, 16'h0999);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b1, 31'h2222_2222, 8'h22, 3'b011, 1'b0, 16'h0777);
    step();
    drain();

    // Invalidate by context: set ways and large pages of context 0x31
    $display("test: invalidate by context");
    refill(1'b0, address(24'h00_0123, 7'd9), 8'h31, 31'h9, 8'h00, 3'b001, 1'b0, 16'h0009);
    step();
    refill(1'b0, address(24'h00_0124, 7'd9), 8'h32, 31'ha, 8'h00, 3'b001, 1'b0, 16'h000a);
    step();
    invalidate(INV_CONTEXT, 1'b0, 7'd9, 8'h31, '0);
    step();
    drain();
    lookup(address(24'h00_0123, 7'd9), 8'h31, 3'b001, 1'b0);
    step();
    lookup(address(24'h00_0124, 7'd9), 8'h32, 3'b001, 1'b1, 1'b0, 31'ha, 8'h00, 3'b001, 1'b0, 16'h000a);
    step();
    lookup({28'h0200_000, 21'h1234}, 8'h31, 3'b001, 1'b0);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b1, 31'h2222_2222, 8'h22, 3'b011, 1'b0, 16'h0777);
    step();
    drain();
    if (lp_count() != 1) fail($sformatf("%0d large-page entries after the context step", lp_count()));

    // Invalidate by page: large page only, then with the set
    $display("test: invalidate by page");
    invalidate(INV_PAGE, 1'b0, 7'd5, 8'h11, va_a);
    step();
    drain();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    lookup(va_large, 8'h21, 3'b010, 1'b0);
    step();
    drain();
    if (lp_count() != 0) fail("large page left after its page step");
    invalidate(INV_PAGE, 1'b1, 7'd5, 8'h11, va_a);
    step();
    drain();
    lookup(va_a, 8'h11, 3'b001, 1'b0);
    step();
    lookup(va_d, 8'h11, 3'b001, 1'b0);
    step();
    lookup(address(24'h00_0124, 7'd9), 8'h32, 3'b001, 1'b1, 1'b0, 31'ha, 8'h00, 3'b001, 1'b0, 16'h000a);
    step();
    drain();

    // Invalidate all
    $display("test: invalidate all");
    invalidate(INV_ALL, 1'b0, 7'd0, 8'h00, '0);
    step();
    drain();
    lookup(address(24'h00_0124, 7'd9), 8'h32, 3'b001, 1'b0);
    step();
    drain();
    if (lp_count() != 0) fail("large page left after invalidate all");
    reads_before = tag_reads[0] + tag_reads[1] + ofs_reads;
    lookup(address(24'h00_0124, 7'd9), 8'h32, 3'b001, 1'b0);
    step();
    drain();
    if (tag_reads[0] + tag_reads[1] + ofs_reads != reads_before) fail("macro read after invalidate all");

    // Clear and refill of one entry at one edge
    $display("test: clear and refill at one edge");
    refill(1'b1, va_large, 8'h21, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    invalidate(INV_ALL, 1'b0, 7'd0, 8'h00, '0);
    step();
    drain();
    if (lp_count() != 0) fail("large-page refill survived invalidate all at one edge");
    refill(1'b1, va_large, 8'h21, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    step();
    refill(1'b1, va_large, 8'h21, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    invalidate(INV_PAGE, 1'b0, 7'd0, 8'h21, va_large);
    step();
    drain();
    if (lp_count() != 0) fail("large-page overwrite survived its page step at one edge");
    refill(1'b0, address(24'h00_0321, 7'd12), 8'h41, 31'h41, 8'h00, 3'b001, 1'b0, 16'h0041);
    step();
    invalidate(INV_CONTEXT, 1'b0, 7'd12, 8'h41, '0);
    step();
    refill(1'b0, address(24'h00_0322, 7'd12), 8'h41, 31'h42, 8'h00, 3'b001, 1'b0, 16'h0042);
    step();
    drain();
    lookup(address(24'h00_0321, 7'd12), 8'h41, 3'b001, 1'b0);
    step();
    lookup(address(24'h00_0322, 7'd12), 8'h41, 3'b001, 1'b0);
    step();
    drain();
    if (dut.u_sets.set_state[12].valid != 4'b0000) fail("refill survived the context step at one edge");

    // Large-page refill beside a lookup in the same cycle
    $display("test: large-page refill beside lookups");
    refill(1'b0, va_a, 8'h11, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    step();
    lookup(va_a, 8'h11, 3'b001, 1'b1, 1'b0, 31'h1234_5678, 8'h85, 3'b011, 1'b0, 16'hbeef);
    refill(1'b1, va_large, 8'h21, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    step();
    lookup(va_large, 8'h21, 3'b001, 1'b1, 1'b1, 31'h7654_3210, 8'h90, 3'b111, 1'b0, 16'h0123);
    step();
    drain();

    if (c_queue.size() != 0 || a_queue.size() != 0) fail("results still expected at the end");
    $display("reads: tag %0d %0d, data %0d %0d %0d %0d, offset %0d", tag_reads[0], tag_reads[1],
             data_reads[0], data_reads[1], data_reads[2], data_reads[3], ofs_reads);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("0 passed, 1 failed: watchdog");
    $finish;
  end

endmodule
