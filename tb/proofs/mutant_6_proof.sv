// ---------------------------------------------------------------------------
// mutant_6_proof.sv
// Allocator against its zeroing-data mutant, RAMs at their pins
// ---------------------------------------------------------------------------

// The pair's copy RAMs are cut out before this file is read, so that each
// RAM's pins are ports of mutant_6_pair. A RAM pair whose enables and
// addresses agree, and whose written words are either equal or zero against
// 0x4000, can only read words that are related the same way. The reads are
// therefore left free under that relation, and the writes are judged by it.
module mutant_6_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lk_valid,
  input  logic [31:0]  lk_ctx,
  input  logic [3:0]   slot_take,
  input  logic [7:0]   refill_ctx,
  input  logic [3:0]   c_valid,
  input  logic [3:0]   c_hit,
  input  logic [3:0]   c_size,
  input  logic [3:0]   c_compr,
  input  logic [63:0]  c_ofs,
  input  logic [19:0]  c_va_line,
  input  logic         alloc_req,
  input  logic [7:0]   alloc_index,
  input  logic [31:0]  alloc_data,
  input  logic [127:0] read_base,
  input  logic [127:0] read_mutant
);

  localparam int BANKS  = 4;
  localparam int LINE_W = 24;

  // =========================================================================
  // Pair
  // =========================================================================

  logic                    ready_base;
  logic                    ready_mutant;
  logic [BANKS*LINE_W-1:0] a_line_base;
  logic [BANKS*LINE_W-1:0] a_line_mutant;
  logic [BANKS-1:0]        entry_enable_base;
  logic [BANKS-1:0]        entry_enable_mutant;
  logic [BANKS*LINE_W-1:0] entry_base_base;
  logic [BANKS*LINE_W-1:0] entry_base_mutant;
  logic                    alloc_take_base;
  logic                    alloc_take_mutant;
  logic                    take_next_base;
  logic                    take_next_mutant;
  logic                    alloc_done_base;
  logic                    alloc_done_mutant;
  logic [127:0]            write_base;
  logic [127:0]            write_mutant;
  logic [31:0]             addr_base;
  logic [31:0]             addr_mutant;
  logic [3:0]              write_en_base;
  logic [3:0]              write_en_mutant;
  logic [3:0]              chip_en_base;
  logic [3:0]              chip_en_mutant;

  mutant_6_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .lk_valid           (lk_valid),
    .lk_ctx             (lk_ctx),
    .slot_take          (slot_take),
    .refill_ctx         (refill_ctx),
    .c_valid            (c_valid),
    .c_hit              (c_hit),
    .c_size             (c_size),
    .c_compr            (c_compr),
    .c_ofs              (c_ofs),
    .c_va_line          (c_va_line),
    .alloc_req          (alloc_req),
    .alloc_index        (alloc_index),
    .alloc_data         (alloc_data),
    .ready_base         (ready_base),
    .a_line_base        (a_line_base),
    .entry_enable_base  (entry_enable_base),
    .entry_base_base    (entry_base_base),
    .alloc_take_base    (alloc_take_base),
    .take_next_base     (take_next_base),
    .alloc_done_base    (alloc_done_base),
    .ready_mutant       (ready_mutant),
    .a_line_mutant      (a_line_mutant),
    .entry_enable_mutant(entry_enable_mutant),
    .entry_base_mutant  (entry_base_mutant),
    .alloc_take_mutant  (alloc_take_mutant),
    .take_next_mutant   (take_next_mutant),
    .alloc_done_mutant  (alloc_done_mutant),
    .\u_base.g_bank[0].u_copy.u_macro.rd_out  (read_base[0*32 +: 32]),
    .\u_base.g_bank[0].u_copy.u_macro.wd_in   (write_base[0*32 +: 32]),
    .\u_base.g_bank[0].u_copy.u_macro.addr_in (addr_base[0*8 +: 8]),
    .\u_base.g_bank[0].u_copy.u_macro.we_in   (write_en_base[0]),
    .\u_base.g_bank[0].u_copy.u_macro.ce_in   (chip_en_base[0]),
    .\u_base.g_bank[0].u_copy.u_macro.clk     (),
    .\u_base.g_bank[1].u_copy.u_macro.rd_out  (read_base[1*32 +: 32]),
    .\u_base.g_bank[1].u_copy.u_macro.wd_in   (write_base[1*32 +: 32]),
    .\u_base.g_bank[1].u_copy.u_macro.addr_in (addr_base[1*8 +: 8]),
    .\u_base.g_bank[1].u_copy.u_macro.we_in   (write_en_base[1]),
    .\u_base.g_bank[1].u_copy.u_macro.ce_in   (chip_en_base[1]),
    .\u_base.g_bank[1].u_copy.u_macro.clk     (),
    .\u_base.g_bank[2].u_copy.u_macro.rd_out  (read_base[2*32 +: 32]),
    .\u_base.g_bank[2].u_copy.u_macro.wd_in   (write_base[2*32 +: 32]),
    .\u_base.g_bank[2].u_copy.u_macro.addr_in (addr_base[2*8 +: 8]),
    .\u_base.g_bank[2].u_copy.u_macro.we_in   (write_en_base[2]),
    .\u_base.g_bank[2].u_copy.u_macro.ce_in   (chip_en_base[2]),
    .\u_base.g_bank[2].u_copy.u_macro.clk     (),
    .\u_base.g_bank[3].u_copy.u_macro.rd_out  (read_base[3*32 +: 32]),
    .\u_base.g_bank[3].u_copy.u_macro.wd_in   (write_base[3*32 +: 32]),
    .\u_base.g_bank[3].u_copy.u_macro.addr_in (addr_base[3*8 +: 8]),
    .\u_base.g_bank[3].u_copy.u_macro.we_in   (write_en_base[3]),
    .\u_base.g_bank[3].u_copy.u_macro.ce_in   (chip_en_base[3]),
    .\u_base.g_bank[3].u_copy.u_macro.clk     (),
    .\u_mutant.g_bank[0].u_copy.u_macro.rd_out  (read_mutant[0*32 +: 32]),
    .\u_mutant.g_bank[0].u_copy.u_macro.wd_in   (write_mutant[0*32 +: 32]),
    .\u_mutant.g_bank[0].u_copy.u_macro.addr_in (addr_mutant[0*8 +: 8]),
    .\u_mutant.g_bank[0].u_copy.u_macro.we_in   (write_en_mutant[0]),
    .\u_mutant.g_bank[0].u_copy.u_macro.ce_in   (chip_en_mutant[0]),
    .\u_mutant.g_bank[0].u_copy.u_macro.clk     (),
    .\u_mutant.g_bank[1].u_copy.u_macro.rd_out  (read_mutant[1*32 +: 32]),
    .\u_mutant.g_bank[1].u_copy.u_macro.wd_in   (write_mutant[1*32 +: 32]),
    .\u_mutant.g_bank[1].u_copy.u_macro.addr_in (addr_mutant[1*8 +: 8]),
    .\u_mutant.g_bank[1].u_copy.u_macro.we_in   (write_en_mutant[1]),
    .\u_mutant.g_bank[1].u_copy.u_macro.ce_in   (chip_en_mutant[1]),
    .\u_mutant.g_bank[1].u_copy.u_macro.clk     (),
    .\u_mutant.g_bank[2].u_copy.u_macro.rd_out  (read_mutant[2*32 +: 32]),
    .\u_mutant.g_bank[2].u_copy.u_macro.wd_in   (write_mutant[2*32 +: 32]),
    .\u_mutant.g_bank[2].u_copy.u_macro.addr_in (addr_mutant[2*8 +: 8]),
    .\u_mutant.g_bank[2].u_copy.u_macro.we_in   (write_en_mutant[2]),
    .\u_mutant.g_bank[2].u_copy.u_macro.ce_in   (chip_en_mutant[2]),
    .\u_mutant.g_bank[2].u_copy.u_macro.clk     (),
    .\u_mutant.g_bank[3].u_copy.u_macro.rd_out  (read_mutant[3*32 +: 32]),
    .\u_mutant.g_bank[3].u_copy.u_macro.wd_in   (write_mutant[3*32 +: 32]),
    .\u_mutant.g_bank[3].u_copy.u_macro.addr_in (addr_mutant[3*8 +: 8]),
    .\u_mutant.g_bank[3].u_copy.u_macro.we_in   (write_en_mutant[3]),
    .\u_mutant.g_bank[3].u_copy.u_macro.ce_in   (chip_en_mutant[3]),
    .\u_mutant.g_bank[3].u_copy.u_macro.clk     ()
  );

  // =========================================================================
  // Properties
  // =========================================================================

  function related;
    input [31:0] word_base;
    input [31:0] word_mutant;
    related = word_base == word_mutant || (word_base == 32'h0 && word_mutant == 32'h4000);
  endfunction

  // Start in reset. Lookups and refills read the copies only once the top
  // has seen ready, since the client ports and the PTE input stay closed
  // until then.
  logic armed = 1'b0;
  logic core_ready;

  always @(posedge clk) begin
    armed      <= 1'b1;
    core_ready <= rst_n & ready_base;
  end

  integer b;

  always @* begin
    if (!armed) assume (!rst_n);
    if (!core_ready) assume (lk_valid == 4'b0 && slot_take == 4'b0);
    for (b = 0; b < BANKS; b = b + 1) begin
      assume (related(read_base[b*32 +: 32], read_mutant[b*32 +: 32]));
    end
  end

  // A base counts only with its enable, as in the fill's walk stage and the
  // allocator's own line adder. The check variant judges it always.
  always @(posedge clk) begin
    if (armed) begin
      assert ({ready_base, alloc_take_base, take_next_base, alloc_done_base}
           == {ready_mutant, alloc_take_mutant, take_next_mutant, alloc_done_mutant});
      assert (a_line_base == a_line_mutant);
      assert (entry_enable_base == entry_enable_mutant);
      assert ({chip_en_base, write_en_base, addr_base} == {chip_en_mutant, write_en_mutant, addr_mutant});
      for (b = 0; b < BANKS; b = b + 1) begin
        if (chip_en_base[b] && write_en_base[b]) begin
          assert (related(write_base[b*32 +: 32], write_mutant[b*32 +: 32]));
        end
`ifdef SEE_BASE
        assert (entry_base_base[b*LINE_W +: LINE_W] == entry_base_mutant[b*LINE_W +: LINE_W]);
`else
        if (entry_enable_base[b]) begin
          assert (entry_base_base[b*LINE_W +: LINE_W] == entry_base_mutant[b*LINE_W +: LINE_W]);
        end
`endif
      end
    end
  end

endmodule
