// ---------------------------------------------------------------------------
// tlb_ram_128x64.sv
// 128x64 single-port RAM, clocked only in the cycles that access it
// ---------------------------------------------------------------------------

module tlb_ram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_en,
  input  logic        write_en,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  tlb_clock_gate u_gate (
    .clk      (clk),
    .enable   (chip_en),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (chip_en),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
