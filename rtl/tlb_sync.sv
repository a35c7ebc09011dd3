// ---------------------------------------------------------------------------
// tlb_sync.sv
// Two-stage synchronizer, one bit
// ---------------------------------------------------------------------------

module tlb_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // Kept off the scan chains
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
