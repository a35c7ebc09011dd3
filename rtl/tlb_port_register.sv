// ---------------------------------------------------------------------------
// tlb_port_register.sv
// Client request register at the port pins
// ---------------------------------------------------------------------------

module tlb_port_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Client side
  input  logic             in_valid,
  input  logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Toward the port queue, a cycle of wire away
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic accept;
  logic data_clk;

  // A transfer is taken whenever the queue's registered ready is high, so
  // the register needs no ready of its own and nothing returns to it
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= accept;
    end
  end

  // The word register loads whenever the client offers a word, taken or
  // not. Its gate stands beside the pins, so the client's valid reaches its
  // enable within the port budget, and the queue's ready, which comes from
  // the X cluster, stays off the enable of a gate that the clock reaches
  // early.
  tlb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
