// ---------------------------------------------------------------------------
// tlb_cmd_fabric.sv
// Fabric side of the command and status crossing
// ---------------------------------------------------------------------------

module tlb_cmd_fabric
  import tlb_pkg::*;
(
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Core reset, raw
  input  logic               core_rst_n,

  // Command from the registers
  input  logic               cmd_start,
  input  logic [2:0]         cmd_opcode,
  input  logic [CTX_W-1:0]   cmd_ctx,
  input  logic [VA_W-1:16]   cmd_va,
  input  logic [LINE_W:0]    cmd_alloc,

  // Status to the registers
  output logic               busy,
  output logic               core_ready,
  output logic [7:0]         dropped,

  // Held command word and request, to the core
  output logic               request,
  output logic [2:0]         held_opcode,
  output logic [CTX_W-1:0]   held_ctx,
  output logic [VA_W-1:16]   held_va,
  output logic [LINE_W:0]    held_alloc,

  // From the core
  input  logic               acknowledge,
  input  logic               core_ready_core,
  input  logic [7:0]         dropped_gray
);

  logic       core_alive;
  logic       acknowledge_sync;
  logic       core_ready_sync;
  logic [7:0] gray_sync;
  logic       idle;
  logic       load;
  logic       word_clk;

  // -------------------------------------------------------------------------
  // Synchronizers from the core
  // -------------------------------------------------------------------------

  tlb_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_rst_n),
    .sync_out (core_alive)
  );

  tlb_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  tlb_sync u_core_ready_sync (
    .clk      (hclk),
    .async_in (core_ready_core),
    .sync_out (core_ready_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_gray_sync
    tlb_sync u_sync (
      .clk      (hclk),
      .async_in (dropped_gray[i]),
      .sync_out (gray_sync[i])
    );
  end

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  assign idle = ~request & ~acknowledge_sync;
  assign load = cmd_start & idle;
  assign busy = ~idle;

  // Abandoned while the core is in reset
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!core_alive) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held word: no reset, and loaded only while the handshake is idle, so
  // neither reset can change it while the core captures it.
  tlb_clock_gate u_word_gate (
    .clk       (hclk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_opcode <= cmd_opcode;
    held_ctx    <= cmd_ctx;
    held_va     <= cmd_va;
    held_alloc  <= cmd_alloc;
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  assign core_ready = core_ready_sync & core_alive;

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dropped[i] = ^(gray_sync >> i);
    end
  end

endmodule
