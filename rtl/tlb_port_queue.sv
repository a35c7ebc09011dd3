// ---------------------------------------------------------------------------
// tlb_port_queue.sv
// Three-entry request queue of one client port, beside the X stage
// ---------------------------------------------------------------------------

module tlb_port_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // From the port register, which takes every transfer that ready allows
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  // Registered ready for the client port
  output logic             ready,

  // Oldest entry
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Entries held, oldest first: head, second, third. Occupancy is kept as
  // a thermometer code, held[i] set while more than i entries are held.
  logic [2:0]       held;
  logic [2:0]       held_next;
  logic [WIDTH-1:0] second_data;
  logic [WIDTH-1:0] third_data;
  logic             head_load;
  logic             second_load;
  logic             third_load;

  assign head_valid = held[0];

  // Occupancy. A pop takes the head, and a word from the port register
  // joins behind the entries that stay.
  always_comb begin
    if (pop) begin
      held_next = in_valid ? held : {1'b0, held[2:1]};
    end else begin
      held_next = in_valid ? {held[1:0], 1'b1} : held;
    end
  end

  // Ready for the next cycle. A transfer taken while ready is high reaches
  // this queue two edges later, so ready leaves room for the word that the
  // port register may hold then and for one more transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held  <= '0;
      ready <= 1'b0;
    end else begin
      held  <= held_next;
      ready <= enable & ~held_next[2] & ~(ready & held_next[1]);
    end
  end

  // Each entry loads when a word could move into it, and the late pop only
  // selects between the moving word and the held one. The entries take
  // enables, not clock gates: the queues stand in the crowded X cluster,
  // where the gated branches of the clock tree came out up to 276 ps later
  // than the X stage's own registers.
  assign head_load   = held[1] | in_valid;
  assign second_load = held[2] | (held[0] & in_valid);
  assign third_load  = held[1] & in_valid;

  always_ff @(posedge clk) begin
    if (head_load & (pop | ~held[0])) begin
      head_data <= held[1] ? second_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load & (pop | ~held[1])) begin
      second_data <= held[2] ? third_data : in_data;
    end
  end

  // The third entry only ever takes the incoming word: a word that finds
  // it full while nothing is popped is excluded by ready
  always_ff @(posedge clk) begin
    if (third_load) begin
      third_data <= in_data;
    end
  end

endmodule
