// ---------------------------------------------------------------------------
// tlb_rf_128x64.sv
// 128x64 1R1W register file with write mask; each port is clocked only in
// the cycles that use it
// ---------------------------------------------------------------------------

module tlb_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  tlb_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_en),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  tlb_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_en),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
