// ---------------------------------------------------------------------------
// tlb_reset_sync.sv
// Reset synchronizer with registered copies
// ---------------------------------------------------------------------------

module tlb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,

  // Synchronizer output, for registers that must clear at the third edge
  output logic              synced_rst_n,
  output logic [COPIES-1:0] rst_n
);

  tlb_sync u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced_rst_n)
  );

  // One copy per destination, so each partition gets its own driver
  always_ff @(posedge clk) begin
    rst_n <= {COPIES{synced_rst_n}};
  end

endmodule
