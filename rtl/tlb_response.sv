// ---------------------------------------------------------------------------
// tlb_response.sv
// Response select and output register, one port
// ---------------------------------------------------------------------------

module tlb_response
  import tlb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Bank hits at stage A
  input  logic [NUM_BANKS-1:0]         a_valid,
  input  logic [NUM_BANKS*PORT_W-1:0]  a_port,
  input  logic [NUM_BANKS*RSP_W-1:0]   a_rsp,
  input  logic [NUM_BANKS*LINE_W-1:0]  a_line,

  // Reserved miss reply, taken in the next cycle
  input  logic                         take_next,
  input  logic [RSP_W-1:0]             reply_data,

  // Port output
  output logic                         rsp_valid,
  output logic [RSP_W-1:0]             rsp_data
);

  logic [NUM_BANKS-1:0] select;
  logic                 reply_take;
  logic                 load;
  logic [RSP_W-1:0]     rsp_next;
  logic                 data_clk;

  // Bank hits for this port
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      select[b] = a_valid[b] & (a_port[b*PORT_W +: PORT_W] == PORT_W'(PORT));
    end
  end

  // The reply slot stands in the X cluster, a cycle of wire away, so each
  // port takes its own copy of the take one cycle ahead and registers it
  // here, beside the select that it drives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_take <= 1'b0;
    end else begin
      reply_take <= take_next;
    end
  end

  assign load = (|select) | reply_take;

  // One-hot select, line field from the fill
  always_comb begin
    rsp_next = {RSP_W{reply_take}} & reply_data;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_next = rsp_next | ({RSP_W{select[b]}} & {a_rsp[b*RSP_W+RSP_TAG_LSB +: CTAG_W],
                                                    a_line[b*LINE_W +: LINE_W],
                                                    a_rsp[b*RSP_W +: RSP_LINE_LSB]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= load;
    end
  end

  tlb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= rsp_next;
  end

endmodule
