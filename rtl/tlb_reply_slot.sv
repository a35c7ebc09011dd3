// ---------------------------------------------------------------------------
// tlb_reply_slot.sv
// Response slot reservation for miss replies
// ---------------------------------------------------------------------------

module tlb_reply_slot
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Replies held by the fill
  input  logic [NUM_PORTS-1:0] reply_valid,

  // Ports held back at X, and replies to be taken at R two cycles later
  output logic [NUM_PORTS-1:0] reserve,
  output logic [NUM_PORTS-1:0] reply_take,

  // Replies taken in the next cycle, for the credit count
  output logic [NUM_PORTS-1:0] take_next
);

  logic [NUM_PORTS-1:0] valid_q;
  logic [NUM_PORTS-1:0] slot_x1;
  logic [NUM_PORTS-1:0] slot_x2;
  logic [NUM_PORTS-1:0] slot_x3;
  logic [NUM_PORTS-1:0] slot_x4;
  logic [NUM_PORTS-1:0] slot_r;
  logic [NUM_PORTS-1:0] take_q;
  logic [NUM_PORTS-1:0] pending;

  // The fill's reply_valid crosses the die, so it is registered here
  // before it reaches the X stage. The fill learns of a take two cycles
  // ahead, which leaves it time to build the next reply behind it, and may
  // show that reply from the second cycle after the take. The registered
  // copy lags by one cycle, so no new reservation is made for two cycles
  // after a take.
  assign reserve    = valid_q & ~pending;
  assign take_next  = slot_x4;
  assign reply_take = slot_x3;

  // Reserved slot reaches R five cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      slot_x1    <= '0;
      slot_x2    <= '0;
      slot_x3    <= '0;
      slot_x4    <= '0;
      slot_r     <= '0;
      take_q     <= '0;
      pending    <= '0;
    end else begin
      valid_q    <= reply_valid;
      slot_x1    <= reserve;
      slot_x2    <= slot_x1;
      slot_x3    <= slot_x2;
      slot_x4    <= slot_x3;
      slot_r     <= slot_x4;
      take_q     <= slot_r;
      pending    <= reserve | slot_x1 | slot_x2 | slot_x3 | slot_x4 | slot_r | take_q;
    end
  end

endmodule
