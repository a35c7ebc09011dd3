// ---------------------------------------------------------------------------
// tlb_ram_256x32.sv
// 256x32 single-port RAM, clocked only in the cycles that access it
// ---------------------------------------------------------------------------

module tlb_ram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  tlb_clock_gate u_gate (
    .clk      (clk),
    .enable   (chip_en),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk    (macro_clk),
    .ce_in  (chip_en),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
