// ---------------------------------------------------------------------------
// wooler_tlb_tb.sv
// Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/100fs

module wooler_tlb_tb;

  import tlb_pkg::*;
  import tlb_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  real    period_ns;
  real    hclk_ns;
  string  test_name;
  string  pool_kind;
  int     seed;
  longint watchdog_cycles;
  bit     trace;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design ports
  // ---------------------------------------------------------------------------

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic [7:0]       cli_valid;
  logic [REQ_W-1:0] cli_data [8];
  wire  [7:0]       cli_ready;
  wire  [7:0]       rsp_valid;
  wire  [RSP_W-1:0] rsp_data [8];

  wire               wlk_req_valid;
  logic              wlk_req_ready;
  wire  [WREQ_W-1:0] wlk_req_data;
  logic              wlk_pte_valid;
  wire               wlk_pte_ready;
  logic [PTE_W-1:0]  wlk_pte_data;

  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  wooler_tlb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cli0_req_valid (cli_valid[0]),
    .cli0_req_ready (cli_ready[0]),
    .cli0_req_data  (cli_data[0]),
    .cli0_rsp_valid (rsp_valid[0]),
    .cli0_rsp_data  (rsp_data[0]),
    .cli1_req_valid (cli_valid[1]),
    .cli1_req_ready (cli_ready[1]),
    .cli1_req_data  (cli_data[1]),
    .cli1_rsp_valid (rsp_valid[1]),
    .cli1_rsp_data  (rsp_data[1]),
    .cli2_req_valid (cli_valid[2]),
    .cli2_req_ready (cli_ready[2]),
    .cli2_req_data  (cli_data[2]),
    .cli2_rsp_valid (rsp_valid[2]),
    .cli2_rsp_data  (rsp_data[2]),
    .cli3_req_valid (cli_valid[3]),
    .cli3_req_ready (cli_ready[3]),
    .cli3_req_data  (cli_data[3]),
    .cli3_rsp_valid (rsp_valid[3]),
    .cli3_rsp_data  (rsp_data[3]),
    .cli4_req_valid (cli_valid[4]),
    .cli4_req_ready (cli_ready[4]),
    .cli4_req_data  (cli_data[4]),
    .cli4_rsp_valid (rsp_valid[4]),
    .cli4_rsp_data  (rsp_data[4]),
    .cli5_req_valid (cli_valid[5]),
    .cli5_req_ready (cli_ready[5]),
    .cli5_req_data  (cli_data[5]),
    .cli5_rsp_valid (rsp_valid[5]),
    .cli5_rsp_data  (rsp_data[5]),
    .cli6_req_valid (cli_valid[6]),
    .cli6_req_ready (cli_ready[6]),
    .cli6_req_data  (cli_data[6]),
    .cli6_rsp_valid (rsp_valid[6]),
    .cli6_rsp_data  (rsp_data[6]),
    .cli7_req_valid (cli_valid[7]),
    .cli7_req_ready (cli_ready[7]),
    .cli7_req_data  (cli_data[7]),
    .cli7_rsp_valid (rsp_valid[7]),
    .cli7_rsp_data  (rsp_data[7]),
    .wlk_req_valid  (wlk_req_valid),
    .wlk_req_ready  (wlk_req_ready),
    .wlk_req_data   (wlk_req_data),
    .wlk_pte_valid  (wlk_pte_valid),
    .wlk_pte_ready  (wlk_pte_ready),
    .wlk_pte_data   (wlk_pte_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] REG_ID     = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_CTX    = 32'h008;
  localparam logic [31:0] REG_VA_LO  = 32'h00C;
  localparam logic [31:0] REG_VA_HI  = 32'h010;
  localparam logic [31:0] REG_ALLOC  = 32'h014;
  localparam logic [31:0] REG_CMD    = 32'h018;
  localparam logic [31:0] REG_DROP   = 32'h01C;
  localparam logic [31:0] ID_VALUE   = 32'h574C_0100;

  localparam int CMD_INV_ALL  = 1;
  localparam int CMD_INV_CTX  = 2;
  localparam int CMD_INV_PAGE = 3;
  localparam int CMD_ALLOC    = 4;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  longint cyc;
  longint hcyc;
  int     errors;
  bit     finished;

  event ev_cycle;
  event ev_hcycle;
  event ev_core_effect;
  event ev_core_end;
  event ev_ready;

  // Core reset tracking: 0 running, 1 asserted but not yet in effect,
  // 2 in effect, 3 ended and zeroing
  int     core_phase;
  int     core_fall_edges;
  int     core_rise_edges;
  bit     core_known;
  longint t_rise;
  longint t_ready;
  logic [8:0] ready_seen;
  bit     ready_late_flagged;
  int     reset_gen;

  // Fabric reset tracking, same phases without zeroing
  int     fab_phase;
  int     fab_fall_edges;
  int     fab_rise_edges;
  bit     fab_known;
  longint fab_end_hcyc;

  // Clients
  req_t   outst [8][int];
  req_t   sendq [8][$];
  req_t   cur [8];
  bit     have_cur [8];
  int     next_tag [8];
  bit     tag_busy [8][int];

  bit          stream_on [8];
  logic [48:0] stream_va [8][$];
  logic [7:0]  stream_ctx [8];
  int          stream_idx [8];

  bit          rand_on;
  int          rand_pct;
  logic [48:0] pool_va [$];
  logic [7:0]  pool_ctx [$];
  logic [7:0]  ctx_list [$];

  longint acc_total;
  longint rsp_total;
  int     lat_max;
  int     lat_last;
  int     lat_count;
  int     bound_done;
  int     bound_left [8];
  bit     bound_collect;
  int     bound_wait [$];
  int     bound_limit [$];

  // Probes
  int          next_probe;
  bit          probe_done [int];
  bit          probe_ok [int];
  logic [31:0] probe_alloc [int];
  logic [RSP_W-1:0] probe_rsp [int];

  // Walker
  walk_t  walks [$];
  int     rwalks [longint][$];
  int     gwalks [longint][$];
  int     pend [$];
  int     id_out [32];
  bit     hold_g [longint];
  bit     hold_second;
  bit     strict_once;
  int     wr_pct;
  int     pte_pct;
  int     dly_min;
  int     dly_max;
  bit     pte_busy;
  bit     pte_is_stray;
  int     pte_serial;
  logic [PTE_W-1:0] pte_cur;
  logic [PTE_W-1:0] stray_q [$];
  int     pte_draw;
  logic [PTE_W-1:0] pte_junk;
  bit     wreq_waiting;
  logic [WREQ_W-1:0] wreq_held;
  longint strays_accepted;
  longint walk_total;
  longint pte_total;

  // Page table
  pte_t   ovr_r [longint];
  pte_t   ovr_g [longint];
  int     epoch [longint];
  int     p2m;
  int     fault_thr;
  int     fresh_count;

  // Commands and allocator history
  inv_t   invs [$];
  alloc_t ahist [256][$];
  bit     cmd_pending;
  int     cmd_kind;
  int     cmd_ref;
  int     cmd_gen;
  logic [31:0] sh_ctx;
  logic [31:0] sh_va_lo;
  logic [31:0] sh_va_hi;
  logic [31:0] sh_alloc;

  // AHB-Lite master
  ahb_op_t     ahb_q [$];
  int          ahb_next_id;
  int          a_id;
  bit          a_write;
  bit          a_read;
  logic [31:0] a_wdata;
  int          d_id;
  bit          d_read;
  bit          err_first;
  bit          a_early;
  bit          d_early;
  int          d_waits;
  bit          ahb_early;
  longint      ahb_start_hcyc;
  bit          pin_low_seen;
  int          early_waits [int];
  bit          res_done [int];
  bit          res_err [int];
  logic [31:0] res_data [int];
  longint      res_cyc [int];
  longint      present_hcyc [int];
  longint      present_cyc [int];

  // PRNG
  logic [63:0] rng;

  // Replacement reference
  localparam int RP_MAX = 512;

  int          rp_bank [RP_MAX];
  int          rp_set  [RP_MAX];
  logic [7:0]  rp_ctx  [RP_MAX][11];
  logic [48:0] rp_va   [RP_MAX][11];
  int          rp_way  [RP_MAX][4];
  logic [2:0]  rp_bits [RP_MAX];
  int          lp_ptr;

  // ---------------------------------------------------------------------------
  // Utilities
  // ---------------------------------------------------------------------------

  function automatic int unsigned urand();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int rnd(int lo, int hi);
    return lo + int'(urand() % (hi - lo + 1));
  endfunction

  function automatic real frac();
    return 0.15 + 0.7 * real'(urand() % 1000) / 1000.0;
  endfunction

  // clk edges fall on whole picoseconds and hclk edges on half picoseconds.
  // Reset edges are placed a quarter picosecond off, so that no two of them
  // ever meet in one time step and every simulator orders them alike.
  function automatic real reset_delay(real ns);
    return (real'($rtoi(ns * 1000.0)) + 0.25) / 1000.0;
  endfunction

  // Random draws stand in statements of their own: the order in which a
  // simulator evaluates operands with side effects is not defined
  function automatic logic [63:0] rand64();
    logic [31:0] high;
    logic [31:0] low;
    high = urand();
    low  = urand();
    return {high, low};
  endfunction

  task automatic fail_now();
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void err(string msg);
    $display("ERROR %0.3f ns cyc %0d [%s]: %s", $realtime, cyc, test_name, msg);
    errors++;
    if (errors >= 25 && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors, stopping)", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Page table
  // ---------------------------------------------------------------------------

  function automatic bit region_is_2m(longint rk);
    logic [63:0] h;
    h = mix64(rk ^ 64'h00c2_c2c2_0000_0000);
    return (h % 100) < p2m;
  endfunction

  function automatic pte_t pt_get(logic [7:0] ctx, logic [48:0] va);
    longint      rk;
    longint      gk;
    logic [63:0] h;
    logic [63:0] h2;
    longint      e;
    pte_t        p;
    rk = region_key(ctx, va);
    gk = granule_key(ctx, va);
    if (ovr_r.exists(rk)) return ovr_r[rk];
    if (ovr_g.exists(gk)) return ovr_g[gk];
    e = epoch.exists(rk) ? longint'(epoch[rk]) : 0;
    if (region_is_2m(rk)) begin
      h = mix64(rk ^ (e << 44) ^ 64'h5151);
      p.size = 1'b1;
    end else begin
      h = mix64(gk ^ (e << 48) ^ 64'h7373);
      p.size = 1'b0;
    end
    h2 = mix64(h);
    p.ppn    = h[30:0];
    p.kind   = h[38:31];
    p.perm   = h2[3] ? 3'b111 : h2[2:0];
    p.fault  = (h2[11:4] < 8'(fault_thr));
    p.offset = h2[27:12];
    return p;
  endfunction

  function automatic pte_t random_pte(bit size, bit compressible);
    pte_t p;
    logic [63:0] h;
    h = rand64();
    p.size   = size;
    p.ppn    = h[30:0];
    p.kind   = {compressible | h[38], h[37:31]};
    p.perm   = 3'b111;
    p.fault  = 1'b0;
    p.offset = h[54:39];
    return p;
  endfunction

  // Granules no other test touches: one region each, sets 0x70 and up
  function automatic logic [48:0] fresh_va(int bank);
    logic [48:0] va;
    fresh_count++;
    va = make_va(24'hA0_0000 + 24'(fresh_count), 7'h70 + 7'(fresh_count % 16), 2'(bank));
    return va;
  endfunction

  function automatic logic [48:0] probe_va(logic [7:0] ctx, int bank);
    return make_va({16'hF00F, ctx}, 7'h7F, 2'(bank));
  endfunction

  // ---------------------------------------------------------------------------
  // Reference checks
  // ---------------------------------------------------------------------------

  function automatic bit inv_covers(inv_t i, walk_t w);
    case (i.op)
      CMD_INV_ALL: return 1;
      CMD_INV_CTX: return w.ctx == i.ctx;
      CMD_INV_PAGE: begin
        if (w.pte.size) return (w.ctx == i.ctx) && (w.vpn[32:5] == i.va[48:21]);
        return (w.vpn[1:0] == i.va[17:16]) && (w.vpn[8:2] == i.va[24:18]);
      end
      default: return 0;
    endcase
  endfunction

  // A walk sent before an invalidate started is no source for a request
  // accepted after that invalidate completed
  function automatic bit walk_excluded(walk_t w, longint t_acc);
    foreach (invs[i]) begin
      if (invs[i].t_done < t_acc && w.t_send < invs[i].t_cmd && inv_covers(invs[i], w)) return 1;
    end
    return 0;
  endfunction

  // The start of an invalidate is not seen at the ports, only its write and
  // its completion, so any walk sent before an invalidate completed may have
  // been poisoned by it
  function automatic bit walk_maybe_poisoned(walk_t w);
    foreach (invs[i]) begin
      if (w.t_send <= invs[i].t_done) return 1;
    end
    return 0;
  endfunction

  function automatic void alloc_allowed(int ctx, longint t_acc, longint t_now, ref logic [31:0] vals[$]);
    int n;
    vals = {};
    n = ahist[ctx].size();
    for (int i = 0; i < n; i++) begin
      if (ahist[ctx][i].t_cmd <= t_now && (i == n - 1 || ahist[ctx][i + 1].t_done >= t_acc)) begin
        vals.push_back(ahist[ctx][i].value);
      end
    end
  endfunction

  function automatic void check_rsp(req_t r, logic [RSP_W-1:0] d);
    longint      rk;
    longint      gk;
    logic [31:0] vals [$];
    bit          ok;
    int          ncand;
    int          best;
    logic [31:0] hit_alloc;
    walk_t       w;
    rk = region_key(r.ctx, r.va);
    gk = granule_key(r.ctx, r.va);
    alloc_allowed(int'(r.ctx), r.t_acc, cyc, vals);
    ok = 0;
    ncand = 0;
    best = -1;
    hit_alloc = 32'h0;
    if (rwalks.exists(rk)) begin
      foreach (rwalks[rk][i]) begin
        w = walks[rwalks[rk][i]];
        if (!w.returned) continue;
        if (!w.pte.size && granule_key(w.ctx, {w.vpn, 16'h0}) != gk) continue;
        if (walk_excluded(w, r.t_acc)) continue;
        ncand++;
        best = rwalks[rk][i];
        foreach (vals[j]) begin
          if (expect_rsp(r, w.pte, vals[j]) === d) begin
            ok = 1;
            hit_alloc = vals[j];
          end
        end
        if (ok) break;
      end
    end
    if (!ok) begin
      if (best < 0) begin
        err($sformatf("port %0d: response for ctx %h va %h acc %0d accepted at cyc %0d has no walk it may come from; got %s (%0d requests, %0d walks outstanding)",
                      r.port, r.ctx, r.va, r.acc, r.t_acc, rsp_text(d), outstanding(), pend.size()));
      end else begin
        err($sformatf("port %0d: response for ctx %h va %h acc %0d accepted at cyc %0d matches none of %0d translations and %0d allocator entries; got %s; expected e.g. %s",
                      r.port, r.ctx, r.va, r.acc, r.t_acc, ncand, vals.size(), rsp_text(d),
                      rsp_text(expect_rsp(r, walks[best].pte, vals.size() ? vals[vals.size() - 1] : 32'h0))));
      end
    end
    if (r.probe >= 0) begin
      probe_done[r.probe]  = 1;
      probe_ok[r.probe]    = ok;
      probe_alloc[r.probe] = hit_alloc;
      probe_rsp[r.probe]   = d;
    end
    if (r.lat) begin
      lat_last = int'(cyc - r.t_acc);
      lat_count++;
      if (lat_last > lat_max) lat_max = lat_last;
    end
    if (r.bound) begin
      int k;
      bound_done++;
      k = bound_left[r.port] - r.k;
      bound_left[r.port]++;
      bound_wait.push_back(r.t_pte > 0 ? int'(cyc - r.t_pte) : -1);
      bound_limit.push_back(26 + 8 * k);
      if (!bound_collect && r.t_pte > 0 && cyc - r.t_pte > 26 + 8 * k) begin
        err($sformatf("port %0d: miss reply left %0d cycles after its PTE, bound %0d (k=%0d)",
                      r.port, cyc - r.t_pte, 26 + 8 * k, k));
      end
    end
  endfunction

  // An older miss of the port whose PTE came 24 cycles or more before this
  // reply was answered before this reply was picked, so it must have left
  function automatic void check_order(int p, req_t r);
    foreach (outst[p][t]) begin
      if (outst[p][t].ord && outst[p][t].t_acc < r.t_acc && outst[p][t].t_pte > 0 &&
          cyc - outst[p][t].t_pte >= 24) begin
        err($sformatf("port %0d: reply for va %h accepted at cyc %0d left before the reply for va %h accepted at cyc %0d, whose PTE came at cyc %0d",
                      p, r.va, r.t_acc, outst[p][t].va, outst[p][t].t_acc, outst[p][t].t_pte));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Walker link
  // ---------------------------------------------------------------------------

  function automatic void on_walk(logic [WREQ_W-1:0] d);
    walk_t  w;
    longint gk;
    longint rk;
    bit     found;
    bit     acc_ok;
    int     s;
    if ($isunknown(d)) begin
      err($sformatf("walk request word unknown: %h", d));
      return;
    end
    w.vpn = d[32:0];
    w.ctx = d[40:33];
    w.acc = d[43:41];
    w.id  = d[48:44];
    if (d[63:49] != 0) err($sformatf("walk request reserved bits set: %h", d));
    if (id_out[w.id] >= 0) begin
      err($sformatf("walk id %0d sent while walk %0d with that id is outstanding", w.id, id_out[w.id]));
    end
    gk = granule_key(w.ctx, {w.vpn, 16'h0});
    rk = region_key(w.ctx, {w.vpn, 16'h0});

    // Some waiting request must want this granule
    found  = 0;
    acc_ok = 0;
    for (int p = 0; p < 8; p++) begin
      foreach (outst[p][t]) begin
        if (granule_key(outst[p][t].ctx, outst[p][t].va) == gk) begin
          found = 1;
          if (outst[p][t].acc == w.acc) acc_ok = 1;
        end
      end
    end
    if (!found) err($sformatf("walk for ctx %h va[48:16] %h with no waiting request", w.ctx, w.vpn));
    else if (!acc_ok) err($sformatf("walk for ctx %h va[48:16] %h carries access %0d of no waiting request", w.ctx, w.vpn, w.acc));

    // One walk per granule
    if (gwalks.exists(gk)) begin
      foreach (gwalks[gk][i]) begin
        walk_t o;
        o = walks[gwalks[gk][i]];
        if (walk_maybe_poisoned(o)) continue;
        if (!o.returned) begin
          err($sformatf("second walk for ctx %h va[48:16] %h while walk %0d (id %0d, sent cyc %0d) is outstanding",
                        w.ctx, w.vpn, gwalks[gk][i], o.id, o.t_send));
        end else if (strict_once) begin
          err($sformatf("second walk for ctx %h va[48:16] %h after walk %0d returned at cyc %0d, with no invalidate or eviction",
                        w.ctx, w.vpn, gwalks[gk][i], o.t_pte));
        end
      end
    end

    w.t_send   = cyc;
    w.pte      = pt_get(w.ctx, {w.vpn, 16'h0});
    w.hold     = hold_g.exists(gk);
    if (w.hold) hold_g.delete(gk);
    w.t_due    = cyc + rnd(dly_min, dly_max);
    w.returned = 0;
    w.t_pte    = 0;
    walks.push_back(w);
    s = walks.size() - 1;
    if (trace) $display("trace cyc %0d: walk %0d id %0d ctx %h va[48:16] %h acc %0d, PTE size %0d ppn %h kind %h perm %0d fault %0d offset %h",
                        cyc, s, w.id, w.ctx, w.vpn, w.acc, w.pte.size, w.pte.ppn, w.pte.kind, w.pte.perm, w.pte.fault, w.pte.offset);
    rwalks[rk].push_back(s);
    gwalks[gk].push_back(s);
    pend.push_back(s);
    id_out[w.id] = s;
    walk_total++;
  endfunction

  function automatic void on_pte_accept();
    int     s;
    longint gk;
    if (trace) $display("trace cyc %0d: PTE accepted %h%s", cyc, pte_cur, pte_is_stray ? " (stray)" : "");
    if (pte_is_stray) begin
      strays_accepted++;
      return;
    end
    s = pte_serial;
    walks[s].returned = 1;
    walks[s].t_pte    = cyc;
    if (id_out[walks[s].id] == s) id_out[walks[s].id] = -1;
    pte_total++;

    // Reply bound bookkeeping
    gk = granule_key(walks[s].ctx, {walks[s].vpn, 16'h0});
    for (int p = 0; p < 8; p++) begin
      foreach (outst[p][t]) begin
        if ((outst[p][t].bound || outst[p][t].ord) && outst[p][t].t_pte == 0 && granule_key(outst[p][t].ctx, outst[p][t].va) == gk) begin
          outst[p][t].t_pte = cyc;
        end
      end
    end
    // k counts the miss replies that leave the port after this PTE
    for (int p = 0; p < 8; p++) begin
      foreach (outst[p][t]) begin
        if (outst[p][t].bound && outst[p][t].t_pte == cyc) begin
          outst[p][t].k = bound_left[p];
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset: forget every request, walk and allocator entry
  // ---------------------------------------------------------------------------

  function automatic void core_reset_effect();
    for (int p = 0; p < 8; p++) begin
      outst[p].delete();
      sendq[p].delete();
      tag_busy[p].delete();
      have_cur[p]  = 0;
      stream_on[p] = 0;
    end
    rand_on = 0;
    walks.delete();
    rwalks.delete();
    gwalks.delete();
    pend.delete();
    stray_q.delete();
    hold_g.delete();
    for (int i = 0; i < 32; i++) id_out[i] = -1;
    pte_busy = 0;
    wreq_waiting = 0;
    invs.delete();
    for (int c = 0; c < 256; c++) begin
      ahist[c].delete();
      ahist[c].push_back('{value: 32'h0, t_cmd: 0, t_done: 0});
    end
    cmd_pending = 0;
    lp_ptr = 0;
    reset_gen++;
  endfunction

  function automatic int take_tag(int p);
    int t;
    for (int i = 0; i < 4096; i++) begin
      t = (next_tag[p] + i) % 4096;
      if (!tag_busy[p].exists(t)) begin
        next_tag[p] = (t + 1) % 4096;
        tag_busy[p][t] = 1;
        return t;
      end
    end
    err("no free client tag");
    return 0;
  endfunction

  function automatic req_t new_req(int p, logic [7:0] ctx, logic [48:0] va, logic [2:0] acc);
    req_t r;
    r.va    = va;
    r.ctx   = ctx;
    r.acc   = acc;
    r.port  = p;
    r.tag   = 12'(take_tag(p));
    r.t_acc = 0;
    r.probe = -1;
    r.bound = 0;
    r.ord   = 0;
    r.lat   = 0;
    r.t_pte = 0;
    r.k     = 0;
    return r;
  endfunction

  function automatic logic [2:0] rand_acc();
    return 3'(rnd(1, 7));
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock domain: monitors and drivers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    int ph;
    cyc = cyc + 1;
    ph  = core_phase;

    // Control outputs
    if (core_known && $isunknown({cli_ready, rsp_valid, wlk_req_valid, wlk_pte_ready})) begin
      err($sformatf("control output unknown: ready %b rsp_valid %b wlk_req_valid %b wlk_pte_ready %b",
                    cli_ready, rsp_valid, wlk_req_valid, wlk_pte_ready));
    end
    if (ph == 2) begin
      if (cli_ready !== 8'h00 || rsp_valid !== 8'h00 || wlk_req_valid !== 1'b0 || wlk_pte_ready !== 1'b0) begin
        err($sformatf("core reset in effect but ready %b rsp_valid %b wlk_req_valid %b wlk_pte_ready %b",
                      cli_ready, rsp_valid, wlk_req_valid, wlk_pte_ready));
      end
    end else if (ph == 3) begin
      if (rsp_valid !== 8'h00 || wlk_req_valid !== 1'b0) begin
        err($sformatf("valid output during allocator zeroing: rsp_valid %b wlk_req_valid %b", rsp_valid, wlk_req_valid));
      end
      if ((|cli_ready) === 1'b1 || wlk_pte_ready === 1'b1) begin
        if (cyc - t_rise < 256) begin
          err($sformatf("ready %0d cycles after rst_n rose, before 256 zeroing cycles", cyc - t_rise));
        end
        core_phase = 0;
        t_ready    = cyc;
        -> ev_ready;
      end else if (cyc - t_rise > 300 && !ready_late_flagged) begin
        ready_late_flagged = 1;
        err("no ready 300 cycles after rst_n rose");
      end
    end
    if (t_rise > 0 && cyc <= t_rise + 300) begin
      for (int p = 0; p < 8; p++) if (cli_ready[p] === 1'b1) ready_seen[p] = 1'b1;
      if (wlk_pte_ready === 1'b1) ready_seen[8] = 1'b1;
    end
    if (t_rise > 0 && cyc == t_rise + 301 && ready_seen !== 9'h1ff) begin
      err($sformatf("ready not seen within 300 cycles of rst_n rising: %b (bit 8 is wlk_pte_ready)", ready_seen));
    end

    // Nothing is judged before the first reset has acted
    if (ph != 2 && core_known) begin
      // Accepted requests
      for (int p = 0; p < 8; p++) begin
        if (cli_valid[p] && cli_ready[p] === 1'b1) begin
          req_t r;
          r = cur[p];
          r.t_acc = cyc;
          if (outst[p].exists(int'(r.tag))) err($sformatf("port %0d tag %h reused", p, r.tag));
          outst[p][int'(r.tag)] = r;
          if (trace) $display("trace cyc %0d: port %0d accepted ctx %h va %h acc %0d tag %h", cyc, p, r.ctx, r.va, r.acc, r.tag);
          have_cur[p] = 0;
          acc_total++;
        end
      end

      // Responses
      for (int p = 0; p < 8; p++) begin
        if (rsp_valid[p] === 1'b1) begin
          logic [RSP_W-1:0] d;
          int t;
          d = rsp_data[p];
          if ($isunknown(d)) begin
            err($sformatf("port %0d response word unknown: %h", p, d));
          end else begin
            t = int'(d[95:84]);
            if (trace) $display("trace cyc %0d: port %0d response %s", cyc, p, rsp_text(d));
            if (!outst[p].exists(t)) begin
              err($sformatf("port %0d response with tag %h and no request waiting: %s", p, d[95:84], rsp_text(d)));
            end else begin
              check_rsp(outst[p][t], d);
              if (outst[p][t].ord) check_order(p, outst[p][t]);
              outst[p].delete(t);
              tag_busy[p].delete(t);
              rsp_total++;
            end
          end
        end
      end

      // Walker link; a walk request stays up, unchanged, until taken
      // Judged only once the reset has acted, since a random start may hold any value
      if (core_known && wreq_waiting && (wlk_req_valid !== 1'b1 || wlk_req_data !== wreq_held)) begin
        err($sformatf("walk request withdrawn or changed before its transfer: was %h, now valid %b data %h",
                      wreq_held, wlk_req_valid, wlk_req_data));
      end
      wreq_waiting = (wlk_req_valid === 1'b1) && !wlk_req_ready;
      wreq_held    = wlk_req_data;
      if (wlk_req_valid === 1'b1 && wlk_req_ready) on_walk(wlk_req_data);
      if (wlk_pte_valid && wlk_pte_ready === 1'b1) begin
        on_pte_accept();
        pte_busy = 0;
      end
    end

    // Reset tracking
    if (rst_n === 1'b0) begin
      core_rise_edges = 0;
      if (core_fall_edges < 1000) core_fall_edges++;
      if (core_fall_edges == 3) begin
        core_phase = 2;
        core_known = 1;
        t_rise     = 0;
        core_reset_effect();
        -> ev_core_effect;
      end else if (core_fall_edges < 3 && core_phase == 0) begin
        core_phase = 1;
      end
    end else begin
      core_fall_edges = 0;
      if (core_phase == 1) core_phase = 0;
      if (core_phase == 2) begin
        core_rise_edges++;
        if (core_rise_edges == 1) begin
          t_rise     = cyc;
          ready_seen = '0;
          ready_late_flagged = 0;
        end
        if (core_rise_edges == 3) begin
          core_phase = 3;
          -> ev_core_end;
        end
      end
    end

    // Client drivers
    for (int p = 0; p < 8; p++) begin
      bit          live;
      int          draw;
      logic [71:0] junk;
      live = (core_phase != 2);
      draw = rnd(0, 99);
      junk[31:0]  = urand();
      junk[63:32] = urand();
      junk[71:64] = 8'(urand());
      if (live && !have_cur[p]) begin
        if (sendq[p].size() > 0) begin
          cur[p] = sendq[p].pop_front();
          have_cur[p] = 1;
        end else if (stream_on[p] && stream_va[p].size() > 0) begin
          logic [48:0] va;
          va = stream_va[p][stream_idx[p] % stream_va[p].size()];
          stream_idx[p]++;
          va = va | 49'(urand() & 32'hffff);
          cur[p] = new_req(p, stream_ctx[p], va, rand_acc());
          have_cur[p] = 1;
        end else if (rand_on && pool_va.size() > 0 && draw < rand_pct) begin
          int          i;
          logic [48:0] va;
          i  = rnd(0, pool_va.size() - 1);
          va = pool_va[i] | 49'(urand() & 32'hffff);
          cur[p] = new_req(p, pool_ctx[i], va, rand_acc());
          have_cur[p] = 1;
        end
      end
      cli_valid[p] <= live && have_cur[p];
      cli_data[p]  <= (live && have_cur[p]) ? req_word(cur[p]) : junk;
    end

    // Walker drivers
    begin
      int draw;
      draw = rnd(0, 99);
      wlk_req_ready <= (core_phase != 2) && (draw < wr_pct);
      draw = rnd(0, 99);
      pte_draw = draw;
      pte_junk[63:0]   = rand64();
      pte_junk[127:64] = rand64();
    end
    if (!pte_busy && (core_phase == 0 || core_phase == 1)) begin
      if (stray_q.size() > 0) begin
        pte_cur      = stray_q.pop_front();
        pte_is_stray = 1;
        pte_busy     = 1;
      end else if (pend.size() > 0 && pte_draw < pte_pct) begin
        int cand [$];
        cand.delete();
        foreach (pend[i]) begin
          if (!walks[pend[i]].hold && walks[pend[i]].t_due <= cyc) cand.push_back(i);
        end
        if (cand.size() > 0) begin
          int i;
          i = cand[rnd(0, cand.size() - 1)];
          pte_serial   = pend[i];
          pend.delete(i);
          pte_cur      = pte_word(walks[pte_serial].id, walks[pte_serial].pte, rand64());
          pte_is_stray = 0;
          pte_busy     = 1;
        end
      end
    end
    wlk_pte_valid <= pte_busy;
    wlk_pte_data  <= pte_busy ? pte_cur : pte_junk;

    if (watchdog_cycles > 0 && cyc > watchdog_cycles && !finished) begin
      err($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finished = 1;
      fail_now();
    end
    -> ev_cycle;
  end

  // ---------------------------------------------------------------------------
  // Fabric clock domain: AHB-Lite master and reset checks
  // ---------------------------------------------------------------------------

  function automatic void fab_reset_effect();
    a_id      = -1;
    d_id      = -1;
    err_first = 0;
    sh_ctx    = 0;
    sh_va_lo  = 0;
    sh_va_hi  = 0;
    sh_alloc  = 0;
  endfunction

  function automatic void ahb_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr  <= urand();
    ahb_hsize  <= 3'd2;
  endfunction

  always @(posedge hclk) begin
    int fph;
    hcyc = hcyc + 1;
    fph  = fab_phase;

    if (fab_known && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      err($sformatf("AHB control output unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (fph == 2 && d_id < 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      err($sformatf("fabric reset in effect but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end else if (fab_known && pin_low_seen && hresetn === 1'b0 && d_id < 0 &&
                 (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      err($sformatf("hresetn low but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end else if (fab_known && d_id < 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      err($sformatf("no transfer in its data phase but hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    pin_low_seen = (hresetn === 1'b0);

    // Data phase; a transfer that the master drove while the block's fabric
    // reset was in effect may wait until the registers are out of reset
    if (d_id >= 0) begin
      if (ahb_hreadyout === 1'b1) begin
        if (d_early) early_waits[d_id] = d_waits;
        res_err[d_id]  = (ahb_hresp === 1'b1);
        res_data[d_id] = ahb_hrdata;
        res_cyc[d_id]  = cyc;
        if (ahb_hresp === 1'b1 && !err_first) err("ERROR response without its first cycle");
        if (ahb_hresp !== 1'b1 && err_first) err("ERROR response ended with OKAY");
        if (ahb_hresp === 1'b0 && d_read && $isunknown(ahb_hrdata)) err($sformatf("read data unknown: %h", ahb_hrdata));
        res_done[d_id] = 1;
        d_id = -1;
        err_first = 0;
      end else if (ahb_hreadyout === 1'b0) begin
        if (ahb_hresp === 1'b1 && !err_first) err_first = 1;
        else if (err_first) err("ERROR response longer than two cycles");
        else if (!d_early) err("wait state on an OKAY response");
        else begin
          d_waits++;
          if (d_waits == 17) err("transfer driven in fabric reset held by more than 16 wait states");
        end
      end else begin
        err("hreadyout unknown in a data phase");
      end
    end

    // Reset tracking
    if (hresetn === 1'b0) begin
      fab_rise_edges = 0;
      if (fab_fall_edges < 1000) fab_fall_edges++;
      if (fab_fall_edges == 3) begin
        fab_phase = 2;
        fab_known = 1;
        fab_reset_effect();
      end else if (fab_fall_edges < 3 && fab_phase == 0) begin
        fab_phase = 1;
      end
    end else begin
      fab_fall_edges = 0;
      if (fab_phase == 1) fab_phase = 0;
      if (fab_phase == 2) begin
        fab_rise_edges++;
        if (fab_rise_edges == 3) begin
          fab_phase    = 0;
          fab_end_hcyc = hcyc;
        end
      end
    end

    // Address phase
    if (fab_phase == 2 && !(ahb_early && hcyc >= ahb_start_hcyc)) begin
      ahb_idle();
    end else if (ahb_hreadyout === 1'b1) begin
      if (a_id >= 0) begin
        logic [31:0] junk;
        junk    = urand();
        d_id    = a_id;
        d_read  = a_read;
        d_early = a_early;
        d_waits = 0;
        ahb_hwdata <= a_write ? a_wdata : junk;
        a_id = -1;
      end
      if (ahb_q.size() > 0) begin
        ahb_op_t op;
        op = ahb_q.pop_front();
        a_id    = op.id;
        a_write = op.write && op.sel && op.trans[1];
        a_read  = !op.write && op.sel && op.trans[1];
        a_wdata = op.wdata;
        a_early = (fab_phase == 2);
        ahb_hsel   <= op.sel;
        ahb_htrans <= op.trans;
        ahb_hwrite <= op.write;
        ahb_haddr  <= op.addr;
        ahb_hsize  <= op.size;
        present_hcyc[op.id] = hcyc;
        present_cyc[op.id]  = cyc;
      end else begin
        ahb_idle();
      end
    end
    -> ev_hcycle;
  end

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(ev_cycle);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(ev_hcycle);
  endtask

  task automatic wait_phase(int ph, int limit, string what);
    int n;
    n = 0;
    while (core_phase != ph) begin
      @(ev_cycle);
      n++;
      if (n > limit) begin
        err($sformatf("timeout waiting for %s", what));
        return;
      end
    end
  endtask

  function automatic int outstanding();
    int n;
    n = 0;
    for (int p = 0; p < 8; p++) begin
      n += outst[p].num() + sendq[p].size() + int'(have_cur[p]);
    end
    return n;
  endfunction

  function automatic void release_all();
    foreach (pend[i]) begin
      if (walks[pend[i]].hold) begin
        walks[pend[i]].hold  = 0;
        walks[pend[i]].t_due = cyc + rnd(dly_min, dly_max);
      end
    end
    hold_g.delete();
  endfunction

  task automatic wait_outstanding(int n, int limit, string what);
    int c;
    c = 0;
    while (outstanding() > n) begin
      @(ev_cycle);
      c++;
      if (c > limit) begin
        err($sformatf("%s: %0d requests still unanswered after %0d cycles", what, outstanding(), limit));
        for (int p = 0; p < 8; p++) begin
          foreach (outst[p][t]) begin
            $display("  waiting: port %0d tag %h ctx %h va %h acc %0d accepted cyc %0d",
                     p, t, outst[p][t].ctx, outst[p][t].va, outst[p][t].acc, outst[p][t].t_acc);
          end
        end
        return;
      end
    end
  endtask

  task automatic drain(string what);
    for (int p = 0; p < 8; p++) stream_on[p] = 0;
    rand_on = 0;
    release_all();
    wait_outstanding(0, 4000, what);
  endtask

  task automatic push_req(int p, logic [7:0] ctx, logic [48:0] va, logic [2:0] acc,
                          int probe = -1, bit bound = 0, bit lat = 0);
    req_t r;
    r = new_req(p, ctx, va, acc);
    r.probe = probe;
    r.bound = bound;
    r.lat   = lat;
    sendq[p].push_back(r);
  endtask

  // Random offset within the granule, then a random access type
  task automatic push_rand(int p, logic [7:0] ctx, logic [48:0] va, bit bound = 0, bit lat = 0);
    logic [48:0] full;
    logic [2:0]  acc;
    full = va | 49'(urand() & 32'hffff);
    acc  = rand_acc();
    push_req(p, ctx, full, acc, -1, bound, lat);
  endtask

  task automatic push_any(logic [7:0] ctx, logic [48:0] va);
    int p;
    p = rnd(0, 7);
    push_rand(p, ctx, va);
  endtask

  function automatic logic [PTE_W-1:0] stray_word(logic [4:0] id, bit size, bit compressible);
    pte_t        p;
    logic [63:0] junk;
    p    = random_pte(size, compressible);
    junk = rand64();
    return pte_word(id, p, junk);
  endfunction

  task automatic wait_walk(longint gk, output int s, input int limit = 2000);
    int c;
    c = 0;
    s = -1;
    while (!gwalks.exists(gk) || gwalks[gk].size() == 0) begin
      @(ev_cycle);
      c++;
      if (c > limit) begin
        err($sformatf("no walk sent for granule %h", gk));
        return;
      end
    end
    s = gwalks[gk][gwalks[gk].size() - 1];
  endtask

  function automatic void release_walk(int s, int delay);
    if (s < 0 || s >= walks.size()) return;
    walks[s].hold  = 0;
    walks[s].t_due = cyc + delay;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite transfers
  // ---------------------------------------------------------------------------

  function automatic int ahb_submit(bit write, logic [31:0] addr, logic [31:0] wdata,
                                    logic [2:0] size = 3'd2, bit sel = 1, logic [1:0] trans = 2'b10);
    ahb_op_t op;
    op.sel   = sel;
    op.trans = trans;
    op.write = write;
    op.size  = size;
    op.addr  = addr;
    op.wdata = wdata;
    op.id    = ahb_next_id++;
    ahb_q.push_back(op);
    return op.id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] data, output bit error);
    int c;
    c = 0;
    while (!res_done.exists(id)) begin
      @(ev_hcycle);
      c++;
      if (c > 500) begin
        err($sformatf("AHB transfer %0d never completed", id));
        data  = 'x;
        error = 1;
        return;
      end
    end
    data  = res_data[id];
    error = res_err[id];
  endtask

  // Shadow of the argument registers
  function automatic void shadow_write(logic [31:0] addr, logic [31:0] data);
    case (addr[11:0])
      12'h008: sh_ctx   = data & 32'h0000_00ff;
      12'h00C: sh_va_lo = data;
      12'h010: sh_va_hi = data & 32'h0000_0001;
      12'h014: sh_alloc = data & 32'h80ff_ffff;
      default: ;
    endcase
  endfunction

  task automatic reg_wr(logic [31:0] addr, logic [31:0] data);
    logic [31:0] d;
    bit e;
    ahb_wait(ahb_submit(1, addr, data), d, e);
    if (e) err($sformatf("write of %h to %h got ERROR", data, addr));
    else shadow_write(addr, data);
  endtask

  task automatic reg_rd(logic [31:0] addr, output logic [31:0] data);
    bit e;
    ahb_wait(ahb_submit(0, addr, 0), data, e);
    if (e) err($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] value, string what);
    logic [31:0] d;
    reg_rd(addr, d);
    if (d !== value) err($sformatf("%s: read %h from %h, expected %h", what, d, addr, value));
  endtask

  task automatic reg_expect_error(bit write, logic [31:0] addr, logic [31:0] data, string what,
                                  logic [2:0] size = 3'd2);
    logic [31:0] d;
    bit e;
    ahb_wait(ahb_submit(write, addr, data, size), d, e);
    if (!e) err($sformatf("%s: %s of %h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
  endtask

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  function automatic void record_cmd(int op, longint t_cmd);
    if (op == CMD_ALLOC) begin
      ahist[int'(sh_ctx[7:0])].push_back('{value: sh_alloc, t_cmd: t_cmd, t_done: NEVER});
      cmd_ref = int'(sh_ctx[7:0]);
    end else begin
      invs.push_back('{op: op, ctx: sh_ctx[7:0], va: {sh_va_hi[0], sh_va_lo, 16'h0}, t_cmd: t_cmd, t_done: NEVER});
      cmd_ref = invs.size() - 1;
    end
    cmd_pending = 1;
    cmd_kind    = op;
    cmd_gen     = reset_gen;
    if (trace) $display("trace cyc %0d: command %0d written at cyc %0d, ctx %h va_lo %h alloc %h", cyc, op, t_cmd, sh_ctx, sh_va_lo, sh_alloc);
  endfunction

  task automatic cmd_finish(int id, int op, output bit error);
    logic [31:0] d;
    ahb_wait(id, d, error);
    if (!error && op >= 1 && op <= 4) record_cmd(op, res_cyc[id]);
  endtask

  task automatic cmd_issue(int op, output bit error);
    cmd_finish(ahb_submit(1, REG_CMD, op), op, error);
    if (error) err($sformatf("CMD %0d got ERROR", op));
  endtask

  function automatic void mark_done(longint t);
    if (!cmd_pending || cmd_gen != reset_gen) return;
    if (trace) $display("trace cyc %0d: command %0d seen complete at cyc %0d", cyc, cmd_kind, t);
    if (cmd_kind == CMD_ALLOC) begin
      ahist[cmd_ref][ahist[cmd_ref].size() - 1].t_done = t;
    end else begin
      invs[cmd_ref].t_done = t;
    end
    cmd_pending = 0;
  endfunction

  task automatic wait_idle(int limit = 6000);
    logic [31:0] d;
    bit e;
    longint t0;
    int id;
    t0 = cyc;
    forever begin
      id = ahb_submit(0, REG_STATUS, 0);
      ahb_wait(id, d, e);
      if (!e && d[1] === 1'b0) begin
        mark_done(res_cyc[id]);
        return;
      end
      if (cyc - t0 > limit) begin
        err($sformatf("STATUS.busy still 1 after %0d cycles", limit));
        mark_done(cyc);
        return;
      end
    end
  endtask

  task automatic do_cmd(int op);
    bit e;
    cmd_issue(op, e);
    if (!e) wait_idle();
  endtask

  task automatic alloc_write(logic [7:0] ctx, logic [31:0] value);
    reg_wr(REG_CTX, ctx);
    reg_wr(REG_ALLOC, value);
    do_cmd(CMD_ALLOC);
  endtask

  function automatic logic [31:0] alloc_now(logic [7:0] ctx);
    return ahist[ctx][ahist[ctx].size() - 1].value;
  endfunction

  // ---------------------------------------------------------------------------
  // Probes: one lookup whose reference match is reported back
  // ---------------------------------------------------------------------------

  function automatic void make_probe_page(logic [7:0] ctx, int bank);
    longint gk;
    gk = granule_key(ctx, probe_va(ctx, bank));
    if (!ovr_g.exists(gk)) ovr_g[gk] = random_pte(0, 1);
  endfunction

  task automatic probe_va_req(int p, logic [7:0] ctx, logic [48:0] va, logic [2:0] acc,
                              output logic [31:0] alloc, output logic [RSP_W-1:0] rsp, output bit ok);
    int id;
    int c;
    id = next_probe++;
    push_req(p, ctx, va, acc, id);
    c = 0;
    while (!probe_done.exists(id)) begin
      @(ev_cycle);
      c++;
      if (c > 3000) begin
        err($sformatf("probe on port %0d for ctx %h va %h never answered", p, ctx, va));
        ok = 0;
        return;
      end
    end
    alloc = probe_alloc[id];
    rsp   = probe_rsp[id];
    ok    = probe_ok[id];
  endtask

  task automatic probe_alloc_bank(logic [7:0] ctx, int bank, output logic [31:0] alloc, output bit ok);
    logic [RSP_W-1:0] rsp;
    logic [48:0]      va;
    int               port;
    make_probe_page(ctx, bank);
    port = rnd(0, 7);
    va   = probe_va(ctx, bank) | 49'(urand() & 32'hffff);
    probe_va_req(port, ctx, va, 3'b001, alloc, rsp, ok);
  endtask

  // Every bank's copy must give the same, expected entry
  task automatic check_alloc_all_banks(logic [7:0] ctx, logic [31:0] value, string what);
    logic [31:0] a;
    bit ok;
    for (int b = 0; b < 4; b++) begin
      probe_alloc_bank(ctx, b, a, ok);
      if (ok && (a[31] !== value[31] || (value[31] && a[23:0] !== value[23:0]))) begin
        err($sformatf("%s: bank %0d copy of allocator entry %h reads %h, expected %h", what, b, ctx, a, value));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic set-up
  // ---------------------------------------------------------------------------

  task automatic build_pool(int n, bit compact);
    int occ [4][128];
    int regions_2m;
    bit seen_2m [longint];
    logic [7:0]  rctx [$];
    logic [27:0] rtag [$];
    int tries;
    pool_va.delete();
    pool_ctx.delete();
    regions_2m = 0;
    for (int b = 0; b < 4; b++) for (int s = 0; s < 128; s++) occ[b][s] = 0;
    for (int i = 0; i < (compact ? 24 : 48); i++) begin
      logic [23:0] t;
      logic [3:0]  sh;
      t  = 24'(urand());
      if (compact) sh = 4'(rnd(0, 13));
      else sh = 4'(rnd(0, 1));
      rctx.push_back(ctx_list[rnd(0, ctx_list.size() - 1)]);
      rtag.push_back({t, sh});
    end
    tries = 0;
    while (pool_va.size() < n && tries < 20 * n) begin
      int          r;
      logic [48:0] va;
      longint      rk;
      tries++;
      r  = rnd(0, rctx.size() - 1);
      va = {rtag[r], 5'(rnd(0, 31)), 16'h0};
      rk = region_key(rctx[r], va);
      if (region_is_2m(rk)) begin
        if (compact && !seen_2m.exists(rk) && regions_2m >= 8) continue;
        if (!seen_2m.exists(rk)) regions_2m++;
        seen_2m[rk] = 1;
      end else begin
        if (compact && occ[va[17:16]][va[24:18]] >= 4) continue;
        occ[va[17:16]][va[24:18]]++;
      end
      pool_va.push_back(va);
      pool_ctx.push_back(rctx[r]);
    end
    $display("pool: %0d granules, %0d 2 MB regions", pool_va.size(), regions_2m);
  endtask

  task automatic set_alloc_random(logic [7:0] ctx);
    logic [31:0] v;
    v[31]    = rnd(0, 99) < 80;
    v[30:24] = 7'(urand());
    v[23:0]  = 24'(urand());
    alloc_write(ctx, v);
  endtask

  // Two ports stream to each bank, four cached granules per port
  task automatic workload_layout(logic [7:0] ctx);
    for (int p = 0; p < 8; p++) begin
      stream_va[p].delete();
      stream_ctx[p] = ctx;
      stream_idx[p] = 0;
      for (int j = 0; j < 4; j++) begin
        logic [48:0] va;
        va = make_va(24'h21_0000 + 24'(ctx) * 64 + 24'(p * 4 + j), 7'(p * 4 + j), 2'(p / 2));
        ovr_g[granule_key(ctx, va)] = random_pte(0, rnd(0, 1));
        stream_va[p].push_back(va);
      end
    end
  endtask

  task automatic warm_streams(string what);
    for (int p = 0; p < 8; p++) begin
      foreach (stream_va[p][j]) push_req(p, stream_ctx[p], stream_va[p][j], rand_acc());
    end
    wait_outstanding(0, 3000, what);
  endtask

  task automatic count_window(int settle, int window, output longint n);
    longint n0;
    for (int p = 0; p < 8; p++) stream_on[p] = 1;
    cycles(settle);
    n0 = rsp_total;
    cycles(window);
    n = rsp_total - n0;
    for (int p = 0; p < 8; p++) stream_on[p] = 0;
  endtask

  task automatic isolated_hits(int ports, int per_port, output int worst);
    lat_max = 0;
    for (int p = 0; p < ports; p++) begin
      for (int j = 0; j < per_port; j++) begin
        push_rand(p, stream_ctx[p], stream_va[p][j % stream_va[p].size()], 0, 1);
        wait_outstanding(0, 200, "isolated hit");
        cycles(2);
      end
    end
    worst = lat_max;
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------

  task automatic startup();
    logic [31:0] d;
    int c;
    cycles(6);
    #(reset_delay(hclk_ns * frac())) hresetn = 1'b1;
    cycles(3);
    #(reset_delay(period_ns * frac())) rst_n = 1'b1;
    wait_phase(0, 400, "ready after the first reset");
    while (fab_phase != 0) @(ev_hcycle);
    c = 0;
    forever begin
      reg_rd(REG_STATUS, d);
      if (d[0] === 1'b1 || c > 40) break;
      c++;
    end
    if (d !== 32'h1) err($sformatf("STATUS after reset reads %h, expected 00000001", d));
  endtask

  task automatic core_reset_assert();
    @(ev_cycle);
    #(reset_delay(period_ns * frac())) rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int low);
    cycles(low);
    #(reset_delay(period_ns * frac())) rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint n;
    longint walks_before;
    int     worst;
    startup();
    wr_pct  = 100;
    pte_pct = 100;
    dly_min = 2;
    dly_max = 8;
    alloc_write(8'h21, {1'b1, 7'h0, 24'(urand())});
    workload_layout(8'h21);
    warm_streams("workload warm-up");

    // Measured phase
    walks_before = walk_total;
    count_window(64, 1000, n);
    wait_outstanding(0, 500, "workload drain");
    if (walk_total != walks_before) err($sformatf("%0d walks during the all-hit phase", walk_total - walks_before));
    $display("FIGURE lookups_per_kcycle %0d", n);
    if (n < 4000) err($sformatf("throughput %0d lookups per 1000 cycles, below 4000", n));

    // Isolated hits
    isolated_hits(8, 4, worst);
    $display("FIGURE hit_latency_max %0d", worst);
    if (lat_count != 32) err($sformatf("%0d of 32 isolated hits measured", lat_count));
    if (worst > 8) err($sformatf("hit latency %0d cycles, above 8", worst));
  endtask

  // ---------------------------------------------------------------------------
  // Run: random traffic with allocator writes and invalidates
  // ---------------------------------------------------------------------------

  task automatic bump_pool_regions(int n, int only_ctx);
    for (int i = 0; i < n; i++) begin
      int j;
      longint rk;
      j = rnd(0, pool_va.size() - 1);
      if (only_ctx >= 0 && pool_ctx[j] != 8'(only_ctx)) continue;
      rk = region_key(pool_ctx[j], pool_va[j]);
      epoch[rk] = epoch.exists(rk) ? epoch[rk] + 1 : 1;
    end
  endtask

  task automatic random_invalidate();
    int          op;
    int          j;
    logic [48:0] va;
    op = rnd(1, 3);
    j  = rnd(0, pool_va.size() - 1);
    va = pool_va[j] | 49'(urand() & 32'hffff);
    case (op)
      CMD_INV_ALL: bump_pool_regions(4, -1);
      CMD_INV_CTX: bump_pool_regions(12, int'(pool_ctx[j]));
      default: begin
        longint rk;
        rk = region_key(pool_ctx[j], va);
        epoch[rk] = epoch.exists(rk) ? epoch[rk] + 1 : 1;
      end
    endcase
    reg_wr(REG_CTX, {24'(urand()), pool_ctx[j]});
    reg_wr(REG_VA_LO, va[47:16]);
    reg_wr(REG_VA_HI, {31'(urand()), va[48]});
    do_cmd(op);
  endtask

  task automatic test_random();
    bit compact;
    compact = (pool_kind == "compact");
    startup();
    strict_once = compact;
    ctx_list = {8'h00, 8'h17, 8'h5A, 8'hC3};
    foreach (ctx_list[i]) set_alloc_random(ctx_list[i]);
    build_pool(compact ? 80 : 300, compact);
    wr_pct   = 75;
    pte_pct  = 60;
    dly_min  = 1;
    dly_max  = compact ? 40 : 80;
    rand_pct = 35;
    rand_on  = 1;
    for (int it = 0; it < 32; it++) begin
      int a;

      // Walker speed changes from phase to phase
      case (rnd(0, 3))
        0: begin wr_pct = 25;  pte_pct = 30;  dly_max = compact ? 120 : 160; end
        1: begin wr_pct = 100; pte_pct = 100; dly_max = 4; end
        default: begin wr_pct = 75; pte_pct = 60; dly_max = compact ? 40 : 80; end
      endcase
      cycles(rnd(200, 600));
      a = rnd(0, 99);
      if (a < 35) begin
        set_alloc_random(ctx_list[rnd(0, ctx_list.size() - 1)]);
      end else if (a < 75) begin
        random_invalidate();
      end else if (a < 90) begin
        // Every port on one page in one cycle
        int j;
        j = rnd(0, pool_va.size() - 1);
        rand_on = 0;
        wait_outstanding(64, 500, "burst set-up");
        for (int p = 0; p < 8; p++) push_rand(p, pool_ctx[j], pool_va[j]);
        rand_on = 1;
      end else begin
        rand_on = 0;
        wait_outstanding(0, 3000, "random pause");
        rand_on = 1;
      end
    end
    drain("random traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Run: invalidates overlapping walks and refills
  // ---------------------------------------------------------------------------

  task automatic test_inval();
    logic [7:0] ci;
    ci = 8'h3A;
    startup();
    ctx_list = {8'h11, ci};
    set_alloc_random(8'h11);
    alloc_write(ci, {1'b1, 7'h0, 24'(urand())});
    build_pool(60, 1);
    wr_pct   = 80;
    pte_pct  = 70;
    dly_min  = 1;
    dly_max  = 30;
    rand_pct = 12;
    rand_on  = 1;
    for (int it = 0; it < 30; it++) begin
      int          op;
      int          d;
      int          s1;
      int          id;
      bit          big;
      bit          e;
      logic [48:0] va;
      longint      gk;
      longint      rk;
      pte_t        p;
      op  = 1 + it % 3;
      d   = (it % 10 == 9) ? 70 : (it * 7) % 24;
      big = (it % 4 == 3);
      va  = fresh_va(it % 4);
      gk  = granule_key(ci, va);
      rk  = region_key(ci, va);

      // Walk held with the old translation
      p = random_pte(big, rnd(0, 1));
      p.perm = 3'(rnd(0, 7));
      if (big) ovr_r[rk] = p;
      else ovr_g[gk] = p;
      hold_g[gk] = 1;
      push_any(ci, va);
      wait_walk(gk, s1);
      if (s1 < 0) continue;

      // New translation, more requests merging on the old walk
      p = random_pte(big, rnd(0, 1));
      if (big) ovr_r[rk] = p;
      else ovr_g[gk] = p;
      for (int j = 0; j < 3; j++) push_any(ci, va);
      if (it % 3 == 0) bump_pool_regions(3, -1);
      cycles(rnd(0, 6));

      // PTE returned around the start of the invalidate
      reg_wr(REG_CTX, ci);
      reg_wr(REG_VA_LO, va[47:16]);
      reg_wr(REG_VA_HI, 32'(va[48]));
      id = ahb_submit(1, REG_CMD, op);
      while (!present_cyc.exists(id)) @(ev_cycle);
      fork
        begin
          automatic int ss = s1;
          automatic int dd = d;
          cycles(dd);
          release_walk(ss, 0);
          if (trace) $display("trace cyc %0d: walk %0d released", cyc, ss);
        end
      join_none
      cmd_finish(id, op, e);
      if (trace) $display("trace cyc %0d: invalidate %0d, held walk %0d released %0d cycles after the CMD address phase", cyc, op, s1, d);
      if (e) err($sformatf("invalidate %0d got ERROR", op));
      if (d >= 40) begin
        logic [31:0] st;
        cycles(12);
        reg_rd(REG_STATUS, st);
        if (!walks[s1].returned && st[1] !== 1'b1) begin
          err("STATUS.busy low while the invalidate's poisoned walk is unanswered");
        end
      end
      wait_idle();
      if (!walks[s1].returned) err($sformatf("invalidate %0d complete before its poisoned walk returned", op));

      // Answered from a walk sent after the invalidate started
      for (int j = 0; j < 4; j++) push_any(ci, va);
    end
    drain("invalidate run");

    // Directed timings with a prompt walker; the two seeds share the sweep
    wr_pct  = 100;
    pte_pct = 100;
    dly_min = 1;
    dly_max = 3;
    for (int d = seed % 2; d < 12; d += 2) begin
      for (int v = 0; v < 3; v++) inval_decoded(v, d);
    end
    for (int d = 1 - seed % 2; d < 14; d += 2) inval_decoded(2, d);
    for (int d = 14; d < 28; d++) lp_poison_unnamed(d);
    for (int d = 0; d < 10; d++) inval_meets_miss(d);
    full_queue_inval();
    drain("invalidate run, directed cases");

    // Walk records and PTE buffer; the two seeds share the banks
    for (int b = 2 * ((seed >> 3) & 1); b < 2 * ((seed >> 3) & 1) + 2; b++) begin
      int id;
      walk_merges(b, -1, id);
      walk_merges(b, id, id);
    end
    pte_burst(6);
    walk_churn(40, 24);
    drain("invalidate run, walk records");

    // Second picks of free walks and entries, and every walk ID poisoned
    free_pairs((seed >> 3) & 1);
    poison_chain(8'h3F);
    drain("invalidate run, free pairs and poisoned IDs");
  endtask

  // ---------------------------------------------------------------------------
  // Run: refill races, fault per access type, stray PTEs
  // ---------------------------------------------------------------------------

  task automatic wait_strays(longint n, int limit);
    int c;
    c = 0;
    while (strays_accepted < n) begin
      @(ev_cycle);
      c++;
      if (c > limit) begin
        err($sformatf("only %0d of %0d stray PTEs accepted", strays_accepted, n));
        return;
      end
    end
  endtask

  task automatic check_fault(int id, logic [2:0] acc, logic [2:0] perm, bit pte_fault, string what);
    logic expected;
    expected = pte_fault | ((acc & ~perm) != 0);
    if (!probe_done.exists(id)) err($sformatf("%s: no response", what));
    else if (probe_rsp[id][59] !== expected) begin
      err($sformatf("%s: access %b on perm %b gave fault %b, expected %b", what, acc, perm, probe_rsp[id][59], expected));
    end
  endtask

  task automatic test_refill();
    logic [7:0]  cr;
    logic [31:0] d0;
    logic [31:0] d;
    logic [31:0] a;
    logic [RSP_W-1:0] rsp;
    bit          ok;
    int          s1;
    longint      gk;
    logic [48:0] va;
    pte_t        p;
    logic [2:0]  accs [5];
    int          ids [5];
    cr = 8'h6C;
    startup();
    alloc_write(cr, {1'b1, 7'h0, 24'(urand())});
    strict_once = 1;
    wr_pct  = 100;
    pte_pct = 100;
    dly_min = 1;
    dly_max = 3;

    // Refill written while lookups of the page are in the pipeline, with
    // the page table changed between walks
    for (int it = 0; it < 12; it++) begin
      va = fresh_va(it % 4);
      gk = granule_key(cr, va);
      p = random_pte(0, rnd(0, 1));
      p.perm = 3'(rnd(0, 7));
      ovr_g[gk] = p;
      hold_g[gk] = 1;
      push_any(cr, va);
      wait_walk(gk, s1);
      ovr_g[gk] = random_pte(0, 1);
      for (int q = 0; q < 8; q++) begin
        stream_va[q].delete();
        stream_va[q].push_back(va);
        stream_ctx[q] = cr;
        stream_on[q]  = 1;
      end
      cycles(it % 6);
      release_walk(s1, 0);
      cycles(24);
      for (int q = 0; q < 8; q++) stream_on[q] = 0;
      wait_outstanding(0, 600, "refill race");
      for (int j = 0; j < 4; j++) push_any(cr, va);
      wait_outstanding(0, 200, "hits after refill race");
      if (gwalks[gk].size() != 1) err($sformatf("refill race: %0d walks for one page", gwalks[gk].size()));
    end

    // Requests of different access types waiting on one read-only walk
    va = fresh_va(1);
    gk = granule_key(cr, va);
    p = random_pte(0, 1);
    p.perm = 3'b001;
    ovr_g[gk] = p;
    hold_g[gk] = 1;
    accs = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b001};
    for (int i = 0; i < 5; i++) begin
      ids[i] = next_probe++;
      push_req(i + 1, cr, va | 49'(urand() & 32'hffff), accs[i], ids[i]);
    end
    wait_walk(gk, s1);
    cycles(20);
    release_walk(s1, 0);
    wait_outstanding(0, 300, "read-only walk");
    for (int i = 0; i < 5; i++) check_fault(ids[i], accs[i], 3'b001, 0, $sformatf("waiter %0d of a read-only walk", i));
    if (probe_done.exists(ids[0]) && probe_done.exists(ids[1]) && probe_rsp[ids[0]][59] === probe_rsp[ids[1]][59]) begin
      err("read and write waiting on one read-only walk got the same fault bit");
    end
    probe_va_req(6, cr, va | 49'(urand() & 32'hffff), 3'b001, a, rsp, ok);
    if (rsp[59] !== 1'b0) err("read hit on a read-only page faulted");
    probe_va_req(7, cr, va | 49'(urand() & 32'hffff), 3'b010, a, rsp, ok);
    if (rsp[59] !== 1'b1) err("write hit on a read-only page did not fault");
    probe_va_req(0, cr, va | 49'(urand() & 32'hffff), 3'b100, a, rsp, ok);
    if (rsp[59] !== 1'b1) err("atomic hit on a read-only page did not fault");

    // Faulting PTE is written and hits fault
    va = fresh_va(2);
    gk = granule_key(cr, va);
    p = random_pte(0, 0);
    p.fault = 1'b1;
    ovr_g[gk] = p;
    probe_va_req(3, cr, va, 3'b001, a, rsp, ok);
    if (rsp[59] !== 1'b1) err("walk reply of a faulting PTE did not fault");
    probe_va_req(4, cr, va, 3'b001, a, rsp, ok);
    if (rsp[59] !== 1'b1) err("hit on a faulting PTE did not fault");
    if (gwalks[gk].size() != 1) err("faulting PTE walked again instead of being written");

    // A page held in both arrays answers from the large-page entry
    begin
      logic [48:0] va2;
      pte_t        big;
      int          id;
      va  = fresh_va(0);
      va2 = {va[48:21], 5'h13, 16'h0};
      gk  = granule_key(cr, va);
      ovr_g[gk] = random_pte(0, 1);
      probe_va_req(1, cr, va, 3'b001, a, rsp, ok);
      big = random_pte(1, 1);
      ovr_r[region_key(cr, va)] = big;
      probe_va_req(2, cr, va2 | 49'h1234, 3'b001, a, rsp, ok);
      if (rsp[47] !== 1'b1) err("2 MB walk reply did not give a 2 MB page");
      for (int i = 0; i < 3; i++) begin
        probe_va_req(3 + i, cr, va | 49'(urand() & 32'hffff), 3'b001, a, rsp, ok);
        if (rsp[47] !== 1'b1) err($sformatf("page held in both arrays answered from the 64 KB entry: %s", rsp_text(rsp)));
      end
      if (gwalks[gk].size() != 1) err("page held in both arrays walked again");
    end

    // Stray PTEs are dropped and counted modulo 256
    drain("before stray PTEs");
    reg_rd(REG_DROP, d0);
    begin
      logic [4:0] id;
      id = 5'(rnd(0, 31));
      stray_q.push_back(stray_word(id, 0, 0));
    end
    wait_strays(1, 100);
    cycles(10);
    reg_expect(REG_DROP, (d0 + 1) & 32'hff, "DROPPED after one stray PTE");
    for (int i = 0; i < 259; i++) begin
      logic [4:0] id;
      bit         size;
      id   = 5'(rnd(0, 31));
      size = rnd(0, 1);
      stray_q.push_back(stray_word(id, size, 1));
    end
    wait_strays(260, 2000);
    cycles(10);
    reg_expect(REG_DROP, (d0 + 260) & 32'hff, "DROPPED after 260 stray PTEs");

    // Stray PTE while another walk is outstanding
    va = fresh_va(3);
    gk = granule_key(cr, va);
    ovr_g[gk] = random_pte(0, 1);
    hold_g[gk] = 1;
    push_req(5, cr, va, 3'b001);
    wait_walk(gk, s1);
    if (s1 >= 0) begin
      stray_q.push_back(stray_word(walks[s1].id + 5'd1, 0, 1));
      wait_strays(261, 100);
      cycles(10);
      reg_expect(REG_DROP, (d0 + 261) & 32'hff, "DROPPED after a stray beside an outstanding walk");
      release_walk(s1, 0);
    end
    wait_outstanding(0, 300, "walk beside a stray");
    push_req(6, cr, va, 3'b001);
    wait_outstanding(0, 300, "hit after a stray");

    // Replacement and tags; evicted pages walk again from here on
    strict_once = 0;
    for (int swap = 0; swap < 2; swap++) two_granules_2m(cr, swap);
    alloc_after_refill(cr);
    reply_order(cr, 3);
    replace_pass(64, 0, 0);
    replace_pass(64, 0, 1);
    replace_pass(32, 1, 0);
    lp_tag_rounds(10);
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] d;
    logic [31:0] keep_ctx;
    logic [31:0] keep_lo;
    logic [31:0] keep_hi;
    logic [31:0] keep_alloc;
    bit          e;
    int          s1;
    int          id1;
    int          id2;
    int          c;
    longint      gk;
    logic [48:0] va;
    startup();
    ctx_list = {8'h00, 8'h5B, 8'h66};
    foreach (ctx_list[i]) alloc_write(ctx_list[i], {1'b1, 7'h0, 24'(urand())});
    lp_rotation(3, "large-page round-robin from reset");
    lp_rotation(3, "large-page round-robin continued");
    if ((seed >> 2) & 1) set_sweep(0, 1);
    else set_sweep(2, 3);
    build_pool(60, 1);
    wr_pct   = 80;
    pte_pct  = 70;
    dly_min  = 1;
    dly_max  = 30;
    rand_pct = 30;
    for (int it = 0; it < 3; it++) begin
      rand_on = 1;
      cycles(rnd(300, 600));
      reg_wr(REG_VA_LO, urand());
      reg_wr(REG_VA_HI, 32'h1);
      reg_wr(REG_ALLOC, {1'b1, 7'h0, 24'(urand())});
      case (it)
        0: begin
          // Invalidate kept busy by a held, poisoned walk
          va = fresh_va(2);
          gk = granule_key(8'h66, va);
          ovr_g[gk] = random_pte(0, 1);
          hold_g[gk] = 1;
          push_req(3, 8'h66, va, 3'b001);
          wait_walk(gk, s1);
          reg_wr(REG_CTX, 8'h66);
          cmd_issue(CMD_INV_CTX, e);
          cycles(6);
          reg_rd(REG_STATUS, d);
          if (d[1] !== 1'b1) err("STATUS.busy low while an invalidate waits on a held walk");
        end
        1: begin
          // Allocator write in flight
          reg_wr(REG_CTX, 8'h5B);
          cmd_issue(CMD_ALLOC, e);
          hcycles(rnd(0, 2));
        end
        default: ;
      endcase
      keep_ctx   = sh_ctx;
      keep_lo    = sh_va_lo;
      keep_hi    = sh_va_hi;
      keep_alloc = sh_alloc;

      // STATUS follows rst_n within 4 and 8 fabric cycles
      core_reset_assert();
      hcycles(3);
      id1 = ahb_submit(0, REG_STATUS, 0);
      hcycles(4);
      id2 = ahb_submit(0, REG_STATUS, 0);
      ahb_wait(id1, d, e);
      if (e || d[0] !== 1'b0) err($sformatf("STATUS reads %h (error %0d) 4 fabric cycles after rst_n fell", d, e));
      ahb_wait(id2, d, e);
      if (e || d[1:0] !== 2'b00) err($sformatf("STATUS reads %h (error %0d) 8 fabric cycles after rst_n fell", d, e));

      // Registers while the core is in reset
      wait_phase(2, 20, "core reset in effect");
      reg_expect_error(1, REG_CMD, CMD_INV_ALL, "CMD write in core reset");
      reg_expect_error(0, REG_DROP, 0, "DROPPED read in core reset");
      reg_expect(REG_ID, ID_VALUE, "ID in core reset");
      reg_expect(REG_STATUS, 32'h0, "STATUS in core reset");
      reg_expect(REG_CTX, keep_ctx, "CMD_CTX kept over core reset");
      reg_expect(REG_VA_LO, keep_lo, "CMD_VA_LO kept over core reset");
      reg_expect(REG_VA_HI, keep_hi, "CMD_VA_HI kept over core reset");
      reg_expect(REG_ALLOC, keep_alloc, "ALLOC_DATA kept over core reset");

      // Requests offered from the first cycle after the reset ends
      for (int p = 0; p < 8; p++) begin
        int j;
        j = rnd(0, pool_va.size() - 1);
        push_rand(p, pool_ctx[j], pool_va[j]);
      end
      core_reset_release(rnd(4, 20));
      wait_phase(3, 10, "core reset end");

      // Allocator write in the first cycle after the reset ends: zeroing
      id1 = ahb_submit(1, REG_CMD, CMD_ALLOC);
      id2 = ahb_submit(0, REG_DROP, 0);
      ahb_wait(id1, d, e);
      if (!e) begin
        err("allocator write in the first cycle after core reset got OKAY during zeroing");
        record_cmd(CMD_ALLOC, res_cyc[id1]);
        wait_idle();
      end
      ahb_wait(id2, d, e);
      if (!e && core_phase == 3) err("DROPPED read during zeroing got OKAY");
      wait_phase(0, 320, "ready after core reset");

      // Allocator write as soon as the zeroing is over
      c = 0;
      forever begin
        reg_rd(REG_STATUS, d);
        if (d[0] === 1'b1 || c > 40) break;
        c++;
      end
      id1 = ahb_submit(1, REG_CMD, CMD_ALLOC);
      cmd_finish(id1, CMD_ALLOC, e);
      if (e) err("allocator write after zeroing got ERROR");
      else wait_idle();
      check_alloc_all_banks(sh_ctx[7:0], sh_alloc, "allocator write after zeroing");
      foreach (ctx_list[i]) begin
        if (ctx_list[i] != sh_ctx[7:0]) check_alloc_all_banks(ctx_list[i], 32'h0, "allocator entry zeroed by core reset");
      end
      wait_outstanding(0, 1000, "first requests after core reset");
      foreach (ctx_list[i]) alloc_write(ctx_list[i], {1'b1, 7'h0, 24'(urand())});
      if (it == 0) lp_rotation(3, "large-page round-robin after core reset");
    end
    rand_on = 1;
    cycles(400);
    drain("core reset run");
  endtask

  // ---------------------------------------------------------------------------
  // Run: fabric reset alone, at every phase of an allocator write
  // ---------------------------------------------------------------------------

  function automatic bit same_entry(logic [31:0] a, logic [31:0] b);
    return (a[31] == b[31]) && (!a[31] || a[23:0] == b[23:0]);
  endfunction

  task automatic test_fabric_reset();
    logic [7:0] cf;
    cf = 8'h3C;
    startup();
    ctx_list = {8'h00, cf, 8'h77};
    foreach (ctx_list[i]) alloc_write(ctx_list[i], {1'b1, 7'h0, 24'(urand())});
    build_pool(60, 1);
    wr_pct   = 80;
    pte_pct  = 70;
    dly_min  = 1;
    dly_max  = 30;
    rand_pct = 25;
    rand_on  = 1;
    for (int k = 0; k < 16; k++) begin
      logic [31:0] oldv;
      logic [31:0] newv;
      real         phase;
      logic [31:0] got [4];
      logic [31:0] d;
      int          id;
      int          rd [6];
      bit          e;
      bit          ok;
      cycles(rnd(40, 120));
      oldv = alloc_now(cf);
      newv[31]    = 1'b1;
      newv[30:24] = 7'(urand());
      newv[23:0]  = 24'(urand());
      reg_wr(REG_CTX, {24'(urand()), cf});
      reg_wr(REG_ALLOC, newv);
      reg_wr(REG_VA_LO, urand());
      reg_wr(REG_VA_HI, 32'h1);
      id = ahb_submit(1, REG_CMD, CMD_ALLOC);
      cmd_finish(id, CMD_ALLOC, e);
      if (e) begin
        err("allocator write got ERROR");
        continue;
      end

      // Fabric reset at this phase of the command
      hcycles(k % 12);
      if (k < 12) phase = frac();
      else phase = 0.05 + 0.06 * real'(k - 12);
      #(reset_delay(hclk_ns * phase)) hresetn = 1'b0;
      while (fab_phase != 2) @(ev_hcycle);
      rd[0] = ahb_submit(0, REG_CTX, 0);
      rd[1] = ahb_submit(0, REG_VA_LO, 0);
      rd[2] = ahb_submit(0, REG_VA_HI, 0);
      rd[3] = ahb_submit(0, REG_ALLOC, 0);
      rd[4] = ahb_submit(0, REG_STATUS, 0);
      rd[5] = ahb_submit(0, REG_ID, 0);
      hcycles(rnd(1, 4));
      #(reset_delay(hclk_ns * frac())) hresetn = 1'b1;
      for (int i = 0; i < 6; i++) begin
        ahb_wait(rd[i], d, e);
        if (e) err($sformatf("read %0d after fabric reset got ERROR", i));
        else if (d !== (i == 5 ? ID_VALUE : i == 4 ? 32'h1 : 32'h0)) begin
          err($sformatf("register read %0d after fabric reset gives %h", i, d));
        end
      end
      if (present_hcyc[rd[0]] != fab_end_hcyc) err("first access after fabric reset not in its first cycle");

      // Each copy holds the old or the new entry, all four the same
      cycles(80);
      for (int b = 0; b < 4; b++) probe_alloc_bank(cf, b, got[b], ok);
      for (int b = 1; b < 4; b++) begin
        if (!same_entry(got[b], got[0])) err($sformatf("allocator copies differ after fabric reset: bank 0 %h, bank %0d %h", got[0], b, got[b]));
      end
      if (same_entry(got[0], newv)) begin
        ahist[cf][ahist[cf].size() - 1].t_done = cyc;
      end else if (same_entry(got[0], oldv)) begin
        void'(ahist[cf].pop_back());
      end else begin
        err($sformatf("allocator entry %h is %h after fabric reset, neither old %h nor new %h", cf, got[0], oldv, newv));
      end
      cmd_pending = 0;
      check_alloc_all_banks(8'h00, alloc_now(8'h00), "other allocator entry after fabric reset");
    end
    drain("fabric reset run");

    // Master out of reset with the pin
    early_transfers(cf);
  endtask

  // A master that shares hresetn leaves reset at the edge at which it sees
  // the pin high and drives its first transfer in the next cycle, while the
  // block's synchronizer still holds the fabric registers in reset. The pin
  // is low for five edges and rises between edges E0 and E1, and the one
  // transfer's address phase is sampled at edge E1, E2 or E3. It may be held
  // with wait states, but it must be carried out.
  task automatic early_transfer(int edge_number, bit write, logic [31:0] addr, logic [31:0] data,
                                output int id, output logic [31:0] rdata, output bit error);
    string kind;
    kind = write ? "write" : "read";
    while (ahb_q.size() > 0 || a_id >= 0 || d_id >= 0) @(ev_hcycle);
    @(ev_hcycle);
    #(reset_delay(hclk_ns * frac())) hresetn = 1'b0;
    hcycles(4);

    // E0 is the next edge, the fifth to see the pin low
    ahb_early      = 1;
    ahb_start_hcyc = hcyc + longint'(edge_number);
    id = ahb_submit(write, addr, data);
    hcycles(1);
    #(reset_delay(hclk_ns * frac())) hresetn = 1'b1;
    ahb_wait(id, rdata, error);
    ahb_early = 0;
    while (fab_phase != 0) @(ev_hcycle);

    if (!present_hcyc.exists(id) || present_hcyc[id] != ahb_start_hcyc) begin
      err($sformatf("transfer to %h after fabric reset: address phase not driven after edge %0d", addr, ahb_start_hcyc));
    end
    $display("first transfer after fabric reset: %s %h sampled at edge E%0d, %0d wait states, hresp %0d, data %h",
             kind, addr, edge_number, early_waits.exists(id) ? early_waits[id] : -1,
             error, write ? data : rdata);
  endtask

  // Writes, reads, a refused write and a command, each the first transfer
  // after a fabric reset
  task automatic early_transfers(logic [7:0] c);
    logic [31:0] d;
    logic [48:0] va;
    longint      gk;
    bit          e;
    int          id;
    int          n_before;

    // Argument write and STATUS read at each of the three edges
    for (int n = 1; n <= 3; n++) begin
      early_transfer(n, 1, REG_CTX, 32'h87, id, d, e);
      if (e) begin
        err($sformatf("CMD_CTX write sampled at edge E%0d got ERROR", n));
      end else begin
        sh_ctx = 32'h87;
        reg_expect(REG_CTX, 32'h87, $sformatf("CMD_CTX after its write sampled at edge E%0d", n));
      end
      early_transfer(n, 0, REG_STATUS, 32'h0, id, d, e);
      if (e) err($sformatf("STATUS read sampled at edge E%0d got ERROR", n));
      else if (d !== 32'h1) err($sformatf("STATUS read sampled at edge E%0d gives %h, expected 00000001", n, d));
    end

    // A refused write is still refused
    early_transfer(2, 1, REG_ID, 32'h0, id, d, e);
    if (!e) err("write to ID sampled at edge E2 got OKAY, expected ERROR");
    reg_expect(REG_ID, ID_VALUE, "ID after a write sampled at edge E2");

    // Invalidate-all written at E2 removes a cached page
    va = fresh_va(1);
    gk = granule_key(c, va);
    push_req(3, c, va, 3'b001);
    wait_outstanding(0, 300, "page before an early invalidate");
    n_before = gwalks.exists(gk) ? gwalks[gk].size() : 0;
    early_transfer(2, 1, REG_CMD, CMD_INV_ALL, id, d, e);
    if (e) begin
      err("invalidate-all written at edge E2 got ERROR");
    end else begin
      record_cmd(CMD_INV_ALL, res_cyc[id]);
      wait_idle();
      push_req(4, c, va | 49'h0ace, 3'b001);
      wait_outstanding(0, 300, "page after an early invalidate");
      if (gwalks[gk].size() != n_before + 1) err("page still cached after invalidate-all written at edge E2");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: streaming ports with pending replies, merged misses
  // ---------------------------------------------------------------------------

  task automatic test_stream();
    logic [7:0]  cs;
    logic [48:0] hits [$];
    logic [48:0] va;
    longint      gk;
    longint      n;
    pte_t        pm;
    int          s1;
    int          c;
    int          ids [8];
    cs = 8'h4D;
    startup();
    alloc_write(cs, {1'b1, 7'h0, 24'(urand())});
    wr_pct  = 100;
    pte_pct = 100;
    dly_min = 1;
    dly_max = 4;

    // Hits in banks 1 to 3
    for (int b = 1; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        va = make_va(24'h4D_1000 + 24'(b * 4 + j), 7'(8'h40 + b * 4 + j), 2'(b));
        ovr_g[granule_key(cs, va)] = random_pte(0, rnd(0, 1));
        hits.push_back(va);
        push_req(7, cs, va, 3'b001);
      end
    end
    wait_outstanding(0, 500, "stream warm-up");

    // Misses in bank 0, then the same ports stream hits
    for (int v = 0; v < 2; v++) begin
      int nports;
      int nmiss;
      nports = v + 1;
      nmiss  = v ? 6 : 8;
      bound_done = 0;
      for (int p = 0; p < nports; p++) begin
        stream_va[p] = hits;
        stream_ctx[p] = cs;
        stream_idx[p] = p * 5;
        for (int m = 0; m < nmiss; m++) begin
          va = fresh_va(0);
          ovr_g[granule_key(cs, va)] = random_pte(0, rnd(0, 1));
          push_rand(p, cs, va, 1);
        end
      end
      for (int p = 0; p < nports; p++) stream_on[p] = 1;
      c = 0;
      while (bound_done < nports * nmiss && c < 3000) begin
        @(ev_cycle);
        c++;
      end
      if (bound_done < nports * nmiss) err($sformatf("%0d miss replies still held behind streaming hits", nports * nmiss - bound_done));
      for (int p = 0; p < 8; p++) stream_on[p] = 0;
      wait_outstanding(0, 500, "streaming ports");
    end

    // Eight merged misses on a read-only page, hits to the same bank meanwhile
    workload_layout(cs);
    warm_streams("merged-miss warm-up");
    va = fresh_va(0);
    gk = granule_key(cs, va);
    pm = random_pte(0, 1);
    pm.perm = 3'b001;
    ovr_g[gk] = pm;
    hold_g[gk] = 1;
    for (int p = 0; p < 8; p++) begin
      ids[p] = next_probe++;
      push_req(p, cs, va | 49'(urand() & 32'hffff), (p % 2) ? 3'b010 : 3'b001, ids[p], 1);
    end
    wait_walk(gk, s1);
    cycles(12);
    count_window(32, 250, n);
    $display("merged misses: %0d responses in 250 cycles", n);
    if (n < 1000) err($sformatf("hit rate %0d per 250 cycles while eight merged misses wait, below 4 per cycle", n));
    wait_outstanding(8, 500, "hits during the merged walk");
    lat_max = 0;
    lat_count = 0;
    for (int j = 0; j < 6; j++) begin
      push_rand(j % 2, cs, stream_va[j % 2][j % 4], 0, 1);
      wait_outstanding(8, 200, "isolated hit during the merged walk");
      cycles(2);
    end
    $display("merged misses: isolated hit latency %0d cycles", lat_max);
    if (lat_count != 6) err($sformatf("%0d of 6 isolated hits answered during the merged walk", lat_count));
    if (lat_max > 8) err($sformatf("hit latency %0d cycles while eight merged misses wait", lat_max));
    if (gwalks[gk].size() != 1) err($sformatf("eight merged misses sent %0d walks", gwalks[gk].size()));
    release_walk(s1, 0);
    wait_outstanding(0, 500, "merged replies");
    for (int p = 0; p < 8; p++) check_fault(ids[p], (p % 2) ? 3'b010 : 3'b001, 3'b001, 0, $sformatf("merged waiter on port %0d", p));

    // Reply order and a reply meeting a hit at one port
    reply_order(cs);
    reply_meets_hit(cs, hits[0]);
    queue_churn(cs, 40);
    age_churn(cs, 2500);

    // Allocator writes beside PTEs, same-cycle misses and one port's order
    queue_checks();

    // Replies of one port 8 cycles apart
    alloc_write(8'h02, {1'b1, 7'h0, 24'(urand())});
    reply_spacing(8'h02, 1, 8);
    reply_spacing(8'h02, 4, 8);

    // Hits at full rate beside waiting misses
    alloc_write(8'h01, {1'b1, 7'h0, 24'(urand())});
    credit_hold(8'h01);
  endtask

  // ---------------------------------------------------------------------------
  // Run: register map and ERROR responses
  // ---------------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] d;
    logic [31:0] d0;
    logic [7:0]  cg;
    bit          e;
    int          ids [$];
    int          s1;
    longint      gk;
    logic [48:0] va;
    logic [31:0] unmapped [$];
    cg = 8'h2E;
    startup();

    // Reset values and widths
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CTX, 32'h0, "CMD_CTX reset value");
    reg_expect(REG_VA_LO, 32'h0, "CMD_VA_LO reset value");
    reg_expect(REG_VA_HI, 32'h0, "CMD_VA_HI reset value");
    reg_expect(REG_ALLOC, 32'h0, "ALLOC_DATA reset value");
    reg_rd(REG_DROP, d0);
    if (d0[31:8] !== 24'h0) err($sformatf("DROPPED reserved bits set: %h", d0));
    reg_wr(REG_CTX, 32'hffff_ffff);
    reg_expect(REG_CTX, 32'h0000_00ff, "CMD_CTX width");
    reg_wr(REG_VA_LO, 32'hdead_beef);
    reg_expect(REG_VA_LO, 32'hdead_beef, "CMD_VA_LO");
    reg_wr(REG_VA_HI, 32'hffff_ffff);
    reg_expect(REG_VA_HI, 32'h0000_0001, "CMD_VA_HI width");
    reg_wr(REG_ALLOC, 32'hffff_ffff);
    reg_expect(REG_ALLOC, 32'h80ff_ffff, "ALLOC_DATA reserved bits");
    reg_wr(32'h1234_5008, 32'h5a);
    reg_expect(32'hffff_f008, 32'h5a, "address bits above 11");

    // ERROR responses that change nothing
    reg_expect_error(1, REG_ID, 32'h0, "ID write");
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect_error(1, REG_STATUS, 32'h2, "STATUS write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after write");
    reg_expect_error(1, REG_DROP, 32'h55, "DROPPED write");
    reg_expect(REG_DROP, d0, "DROPPED after write");
    reg_expect_error(0, REG_CMD, 32'h0, "CMD read");
    unmapped = {32'h020, 32'h024, 32'h040, 32'h100, 32'h7fc, 32'hffc, 32'h8000_1020};
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i], 32'h0, "unmapped read");
      reg_expect_error(1, unmapped[i], 32'h1, "unmapped write");
    end
    reg_expect_error(1, 32'h009, 32'h33, "misaligned write");
    reg_expect_error(1, 32'h00a, 32'h33, "misaligned write");
    reg_expect_error(1, 32'h00b, 32'h33, "misaligned write");
    reg_expect_error(0, 32'h005, 32'h0, "misaligned read");
    reg_expect_error(1, REG_CTX, 32'h33, "byte write", 3'd0);
    reg_expect_error(1, REG_CTX, 32'h33, "halfword write", 3'd1);
    reg_expect_error(1, REG_CTX, 32'h33, "doubleword write", 3'd3);
    reg_expect_error(0, REG_ID, 32'h0, "halfword read", 3'd1);
    reg_expect_error(1, REG_CMD, 32'h1, "byte write to CMD", 3'd0);
    reg_expect(REG_CTX, 32'h5a, "CMD_CTX after refused writes");
    reg_expect(REG_STATUS, 32'h1, "STATUS after refused CMD write");

    // Cycles that are not transfers
    ahb_wait(ahb_submit(1, REG_CTX, 32'h77, 3'd2, 0, 2'b10), d, e);
    if (e) err("unselected transfer got ERROR");
    ahb_wait(ahb_submit(1, REG_CTX, 32'h77, 3'd2, 1, 2'b00), d, e);
    if (e) err("IDLE got ERROR");
    ahb_wait(ahb_submit(1, REG_CTX, 32'h77, 3'd2, 1, 2'b01), d, e);
    if (e) err("BUSY got ERROR");
    reg_expect(REG_CTX, 32'h5a, "CMD_CTX after unselected, IDLE and BUSY cycles");

    // Back-to-back transfers, one refused in the middle
    ids = {};
    ids.push_back(ahb_submit(1, REG_CTX, 32'h12));
    ids.push_back(ahb_submit(0, REG_CTX, 0));
    ids.push_back(ahb_submit(1, REG_VA_LO, 32'h0bad_f00d));
    ids.push_back(ahb_submit(0, REG_VA_LO, 0));
    ids.push_back(ahb_submit(0, REG_ID, 0));
    ids.push_back(ahb_submit(1, REG_ID, 32'h0));
    ids.push_back(ahb_submit(0, REG_CTX, 0));
    ids.push_back(ahb_submit(1, REG_ALLOC, 32'h8000_0042));
    ids.push_back(ahb_submit(0, REG_ALLOC, 0));
    begin
      logic [31:0] want [9];
      bit          want_err [9];
      want     = '{32'h0, 32'h12, 32'h0, 32'h0bad_f00d, ID_VALUE, 32'h0, 32'h12, 32'h0, 32'h8000_0042};
      want_err = '{0, 0, 0, 0, 0, 1, 0, 0, 0};
      for (int i = 0; i < 9; i++) begin
        ahb_wait(ids[i], d, e);
        if (e != want_err[i]) err($sformatf("back-to-back transfer %0d: response %0d, expected %0d", i, e, want_err[i]));
        else if (!e && (i == 1 || i == 3 || i == 4 || i == 6 || i == 8) && d !== want[i]) begin
          err($sformatf("back-to-back read %0d gives %h, expected %h", i, d, want[i]));
        end
      end
      if (present_hcyc[ids[1]] != present_hcyc[ids[0]] + 1) err("OKAY transfers were not zero-wait");
    end
    shadow_write(REG_CTX, 32'h12);
    shadow_write(REG_VA_LO, 32'h0bad_f00d);
    shadow_write(REG_ALLOC, 32'h8000_0042);

    // Opcodes that start nothing
    alloc_write(cg, 32'h8012_3456);
    reg_wr(REG_ALLOC, 32'h80ab_cdef);
    for (int op = 0; op < 8; op++) begin
      if (op >= 1 && op <= 4) continue;
      ids = {};
      ids.push_back(ahb_submit(1, REG_CMD, op));
      ids.push_back(ahb_submit(0, REG_STATUS, 0));
      ahb_wait(ids[0], d, e);
      if (e) err($sformatf("CMD opcode %0d got ERROR", op));
      ahb_wait(ids[1], d, e);
      if (e || d !== 32'h1) err($sformatf("STATUS %h after CMD opcode %0d", d, op));
    end
    check_alloc_all_banks(cg, 32'h8012_3456, "opcodes 0 and 5 to 7");

    // Invalidates leave the allocator entry alone, whatever ALLOC_DATA holds
    for (int op = CMD_INV_ALL; op <= CMD_INV_PAGE; op++) begin
      reg_wr(REG_CTX, cg);
      reg_wr(REG_ALLOC, {1'b1, 7'h0, 24'(urand())});
      do_cmd(op);
    end
    check_alloc_all_banks(cg, 32'h8012_3456, "invalidates with ALLOC_DATA set");
    reg_wr(REG_ALLOC, 32'h80ab_cdef);

    // busy rises with the write to CMD
    ids = {};
    ids.push_back(ahb_submit(1, REG_CMD, CMD_INV_ALL));
    ids.push_back(ahb_submit(0, REG_STATUS, 0));
    ahb_wait(ids[0], d, e);
    if (e) err("invalidate all got ERROR");
    else record_cmd(CMD_INV_ALL, res_cyc[ids[0]]);
    ahb_wait(ids[1], d, e);
    if (e || d[1] !== 1'b1) err($sformatf("STATUS %h in the cycle after a write to CMD", d));
    wait_idle();

    // CMD write while busy is refused and dropped
    va = fresh_va(1);
    gk = granule_key(cg, va);
    ovr_g[gk] = random_pte(0, 1);
    hold_g[gk] = 1;
    push_req(2, cg, va, 3'b001);
    wait_walk(gk, s1);
    reg_wr(REG_CTX, cg);
    cmd_issue(CMD_INV_CTX, e);
    reg_wr(REG_ALLOC, 32'h8055_5555);
    reg_expect_error(1, REG_CMD, CMD_ALLOC, "CMD write while busy");
    reg_rd(REG_STATUS, d);
    if (d[1] !== 1'b1) err("STATUS.busy low while an invalidate waits on a held walk");
    release_walk(s1, 0);
    wait_idle();
    wait_outstanding(0, 300, "held walk");
    check_alloc_all_banks(cg, 32'h8012_3456, "CMD write while busy");
    do_cmd(CMD_ALLOC);
    check_alloc_all_banks(cg, 32'h8055_5555, "allocator write");
    alloc_write(cg, 32'h0012_3456);
    check_alloc_all_banks(cg, 32'h0012_3456, "disabled allocator entry");

    // Invalidate page in every bank, va[48] set
    for (int b = 0; b < 4; b++) begin
      va = make_va(24'h80_2e2e + 24'(b), 7'h71, 2'(b));
      gk = granule_key(cg, va);
      ovr_g[gk] = random_pte(0, 1);
      push_req(4, cg, va, 3'b001);
      wait_outstanding(0, 300, "page above va[48]");
      ovr_g[gk] = random_pte(0, 1);
      reg_wr(REG_CTX, cg);
      reg_wr(REG_VA_LO, va[47:16]);
      reg_wr(REG_VA_HI, 32'(va[48]));
      do_cmd(CMD_INV_PAGE);
      push_req(5, cg, va, 3'b001);
      wait_outstanding(0, 300, "page above va[48] after invalidate");
      if (gwalks[gk].size() != 2) err($sformatf("invalidate page left the page cached in bank %0d (%0d walks)", b, gwalks[gk].size()));
    end

    // DROPPED counts a stray PTE
    reg_rd(REG_DROP, d0);
    begin
      logic [4:0] id;
      id = 5'(rnd(0, 31));
      stray_q.push_back(stray_word(id, 0, 0));
    end
    wait_strays(1, 100);
    cycles(10);
    reg_expect(REG_DROP, (d0 + 1) & 32'hff, "DROPPED after a stray PTE");
  endtask

  // ---------------------------------------------------------------------------
  // Replacement and tag checks
  // ---------------------------------------------------------------------------

  // Tree bits: [0] half, [1] lower way, [2] upper way
  function automatic logic [2:0] plru_touch(logic [2:0] b, int w);
    if (w < 2) begin
      b[0] = 1'b1;
      b[1] = (w == 0);
    end else begin
      b[0] = 1'b0;
      b[2] = (w == 2);
    end
    return b;
  endfunction

  function automatic int plru_victim(logic [2:0] b);
    if (!b[0]) return b[1] ? 1 : 0;
    return b[2] ? 3 : 2;
  endfunction

  // Reference refill of page k into target t; returns the page evicted
  function automatic int rp_refill(int t, int k);
    int w;
    int old;
    w = -1;
    for (int i = 3; i >= 0; i--) if (rp_way[t][i] < 0) w = i;
    if (w < 0) w = plru_victim(rp_bits[t]);
    old = rp_way[t][w];
    rp_way[t][w] = k;
    rp_bits[t] = plru_touch(rp_bits[t], w);
    return old;
  endfunction

  function automatic int rp_way_of(int t, int k);
    for (int i = 0; i < 4; i++) if (rp_way[t][i] == k) return i;
    return -1;
  endfunction

  task automatic rp_send(int t, int k);
    push_req(t % 8, rp_ctx[t][k], rp_va[t][k] | 49'(urand() & 32'hffff), rand_acc());
  endtask

  // Walks sent since mark, by granule or by 2 MB region, against the
  // expected set; held walks are released afterwards unless keep is set
  task automatic settle_walks(string what, int mark, longint expect_keys [$], bit by_region,
                              int n_wait, bit keep = 0);
    bit want [longint];
    bit seen [longint];
    int c;
    foreach (expect_keys[i]) want[expect_keys[i]] = 1;
    c = 0;
    while (outstanding() > n_wait && c < 1500) begin
      @(ev_cycle);
      c++;
    end
    cycles(16);
    for (int i = mark; i < walks.size(); i++) begin
      longint k;
      k = by_region ? region_key(walks[i].ctx, {walks[i].vpn, 16'h0}) : granule_key(walks[i].ctx, {walks[i].vpn, 16'h0});
      if (!want.exists(k)) begin
        err($sformatf("%s: ctx %h va[48:16] %h walked, expected a hit", what, walks[i].ctx, walks[i].vpn));
      end
      seen[k] = 1;
    end
    foreach (want[k]) begin
      if (!seen.exists(k)) err($sformatf("%s: key %h expected to miss and walk, but did not", what, k));
    end
    if (!keep) begin
      release_all();
      wait_outstanding(0, 2000, what);
    end
  endtask

  // Background streams run until every walk since mark has returned and its
  // refill has had time to land
  task automatic refill_beside_hits(int mark, int n, string what);
    int c;
    bit done;
    for (int p = 0; p < 8; p++) stream_on[p] = 1;
    c = 0;
    done = 0;
    while (!done && c < 6000) begin
      @(ev_cycle);
      c++;
      if (walks.size() - mark >= n) begin
        done = 1;
        for (int i = mark; i < walks.size(); i++) if (!walks[i].returned) done = 0;
      end
    end
    cycles(24);
    for (int p = 0; p < 8; p++) stream_on[p] = 0;
    wait_outstanding(0, 6000, what);
  endtask

  // Every target (bank, set) is filled with four pages, hit in its own
  // order and given one more page, after which only the predicted victim
  // may miss. With inval set, one or two ways are first emptied by an
  // invalidate-by-context, and refills must take them before any valid way.
  task automatic replace_pass(int per_bank, bit inval, int half);
    int          nt;
    int          mark;
    longint      keys [$];
    logic [7:0]  ck;
    logic [7:0]  ci;
    int          ninv [RP_MAX];
    logic [3:0]  victims [RP_MAX];
    int          spare [RP_MAX];
    string       what;
    what = inval ? "first invalid way" : "pseudo-LRU victim";
    ck = 8'hE1;
    ci = 8'hE2;
    nt = 4 * per_bank;
    do_cmd(CMD_INV_ALL);

    // Pages: in a plain pass ways 0 and 1, and ways 2 and 3, differ in one
    // tag bit, and the two pairs are complements
    for (int t = 0; t < nt; t++) begin
      logic [31:0] x;
      int          j;
      rp_bank[t] = t % 4;
      rp_set[t]  = ((t / 4) * (128 / per_bank) + half) % 128;
      rp_bits[t] = 3'(urand());
      for (int i = 0; i < 4; i++) rp_way[t][i] = -1;
      x = urand();
      j = t % 32;
      ninv[t] = inval ? 1 + (t / 16) % 2 : 0;
      for (int k = 0; k < 7; k++) begin
        logic [31:0] tg;
        case (inval ? 7 : k)
          0: tg = x;
          1: tg = x ^ (32'h1 << j);
          2: tg = ~x;
          3: tg = ~x ^ (32'h1 << j);
          4, 5, 6: tg = x ^ (32'h0f0f << (4 * k));
          default: tg = {8'h00, 8'(k), 16'(urand())};
        endcase
        rp_ctx[t][k] = inval ? ck : tg[31:24];
        rp_va[t][k]  = make_va(tg[23:0], 7'(rp_set[t]), 2'(rp_bank[t]));
      end
      if (inval) begin
        int w1;
        int w2;
        w1 = (t / 4) % 4;
        w2 = (w1 + 1 + (t / 32) % 3) % 4;
        rp_ctx[t][w1] = ci;
        if (ninv[t] == 2) rp_ctx[t][w2] = ci;
      end
      for (int k = 0; k < 7; k++) ovr_g[granule_key(rp_ctx[t][k], rp_va[t][k])] = random_pte(0, rnd(0, 1));
    end

    // Background pages in sets that no target uses, hit while targets refill
    for (int p = 0; p < 8; p++) begin
      stream_va[p].delete();
      stream_ctx[p] = 8'hE3;
      stream_idx[p] = 0;
      for (int j = 0; j < 4; j++) begin
        logic [48:0] v;
        v = make_va({8'hB6, 8'(p), 8'(j)}, 7'((((p / 4) * 4 + j) * (128 / per_bank) + half + 1) % 128), 2'(p % 4));
        ovr_g[granule_key(8'hE3, v)] = random_pte(0, rnd(0, 1));
        stream_va[p].push_back(v);
        push_req(p, 8'hE3, v, 3'b001);
      end
    end
    wait_outstanding(0, 1000, what);

    // Four ways, each filled in its own step
    for (int k = 0; k < 4; k++) begin
      mark = walks.size();
      for (int t = 0; t < nt; t++) begin
        rp_send(t, k);
        void'(rp_refill(t, k));
      end
      refill_beside_hits(mark, nt, what);
      if (walks.size() - mark != nt) err($sformatf("%s: fill %0d sent %0d walks for %0d pages", what, k, walks.size() - mark, nt));
    end

    if (inval) begin
      reg_wr(REG_CTX, ci);
      do_cmd(CMD_INV_CTX);
      for (int t = 0; t < nt; t++) begin
        for (int i = 0; i < 4; i++) if (rp_ctx[t][i] == ci) rp_way[t][i] = -1;
      end
    end

    // Hits in each target's own order, one port per target
    mark = walks.size();
    for (int t = 0; t < nt; t++) begin
      int order [$];
      if (inval) begin
        for (int i = 0; i < 4; i++) if (rp_way[t][i] >= 0) order.push_back(i);
        order.shuffle();
      end else begin
        int n;
        n = rnd(0, 6);
        // Half of the sets are hit in the upper ways only, so that their
        // victim rests on the lower bit that only the fills set
        for (int i = 0; i < n; i++) order.push_back((t / 4) % 2 ? rnd(2, 3) : rnd(0, 3));
      end
      foreach (order[i]) begin
        rp_send(t, rp_way[t][order[i]]);
        rp_bits[t] = plru_touch(rp_bits[t], order[i]);
      end
    end
    wait_outstanding(0, 6000, what);
    if (walks.size() != mark) err($sformatf("%s: %0d walks while every lookup should hit", what, walks.size() - mark));

    // Emptied ways refilled, one page at a time
    if (inval) begin
      for (int k = 4; k < 6; k++) begin
        int n;
        n = 0;
        mark = walks.size();
        for (int t = 0; t < nt; t++) begin
          if (ninv[t] > k - 4) begin
            rp_send(t, k);
            n++;
            if (rp_refill(t, k) >= 0) err($sformatf("%s: reference evicted a page with a way empty", what));
          end
        end
        refill_beside_hits(mark, n, what);
      end
    end

    // One more page evicts the victim
    mark = walks.size();
    for (int t = 0; t < nt; t++) begin
      int gone;
      rp_send(t, 6);
      victims[t] = inval ? 4'h0 : 4'(1 << plru_victim(rp_bits[t]));
      gone = rp_refill(t, 6);
      rp_va[t][7]  = rp_va[t][gone];
      rp_ctx[t][7] = rp_ctx[t][gone];
    end
    refill_beside_hits(mark, nt, what);

    // Resident pages first, then the misses, so that no refill of the set
    // lands before a hit is looked up
    keys = {};
    mark = walks.size();
    for (int t = 0; t < nt; t++) begin
      int order [$];
      for (int i = 0; i < 4; i++) order.push_back(i);
      order.shuffle();
      foreach (order[i]) begin
        rp_send(t, rp_way[t][order[i]]);
        rp_bits[t] = plru_touch(rp_bits[t], order[i]);
      end
      rp_send(t, 7);
      keys.push_back(granule_key(rp_ctx[t][7], rp_va[t][7]));
      if (!inval) begin
        victims[t] |= 4'(1 << plru_victim(rp_bits[t]));
        spare[t] = rp_refill(t, 7);
      end
      for (int k = 0; k < 4; k++) begin
        if (inval && rp_ctx[t][k] == ci) begin
          rp_send(t, k);
          keys.push_back(granule_key(rp_ctx[t][k], rp_va[t][k]));
        end
      end
    end
    settle_walks(what, mark, keys, 0, 0);

    // Further evictions until every way of every set has been the victim,
    // so that each tree bit has chosen both ways. The victim is hit first
    // and its sibling next, then the other half; the evicted page of one
    // round misses again in the next.
    if (!inval) begin
      for (int r = 0; r < 5; r++) begin
        int sent;
        keys = {};
        sent = 0;
        mark = walks.size();
        for (int t = 0; t < nt; t++) begin
          int order [$];
          int v;
          int other [$];
          v = -1;
          for (int w = 3; w >= 0; w--) if (!victims[t][w]) v = w;
          order = {};
          foreach (rp_way[t][w]) order.push_back(w);
          order.shuffle();
          if (v >= 0) begin
            if (v < 2) other = {2, 3};
            else other = {0, 1};
            other.shuffle();
            order = {v, v ^ 1, other[0], other[1]};
          end
          foreach (order[i]) begin
            rp_send(t, rp_way[t][order[i]]);
            rp_bits[t] = plru_touch(rp_bits[t], order[i]);
          end
          if (v >= 0) begin
            if (plru_victim(rp_bits[t]) != v) err($sformatf("%s: reference victim %0d, wanted %0d", what, plru_victim(rp_bits[t]), v));
            rp_send(t, spare[t]);
            keys.push_back(granule_key(rp_ctx[t][spare[t]], rp_va[t][spare[t]]));
            victims[t][v] = 1'b1;
            spare[t] = rp_refill(t, spare[t]);
            sent++;
          end
        end
        settle_walks($sformatf("%s, eviction round %0d", what, r), mark, keys, 0, 0);
        if (sent == 0) break;
      end
      half_bit_rounds(nt, 101 + half);
    end
    $display("%s: %0d sets checked", what, nt);
  endtask

  // A refill changes only the tree bits on its own way's path, whatever the
  // bank's last hit was. Every target is hit on way 0 and then on upper way
  // u, so page 8 goes to way 1. Its refill is held until the bank's last
  // lookup has hit way u^1 in a marker set outside the pass, and page 9 must
  // then evict way u^1, as the hit on u left the upper bit. Page 9 is written
  // while the banks see only misses, and page 10 must evict way 0, as page 8
  // left the lower bit.
  task automatic half_bit_rounds(int nt, int marker_set);
    localparam int BATCH = 7;
    logic [7:0]  cm;
    logic [48:0] marker_va [4][4];
    int          upper [4];
    int          mark;
    longint      keys [$];
    string       what;
    cm   = 8'hE7;
    what = "tree bit kept by a refill of the other half";

    // Marker sets, empty since the pass's invalidate-all, page w in way w
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        marker_va[b][w] = make_va({8'hC7, 4'(w), 12'(b)}, 7'(marker_set), 2'(b));
        ovr_g[granule_key(cm, marker_va[b][w])] = random_pte(0, rnd(0, 1));
        push_req(b, cm, marker_va[b][w], 3'b001);
      end
      wait_outstanding(0, 500, what);
    end

    // Pages 8 to 10 refill the lower, upper and lower halves
    for (int t = 0; t < nt; t++) begin
      for (int k = 8; k < 11; k++) begin
        rp_ctx[t][k] = cm;
        rp_va[t][k]  = make_va({8'hC8, 4'(k), 12'(urand())}, 7'(rp_set[t]), 2'(rp_bank[t]));
        ovr_g[granule_key(cm, rp_va[t][k])] = random_pte(0, rnd(0, 1));
      end
    end

    // Batches of seven sets per bank, so that the held misses leave a
    // queue credit for each bank's marker hit
    for (int j = 0; j * BATCH < nt / 4; j++) begin
      int batch [$];
      batch = {};
      for (int i = j * BATCH; i < (j + 1) * BATCH && i < nt / 4; i++) begin
        for (int b = 0; b < 4; b++) batch.push_back(4 * i + b);
      end
      for (int b = 0; b < 4; b++) upper[b] = rnd(2, 3);

      // Way 0, then the bank's upper way
      foreach (batch[x]) begin
        int t;
        t = batch[x];
        rp_send(t, rp_way[t][0]);
        rp_bits[t] = plru_touch(rp_bits[t], 0);
        rp_send(t, rp_way[t][upper[rp_bank[t]]]);
        rp_bits[t] = plru_touch(rp_bits[t], upper[rp_bank[t]]);
      end
      wait_outstanding(0, 1000, what);

      // Lower refills, held until the marker hits are answered
      keys = {};
      mark = walks.size();
      foreach (batch[x]) begin
        int t;
        t = batch[x];
        hold_g[granule_key(cm, rp_va[t][8])] = 1;
        rp_send(t, 8);
        void'(rp_refill(t, 8));
        keys.push_back(granule_key(cm, rp_va[t][8]));
      end
      for (int c = 0; c < 1000 && walks.size() - mark < batch.size(); c++) @(ev_cycle);
      settle_walks(what, mark, keys, 0, batch.size(), 1);
      for (int b = 0; b < 4; b++) push_req(b, cm, marker_va[b][upper[b] ^ 1], 3'b001);
      wait_outstanding(batch.size(), 500, what);
      release_all();
      wait_outstanding(0, 1000, what);
    end

    // Upper refills, then lower refills, with misses alone in the banks
    for (int k = 9; k < 11; k++) begin
      keys = {};
      mark = walks.size();
      for (int t = 0; t < nt; t++) begin
        rp_send(t, k);
        void'(rp_refill(t, k));
        keys.push_back(granule_key(cm, rp_va[t][k]));
      end
      wait_outstanding(0, 6000, what);
      settle_walks(what, mark, keys, 0, 0);
    end

    // Every resident page hits
    keys = {};
    mark = walks.size();
    for (int t = 0; t < nt; t++) begin
      int order [$];
      order = {0, 1, 2, 3};
      order.shuffle();
      foreach (order[i]) begin
        rp_send(t, rp_way[t][order[i]]);
        rp_bits[t] = plru_touch(rp_bits[t], order[i]);
      end
    end
    wait_outstanding(0, 6000, what);
    settle_walks(what, mark, keys, 0, 0);
  endtask

  // Large-page tags: 16 pages in pairs that differ in one tag bit, then the
  // complements, every page looked up in every bank
  task automatic lp_tag_rounds(int rounds);
    logic [35:0] base [5][8];
    for (int r = 0; r < rounds; r++) begin
      logic [35:0] tags [16];
      int          mark;
      do_cmd(CMD_INV_ALL);
      for (int k = 0; k < 8; k++) begin
        logic [35:0] x;
        int          j;
        j = (28 + 8 * (r % 5) + k) % 36;
        if (r < 5) begin
          x = {4'(urand()), 32'(urand())};
          base[r][k] = x;
        end else begin
          x = ~base[r - 5][k];
        end
        tags[2 * k]     = x;
        tags[2 * k + 1] = x ^ (36'h1 << j);
      end
      foreach (tags[i]) ovr_r[region_key(tags[i][35:28], {tags[i][27:0], 21'h0})] = random_pte(1, rnd(0, 1));

      // Entries filled in order, one walk at a time
      for (int i = 0; i < 16; i++) begin
        mark = walks.size();
        push_req(rnd(0, 7), tags[i][35:28], {tags[i][27:0], 21'(urand())}, rand_acc());
        wait_outstanding(0, 400, "large-page fill");
        if (walks.size() != mark + 1) err($sformatf("large-page tag round %0d: page %0d sent %0d walks", r, i, walks.size() - mark));
      end

      // All resident: each bank answers each page from its own entry
      mark = walks.size();
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < 4; b++) begin
          push_req(rnd(0, 7), tags[i][35:28], {tags[i][27:0], 3'(urand()), 2'(b), 16'(urand())}, rand_acc());
        end
      end
      wait_outstanding(0, 600, "large-page lookups");
      for (int i = mark; i < walks.size(); i++) begin
        err($sformatf("large-page tag round %0d: ctx %h va[48:16] %h walked again while resident", r, walks[i].ctx, walks[i].vpn));
      end
    end
  endtask

  // Round-robin replacement once the 16 large-page entries are full. Every
  // page is looked up in every bank with its walks held, except that an
  // evicted page is looked up in one bank only, so that its walk refills
  // one entry and moves the pointer exactly once.
  task automatic lp_rotation(int extra, string what);
    logic [48:0] va [$];
    longint      keys [$];
    bit          gone [int];
    logic [7:0]  cl;
    int          mark;
    int          keep_wr;
    int          keep_pte;
    int          keep_dly;
    cl = 8'hD7;
    keep_wr  = wr_pct;
    keep_pte = pte_pct;
    keep_dly = dly_max;
    wr_pct  = 100;
    pte_pct = 100;
    dly_max = 3;
    do_cmd(CMD_INV_ALL);
    for (int i = 0; i < 16 + extra; i++) begin
      logic [48:0] v;
      v = {4'hD, 8'(reset_gen), 8'(lp_ptr), 8'(i), 21'h0};
      va.push_back(v);
      ovr_r[region_key(cl, v)] = random_pte(1, rnd(0, 1));
      push_req(rnd(0, 7), cl, v | 49'(urand() & 32'h1f_ffff), rand_acc());
      wait_outstanding(0, 400, what);
    end
    for (int i = 0; i < extra; i++) begin
      gone[(lp_ptr + i) % 16] = 1;
      keys.push_back(region_key(cl, va[(lp_ptr + i) % 16]));
    end
    mark = walks.size();
    for (int i = 0; i < 16 + extra; i++) begin
      for (int b = 0; b < 4; b++) begin
        logic [48:0] v;
        if (gone.exists(i) && b != i % 4) continue;
        v = va[i] | {28'h0, 3'(urand()), 2'(b), 16'(urand())};
        hold_g[granule_key(cl, v)] = 1;
        push_req(rnd(0, 7), cl, v, rand_acc());
      end
    end
    settle_walks(what, mark, keys, 1, extra);
    lp_ptr = (lp_ptr + 2 * extra) % 16;
    do_cmd(CMD_INV_ALL);
    wr_pct  = keep_wr;
    pte_pct = keep_pte;
    dly_max = keep_dly;
  endtask

  // ---------------------------------------------------------------------------
  // Per-set state sweep
  // ---------------------------------------------------------------------------

  // Lookups of the listed pages, one port per target, then the walks since
  // the mark must be exactly those of the pages expected to miss
  task automatic sweep_lookup(logic [7:0] c [$], logic [48:0] va [$], bit miss, string what);
    longint keys [$];
    int     mark;
    mark = walks.size();
    keys = {};
    foreach (va[i]) begin
      push_req(i % 8, c[i], va[i] | 49'(urand() & 32'hffff), rand_acc());
      if (miss) keys.push_back(granule_key(c[i], va[i]));
    end
    settle_walks(what, mark, keys, 0, 0);
  endtask

  // One page in every set of the listed banks is cleared by
  // invalidate-by-context, by invalidate-by-page of its own set and by a
  // core reset, and must walk again each time. Half of the sets are looked
  // up only after the other half has refilled the same way, so that a set
  // whose stale entry another set's refill made valid would hit. In a few
  // sets per bank ways 2 and 3 hold pages of a second context while ways 0
  // and 1 refill back to back, and those pages must still hit.
  task automatic set_sweep(int bank_lo, int bank_hi);
    logic [7:0]  ca;
    logic [7:0]  cb;
    logic [7:0]  pc [4][$];
    logic [48:0] pv [4][$];
    logic [7:0]  sc [2][$];
    logic [48:0] sv [2][$];
    logic [7:0]  hc [$];
    logic [48:0] hv [$];
    logic [7:0]  lc [$];
    logic [48:0] lv [$];
    int          n;
    int          keep_wr;
    int          keep_pte;
    int          keep_dly;
    logic [31:0] d;
    ca = 8'h95;
    cb = 8'h96;
    keep_wr  = wr_pct;
    keep_pte = pte_pct;
    keep_dly = dly_max;
    wr_pct  = 100;
    pte_pct = 100;
    dly_max = 3;
    drain("before the set sweep");
    do_cmd(CMD_INV_ALL);
    for (int b = bank_lo; b <= bank_hi; b++) begin
      for (int s = 0; s < 128; s++) begin
        bit two;
        two = (s % 16 == 3);
        for (int w = 0; w < (two ? 4 : 1); w++) begin
          logic [48:0] v;
          logic [7:0]  c;
          c = (w < 2) ? ca : cb;
          v = make_va({8'h5C, 4'(w), 1'b0, 2'(b), 2'(urand()), 7'(s)}, 7'(s), 2'(b));
          ovr_g[granule_key(c, v)] = random_pte(0, rnd(0, 1));
          pc[w].push_back(c);
          pv[w].push_back(v);
          if (w == 0) begin
            sc[s % 2].push_back(c);
            sv[s % 2].push_back(v);
          end else if (w == 1) begin
            sc[s % 2].push_back(c);
            sv[s % 2].push_back(v);
          end else begin
            hc.push_back(c);
            hv.push_back(v);
          end
        end
      end
    end

    // Ways filled one step at a time
    for (int w = 0; w < 4; w++) sweep_lookup(pc[w], pv[w], 1, $sformatf("set sweep fill of way %0d", w));

    // Invalidate-by-context: even sets refill first, then odd sets
    reg_wr(REG_CTX, ca);
    do_cmd(CMD_INV_CTX);
    sweep_lookup(sc[0], sv[0], 1, "set sweep after invalidate-by-context, even sets");
    sweep_lookup(sc[1], sv[1], 1, "set sweep after invalidate-by-context, odd sets");
    sweep_lookup(hc, hv, 0, "set sweep, upper ways after lower-way refills");

    // Invalidate-by-page of every set: odd sets refill first, then even sets
    reg_wr(REG_VA_HI, 32'h0);
    n = 0;
    foreach (pv[0][i]) begin
      reg_wr(REG_VA_LO, {1'b0, pv[0][i][47:16]});
      do_cmd(CMD_INV_PAGE);
      n++;
    end
    sweep_lookup(sc[1], sv[1], 1, "set sweep after invalidate-by-page, odd sets");
    sweep_lookup(sc[0], sv[0], 1, "set sweep after invalidate-by-page, even sets");

    // Core reset: every set empty afterwards
    core_reset_assert();
    wait_phase(2, 20, "core reset in the set sweep");
    core_reset_release(rnd(4, 20));
    wait_phase(0, 320, "ready after the set sweep's core reset");
    for (int c = 0; c < 40; c++) begin
      reg_rd(REG_STATUS, d);
      if (d[0] === 1'b1) break;
    end
    foreach (ctx_list[i]) alloc_write(ctx_list[i], {1'b1, 7'h0, 24'(urand())});
    sweep_lookup(pc[0], pv[0], 1, "set sweep after core reset");
    wr_pct  = keep_wr;
    pte_pct = keep_pte;
    dly_max = keep_dly;
    $display("set sweep: banks %0d to %0d, %0d sets, %0d invalidate-by-page commands", bank_lo, bank_hi, pv[0].size(), n);
  endtask

  // ---------------------------------------------------------------------------
  // Protocol model cases
  // ---------------------------------------------------------------------------

  // Two granules of one 2 MB page miss together and walk twice; one entry
  // serves the region, and an invalidate-by-page of it leaves none
  task automatic two_granules_2m(logic [7:0] c, bit swap);
    logic [48:0] va1;
    logic [48:0] va2;
    longint      rk;
    int          s1;
    int          s2;
    int          mark;
    va1 = fresh_va(0);
    va2 = {va1[48:21], 5'(5'h0b + 5'(swap)), 16'h0};
    rk  = region_key(c, va1);
    ovr_r[rk] = random_pte(1, 1);
    hold_g[granule_key(c, va1)] = 1;
    hold_g[granule_key(c, va2)] = 1;
    push_req(2, c, va1 | 49'h0123, 3'b001);
    push_req(5, c, va2 | 49'h4567, 3'b010);
    wait_walk(granule_key(c, va1), s1);
    wait_walk(granule_key(c, va2), s2);
    if (swap) begin
      release_walk(s2, 0);
      release_walk(s1, 1);
    end else begin
      release_walk(s1, 0);
      release_walk(s2, 1);
    end
    wait_outstanding(0, 300, "two granules of one 2 MB page");
    if (rwalks[rk].size() != 2) err($sformatf("two granules of one 2 MB page sent %0d walks", rwalks[rk].size()));
    mark = walks.size();
    for (int b = 0; b < 4; b++) push_req(b, c, {va1[48:21], 3'(urand()), 2'(b), 16'(urand())}, 3'b001);
    wait_outstanding(0, 300, "2 MB page after two walks");
    if (walks.size() != mark) err("2 MB page walked again after both granules refilled");
    ovr_r[rk] = random_pte(1, 1);
    reg_wr(REG_CTX, c);
    reg_wr(REG_VA_LO, {va1[47:21], 5'(urand())});
    reg_wr(REG_VA_HI, 32'(va1[48]));
    do_cmd(CMD_INV_PAGE);
    mark = walks.size();
    push_req(6, c, {va1[48:21], 3'(urand()), 2'(1 + swap), 16'(urand())}, 3'b001);
    wait_outstanding(0, 300, "2 MB page after invalidate-by-page");
    if (walks.size() != mark + 1) err("2 MB page still cached after invalidate-by-page of its region");
  endtask

  // A hit after an allocator write gives the new entry's line, for a 64 KB
  // page and for a 2 MB page looked up at a granule that never walked
  task automatic alloc_after_refill(logic [7:0] c);
    logic [48:0] va;
    logic [31:0] a;
    logic [31:0] v;
    logic [RSP_W-1:0] rsp;
    pte_t        p;
    bit          ok;
    int          mark;
    for (int big = 0; big < 2; big++) begin
      va = fresh_va(big ? 2 : 3);
      p  = random_pte(big, 1);
      if (big) ovr_r[region_key(c, va)] = p;
      else ovr_g[granule_key(c, va)] = p;
      probe_va_req(1, c, va, 3'b001, a, rsp, ok);
      v = {1'b1, 7'h0, 24'(urand())};
      alloc_write(c, v);
      mark = walks.size();
      if (big) va = {va[48:21], 5'h1d, 16'h0};
      probe_va_req(4, c, va | 49'h0abc, 3'b001, a, rsp, ok);
      if (walks.size() != mark) err("allocator write case: page walked again");
      if (rsp[83:60] !== 24'(v[23:0] + 24'(p.offset) + (big ? 24'(va[20:16]) : 24'h0))) begin
        err($sformatf("hit after allocator write gives line %h, expected %h", rsp[83:60],
                      24'(v[23:0] + 24'(p.offset) + (big ? 24'(va[20:16]) : 24'h0))));
      end
    end
  endtask

  // Misses of one port, queue entries freed out of age order, PTEs returned
  // newest first, then oldest first so that answered replies queue up
  // behind each other: answered replies leave in acceptance order
  task automatic reply_order(logic [7:0] c, int first_round = 0);
    for (int round = first_round; round < 5; round++) begin
      int          early [$];
      int          mine [$];
      logic [48:0] va;
      longint      gk;
      int          s;
      for (int i = 0; i < 4 + 2 * round; i++) begin
        va = fresh_va(i % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, 1);
        hold_g[gk] = 1;
        push_req(1 + i % 2, c, va, 3'b001);
        wait_walk(gk, s);
        early.push_back(s);
      end
      for (int i = 0; i < 12; i++) begin
        req_t r;
        if (i == 6) begin
          // Older entries freed, so the later misses take the low entries
          foreach (early[j]) release_walk(early[j], j);
          wait_outstanding(6, 300, "early misses");
        end
        va = fresh_va((i * 3 + round) % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, rnd(0, 1));
        hold_g[gk] = 1;
        r = new_req(0, c, va | 49'(urand() & 32'hffff), 3'b001);
        r.ord = 1;
        sendq[0].push_back(r);
        wait_walk(gk, s);
        mine.push_back(s);
      end
      cycles(10);
      for (int j = 0; j < mine.size(); j++) begin
        int i;
        i = (round < 3) ? mine.size() - 1 - j : j;
        release_walk(mine[i], 0);
        cycles(1 + (round == 2 ? i % 2 : 0));
      end
      wait_outstanding(0, 600, "reply order");
    end
  endtask

  // The queue is kept full of held misses; a few random entries are freed
  // at a time and refilled by misses from several banks in one cycle
  task automatic queue_churn(logic [7:0] c, int rounds);
    int held [$];
    bit flagged [longint];
    for (int i = 0; i < 32; i++) begin
      logic [48:0] va;
      longint      gk;
      va = fresh_va(i % 4);
      gk = granule_key(c, va);
      ovr_g[gk] = random_pte(0, rnd(0, 1));
      hold_g[gk] = 1;
      push_req(i % 8, c, va, rand_acc());
    end
    for (int r = 0; r < rounds; r++) begin
      int m;
      int n0;
      int cnt;
      int first;
      cnt = 0;
      while (outstanding() > 0 && pend.size() < outstanding() && cnt < 100) begin
        @(ev_cycle);
        cnt++;
      end
      held = {};
      foreach (pend[i]) if (walks[pend[i]].hold) held.push_back(pend[i]);
      held.shuffle();
      m = rnd(1, 4);
      if (m > held.size()) m = held.size();
      n0 = outstanding();
      for (int i = 0; i < m; i++) release_walk(held[i], i % 2);
      cnt = 0;
      while (outstanding() > n0 - m && cnt < 400) begin
        @(ev_cycle);
        cnt++;
      end
      cycles(rnd(0, 3));
      first = rnd(0, 3);
      for (int i = 0; i < m; i++) begin
        logic [48:0] va;
        longint      gk;
        va = fresh_va((first + i) % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, rnd(0, 1));
        hold_g[gk] = 1;
        push_req((first + i) % 4 + 4 * (r % 2), c, va, rand_acc());
      end

      // With fewer than 32 walks outstanding a walk record and a walk ID
      // are free, so every new miss walks promptly
      cnt = 0;
      while (pend.size() < outstanding() && cnt < 64) begin
        @(ev_cycle);
        cnt++;
      end
      for (int p = 0; p < 8; p++) begin
        foreach (outst[p][tg]) begin
          longint gk;
          gk = granule_key(outst[p][tg].ctx, outst[p][tg].va);
          if (!gwalks.exists(gk) && cyc - outst[p][tg].t_acc >= 60 && !flagged.exists(gk)) begin
            err($sformatf("queue churn: port %0d miss for ctx %h va %h accepted at cyc %0d has sent no walk after %0d cycles, with %0d walks outstanding",
                          p, outst[p][tg].ctx, outst[p][tg].va, outst[p][tg].t_acc, cyc - outst[p][tg].t_acc, pend.size()));
            flagged[gk] = 1;
          end
        end
      end
    end
    release_all();
    wait_outstanding(0, 2000, "queue churn");
  endtask

  // A hit reaches the head of port 0 around the cycle its miss reply is due
  task automatic reply_meets_hit(logic [7:0] c, logic [48:0] hit_va);
    for (int d = 0; d < 14; d++) begin
      logic [48:0] va;
      longint      gk;
      int          s;
      va = fresh_va(d % 4);
      gk = granule_key(c, va);
      ovr_g[gk] = random_pte(0, 1);
      hold_g[gk] = 1;
      push_req(0, c, va, 3'b001, -1, 1);
      wait_walk(gk, s);
      cycles(4);
      release_walk(s, 0);
      cycles(d);
      push_req(0, c, hit_va | 49'(urand() & 32'hffff), 3'b001);
      push_req(0, c, hit_va | 49'(urand() & 32'hffff), 3'b010);
      wait_outstanding(0, 200, "reply beside a hit");
    end
  endtask

  // Read misses of port 0 wait on held walks of one or more granules, which
  // are answered together after about 150 cycles. Each reply must leave
  // within 26 + 8k cycles of its PTE, k counting the replies of the port
  // that left in that time, so the replies of one port leave 8 cycles apart.
  task automatic reply_spacing(logic [7:0] c, int granules, int per_granule);
    longint keys [$];
    int     held [$];
    int     over;
    string  waits;
    string  limits;
    bound_collect = 1;
    bound_wait.delete();
    bound_limit.delete();
    for (int g = 0; g < granules; g++) begin
      logic [48:0] va;
      longint      gk;
      va = fresh_va(g % 4);
      gk = granule_key(c, va);
      ovr_g[gk] = random_pte(0, 1);
      hold_g[gk] = 1;
      keys.push_back(gk);
      for (int i = 0; i < per_granule; i++) push_req(0, c, va | {33'h0, 12'(urand()), 4'h0}, 3'b001, -1, 1);
    end
    foreach (keys[g]) begin
      int s;
      wait_walk(keys[g], s);
      if (s >= 0) held.push_back(s);
    end
    cycles(150);
    foreach (held[i]) release_walk(held[i], 0);
    wait_outstanding(0, 1500, "reply spacing");
    bound_collect = 0;

    // Every reply against its own bound
    over  = 0;
    waits = "";
    limits = "";
    foreach (bound_wait[i]) begin
      if (bound_wait[i] < 0 || bound_wait[i] > bound_limit[i]) over++;
      waits  = $sformatf("%s %0d", waits, bound_wait[i]);
      limits = $sformatf("%s %0d", limits, bound_limit[i]);
    end
    $display("reply spacing: %0d replies of port 0 on %0d walks, cycles after the PTE%s; bounds%s",
             bound_wait.size(), granules, waits, limits);
    if (bound_wait.size() != granules * per_granule) begin
      err($sformatf("reply spacing: %0d of %0d waiters on port 0 measured", bound_wait.size(), granules * per_granule));
    end
    if (over > 0) begin
      err($sformatf("reply spacing: %0d of %0d replies of port 0 left after their bound (or had no PTE); cycles after the PTE%s; bounds%s",
                    over, bound_wait.size(), waits, limits));
    end
  endtask

  // Every port streams hits, ports b and b + 4 to bank b, while held walks
  // keep misses in the queue. A hit holds its queue credit for four cycles,
  // so with up to 16 misses waiting the banks answer four lookups per cycle,
  // and with k > 16 waiting, (32 - k) / 4 per cycle.
  task automatic credit_hold(logic [7:0] c);
    int levels [2];
    levels = '{16, 20};
    for (int p = 0; p < 8; p++) begin
      stream_va[p].delete();
      stream_ctx[p] = c;
      stream_idx[p] = 0;
      for (int j = 0; j < 4; j++) begin
        logic [48:0] va;
        va = make_va(24'h31_0000 + 24'(p * 4 + j), 7'(p * 4 + j), 2'(p % 4));
        ovr_g[granule_key(c, va)] = random_pte(0, rnd(0, 1));
        stream_va[p].push_back(va);
      end
    end
    warm_streams("credit warm-up");

    foreach (levels[i]) begin
      longint n;
      longint want;
      while (outstanding() < levels[i]) begin
        logic [48:0] va;
        longint      gk;
        int          s;
        va = fresh_va(outstanding() % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, 1);
        hold_g[gk] = 1;
        push_req(outstanding() % 8, c, va, 3'b001);
        wait_walk(gk, s);
      end
      count_window(300, 1000, n);
      want = levels[i] <= 16 ? 4000 : 1000 * (32 - levels[i]) / 4;
      $display("FIGURE lookups_per_kcycle_%0d_waiting %0d", levels[i], n);
      if (n < want) begin
        err($sformatf("credits: %0d lookups per 1000 cycles with %0d misses waiting, below %0d", n, levels[i], want));
      end
      wait_outstanding(levels[i], 500, "hits beside waiting misses");
    end
    release_all();
    wait_outstanding(0, 1000, "waiting misses");
  endtask

  // A PTE is decoded one to a few cycles before invalidate-all starts: with
  // the bank free, with the bank busy with another walk's replies, and for a
  // 2 MB page whose other granules sit in other banks
  task automatic inval_decoded(int variant, int d);
    logic [7:0]  ci;
    logic [48:0] va;
    logic [48:0] vb;
    longint      gk;
    longint      rk;
    int          s1;
    int          sb;
    int          id;
    bit          e;
    int          n_before;
    ci = 8'h3A;
    va = fresh_va(d % 4);
    gk = granule_key(ci, va);
    rk = region_key(ci, va);
    if (variant == 2) ovr_r[rk] = random_pte(1, 1);
    else ovr_g[gk] = random_pte(0, 1);
    hold_g[gk] = 1;
    push_any(ci, va);
    wait_walk(gk, s1);
    sb = -1;
    if (variant == 1) begin
      vb = fresh_va(d % 4);
      ovr_g[granule_key(ci, vb)] = random_pte(0, 1);
      hold_g[granule_key(ci, vb)] = 1;
      for (int j = 0; j < 16; j++) push_rand(j % 8, ci, vb);
      wait_walk(granule_key(ci, vb), sb);
      cycles(20);
    end

    // New translation before the command
    if (variant == 2) ovr_r[rk] = random_pte(1, 1);
    else ovr_g[gk] = random_pte(0, 1);
    id = ahb_submit(1, REG_CMD, CMD_INV_ALL);
    while (!present_cyc.exists(id)) @(ev_cycle);
    fork
      begin
        automatic int ss = s1;
        automatic int sbb = sb;
        automatic int dd = d;
        cycles(dd);
        if (sbb >= 0) begin
          release_walk(sbb, 0);
          cycles(1);
        end
        release_walk(ss, 0);
      end
    join_none
    cmd_finish(id, CMD_INV_ALL, e);
    if (e) err("invalidate all got ERROR");
    wait_idle();
    if (!walks[s1].returned) err("invalidate all complete before its poisoned walk returned");

    // Fresh walks only, in every bank for the 2 MB page
    n_before = (variant == 2) ? rwalks[rk].size() : gwalks[gk].size();
    if (variant == 2) begin
      for (int b = 0; b < 4; b++) push_req(b, ci, {va[48:21], 3'(urand()), 2'(b), 16'(urand())}, 3'b001);
    end else begin
      for (int j = 0; j < 3; j++) push_any(ci, va);
    end
    wait_outstanding(0, 600, "requests after the invalidate");
    if (variant == 2 && rwalks[rk].size() == n_before) err("2 MB page decoded before invalidate all still answered after it");
    if (variant != 2 && gwalks[gk].size() != n_before + 1) err($sformatf("page decoded before invalidate all: %0d new walks, expected 1", gwalks[gk].size() - n_before));
  endtask

  // A miss timed around the start of invalidate-by-context of its context,
  // its PTE two cycles after the walk
  task automatic inval_meets_miss(int d);
    logic [7:0]  ci;
    logic [48:0] va;
    longint      gk;
    int          id;
    int          s1;
    bit          e;
    ci = 8'h3A;
    va = fresh_va(d % 4);
    gk = granule_key(ci, va);
    ovr_g[gk] = random_pte(0, 1);
    hold_g[gk] = 1;
    reg_wr(REG_CTX, ci);
    id = ahb_submit(1, REG_CMD, CMD_INV_CTX);
    while (!present_cyc.exists(id)) @(ev_cycle);
    cycles(d);
    push_any(ci, va);
    cmd_finish(id, CMD_INV_CTX, e);
    if (e) err("invalidate context got ERROR");
    wait_walk(gk, s1);
    cycles(2);
    release_walk(s1, 0);
    wait_idle();
    wait_outstanding(0, 300, "miss at the invalidate");
    for (int j = 0; j < 2; j++) push_any(ci, va);
    wait_outstanding(0, 300, "requests after the invalidate");
  endtask

  // 32 misses fill the queue, invalidate-all poisons every walk, and each
  // freed entry takes a new miss to one of the same granules
  task automatic full_queue_inval();
    logic [7:0]  cq;
    logic [48:0] vas [32];
    int          ss [32];
    int          id;
    bit          e;
    cq = 8'h3B;
    for (int i = 0; i < 32; i++) begin
      vas[i] = fresh_va(i % 4);
      ovr_g[granule_key(cq, vas[i])] = random_pte(0, 1);
      hold_g[granule_key(cq, vas[i])] = 1;
      push_req(i % 8, cq, vas[i], 3'b001);
    end
    for (int i = 0; i < 32; i++) wait_walk(granule_key(cq, vas[i]), ss[i]);
    id = ahb_submit(1, REG_CMD, CMD_INV_ALL);
    cmd_finish(id, CMD_INV_ALL, e);
    if (e) err("invalidate all got ERROR");
    cycles(8);
    for (int i = 0; i < 32; i++) begin
      int n_before;
      int c;
      n_before = outstanding();
      release_walk(ss[i], 0);
      c = 0;
      while (outstanding() >= n_before && c < 300) begin
        @(ev_cycle);
        c++;
      end
      push_req(i % 8, cq, vas[(i * 7) % 32] | 49'(urand() & 32'hffff), 3'b001);
    end
    wait_idle();
    wait_outstanding(0, 1000, "full queue after invalidate");
  endtask

  // A 2 MB walk answered around the start of invalidate-by-context of
  // another context while its granule streams on every port. A second walk
  // for the granule shows that the first was poisoned, and a poisoned walk
  // writes no entry, so after completion another granule of the page must
  // walk while that second walk is still held.
  //
  // The second walk is released only once that check is made. The
  // invalidate's 128 steps own the bank slots, so the streamed lookups miss
  // and send the second walk only after the steps, and a fixed hold of 120
  // cycles could end before the check and write the page legitimately.
  task automatic lp_poison_unnamed(int d);
    logic [7:0]  ci;
    logic [48:0] va;
    logic [48:0] other;
    longint      gk;
    longint      rk;
    int          s1;
    int          id;
    int          mark;
    int          nr;
    int          cnt;
    int          check;
    bit          e;
    ci = 8'h3A;
    va = fresh_va(d % 4);
    gk = granule_key(ci, va);
    rk = region_key(ci, va);
    other = {va[48:21], 3'(va[20:18] + 3'd1), 2'(va[17:16] + 2'd1), 16'h0};
    ovr_r[rk] = random_pte(1, 1);
    hold_g[gk] = 1;
    push_any(ci, va);
    wait_walk(gk, s1);
    if (s1 < 0) return;
    hold_g[gk] = 1;

    // Six ports stream and port 7 carries only the check. With all eight
    // streaming through the steps, the port registers and queues hold 32
    // lookups, whose misses fill the miss queue and block the check.
    for (int q = 0; q < 6; q++) begin
      stream_va[q].delete();
      stream_va[q].push_back(va);
      stream_ctx[q] = ci;
      stream_idx[q] = 0;
    end
    reg_wr(REG_CTX, 8'h95);
    id = ahb_submit(1, REG_CMD, CMD_INV_CTX);
    while (!present_cyc.exists(id)) @(ev_cycle);
    hold_second = 1;
    fork
      begin
        automatic int     ss = s1;
        automatic int     dd = d;
        automatic longint gg = gk;
        automatic int     waited = 0;
        // Streams start shortly before the PTE, so that the queue still has
        // room and lookups of the granule are in the pipeline at its refill
        cycles(dd - 10);
        for (int q = 0; q < 6; q++) stream_on[q] = 1;
        cycles(10);
        release_walk(ss, 0);
        cycles(24);
        for (int q = 0; q < 6; q++) stream_on[q] = 0;

        // A second walk stays held until the check, 3000 cycles at most
        while (hold_second && waited < 3000) begin
          @(ev_cycle);
          waited++;
        end
        foreach (gwalks[gg][i]) if (gwalks[gg][i] != ss) release_walk(gwalks[gg][i], 0);
        hold_g.delete(gg);
      end
    join_none
    cmd_finish(id, CMD_INV_CTX, e);
    if (e) err("invalidate context got ERROR");
    wait_idle();
    nr = gwalks[gk].size();
    if (nr > 1 && walks[gwalks[gk][nr - 1]].hold) begin
      $display("poisoned 2 MB walk: PTE %0d cycles after the command, checked for no entry", d);
      mark  = rwalks[rk].size();
      check = next_probe++;
      push_req(7, ci, other | 49'(urand() & 32'hffff), 3'b001, check);
      cnt = 0;
      while (rwalks[rk].size() == mark && !probe_done.exists(check) && cnt < 300) begin
        @(ev_cycle);
        cnt++;
      end
      if (rwalks[rk].size() == mark && probe_done.exists(check)) begin
        err($sformatf("2 MB walk poisoned by invalidate-by-context of another context (PTE released %0d cycles after the command, a second walk followed) was written: another granule of the page hit",
                      d));
      end else if (rwalks[rk].size() == mark) begin
        err($sformatf("another granule of a poisoned 2 MB walk's page neither walked nor was answered in 300 cycles (PTE released %0d cycles after the command)",
                      d));
      end
    end
    hold_second = 0;
    wait_outstanding(0, 600, "poisoned 2 MB walk");
  endtask

  // ---------------------------------------------------------------------------
  // Walk records, PTE buffer and free-entry picks
  // ---------------------------------------------------------------------------

  // 32 misses of one bank hold every walk ID with the queue full. One walk
  // is answered unmerged, and every other walk then takes a second request
  // for its granule before its PTE returns. The unmerged walk's ID is
  // returned, so that a second round can leave a different one unmerged.
  task automatic walk_merges(int bank, int skip_id, output int unmerged_id);
    logic [7:0]  cm;
    logic [48:0] vas [32];
    int          ss [32];
    int          first;
    cm = 8'h3D;
    unmerged_id = -1;
    for (int i = 0; i < 32; i++) begin
      vas[i] = fresh_va(bank);
      ovr_g[granule_key(cm, vas[i])] = random_pte(0, rnd(0, 1));
      hold_g[granule_key(cm, vas[i])] = 1;
      push_req(i % 8, cm, vas[i], rand_acc());
    end
    for (int i = 0; i < 32; i++) begin
      wait_walk(granule_key(cm, vas[i]), ss[i]);
      if (ss[i] < 0) begin
        release_all();
        wait_outstanding(0, 2000, "walk merges");
        return;
      end
    end
    first = rnd(0, 31);
    if (skip_id >= 0 && walks[ss[first]].id == 5'(skip_id)) first = (first + 1) % 32;
    unmerged_id = int'(walks[ss[first]].id);
    release_walk(ss[first], 0);
    for (int j = 1; j < 32; j++) begin
      int k;
      int p;
      int c;
      k = (first + j) % 32;
      p = j % 8;
      push_req(p, cm, vas[k] | 49'(urand() & 32'hffff), rand_acc());
      c = 0;
      while ((sendq[p].size() > 0 || have_cur[p]) && c < 300) begin
        @(ev_cycle);
        c++;
      end
      // Held past the time a second walk would take to leave
      cycles(30);
      release_walk(ss[k], 0);
    end
    wait_outstanding(0, 2000, "walk merges");
    for (int i = 0; i < 32; i++) begin
      if (gwalks[granule_key(cm, vas[i])].size() != 1) begin
        err($sformatf("walk merges: granule %0d of bank %0d sent %0d walks", i, bank, gwalks[granule_key(cm, vas[i])].size()));
      end
    end
  endtask

  // Held walks with eight waiters and with one are released together, with
  // stray PTEs among them, so that PTEs arrive back to back while the input
  // buffer is full behind the replies of a wide PTE
  task automatic pte_burst(int rounds);
    logic [7:0] cm;
    cm = 8'h3D;
    for (int r = 0; r < rounds; r++) begin
      int ss [$];
      int wide;
      wide = 1 + r % 3;
      for (int i = 0; i < wide + 24 - 8 * wide; i++) begin
        logic [48:0] va;
        longint      gk;
        int          s;
        va = fresh_va((i + r) % 4);
        gk = granule_key(cm, va);
        ovr_g[gk] = random_pte(0, rnd(0, 1));
        hold_g[gk] = 1;
        if (i < wide) for (int p = 0; p < 8; p++) push_rand(p, cm, va);
        else push_rand(i % 8, cm, va);
        wait_walk(gk, s);
        if (s >= 0) ss.push_back(s);
      end
      cycles(12);
      for (int i = 0; i < 32 && i < 8 * (1 + r % 3); i += 8) begin
        for (int id = i; id < 32; id++) begin
          if (id_out[id] < 0) begin
            stray_q.push_back(stray_word(5'(id), rnd(0, 1), 1));
            break;
          end
        end
      end
      foreach (ss[i]) release_walk(ss[i], 0);
      wait_outstanding(0, 800, "PTE burst");
    end
  endtask

  // Held walks in all banks; a few random ones are answered at a time and
  // misses from several banks in one cycle take the freed walks and entries
  task automatic walk_churn(int rounds, int level);
    logic [7:0] cm;
    int         held [$];
    cm = 8'h3D;
    for (int i = 0; i < level; i++) begin
      logic [48:0] va;
      longint      gk;
      va = fresh_va(i % 4);
      gk = granule_key(cm, va);
      ovr_g[gk] = random_pte(0, rnd(0, 1));
      hold_g[gk] = 1;
      push_req(i % 8, cm, va, rand_acc());
    end
    for (int r = 0; r < rounds; r++) begin
      int m;
      int n0;
      int c;
      int first;
      c = 0;
      while (pend.size() < outstanding() && c < 100) begin
        @(ev_cycle);
        c++;
      end
      held = {};
      foreach (pend[i]) if (walks[pend[i]].hold) held.push_back(pend[i]);
      held.shuffle();
      m = rnd(1, 4);
      if (m > held.size()) m = held.size();
      n0 = outstanding();
      for (int i = 0; i < m; i++) release_walk(held[i], i % 2);
      c = 0;
      while (outstanding() > n0 - m && c < 400) begin
        @(ev_cycle);
        c++;
      end
      cycles(rnd(0, 3));
      first = rnd(0, 3);
      for (int i = 0; i < m; i++) begin
        logic [48:0] va;
        longint      gk;
        va = fresh_va((first + i) % 4);
        gk = granule_key(cm, va);
        ovr_g[gk] = random_pte(0, rnd(0, 1));
        hold_g[gk] = 1;
        push_req((first + i) % 4 + 4 * (r % 2), cm, va, rand_acc());
      end
    end
    release_all();
    wait_outstanding(0, 2000, "walk churn");
  endtask

  // ---------------------------------------------------------------------------
  // Second picks, poisoned walk IDs and reply age order
  // ---------------------------------------------------------------------------

  // Every walk ID is held with the queue full. Two IDs at a time are freed,
  // then two misses from two banks reach the queue in one cycle: each must
  // walk at once, on exactly the two free IDs. The pairs cover every second
  // ID with several first IDs below it, and every pair among the top eight
  // second IDs. The part argument picks half of them.
  task automatic free_pairs(int part);
    logic [7:0] cm;
    logic [48:0] vas [32];
    int          first_ids [$];
    int          second_ids [$];
    int          same_cycle;
    int          n;
    cm = 8'h3E;
    for (int b = 1; b < 32; b++) begin
      int gaps [$];
      gaps = {1, 2, 3, 5, 8, 13, 21};
      if (b >= 24) begin
        gaps = {};
        for (int g = 1; g < b; g++) gaps.push_back(g);
      end
      foreach (gaps[g]) begin
        if (gaps[g] < b) begin
          first_ids.push_back(b - gaps[g]);
          second_ids.push_back(b);
        end
      end
      first_ids.push_back(0);
      second_ids.push_back(b);
    end

    // Queue full, every ID held
    for (int i = 0; i < 32; i++) begin
      vas[i] = fresh_va(i % 4);
      ovr_g[granule_key(cm, vas[i])] = random_pte(0, rnd(0, 1));
      hold_g[granule_key(cm, vas[i])] = 1;
      push_req(i % 8, cm, vas[i], rand_acc());
    end
    for (int i = 0; i < 32; i++) begin
      int s;
      wait_walk(granule_key(cm, vas[i]), s);
      if (s < 0) begin
        release_all();
        wait_outstanding(0, 2000, "free pairs");
        return;
      end
    end

    same_cycle = 0;
    n = 0;
    foreach (first_ids[k]) begin
      int          a;
      int          b;
      int          n0;
      int          c;
      int          bank0;
      int          bank1;
      int          port0;
      int          port1;
      int          s0;
      int          s1;
      logic [48:0] va0;
      logic [48:0] va1;
      req_t        r0;
      req_t        r1;
      if (k % 2 != part) continue;
      a = first_ids[k];
      b = second_ids[k];
      if (id_out[a] < 0 || id_out[b] < 0) begin
        err($sformatf("free pairs: walk IDs %0d and %0d are not both held", a, b));
        continue;
      end
      n0 = outstanding();
      release_walk(id_out[a], 0);
      release_walk(id_out[b], 0);
      c = 0;
      while (outstanding() > n0 - 2 && c < 400) begin
        @(ev_cycle);
        c++;
      end

      // Two banks, two ports, one cycle
      bank0 = k % 4;
      bank1 = (bank0 + 1 + (k / 4) % 3) % 4;
      port0 = rnd(0, 7);
      port1 = (port0 + rnd(1, 7)) % 8;
      va0 = fresh_va(bank0);
      va1 = fresh_va(bank1);
      ovr_g[granule_key(cm, va0)] = random_pte(0, rnd(0, 1));
      ovr_g[granule_key(cm, va1)] = random_pte(0, rnd(0, 1));
      hold_g[granule_key(cm, va0)] = 1;
      hold_g[granule_key(cm, va1)] = 1;
      r0 = new_req(port0, cm, va0, rand_acc());
      r1 = new_req(port1, cm, va1, rand_acc());
      sendq[port0].push_back(r0);
      sendq[port1].push_back(r1);
      wait_walk(granule_key(cm, va0), s0, 120);
      wait_walk(granule_key(cm, va1), s1, 120);
      if (s0 < 0 || s1 < 0) begin
        err($sformatf("free pairs: two misses with walk IDs %0d and %0d free did not both walk", a, b));
        release_all();
        wait_outstanding(0, 2000, "free pairs");
        return;
      end
      if (!((walks[s0].id == 5'(a) && walks[s1].id == 5'(b)) || (walks[s0].id == 5'(b) && walks[s1].id == 5'(a)))) begin
        err($sformatf("free pairs: misses from banks %0d and %0d walked with IDs %0d and %0d, free were %0d and %0d",
                      bank0, bank1, walks[s0].id, walks[s1].id, a, b));
      end
      if (outst[port0].exists(int'(r0.tag)) && outst[port1].exists(int'(r1.tag)) &&
          outst[port0][int'(r0.tag)].t_acc == outst[port1][int'(r1.tag)].t_acc) same_cycle++;
      n++;
    end
    $display("free pairs: %0d rounds, %0d with both misses accepted in one cycle", n, same_cycle);
    release_all();
    wait_outstanding(0, 2000, "free pairs");
  endtask

  // 31 walks are held and poisoned by invalidate-all. One at a time, a miss
  // to a poisoned walk's granule must send a new walk on the one free ID,
  // and the poisoned walk is then answered. A second round poisons the new
  // walks, so that every walk ID is poisoned once with a miss behind it.
  task automatic poison_chain(logic [7:0] c);
    logic [48:0] vas [31];
    int          held [31];
    int          id;
    bit          e;
    for (int i = 0; i < 31; i++) begin
      vas[i] = fresh_va(i % 4);
      ovr_g[granule_key(c, vas[i])] = random_pte(0, rnd(0, 1));
      hold_g[granule_key(c, vas[i])] = 1;
      push_req(i % 8, c, vas[i], rand_acc());
    end
    for (int i = 0; i < 31; i++) begin
      wait_walk(granule_key(c, vas[i]), held[i]);
      if (held[i] < 0) begin
        release_all();
        wait_outstanding(0, 2000, "poison chain");
        return;
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 31; i++) ovr_g[granule_key(c, vas[i])] = random_pte(0, rnd(0, 1));
      id = ahb_submit(1, REG_CMD, CMD_INV_ALL);
      cmd_finish(id, CMD_INV_ALL, e);
      if (e) err("poison chain: invalidate all got ERROR");
      cycles(30);
      for (int i = 0; i < 31; i++) begin
        longint gk;
        int     nb;
        int     n0;
        int     cnt;
        gk = granule_key(c, vas[i]);
        nb = gwalks[gk].size();
        hold_g[gk] = 1;
        push_req((i + round + 1) % 8, c, vas[i] | 49'(urand() & 32'hffff), rand_acc());
        cnt = 0;
        while (gwalks[gk].size() == nb && cnt < 150) begin
          @(ev_cycle);
          cnt++;
        end
        if (gwalks[gk].size() == nb) begin
          err($sformatf("poison chain: miss after invalidate all waits on poisoned walk ID %0d instead of walking again",
                        walks[held[i]].id));
          hold_g.delete(gk);
        end
        n0 = outstanding();
        release_walk(held[i], 0);
        if (gwalks[gk].size() > nb) held[i] = gwalks[gk][gwalks[gk].size() - 1];
        cnt = 0;
        while (outstanding() >= n0 && cnt < 300) begin
          @(ev_cycle);
          cnt++;
        end
      end
      wait_idle();
    end
    release_all();
    wait_outstanding(0, 2000, "poison chain");

    // Answered from the last walks only, never from a poisoned PTE
    for (int i = 0; i < 31; i++) push_req(i % 8, c, vas[i] | 49'(urand() & 32'hffff), 3'b001);
    wait_outstanding(0, 600, "poison chain hits");
  endtask

  // Held misses on four ports fill the queue. Batches of them are answered
  // oldest first, one PTE per cycle, so that each port's replies wait behind
  // each other, and the freed entries take new misses on random ports. The
  // age order is thus compared between many pairs of queue entries.
  function automatic int age_of_walk(int s, output longint t_acc);
    longint gk;
    gk = granule_key(walks[s].ctx, {walks[s].vpn, 16'h0});
    t_acc = NEVER;
    age_of_walk = 0;
    for (int p = 0; p < 8; p++) begin
      foreach (outst[p][t]) begin
        if (granule_key(outst[p][t].ctx, outst[p][t].va) == gk && outst[p][t].t_acc < t_acc) begin
          t_acc = outst[p][t].t_acc;
          age_of_walk = p;
        end
      end
    end
  endfunction

  task automatic age_push(logic [7:0] c, int p);
    req_t        r;
    logic [48:0] va;
    longint      gk;
    va = fresh_va(rnd(0, 3));
    gk = granule_key(c, va);
    ovr_g[gk] = random_pte(0, rnd(0, 1));
    hold_g[gk] = 1;
    r = new_req(p, c, va | 49'(urand() & 32'hffff), rand_acc());
    r.ord = 1;
    sendq[p].push_back(r);
  endtask

  task automatic age_churn(logic [7:0] c, int target);
    int     compared;
    int     batches;
    int     cnt;
    compared = 0;
    batches  = 0;
    for (int i = 0; i < 32; i++) age_push(c, i % 4);
    while (compared < target && batches < 400) begin
      int     held [$];
      longint ages [$];
      int     per_port [8];
      int     m;
      int     n0;
      cnt = 0;
      while ((pend.size() < outstanding() || outstanding() < 32) && cnt < 200) begin
        @(ev_cycle);
        cnt++;
      end
      held = {};
      foreach (pend[i]) if (walks[pend[i]].hold) held.push_back(pend[i]);
      held.shuffle();
      m = rnd(12, 20);
      if (m > held.size()) m = held.size();
      if (m == 0) break;
      held = held[0:m - 1];

      // Oldest request first, one PTE per cycle
      for (int p = 0; p < 8; p++) per_port[p] = 0;
      ages = {};
      foreach (held[i]) begin
        longint t;
        int     p;
        p = age_of_walk(held[i], t);
        ages.push_back(t);
        per_port[p]++;
      end
      for (int i = 0; i < m; i++) begin
        for (int j = i + 1; j < m; j++) begin
          if (ages[j] < ages[i]) begin
            longint ta;
            int     sa;
            ta = ages[i]; ages[i] = ages[j]; ages[j] = ta;
            sa = held[i]; held[i] = held[j]; held[j] = sa;
          end
        end
      end
      n0 = outstanding();
      foreach (held[i]) release_walk(held[i], i);
      for (int p = 0; p < 8; p++) if (per_port[p] > 2) compared += per_port[p] - 2;
      cnt = 0;
      while (outstanding() > n0 - m && cnt < 600) begin
        @(ev_cycle);
        cnt++;
      end
      for (int i = 0; i < m; i++) age_push(c, rnd(0, 3));
      batches++;
    end
    $display("age churn: %0d batches, about %0d replies compared behind an answered older one", batches, compared);
    release_all();
    wait_outstanding(0, 2000, "age churn");
  endtask

  // ---------------------------------------------------------------------------
  // Allocator writes beside PTEs, same-cycle misses and one port's order
  // ---------------------------------------------------------------------------

  // Held misses on four or eight ports are answered together, so that their
  // PTEs arrive back to back, d cycles after the address phase of an
  // allocator write to their own context. The sweep of d moves the burst
  // of PTEs across the cycle in which the write takes the bank slots.
  task automatic alloc_beside_ptes(logic [7:0] c, int trials);
    for (int d = 0; d < trials; d++) begin
      longint keys [$];
      int     n;
      int     id;
      bit     e;
      n = 4 + 4 * (d % 2);
      for (int i = 0; i < n; i++) begin
        logic [48:0] va;
        longint      gk;
        va = fresh_va(i % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, 1);
        hold_g[gk] = 1;
        keys.push_back(gk);
        push_rand(i, c, va);
      end
      foreach (keys[i]) begin
        int s;
        wait_walk(keys[i], s);
      end
      reg_wr(REG_CTX, c);
      reg_wr(REG_ALLOC, {1'b1, 7'(urand()), 24'(urand())});
      id = ahb_submit(1, REG_CMD, CMD_ALLOC);
      while (!present_cyc.exists(id)) @(ev_cycle);
      fork
        begin
          automatic int dd = d;
          cycles(dd);
          release_all();
        end
      join_none
      cmd_finish(id, CMD_ALLOC, e);
      if (e) err("allocator write beside PTEs got ERROR");
      wait_idle();
      wait_outstanding(0, 400, "PTEs beside an allocator write");
    end
  endtask

  // The queue is filled by 32 held misses, accepted one per cycle. They are
  // answered from the newest down or from the oldest up, one more before
  // each step, beside the one accepted at position keep, and in each step
  // three or four banks miss in one cycle on walks that return at once.
  // Every miss must be answered.
  task automatic same_cycle_misses(logic [7:0] c, int keep, bit up);
    logic [48:0] vas [32];
    int          held [32];
    int          freed;
    int          steps;
    int          together;
    string       way;
    for (int i = 0; i < 32; i++) begin
      vas[i] = fresh_va(i % 4);
      ovr_g[granule_key(c, vas[i])] = random_pte(0, rnd(0, 1));
      hold_g[granule_key(c, vas[i])] = 1;
      push_req(i % 8, c, vas[i], rand_acc());
      cycles(1);
    end
    for (int i = 0; i < 32; i++) begin
      wait_walk(granule_key(c, vas[i]), held[i]);
      if (held[i] < 0) begin
        release_all();
        wait_outstanding(0, 2000, "same-cycle misses");
        return;
      end
    end

    release_walk(held[keep], 0);
    freed    = 1;
    steps    = 0;
    together = 0;
    for (int j = 0; j < 32; j++) begin
      int     pos;
      int     banks [$];
      int     skip;
      req_t   sent [$];
      bit     same;
      longint first;
      pos = up ? j : 31 - j;
      if (pos == keep) break;
      release_walk(held[pos], 0);
      freed++;
      wait_outstanding(32 - freed, 300, "answered misses of the full queue");
      if (freed < 3) continue;
      cycles(2);

      // Three or four banks, one port each
      skip = (freed < 4 || (!up && steps % 2 == 0)) ? (steps / 2) % 4 : -1;
      for (int b = 0; b < 4; b++) if (b != skip) banks.push_back(b);
      foreach (banks[k]) begin
        req_t        r;
        logic [48:0] va;
        int          p;
        va = fresh_va(banks[k]);
        ovr_g[granule_key(c, va)] = random_pte(0, rnd(0, 1));
        p = banks[k] + 4 * rnd(0, 1);
        r = new_req(p, c, va | 49'(urand() & 32'hffff), rand_acc());
        sendq[p].push_back(r);
        sent.push_back(r);
      end
      cycles(4);
      same = 1;
      first = -1;
      foreach (sent[k]) begin
        int t;
        t = int'(sent[k].tag);
        if (!outst[sent[k].port].exists(t)) same = 0;
        else if (first < 0) first = outst[sent[k].port][t].t_acc;
        else if (outst[sent[k].port][t].t_acc != first) same = 0;
      end
      if (same) together++;
      wait_outstanding(32 - freed, 300, "three or four banks missing in one cycle");
      steps++;
    end
    way = up ? "up" : "down";
    $display("same-cycle misses: %0d steps %s beside position %0d, %0d with every miss accepted in one cycle",
             steps, way, keep, together);
    if (together == 0) err("same-cycle misses: no step had its misses accepted in one cycle");
    release_all();
    wait_outstanding(0, 2000, "same-cycle misses");
  endtask

  // One port fills the queue with n held misses, accepted one per cycle,
  // and all are answered within a few cycles, in random order or newest
  // first. The port's replies must leave oldest first, each within its bound.
  task automatic one_port_order(logic [7:0] c);
    for (int n = 24; n < 32; n++) begin
      longint keys [$];
      int     held [$];
      for (int i = 0; i < n; i++) begin
        req_t        r;
        logic [48:0] va;
        longint      gk;
        va = fresh_va(i % 4);
        gk = granule_key(c, va);
        ovr_g[gk] = random_pte(0, rnd(0, 1));
        hold_g[gk] = 1;
        keys.push_back(gk);
        r = new_req(0, c, va | 49'(urand() & 32'hffff), rand_acc());
        r.ord   = 1;
        r.bound = 1;
        sendq[0].push_back(r);
      end
      foreach (keys[i]) begin
        int s;
        wait_walk(keys[i], s);
        if (s >= 0) held.push_back(s);
      end
      cycles(8);
      for (int i = 0; i < held.size(); i++) begin
        if ((n / 2) % 2 == 1) release_walk(held[held.size() - 1 - i], i);
        else release_walk(held[i], 0);
      end
      wait_outstanding(0, 8 * n + 300, "one port's replies");
    end
  endtask

  // Phases of the stream run, with the walker always ready and PTEs
  // returned promptly. The walker's settings of the run are restored after.
  task automatic queue_checks();
    logic [7:0] cq;
    int         saved [4];
    cq = 8'h5E;
    saved = '{wr_pct, pte_pct, dly_min, dly_max};
    alloc_write(cq, {1'b1, 7'h0, 24'(urand())});
    wr_pct  = 100;
    pte_pct = 100;
    dly_min = 1;
    dly_max = 1;
    alloc_beside_ptes(cq, 24);
    dly_max = 4;
    same_cycle_misses(cq, rnd(0, 12), 0);
    same_cycle_misses(cq, rnd(19, 31), 1);
    one_port_order(cq);
    {wr_pct, pte_pct, dly_min, dly_max} = {saved[0], saved[1], saved[2], saved[3]};
  endtask

  // ---------------------------------------------------------------------------
  // Run: short four-state check of the control outputs
  // ---------------------------------------------------------------------------

  task automatic test_xcheck();
    logic [31:0] d;
    startup();
    ctx_list = {8'h00, 8'h42};
    foreach (ctx_list[i]) alloc_write(ctx_list[i], {1'b1, 7'h0, 24'(urand())});
    build_pool(40, 1);
    rand_pct = 40;
    rand_on  = 1;
    cycles(600);
    reg_rd(REG_STATUS, d);
    reg_rd(REG_DROP, d);
    drain("xcheck run");
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each generator reads its own period, so that no other bench variable
  // needs a value at time zero
  initial begin
    real period;
    int  hi_ps;
    int  lo_ps;
    clk = 1'b0;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    hi_ps = $rtoi(period * 1000.0 + 0.5) / 2;
    lo_ps = $rtoi(period * 1000.0 + 0.5) - hi_ps;
    forever begin
      #(real'(lo_ps) / 1000.0) clk = 1'b1;
      #(real'(hi_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    real period;
    int  hi_ps;
    int  lo_ps;
    int  run_seed;
    hclk = 1'b0;
    period = 2.5;
    run_seed = 1;
    void'($value$plusargs("hclk_ns=%f", period));
    void'($value$plusargs("seed=%d", run_seed));

    // Start phase against clk follows the seed
    #((real'($rtoi(period * (50.0 + 900.0 * real'((run_seed * 37) % 100) / 100.0))) + 0.5) / 1000.0);
    hi_ps = $rtoi(period * 1000.0 + 0.5) / 2;
    lo_ps = $rtoi(period * 1000.0 + 0.5) - hi_ps;
    forever begin
      #(real'(lo_ps) / 1000.0) hclk = 1'b1;
      #(real'(hi_ps) / 1000.0) hclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    period_ns = 0.943;
    hclk_ns   = 2.5;
    test_name = "workload";
    pool_kind = "compact";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pool=%s", pool_kind));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = mix64(64'(seed) ^ 64'h7ab1_e5ee_d000_0001);

    // Idle inputs
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    cli_valid  = '0;
    for (int p = 0; p < 8; p++) cli_data[p] = '0;
    wlk_req_ready = 1'b0;
    wlk_pte_valid = 1'b0;
    wlk_pte_data  = '0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = '0;

    // Bench state
    cyc = 0;
    hcyc = 0;
    errors = 0;
    finished = 0;
    watchdog_cycles = 120000;
    core_phase = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_known = 0;
    t_rise = 0;
    t_ready = 0;
    ready_seen = '0;
    ready_late_flagged = 0;
    reset_gen = 0;
    fab_phase = 0;
    fab_fall_edges = 0;
    fab_rise_edges = 0;
    fab_known = 0;
    fab_end_hcyc = 0;
    for (int p = 0; p < 8; p++) begin
      have_cur[p]   = 0;
      next_tag[p]   = rnd(0, 4095);
      stream_on[p]  = 0;
      stream_ctx[p] = 0;
      stream_idx[p] = 0;
    end
    rand_on = 0;
    rand_pct = 30;
    acc_total = 0;
    rsp_total = 0;
    lat_max = 0;
    lat_last = 0;
    lat_count = 0;
    bound_done = 0;
    bound_collect = 0;
    next_probe = 0;
    for (int i = 0; i < 32; i++) id_out[i] = -1;
    strict_once = 0;
    wr_pct = 80;
    pte_pct = 70;
    dly_min = 1;
    dly_max = 40;
    pte_busy = 0;
    pte_is_stray = 0;
    pte_serial = -1;
    pte_cur = '0;
    wreq_waiting = 0;
    wreq_held = '0;
    strays_accepted = 0;
    walk_total = 0;
    pte_total = 0;
    p2m = 25;
    fault_thr = 20;
    fresh_count = 0;
    lp_ptr = 0;
    cmd_pending = 0;
    cmd_kind = 0;
    cmd_ref = 0;
    cmd_gen = 0;
    sh_ctx = 0;
    sh_va_lo = 0;
    sh_va_hi = 0;
    sh_alloc = 0;
    ahb_next_id = 0;
    a_id = -1;
    a_write = 0;
    a_wdata = 0;
    d_id = -1;
    d_read = 0;
    a_read = 0;
    err_first = 0;
    a_early = 0;
    d_early = 0;
    d_waits = 0;
    ahb_early = 0;
    ahb_start_hcyc = 0;
    pin_low_seen = 0;
    for (int c = 0; c < 256; c++) begin
      ahist[c].delete();
      ahist[c].push_back('{value: 32'h0, t_cmd: 0, t_done: 0});
    end

    $display("run: test=%s seed=%0d pool=%s clk %0.3f ns hclk %0.3f ns", test_name, seed, pool_kind, period_ns, hclk_ns);

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "inval":        test_inval();
      "refill":       test_refill();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "stream":       test_stream();
      "regs":         test_regs();
      "xcheck":       test_xcheck();
      default:        err($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (outstanding() != 0) err($sformatf("%0d requests unanswered at the end", outstanding()));
    $display("summary: %0d requests, %0d responses, %0d walks, %0d PTEs, %0d stray PTEs, %0d core cycles",
             acc_total, rsp_total, walk_total, pte_total, strays_accepted, cyc);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
