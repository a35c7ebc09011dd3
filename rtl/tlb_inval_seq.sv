// ---------------------------------------------------------------------------
// tlb_inval_seq.sv
// Invalidate sequencer and allocator write
// ---------------------------------------------------------------------------

module tlb_inval_seq
  import tlb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Captured command
  input  logic                       start,
  input  logic [2:0]                 opcode,
  input  logic [CTX_W-1:0]           ctx,
  input  logic [VA_W-1:16]           va,
  input  logic [LINE_W:0]            alloc,
  output logic                       done,

  // Slots taken by the fill
  input  logic                       alloc_take,
  input  logic [NUM_BANKS-1:0]       slot_take,

  // Steps to the banks
  output logic [NUM_BANKS-1:0]       step_claim,
  output logic [NUM_BANKS-1:0]       inv_valid,
  output logic [1:0]                 inv_op,
  output logic [NUM_BANKS-1:0]       inv_set_en,
  output logic [NUM_BANKS*SET_W-1:0] inv_set,
  output logic [CTX_W-1:0]           inv_ctx,
  output logic [VA_W-1:16]           inv_va,

  // Fill commands
  output logic                       inv_accept,
  input  logic                       poison_busy,
  output logic                       alloc_req,
  output logic [CTX_W-1:0]           alloc_index,
  output logic [31:0]                alloc_data,
  input  logic                       alloc_done
);

  localparam logic [2:0] OP_ALLOC   = 3'd4;
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ACCEPT,
    SEQ_GAP,
    SEQ_STEP,
    SEQ_DRAIN,
    SEQ_ALLOC
  } seq_state_t;

  seq_state_t               state;
  logic [NUM_BANKS-1:0]     pending;
  logic [SET_W-1:0]         set_count [NUM_BANKS];
  logic [2:0]               drain_count;
  logic                     by_context;
  logic                     by_page;
  logic [NUM_BANKS-1:0]     last_step;

  assign by_context = opcode[1:0] == INV_CONTEXT;
  assign by_page    = opcode[1:0] == INV_PAGE;

  // -------------------------------------------------------------------------
  // Steps
  // -------------------------------------------------------------------------

  // A pending step owns the bank's slot unless the fill takes it
  assign step_claim = pending;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      inv_valid[b]                 = pending[b] & ~alloc_take & ~slot_take[b];
      last_step[b]                 = ~by_context | (set_count[b] == {SET_W{1'b1}});
      inv_set_en[b]                = by_page & (va[17:16] == 2'(b));
      inv_set[b*SET_W +: SET_W]    = by_page ? va[24:18] : set_count[b];
    end
  end

  assign inv_op  = opcode[1:0];
  assign inv_ctx = ctx;
  assign inv_va  = va;

  // Set counters start at the gap cycle, so they need no reset
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_set_count
    always_ff @(posedge clk) begin
      if (state == SEQ_GAP) begin
        set_count[b] <= '0;
      end else if (inv_valid[b]) begin
        set_count[b] <= set_count[b] + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Lookups issued up to the last step have left the pipeline or reached
  // the miss queue when the drain count ends, six cycles after that step.
  assign done = ((state == SEQ_DRAIN) & (drain_count == DRAIN_LAST) & ~poison_busy)
              | ((state == SEQ_ALLOC) & alloc_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SEQ_IDLE;
      pending     <= '0;
      drain_count <= '0;
      inv_accept  <= 1'b0;
      alloc_req   <= 1'b0;
    end else begin
      inv_accept <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (start && opcode == OP_ALLOC) begin
            state     <= SEQ_ALLOC;
            alloc_req <= 1'b1;
          end else if (start) begin
            state      <= SEQ_ACCEPT;
            inv_accept <= 1'b1;
          end
        end
        SEQ_ACCEPT: begin
          state <= SEQ_GAP;
        end
        SEQ_GAP: begin
          state   <= SEQ_STEP;
          pending <= '1;
        end
        SEQ_STEP: begin
          pending <= pending & ~(inv_valid & last_step);
          if (pending == '0) begin
            state       <= SEQ_DRAIN;
            drain_count <= '0;
          end
        end
        SEQ_DRAIN: begin
          if (done) begin
            state <= SEQ_IDLE;
          end else if (drain_count != DRAIN_LAST) begin
            drain_count <= drain_count + 1'b1;
          end
        end
        SEQ_ALLOC: begin
          if (alloc_done) begin
            state     <= SEQ_IDLE;
            alloc_req <= 1'b0;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Allocator entry, reserved bits low
  assign alloc_index = ctx;
  assign alloc_data  = {alloc[LINE_W], {(31-LINE_W){1'b0}}, alloc[LINE_W-1:0]};

endmodule
