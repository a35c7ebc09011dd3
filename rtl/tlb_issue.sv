// ---------------------------------------------------------------------------
// tlb_issue.sv
// Round-robin port select and request mux, one bank
// ---------------------------------------------------------------------------

module tlb_issue
  import tlb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Ports whose oldest request targets this bank
  input  logic [NUM_PORTS-1:0]       request,
  input  logic [NUM_PORTS*REQ_W-1:0] port_data,

  // Slot free and a queue credit left
  input  logic                       enable,

  // Issued lookup
  output logic [NUM_PORTS-1:0]       grant,
  output logic                       lk_valid,
  output logic [PORT_W-1:0]          lk_port,
  output logic [REQ_W-1:0]           lk_req
);

  logic [NUM_PORTS-1:0] priority_mask;
  logic [NUM_PORTS-1:0] masked;
  logic [NUM_PORTS-1:0] first_masked;
  logic [NUM_PORTS-1:0] first_request;
  logic [NUM_PORTS-1:0] pick;
  logic                 issue;

  // Round-robin pick, ports after the last grant first. Both first-port
  // searches run side by side to keep the select short.
  assign masked = request & priority_mask;

  always_comb begin
    logic seen_masked;
    logic seen_request;
    seen_masked  = 1'b0;
    seen_request = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_masked[p]  = masked[p] & ~seen_masked;
      first_request[p] = request[p] & ~seen_request;
      seen_masked      = seen_masked | masked[p];
      seen_request     = seen_request | request[p];
    end
  end

  assign pick  = (|masked) ? first_masked : first_request;
  assign issue = enable & (|request);

  assign grant    = issue ? pick : '0;
  assign lk_valid = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (issue) begin
      priority_mask <= ~(pick | (pick - 1'b1));
    end
  end

  // Port number and request word
  always_comb begin
    lk_port = '0;
    lk_req  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      lk_port = lk_port | ({PORT_W{pick[p]}} & PORT_W'(p));
      lk_req  = lk_req | ({REQ_W{pick[p]}} & port_data[p*REQ_W +: REQ_W]);
    end
  end

endmodule
