// ---------------------------------------------------------------------------
// wooler_tlb.sv
// Four-bank L2 TLB with comptag lines, top level
// ---------------------------------------------------------------------------

module wooler_tlb
  import tlb_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Fabric clock and reset
  input  logic                   hclk,
  input  logic                   hresetn,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Client port 0
  input  logic                   cli0_req_valid,
  output logic                   cli0_req_ready,
  input  logic [REQ_W-1:0]       cli0_req_data,
  output logic                   cli0_rsp_valid,
  output logic [RSP_W-1:0]       cli0_rsp_data,

  // Client port 1
  input  logic                   cli1_req_valid,
  output logic                   cli1_req_ready,
  input  logic [REQ_W-1:0]       cli1_req_data,
  output logic                   cli1_rsp_valid,
  output logic [RSP_W-1:0]       cli1_rsp_data,

  // Client port 2
  input  logic                   cli2_req_valid,
  output logic                   cli2_req_ready,
  input  logic [REQ_W-1:0]       cli2_req_data,
  output logic                   cli2_rsp_valid,
  output logic [RSP_W-1:0]       cli2_rsp_data,

  // Client port 3
  input  logic                   cli3_req_valid,
  output logic                   cli3_req_ready,
  input  logic [REQ_W-1:0]       cli3_req_data,
  output logic                   cli3_rsp_valid,
  output logic [RSP_W-1:0]       cli3_rsp_data,

  // Client port 4
  input  logic                   cli4_req_valid,
  output logic                   cli4_req_ready,
  input  logic [REQ_W-1:0]       cli4_req_data,
  output logic                   cli4_rsp_valid,
  output logic [RSP_W-1:0]       cli4_rsp_data,

  // Client port 5
  input  logic                   cli5_req_valid,
  output logic                   cli5_req_ready,
  input  logic [REQ_W-1:0]       cli5_req_data,
  output logic                   cli5_rsp_valid,
  output logic [RSP_W-1:0]       cli5_rsp_data,

  // Client port 6
  input  logic                   cli6_req_valid,
  output logic                   cli6_req_ready,
  input  logic [REQ_W-1:0]       cli6_req_data,
  output logic                   cli6_rsp_valid,
  output logic [RSP_W-1:0]       cli6_rsp_data,

  // Client port 7
  input  logic                   cli7_req_valid,
  output logic                   cli7_req_ready,
  input  logic [REQ_W-1:0]       cli7_req_data,
  output logic                   cli7_rsp_valid,
  output logic [RSP_W-1:0]       cli7_rsp_data,

  // Walker link
  output logic                   wlk_req_valid,
  input  logic                   wlk_req_ready,
  output logic [WREQ_W-1:0]      wlk_req_data,
  input  logic                   wlk_pte_valid,
  output logic                   wlk_pte_ready,
  input  logic [PTE_W-1:0]       wlk_pte_data,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp

);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Core copies: banks 0 to 3, fill, top
  localparam int FILL_COPY = NUM_BANKS;
  localparam int TOP_COPY  = NUM_BANKS + 1;

  logic [NUM_BANKS+1:0] core_rst_n;
  logic                 core_alive;
  logic                 top_rst_n;
  logic                 fabric_alive;
  logic                 fabric_rst_n;

  tlb_reset_sync #(
    .COPIES (NUM_BANKS + 2)
  ) u_core_reset (
    .clk          (clk),
    .async_rst_n  (rst_n),
    .synced_rst_n (core_alive),
    .rst_n        (core_rst_n)
  );

  tlb_reset_sync #(
    .COPIES (1)
  ) u_fabric_reset (
    .clk          (hclk),
    .async_rst_n  (hresetn),
    .synced_rst_n (fabric_alive),
    .rst_n        (fabric_rst_n)
  );

  // Registers that drive the ports also clear from the synchronizer output,
  // so that every port is quiet from the third edge of a reset on, one edge
  // ahead of the registered copies.
  assign top_rst_n = core_rst_n[TOP_COPY];

  // -------------------------------------------------------------------------
  // Client ports
  // -------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]       cli_req_valid;
  logic [NUM_PORTS-1:0]       cli_req_ready;
  logic [NUM_PORTS*REQ_W-1:0] cli_req_data;
  logic [NUM_PORTS-1:0]       cli_rsp_valid;
  logic [NUM_PORTS*RSP_W-1:0] cli_rsp_data;

  assign cli_req_valid = {cli7_req_valid, cli6_req_valid, cli5_req_valid, cli4_req_valid,
                          cli3_req_valid, cli2_req_valid, cli1_req_valid, cli0_req_valid};
  assign cli_req_data  = {cli7_req_data, cli6_req_data, cli5_req_data, cli4_req_data,
                          cli3_req_data, cli2_req_data, cli1_req_data, cli0_req_data};

  assign cli0_req_ready = cli_req_ready[0];
  assign cli1_req_ready = cli_req_ready[1];
  assign cli2_req_ready = cli_req_ready[2];
  assign cli3_req_ready = cli_req_ready[3];
  assign cli4_req_ready = cli_req_ready[4];
  assign cli5_req_ready = cli_req_ready[5];
  assign cli6_req_ready = cli_req_ready[6];
  assign cli7_req_ready = cli_req_ready[7];

  assign cli0_rsp_valid = cli_rsp_valid[0];
  assign cli1_rsp_valid = cli_rsp_valid[1];
  assign cli2_rsp_valid = cli_rsp_valid[2];
  assign cli3_rsp_valid = cli_rsp_valid[3];
  assign cli4_rsp_valid = cli_rsp_valid[4];
  assign cli5_rsp_valid = cli_rsp_valid[5];
  assign cli6_rsp_valid = cli_rsp_valid[6];
  assign cli7_rsp_valid = cli_rsp_valid[7];

  assign cli0_rsp_data = cli_rsp_data[0*RSP_W +: RSP_W];
  assign cli1_rsp_data = cli_rsp_data[1*RSP_W +: RSP_W];
  assign cli2_rsp_data = cli_rsp_data[2*RSP_W +: RSP_W];
  assign cli3_rsp_data = cli_rsp_data[3*RSP_W +: RSP_W];
  assign cli4_rsp_data = cli_rsp_data[4*RSP_W +: RSP_W];
  assign cli5_rsp_data = cli_rsp_data[5*RSP_W +: RSP_W];
  assign cli6_rsp_data = cli_rsp_data[6*RSP_W +: RSP_W];
  assign cli7_rsp_data = cli_rsp_data[7*RSP_W +: RSP_W];

  // -------------------------------------------------------------------------
  // Partition wiring
  // -------------------------------------------------------------------------

  // Bank side, from the crossbar registers
  logic [NUM_BANKS-1:0]          bank_lk_valid;
  logic [NUM_BANKS*PORT_W-1:0]   bank_lk_port;
  logic [NUM_BANKS*REQ_W-1:0]    bank_lk_req;
  logic [NUM_BANKS-1:0]          bank_inv_valid;
  logic [NUM_BANKS*2-1:0]        bank_inv_op;
  logic [NUM_BANKS-1:0]          bank_inv_set_en;
  logic [NUM_BANKS*SET_W-1:0]    bank_inv_set;
  logic [NUM_BANKS*CTX_W-1:0]    bank_inv_ctx;
  logic [NUM_BANKS*(VA_W-16)-1:0] bank_inv_va;
  logic [NUM_BANKS-1:0]          c_valid;
  logic [NUM_BANKS-1:0]          c_hit;
  logic [NUM_BANKS*PORT_W-1:0]   c_port;
  logic [NUM_BANKS*REQ_W-1:0]    c_req;
  logic [NUM_BANKS-1:0]          c_size;
  logic [NUM_BANKS-1:0]          c_compr;
  logic [NUM_BANKS*OFS_W-1:0]    c_ofs;
  logic [NUM_BANKS-1:0]          a_valid;
  logic [NUM_BANKS*PORT_W-1:0]   a_port;
  logic [NUM_BANKS*RSP_W-1:0]    a_rsp;

  // Fill side
  logic                          fill_ready;
  logic [NUM_BANKS*CTX_W-1:0]    fill_lk_ctx;
  logic [NUM_BANKS*LINE_W-1:0]   a_line;
  logic [NUM_BANKS-1:0]          slot_take;
  logic                          alloc_take;
  logic [NUM_BANKS-1:0]          rf_valid;
  logic                          rf_west_lp_valid;
  logic [CTX_W-1:0]              rf_west_ctx;
  logic [VA_W-1:16]              rf_west_va;
  logic [PPN_W-1:0]              rf_west_ppn;
  logic [KIND_W-1:0]             rf_west_kind;
  logic [PERM_W-1:0]             rf_west_perm;
  logic                          rf_west_fault;
  logic [OFS_W-1:0]              rf_west_ofs;
  logic                          rf_east_lp_valid;
  logic [CTX_W-1:0]              rf_east_ctx;
  logic [VA_W-1:16]              rf_east_va;
  logic [PPN_W-1:0]              rf_east_ppn;
  logic [KIND_W-1:0]             rf_east_kind;
  logic [PERM_W-1:0]             rf_east_perm;
  logic                          rf_east_fault;
  logic [OFS_W-1:0]              rf_east_ofs;
  logic [NUM_PORTS-1:0]          reply_valid;
  logic [NUM_PORTS*RSP_W-1:0]    reply_data;
  logic [NUM_PORTS-1:0]          reply_take;
  logic                          wq_valid;
  logic [WREQ_W-1:0]             wq_data;
  logic                          wq_credit;
  logic                          pte_valid;
  logic [PTE_W-1:0]              pte_data;
  logic                          pte_credit;
  logic                          inv_accept;
  logic                          poison_busy;
  logic                          alloc_req;
  logic [CTX_W-1:0]              alloc_index;
  logic [31:0]                   alloc_data;
  logic                          alloc_done;
  logic [7:0]                    drop_count;

  // -------------------------------------------------------------------------
  // Stage Q: port registers and port queues
  // -------------------------------------------------------------------------

  // Each port's request register stands at its pins, and its queue beside
  // the X stage, a cycle of wire away. The grant and pop loop then closes
  // between the queues and the X stage alone, on one side of the spine.
  logic                          core_ready;
  logic [NUM_PORTS-1:0]          head_valid;
  logic [NUM_PORTS*NUM_BANKS-1:0] head_bank;
  logic [NUM_PORTS*REQ_W-1:0]    head_data;
  logic [NUM_PORTS-1:0]          pop;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic                 pin_valid;
    logic [REQ_W-1:0]     pin_data;
    logic [NUM_BANKS-1:0] bank;

    tlb_port_register #(
      .WIDTH (REQ_W)
    ) u_register (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .in_valid  (cli_req_valid[p]),
      .in_ready  (cli_req_ready[p]),
      .in_data   (cli_req_data[p*REQ_W +: REQ_W]),
      .out_valid (pin_valid),
      .out_data  (pin_data)
    );

    // Bank from va[17:16], kept beside the word
    always_comb begin
      bank = '0;
      bank[pin_data[16 +: 2]] = 1'b1;
    end

    tlb_port_queue #(
      .WIDTH (REQ_W + NUM_BANKS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (top_rst_n),
      .enable     (core_ready & core_alive),
      .in_valid   (pin_valid),
      .in_data    ({bank, pin_data}),
      .ready      (cli_req_ready[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_data  ({head_bank[p*NUM_BANKS +: NUM_BANKS], head_data[p*REQ_W +: REQ_W]})
    );
  end

  // -------------------------------------------------------------------------
  // Stage X: slot owners, credits and port select
  // -------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]           reserve;
  logic [NUM_PORTS-1:0]           take_next;
  logic [NUM_BANKS*NUM_PORTS-1:0] bank_request;
  logic [NUM_BANKS*NUM_PORTS-1:0] bank_grant;
  logic [NUM_BANKS-1:0]           step_claim;
  logic [NUM_BANKS-1:0]           slot_free;
  logic [NUM_BANKS-1:0]           want;
  logic [NUM_BANKS-1:0]           allow;
  logic [NUM_BANKS-1:0]           issue_valid;
  logic [NUM_BANKS*PORT_W-1:0]    issue_port;
  logic [NUM_BANKS*REQ_W-1:0]     issue_req;
  logic [NUM_BANKS-1:0]           step_valid;
  logic [1:0]                     step_op;
  logic [NUM_BANKS-1:0]           step_set_en;
  logic [NUM_BANKS*SET_W-1:0]     step_set;
  logic [CTX_W-1:0]               step_ctx;
  logic [VA_W-1:16]               step_va;

  tlb_reply_slot u_reply_slot (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .reply_valid (reply_valid),
    .reserve     (reserve),
    .reply_take  (reply_take),
    .take_next   (take_next)
  );

  // A port with a reply reserved this cycle issues nothing
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_request[b*NUM_PORTS+p] = head_valid[p] & head_bank[p*NUM_BANKS+b] & ~reserve[p];
      end
      slot_free[b] = ~alloc_take & ~slot_take[b] & ~step_claim[b];
      want[b]      = slot_free[b] & (|bank_request[b*NUM_PORTS +: NUM_PORTS]);
    end
  end

  tlb_credit u_credit (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .want          (want),
    .allow         (allow),
    .hit_release   (c_valid & c_hit),
    .reply_release (take_next)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_issue
    tlb_issue u_issue (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .request   (bank_request[b*NUM_PORTS +: NUM_PORTS]),
      .port_data (head_data),
      .enable    (slot_free[b] & allow[b]),
      .grant     (bank_grant[b*NUM_PORTS +: NUM_PORTS]),
      .lk_valid  (issue_valid[b]),
      .lk_port   (issue_port[b*PORT_W +: PORT_W]),
      .lk_req    (issue_req[b*REQ_W +: REQ_W])
    );
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop = pop | bank_grant[b*NUM_PORTS +: NUM_PORTS];
    end
  end

  // -------------------------------------------------------------------------
  // Request crossbar registers, one group beside each bank
  // -------------------------------------------------------------------------

  // The X stage sits in the west channel, a cycle of wire away from the far
  // banks, so every signal that it drives into a partition is registered
  // once more near that bank. The fill's allocator address takes the same
  // register as the bank's request word, so that both stay aligned.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_stage
    logic              lk_valid_q;
    logic              inv_valid_q;
    logic [PORT_W-1:0] lk_port_q;
    logic [REQ_W-1:0]  lk_req_q;
    logic [1:0]        inv_op_q;
    logic              inv_set_en_q;
    logic [SET_W-1:0]  inv_set_q;
    logic [CTX_W-1:0]  inv_ctx_q;
    logic [VA_W-1:16]  inv_va_q;

    always_ff @(posedge clk) begin
      if (!top_rst_n) begin
        lk_valid_q  <= 1'b0;
        inv_valid_q <= 1'b0;
      end else begin
        lk_valid_q  <= issue_valid[b];
        inv_valid_q <= step_valid[b];
      end
    end

    // Loaded every cycle, like the bank's own input registers, since the
    // issue decision arrives late in the cycle
    always_ff @(posedge clk) begin
      lk_port_q    <= issue_port[b*PORT_W +: PORT_W];
      lk_req_q     <= issue_req[b*REQ_W +: REQ_W];
      inv_op_q     <= step_op;
      inv_set_en_q <= step_set_en[b];
      inv_set_q    <= step_set[b*SET_W +: SET_W];
      inv_ctx_q    <= step_ctx;
      inv_va_q     <= step_va;
    end

    assign bank_lk_valid[b]                    = lk_valid_q;
    assign bank_lk_port[b*PORT_W +: PORT_W]    = lk_port_q;
    assign bank_lk_req[b*REQ_W +: REQ_W]       = lk_req_q;
    assign bank_inv_valid[b]                   = inv_valid_q;
    assign bank_inv_op[b*2 +: 2]               = inv_op_q;
    assign bank_inv_set_en[b]                  = inv_set_en_q;
    assign bank_inv_set[b*SET_W +: SET_W]      = inv_set_q;
    assign bank_inv_ctx[b*CTX_W +: CTX_W]      = inv_ctx_q;
    assign bank_inv_va[b*(VA_W-16) +: VA_W-16] = inv_va_q;
    assign fill_lk_ctx[b*CTX_W +: CTX_W]       = lk_req_q[REQ_CTX_LSB +: CTX_W];
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  tlb_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .lk_valid    (bank_lk_valid[0]),
    .lk_port     (bank_lk_port[0*PORT_W +: PORT_W]),
    .lk_req      (bank_lk_req[0*REQ_W +: REQ_W]),
    .inv_valid   (bank_inv_valid[0]),
    .inv_op      (bank_inv_op[0*2 +: 2]),
    .inv_set_en  (bank_inv_set_en[0]),
    .inv_set     (bank_inv_set[0*SET_W +: SET_W]),
    .inv_ctx     (bank_inv_ctx[0*CTX_W +: CTX_W]),
    .inv_va      (bank_inv_va[0*(VA_W-16) +: VA_W-16]),
    .rf_valid    (rf_valid[0]),
    .rf_lp_valid (rf_west_lp_valid),
    .rf_ctx      (rf_west_ctx),
    .rf_va       (rf_west_va),
    .rf_ppn      (rf_west_ppn),
    .rf_kind     (rf_west_kind),
    .rf_perm     (rf_west_perm),
    .rf_fault    (rf_west_fault),
    .rf_ofs      (rf_west_ofs),
    .c_valid     (c_valid[0]),
    .c_hit       (c_hit[0]),
    .c_port      (c_port[0*PORT_W +: PORT_W]),
    .c_req       (c_req[0*REQ_W +: REQ_W]),
    .c_size      (c_size[0]),
    .c_compr     (c_compr[0]),
    .c_ofs       (c_ofs[0*OFS_W +: OFS_W]),
    .a_valid     (a_valid[0]),
    .a_port      (a_port[0*PORT_W +: PORT_W]),
    .a_rsp       (a_rsp[0*RSP_W +: RSP_W])
  );

  tlb_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .lk_valid    (bank_lk_valid[1]),
    .lk_port     (bank_lk_port[1*PORT_W +: PORT_W]),
    .lk_req      (bank_lk_req[1*REQ_W +: REQ_W]),
    .inv_valid   (bank_inv_valid[1]),
    .inv_op      (bank_inv_op[1*2 +: 2]),
    .inv_set_en  (bank_inv_set_en[1]),
    .inv_set     (bank_inv_set[1*SET_W +: SET_W]),
    .inv_ctx     (bank_inv_ctx[1*CTX_W +: CTX_W]),
    .inv_va      (bank_inv_va[1*(VA_W-16) +: VA_W-16]),
    .rf_valid    (rf_valid[1]),
    .rf_lp_valid (rf_east_lp_valid),
    .rf_ctx      (rf_east_ctx),
    .rf_va       (rf_east_va),
    .rf_ppn      (rf_east_ppn),
    .rf_kind     (rf_east_kind),
    .rf_perm     (rf_east_perm),
    .rf_fault    (rf_east_fault),
    .rf_ofs      (rf_east_ofs),
    .c_valid     (c_valid[1]),
    .c_hit       (c_hit[1]),
    .c_port      (c_port[1*PORT_W +: PORT_W]),
    .c_req       (c_req[1*REQ_W +: REQ_W]),
    .c_size      (c_size[1]),
    .c_compr     (c_compr[1]),
    .c_ofs       (c_ofs[1*OFS_W +: OFS_W]),
    .a_valid     (a_valid[1]),
    .a_port      (a_port[1*PORT_W +: PORT_W]),
    .a_rsp       (a_rsp[1*RSP_W +: RSP_W])
  );

  tlb_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .lk_valid    (bank_lk_valid[2]),
    .lk_port     (bank_lk_port[2*PORT_W +: PORT_W]),
    .lk_req      (bank_lk_req[2*REQ_W +: REQ_W]),
    .inv_valid   (bank_inv_valid[2]),
    .inv_op      (bank_inv_op[2*2 +: 2]),
    .inv_set_en  (bank_inv_set_en[2]),
    .inv_set     (bank_inv_set[2*SET_W +: SET_W]),
    .inv_ctx     (bank_inv_ctx[2*CTX_W +: CTX_W]),
    .inv_va      (bank_inv_va[2*(VA_W-16) +: VA_W-16]),
    .rf_valid    (rf_valid[2]),
    .rf_lp_valid (rf_west_lp_valid),
    .rf_ctx      (rf_west_ctx),
    .rf_va       (rf_west_va),
    .rf_ppn      (rf_west_ppn),
    .rf_kind     (rf_west_kind),
    .rf_perm     (rf_west_perm),
    .rf_fault    (rf_west_fault),
    .rf_ofs      (rf_west_ofs),
    .c_valid     (c_valid[2]),
    .c_hit       (c_hit[2]),
    .c_port      (c_port[2*PORT_W +: PORT_W]),
    .c_req       (c_req[2*REQ_W +: REQ_W]),
    .c_size      (c_size[2]),
    .c_compr     (c_compr[2]),
    .c_ofs       (c_ofs[2*OFS_W +: OFS_W]),
    .a_valid     (a_valid[2]),
    .a_port      (a_port[2*PORT_W +: PORT_W]),
    .a_rsp       (a_rsp[2*RSP_W +: RSP_W])
  );

  tlb_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .lk_valid    (bank_lk_valid[3]),
    .lk_port     (bank_lk_port[3*PORT_W +: PORT_W]),
    .lk_req      (bank_lk_req[3*REQ_W +: REQ_W]),
    .inv_valid   (bank_inv_valid[3]),
    .inv_op      (bank_inv_op[3*2 +: 2]),
    .inv_set_en  (bank_inv_set_en[3]),
    .inv_set     (bank_inv_set[3*SET_W +: SET_W]),
    .inv_ctx     (bank_inv_ctx[3*CTX_W +: CTX_W]),
    .inv_va      (bank_inv_va[3*(VA_W-16) +: VA_W-16]),
    .rf_valid    (rf_valid[3]),
    .rf_lp_valid (rf_east_lp_valid),
    .rf_ctx      (rf_east_ctx),
    .rf_va       (rf_east_va),
    .rf_ppn      (rf_east_ppn),
    .rf_kind     (rf_east_kind),
    .rf_perm     (rf_east_perm),
    .rf_fault    (rf_east_fault),
    .rf_ofs      (rf_east_ofs),
    .c_valid     (c_valid[3]),
    .c_hit       (c_hit[3]),
    .c_port      (c_port[3*PORT_W +: PORT_W]),
    .c_req       (c_req[3*REQ_W +: REQ_W]),
    .c_size      (c_size[3]),
    .c_compr     (c_compr[3]),
    .c_ofs       (c_ofs[3*OFS_W +: OFS_W]),
    .a_valid     (a_valid[3]),
    .a_port      (a_port[3*PORT_W +: PORT_W]),
    .a_rsp       (a_rsp[3*RSP_W +: RSP_W])
  );

  // -------------------------------------------------------------------------
  // Fill
  // -------------------------------------------------------------------------

  tlb_fill u_fill (
    .clk         (clk),
    .rst_n       (core_rst_n[FILL_COPY]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NUM_BANKS*BANK_CHAINS +: FILL_CHAINS]),
    .scan_out    (scan_out[NUM_BANKS*BANK_CHAINS +: FILL_CHAINS]),
    .ready       (fill_ready),
    .lk_valid    (bank_lk_valid),
    .lk_ctx      (fill_lk_ctx),
    .c_valid     (c_valid),
    .c_hit       (c_hit),
    .c_port      (c_port),
    .c_req       (c_req),
    .c_size      (c_size),
    .c_compr     (c_compr),
    .c_ofs       (c_ofs),
    .a_line      (a_line),
    .slot_take   (slot_take),
    .alloc_take  (alloc_take),
    .rf_valid    (rf_valid),
    .rf_west_lp_valid (rf_west_lp_valid),
    .rf_west_ctx      (rf_west_ctx),
    .rf_west_va       (rf_west_va),
    .rf_west_ppn      (rf_west_ppn),
    .rf_west_kind     (rf_west_kind),
    .rf_west_perm     (rf_west_perm),
    .rf_west_fault    (rf_west_fault),
    .rf_west_ofs      (rf_west_ofs),
    .rf_east_lp_valid (rf_east_lp_valid),
    .rf_east_ctx      (rf_east_ctx),
    .rf_east_va       (rf_east_va),
    .rf_east_ppn      (rf_east_ppn),
    .rf_east_kind     (rf_east_kind),
    .rf_east_perm     (rf_east_perm),
    .rf_east_fault    (rf_east_fault),
    .rf_east_ofs      (rf_east_ofs),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_take  (reply_take),
    .wq_valid    (wq_valid),
    .wq_data     (wq_data),
    .wq_credit   (wq_credit),
    .pte_valid   (pte_valid),
    .pte_data    (pte_data),
    .pte_credit  (pte_credit),
    .inv_accept  (inv_accept),
    .poison_busy (poison_busy),
    .alloc_req   (alloc_req),
    .alloc_index (alloc_index),
    .alloc_data  (alloc_data),
    .alloc_done  (alloc_done),
    .drop_count  (drop_count)
  );

  // -------------------------------------------------------------------------
  // Stage R: port outputs
  // -------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_response
    tlb_response #(
      .PORT (p)
    ) u_response (
      .clk        (clk),
      .rst_n      (top_rst_n & core_alive),
      .scan_en    (scan_en),
      .a_valid    (a_valid),
      .a_port     (a_port),
      .a_rsp      (a_rsp),
      .a_line     (a_line),
      .take_next  (take_next[p]),
      .reply_data (reply_data[p*RSP_W +: RSP_W]),
      .rsp_valid  (cli_rsp_valid[p]),
      .rsp_data   (cli_rsp_data[p*RSP_W +: RSP_W])
    );
  end

  // -------------------------------------------------------------------------
  // Walker link
  // -------------------------------------------------------------------------

  tlb_walker_link u_walker_link (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .alive         (core_alive),
    .enable        (core_ready & core_alive),
    .wq_valid      (wq_valid),
    .wq_data       (wq_data),
    .wq_credit     (wq_credit),
    .pte_valid     (pte_valid),
    .pte_data      (pte_data),
    .pte_credit    (pte_credit),
    .wlk_req_valid (wlk_req_valid),
    .wlk_req_ready (wlk_req_ready),
    .wlk_req_data  (wlk_req_data),
    .wlk_pte_valid (wlk_pte_valid),
    .wlk_pte_ready (wlk_pte_ready),
    .wlk_pte_data  (wlk_pte_data)
  );

  // -------------------------------------------------------------------------
  // Commands, core side
  // -------------------------------------------------------------------------

  logic               request;
  logic               acknowledge;
  logic [7:0]         dropped_gray;
  logic [2:0]         held_opcode;
  logic [CTX_W-1:0]   held_ctx;
  logic [VA_W-1:16]   held_va;
  logic [LINE_W:0]    held_alloc;
  logic               cmd_go;
  logic [2:0]         core_opcode;
  logic [CTX_W-1:0]   core_ctx;
  logic [VA_W-1:16]   core_va;
  logic [LINE_W:0]    core_alloc;
  logic               cmd_done;

  tlb_cmd_core u_cmd_core (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .fabric_rst_n (hresetn),
    .request      (request),
    .held_opcode  (held_opcode),
    .held_ctx     (held_ctx),
    .held_va      (held_va),
    .held_alloc   (held_alloc),
    .acknowledge  (acknowledge),
    .core_ready   (core_ready),
    .dropped_gray (dropped_gray),
    .fill_ready   (fill_ready),
    .drop_count   (drop_count),
    .start        (cmd_go),
    .opcode       (core_opcode),
    .ctx          (core_ctx),
    .va           (core_va),
    .alloc        (core_alloc),
    .done         (cmd_done)
  );

  tlb_inval_seq u_inval_seq (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .start       (cmd_go),
    .opcode      (core_opcode),
    .ctx         (core_ctx),
    .va          (core_va),
    .alloc       (core_alloc),
    .done        (cmd_done),
    .alloc_take  (alloc_take),
    .slot_take   (slot_take),
    .step_claim  (step_claim),
    .inv_valid   (step_valid),
    .inv_op      (step_op),
    .inv_set_en  (step_set_en),
    .inv_set     (step_set),
    .inv_ctx     (step_ctx),
    .inv_va      (step_va),
    .inv_accept  (inv_accept),
    .poison_busy (poison_busy),
    .alloc_req   (alloc_req),
    .alloc_index (alloc_index),
    .alloc_data  (alloc_data),
    .alloc_done  (alloc_done)
  );

  // -------------------------------------------------------------------------
  // AHB-Lite, fabric side
  // -------------------------------------------------------------------------

  logic               cmd_start;
  logic [2:0]         cmd_opcode;
  logic [CTX_W-1:0]   cmd_ctx;
  logic [VA_W-1:16]   cmd_va;
  logic [LINE_W:0]    cmd_alloc;
  logic               status_busy;
  logic               status_core_ready;
  logic [7:0]         status_dropped;

  tlb_ahb_regs u_ahb_regs (
    .hclk       (hclk),
    .rst_n      (fabric_rst_n),
    .alive      (fabric_alive),
    .scan_en    (scan_en),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr[11:0]),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .core_ready (status_core_ready),
    .busy       (status_busy),
    .dropped    (status_dropped),
    .cmd_ctx    (cmd_ctx),
    .cmd_va     (cmd_va),
    .cmd_alloc  (cmd_alloc),
    .cmd_start  (cmd_start),
    .cmd_opcode (cmd_opcode)
  );

  tlb_cmd_fabric u_cmd_fabric (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .scan_en         (scan_en),
    .core_rst_n      (rst_n),
    .cmd_start       (cmd_start),
    .cmd_opcode      (cmd_opcode),
    .cmd_ctx         (cmd_ctx),
    .cmd_va          (cmd_va),
    .cmd_alloc       (cmd_alloc),
    .busy            (status_busy),
    .core_ready      (status_core_ready),
    .dropped         (status_dropped),
    .request         (request),
    .held_opcode     (held_opcode),
    .held_ctx        (held_ctx),
    .held_va         (held_va),
    .held_alloc      (held_alloc),
    .acknowledge     (acknowledge),
    .core_ready_core (core_ready),
    .dropped_gray    (dropped_gray)
  );

  // -------------------------------------------------------------------------
  // Scan and unused inputs
  // -------------------------------------------------------------------------

  // The top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:NUM_BANKS*BANK_CHAINS+FILL_CHAINS] = '0;

  logic [TOP_CHAINS:0] top_scan_unused;
  logic [26:0]         ahb_unused;

  assign top_scan_unused = scan_in[SCAN_CHAINS-1:NUM_BANKS*BANK_CHAINS+FILL_CHAINS];
  assign ahb_unused      = {ahb_haddr[31:12], ahb_hburst, ahb_hprot};


endmodule
