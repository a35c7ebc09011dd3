// ---------------------------------------------------------------------------
// top_unit_tb.sv
// Unit testbench of the top around partition models
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module top_unit_tb;

  import tlb_pkg::*;

  localparam int CLK_PS  = 943;
  localparam int HCLK_PS = 2500;

  // Register offsets
  localparam logic [31:0] A_ID         = 32'h000;
  localparam logic [31:0] A_STATUS     = 32'h004;
  localparam logic [31:0] A_CMD_CTX    = 32'h008;
  localparam logic [31:0] A_CMD_VA_LO  = 32'h00C;
  localparam logic [31:0] A_CMD_VA_HI  = 32'h010;
  localparam logic [31:0] A_ALLOC_DATA = 32'h014;
  localparam logic [31:0] A_CMD        = 32'h018;
  localparam logic [31:0] A_DROPPED    = 32'h01C;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [NUM_PORTS-1:0]   req_valid;
  logic [NUM_PORTS-1:0]   req_ready;
  logic [REQ_W-1:0]       req_data [NUM_PORTS];
  logic [NUM_PORTS-1:0]   rsp_valid;
  logic [RSP_W-1:0]       rsp_data [NUM_PORTS];
  logic                   wlk_req_valid;
  logic                   wlk_req_ready;
  logic [WREQ_W-1:0]      wlk_req_data;
  logic                   wlk_pte_valid;
  logic                   wlk_pte_ready;
  logic [PTE_W-1:0]       wlk_pte_data;
  logic                   hsel;
  logic [31:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;

  always #(CLK_PS / 2) clk = ~clk;
  always #(HCLK_PS / 2) hclk = ~hclk;

  wooler_tlb dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out),
    .cli0_req_valid (req_valid[0]), .cli0_req_ready (req_ready[0]), .cli0_req_data (req_data[0]),
    .cli0_rsp_valid (rsp_valid[0]), .cli0_rsp_data (rsp_data[0]),
    .cli1_req_valid (req_valid[1]), .cli1_req_ready (req_ready[1]), .cli1_req_data (req_data[1]),
    .cli1_rsp_valid (rsp_valid[1]), .cli1_rsp_data (rsp_data[1]),
    .cli2_req_valid (req_valid[2]), .cli2_req_ready (req_ready[2]), .cli2_req_data (req_data[2]),
    .cli2_rsp_valid (rsp_valid[2]), .cli2_rsp_data (rsp_data[2]),
    .cli3_req_valid (req_valid[3]), .cli3_req_ready (req_ready[3]), .cli3_req_data (req_data[3]),
    .cli3_rsp_valid (rsp_valid[3]), .cli3_rsp_data (rsp_data[3]),
    .cli4_req_valid (req_valid[4]), .cli4_req_ready (req_ready[4]), .cli4_req_data (req_data[4]),
    .cli4_rsp_valid (rsp_valid[4]), .cli4_rsp_data (rsp_data[4]),
    .cli5_req_valid (req_valid[5]), .cli5_req_ready (req_ready[5]), .cli5_req_data (req_data[5]),
    .cli5_rsp_valid (rsp_valid[5]), .cli5_rsp_data (rsp_data[5]),
    .cli6_req_valid (req_valid[6]), .cli6_req_ready (req_ready[6]), .cli6_req_data (req_data[6]),
    .cli6_rsp_valid (rsp_valid[6]), .cli6_rsp_data (rsp_data[6]),
    .cli7_req_valid (req_valid[7]), .cli7_req_ready (req_ready[7]), .cli7_req_data (req_data[7]),
    .cli7_rsp_valid (rsp_valid[7]), .cli7_rsp_data (rsp_data[7]),
    .wlk_req_valid (wlk_req_valid), .wlk_req_ready (wlk_req_ready), .wlk_req_data (wlk_req_data),
    .wlk_pte_valid (wlk_pte_valid), .wlk_pte_ready (wlk_pte_ready), .wlk_pte_data (wlk_pte_data),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
    .ahb_hsize (hsize), .ahb_hburst (3'd0), .ahb_hprot (4'd3), .ahb_hwdata (hwdata),
    .ahb_hready (hreadyout), .ahb_hrdata (hrdata), .ahb_hreadyout (hreadyout), .ahb_hresp (hresp)
  );

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("ERROR at %0t: %s", $time, what);
    errors++;
  endtask

  // -------------------------------------------------------------------------
  // Client ports and scoreboard
  // -------------------------------------------------------------------------

  // Traffic modes: 0 idle, 1 random, 2 stream to bank stream_bank[p]
  int          port_mode [NUM_PORTS];
  int          stream_bank [NUM_PORTS];
  int          miss_rate = 0;
  int          valid_rate = 50;
  logic [11:0] next_tag [NUM_PORTS];
  int          accepted [NUM_PORTS];
  int          answered [NUM_PORTS];
  int          hit_latency_min = 1000;
  int          hit_latency_max = 0;

  typedef struct packed {
    longint           accept_cycle;
    logic             hit;
    logic [RSP_W-1:0] word;
  } expect_t;

  expect_t expected [NUM_PORTS][int];

  function automatic logic [REQ_W-1:0] make_request(int p, int bank, logic miss);
    logic [VA_W-1:0] va = {$urandom, $urandom};
    logic [7:0]      ctx = 8'($urandom);
    va[17:16] = 2'(bank);
    va[40]    = miss;
    return {3'b001, next_tag[p], ctx, va};
  endfunction

  function automatic logic [RSP_W-1:0] expected_word(logic [REQ_W-1:0] req, logic hit);
    if (hit) begin
      return {req[REQ_TAG_LSB +: CTAG_W], 16'd0, req[REQ_CTX_LSB +: CTX_W], 1'b0, 3'd7, 8'd0, 1'b0, req[PA_W-1:0]};
    end
    return {req[REQ_TAG_LSB +: CTAG_W], 24'h5A5A5A, 1'b0, 3'd5, 8'd0, 1'b0, req[PA_W-1:0] ^ 47'd1};
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_client
    initial begin
      req_valid[p]   = 1'b0;
      req_data[p]    = '0;
      next_tag[p]    = '0;
      accepted[p]    = 0;
      answered[p]    = 0;
      port_mode[p]   = 0;
      stream_bank[p] = 0;
    end

    always @(posedge clk) begin
      // Transfer at this edge
      if (req_valid[p] && req_ready[p]) begin
        automatic logic    hit = ~req_data[p][40];
        automatic expect_t e;
        e.accept_cycle = cycle;
        e.hit          = hit;
        e.word         = expected_word(req_data[p], hit);
        if (expected[p].exists(int'(next_tag[p]))) begin
          fail($sformatf("port %0d tag %0d reused while outstanding", p, next_tag[p]));
        end
        expected[p][int'(next_tag[p])] = e;
        accepted[p]++;
        next_tag[p] <= next_tag[p] + 12'd1;
        req_valid[p] <= 1'b0;
      end

      // Response at this edge
      if (rsp_valid[p]) begin
        automatic int tag = int'(rsp_data[p][RSP_TAG_LSB +: CTAG_W]);
        if (!expected[p].exists(tag)) begin
          fail($sformatf("port %0d unexpected response tag %0d", p, tag));
        end else begin
          automatic expect_t e = expected[p][tag];
          if (rsp_data[p] !== e.word) begin
            fail($sformatf("port %0d tag %0d word %h expected %h", p, tag, rsp_data[p], e.word));
          end
          if (e.hit) begin
            automatic int latency = int'(cycle - e.accept_cycle);
            if (latency < hit_latency_min) hit_latency_min = latency;
            if (latency > hit_latency_max) hit_latency_max = latency;
          end
          expected[p].delete(tag);
          answered[p]++;
        end
      end
    end

    // New request after the edge, held until accepted
    always @(negedge clk) begin
      if (!req_valid[p] && !rst_n_cycle_guard()) begin
        if (port_mode[p] == 1 && $urandom_range(99) < valid_rate) begin
          req_data[p]  = make_request(p, $urandom_range(3), $urandom_range(99) < miss_rate);
          req_valid[p] = 1'b1;
        end else if (port_mode[p] == 2) begin
          req_data[p]  = make_request(p, stream_bank[p], 1'b0);
          req_valid[p] = 1'b1;
        end
      end
    end
  end

  function automatic logic rst_n_cycle_guard();
    return 1'b0;
  endfunction

  function automatic int outstanding();
    int total = 0;
    for (int p = 0; p < NUM_PORTS; p++) total += expected[p].num();
    return total;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < NUM_PORTS; p++) port_mode[p] = 0;
    for (int i = 0; i < 2000 && outstanding() > 0; i++) @(posedge clk);
    repeat (4) @(posedge clk);
    if (outstanding() != 0) fail($sformatf("%0d requests never answered", outstanding()));
  endtask

  // -------------------------------------------------------------------------
  // Walker
  // -------------------------------------------------------------------------

  logic [WREQ_W-1:0] walk_seen [$];
  int                walker_ready_rate = 70;
  int                walks_taken = 0;
  int                drop_ptes = 0;

  initial begin
    wlk_req_ready = 1'b0;
    wlk_pte_valid = 1'b0;
    wlk_pte_data  = '0;
  end

  always @(posedge clk) begin
    if (wlk_req_valid && wlk_req_ready) begin
      walk_seen.push_back(wlk_req_data);
      walks_taken++;
    end
    if (wlk_pte_valid && wlk_pte_ready) begin
      wlk_pte_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    wlk_req_ready = $urandom_range(99) < walker_ready_rate;
    if (!wlk_pte_valid && walk_seen.size() > 0 && $urandom_range(3) == 0) begin
      automatic logic [WREQ_W-1:0] w = walk_seen.pop_front();
      wlk_pte_valid = 1'b1;
      wlk_pte_data  = {63'h7FFF_FFFF_FFFF_FFFF, 16'h1234, 1'b0, 3'd5, 8'd0, 31'd0, 1'b0, w[WREQ_ID_LSB +: WID_W]};
    end else if (!wlk_pte_valid && drop_ptes > 0) begin
      drop_ptes--;
      wlk_pte_valid = 1'b1;
      wlk_pte_data  = {63'd0, 16'd0, 1'b0, 3'd0, 8'd0, 31'd0, 1'b0, 5'd31};
    end
  end

  // -------------------------------------------------------------------------
  // AHB-Lite master
  // -------------------------------------------------------------------------

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // One transfer; returns 1 for OKAY and checks the two ERROR cycles
  task automatic ahb(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic okay);
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    if (!hreadyout) begin
      if (!hresp) fail("wait state without ERROR");
      @(negedge hclk);
      if (!(hreadyout && hresp)) fail("ERROR second cycle wrong");
      okay = 1'b0;
    end else begin
      if (hresp) fail("one-cycle ERROR");
      okay = 1'b1;
    end
    rdata = hrdata;
    @(posedge hclk);
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data, input logic expect_okay);
    logic [31:0] unused;
    logic        okay;
    ahb(1'b1, addr, data, 3'd2, unused, okay);
    if (okay !== expect_okay) fail($sformatf("write %h: okay %b expected %b", addr, okay, expect_okay));
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data, input logic expect_okay);
    logic okay;
    ahb(1'b0, addr, 32'd0, 3'd2, data, okay);
    if (okay !== expect_okay) fail($sformatf("read %h: okay %b expected %b", addr, okay, expect_okay));
  endtask

  task automatic reg_check(input logic [31:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data, 1'b1);
    if (data !== value) fail($sformatf("read %h = %h expected %h", addr, data, value));
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(A_STATUS, status, 1'b1);
      polls++;
    end while (status[1] && polls < limit);
    if (status[1]) fail("command never completed");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(A_STATUS, status, 1'b1);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0]) fail("core never ready");
  endtask

  // -------------------------------------------------------------------------
  // Contract monitors
  // -------------------------------------------------------------------------

  // Held word stable while the handshake is busy
  logic [75:0] held_word;
  logic        held_known = 1'b0;

  always @(posedge hclk) begin
    automatic logic [75:0] word = {dut.u_cmd_fabric.held_opcode, dut.u_cmd_fabric.held_ctx,
                                   dut.u_cmd_fabric.held_va, dut.u_cmd_fabric.held_alloc};
    if (dut.u_cmd_fabric.busy && held_known && word !== held_word) fail("held word changed while busy");
    held_word  = word;
    held_known = dut.u_cmd_fabric.busy;
  end

  // Steps no earlier than two cycles after the accept at X, and one cycle
  // later at the banks
  always @(posedge clk) begin
    if ((|dut.step_valid) && cycle < dut.u_fill.accept_cycle + 2) fail("step too soon after inv_accept");
    if ((|dut.bank_inv_valid) && cycle < dut.u_fill.accept_cycle + 3) fail("bank step too soon after inv_accept");
  end

  // Every lookup and step reaches its bank exactly one cycle after the X
  // stage decided it, and a reply reserved at X is taken five cycles later
  logic [NUM_BANKS-1:0] issue_seen;
  logic [NUM_BANKS-1:0] step_seen;
  logic [NUM_PORTS-1:0] reserve_seen [5];

  always @(negedge clk) begin
    if (rst_n && dut.bank_lk_valid !== issue_seen) fail("bank lookup not one cycle after its X stage");
    if (rst_n && dut.bank_inv_valid !== step_seen) fail("bank step not one cycle after its X stage");
    if (rst_n && dut.reply_take !== reserve_seen[4]) fail("reply not taken five cycles after its reservation");
    issue_seen = dut.issue_valid;
    step_seen  = dut.step_valid;
    for (int i = 4; i > 0; i--) reserve_seen[i] = reserve_seen[i-1];
    reserve_seen[0] = dut.reserve;
  end

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic reset_both();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait_core_ready();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic        okay;
    reg_check(A_ID, 32'h574C_0100);
    reg_check(A_STATUS, 32'h1);
    reg_check(A_DROPPED, 32'h0);
    reg_write(A_CMD_CTX, 32'hFFFF_FF5A, 1'b1);
    reg_write(A_CMD_VA_LO, 32'hDEAD_BEEF, 1'b1);
    reg_write(A_CMD_VA_HI, 32'hFFFF_FFFF, 1'b1);
    reg_write(A_ALLOC_DATA, 32'hFFAB_CDEF, 1'b1);
    reg_check(A_CMD_CTX, 32'h5A);
    reg_check(A_CMD_VA_LO, 32'hDEAD_BEEF);
    reg_check(A_CMD_VA_HI, 32'h1);
    reg_check(A_ALLOC_DATA, 32'h80AB_CDEF);

    // ERROR cases change nothing
    reg_write(A_ID, 32'h0, 1'b0);
    reg_write(A_STATUS, 32'h0, 1'b0);
    reg_write(A_DROPPED, 32'h0, 1'b0);
    reg_read(A_CMD, data, 1'b0);
    reg_read(32'h020, data, 1'b0);
    reg_read(32'hFFC, data, 1'b0);
    reg_write(A_CMD_CTX + 1, 32'h0, 1'b0);
    ahb(1'b1, A_CMD_CTX, 32'h11, 3'd1, data, okay);
    if (okay) fail("halfword write accepted");
    ahb(1'b0, A_ID, 32'h0, 3'd0, data, okay);
    if (okay) fail("byte read accepted");
    reg_check(A_CMD_CTX, 32'h5A);
    reg_check(32'hABCD_E008, 32'h5A);

    // Opcodes that start nothing
    reg_write(A_CMD, 32'h0, 1'b1);
    reg_write(A_CMD, 32'h5, 1'b1);
    reg_write(A_CMD, 32'h7, 1'b1);
    reg_check(A_STATUS, 32'h1);
    if (dut.u_fill.alloc_writes != 0) fail("opcode started a command");
  endtask

  task automatic test_alloc_write();
    int earlier = dut.u_fill.alloc_writes;
    reg_write(A_CMD_CTX, 32'h12, 1'b1);
    reg_write(A_ALLOC_DATA, 32'hFFAB_CDEF, 1'b1);
    reg_write(A_CMD, 32'h4, 1'b1);
    reg_check(A_STATUS, 32'h3);
    reg_write(A_CMD, 32'h1, 1'b0);
    wait_idle(100);
    if (dut.u_fill.alloc_writes != earlier + 1) fail("allocator write count");
    if (dut.u_fill.alloc_log_index[earlier % 64] !== 8'h12) fail("allocator index");
    if (dut.u_fill.alloc_log_data[earlier % 64] !== 32'h80AB_CDEF) fail("allocator data");
  endtask

  // Two CMD writes back to back: the second meets the first's data phase
  task automatic test_back_to_back();
    int earlier = dut.u_fill.alloc_writes;
    logic second_error;
    @(negedge hclk);
    hsel = 1'b1; haddr = A_CMD; htrans = 2'b10; hwrite = 1'b1; hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'h4;
    haddr  = A_CMD;
    @(negedge hclk);
    hsel = 1'b0; htrans = 2'b00;
    hwdata = 32'h4;
    second_error = !hreadyout && hresp;
    @(negedge hclk);
    if (!second_error) fail("second CMD write in a row not answered with ERROR");
    wait_idle(100);
    if (dut.u_fill.alloc_writes != earlier + 1) fail("back-to-back CMD ran twice");
  endtask

  task automatic test_invalidates();
    int all_before  = dut.u_bank0.step_count[1];
    int ctx_before  = dut.u_bank2.step_count[2];
    int page_before = dut.u_bank3.step_count[3];
    int set_en_before [4];
    longint start;
    set_en_before[0] = dut.u_bank0.step_set_en;
    set_en_before[1] = dut.u_bank1.step_set_en;
    set_en_before[2] = dut.u_bank2.step_set_en;
    set_en_before[3] = dut.u_bank3.step_set_en;

    // Invalidate all, one step per bank
    reg_write(A_CMD, 32'h1, 1'b1);
    wait_idle(100);
    if (dut.u_bank0.step_count[1] != all_before + 1 || dut.u_bank3.step_count[1] != 1)
      fail("invalidate-all step count");

    // Invalidate by context with slots taken now and then
    dut.u_fill.slot_rate = 20;
    dut.u_bank1.sets_seen = '0;
    reg_write(A_CMD_CTX, 32'h33, 1'b1);
    reg_write(A_CMD, 32'h2, 1'b1);
    wait_idle(400);
    dut.u_fill.slot_rate = 0;
    if (dut.u_bank2.step_count[2] != ctx_before + 128) fail("invalidate-by-context step count");
    if (dut.u_bank1.sets_seen !== '1) fail("invalidate-by-context missed a set");

    // Invalidate by page, set step only in bank va[17:16] = 2
    reg_write(A_CMD_VA_LO, 32'h0000_0056, 1'b1);
    reg_write(A_CMD_VA_HI, 32'h0, 1'b1);
    reg_write(A_CMD, 32'h3, 1'b1);
    wait_idle(100);
    if (dut.u_bank3.step_count[3] != page_before + 1) fail("invalidate-by-page step count");
    if (dut.u_bank2.step_set_en != set_en_before[2] + 1 || dut.u_bank0.step_set_en != set_en_before[0])
      fail("invalidate-by-page set enable");
    if (dut.u_bank2.last_set !== 7'h15) fail($sformatf("invalidate-by-page set %h", dut.u_bank2.last_set));

    // Completion waits for the poisoned walks
    dut.u_fill.poison_cycles = 300;
    start = cycle;
    reg_write(A_CMD, 32'h1, 1'b1);
    wait_idle(400);
    if (cycle - start < 300) fail("completion while poison_busy was high");
    dut.u_fill.poison_cycles = 10;
  endtask

  task automatic test_dropped();
    drop_ptes = 5;
    repeat (200) @(posedge clk);
    reg_check(A_DROPPED, 32'd5);
  endtask

  // Isolated hits answer in eight cycles
  task automatic test_latency();
    hit_latency_min = 1000;
    hit_latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      req_data[i]  = make_request(i, i % 4, 1'b0);
      req_valid[i] = 1'b1;
      repeat (10) @(posedge clk);
    end
    stop_traffic();
    if (hit_latency_min != 8 || hit_latency_max != 8)
      fail($sformatf("isolated hit latency %0d to %0d", hit_latency_min, hit_latency_max));
  endtask

  // Eight ports on one bank share it evenly
  task automatic test_round_robin();
    int earlier [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_bank[p] = 1;
      port_mode[p]   = 2;
    end
    repeat (50) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) earlier[p] = accepted[p];
    repeat (800) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      automatic int share = accepted[p] - earlier[p];
      if (share < 99 || share > 101) fail($sformatf("port %0d took %0d of 800 cycles", p, share));
    end
    stop_traffic();
  endtask

  // Two ports per bank, every lookup a hit
  task automatic test_throughput();
    int earlier;
    int total;
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_bank[p] = p / 2;
      port_mode[p]   = 2;
    end
    repeat (50) @(posedge clk);
    earlier = 0;
    for (int p = 0; p < NUM_PORTS; p++) earlier += answered[p];
    repeat (1000) @(posedge clk);
    total = -earlier;
    for (int p = 0; p < NUM_PORTS; p++) total += answered[p];
    $display("lookups per 1000 cycles: %0d", total);
    if (total < 3996) fail($sformatf("throughput %0d", total));
    stop_traffic();
  endtask

  // Misses, replies and slot takes with every port busy
  task automatic test_random(input int cycles, input int misses, input int slots);
    miss_rate            = misses;
    valid_rate           = 70;
    dut.u_fill.slot_rate = slots;
    for (int p = 0; p < NUM_PORTS; p++) port_mode[p] = 1;
    repeat (cycles) @(posedge clk);
    stop_traffic();
    dut.u_fill.slot_rate = 0;
  endtask

  // Port 0 streams hits to banks 1 to 3 while its misses wait for replies
  task automatic test_reply_starvation();
    int earlier = answered[0];
    miss_rate  = 100;
    valid_rate = 100;
    port_mode[0] = 1;
    repeat (12) @(posedge clk);
    port_mode[0] = 0;
    @(negedge clk);
    stream_bank[0] = 2;
    port_mode[0]   = 2;
    repeat (400) @(posedge clk);
    port_mode[0] = 0;
    stop_traffic();
    if (dut.u_fill.reply_wait_max > 40) fail($sformatf("reply waited %0d cycles", dut.u_fill.reply_wait_max));
  endtask

  // Fabric reset alone at many points of an allocator write
  task automatic test_fabric_reset();
    for (int delay = 0; delay < 24; delay++) begin
      int earlier = dut.u_fill.alloc_writes;
      logic [31:0] data = 32'h8000_0000 | 32'(delay * 4099);
      reg_write(A_CMD_CTX, 32'(delay), 1'b1);
      reg_write(A_ALLOC_DATA, data, 1'b1);
      reg_write(A_CMD, 32'h4, 1'b1);
      #(delay * 700);
      hresetn = 1'b0;
      repeat (4 + delay % 3) @(posedge hclk);
      hresetn = 1'b1;
      @(posedge hclk);
      @(posedge hclk);
      @(posedge hclk);
      reg_check(A_CMD_CTX, 32'h0);
      wait_idle(100);
      repeat (40) @(posedge clk);
      for (int i = earlier; i < dut.u_fill.alloc_writes; i++) begin
        if (dut.u_fill.alloc_log_index[i % 64] !== 8'(delay) || dut.u_fill.alloc_log_data[i % 64] !== data)
          fail($sformatf("fabric reset at %0d: allocator write %h/%h", delay,
                         dut.u_fill.alloc_log_index[i % 64], dut.u_fill.alloc_log_data[i % 64]));
      end
      // The handshake is idle again
      reg_write(A_ALLOC_DATA, 32'h8000_0001, 1'b1);
      earlier = dut.u_fill.alloc_writes;
      reg_write(A_CMD, 32'h4, 1'b1);
      wait_idle(100);
      if (dut.u_fill.alloc_writes != earlier + 1) fail("command after fabric reset not run");
    end
  endtask

  // Core reset alone in mid-command and mid-traffic
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    int          polls;
    miss_rate  = 20;
    valid_rate = 70;
    for (int p = 0; p < NUM_PORTS; p++) port_mode[p] = 1;
    reg_write(A_CMD_CTX, 32'h44, 1'b1);
    reg_write(A_CMD, 32'h2, 1'b1);
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) port_mode[p] = 0;

    // core_ready within 4 and busy within 8 fabric cycles
    polls = 0;
    do begin
      @(posedge hclk);
      polls++;
    end while (dut.status_core_ready && polls < 20);
    if (polls > 4) fail($sformatf("core_ready fell after %0d fabric cycles", polls));
    while (dut.status_busy && polls < 20) begin
      @(posedge hclk);
      polls++;
    end
    if (polls > 8) fail($sformatf("busy fell after %0d fabric cycles", polls));

    // Requests and walks from before the reset are forgotten
    @(negedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      expected[p].delete();
    end
    walk_seen.delete();
    reg_write(A_CMD, 32'h1, 1'b0);
    reg_read(A_DROPPED, data, 1'b0);
    reg_check(A_CMD_CTX, 32'h44);
    repeat (3) @(posedge clk);
    if (req_ready !== '0 || rsp_valid !== '0 || wlk_req_valid || wlk_pte_ready) fail("outputs active in core reset");
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    // A request waits for ready after the zeroing
    stream_bank[3] = 3;
    port_mode[3]   = 2;
    repeat (30) @(posedge clk);
    if (accepted[3] != 0 && req_ready[3]) fail("port ready earlier the fill");
    wait_core_ready();
    repeat (30) @(posedge clk);
    port_mode[3] = 0;
    stop_traffic();
    reg_write(A_CMD, 32'h1, 1'b1);
    wait_idle(100);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    reset_both();
    test_registers();
    test_alloc_write();
    test_back_to_back();
    test_invalidates();
    test_dropped();
    test_latency();
    test_round_robin();
    test_throughput();
    test_random(3000, 20, 10);
    test_random(3000, 60, 30);
    test_reply_starvation();
    test_fabric_reset();
    test_core_reset();
    test_random(1000, 30, 10);
    errors += dut.u_fill.errors;
    $display("queue entries in use at most %0d, reply wait at most %0d, walks %0d",
             dut.u_fill.outstanding_max, dut.u_fill.reply_wait_max, walks_taken);
    if (walks_taken == 0 || dut.u_fill.ptes_received == 0) fail("walker link unused");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
