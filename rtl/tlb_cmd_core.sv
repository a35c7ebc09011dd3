// ---------------------------------------------------------------------------
// tlb_cmd_core.sv
// Core side of the command and status crossing
// ---------------------------------------------------------------------------

module tlb_cmd_core
  import tlb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Fabric reset, raw
  input  logic               fabric_rst_n,

  // Held command word and request, from the fabric
  input  logic               request,
  input  logic [2:0]         held_opcode,
  input  logic [CTX_W-1:0]   held_ctx,
  input  logic [VA_W-1:16]   held_va,
  input  logic [LINE_W:0]    held_alloc,

  // To the fabric
  output logic               acknowledge,
  output logic               core_ready,
  output logic [7:0]         dropped_gray,

  // Core state
  input  logic               fill_ready,
  input  logic [7:0]         drop_count,

  // Captured command, to the sequencer
  output logic               start,
  output logic [2:0]         opcode,
  output logic [CTX_W-1:0]   ctx,
  output logic [VA_W-1:16]   va,
  output logic [LINE_W:0]    alloc,
  input  logic               done
);

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_RUN,
    CMD_DONE
  } cmd_state_t;

  cmd_state_t state;
  cmd_state_t state_next;
  logic       request_sync;
  logic       fabric_alive;
  logic       capture;
  logic       orphan;
  logic       word_clk;

  // -------------------------------------------------------------------------
  // Synchronizers from the fabric
  // -------------------------------------------------------------------------

  tlb_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  tlb_sync u_fabric_reset_sync (
    .clk      (clk),
    .async_in (fabric_rst_n),
    .sync_out (fabric_alive)
  );

  // -------------------------------------------------------------------------
  // Four-phase handshake
  // -------------------------------------------------------------------------

  assign capture = (state == CMD_IDLE) & request_sync & fabric_alive & core_ready;

  // A command that a fabric reset orphaned is finished without an
  // acknowledge, since the fabric has already dropped its request.
  always_comb begin
    state_next = state;
    case (state)
      CMD_IDLE: begin
        if (capture) begin
          state_next = CMD_RUN;
        end
      end
      CMD_RUN: begin
        if (done) begin
          if (request_sync & fabric_alive & ~orphan) begin
            state_next = CMD_DONE;
          end else begin
            state_next = CMD_IDLE;
          end
        end
      end
      CMD_DONE: begin
        if (!request_sync || !fabric_alive) begin
          state_next = CMD_IDLE;
        end
      end
      default: begin
        state_next = CMD_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= CMD_IDLE;
      acknowledge <= 1'b0;
      orphan      <= 1'b0;
      start       <= 1'b0;
    end else begin
      state       <= state_next;
      acknowledge <= state_next == CMD_DONE;
      orphan      <= (state == CMD_RUN) & (orphan | ~fabric_alive);
      start       <= capture;
    end
  end

  // Captured word
  tlb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    opcode <= held_opcode;
    ctx    <= held_ctx;
    va     <= held_va;
    alloc  <= held_alloc;
  end

  // -------------------------------------------------------------------------
  // Status to the fabric
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready   <= 1'b0;
      dropped_gray <= '0;
    end else begin
      core_ready   <= fill_ready;
      dropped_gray <= drop_count ^ (drop_count >> 1);
    end
  end

endmodule
