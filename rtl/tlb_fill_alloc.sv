// ---------------------------------------------------------------------------
// tlb_fill_alloc.sv
// Allocator copies, zeroing and comptag line adders
// ---------------------------------------------------------------------------

module tlb_fill_alloc
  import tlb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  output logic                              ready,

  // Allocator address sources, the cycle after the X stage
  input  logic [NUM_BANKS-1:0]              lk_valid,
  input  logic [NUM_BANKS*CTX_W-1:0]        lk_ctx,
  input  logic [NUM_BANKS-1:0]              slot_take,
  input  logic [CTX_W-1:0]                  refill_ctx,

  // Stage C hit fields
  input  logic [NUM_BANKS-1:0]              c_valid,
  input  logic [NUM_BANKS-1:0]              c_hit,
  input  logic [NUM_BANKS-1:0]              c_size,
  input  logic [NUM_BANKS-1:0]              c_compr,
  input  logic [NUM_BANKS*OFS_W-1:0]        c_ofs,
  input  logic [NUM_BANKS*5-1:0]            c_va_line,

  output logic [NUM_BANKS*LINE_W-1:0]       a_line,

  // Allocator entries registered at stage C
  output logic [NUM_BANKS-1:0]              entry_enable,
  output logic [NUM_BANKS*LINE_W-1:0]       entry_base,

  // Allocator writes
  output logic                              alloc_take,
  output logic                              take_next,
  input  logic                              alloc_req,
  input  logic [CTX_W-1:0]                  alloc_index,
  input  logic [31:0]                       alloc_data,
  output logic                              alloc_done
);

  // =========================================================================
  // Zeroing and command takes
  // =========================================================================

  logic       zeroing;
  logic [7:0] zero_index;
  logic       zero_last;
  logic       zero_turn_last;
  logic       zero_write_last;
  logic       command_start;
  logic       done_delayed;
  logic       taking;

  assign zero_last     = taking & zeroing & (zero_index == 8'hff);
  assign command_start = alloc_req & ready & ~taking & ~alloc_done & ~done_delayed;
  assign take_next     = (zeroing & ~zero_last) | command_start;

  // A second take is held off for two cycles after alloc_done, so that a
  // request still high while the top sees the done pulse is not written twice.
  // The port has a register of its own, and taking drives the logic here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeroing         <= 1'b1;
      zero_index      <= '0;
      zero_turn_last  <= 1'b0;
      zero_write_last <= 1'b0;
      ready           <= 1'b0;
      alloc_take      <= 1'b0;
      taking          <= 1'b0;
      alloc_done      <= 1'b0;
      done_delayed    <= 1'b0;
    end else begin
      alloc_take      <= take_next;
      taking          <= take_next;
      alloc_done      <= taking & ~zeroing;
      done_delayed    <= alloc_done;
      zero_turn_last  <= zero_last;
      zero_write_last <= zero_turn_last;
      if (zero_write_last) begin
        ready <= 1'b1;
      end
      if (taking & zeroing) begin
        zero_index <= zero_index + 8'd1;
      end
      if (zero_last) begin
        zeroing <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Copy addresses and write data
  // =========================================================================

  logic [NUM_BANKS-1:0]            ram_enable;
  logic                            ram_write;
  logic [NUM_BANKS-1:0][CTX_W-1:0] ram_addr;
  logic [24:0]                     ram_data;
  logic [CTX_W-1:0]                ram_index;
  logic [NUM_BANKS-1:0]            read_done;
  logic [NUM_BANKS-1:0]            addr_load;
  logic                            data_clk;
  logic [CTX_W-1:0]                take_index;
  logic                            write_turn;
  logic [NUM_BANKS-1:0]            refill_turn;

  assign take_index = zeroing ? zero_index : alloc_index;

  // Every slot owner reaches the copies a cycle after its X stage, with the
  // lookups that the top registers on their way to the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn  <= 1'b0;
      refill_turn <= '0;
      ram_enable  <= '0;
      ram_write   <= 1'b0;
      read_done   <= '0;
    end else begin
      write_turn  <= taking;
      refill_turn <= slot_take;
      ram_enable  <= addr_load;
      ram_write   <= write_turn;
      read_done   <= ram_enable & {NUM_BANKS{~ram_write}};
    end
  end

  tlb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (taking),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  // Zeroing writes an entry of all zeros, disabled and with base 0
  always_ff @(posedge data_clk) begin
    ram_index <= take_index;
    if (zeroing) begin
      ram_data <= '0;
    end else begin
      ram_data <= {alloc_data[ALLOC_EN_BIT], alloc_data[LINE_W-1:0]};
    end
  end

  // =========================================================================
  // Per-bank copy, entry register and line adder
  // =========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [31:0]       read_data;
    logic              entry_clk;
    logic              entry_enable_q;
    logic [LINE_W-1:0] entry_base_q;
    logic [LINE_W-1:0] line_q;
    logic              line_clk;
    logic [LINE_W-1:0] line_offset;
    logic [LINE_W-1:0] line_sum;

    assign addr_load[b] = write_turn | refill_turn[b] | lk_valid[b];

    // Address priority follows the slot owners. The register loads in every
    // cycle, since the copy is read only after a load, and lk_valid arrives
    // too late in the cycle for a clock gate.
    always_ff @(posedge clk) begin
      if (write_turn) begin
        ram_addr[b] <= ram_index;
      end else if (refill_turn[b]) begin
        ram_addr[b] <= refill_ctx;
      end else begin
        ram_addr[b] <= lk_ctx[b*CTX_W +: CTX_W];
      end
    end

    tlb_ram_256x32 u_copy (
      .clk       (clk),
      .scan_en   (scan_en),
      .chip_en   (ram_enable[b]),
      .write_en  (ram_write),
      .addr      (ram_addr[b]),
      .write_data({ram_data[24], 7'd0, ram_data[LINE_W-1:0]}),
      .read_data (read_data)
    );

    tlb_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (read_done[b]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_enable_q <= read_data[ALLOC_EN_BIT];
      entry_base_q   <= read_data[LINE_W-1:0];
    end

    assign entry_enable[b]                = entry_enable_q;
    assign entry_base[b*LINE_W +: LINE_W] = entry_base_q;

    // Stage A line for a hit
    assign line_offset = c_size[b] ? {{(LINE_W-OFS_W){1'b0}}, c_ofs[b*OFS_W +: OFS_W]} + {{(LINE_W-5){1'b0}}, c_va_line[b*5 +: 5]}
                                   : {{(LINE_W-OFS_W){1'b0}}, c_ofs[b*OFS_W +: OFS_W]};
    assign line_sum    = entry_base_q + line_offset;

    tlb_clock_gate u_line_gate (
      .clk      (clk),
      .enable   (c_valid[b] & c_hit[b]),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (c_compr[b] & entry_enable_q) begin
        line_q <= line_sum;
      end else begin
        line_q <= '0;
      end
    end

    assign a_line[b*LINE_W +: LINE_W] = line_q;
  end

endmodule
