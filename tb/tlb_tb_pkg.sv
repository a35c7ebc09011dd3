// ---------------------------------------------------------------------------
// tlb_tb_pkg.sv
// Testbench records, hashing and reference formats
// ---------------------------------------------------------------------------

package tlb_tb_pkg;

  import tlb_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic             size;
    logic [PPN_W-1:0] ppn;
    logic [7:0]       kind;
    logic [2:0]       perm;
    logic             fault;
    logic [15:0]      offset;
  } pte_t;

  typedef struct {
    logic [48:0] va;
    logic [7:0]  ctx;
    logic [11:0] tag;
    logic [2:0]  acc;
    int          port;
    longint      t_acc;
    int          probe;
    bit          bound;
    bit          ord;
    bit          lat;
    longint      t_pte;
    int          k;
  } req_t;

  typedef struct {
    logic [4:0]  id;
    logic [7:0]  ctx;
    logic [32:0] vpn;
    logic [2:0]  acc;
    longint      t_send;
    longint      t_due;
    bit          hold;
    bit          returned;
    longint      t_pte;
    pte_t        pte;
  } walk_t;

  typedef struct {
    int          op;
    logic [7:0]  ctx;
    logic [48:0] va;
    longint      t_cmd;
    longint      t_done;
  } inv_t;

  typedef struct {
    logic [31:0] value;
    longint      t_cmd;
    longint      t_done;
  } alloc_t;

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [31:0] addr;
    logic [31:0] wdata;
    int          id;
  } ahb_op_t;

  // ---------------------------------------------------------------------------
  // Keys and hashing
  // ---------------------------------------------------------------------------

  function automatic longint region_key(logic [7:0] ctx, logic [48:0] va);
    return longint'({ctx, va[48:21]});
  endfunction

  function automatic longint granule_key(logic [7:0] ctx, logic [48:0] va);
    return longint'({ctx, va[48:16]});
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [48:0] make_va(logic [23:0] tag, logic [6:0] set, logic [1:0] bank);
    return {tag, set, bank, 16'h0000};
  endfunction

  // ---------------------------------------------------------------------------
  // Port words
  // ---------------------------------------------------------------------------

  function automatic logic [REQ_W-1:0] req_word(req_t r);
    return {r.acc, r.tag, r.ctx, r.va};
  endfunction

  function automatic logic [PTE_W-1:0] pte_word(logic [4:0] id, pte_t p, logic [63:0] junk);
    logic [PTE_W-1:0] w;
    w = '0;
    w[4:0]   = id;
    w[5]     = p.size;
    w[36:6]  = p.ppn;
    w[44:37] = p.kind;
    w[47:45] = p.perm;
    w[48]    = p.fault;
    w[64:49] = p.offset;
    w[127:65] = junk[62:0];
    return w;
  endfunction

  // Reference response from one PTE and one allocator entry
  function automatic logic [RSP_W-1:0] expect_rsp(req_t r, pte_t p, logic [31:0] alloc);
    logic [46:0] pa;
    logic        fault;
    logic [23:0] line;
    if (p.size) begin
      pa = {p.ppn[30:5], r.va[20:0]};
    end else begin
      pa = {p.ppn, r.va[15:0]};
    end
    fault = p.fault | ((r.acc & ~p.perm) != 3'b000);
    line  = 24'h0;
    if (p.kind[7] && alloc[ALLOC_EN_BIT]) begin
      line = alloc[23:0] + 24'(p.offset) + (p.size ? 24'(r.va[20:16]) : 24'h0);
    end
    return {r.tag, line, fault, p.perm, p.kind, p.size, pa};
  endfunction

  function automatic string rsp_text(logic [RSP_W-1:0] w);
    return $sformatf("pa=%h size=%0d kind=%h perm=%0d fault=%0d line=%h tag=%h",
                     w[46:0], w[47], w[55:48], w[58:56], w[59], w[83:60], w[95:84]);
  endfunction

endpackage
