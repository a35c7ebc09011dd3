// ---------------------------------------------------------------------------
// tlb_skid_buffer.sv
// Two-entry skid buffer with registered ready
// ---------------------------------------------------------------------------

module tlb_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // Input side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Oldest entry
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_clock;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // Occupancy
  assign accept           = in_valid & in_ready;
  assign spare_load       = accept & head_valid;
  assign head_valid_next  = (head_valid & ~pop) | spare_valid | accept;
  assign spare_valid_next = head_valid & ((spare_valid & ~pop) | (accept & (~pop | spare_valid)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= enable & ~(head_valid_next & spare_valid_next);
    end
  end

  // Head entry. Its clock gate opens whenever a new word is at hand, and
  // the late pop only selects between the new word and the held one, which
  // keeps the pop off the gate's enable and the input valid off the select.
  assign head_clock = spare_valid | accept;

  tlb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_clock),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (~head_valid | pop) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry. It takes every word accepted behind a valid head, and a
  // word that the same cycle's pop moves to the head leaves it invalid, so
  // the late pop stays off this gate's enable too.
  tlb_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
